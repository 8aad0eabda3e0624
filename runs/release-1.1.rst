Release 1.1: make signoff of commit faec4cf from an empty build folder
======================================================================

Release 1.1 is release 1.0 with ECO 1 (``STATUS`` bits ``replay`` and
``window_full``). Its release commit is faec4cf. ``make signoff
SIGNOFF_RECORD=--record`` ran in a fresh clone of that commit, next to the
locked limits, whose ``build/`` was an empty folder, with the thread counts of
the makefile (6 for the flow's sessions, 12 for its routes, 8 for the ECO's
local route), on 15 cores. It rebuilt release 1.0's database from the
committed flow, ran ECO 1 on it, and signed off both configurations with
their own checks. The make started at 03:43:54 UTC and ended at 08:23:49 UTC, 4 h 40 min, with
the error of the port register offsets, as in release-1.0's run.

=================================================  ==========  ===============================================
Stage                                              Ended       Time
=================================================  ==========  ===============================================
release 1.0: synthesis to the final database       06:33       2 h 49 min (placement 315 s, trees 636 s,
                                                               detailed route 3352 s, ECO stage 232 s and
                                                               its route, stage 5_4 1965 s, fill 464 s)
release 1.0: GDS and views                         06:53       20 min
``signoff run signoff/cxl_ll.toml --record``       07:14       22 min
release 1.0's own checks                           07:40       26 min, beside the ECO
ECO 1: edit and placement                          06:42       8 min after the final database
ECO 1: local route, three attempts                 07:01       19.4 min on 8 threads (371, 416, 375 s)
ECO 1: timing repair on the extracted wires        07:08       424 s, nothing to repair
ECO 1: fill, final database, GDS and views         07:33       25 min
``signoff run signoff/cxl_ll_eco1.toml --record``  08:00       27 min, after the other on the lock
ECO 1's own checks                                 08:24       23 min
=================================================  ==========  ===============================================

Release 1.0 rebuilt
-------------------

The flow repeats exactly. ``3_place.odb``, ``5_2_route.odb``,
``6_final.odb``, ``6_final.v`` and ``6_final.def`` are byte for byte those of
release-1.0's run. Of the 103 figures of ``report.json``, two differ from
release-1.0's: the runtime of the RTL simulation, and the share of control
mutants caught, 90% against 85%, since the bench of bench-4 catches one more.
The finishing script's timing::

    Final: setup at SS WNS 11.1 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 3.7 ps, TNS 0.0 ps, 0 endpoints
    Final: hold at SS WNS 5.3 ps, TNS 0.0 ps, 0 endpoints

``signoff run signoff/cxl_ll.toml --record`` (out folder
``build/signoff/full``), lines of its summary::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 248 s
    PASS  bench        16 of 16 items passed, 388 s
    PASS  slack        42 of 42 items passed, 424 s
    PASS  drc          3 of 3 items passed, 1062 s
    PASS  ir           2 of 2 items passed, 1233 s
    PASS  clocks       13 of 13 items passed, 1288 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cxl_ll: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``--record`` the record check writes the figures instead of comparing
them, so it counts as not applicable and 28 checks pass where release-1.0's
run, which compared, gave 29. The ``cxl_ll`` rows of ``runs/signoff.csv`` now
hold this run's figures: setup +11.089 ps and hold +4.346 ps in place of
route-4's +10.154 and -4.784 ps.

ECO 1
-----

The edit, placement and local route gave the databases of eco1-1 byte for
byte (``5_1_placed.odb``, ``5_2_route.odb``). The local route framed the same
50.2 x 51.9 um window and routed the same 42 nets in three attempts, and the
wires of the other 64,048 nets equal release 1.0's.

The timing repair on the extracted wires (``build/eco1/repair/repair.txt``)::

    Extracted, func mode: setup at SS WNS 11.1 ps, 0 endpoints under 0 ps
    Extracted, func mode: hold at SS WNS 5.3 ps, 0 endpoints under 0 ps
    Extracted, func mode: hold at FF WNS 3.7 ps, 0 endpoints under 0 ps
    No endpoint of the func mode is under its margin; nothing is repaired
    Extracted, shift mode: setup at SS WNS 301.4 ps, 0 endpoints under 0 ps
    Extracted, shift mode: hold at SS WNS 14.3 ps, 0 endpoints under 0 ps
    Extracted, shift mode: hold at FF WNS 4.3 ps, 0 endpoints under 0 ps
    No endpoint of the shift mode is under its margin; nothing is repaired
    No cell added or changed: the repaired database is a copy of the routed one (424 s)

eco1-2 shows the same stage adding and routing hold buffers when endpoints
miss its margin.

``signoff run signoff/cxl_ll_eco1.toml --record`` (out folder
``build/signoff/eco1``), lines of its summary::

    PASS  frozen       5 of 5 items passed, 322 s
    PASS  slack        42 of 42 items passed, 328 s
    PASS  drc          3 of 3 items passed, 1421 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cxl_ll_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================================  ==========================  ==========================  ====================
Figure                                         Release 1.0                 ECO 1                       Goal
=============================================  ==========================  ==========================  ====================
cells added / removed / moved                  \-                          20 / 0 / 0                  at most 26 / 0 / 0
nets rerouted                                  \-                          42                          at most 50
setup at SS                                    +11.1 ps                    +11.1 ps                    met
hold, func SS / func FF / shift SS / shift FF  +5.3 / +4.3 / +14.3 / +4.3  +6.6 / +4.3 / +14.3 / +4.3  met
static drop                                    1.58%                       1.58%                       2%
synthesized / logic / placed cells             47,185 / 45,324 / 61,888    47,198 / 45,338 / 61,908    \-
registers                                      11,858                      11,862                      \-
=============================================  ==========================  ==========================  ====================

No cell was resized (the frozen check's ``cells_resized``, which has no
goal). Of the 108 figures of ``report.json``, all but the runtime of the RTL
simulation equal eco1-1's.

Release runs
------------

After the make, ``signoff run signoff/cxl_ll.toml --release`` (out folder
``build/signoff/release``, started at 07:42 beside the ECO's half) and
``signoff run signoff/cxl_ll_eco1.toml --release`` (out folder
``build/signoff/eco1_release``, started at 08:01) ran on the same build. Lines
of their summaries::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1361 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cxl_ll: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 333 s
    PASS  mutants      2 of 2 items passed, 1085 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cxl_ll_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both compare the figures that the make's runs recorded in
``runs/signoff.csv``, and both pass.

Own checks
----------

``make signoff`` ran the own checks on both final databases and views
(``make eco1-checks`` for the ECO, with ``make check-abstract-eco1``). Lines
of their reports, release 1.0 first and ECO 1 second where they differ::

    check_floorplan: PASS scan chain balance: lengths 740 to 741, mean 740.9 (spread at most 1% or 2 flops)
    check_floorplan: PASS scan chain balance: lengths 740 to 745, mean 741.1 (spread at most 1% or 2 flops)
    scan_shift_sim: PASS all 16 chains
    scan_shift_sim: PASS chain 3: length 745, parity 1, 257 bits as predicted
    XCHECK PASS (0 misses)
    layout_metrics: PASS IR drop at the PCS VDD pins: 11.05 mV worst, 11.05 mV mean over 1 pin nodes (limit 14 mV, 2% of 0.7 V)
    layout_metrics: PASS IR drop at the PCS VSS pins: 5.71 mV worst, 5.71 mV mean over 1 pin nodes (limit 14 mV, 2% of 0.7 V)
    layout_metrics: FAIL port register offset at SS: -42.2 ps (u_tx.u_mem_ingress.second_data[86]_reg/CLK) to +28.7 ps ... (limit -20 to +0 ps)
    layout_metrics: FAIL port register offset at FF: -34.7 ps (u_tx.u_io_ingress.head_data[124]_reg/CLK) to +25.6 ps ... (limit -20 to +0 ps)
    check_clock_out: PASS lead at SS: 115.5 ps, -4.5 ps from the stated 120 +/- 15 ps
    check_clock_out: PASS lead at FF: 78.3 ps, +5.3 ps from the stated 73 +/- 10 ps
    func   SS    receive  hold     105.6 ps  u_pcs/rx_beat[46] -> u_rx.u_input.capture_beat[46]_reg/D
    check_models: PASS figures at ss: largest difference +0.41 ps (ring_in_data[14] setup fall at 30/15 ps), 0 slacks more than 3 ps off over 8 transition pairs
    check_models: PASS figures at tt: largest difference +0.51 ps (cache_tx_data[133] setup fall at 30/15 ps), 0 slacks more than 3 ps off over 8 transition pairs
    check_models: PASS figures at ff: largest difference +0.42 ps (cache_tx_data[118] setup fall at 30/15 ps), 0 slacks more than 3 ps off over 8 transition pairs
    check_top: PASS routed hold repair at SS: worst hold slack -1.4 ps on the extracted wires with the tree at 105 to 135 ps, 8 hold buffers added and 16 nets rerouted, 1.2 ps before the reroute, placement legal
    check_top: PASS routed hold repair at FF: worst hold slack -1.2 ps on the extracted wires with the tree at 63 to 83 ps, 32 hold buffers added and 64 nets rerouted, 1.1 ps before the reroute, placement legal
    check_top: PASS channel hold at SS, tree late: worst slack 3.8 ps with the tree at 135 ps, 1292 endpoints, 0 unconstrained
    check_top: PASS channel hold at FF, tree late: worst slack 1.1 ps with the tree at 83 ps, 1292 endpoints, 0 unconstrained
    check_top: PASS ring hold at FF: worst slack 6.9 ps, 98 endpoints, 0 unconstrained
    check_abstract: PASS pin shapes: 0 of 1431 pins differ
    check_abstract: PASS, 0 failures

Every figure of the two databases is the same but the chain lengths, and
every one equals that of release-1.0's run or, for the later checks and
models, that of route-6's database with the later code. The port register
offsets fail on both, as listed in signoff/pending, so ``make signoff`` ended
with an error.

``make check-top-flat`` failed in both halves with 20 misses in 0 s::

    check_top_flat: FAIL inputs at SS: 15 cell libraries, missing build/cxl_ll/checks/top/cxl_ll_top_routed.v, build/cxl_ll/checks/top/cxl_ll_top.spef, build/cxl_ll/checks/top/timing_SS.log

Commit faec4cf made ``make signoff`` run its two halves side by side with
``make -j2``, and each half's own checks inherited the two job slots, so
``make check-top-flat`` started beside ``make check-top`` before the routed top
that it times existed. Commit 310e50f runs each half's own checks one after the
other again (``make -j1``). ``make check-top-flat`` then ran again on this
build, on each final database's views and check-top's top, with the same code
as faec4cf for the check itself::

    check_top_flat: PASS ring hold at SS: flat 58.8 ps at ring_in_data[10] (hold90/Y), model 60.6 ps at u_ll/ring_in_data[10], flat minus model -1.8 ps, 98 ports, 0 unconstrained
    check_top_flat: PASS ring hold at FF: flat 5.5 ps at ring_in_data[10] (hold90/Y), model 6.9 ps at u_ll/ring_in_data[28], flat minus model -1.4 ps, 98 ports, 0 unconstrained
    check_top_flat: PASS (0 misses) in 189 s       (release 1.0's database)
    check_top_flat: PASS (0 misses) in 93 s        (ECO 1's database)

The worst difference of the eight figures is -1.8 ps on both, within the
5 ps tolerance. No other own check reads another's output, so the side-by-side
order changed no other result.

Layout
------

The layout picture of ECO 1's final database is the same as eco1-1's: the
20 new cells sit in the west of the block, beside the ring node.

.. image:: release-1.1.png
