ECO 1 on release 1.0: STATUS replay and window_full
====================================================

ECO 1 adds ``STATUS`` bit 2 (``replay``) and bit 3 (``window_full``) to
release 1.0's final database (``build/cxl_ll/6_final.odb`` of commit cee9ccf,
rebuilt unchanged from the committed flow). The RTL and testbench changes are
``eco/eco1_rtl.patch`` and ``eco/eco1_tb.patch``, which ``make eco1-src``
applies to a copy in ``build/eco1/src``. The copy's synthesis is the ECO
configuration's ``files.synth``. The layout stages are ``eco/eco1_edit.py``,
``eco/local_route.py`` and the release's own ``flow/finish.tcl``, views and
GDS rules pointed at ``build/eco1``. This run used the commit after ee9bbfd,
in the build folder that holds route-6's database, which equals release 1.0's.

Netlist edit
------------

The patched synthesis has exactly four registers more than release 1.0's and
every other register under the same name::

    > \u_counter_cdc.ring_counters[82]_reg
    > \u_counter_cdc.ring_counters[83]_reg
    > \u_counter_cdc.snapshot[82]_reg
    > \u_counter_cdc.snapshot[83]_reg

The first patch let synthesis name the replay register after a new port
(``replay_running_reg``). The replay state now leaves ``cxl_tx_replay`` on a
port named ``active``, so that the register keeps the name
``u_tx.u_replay.active_reg``.

The edit adds 20 cells as named cells. Each snapshot and ring copy bit is a
scan flip-flop with an inverter, an AND3 and an AO21, copied from bit 81 of the
counter crossing and connected to its controls. One inverter takes the replay
register's QN, and one AND2 with two AO21 cells ORs the new bits into bits 2
and 3 of the ring node's next word on a ``STATUS`` read. Each cell starts on
the cell it copies or feeds, and ``detailed_placement`` legalizes the new cells
with every other cell locked, at most 1.0 um from their start. Fill is removed
for the placement and put back by the finishing script. The four flip-flops go
into chain 3, ahead of bit 81 in each clock domain, and the chain grows from
741 to 745 flip-flops with its parity unchanged.

equiv on the placed database, before any route, proved 11,862 of 11,862
registers' next states equal to the patched synthesis.

Local route
-----------

The edit names 38 nets to route: 20 new ones and 18 of release 1.0 that gain
or lose a pin (two clock leaf nets, two scan enable nets, the chain links,
controls of the counter crossing and the two old next-state nets of the ring
node). ``eco/local_route.py`` routes them in a window of their own and splices
their wires into the database. Attempts that leave a marker on a held net name
that net, and the next attempt routes it as well::

    local_route: window (0.000, 19.380) to (50.160, 67.260) um, 50.2 x 47.9 um, 18 old wires dropped
    local_route: markers name 3 held nets; add build/eco1/route_1/conflicts.txt to the list to route them as well
    eco1: attempt 1 ended with status 1 after 364 s
    local_route: markers name 1 held nets; add build/eco1/route_2/conflicts.txt to the list to route them as well
    eco1: attempt 2 ended with status 1 after 374 s
    local_route: router markers on the routed nets 0, antenna violations 0 nets, unrouted nets 0, held nets moved 0
    local_route: spliced 42 nets into build/eco1/5_2_route.odb, 0 new vias, 853.5 um of wire
    eco1: attempt 3 ended with status 0 after 267 s
    compare_wires: 64048 held nets compared (6722081 wire entries, 75558 special boxes), 0 differ, 0 missing
    compare_wires: PASS

The four held nets were ``_00629_``, ``_00372_``,
``ring_count_nak_received[14]`` and ``u_tx.u_select.merged_beat[121]``, whose
wires crossed the new flip-flops' M2 pins and obstructions.

============================================  ==============  ==================================
Route of the ECO                              Nets rerouted   Time
============================================  ==============  ==================================
whole die, global and detailed route (trial)  74              57 min on 6 threads
local, three attempts                         42              16.8 min on 8 threads, last 4.5 min
============================================  ==============  ==================================

The whole-die trial ended clean but moved 32 nets that the ECO did not touch,
and it was not kept.

Timing and sign-off
-------------------

The finishing script's timing on the extracted wires::

    Final: setup at SS WNS 11.1 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 3.7 ps, TNS 0.0 ps, 0 endpoints
    Final: hold at SS WNS 5.3 ps, TNS 0.0 ps, 0 endpoints

No endpoint failed, so no repair cell was added. The ECO stage has no repair
step of its own, which is listed as open.

``signoff run signoff/cxl_ll_eco1.toml --record`` (out folder
``build/signoff/eco1``)::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  slack        42 of 42 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS cxl_ll_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================================  ==========================  ==========================  ====================
Figure                                         Release 1.0                 ECO 1                       Goal
=============================================  ==========================  ==========================  ====================
cells added / removed / moved                  \-                          20 / 0 / 0                  at most 26 / 0 / 0
nets rerouted                                  \-                          42                          at most 50
setup at SS                                    +11.1 ps                    +11.1 ps                    met
hold, func SS / func FF / shift SS / shift FF  +5.3 / +4.3 / +14.3 / +4.3  +6.6 / +4.3 / +14.3 / +4.3  met
static drop                                    1.58%                       1.58%                       2%
registers / logic cells / placed cells         11,858 / 45,324 / 61,888    11,862 / 45,338 / 61,908    \-
=============================================  ==========================  ==========================  ====================

The worst func hold path at SS is the same in both (``cache_tx_data[132]`` to
``u_tx.u_cache_ingress.second_data[132]_reg``) and gained 1.3 ps. The mean
link clock arrival moved by 0.002 ps. The cause of the gain was not traced.

Own checks
----------

``make eco1-checks`` ran every own check of ``make signoff`` on the ECO's final
database and views in 27.7 minutes, and ``make check-abstract-eco1`` compared
the ECO's abstract with release 1.0's::

    check_floorplan: PASS scan chain balance: lengths 740 to 745, mean 741.1 (spread at most 1% or 2 flops)
    scan_shift_sim: PASS chain 3: length 745, parity 1, 257 bits as predicted
    XCHECK PASS (0 misses)
    layout_metrics: FAIL port register offset at SS: -42.2 ps ... to +28.7 ps ...
    check_clock_out: PASS lead at SS: 115.5 ps, -4.5 ps from the stated 120 +/- 15 ps
    check_models: PASS figures at tt: largest difference +0.51 ps (cache_tx_data[133] setup fall at 30/15 ps)
    check_top: PASS channel hold at FF, tree late: worst slack 1.1 ps with the tree at 83 ps
    check_top_flat: PASS ring hold at SS: ... flat minus model -1.8 ps, 98 ports, 0 unconstrained
    check_abstract: PASS pin shapes: 0 of 1431 pins differ

Every figure equals release 1.0's with the same code: the drop at the PCS pins
(11.05 / 5.71 mV), the worst PCS pin slack (+105.6 ps), the lead of
``link_clk_out`` (115.5 / 78.3 ps), the port register offsets (-42.2 to +28.7
ps at SS, -34.7 to +25.6 ps at FF, which fail as in release 1.0 and stand in
the pending list), check-top's channel hold at the late end of the tree
(+3.8 / +1.1 ps) and ring hold (+60.6 / +6.9 ps), and check-top-flat's worst
gap (-1.8 ps). ``make check-abstract-eco1-bad`` fails, as it should, on a copy
of the abstract with ``cache_tx_data[0]`` moved 0.5 um west.

Not run here: a ``make signoff`` of both configurations from an empty build
folder and ``signoff run --release`` of the ECO's configuration. Those make
release 1.1.
