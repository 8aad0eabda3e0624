Power 4: the last repair on power-3's build, from stage 5_4 on
=============================================================

Commit 73bd0c9 adds stage 5_4 last repair: both modes repaired once more on
the extraction of stage 5_4's routed database with the ECO tools
(``eco/repair.sh``, setup margin 12 ps, hold margin 4 ps), the touched nets
routed with the local route, and a check on the new extraction. ``make signoff
SIGNOFF_RECORD=--record`` ran in a fresh clone of that commit whose
``build/cxl_ll`` was a copy of power-3's. The stages up to 5_4 have the same
inputs by content, so the make began at the new stage (19:34 UTC) and ran the
stages after it, the views, ``signoff run`` and the own checks. This is not a
release run.

Last repair
-----------

``build/cxl_ll/reports/5_4_last_repair.txt``::

    Routed, extracted: setup at SS WNS -30.4 ps, TNS -79.3 ps, 8 endpoints; hold at FF WNS 6.8 ps, TNS 0.0 ps, 0 endpoints
    Routed, extracted: 13 endpoints under the setup margin of 12 ps at SS, 0 and 0 under the hold margin of 4 ps at SS and FF
    Repair added 0 cells, changed 54 and removed 0 in the func mode; 100 nets lose their wires
    Repaired, estimated wires on the changed nets: setup at SS WNS 17.7 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 6.8 ps, TNS 0.0 ps, 0 endpoints
    No cell added or changed in the shift mode; nothing to route
    route_nets: routed 103 nets in 1 windows over 2 attempts in 2804 s, 0 markers on the routed nets and 89 among held shapes alone
    After the ECO, extracted: setup at SS WNS 17.8 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 6.9 ps, TNS 0.0 ps, 0 endpoints
    After the ECO, extracted: hold at SS WNS 19.7 ps, TNS 0.0 ps, 0 endpoints
    Shift mode, after the ECO, extracted: setup at SS WNS 242.4 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 6.9 ps, TNS 0.0 ps, 0 endpoints
    Repaired, routed and timed again in 3619 s

The repair resized and swapped the threshold voltage of 54 cells on the select
net of replay lane 1's write data and the chains behind it, and setup held on
the routed wires: +17.8 ps against -30.4 ps. The 100 nets spread over a frame
of 214 x 113 um, 53% of the die, so the local route took one window and
2,804 s (the first attempt failed after 1,097 s on two markers and a held net
that the router moved; the second passed). Stage 5_5 then swapped 37,229
cells to RVT, and the final database reads::

    Final: setup at SS WNS 18.2 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 8.1 ps, TNS 0.0 ps, 0 endpoints
    Final: hold at SS WNS 24.9 ps, TNS 0.0 ps, 0 endpoints

Sign-off
--------

Lines of the summary of ``signoff run signoff/cxl_ll.toml --record``::

    PASS  equiv        6 of 6 items passed, 209 s
    FAIL  parasitics   0 of 3 items passed, 286 s
            fail SS: 2 of 56861 loaded nets have no or partial parasitics (unrouted or open?): u_tx.cache_data\[173\], u_tx.mem_data\[173\]
    FAIL  electrical   7 of 13 items passed, 288 s
            fail slew/func/SS: 11 pins over; worst hold9516/Y 0.4124 ns (at most 0.32), hold9510/Y 0.4115 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst port_trim_156/A 0.3239 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 291 s
    FAIL  lvs          6 of 7 items passed, 423 s
            fail opens: 2 of 56863 nets open: u_tx.cache_data[173] (_67938_/A1 on M1 at 186.714 102.402 um does not reach _55924_/Y), u_tx.mem_data[173] (_67938_/B2 on M1 at 186.867 102.483 um does not reach _64717_/Y)
    PASS  drc          3 of 3 items passed, 1195 s
    FAIL  routing      5 of 6 items passed, 1246 s
    PASS  clocks       13 of 13 items passed, 1402 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL cxl_ll (not signed off): 24 passed; failed: routing, lvs, parasitics, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup at SS +20.2 ps, hold at FF +8.1 ps and at SS +24.9 ps,
``cell_power_mw`` 44.284 (goal at most 45.6), cell area 8,744.7 um2.

Setup now passes at every corner. Three checks fail:

- electrical: the same 26 slew pins as power-3. Commit 73bd0c9's stage does
  not run repair_design, and the SRAM clock taps' slew is set by the tree
  stage.
- parasitics, lvs and routing: two nets open, ``u_tx.cache_data[173]`` and
  ``u_tx.mem_data[173]``, both at ``_67938_`` (AO22x1). No cell on either net
  was added, changed or moved, and neither was on the route list, yet the
  repair session changed their wires: ``eco/compare_wires.py`` between stage
  5_4's database and the repaired one names exactly these two. The local route
  and its comparison then held them as the repaired database left them. Which
  step of the session changes them (repair_timing's trial moves with the global
  router's incremental mode open, which that commit added against a crash) is
  not known. Read afterwards from both databases: ``_67938_`` has the same
  master, place and pin-to-net connections in stage 5_4's database and in the
  repaired one, and in the repaired one both nets have no wire at all (their
  wires were removed, not moved), so the session did not keep a pin swap on
  that cell.

Fixes since, not yet run through a full flow
--------------------------------------------

- 2a00cbf: the stage runs repair_design at a 10% slew and capacitance margin,
  and its check fails on any slew or capacitance violation left at SS or FF.
  Run in check mode on power-3's stage 5_4 database it fails, as it should::

      repair: Slew violations 25, capacitance violations 0
      Error: repair.tcl, 138 repair: the func mode fails on the extracted wires: 25 slew violations remain, setup at SS misses by 30.4 ps

- 2a00cbf: the tree stage aims ``link_clk_out`` at 118 ps (power-3's lead was
  99.6 ps at SS).
- 1fc3e03: after the repair sessions, ``eco/repair.sh`` compares every held
  net's wires with the routed database and adds those that differ to the
  route list, and fails if the comparison names fewer nets than it counts. On
  this run's databases the added lines name ``u_tx.cache_data\[173\]`` and
  ``u_tx.mem_data\[173\]``. The cell snapshot of ``flow/eco_edit.tcl`` now
  holds the net on each pin, so that a pin swap counts as a changed cell;
  swapping two inputs of ``_67938_`` on power-3's database made
  ``cell_changes`` name the cell and its five nets.

The SRAM clock taps' slew is still open. A reach limit on the SRAMs' early
taps (150 um) was tried at the tree stage on power-3's stitched database and
left two queue SRAMs' clocks 100 ps later than their target (0 trims, an
arrival of 346 ps against 242 ps), and was not kept. A second trial, from the
same database with 2a00cbf's aim of 118 ps, routes the 28 tap nets longer than
150 um at twice the width and spacing on M4 to M7 (a non-default rule, since
the wire's resistance sets the slew). Its tree stage built a lead of 110.3 ps
at SS, and its repair on the global route met setup at +5.5 ps and hold at FF
at +7.3 ps with 1,232 hold cells. Its detailed route had not ended when this
record was written, so the far ends' slew is not measured, and the rule is not in
the flow.

Layout
------

Routed cells of the final database without fill (``make layout-picture``);
the 54 changed cells stay within a few sites of their places, so it matches
power-3's.

.. image:: power-4.png

ECO tools
---------

``eco/local_route_test.sh`` ran on release 1.1's final database with 4
threads: the first pass on the 39 touched nets failed as it should (13 held
nets named, 239 s), the second routed 52 nets in 774 s, the comparison of
held nets passed and failed as it should with the rerouted held nets left off,
and the check of the output passed: ``local_route_test: PASS``.

What was not run
----------------

``signoff run --release`` was not run on this build. The own checks ran after
the sign-off run as in power-3, and the make ended with status 2:
check-floorplan, scan-shift-sim, xcheck-final, pcs-slack, check-models,
check-top and check-abstract pass; layout-metrics fails on the port register
offsets (-48.0 to +26.4 ps at SS); check-clock-out fails on the SS lead
(99.6 ps) and, as check-top-flat does, on the two open nets, which their
timing finds without parasitics::

    check_top_flat: FAIL parasitic annotation at SS: 2 drivers without parasitics, 2 of them with loads, first u_ll/_55924_/Y u_ll/_64717_/Y
