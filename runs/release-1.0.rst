Release 1.0: make signoff of commit cee9ccf from an empty build folder
=====================================================================

Release 1.0 is commit cee9ccf. ``make signoff`` ran in a fresh
clone of that commit whose ``build/`` was an empty folder, with the thread
counts of the makefile (6 for the placement and tree stages, 12 for the
routes). Every stage ran: synthesis, floorplan, placement, scan, the clock
trees, the global route and its repair, the detailed route, the ECO, the
shift-mode stage 5_4, fill, the GDS, the hand-off views, ``signoff run`` and
the own checks, among them ``make check-models`` and ``make check-top`` on the
views just built. The whole run took 5 h 33 min.

The flow repeats exactly. Every report of route-5 and route-6 came out the same
but for the runtimes::

    Placement of cxl_ll: 539 s                          (route-6: 631 s)
    Clock trees of cxl_ll: 1246 s, 659 s of them for the trees
    Detailed route of cxl_ll: 4636 s                    (route-6: 4935 s)
    Timing repair on the routed design of cxl_ll: 372 s
    Shift-mode hold repair and route on the routed design of cxl_ll: 2661 s
    Final: setup at SS WNS 11.1 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 3.7 ps, TNS 0.0 ps, 0 endpoints
    Final: hold at SS WNS 5.3 ps, TNS 0.0 ps, 0 endpoints

Every figure of ``report.json`` equals route-6's except the runtime of the RTL
simulation. The views equal those that route-6's final database gave with the
same code, except the order of two derate lines in ``cxl_ll_func.sdc``. The
layout picture is the same as route-6's.

Sign-off of ``make signoff`` (out folder ``build/signoff/full``), lines of its
summary::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS cxl_ll: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run, ``signoff run signoff/cxl_ll.toml --release`` on the same
build (out folder ``build/signoff/release``), ran beside it, lines of its
summary::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS cxl_ll: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clone lay next to the locked limits this time, so the lock check compared
them and passed. The mutants check lists six survivors of the release's bench,
four of them argued in runs/bench-3.rst; bench-4, after the release, catches
one more and gives the reasons for the rest.

.. list-table::
   :header-rows: 1

   * - Class
     - Required
     - release-1.0
   * - setup at SS
     - met
     - +11.1 ps
   * - hold, func SS / func FF / shift SS / shift FF
     - met
     - +5.3 / +4.3 / +14.3 / +4.3 ps
   * - port skew of link_clk at SS
     - 50 ps
     - 37.6 ps
   * - clock slew at TT
     - 60 ps
     - 36.7 ps
   * - static drop
     - 2%
     - 1.58% VDD, 1.56% VSS
   * - die area (goal)
     - 45,300 um2
     - 45,270 um2
   * - drop at the PCS pins (``make layout-metrics``)
     - 14 mV
     - 11.05 / 5.71 mV, 90.4 / 90.3 mA drawn
   * - slack at the PCS pins, func (``make pcs-slack``)
     - met
     - worst +105.6 ps (receive hold at SS); shift mode times no path there
   * - lead of link_clk_out (``make check-clock-out``)
     - 120 +/- 15 ps SS, 73 +/- 10 ps FF
     - 115.5 / 78.3 ps
   * - port register offsets (``make layout-metrics``)
     - -20 to 0 ps
     - -42.2 to +28.7 ps at SS, -34.7 to +25.6 ps at FF (fail)
   * - models against the block (``make check-models``)
     - within 3 ps
     - 0.27 / 0.21 / 0.13 ps at SS / TT / FF
   * - abstract at a top (``make check-top``), channel hold / ring hold
     - met
     - +13.6 / +49.2 ps at SS, +8.8 / +7.7 ps at FF
   * - floorplan check, scan-shift simulation (16 chains), X check
     - pass
     - pass

``make signoff`` ended with an error, on the port register offsets alone.

Port register offsets
---------------------

Route-6's record planned a per-cluster trim on the routed extraction as the
next attempt. ``make port-clusters``, written after the release and run on
this run's sign-off parasitics, first asks what such a trim could reach. It reads each cluster's offset from the mean register
arrival at SS and at FF, and the delay of the tree stage's 189 delay buffers
on 107 clusters::

    Clusters inside the window at both corners: 41 of 141
    With whole delay buffers added or removed: 56 of 141
    With any series delay, FF/SS delay ratio 0.45: 117, 0.53: 122, 0.65: 124, 0.8: 125, 1: 125
    Cluster offset at SS minus that at FF: -19.5 to +14.4 ps, standard deviation 6.6 ps
    Median delay buffer: 30.3 ps at SS, 16.1 ps at FF

One routed ``BUFx2`` takes 30.3 ps at SS, more than the 20 ps window, and its
FF delay is half of that. The two corners' offsets of one cluster also differ
by up to 19.5 ps, since each cluster's clock path has its own mix of wire and
cells. A trim by whole buffers would therefore leave 85 clusters outside the
window, and even an exact series delay would leave 16. The trim was not built.
Meeting the window at both corners needs delays that move SS and FF by
different amounts for each cluster, which no stage has yet. The target stays
open in signoff/pending.

.. image:: release-1.0.png
