CTS 3: port clusters on early near taps with delay buffers, and the forwarded clock timed at one corner
=========================================================================================================

Cause
-----

In route-2 the port registers of ``link_clk`` spread from -62.8 to +52.4 ps
around the mean register arrival ``M`` at SS after the tree stage (run cts-2),
against 50 ps in sign-off. Each of the 153 taps was moved to the tap nearest its
target in every correction pass, and each new tap brought a new wire from the
tap buffer to its cluster, so the passes did not settle: about 140 taps moved in
each pass and the worst cluster stayed 44 to 52 ps off.

Attempts
--------

The two trees and t3 ran on the route-2 placement, t5 on this flow's placement
with the denser grid; the free registers' mean arrival right after the tree was
263.1 ps in all of them. The figures are read after the tree stage's timing
repair, with both corners loaded. A fourth variant (t4: t5's tap cost, 12 ps
steps rounded to nearest, five passes) oscillated and ended at -65.9 to +24.1 ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Port clusters
     - Cluster means from target
     - Port skew SS / FF
     - Mean arrival SS
     - Hold buffers
   * - route-2 (cts-2)
     - 124, each re-hung on the nearest tap in three passes
     - -50.6 to +45.8 ps
     - 62.8 / 59.9 ps
     - 287.3 ps
     - 5,869
   * - tree of their own, by hand
     - 142 (split also at 30 um) under a binary tree of buffers at the
       midpoints of their children
     - root to clusters 385 to 420 ps after 774 delay buffers; stopped
     - \-
     - \-
     - \-
   * - tree of their own, by the tree builder
     - 142 below one root buffer that the tree builder balanced with the rest
     - root to clusters 366 to 442 ps (spread 158 ps); root 225 ps late
     - 362.2 / 196.3 ps
     - 314.9 ps
     - 20,835
   * - t3: early taps and delay buffers
     - 142 on the latest tap no later than 15 ps ahead within 30 um, then
       ``BUFx2`` delay buffers of 12 ps in five passes
     - -21.9 to +26.9 ps
     - 33.2 / 26.8 ps
     - 341.3 ps
     - 5,563
   * - t5 (this flow)
     - 142 on the tap that minimizes earliness plus 0.5 ps/um, at least 20
       ps ahead; delay buffers of 16 ps counted downwards, six passes, a
       late cluster takes an earlier tap only in the first four
     - -14.6 to +18.4 ps
     - 25.8 / 20.4 ps
     - 299.6 ps
     - 5,505

The two trees of their own were too deep: from one root, the clusters sit seven or
eight buffer levels and a gate apart from their registers, and a level's buffers
drive very different wire lengths, so the spread before any correction was 89 to
158 ps and the root needed a tap ahead of the link clock's own root. In t3 the
nearest early tap was often high in the tree, 100 ps or more too early, and its
delay buffers and tap buffers on the upper nets moved the free registers from
263.1 to 335.9 ps. With a cost that weighs earliness against distance (t5) they
moved to 297.8 ps, close to route-2's 285.9 ps. Every pass now reads all arrivals
before it edits, since each edit made the next arrival query time the whole
design again (the first t3 pass took 25 minutes).

Forwarded clock
---------------

The tree stage times both corners together, and there the lead of
``link_clk_out`` over ``M`` read 136.0 ps at SS in t5. A step of its own
(``flow/clock_out_trim.tcl``) times SS alone after the repair: the lead was 96.2
ps. It moved the tap buffer ahead of the wrapper from a tap at 57.8 ps to one at
21.8 ps, which gave 113.6 ps, inside the interface specification's 120 +/- 15 ps,
and no earlier tap was left. Timed with FF alone, the lead is 71.0 ps, inside 73
+/- 10 ps. The check on the final design is check-clock-out.

Tool lines (t5, ``reports/4_cts.txt`` and ``reports/4_cts_clock_out.txt``)
-------------------------------------------------------------------------

::

    Port registers: 1990 in 142 clusters of at most 20 registers and 30 um, 9 clock gates replaced by copies
    cts: pass 1 at a mean of 281.4 ps: 131 port clusters changed, errors -41.1 to 76.3 ps; 29 other taps moved, the worst by 119.6 ps
    cts: pass 6 at a mean of 296.4 ps: 56 port clusters changed, errors -16.4 to 16.3 ps; 21 other taps moved, the worst by 23.1 ps
    Port clusters: 207 delay buffers, cluster means -14.6 to 18.4 ps from their target
    After repair: setup at SS WNS 1.4 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 6.7 ps, TNS 0.0 ps, 0 endpoints
    link_clk   ss        11672    299.6    266.3    337.7     25.8
    link_clk   ff        11672    181.5    156.6    211.4     20.4
    pass 0: lead 96.2 ps, 0 delay buffers
      tap buffer tap_clkbuf_29 moved from a tap at 57.8 ps to one at 21.8 ps
    Final: lead 113.6 ps with 0 delay buffers
    Lead at FF, timed alone: 71.0 ps

The FF column of the tree stage's own table times both corners together, as the
stage does, and is read here only as a trend; sign-off times each corner alone.
Shift-mode hold repair then added 374 buffers (worst -150.4 ps before, +5.7 ps
after, at FF).

What is still open: the figures are before routing. The routed figures of the
run that carries this tree are in its record.
