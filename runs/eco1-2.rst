ECO 1's timing repair at work: a 6 ps hold margin on eco1-1's routed database
==============================================================================

``make eco1-repair`` times the func and shift modes at SS and FF on the
extraction of the ECO's locally routed database and repairs any endpoint under
its margin, 0 ps in the ECO stage (``eco/eco1_repair.sh``,
``eco/eco1_repair.tcl``). On eco1-1's routed database it finds none and passes
the database on unchanged, so this run gives it a hold margin of 6 ps, which
release 1.0's endpoints at 3.7 to 5.3 ps miss: ``make eco1-repair-bad`` with
commit faec4cf, on the build folder of eco1-1
(``build/eco1/5_2_route.odb`` kept as it was), 8 routing threads and 6 for the
other sessions, beside the first hours of release 1.1's run.

The ECO stage itself, margins 0 ps, on the same database (316 s; this session
ran the script before a fix of the margin's unit in commit faec4cf, which
leaves a margin of 0 ps as it was)::

    Extracted, func mode: setup at SS WNS 11.1 ps, 0 endpoints under 0 ps
    Extracted, func mode: hold at SS WNS 5.3 ps, 0 endpoints under 0 ps
    Extracted, func mode: hold at FF WNS 3.7 ps, 0 endpoints under 0 ps
    No endpoint of the func mode is under its margin; nothing is repaired
    Extracted, shift mode: setup at SS WNS 301.4 ps, 0 endpoints under 0 ps
    Extracted, shift mode: hold at SS WNS 14.3 ps, 0 endpoints under 0 ps
    Extracted, shift mode: hold at FF WNS 4.3 ps, 0 endpoints under 0 ps
    No endpoint of the shift mode is under its margin; nothing is repaired
    No cell added or changed: the repaired database is a copy of the routed one (316 s)

These are the flow constraints' figures, as in the finishing script's report;
sign-off's own constraints give +6.6 / +4.3 ps of func hold (eco1-1).

With a hold margin of 6 ps (``build/eco1/repair_bad/work/repair.txt``, the
ten added cells' lines left out)::

    Extracted, func mode: hold at SS WNS 5.3 ps, 1 endpoints under 6 ps
    Extracted, func mode: hold at FF WNS 3.7 ps, 9 endpoints under 6 ps
    Repair of the func mode added 10 cells, changed 0 and removed 0; 20 nets to route
    Repaired, estimated wires on the changed nets, func mode: hold at SS WNS 9.0 ps, 0 endpoints under 6 ps
    Repaired, estimated wires on the changed nets, func mode: hold at FF WNS 6.1 ps, 0 endpoints under 6 ps
    Extracted, shift mode: hold at FF WNS 6.1 ps, 0 endpoints under 6 ps
    No endpoint of the shift mode is under its margin; nothing is repaired
    local_route: [   1.5 s] window (20.520, 58.140) to (257.640, 169.020) um, 237.1 x 110.9 um, 0 old wires dropped
    route_nets: attempt 1 ended with status 1 after 1547 s
    route_nets: attempt 2 ended with status 0 after 1714 s
    compare_wires: 64079 held nets compared (6739362 wire entries, 75558 special boxes), 0 differ, 0 missing
    compare_wires: PASS
    Extracted, func mode: setup at SS WNS 11.1 ps, 0 endpoints under 0 ps
    Extracted, func mode: hold at SS WNS 9.0 ps, 0 endpoints under 6 ps
    Extracted, func mode: hold at FF WNS 6.1 ps, 0 endpoints under 6 ps
    Extracted, shift mode: hold at SS WNS 14.3 ps, 0 endpoints under 6 ps
    Extracted, shift mode: hold at FF WNS 6.1 ps, 0 endpoints under 6 ps
    Repaired, routed and timed again in 4038 s
    eco1-repair-bad: the repair added cells for the endpoints under the margin, routed them and met timing after

The repair added ten hold buffers (``hold17144`` to ``hold17153``,
``BUFx2_ASAP7_75t_R``), moved and resized none, and the re-extracted wires
hold what the estimate promised: 6.1 ps at FF and 9.0 ps at SS. The shift
mode's worst endpoint at FF shares the func mode's repair and needed none of
its own. The first route attempt left one marker against a held net, which the
second routed as well (21 nets).

The weakness this shows is the window. The ten endpoints lie across the die, so
one window framing all their pins covers 237 x 111 um of the 268 x 169 um die,
and each attempt took 26 to 29 minutes on 8 threads, as long as a route of the
whole die. The ECO's own nets lie together (a 50 x 52 um window in eco1-1).
Routing each group of nearby nets in a window of its own would bring a spread
repair back to minutes; ``eco/local_route.py`` does not do that yet, which the
README lists as open.

Nothing of this run reaches a database that a configuration signs off; the
folder ``build/eco1/repair_bad`` is the demonstration's own.
