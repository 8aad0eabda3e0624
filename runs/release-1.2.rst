Release 1.2: make signoff from an empty build folder, 09fd981 and 7b7fe88
=========================================================================

Release 1.2 is the re-implementation from the RTL on release 1.1's outline and
pins, with the counter crossing that runs through a reset of either domain
alone and the functional constraints that time ``link_clk`` high for 450 to
550 ps. Its flow commit is 7b7fe88; the records of this run land in the commits
after it, which change no input of any flow stage.

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone next to the
locked limits, whose ``build/`` was an empty folder at the start, with the
thread counts of the makefile (6 for the flow's sessions, 12 for its routes) on
15 cores. The clone was made at 09fd981 and the make started at 18:35:24 UTC.
It stopped at 20:48 in the last repair of stage 5_4, whose own check found 14
slew violations after the local route (below). Commit 7b7fe88 changes only
``eco/repair.tcl``, which is an input of that stage alone; it was pulled into
the clone and the same make started again at 21:13:15, going on from the last
repair, the first stage whose inputs had changed by content. It ended at
22:03:07 with the error of the port register offsets (signoff/pending), as in
every earlier release. The flow is deterministic stage by stage (release-1.1's
run rebuilt release 1.0's databases byte for byte), so a make of 7b7fe88 from
an empty build gives this build.

``signoff run signoff/cxl_ll.toml --record`` gives SIGNOFF PASS, and ``signoff
run signoff/cxl_ll.toml --release`` on the same build, after it, gives SIGNOFF
PASS with the record check comparing 22 of 22 figures. The own checks pass but
the port register offsets.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Ended
     - Time and figures
   * - synthesis, floorplan, placement, scan (09fd981)
     - 18:39
     - 4 min; 47,194 cells from synthesis
   * - tree stage (09fd981)
     - 18:46
     - 301 s for the trees and their repair; leaf nets split in three rounds
       (below); 26 tap pins through a repeater, farthest pin of a tap buffer
       or repeater 145.2 um; port clusters and SRAMs -12.4 to +12.7 ps from
       their target with 174 delay buffers; forwarded clock's lead 128.9 ps at
       SS and 75.8 ps at FF after the trim (tap buffer upsized and moved, one
       delay buffer)
   * - global route and its repair
     - 18:54
     - no overflow; before repair setup at SS -65.4 ps (69 endpoints), after
       it -22.0 ps on 2 endpoints (the replay lane 1 ``wd_in[32]`` pins), hold
       at FF +2.3 ps; 1,157 hold buffers
   * - detailed route
     - 19:23
     - 1,756 s, 0 markers (markers after each iteration: 20505, 2573, 1917,
       64, 13, 4, 4, 0)
   * - stage 5_3, repair on the extracted wires and whole-die route
     - 20:17
     - before repair setup at SS -60.7 ps (3 endpoints), hold at FF -15.9 ps
       (126); three replay write data pins fed from buffers of their own and
       three buffers removed; repair added 368 cells; the route stopped three
       times with DRT-1231 and routed in the fourth attempt (1,012 s, 0
       markers); after it, extracted: setup at SS +2.5 ps, hold at FF +0.4 ps,
       at SS +10.6 ps
   * - stage 5_4, shift-mode hold and whole-die route
     - 20:40
     - 1,274 s; shift hold before repair +0.3 ps at FF, -22.3 ps at SS (1
       endpoint); 9 cells added, 9 changed, 0 markers
   * - stage 5_4 last repair (09fd981)
     - 20:48
     - failed its check: 14 slew violations after the local route (below)
   * - stage 5_4 last repair (7b7fe88)
     - 21:21
     - setup repair one Vt swap, slew repair 9 buffers and 9 resized cells,
       43 of 74 loads of net9464 fed from a BUFx6f of their own (10 cells
       added, 55 changed, the 43 loads among them); 32 nets routed
       in 3 windows in 218 s, 0 markers on them; after it, extracted: setup at
       SS +18.0 ps, hold at FF +5.2 ps, at SS +6.7 ps; slew and capacitance
       violations 0
   * - stage 5_5 RVT swaps, fill and final database, GDS, views
     - 21:35
     - 38,570 cells swapped to RVT, 5 swapped back on setup paths under
       18.0 ps; setup at SS +18.9 ps, hold at FF +6.7 ps, at SS +17.0 ps
   * - ``signoff run signoff/cxl_ll.toml --record``
     - 21:50
     - about 12 min; SIGNOFF PASS, 28 checks pass, record not applicable
       (20 figures written)
   * - own checks
     - 22:03
     - about 13 min; all pass but the port register offsets; the make ended
       with status 2
   * - ``signoff run signoff/cxl_ll.toml --release``
     - 22:01
     - started at 21:50 beside the own checks; SIGNOFF PASS, 29 checks pass

Leaf nets split in the tree stage
---------------------------------

The global router keeps the clock layers (M4 to M7) for the upper nets of a
tree: a leaf net, which drives registers, is routed on the signal layers. In
power-7, ``clknet_leaf_39_link_clk`` drove 11 registers over a box of 64 by
44 um on 61 um of M2 and 46 um of M3, and sign-off read 72.7 and 70.6 ps of
clock slew at TT on the two registers 58 and 61 um from its buffer (limit
60 ps). The tree stage now estimates each register clock pin's slew after the
tree is built and, on each leaf net with a pin over 45 ps at SS, moves the
register farthest from the leaf buffer to another leaf of the same clock net
(within 30 um and half as far) or, 20 um or more away, to a copy of its leaf
buffer (flow/leaf_split.tcl). In this run::

    Round 1: Clock pin u_rx.u_mem_queue.sram_write_data\[174\]_reg/CLK moved from clknet_leaf_3_u_rx.u_mem_queue.u_write_gate.gated_clk (59.5 um away) to clknet_leaf_6_u_rx.u_mem_queue.u_write_gate.gated_clk (3.0 um away)
    Round 1: Clock pin u_tx.u_packer.t1_beat\[374\]_reg/CLK moved from clknet_leaf_39_link_clk (61.1 um away) to clknet_leaf_split_1_link_clk (0.0 um away, a new copy of clkbuf_leaf_39_link_clk)
    Round 2: Clock pin u_tx.u_packer.t1_beat\[377\]_reg/CLK moved from clknet_leaf_39_link_clk (58.2 um away) to clknet_leaf_split_1_link_clk (20.2 um away)

and nine more moves of registers 13.7 to 47.2 um from their leaf buffers onto
nearer leaves, twelve in three rounds; in the fourth round two leaf nets still had a
pin over 45 ps, with no register that the rules let move. The stage's
report lines "2065 register clock pins over 45 ps ... worst 320.0 ps" count
the pins that the tree stage has not yet hung on the tree at that point (the
port clusters' registers, which read the constraints' transition limit); the
split looks only at pins on leaf nets, and its "worst left" line is that
figure too. Sign-off's clock slew at TT fell from 72.7 ps on 3 pins to
44.1 ps, at ``u_link.count_nak_sent[0]_reg/CLK``, with 0 of 11,866 pins over.

Slew on a long data net in the last repair
------------------------------------------

The first last repair, on 09fd981, left 14 slew violations at SS after its
local route and its check failed the stage. All 14 were AO22 input pins of
``net9464``: ``load_slew9462``, a ``BUFx16f`` at (139, 160) um, drove 74 loads
spread over 50 um along the north edge (43 to 51 fF, 19 fF of it wire), and
its far pins read up to 324.0 ps against the 320 ps limit while its own pin
read 26 ps. ``repair_design`` judges the driver's pin and left the net as it
was; the pins' slews after the local route equalled those before it, so the
route did not cause them. Commit 7b7fe88 adds a step after ``repair_design``:
it takes the timer's slew violators, and for each net gives every load at
least three quarters as far from the driver as the nearest violator a
``BUFx6f`` at their centre::

    Round 1: 43 of 74 loads of net9464 (14 over the slew limit, the nearest 46.9 um from the driver) fed from load_split_19845 at (95.9, 161.0) um, a BUFx6f

After the local route, the stage's check read 0 slew and 0 capacitance
violations, and sign-off's worst slew is 307.2 ps at SS (``_67310_/C1``).

Sign-off
--------

``signoff run signoff/cxl_ll.toml --record`` (out folder
``build/signoff/full``), lines of its summary::

    PASS  equiv        6 of 6 items passed, 111 s
    PASS  bench        16 of 16 items passed, 138 s
    PASS  crossings    8 of 8 items passed, 146 s
    PASS  electrical   13 of 13 items passed, 201 s
    PASS  slack        42 of 42 items passed, 203 s
    PASS  lvs          7 of 7 items passed, 216 s
    PASS  power        3 of 3 items passed, 287 s
    PASS  gatesim      24 of 24 items passed, 380 s
    PASS  ir           2 of 2 items passed, 480 s
    PASS  drc          3 of 3 items passed, 523 s
    PASS  routing      6 of 6 items passed, 533 s
    PASS  mutants      2 of 2 items passed, 542 s
    PASS  clocks       13 of 13 items passed, 715 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cxl_ll: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/cxl_ll.toml --release`` (out folder
``build/signoff/release``)::

    PASS  mutants      2 of 2 items passed, 625 s
    PASS  clocks       13 of 13 items passed, 679 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cxl_ll: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` holds the figures that the first run wrote, which the
second compared.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.2
     - power-7
     - Limit
   * - setup at SS
     - +18.9 ps
     - +20.3 ps
     - met
   * - hold, func SS / TT / FF
     - +17.0 / +13.3 / +6.7 ps
     - +14.5 / +14.4 / +7.1 ps
     - met
   * - hold, shift SS / TT / FF
     - +16.6 / +13.3 / +6.7 ps
     - +21.7 / +14.4 / +7.1 ps
     - met
   * - clock slew at TT
     - 44.1 ps, 0 pins over
     - 72.7 ps, 3 pins over
     - 60 ps
   * - port skew of link_clk at SS / TT / FF
     - 36.9 / 33.5 / 32.4 ps
     - 40.0 / 33.7 / 30.1 ps
     - 50 ps
   * - slew, worst at SS
     - 307.2 ps
     - 294.5 ps
     - 320 ps
   * - static drop VDD / VSS
     - 1.58% / 1.56%
     - 1.58% / 1.56%
     - 2%
   * - power on the workload, standard cells
     - 242.5 mW, 44.0 mW
     - 242.5 mW, 44.0 mW
     - 45.6 mW for the standard cells
   * - die area
     - 45,270 um2
     - 45,270 um2
     - 45,300 um2

Power and hold buffers against the baseline
-------------------------------------------

The baseline is power-1, release 1.1's flow on the folded RTL, whose power is
taken from release 1.1's sign-off (power-1 did not reach its own sign-off run).
Release 1.2's figures are ``make power-groups`` on this build, from sign-off's
``power/instances.tsv`` (workload run, func, TT).

.. list-table:: Standard-cell power by kind (mW, cells in brackets)
   :header-rows: 1

   * - Kind
     - Baseline (release 1.1)
     - Release 1.2
   * - flip-flops
     - 18.49 (11,863)
     - 17.83 (11,866)
   * - data logic
     - 12.83 (34,142)
     - 12.31 (34,147)
   * - clock tree buffers
     - 12.24 (2,079)
     - 8.13 (838)
   * - repair buffers (data logic)
     - 4.79 (4,524)
     - 4.82 (4,651)
   * - hold buffers
     - 1.88 (9,159)
     - 0.44 (1,937)
   * - clock gates
     - 0.49 (141)
     - 0.48 (142)
   * - total
     - 50.72 (61,908)
     - 44.00 (53,581)

.. list-table:: Hold buffers by endpoint class (``flow/hold_table.tcl``)
   :header-rows: 1

   * - Class
     - Baseline, after stage 5_3 (power-1)
     - Release 1.2, final database
   * - channel inputs
     - 2,001
     - 663
   * - SRAM inputs
     - 1,005
     - 208
   * - scan paths
     - 3,573
     - 395
   * - crossings
     - 364
     - 105
   * - register to register, gated
     - 396
     - 208
   * - register to register, free clock
     - 790
     - 318
   * - other
     - 49
     - 40
   * - total
     - 8,178
     - 1,937

Release 1.1's final database held 9,159 hold buffers, the baseline's count
after stage 5_3 8,178; the layout metric's limit of 4,089 is half the latter.

Own checks
----------

``make signoff`` ran the own checks on the final database and views. Lines of
their reports::

    check_floorplan: PASS scan chain balance: lengths 741 to 742, mean 741.3 (spread at most 1% or 2 flops)
    scan_shift_sim: PASS all 16 chains
    XCHECK PASS (0 misses)
    layout_metrics: PASS hold buffers: 1937 in 1884 chains, 197.37 um2 (limit at most 4089)
    layout_metrics: PASS IR drop at the PCS VDD pins: 11.05 mV worst, 11.05 mV mean over 1 pin nodes (limit 14 mV, 2% of 0.7 V)
    layout_metrics: PASS IR drop at the PCS VSS pins: 5.71 mV worst, 5.71 mV mean over 1 pin nodes (limit 14 mV, 2% of 0.7 V)
    layout_metrics: FAIL port register offset at SS: -41.8 ps (u_tx.u_io_ingress.second_data[108]_reg/CLK) to +23.5 ps (u_tx.u_io_ingress.head_data[88]_reg/CLK) from M = 340.9 ps, 1990 registers, mean of 11674 (limit -20 to +0 ps)
    layout_metrics: PASS PCS-face insertion delay at SS: 310.2 to 398.8 ps (u_rx.u_input.capture_beat[476]_reg/CLK), 1029 registers (limit at most 425 ps)
    layout_metrics: FAIL port register offset at FF: -36.3 ps (u_tx.u_io_ingress.second_data[108]_reg/CLK) to +24.3 ps (u_tx.u_io_ingress.head_data[88]_reg/CLK) from M = 208.4 ps, 1990 registers, mean of 11674 (limit -20 to +0 ps)
    check_clock_out: PASS lead at SS: 113.2 ps, -6.8 ps from the stated 120 +/- 15 ps
    check_clock_out: PASS lead at FF: 64.6 ps, -8.4 ps from the stated 73 +/- 10 ps
    func   SS    receive  hold      17.0 ps  u_pcs/rx_beat[500] -> u_rx.u_input.capture_beat[500]_reg/D
    check_models: PASS figures at ss: largest difference +0.40 ps (cache_rx_data[8] setup fall at 30/15 ps), 0 slacks more than 3 ps off over 8 transition pairs
    check_models: PASS figures at tt: largest difference -0.29 ps (mem_tx_data[95] setup fall at 30/15 ps), 0 slacks more than 3 ps off over 8 transition pairs
    check_models: PASS figures at ff: largest difference +0.22 ps (ring_in_data[0] setup fall at 30/15 ps), 0 slacks more than 3 ps off over 8 transition pairs
    check_top: PASS routed hold repair at FF: worst hold slack -1.2 ps on the extracted wires with the tree at 63 to 83 ps, 31 hold buffers added and 62 nets rerouted, 1.0 ps before the reroute, placement legal
    check_top: PASS channel hold at SS, tree late: worst slack 42.9 ps with the tree at 135 ps, 1292 endpoints, 0 unconstrained
    check_top: PASS channel hold at FF, tree late: worst slack 1.0 ps with the tree at 83 ps, 1292 endpoints, 0 unconstrained
    check_top: PASS ring hold at FF: worst slack 8.8 ps, 98 endpoints, 0 unconstrained
    check_top_flat: PASS ring hold at SS: flat 65.3 ps at ring_in_valid (reg_ring_in_valid/QN), model 67.1 ps at u_ll/ring_in_valid, flat minus model -1.8 ps, 98 ports, 0 unconstrained
    check_top_flat: PASS (0 misses) in 46 s
    check_abstract: PASS pin shapes: 0 of 1431 pins differ
    check_abstract: PASS, 0 failures

The PCS pin slack table's worst figure is the receive hold at SS, +17.0 ps
with ``link_clk`` high for 550 ps. The port register offsets fail as listed in
signoff/pending, so ``make signoff`` ended with an error.

Layout
------

``runs/release-1.2.png`` is the final database's cells without fill and power
grid (``make layout-picture``): replay SRAMs north-west, queue SRAMs
north-east, PCS south.

.. image:: release-1.2.png
