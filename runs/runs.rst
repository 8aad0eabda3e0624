Runs
====

Each row is one flow run. Slack is the worst setup slack at SS in ps, hold the
worst hold slack at FF in ps, overflow the global-route overflow, and area the
standard-cell area in um2. A dash means the run did not reach that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - place-1
     - detailed placement (failed)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - place-1.rst
   * - place-2
     - placement
     - +134
     - 0
     - \-
     - 0
     - \-
     - 8,071
     - place-2.rst (picture not kept: registers were untimed)
   * - place-3
     - placement
     - +40.8
     - 0
     - \-
     - not measured
     - \-
     - 8,154
     - place-3.rst
   * - place-4
     - placement (CI, commit 12c5bfe)
     - -130.4
     - -3,133
     - \-
     - 133 (clock unbuffered)
     - \-
     - 8,222
     - place-4.rst
   * - place-5
     - placement and scan (commit 08c2af7)
     - +23.3
     - 0
     - \-
     - 16 (clock unbuffered)
     - \-
     - 8,205
     - place-5.rst
   * - route-1
     - GDS and sign-off 1 (flow of b2e86e5)
     - -52.3
     - -2,600
     - -5.2 (func), -234 (shift)
     - 0
     - 0 router violations; sign-off DRC passes
     - 8,943
     - route-1.rst, signoff-1.rst
   * - place-6 (t1, t2)
     - placement, beat copy and pin order
     - +70.8 (t2)
     - 0
     - \-
     - 0
     - \-
     - \-
     - place-6.rst
   * - route-2
     - detailed route; ECO stopped (DRT-1231)
     - -16.8
     - -65
     - -15.7 (func)
     - 0
     - 0 router markers
     - \-
     - route-2.rst, cts-2.rst, hold-1.rst, crossings-2.rst
   * - signoff-2 (route-2)
     - ECO, final database, GDS and sign-off 2 (flow of 89a28f9 from route-2's ECO database)
     - +13.7
     - 0
     - -3.3 (func and shift)
     - 0
     - 0 router violations; sign-off DRC passes
     - 9,198
     - signoff-2.rst
   * - cts-3 (t3 to t5)
     - tree stage trials, port clusters and forwarded clock
     - +1.4 (t5, after the tree stage)
     - 0
     - +6.7 (func)
     - \-
     - \-
     - \-
     - cts-3.rst
   * - place-7 (t6)
     - placement in the freeze outline
     - -370.5
     - \-
     - \-
     - \-
     - \-
     - \-
     - place-7.rst
   * - route-3
     - GDS, views and sign-off (flow of 89a28f9); ECO route clean after two DRT-1231 retries
     - +8.3
     - 0
     - -5.6 (func SS), -1.4 (func FF), -0.7 (shift FF)
     - 0
     - 0 router violations; sign-off DRC passes
     - 9,212
     - route-3.rst, cts-3.rst
   * - route-4
     - GDS, views and sign-off in the freeze outline (flow of 1725d0a); ECO route clean at the first attempt
     - +10.2
     - 0
     - -0.5 (func FF), -4.8 (shift SS), -0.5 (shift FF)
     - 0
     - 0 router violations; sign-off DRC passes
     - 9,312
     - route-4.rst
   * - route-5
     - shift-mode hold repair and route on route-4's ECO database (560c605); GDS, views, SIGNOFF PASS
     - +11.1
     - 0
     - +4.3 (func FF and shift FF)
     - 0
     - 0 router violations; sign-off DRC passes
     - 9,313
     - route-5.rst
   * - route-6
     - ``make signoff`` of 1213288 from an empty build folder; views of f59113e on its final database; SIGNOFF PASS
     - +11.1
     - 0
     - +4.3 (func FF and shift FF)
     - 0
     - 0 router violations; sign-off DRC passes
     - 9,313
     - route-6.rst
   * - release-1.0
     - ``make signoff`` of cee9ccf from an empty build folder, views and their checks, ``signoff run --release``; SIGNOFF PASS in both runs
     - +11.1
     - 0
     - +4.3 (func FF and shift FF)
     - 0
     - 0 router violations; sign-off DRC passes
     - 9,313
     - release-1.0.rst
   * - eco1-1
     - ECO 1 on release 1.0's final database: edit, local route, fill, views, ``signoff run`` of ``cxl_ll_eco1`` and the own checks; SIGNOFF PASS
     - +11.1
     - 0
     - +4.3 (func FF and shift FF)
     - 0
     - 0 router violations; sign-off DRC passes
     - 9,316
     - eco1-1.rst
   * - eco1-2
     - ECO 1's timing repair with a 6 ps hold margin on eco1-1's routed database: 10 hold buffers, local route, extraction and timing again
     - +11.1
     - 0
     - +6.1 (func FF and shift FF, flow constraints)
     - \-
     - 0 router markers on the routed nets
     - \-
     - eco1-2.rst
   * - release-1.1
     - ``make signoff`` of commit faec4cf from an empty build folder: release 1.0 rebuilt byte for byte, ECO 1 with timing repair (none needed), both configurations SIGNOFF PASS, ``--release`` SIGNOFF PASS on both
     - +11.1
     - 0
     - +4.3 (func FF and shift FF)
     - 0
     - 0 router violations; sign-off DRC passes
     - 9,316 (ECO 1), 9,313 (release 1.0)
     - release-1.1.rst
   * - eco1-3
     - ECO 1's local route in groups of nearby nets: eco1-2's repair routed in three windows (6.2 min against 54), and the ECO's own route byte for byte release-1.1's
     - +11.1
     - 0
     - +6.1 (func FF and shift FF, flow constraints)
     - \-
     - 0 router markers on the routed nets
     - \-
     - eco1-3.rst
   * - power-1
     - release 1.1's flow on the folded RTL (4d3332c), the baseline of the power recovery: through stage 5_3, whose whole-die route stopped three times with DRT-1231
     - -99.9 (after stage 5_3, extracted)
     - -3818.9
     - -4.4
     - 0
     - 0 router markers
     - \-
     - power-1.rst
   * - power-2
     - the power recovery's changes from power-1's stitched database: HB hold cells, leaf clusters of 32 in 80 um, scan chains by leaf net, SRAM leads by delay buffers, hold first on the global route; kept as x7 to the repair on the global route
     - +15.1 (global route, after repair)
     - 0
     - +1.0 (global route, after repair)
     - 0
     - \-
     - \-
     - power-2.rst
   * - power-3
     - release 1.2's first run, make signoff of d1e038c from an empty build: sign-off SIGNOFF FAIL on setup (replay write data of lane 1) and on slew (hold cells of stage 5_3, two SRAM clock taps); cell power 44.3 mW, 2,415 hold cells
     - -28.9
     - -67.5
     - +8.1
     - 0
     - clean
     - 8,744
     - power-3.rst
   * - power-4
     - stage 5_4 last repair (73bd0c9) on a copy of power-3's build, from stage 5_4 on: setup met at sign-off, which still fails on slew and on two nets that the repair session left open; not a release run
     - +20.2
     - 0
     - +8.1
     - 0
     - clean (2 open nets)
     - 8,745
     - power-4.rst
   * - power-5
     - release 1.2's second run, make signoff of 33c33ed from an empty build, with a wide non-default rule on tap nets over 150 um: stopped by hand in the detailed route, whose Rect Only markers on M4 and M5 from the rule were not clearing (118 markers after iteration 8); not a release
     - +5.5 (global route, after repair)
     - 0
     - +7.3 (global route, after repair)
     - 0
     - 118 router markers
     - \-
     - power-5.rst
   * - power-6
     - candidate run of 7606ad9 (repeaters halfway on clock tap wires over 150 um) in a build that held power-5's stages, from the tree stage on; stopped in the last repair, which was then run by hand on 3e62c8f's code: setup, hold, slew and capacitance met on the flow's extraction, no sign-off run; worst tap wire slew 203.5 ps at SS on the routed wires (power-3 366.0)
     - +16.1 (after the last repair, extracted)
     - 0
     - +5.2 (after the last repair, extracted)
     - 0
     - 0 router markers
     - \-
     - power-6.rst
   * - power-7
     - release 1.2's third run, make signoff from an empty build started again from later stages as the flow was mended (715aeb9 for the last stages); SIGNOFF FAIL on clock slew at TT alone (72.7 ps on 3 pins); 44.0 mW of standard-cell power, 1,953 hold buffers
     - +20.3
     - 0
     - +7.1
     - 0
     - 0 router markers; DRC clean
     - 8,696
     - power-7.rst
   * - release-1.2
     - release 1.2: make signoff from an empty build (09fd981, the last repair onward with 7b7fe88: leaf nets split in the tree stage, far loads of a slow net fed from their own buffer in the last repair); SIGNOFF PASS and --release SIGNOFF PASS; clock slew at TT 44.1 ps; 44.0 mW of standard-cell power, 1,937 hold buffers; the port register offsets fail
     - +18.9
     - 0
     - +6.7
     - 0
     - 0 router markers; DRC clean
     - 8,693
     - release-1.2.rst
