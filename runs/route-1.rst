Route 1: first clock tree, routing and GDS
==========================================

This run took the stitched database of placement 5 (commit 08c2af7 with the
scan stage) through the clock-tree, global-route and repair stages of commit
b2e86e5, run stage by stage with 6 threads before those stages joined the
Makefile. The scripts differ from the committed ones only in how the clock
report lines are gathered.

Clock trees
-----------

Both trees start at their clock-mux outputs. The SRAM clock pins and the
forwarded clock were taken off the link clock before the tree was built and hung
on it afterwards, each SRAM by a buffer of its own on a tap chosen for a lead of
about 40 ps. The 19 clock gates were moved up the tree so that their registers
meet the free ones.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean arrival
     - Spread
     - Port skew
   * - link_clk
     - SS
     - 11,672
     - 338.6 ps
     - 283.5 to 373.2 ps
     - 55.1 ps
   * - link_clk
     - FF
     - 11,672
     - 191.6 ps
     - 153.3 to 224.7 ps
     - 38.3 ps
   * - ring_clk
     - SS
     - 187
     - 117.5 ps
     - 114.5 to 120.1 ps
     - 2.5 ps
   * - ring_clk
     - FF
     - 187
     - 68.5 ps
     - 65.8 to 70.9 ps
     - 2.3 ps

Port skew is the largest distance of a register on a port path from its
clock's mean. At SS it is 55.1 ps, above the 50 ps (5% of the period) that
sign-off allows, so the port registers need their own taps. The SRAM leads came
out between 10.6 and 51.6 ps at SS, against the 40 ps aimed at, because a tap
was chosen by arrival and distance from the buffers that the tree had. The
forwarded clock leaves the block 207.8 ps ahead of the mean register arrival at
SS and 119.9 ps at FF.

::

   After the tree: setup at SS WNS -101.1 ps, TNS -4689.6 ps, 239 endpoints; hold at FF WNS -70.3 ps, TNS -20657.9 ps, 1930 endpoints
   After repair: setup at SS WNS 8.2 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 6.9 ps, TNS 0.0 ps, 0 endpoints
   Setup repair added -18 cells, hold repair 5051 hold buffers

Global route and repair
-----------------------

The global route closed the PCS face between its pins on M4 and M6 and checked
that every layer from M2 to M7 is closed to signals over the PCS. It ended with
no overflow and no antenna violation. Timed on the global route's own wires,
setup fell to -124.3 ps, on the replay SRAM write data: the SRAM clock lead moves
the write data's required time earlier by the same amount, and the wire from
the beat multiplexer to the SRAM pins is about 350 ps. A repair stage on the
global-route parasitics was added for this reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - Global route
     - After repair on the global route
   * - setup WNS at SS
     - +8.2 ps
     - -124.3 ps
     - -0.6 ps (1 endpoint)
   * - setup TNS at SS
     - 0
     - -7,191 ps
     - -0.6 ps
   * - hold WNS at FF
     - +6.9 ps
     - -58.6 ps
     - -18.5 ps (3 endpoints)
   * - hold buffers added
     - 5,051
     - \-
     - 1,346
   * - overflow
     - \-
     - 0
     - 0
   * - wire length
     - \-
     - 782,208 um
     - \-

Detailed route
--------------

Detailed routing started with the repaired database and took 7,897 s with 6
threads. Its first iteration left 24,118 violations, most of them on M2::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0    951      0    260      0    195      0     18
   Metal Spacing       27    590      0   1081      0    310      0     49
   Recheck             23   4809      0   2900      0    664      0    141
   Short                0   3070    106    565     17    529     14     68
   eolKeepOut           0   4845      0    961      0   1015      0     78

The count fell to 7,802, 2,087, 15 and 2, and the seventh iteration ended with
none. The router's antenna check found no violation.

Final database and GDS
----------------------

The fill stage first stopped with ``DPL-0050 No fillers found for RVTN``,
because only LVT fillers were offered and a gap takes the implant of the cells
beside it. With fillers of all three flavors it placed 395,691 of them. The GDS
(106 MB) was streamed with the SRAMs and the PCS as empty black-box cells, and
no signal wire crosses the PCS on M2 to M7.

.. image:: route-1.png
   :width: 480

Timed on the extracted parasitics of the final database at SS and FF::

   Final: setup at SS WNS -52.3 ps, TNS -2600.2 ps, 127 endpoints; hold at FF WNS -4.8 ps, TNS -42.4 ps, 19 endpoints

   clock      corner registers     mean      min      max port skew
   link_clk   ss        11672    319.4    259.8    403.2     83.8
   link_clk   ff        11672    187.4    142.6    253.0     65.7

.. list-table::
   :header-rows: 1

   * - Figure
     - After repair on the global route
     - Final, extracted
   * - setup WNS at SS
     - -0.6 ps
     - -52.3 ps (127 endpoints)
   * - hold WNS at FF
     - -18.5 ps
     - -4.8 ps (19 endpoints)
   * - port skew of link_clk at SS
     - 55.1 ps (after the tree)
     - 83.8 ps
   * - router violations
     - \-
     - 0
   * - design area (cells and macros)
     - \-
     - 25,467 um2, 59% of the core

The worst setup paths are again the replay SRAM write data of lane 0, bank 0
(``wd_in[27]`` at -52.3 ps), whose clock pin leads the mean by 42 ps. The flow's
own drop analysis reads 17.0% on VDD and 17.7% on VSS, far above 2%, with its
default source points. 46 pins break the slew limit, the worst on the scan-out
port buffers (704 ps against 320 ps), because the chains were stitched after the
last design repair.

Not checked
-----------

The hold buffer count, 6,397 in all, is about three times what design review
finding 8 expected, and where they sit has not been read yet.
