Route 6: the whole flow from an empty build folder, and the hand-off views
==========================================================================

``make signoff`` ran at commit 1213288 in a fresh clone whose ``build/`` was an
empty folder, with the thread counts of the makefile (6 for the placement and
tree stages, 12 for the routes). Every stage ran: synthesis, floorplan,
placement, scan, the clock trees, the global route and its repair, the detailed
route, the ECO, the shift-mode stage 5_4, fill, the GDS, the views,
``signoff run`` and the own checks.

The flow repeats exactly. Every report of route-4 and route-5 came out the same
but for the runtimes::

    Placement of cxl_ll: 631 s                          (route-4: 564 s)
    Clock trees of cxl_ll: 1256 s, 662 s of them for the trees
    Detailed route of cxl_ll: 4935 s                    (route-4: 4063 s)
    Timing repair on the routed design of cxl_ll: 337 s
    Shift-mode hold repair and route on the routed design of cxl_ll: 2595 s
    Final: setup at SS WNS 11.1 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 3.7 ps, TNS 0.0 ps, 0 endpoints
    Final: hold at SS WNS 5.3 ps, TNS 0.0 ps, 0 endpoints

The layout picture is the same as route-5's.

Sign-off (out folder ``build/signoff/full`` of the clean clone)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS cxl_ll: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clean clone (``there is no
../shared/lock``); in route-5 it passed. Every figure of ``report.json``
equals route-5's except the runtime of the RTL simulation.

.. list-table::
   :header-rows: 1

   * - Class
     - route-6
   * - setup at SS
     - +11.1 ps
   * - hold, func SS / func FF / shift SS / shift FF
     - +5.3 / +4.3 / +14.3 / +4.3 ps
   * - static drop
     - 1.58% VDD, 1.56% VSS
   * - die area (goal 45,300)
     - 45,270 um2
   * - drop at the PCS pins (``make layout-metrics``, 14 mV)
     - 11.05 / 5.71 mV, 90.4 / 90.3 mA drawn
   * - lead of link_clk_out (``make check-clock-out``, 120 +/- 15 and 73 +/- 10 ps)
     - 115.5 / 78.3 ps
   * - port register offsets (``make layout-metrics``, -20 to 0 ps)
     - -42.2 to +28.7 ps at SS, -34.7 to +25.6 ps at FF (fail)
   * - floorplan check, scan-shift simulation (16 chains), X check
     - pass

``make signoff`` ended with an error, on the port register offsets alone.
Exit criterion (a), ``make pcs-slack``, equals route-5's: in func mode the worst
slack at the PCS pins is +105.6 ps (receive hold at SS), and shift mode times no
path there.

Hand-off views
--------------

The views of commit 1213288 give the channel ports no timing arcs: the link
clock starts at the PCS inside the block, and ``write_timing_model`` models
only clocks that enter at a port. Its output pin ``link_clk_out`` had two arcs
related to itself, which OpenSTA drops (``STA-1212 timing group from output
port``). The abstract left strips of 2.137 um along the south edge and 1.381 um
along the east edge bare on every layer, and its M9 obstruction covered the
supply straps.

Commit f59113e writes the views anew (``flow/views.tcl``,
``flow/timing_model.py``, ``flow/abstract.py``). Each data port is timed
against the clock at its block port, ``link_clk_out`` as its generated clock or
``ring_clk``, and each corner gets a late and an early model, with
``link_clk_out`` declared inout so that OpenSTA keeps the arcs. Two faults were
found on the way and fixed there:

- a second ``set_load`` on an annotated port net below the first one was not
  timed anew (1.44, 2.88 and 5.76 fF gave one delay on ``cache_rx_data[87]``,
  whose wire is 7.89 fF), so the port nets are annotated again after every
  load;
- the base model's output pin capacitance is the internal wire, which the
  reader added to the table's load: the new tables count only the outside
  load, and the output pins carry none.

These views were built on route-6's final database with the code of f59113e.
Both new own checks pass:

- ``make check-models``: the models read back against a wrapper agree with the
  block's own timing of every port at 8 fF within 0.27 ps (SS), 0.21 ps (TT)
  and 0.13 ps (FF).
- ``make check-top``: the abstract placed unchanged at (17.28, 8.64) um in a top
  die, 61 hold buffers at SS and 129 at FF added at the top, routed with no
  overflow and no marker, every supply pin connected.

.. list-table::
   :header-rows: 1

   * - Top-level figure
     - SS
     - FF
   * - channel setup
     - +352.1 ps
     - +609.9 ps
   * - channel hold
     - +13.6 ps
     - +8.8 ps
   * - channel hold, tree at the late end of its tolerance
     - -1.4 ps
     - -1.2 ps
   * - ring setup
     - +4475.3 ps
     - +4723.2 ps
   * - ring hold
     - +49.2 ps
     - +7.7 ps

The top's hold repair ran on estimated wires with the tolerance as margin, and
routing took a little of it back. Each -bad twin fails as it should:
``check-models-bad`` on a missing arc and an early model that is the late one,
``check-top-bad`` on a pin 0.5 um off the north edge and a hole in the M3
obstruction.

Port register offsets
---------------------

The open own metric was read again on route-5's sign-off parasitics, now by
cluster. The 1,990 port registers hang on 141 cluster drivers (clock gates and
port buffers). Within a cluster the registers lie within 5.4 ps of each other,
and the drivers themselves arrive from -42.8 to +26.2 ps of the mean. The
spread after routing is therefore one of the drivers' inputs, and not of single
registers as route-4's record read it. Of the 82 clusters outside the window,
74 could be moved by adding or removing the tree stage's delay buffers at their
driver (33 early, 41 late with buffers to remove), and 8 are late without any.
A per-cluster trim on the routed extraction, in the ECO, is the next attempt.

.. image:: route-6.png
