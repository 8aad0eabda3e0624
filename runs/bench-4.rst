Bench 4: the first slot checked, and the surviving mutants reviewed
===================================================================

On commit 357458a, ``make function`` ran ``signoff run signoff/cxl_ll.toml
--only lock,design,bench,coverage,mutants``. The full run before it had listed
six surviving mutants. One of them is now caught, and the reasons for the other
five are given below.

::

   PASS  design       14 of 14 items passed, 28 s
   PASS  mutants      2 of 2 items passed, 350 s
   PASS  bench        16 of 16 items passed, 420 s
   PASS  coverage     3 of 3 items passed, 678 s
   figures: bench_tx_line_rate_pct=100 bench_rx_line_rate_pct=100 bench_rx_port_latency_max_cycles=11
            bench_tx_last_slot_latency_min_cycles=6 bench_tx_port_latency_min_cycles=6
            bench_rx_write_port_latency_max_cycles=7

Mutant 98 (``cxl_tx_beat_builder.sv:60``, ``mem_ready`` stuck at 1 in
``mem_ready & prefer_mem``) withholds the first-beat CXL.cache grant whenever
the arbiter's preference gives the even pairs to CXL.mem and CXL.mem has no
message or no credit. The flit goes out as CXL.cache/mem with pair 0 empty, and
its CXL.cache messages start at pair 2. Nothing in the bench looked at the first
slot, so every run passed. The protocol of a new flit is chosen at the boundary
for a message that has a credit, and the first slot is granted in that same
cycle. The link partner therefore now fails any new payload flit whose first
slot is empty. The credits run also sends one transmit channel at a time, 400
cycles each. With CXL.cache alone, every flit after the first prefers CXL.mem,
so the case is certain. On the mutant the errors and credits runs fail, the
first with::

   ERROR cycle 560: new CXL.cache/mem flit 51 at cycle 547 leaves its first slot empty (slot codes a0afa00)

The restart hold got its bench case after bench 3, in the ``restart_hold`` run
of commit be0dd7c. With ``RESTART_HOLD`` set to 0, 240 or 272 in a scratch copy,
that run fails and the other eleven pass. At 0 the block takes stale init flits,
overfills the partner's queues and delivers messages from the partner's old
session. At 240 it takes an init flit 244 cycles after the restart ended, and at
272 it ignores one that arrives after 264 cycles::

   ERROR cycle 2070: block sent a cache message with no credit: the partner's queue is full
   ERROR cycle 18884: after the link reset the block took an init flit that reached it 244 cycles after the restart ended: its init flit at cycle 18763 carries seen 1
   ERROR cycle 20540: after the link reset the block did not take an init flit that reached it 264 cycles after the restart ended: its first init flit with seen 1 is at cycle 0, expected from 20420 to 20460

Each mutant was applied by hand to a scratch copy of ``rtl/`` and built with
Verilator 5.046, with ``SYNTHESIS`` defined and the RTL assertions off, as the
mutants check simulates it. All twelve runs were simulated from a start of
zeros and from the start of ones that the mutants check uses. A scratch copy of
the bench folded every output port and the PCS transmit pins into a hash in
every cycle, and each mutant's hashes were compared with the design's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Bench 4
   * - surviving mutants
     - 6
     - 5
   * - mutants caught, general and control
     - 27 of 30 and 17 of 20
     - 27 of 30 and 18 of 20
   * - line and branch coverage
     - 100% and 99.4% in bench 3, not recorded for the run before this one
     - 100% (833 of 833) and 99.4% (323 of 325)
   * - runs that pass
     - 12 of 12
     - 12 of 12
   * - new payload flits with the first slot checked
     - none
     - every one, 755 to 5,795 a run
   * - RTL simulation time of all runs
     - 4.9 s in bench 3
     - 12.0 s

Survivors
---------

Five mutants survive. Four of them change nothing at the ports, and one changes
only receive data that the specification leaves free.

* ``cxl_link_ctrl.sv:405``, ``~holding`` stuck at 1 (survivor 1). The restart
  pulse then lasts the whole hold, and each cycle loads every own freed count
  with its queue's free entries. From the hold's second cycle
  ``lc_payload_enable`` is 0 and no flit commits, so that value equals the count
  that the design steps up with each entry taken at the port. The port hashes
  are equal in all twelve runs.
* ``cxl_rx_queue.sv:161``, the reset of the CXL.mem queue's ``second_valid``
  lost (survivor 3). Bench 3 held that no port shows this mutant, which is not
  quite right. The register is 0 after the second reset cycle, but until then
  it still marks a waiting message, which the head register loads. So
  ``mem_rx_data`` changes while ``mem_rx_valid`` is 0, three cycles after a link
  reset is asserted. The controls, the PCS pins and the receive data whenever
  valid is 1 stay equal in all twelve runs. The data while valid is 0 differs in
  reset_link, reset_both and restart_hold. The specification does not say what
  the receive data carries while valid is 0, so the bench does not check it.
* ``cxl_rx_input.sv:71``, ``beat_valid`` reset to 1 (survivor 9). The flag only
  enables the syndrome registers, which take one beat as a first beat in the
  cycle after reset. Every flit's first beat loads them again, and they are read
  only after four beats have been counted from ``rx_first``, a count that still
  resets. The port hashes are equal.
* ``cxl_tx_arbiter.sv:46``, ``init_mode`` stuck at 0 in ``flit_new`` (survivor
  95). In INIT every credit reads as zero, because ``lc_credit_nonzero`` and
  ``lc_init_mode`` are registered from the same next state, so no protocol is
  eligible and no message is granted. The mutant then only writes beat 0 of
  replay slot 0 at each flit boundary in INIT, and the first flit in RUN writes
  that row again before a replay can read it. The port hashes are equal.
* ``cxl_rx_dispatch.sv:148``, the CXL.io type term stuck at 1 (survivor 100). A
  good idle or init flit whose sequence field equals ``E`` now commits instead
  of rolling back. Such a flit wrote nothing, so both leave the same pointers,
  also when the next flit's first write falls in that cycle. Link control
  advances ``E`` and decides naks from its own copy of the flit type. The port
  hashes are equal.

Not checked
-----------

Only lock, design, bench, coverage and mutants ran. Survivors 1, 9, 95 and 100
rest on the analysis above and on the twelve runs, not on a proof. The scratch
builds used simple models of the five kit cells that the RTL instantiates.
Mutant 95 was simulated on every load of ``flit_new``, and mutants 3 and 98 in
the one instance that the check names. The receive data while valid is 0 is
not checked, which leaves survivor 3. The branches of ``cxl_rx_queue.sv`` line
198 (a restart and a commit in one cycle) and ``cxl_link_ctrl.sv`` line 426 (the
saturation of ``CNT_CORRECTED``) are still not reached. The run table of the
plan does not list the restart_hold run.
