Bench 3: every run passes, with coverage and mutants
====================================================

On commit 917ddce, ``make function`` ran ``signoff run signoff/cxl_ll.toml
--only lock,design,bench,coverage,mutants``. This is the function check that CI
now runs beside the flow.

::

   PASS  design       14 of 14 items passed, 36 s
   PASS  mutants      2 of 2 items passed, 466 s
   PASS  bench        15 of 15 items passed, 478 s
   PASS  coverage     3 of 3 items passed, 681 s
   figures: bench_tx_line_rate_pct=100 bench_rx_line_rate_pct=100 bench_rx_port_latency_max_cycles=11
            bench_rx_write_port_latency_max_cycles=7 bench_tx_last_slot_latency_min_cycles=6 bench_tx_port_latency_min_cycles=6

.. list-table::
   :header-rows: 1

   * - Figure
     - Bench 1
     - Bench 3
   * - runs that pass
     - 10 of 11
     - 11 of 11
   * - line rate, each way
     - 100%
     - 100%
   * - transmit latency, last slot's handshake to last beat
     - not asserted
     - 6 cycles, asserted in every run
   * - receive latency to the write port
     - not asserted
     - 7 cycles (port latency 11 less the 4-cycle egress), asserted at 8
   * - line and branch coverage
     - not run
     - 100% and 99.4%
   * - mutants caught, general and control
     - not run
     - 27 of 30 and 19 of 20
   * - RTL simulation time of all runs
     - not recorded
     - 4.9 s

The partner run passes since two faults were fixed. The link control let a flit
that had been decided in the last RUN cycle take its header in INIT with no ack,
and kept granting messages into it with credits just loaded from the partner's
init flit, so those messages were lost. The arbiter kept its run and its first
channel across a restart, although its comment said otherwise.

Survivors
---------

Four mutants survive. By analysis none can be caught at the ports:

* ``cxl_link_ctrl.sv:405``, ``~holding`` stuck at 1: it changes a freed count
  only to the value that it already holds.
* ``cxl_rx_queue.sv:161``, a reset condition stuck at 0: any reset of two or
  more cycles clears the register anyway, and the minimum is 16.
* ``cxl_rx_input.sv:71``, a reset constant inverted: it makes one beat valid
  right after reset, which the held PCS reset makes harmless.
* ``cxl_rx_dispatch.sv:148``, the CXL.io type term stuck at 1: it turns a
  rollback of an empty flit into a commit of the same empty flit.

Not checked
-----------

The receive check cannot see the queue write port, so it subtracts an egress
allowance of 4 cycles from the port latency. A write later than 8 cycles would
go unseen if commit and egress were faster than that allowance. The restart hold
has no bench case yet: with the hold set to 0, every run still passes. The
branch of ``cxl_rx_queue.sv`` line 198 (a restart and a commit in one cycle) and
the saturation of ``CNT_CORRECTED`` are not reached.
