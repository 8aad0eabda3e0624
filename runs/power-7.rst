Power 7: release 1.2's third run, make signoff from an empty build folder (b94cacb)
====================================================================================

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone next to the
locked limits, whose ``build/`` was an empty folder at the start, with the
thread counts of the makefile on 15 cores. The clone was made at 8098db5 (the
counter crossing and the duty-cycle constraints) and the make started at
11:38 UTC. It was started again four times in the same build as the flow was
mended, each time going on from the first stage whose inputs had changed by
content:

- at 12:11, from the tree stage, with 0822f46 (the forwarded clock's trim,
  below); the first make had been stopped in the global route by hand;
- stage 5_3 ran with f3d357f, pulled into the clone during the detailed route,
  before the make reached that stage;
- at 15:50, from stage 5_4's last repair, with f012f75, after that stage had
  failed at 15:19 (below);
- at 15:55, from the last repair again, with b94cacb, after it had failed a
  second time;
- at 16:24, from the RVT swaps, with 715aeb9, after that stage had stopped on
  its own check (below).

The stages up to scan are those of 8098db5, whose inputs the later commits
leave unchanged. The flow is deterministic stage by stage, so a make of
715aeb9 from an empty build gives this build, except that it would run stage
5_3 and the last repair with 715aeb9's code, which is the code they ran here.

``signoff run`` gives SIGNOFF FAIL on one check: clock slew at TT, 72.7 ps
against 60 ps on three register clock pins 58 to 61 um from their leaf buffers.
Every other check passes: setup, hold, electrical slew, DRC, LVS, routing,
equivalence, crossings (with the new synchronizer's entry), gate simulation, IR
drop, and the goals, among them 44.0 mW of standard-cell power against
45.6 mW. The own checks pass but the port register offsets (signoff/pending).
The release is not made from this run; ``signoff run --release`` was not run on
it.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Ended
     - Time and figures
   * - synthesis, floorplan, placement, scan (8098db5)
     - 11:47
     - 9 min; 43,868 LVT and 3,326 SLVT cells from synthesis
   * - tree stage (0822f46)
     - 12:27
     - 15 min from the restart; 26 tap pins through a repeater, farthest pin
       of a tap buffer or repeater 145.2 um; port clusters and SRAMs -12.4 to
       +12.7 ps from their target with 173 delay buffers; after its repair
       setup at SS -97.0 ps on 2 endpoints, hold at FF -44.8 ps (451
       endpoints, left to the global route's repair)
   * - forwarded clock's trim (0822f46)
     - 12:26
     - lead 62.8 ps at SS before the trim; tap buffer upsized (98.1 ps), moved
       to the clock mux output (142.9 ps), one delay buffer: 128.8 ps at SS,
       75.8 ps at FF, each timed alone
   * - global route and its repair
     - 12:41
     - no overflow; before repair setup -36.1 ps (65 endpoints), after it
       -93.7 ps on 2 endpoints, hold at FF -4.7 ps on 2; 1,112 hold buffers;
       shift-mode hold +8.0 ps
   * - detailed route
     - 13:43
     - 3,651 s, 0 markers (markers after each iteration: 19945, 2501, 1788,
       76, 14, 14, 0)
   * - stage 5_3, repair on the extracted wires and whole-die route (f3d357f)
     - 14:53
     - before repair setup at SS -128.7 ps on 2 endpoints, hold at FF
       -29.3 ps (136); the two replay write data pins moved to a buffer of
       their own and four buffers removed (below); repair added 431 cells;
       the route stopped twice with DRT-1231 (10 and 26 min) and routed in the
       third attempt (1,544 s, 0 markers); after it, extracted: setup at SS
       +7.0 ps, hold at FF -8.0 ps (1 endpoint), at SS +12.5 ps
   * - stage 5_4, shift-mode hold and whole-die route
     - 15:19
     - 1,412 s; shift hold before repair -8.0 ps at FF, -28.8 ps at SS; 7
       cells added, 7 changed, 0 markers
   * - stage 5_4 last repair (b94cacb)
     - 16:13
     - 1,048 s from the second restart; setup repair one Vt swap, slew
       repair 12 buffers and 18 resized cells, 38 nets routed in 3 windows in
       530 s with 0 markers; after it, extracted: setup at SS +27.5 ps, hold
       at FF +1.1 ps, at SS +8.4 ps; shift mode hold +1.1 ps at FF; slew and
       capacitance violations 0 in both modes
   * - stage 5_5 RVT swaps, fill and final database, GDS, views
     - 16:39
     - RVT swaps: 37,772 cells swapped and 6 swapped back on setup paths
       under 20 ps (715aeb9), setup at SS +20.3 ps, hold at FF +7.1 ps on the
       stage's extraction; GDS 16:31, views 16:39
   * - ``signoff run signoff/cxl_ll.toml --record``
     - 16:53
     - about 14 min; SIGNOFF FAIL: clocks (slew at TT); 27 checks pass
   * - own checks
     - 17:12
     - about 18 min; all pass but the port register offsets
       (signoff/pending); the make ended with status 2

Forwarded clock
---------------

The tree stage hung the wrapper of ``link_clk_out`` behind a ``BUFx4`` tap
buffer (``tap_clkbuf_11``) on the root net at (138.9, 69.7) um, 128 um from the
wrapper by the port at the north edge. Timed with both corners it read the lead
as 108.6 ps at SS; timed with SS alone, as the trim does, it was 62.8 ps, and
43.9 ps at FF, against 120 +/- 15 and 73 +/- 10 ps. No tap was early enough
for the old trim rule. On the same database, probes at SS alone gave 98.1 ps
for the buffer upsized to ``BUFx12f``, 108.1 ps for the buffer moved to the
clock mux output, and 142.8 ps for both. Commit 0822f46 makes the trim upsize
the tap buffer when no tap is early enough, then move it, and add whole delay
buffers above the aim (two would have given 111.2 and 66.1 ps).

Replay write data detour
------------------------

After the tree stage's repair and after the global route's, two endpoints
missed setup at SS by 83 to 97 ps, the write data pins ``wd_in[32]`` of both
SRAMs of replay lane 1 (power-3 also missed setup on replay lane 1's write data).
Their multiplexer ``_67071_`` sat at (99.5, 50.0) um, and its output reached the
pins, 100 and 109 um away, through four buffers at (146.8, 69.4), (253.6, 114.5),
(177.2, 117.2) and (70.4, 158.2) um: 494 um of wire, 330 ps at SS. No other
load hung on the chain. Commit f3d357f's step in stage 5_3
(``direct_far_endpoints``) moves such endpoints to a new ``BUFx16f`` next to the
driver and removes the buffers left without loads. Stage 5_3's report::

    Routed, extracted: setup at SS WNS -128.7 ps, TNS -226.8 ps, 2 endpoints; hold at FF WNS -29.3 ps, TNS -1032.6 ps, 136 endpoints
    Setup endpoints under 3 ps fed from a buffer of their own in place of a detour: 2
    u_tx.u_replay.g_lane\[1\].u_bank0.u_ram/wd_in[32]: -128.7 ps, 4 buffers over 494 um from _67071_ (direct 109 um), now fed by direct_1
    u_tx.u_replay.g_lane\[1\].u_bank1.u_ram/wd_in[32]: -98.1 ps, 4 buffers over 485 um from _67071_ (direct 100 um), now fed by direct_1
      removed rebuffer8266, which drove nothing else
      removed rebuffer7594, which drove nothing else
      removed place4844, which drove nothing else
      removed wire7389, which drove nothing else
    Repair added 431 cells, changed 798 and removed 4; 859 nets lose their wires
    Incremental detailed route (last attempt): 1544 s
    Router markers after the ECO route: 0, antenna violations: 0 nets
    After the ECO, extracted: setup at SS WNS 7.0 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS -8.0 ps, TNS -8.0 ps, 1 endpoints
    After the ECO, extracted: hold at SS WNS 12.5 ps, TNS 0.0 ps, 0 endpoints

The step was tried first on the repaired global route with placement
parasitics, where the two pins went from -140.1 and -125.7 ps to +128.3 and
+142.7 ps. The chain came from the placement stage's and the tree stage's
repairs; why they strung it by the east edge was not looked into.

Last repair
-----------

On f3d357f's code the stage found setup at SS +6.5 ps (one endpoint under its
12 ps margin), hold +7.1 ps at FF and +8.5 ps at SS, and 13 slew violations
within its 10% margin. repair_design added 12 buffers, and repair_timing then
stopped at its first move with ``GRT-0703`` (no segment of the routing connects
to the pin position). With setup repair first (f012f75), repair_timing took the
endpoint to +23.7 ps by one Vt swap, and repair_design then stopped with
``RSZ-0074``: it built the tree of a scan enable net (``net7111``, 26 pins)
from the global route, which reached 1 of its 25 loads. With the estimate
returned to the placement and the extraction after setup repair (b94cacb):

``build/cxl_ll/reports/5_4_last_repair.txt``, without its lines for each cell::

    Timing repair on the extracted wires of build/cxl_ll/5_4_eco_shift.odb
    Routed, extracted: setup at SS WNS 6.5 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 7.1 ps, TNS 0.0 ps, 0 endpoints
    Routed, extracted: hold at SS WNS 8.5 ps, TNS 0.0 ps, 0 endpoints
    Routed, extracted: 1 endpoints under the setup margin of 12 ps at SS, 0 and 0 under the hold margin of 4 ps at SS and FF
    Repair added 12 cells, changed 18 and removed 0 in the func mode; 37 nets lose their wires
    Repaired, estimated wires on the changed nets: setup at SS WNS 27.5 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 5.4 ps, TNS 0.0 ps, 0 endpoints
    Repaired, estimated wires on the changed nets: hold at SS WNS 8.5 ps, TNS 0.0 ps, 0 endpoints
    Repaired, estimated wires on the changed nets: 0 endpoints under the setup margin of 12 ps at SS, 0 and 0 under the hold margin of 4 ps at SS and FF
    Runtime of the func mode's repair: 139 s
    Shift mode, routed: setup at SS WNS 295.8 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 1.5 ps, TNS 0.0 ps, 0 endpoints
    Shift mode, routed: hold at SS WNS 12.6 ps, TNS 0.0 ps, 0 endpoints
    Shift mode, routed: 0 endpoints under the setup margin of 12 ps at SS, 0 and 2 under the hold margin of 4 ps at SS and FF
    No cell added or changed in the shift mode; nothing to route
    Runtime of the shift mode's repair: 103 s
    0 held nets whose wires the repair changed are routed as well
    route_nets: routed 38 nets in 3 windows over 4 attempts in 530 s, 0 markers on the routed nets and 45 among held shapes alone
    After the ECO, extracted: setup at SS WNS 27.5 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 1.1 ps, TNS 0.0 ps, 0 endpoints
    After the ECO, extracted: hold at SS WNS 8.4 ps, TNS 0.0 ps, 0 endpoints
    After the ECO, extracted: 0 endpoints under the setup margin of 12 ps at SS, 0 and 4 under the hold margin of 4 ps at SS and FF
    Router markers after the ECO route: 0, antenna violations: 0 nets
    Slew violations 0, capacitance violations 0
    Shift mode, after the ECO, extracted: setup at SS WNS 295.8 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 1.1 ps, TNS 0.0 ps, 0 endpoints
    Shift mode, after the ECO, extracted: hold at SS WNS 12.6 ps, TNS 0.0 ps, 0 endpoints
    Shift mode, after the ECO, extracted: 0 endpoints under the setup margin of 12 ps at SS, 0 and 4 under the hold margin of 4 ps at SS and FF
    Slew violations 0, capacitance violations 0
    Repaired, routed and timed again in 1048 s

RVT swaps
---------

On b94cacb's code the stage's four rounds swapped 37,772 cells to RVT, each
kept only while its own slack stayed above the 20 ps margin, and left setup at
SS at 3.9 ps on the stage's extraction; the stage stopped on its own check
(setup under min(27.5, 20) ps). A swap also changes the load and slew that its
neighbours see, which the test on each cell's own slack does not take in.
Commit 715aeb9 swaps back every swapped cell on a setup path under the margin
before the check: 6 cells, after which setup at SS was +20.3 ps and hold at FF
+7.1 ps on the stage's extraction.

Sign-off
--------

``signoff run signoff/cxl_ll.toml --record`` (out folder
``build/signoff/full``), lines of its summary::

    PASS  equiv        6 of 6 items passed, 139 s
    PASS  crossings    8 of 8 items passed, 191 s
    PASS  bench        16 of 16 items passed, 200 s
    PASS  electrical   13 of 13 items passed, 287 s
    PASS  lvs          7 of 7 items passed, 298 s
    PASS  slack        42 of 42 items passed, 298 s
    PASS  gatesim      24 of 24 items passed, 505 s
    PASS  power        3 of 3 items passed, 584 s
    PASS  drc          3 of 3 items passed, 715 s
    PASS  routing      6 of 6 items passed, 768 s
    FAIL  clocks       11 of 13 items passed, 852 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL cxl_ll (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode and corner, from ``report.json``: setup at SS +20.3 ps
(``u_rx.u_input.capture_beat[339]_reg`` to ``beat_parity[3]_reg``, a path from
the falling to the rising edge of ``link_clk``, with the duty cycle's 50 ps),
hold +14.5 / +14.4 / +7.1 ps at SS / TT / FF in func mode and +21.7 / +14.4 /
+7.1 ps in shift mode. Slew 294.5 ps at SS (limit 320), drop 1.58% on VDD and
1.56% on VSS, 242.5 mW in all and 44.0 mW of standard-cell power on the
workload (goal 45.6 mW). Port skew of ``link_clk`` 40.0 ps at SS (limit 50).
The run wrote its figures into the clone's ``runs/signoff.csv``; the
repository's rows stay release 1.1's, which a release run compares against.

The failing item, ``slew/func/TT`` (and the same in shift mode): 72.7 ps on
``u_tx.u_packer.t1_beat[377]_reg/CLK``, 3 of 11,866 pins over 60 ps. Timed
again at TT on sign-off's parasitics, the clock pins over 55 ps and those more
than 40 um from their driver are::

    u_tx.u_packer.t1_beat[377]_reg/CLK         72.7 ps  58.2 um from clkbuf_leaf_39_link_clk (12 pins)
    u_tx.u_packer.t1_beat[374]_reg/CLK         70.6 ps  61.1 um from the same
    u_tx.u_packer.t1_beat[373]_reg/CLK         57.7 ps  34.8 um from the same
    u_rx.u_mem_queue.sram_write_data[174]_reg  65.2 ps  59.5 um from clkbuf_leaf_3 of the write gate (33 pins)
    u_rx.u_mem_queue.sram_write_data[69]_reg   47.1 ps  47.2 um from clkbuf_leaf_7 of the write gate
    u_rx.u_cache_queue.sram_write_data[114]    36.8 ps  42.1 um
    u_rx.u_cache_queue.sram_write_data[68]     36.8 ps  41.9 um

The tree builder's leaves reach at most 48 um elsewhere; why these three
registers lie 58 to 61 um from their leaf buffers after the repairs was not
looked into. Commits 3c4c129 to 83eabbd make the last repair able to hang a
register more than 45 um from its leaf buffer on a nearer leaf of the same
clock net, or on a copy of its leaf buffer placed at it where no leaf lies
within 45 um; section Carried on gives what that did.

Own checks
----------

``make -j1 -k`` of the own checks on the final design (``build/cxl_ll/checks``):

    check_floorplan: PASS (0 misses)
    scan_shift_sim: PASS all 16 chains
    XCHECK PASS (0 misses)
    layout_metrics: PASS hold buffers: 1953 in 1882 chains, 198.97 um2 (limit at most 4089)
    layout_metrics: FAIL port register offset at SS: -44.9 ps (u_tx.u_cache_ingress.second_data[105]_reg/CLK) to +16.9 ps (u_tx.u_cache_ingress.head_data[32]_reg/CLK) from M = 342.8 ps
    layout_metrics: PASS PCS-face insertion delay at SS: 315.9 to 398.6 ps (u_rx.u_input.capture_beat[476]_reg/CLK), 1029 registers (limit at most 425 ps)
    layout_metrics: FAIL port register offset at FF: -33.5 ps to +18.3 ps from M = 210.2 ps
    check_clock_out: PASS lead at SS: 128.8 ps, +8.8 ps from the stated 120 +/- 15 ps
    check_clock_out: PASS lead at FF: 77.7 ps, +4.7 ps from the stated 73 +/- 10 ps
    pcs_slack: func SS receive hold 17.3 ps (u_pcs/rx_beat[500]), receive setup 303.6 ps, transmit setup 146.6 ps, transmit hold 325.3 ps
    check_models: PASS figures at ss: largest difference -0.26 ps, 0 slacks more than 3 ps off over 8 transition pairs
    check_top: PASS channel hold at FF, tree late: worst slack 1.4 ps with the tree at 83 ps, 1292 endpoints, 0 unconstrained
    check_top: PASS (0 misses) in 318 s
    check_top_flat: PASS channel setup at FF: flat 600.6 ps, model 595.2 ps, flat minus model +5.4 ps
    check_top_flat: PASS ring hold at SS: flat 65.6 ps, model 67.4 ps, flat minus model -1.8 ps
    check_top_flat: PASS (0 misses) in 49 s
    check_abstract: PASS pin shapes: 0 of 1431 pins differ
    signoff: the sign-off run or an own check failed

The receive hold at the PCS pins at SS (+17.3 ps) is timed with the clock high
for 550 ps; at 500 ps it would be 50 ps more. The PCS-face insertion delay,
398.6 ps at SS, is under the 425 ps that the duty-cycle range allows. The hold
table (``make hold-table``) gives 1,953 hold buffers in 1,882 chains, 79 of
them on ``u_rx.u_syndrome.syndrome1`` and 124 on the ingress heads.

Layout
------

``runs/power-7.png`` is the final database's cells without fill and power grid
(``make layout-picture``): replay SRAMs north-west, queue SRAMs north-east, PCS
south.

Carried on: the leaf-pin move
-----------------------------

The build was copied at 16:58 into a folder of its own for a clone of the newer
commits, and ``make signoff SIGNOFF_RECORD=--record`` went on there from the
last repair, the first stage whose inputs had changed. Four attempts, none of
which passed the stage:

.. list-table::
   :header-rows: 1

   * - Commit
     - Where the move ran
     - Outcome
   * - c96c972
     - ahead of the repairs, routes kept
     - repair_timing stopped with GRT-0703
   * - c85224d
     - after the repairs and their global route
     - after the local route of 45 nets (1,095 s, 0 markers) hold at FF
       -10.6 ps on ``u_tx.u_packer.t1_beat[202]``, ``[502]`` and ``[233]``; the
       stage's check failed
   * - 205db18
     - ahead of the repairs, the moved nets' wires and guides cleared
     - repair_timing stopped with GRT-0703
   * - 83eabbd
     - after setup repair, ahead of slew and hold repair
     - the repair's estimate gave hold at FF +3.9 ps; after the local route
       (742 s, 0 markers) -10.2 ps on the same three registers, and the check
       failed

In each attempt the move hung the two far ``t1_beat`` pins on a copy of
``clkbuf_leaf_39_link_clk`` placed at them (fed from the leaf's input net,
``clknet_5_19_0_link_clk``) and the two far write-gate pins on leaves 3.0 and
5.8 um away. The three registers that then missed hold are not among the moved
ones; their clock comes later once the changed clock nets are routed, which
the placement estimate did not show. Why was not looked into. Commit c63028d
leaves the move in the ECO tools but off (``LAST_LEAF_REACH`` empty), so that
the flow does what power-7's did; no make of c63028d has run.
