Place 7: the RTL freeze's outline
==================================

Sign-off 2 failed the die-area goal: 45,561 um2 (268.704 x 169.560 um) against at
most 45,300, since the floorplan sized the core from the cell area and the lane
copies of the beat builder had raised it. The floorplan now takes the freeze's
outline, 267.84 x 169.02 um, from ``DIE_OUTLINE`` (``flow/floorplan.tcl``), and
stops if that outline is more than 1.5 points from the utilization that the
sizing aims at. This trial placed the same synthesized netlist in it (flow of
commit 89a28f9 with the outline, 4 threads, out folder ``build/t6``).

::

    floorplan: core 263.520 x 164.700 um (1.60:1), die 267.840 x 169.020 um
    floorplan: utilization 56.2% of the core

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2 outline (this session's routed run)
     - freeze outline (this trial)
   * - die
     - 45,561 um2
     - 45,270 um2
   * - placement utilization (GPL)
     - 48.3%
     - 49.0%
   * - worst setup at SS after placement (ideal clocks)
     - -201.9 ps, ``u_tx.u_cache_ingress.head_valid_reg`` to replay lane 1 write data, 15 levels
     - -370.5 ps, ``u_tx.u_mem_ingress.head_valid_reg`` to replay lane 1 write data, 19 levels

The worst paths are of the same class in both: an ingress head register in the
north band, through the arbiter and the lane's write beat builder, to the write
data of the replay SRAMs of lane 1. In this trial they are four levels deeper
and 170 ps worse. The placement slack of this class has moved between runs
before (place-6), and route-2 met setup at sign-off from -201.9 ps after the
tree stage's repair. The trial went on through the tree stage and the global
route's repair (same flow, 4 threads):

::

    After repair: setup at SS WNS -62.6 ps, TNS -268.4 ps, 8 endpoints; hold at FF WNS 8.5 ps, TNS 0.0 ps, 0 endpoints
    link_clk   ss        11672    292.9    235.2    336.1     27.5
    Final: lead 114.8 ps with 0 delay buffers
    Global route, before repair: setup at SS WNS -61.4 ps, TNS -206.4 ps, 7 endpoints; hold at FF WNS -36.8 ps, TNS -3465.8 ps, 499 endpoints
    Global route, after repair: setup at SS WNS 21.8 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 1.8 ps, TNS 0.0 ps, 0 endpoints

So the freeze outline reaches the detailed route with setup met and hold met by
1.8 ps, port skew 27.5 ps at SS and the forwarded clock's lead at 114.8 ps after
the tree stage. It has not been routed or signed off.

.. image:: place-7.png
