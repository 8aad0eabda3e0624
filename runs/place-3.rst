Placement 3: scan flip-flops keep their clocks
==============================================

Placement 2 reported +134 ps of worst setup slack, but its ten worst endpoints
were all ports and SRAM pins. The early sign-off run on that database showed why.

::

   fail clock/func: 11833 register clock pins have no clock: u_counter_cdc.acknowledge_reg/CLK, ...
   fail endpoints/func: 14938 endpoints are unconstrained: cache_rx_data[0], ...

Cause
-----

The scan swap replaced each flip-flop by its scan twin and reconnected only the
pins of signal type SIGNAL. The CLK pin is of type CLOCK, so every swapped
flip-flop lost its clock, and no register path was timed.

Fix
---

The swap now reconnects SIGNAL and CLOCK pins. The shift-mode constraints also
stopped giving the channel outputs an input or output delay that the limits do
not budget, and bound them by ``set_max_delay`` instead.

.. image:: place-3.png
   :width: 480

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 2
     - Placement 3
   * - worst setup slack at SS, estimated wires, ideal clocks
     - +134 ps (registers untimed)
     - +40.8 ps
   * - total negative slack
     - 0
     - 0
   * - endpoints timed in the early run
     - 43
     - 28,277
   * - standard cells on rows
     - 49,024
     - 49,217
   * - design area (cells and macros)
     - 24,595 um2
     - 24,599 um2

The worst paths now start at the CXL.io ingress buffer's valid flag and run
through the arbiter, the grants and the 512-bit beat multiplexer into the T1
register and the replay SRAM write data::

   u_tx.u_io_ingress.head_valid_reg/QN   u_tx.u_packer.t1_beat[278]_reg/D              40.8 ps   10 levels
   u_tx.u_io_ingress.head_valid_reg/QN   u_tx.u_replay.g_lane[2].u_bank0.u_ram/wd_in[22]  49.2 ps   10 levels

Not checked
-----------

The congestion estimate of this run was stopped: the unbuffered link clock net
(8,281 pins before the clock tree) held global routing in its overflow
iterations for over five minutes. The estimate is now limited to five
iterations. Clocks are ideal and hold is not reported. SRAM timing is typical
only, so the SRAM paths are estimates.
