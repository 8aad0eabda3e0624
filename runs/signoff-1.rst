Sign-off 1: first whole run
===========================

``signoff run signoff/cxl_ll.toml --out build/signoff/full --record`` ran every
check on the final database, GDS and netlist of route-1 (the RTL and bench of
commit 917ddce, the flow of b2e86e5 with the filler fix of the next commit). It
took 2,183 s. The figures went to ``runs/signoff.csv``, which the command wrote
with ``--record``.

::

   SIGNOFF FAIL cxl_ll (not signed off): 6 passed; failed: equiv, rtl, structure, placement, macros, grid, routing, antenna,
     power, drc, lvs, corners, parasitics, sdc, constrained, exceptions, goals, record; open: gatesim, crossings, ir, slack,
     clocks, electrical; not applicable: frozen, rebuilt, levels, faults
   figures: synth_cells=46219 die_area_um2=45270 core_area_um2=43402 cell_area_um2=8943 wire_length_um=6.7703e+05
     power_mw=246.21 setup_slack_ns=-0.052274 hold_slack_ns=-0.23411

Every check that failed failed only on its own row of ``signoff/pending``,
which still said that the check had not run. Their items all passed: equiv,
rtl, structure, placement, macros, grid, routing, antenna, power, drc, lvs,
corners, parasitics, sdc, constrained, exceptions and goals. DRC ran on 92 of the
die's 459 windows, as the command draws them, and LVS traced metal and vias to
the cells' pins, since the kit has no LVS deck. The SRAMs and the PCS are black
boxes taken as their LEF pins in both.

Misses
------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause and next step
   * - slack
     - setup at SS -52.3 ps (127 endpoints); hold at FF -5.2 ps (19); hold in
       ``shift`` -234 ps (34 to 51)
     - Setup is the replay SRAM write data, whose clock leads by up to 64 ps.
       The shift hold misses are the settings crossing, which the flow's
       constraints false-path for hold in ``func``; in ``shift`` both sides are
       on ``scan_clk``. The flow needs a hold repair that sees shift mode.
   * - clocks
     - port skew of link_clk 83.0 ps at SS, 71.7 ps at TT, 65.3 ps at FF (50
       allowed); clock slew 114 ps at TT on 3 pins (60 allowed)
     - The worst register, ``u_tx.u_cache_ingress.head_data[160]_reg``, is
       clocked 83 ps after the mean, behind a clock gate that was moved up the
       tree.
   * - electrical
     - 43 pins over 320 ps at SS, worst 704 ps on a scan-out buffer
     - The chains are stitched after the last design repair.
   * - ir
     - 7.63% on VDD (53.4 mV) and 5.42% on VSS at the PCS pins
     - The drop peaks at the PCS, whose 90 mA enters through its M6 straps.
       Where the grid loses it between M9 and M6 has not been read yet.
   * - gatesim
     - ``final/test=scan`` fails from every start, 258 errors
     - After the bench shifts the chains in test mode, channel valid and ready
       are 1 while the link domain is in reset. Every run passes on the
       synthesized netlist, and every other run passes on the final one.
   * - crossings
     - 113 crossings with no entry
     - The entries are now in ``signoff/cxl_ll.toml``.

Not checked
-----------

The SRAM and PCS timing views are typical or the project's own, so paths
through them are estimates, as the command notes.

Own checks on the final design
------------------------------

``make check-floorplan scan-shift-sim xcheck-final layout-metrics`` ran after the
sign-off run, on the stitched database, the final netlist and the run's out
folder.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and chains
     - pass, 0 misses
   * - scan shift simulation, final netlist
     - pass, all 16 chains
   * - four-state reset simulation, final netlist
     - pass, no control output unknown (101 s)
   * - utilization
     - pass, 58.7% of the core, 2.7 points above the 56% start
   * - SLVT share
     - pass, 3.4% of 57,834 cells
   * - drop at the PCS pins
     - fail, 53.4 mV on VDD and 38.0 mV on VSS against 14 mV
   * - PCS current
     - fail: the command's current table gives nodes by layer and location,
       not by pin, so the script finds no ``u_pcs`` row. This is a fault of
       the script, which still has to read the PCS pins by location.
   * - port register offset from the mean
     - fail, -65.9 to +86.3 ps at SS and -49.0 to +68.3 ps at FF against -20
       to 0 ps
   * - PCS-face insertion delay
     - pass, 322 to 387 ps at SS and 184 to 229 ps at FF, at most 470 ps
