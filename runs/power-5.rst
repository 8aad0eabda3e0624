Power 5: release 1.2's second run, stopped in its detailed route
================================================================

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone of commit
33c33ed, next to the locked limits, whose ``build/`` was an empty folder, with
the thread counts of the makefile, on 15 cores. It began at 22:33 UTC. Against
power-3's flow it holds the last repair (stage 5_4, 73bd0c9), that stage's
slew repair and check (2a00cbf), the route list from the wire comparison
(1fc3e03) and a tree stage that routes each tap net longer than 150 um under a
non-default rule of twice the width and spacing on M4 to M7 (33c33ed). The
make was stopped by hand at 00:48 in the detailed route's ninth iteration, since
the router's Rect Only markers from that rule were not clearing. No database
past the global route, no ``signoff run`` and no own check came from this run,
and the release is not made from it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - synthesis to scan, tree stage
     - 22:55
     - 28 tap nets under the wide rule; forwarded clock's lead at SS 110.3 ps
       (aim 118 ps), 68.7 ps at FF
   * - global route and its repair
     - 23:07
     - setup at SS +5.5 ps, hold at FF +7.3 ps, 1,232 hold buffers, no
       overflow
   * - detailed route
     - stopped at 00:48
     - 118 markers after iteration 8, 105 of them Rect Only

The tree stage's and the repaired global route's databases are byte for byte
those of an earlier trial of the same flow files in another build folder, so
the flow repeats.

Detailed route
--------------

``build/cxl_ll/logs/5_2_route.log``, markers after each iteration and the
Rect Only row of the router's table (M2, M3, M4, M5 ... columns as printed)::

    iteration 0  24288 markers  23 min 12 s
    iteration 1   3050          31 min 33 s
    iteration 2   2246          15 min 34 s   Rect Only  M4 91, M5 100, M6 3
    iteration 3    295           8 min 37 s   Rect Only  M4 73, M5 78,  M6 3
    iteration 4    180           3 min 21 s   Rect Only  M4 63, M5 69,  M6 3
    iteration 5    164           3 min 17 s   Rect Only  M4 60, M5 69,  M6 3
    iteration 6    148           3 min  9 s   Rect Only  M4 57, M5 60,  M6 3
    iteration 7    126           3 min 35 s   Rect Only  M4 51, M5 57
    iteration 8    118           2 min  8 s   Rect Only  M4 48, M5 57
    Viol/Layer          M2     M3     M4     M5
    Metal Spacing        8      1      4      0
    Rect Only            0      0     48     57

power-3's detailed route of the same design without the rule had 21,295
markers after iteration 0 and none after iteration 6, and no Rect Only marker
in any iteration. Here the Rect Only markers fell by about five an iteration,
and iterations 0 and 1 took 55 minutes against 37 in power-3 (whose whole route took 52.5 minutes). At that
rate the route would not have ended in time for the rest of the flow and the
sign-off run within the session, so the make was stopped.

Cause and next step
-------------------

The two SRAM clock tap nets that failed slew in power-3 are resistive, not
heavily loaded: on power-3's routed database OpenRCX gives
``tap_clkbuf_165_net`` 4,745 ohm and 43.8 fF over 268 um of wire, mostly on M6
and M7, against 3,721 ohm and 31.0 fF for ``tap_clkbuf_133_net`` (186 um,
M4 and M5, under 240 ps at its far end). Its far-end slew at SS was 366.0 ps,
the tap buffer's own output 147.3 ps; the same extraction and timing as
sign-off's (348 and 366 ps). A wider wire lowers the resistance, but the
rule's wide wires on M4 and M5 meet the Rect Only rule that the router did not
clear. The tree stage now feeds any pin more than 150 um from its tap through a
second ``BUFx4`` halfway along, which cuts each wire's resistance and
capacitance in half, and drops the rule (power-6).
