ECO 1's local route in groups: the timing repair of eco1-2 again, and the ECO's own route
=========================================================================================

eco1-2 showed the local route's weakness: nets spread over the die made one
window of 237 x 111 um, and each attempt took 26 to 29 minutes.
``eco/route_nets.sh`` now asks ``eco/group_nets.py`` first. When the window
around all the nets' pins (each grown by the route's 5 um margin) is at most
100 um on both sides, the nets stay in one group and the route runs exactly as
before. Otherwise nets whose grown pin boxes overlap, directly or through other
nets, form a group, and each group is routed in its own window on the database
that the group before left; the held-net attempts run per group, and one wire
comparison covers all of them at the end. This run used the commit after
50e5f4a, 6 routing threads for the repair and 8 for the ECO's route.

The repair of eco1-2, again
---------------------------

``make eco1-repair-bad`` on a copy of release-1.1's ``build/eco1/5_2_route.odb``
(in a folder of its own)::

    Repair of the func mode added 10 cells, changed 0 and removed 0; 20 nets to route
    group_nets: 20 nets in a 236.4 x 115.8 um frame, 3 groups (one group up to 100 um a side)
    group_nets: group 1: 4 nets, 14.6 x 22.6 um
    group_nets: group 2: 12 nets, 23.6 x 18.1 um
    group_nets: group 3: 4 nets, 65.9 x 13.2 um
    local_route: [   1.4 s] window (242.250, 58.140) to (257.640, 80.940) um, 15.4 x 22.8 um, 0 old wires dropped
    route_nets: attempt 1 ended with status 0 after 66 s
    local_route: [   1.5 s] window (20.520, 155.610) to (44.460, 169.020) um, 23.9 x 13.4 um, 0 old wires dropped
    route_nets: attempt 1 ended with status 1 after 101 s
    local_route: [   1.3 s] window (20.520, 154.470) to (71.820, 169.020) um, 51.3 x 14.6 um, 1 old wires dropped
    route_nets: attempt 2 ended with status 0 after 95 s
    route_nets: attempt 1 ended with status 0 after 107 s
    compare_wires: 64079 held nets compared (6739362 wire entries, 75558 special boxes), 0 differ, 0 missing
    compare_wires: 21 of 21 routed nets have wires
    compare_wires: PASS
    Extracted, func mode: hold at SS WNS 9.0 ps, 0 endpoints under 6 ps
    Extracted, func mode: hold at FF WNS 6.1 ps, 0 endpoints under 6 ps
    Extracted, shift mode: hold at FF WNS 6.1 ps, 0 endpoints under 6 ps
    Repaired, routed and timed again in 1064 s
    eco1-repair-bad: the repair added cells for the endpoints under the margin, routed them and met timing after

==========================  ==================  ================================  ===========
Route of the repair's nets  Windows             Route time                        Whole stage
==========================  ==================  ================================  ===========
one window (eco1-2)         237.1 x 110.9 um    2 attempts, 54 min on 8 threads   67 min
groups (this run)           3, at most 65.9 um  4 attempts, 6.2 min on 6 threads  17.7 min
==========================  ==================  ================================  ===========

The route gives the same timing on the re-extracted wires as eco1-2's: 9.0 ps
at SS and 6.1 ps at FF.

ECO 1's own route
-----------------

``make eco1-route`` with the grouping, on the build folder whose
``5_1_placed.odb`` equals release-1.1's::

    group_nets: 38 nets in a 51.8 x 47.2 um frame, 1 groups (one group up to 100 um a side)
    route_nets: attempt 1 ended with status 1 after 333 s
    route_nets: attempt 2 ended with status 1 after 354 s
    route_nets: attempt 3 ended with status 0 after 253 s
    compare_wires: 64048 held nets compared (6722081 wire entries, 75558 special boxes), 0 differ, 0 missing
    compare_wires: PASS

Its ``5_2_route.odb`` equals release-1.1's byte for byte, so the grouping
leaves release 1.1's database as it is.
