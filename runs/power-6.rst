Power 6: repeaters on long clock tap wires, a candidate run of 7606ad9
=====================================================================

Commit 7606ad9 replaces power-5's wide rule by a repeater: the tree stage feeds
any pin more than 150 um from its tap through a second ``BUFx4`` halfway along
(plan, section Clock trees). ``make route`` and then ``make signoff
SIGNOFF_RECORD=--record`` ran in the working checkout, whose ``build/cxl_ll``
held power-5's databases; the stages up to scan have the same inputs by
content, so the make began at the tree stage (00:50 UTC) with the flow's thread
counts on 15 cores. This is a candidate run, not a release run: its build did
not begin empty. This record holds the stages that had ended when it was
written (through stage 5_4); the make was stopped at 04:33, in the last
repair, and that stage was run again by hand on newer code (below). No
``signoff run`` and no own check came from this run.

``runs/power-6.png`` is the routed database of stage 5_2, drawn by ``make
layout-picture`` from a DEF written from it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - tree stage
     - 01:24
     - 28 pins fed through a repeater; farthest pin of any tap buffer or
       repeater 148.4 um (power-3 209.5 um); port clusters and SRAMs -14.4 to
       +13.4 ps from their targets with 185 delay buffers; after its repair
       setup at SS +0.7 ps, hold at FF -36.4 ps (404 endpoints, left to the
       global route's repair); forwarded clock's lead 112.3 ps at SS (aim
       118 ps, no earlier tap), 69.7 ps at FF
   * - global route and its repair
     - 01:37
     - no overflow; before repair setup -13.8 ps (power-5 -42.6), after it
       setup +23.3 ps (power-5 +5.5), hold at FF +7.9 ps, 1,184 hold buffers
       (power-5 1,232); shift-mode hold +7.9 ps
   * - detailed route
     - 02:50
     - 0 markers after iteration 6, 67 min 57 s (power-3 52 min 31 s)
   * - stage 5_3, repair on the extracted wires and whole-die route
     - 03:43
     - before repair setup at SS +1.3 ps (power-3 -33.9), hold at FF
       -20.8 ps on 153 endpoints (power-3 -22.1 on 319); repair added 392
       cells (365 hold buffers) and changed 559; route 2,588 s in one attempt,
       0 markers; after it, extracted: setup at SS +16.3 ps (power-3 -30.4),
       hold at FF +4.2 ps, hold at SS +14.2 ps
   * - stage 5_4, shift-mode hold
     - 04:28
     - shift mode before repair: hold at FF +5.2 ps, at SS +9.0 ps, setup
       +259.0 ps; repair added and changed nothing, and the whole-die detailed
       route ran all the same: 2,636 s, 0 markers
   * - stage 5_4 last repair
     - stopped at 04:33
     - the make was stopped in the stage's shift-mode session, with 523 nets
       on its route list (below); the stage was then run by hand on code of
       3e62c8f

``build/cxl_ll/reports/5_3_eco.txt``::

    Timing repair on the routed design of cxl_ll: 283 s
    Routed, extracted: setup at SS WNS 1.3 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS -20.8 ps, TNS -1124.7 ps, 153 endpoints
    Repair added 392 cells, changed 559 and removed 0; 2471 nets lose their wires
    Incremental detailed route (last attempt): 2588 s
    Router markers after the ECO route: 0, antenna violations: 0 nets
    After the ECO, extracted: setup at SS WNS 16.3 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 4.2 ps, TNS 0.0 ps, 0 endpoints
    After the ECO, extracted: hold at SS WNS 14.2 ps, TNS 0.0 ps, 0 endpoints

Detailed route markers after each iteration (``build/cxl_ll/logs/5_2_route.log``)::

    20939  2817  1800  71  30  30  0

No Rect Only marker appeared in any iteration.

Clock tap wires
---------------

The routed database of stage 5_2 was extracted with the flow's extraction
(``flow/eco_extract.tcl``, OpenRCX) and timed at SS with the flow's
constraints; for each tap buffer and repeater the worst slew at its load pins
is taken. On power-3's routed database the same steps give 366.0 and 347.9 ps on
``tap_clkbuf_165`` and ``tap_clkbuf_164``, which sign-off also read. The
script is not in the repository. Worst ten here, in ps (limit 320)::

    tap_clkbuf_90      135.8 um  sink slew  203.5 ps  out  115.3
    tap_clkbuf_42      135.0 um  sink slew  199.5 ps  out  116.1
    tap_clkbuf_66      141.2 um  sink slew  197.0 ps  out  112.8
    tap_repeat_47      129.0 um  sink slew  191.3 ps  out  115.0
    tap_clkbuf_65      126.3 um  sink slew  190.1 ps  out  113.5
    tap_clkbuf_159     127.0 um  sink slew  184.2 ps  out  107.3
    tap_clkbuf_56      127.7 um  sink slew  181.1 ps  out  104.5
    tap_clkbuf_57      123.8 um  sink slew  178.3 ps  out  106.8
    tap_clkbuf_23      128.3 um  sink slew  175.1 ps  out  111.4
    tap_clkbuf_58      141.6 um  sink slew  167.8 ps  out   98.3

The repeaters do not all sit halfway after legalizing. Three of them, on the
clock gate copies of the three ingress units' second gates, lie about 72 um
from their tap and 147 to 148 um from their gate copy, and ten others lie 122
to 128 um from their tap and 38 to 53 um from their load; the far pins still
lie within 148.4 um, under the 150 um at which a repeater is added. Why
legalizing or the later passes put them there was not looked into.

Last repair
-----------

The stage's repair_design found 5 slew violations on the extracted wires of
stage 5_4 and inserted 4 buffers (``RSZ-0034``, ``RSZ-0038``); they moved pins
of 30 registers (scan enable), two replay SRAMs and five other cells to new
nets. The cell snapshot of 1fc3e03 then counted each of those 37 cells as
changed and put every net on their pins on the route list: 523 nets, among them
the registers' clock nets and every pin net of the two SRAMs. The make was
stopped there. Commit 3e62c8f lists only the nets that a pin left or joined
when master and place stay, and skips stage 5_4's detailed route when its
repair touched nothing (on this run's stage 5_3 database: 279 s in place of
2,636 s, the same report otherwise).

``eco/repair.sh`` was then run by hand with the stage's settings from the
makefile (margins 12, 4 and 10%, windows of 100 um, 3 iterations, 12 route
threads) on this run's stage 5_4 database, with the code of 3e62c8f, into a
scratch folder. Its report::

    Routed, extracted: setup at SS WNS 16.1 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 5.2 ps, TNS 0.0 ps, 0 endpoints
    Repair added 4 cells, changed 37 and removed 0 in the func mode; 10 nets lose their wires
    No cell added or changed in the shift mode; nothing to route
    0 held nets whose wires the repair changed are routed as well
    route_nets: routed 10 nets in 3 windows over 3 attempts in 639 s, 0 markers on the routed nets and 61 among held shapes alone
    After the ECO, extracted: setup at SS WNS 16.1 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 5.2 ps, TNS 0.0 ps, 0 endpoints
    After the ECO, extracted: hold at SS WNS 14.2 ps, TNS 0.0 ps, 0 endpoints
    Router markers after the ECO route: 0, antenna violations: 0 nets
    Slew violations 0, capacitance violations 0
    Shift mode, after the ECO, extracted: setup at SS WNS 259.0 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 5.2 ps, TNS 0.0 ps, 0 endpoints
    Slew violations 0, capacitance violations 0
    Repaired, routed and timed again in 1871 s

The wire comparison found no held net changed (56,381 compared). Both modes
meet setup, hold, slew and capacitance on the flow's extraction after this
stage. The stages after it (RVT swaps, fill, final database, views), ``signoff
run`` and the own checks have not run on this design.
