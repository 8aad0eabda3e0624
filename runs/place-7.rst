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
tree stage's repair. Whether the freeze outline closes has not been judged past
placement: the tree stage and the routes were not run on it in this session.

.. image:: place-7.png
