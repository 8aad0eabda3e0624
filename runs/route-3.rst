Route 3: the denser grid, port clusters with delay buffers and the forwarded clock step, to the ECO
====================================================================================================

The flow of commit 89a28f9 ran with ``make signoff`` from the placement on
(synthesis was unchanged from route-2; FLOW_THREADS 6, 12 for the detailed and
ECO routes). The tree stage of this run is the t5 trial of cts-3, made by the same
scripts on the same scan database and taken into the build folder with its
stamp; every later stage ran in the make run. The outline is still the sized
one (45,561 um2): the freeze outline came after this run started (place-7).

.. list-table::
   :header-rows: 1

   * - Stage
     - route-2
     - route-3
   * - tree stage, after repair (SS setup / FF hold)
     - -38.6 / +7.4 ps, 5,869 hold buffers
     - +1.4 / +6.7 ps, 5,505 hold buffers
   * - port skew after the tree stage, SS / FF (both corners loaded)
     - 62.8 / 59.9 ps
     - 25.8 / 20.4 ps
   * - lead of link_clk_out, SS alone / FF alone
     - not measured alone (123.6 ps read with both corners)
     - 113.6 / 71.0 ps
   * - shift-mode hold, tree stage
     - -144.1 ps, 364 buffers
     - -150.4 ps, 374 buffers
   * - global route, before and after repair
     - -67.5 to +21.2 ps setup, hold -33.5 to -5.6 ps
     - -56.1 to -1.2 ps setup (1 endpoint), hold -10.9 to +3.3 ps, 862 hold buffers, 0 overflow
   * - detailed route
     - 0 markers, 3,777 s
     - 0 markers, 0 antenna nets, 4,734 s (shared the machine with trials)
   * - routed, extracted (SS setup / FF hold)
     - -16.8 ps on 11 / -15.7 ps on 160 endpoints
     - -3.4 ps on 1 / -24.0 ps on 371 endpoints
   * - ECO repair
     - 356 cells, 715 nets
     - 901 cells, 1,764 nets
   * - ECO route
     - second attempt, 2,833 s
     - third attempt, 2,888 s
   * - after the ECO, extracted
     - +15.1 / -6.7 ps
     - +8.3 / -1.2 ps (3 endpoints)

The ECO route stopped twice with DRT-1231, each time on the scan pin of a
register that did not move::

    flow: DRT-1231 at u_tx.u_mem_ingress.second_data\[206\]_reg/SE; the route starts again without the wires of that instance's nets
    flow: DRT-1231 at u_rx.u_cache_queue.port_data\[62\]_reg/SI; the route starts again without the wires of that instance's nets
    Router markers after the ECO route: 0, antenna violations: 0 nets

The second is the pin that stopped route-2's ECO. Each stop costs a pin-access
pass and part of an iteration (10 to 40 minutes); dropping the wires of the
registers next to every new cell ahead of the first attempt is the next change
to try.

The final database, GDS, views, the sign-off run and the own checks of this run
follow below once they are made.
