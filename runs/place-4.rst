Placement 4: clean checkout in CI form
======================================

This is the placement of ``.ci/run`` on a fresh clone of commit 12c5bfe. That
commit adds tie cells split eight loads each, the threshold-voltage count, the
supply-pin rule of the floorplan check, and, since placement 3, the
arbiter's reset at a restart and flow synthesis changes. It is the figure that
the README gives.

.. image:: place-4.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 3
     - Placement 4
   * - worst setup slack at SS, estimated wires, ideal clocks
     - +40.8 ps
     - -130.4 ps
   * - total negative slack
     - 0
     - -3,133 ps
   * - global route overflow, 5 iterations, clock not yet buffered
     - not measured
     - 133
   * - cells by flavor
     - not counted
     - LVT 50,455 (taps included), RVT 212, SLVT 1,466 (2.8%)
   * - design area (cells and macros)
     - 24,599 um2
     - 24,667 um2
   * - floorplan check
     - passed
     - passed (0 misses)

The worst paths now start at the replay controller's active flag and run
through the arbiter's flit kind, the packer's grants and the 512-bit beat
multiplexer into the replay SRAM write data and the T1 register, 14 to 15
levels::

   u_tx.u_replay.active_reg/QN   u_tx.u_replay.g_lane[1].u_bank0.u_ram/wd_in[15]   -130.4 ps   15 levels
   u_tx.u_replay.active_reg/QN   u_tx.u_packer.t1_beat[277]_reg/D                   -97.4 ps   14 levels

Diagnosis and next fix
----------------------

The flit kind (new, replay or init) is decided in the cycle of the flit's first
grant, from the replay flag, and the grant then selects the message data that
is written to the SRAM in the same cycle. Placement 3 had the same logic with
+40.8 ps, so the 171 ps loss comes from this run's changes to synthesis and
placement, which were not separated. The RTL fix that removes the cause is to
register the flit kind one cycle before the flit boundary, because replay and
window state are known a cycle ahead. It has not been made.

The overflow comes mostly from the link clock, a single net of 8,281 pins until
the clock tree is built. It is not yet a routability figure.
