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

Final database and sign-off (out folder ``build/signoff/full``)
---------------------------------------------------------------

``make signoff`` went on through fill, the final database, the GDS and the views
of each corner, ran ``signoff run`` and the own checks. Its verdict::

    Final: setup at SS WNS 8.3 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS -1.0 ps, TNS -1.7 ps, 3 endpoints
    OPEN  electrical   9 of 13 items passed
            fail slew/func/SS: 10 pins over; worst u_link_clock_mux.u_clock_ao/B2 0.3312 ns (at most 0.32), u_tx.u_io_ingress.u_second_gate.u_icg_port1/ENA 0.3251 ns
            fail slew/func/FF: 21 pins over; worst _67796_/A2 0.3323 ns (at most 0.32)
    OPEN  slack        39 of 42 items passed
            fail hold/func/SS: -0.005555 ns (at least 0), mem_tx_data[123] to u_tx.u_mem_ingress.second_data[123]_reg/D; 1 of 26251 endpoints miss
            fail hold/func/FF: -0.001396 ns (at least 0), cache_tx_data[236] to u_tx.u_cache_ingress.second_data[236]_reg/D; 3 of 26251 endpoints miss
            fail hold/shift/FF: -0.000732 ns (at least 0), u_tx.u_cache_ingress.head_data[163]_reg/QN to u_tx.u_cache_ingress.second_data[163]_reg/SI; 2 of 24596 endpoints miss
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row cxl_ll:ir: remove the row
    OPEN  clocks       11 of 13 items passed
            fail slew/func/TT: 60.343 ps (at most 60), u_rx.u_mem_queue.port_data[4]_reg/CLK; 3 of 11859 pins over
    OPEN  goals        2 of 3 items passed   (die_area_um2 45561, pending)
    FAIL  record       16 of 21 items passed (figures against signoff-1's record)
    SIGNOFF FAIL cxl_ll (not signed off): 23 passed; failed: ir, record; open: slack, clocks, electrical, goals

.. list-table::
   :header-rows: 1

   * - Class
     - signoff-2 (route-2)
     - route-3
   * - setup at SS
     - +13.7 ps
     - +8.3 ps
   * - hold, func SS / func FF / shift FF
     - met / -3.3 / -3.3 ps
     - -5.6 / -1.4 / -0.7 ps (1, 3 and 2 endpoints)
   * - port skew of link_clk, SS / TT / FF
     - 65.2 / 53.1 / within 50 ps
     - 41.8 / 32.8 / 30.6 ps (met)
   * - clock slew at TT
     - met
     - 60.3 ps on 3 pins against 60
   * - slew (320 ps)
     - 2 pins, worst 375 ps
     - 10 pins at SS, 21 at FF, worst 333 ps
   * - static drop
     - 4.06% VDD, 3.11% VSS
     - 1.68% (11.8 mV), met on both nets
   * - drop at the PCS pins (``make layout-metrics``)
     - 7.64 / 8.73 mV
     - 11.09 / 5.86 mV (met; the extra VDD strap at the PCS centre is gone)
   * - lead of link_clk_out (``make check-clock-out``)
     - 66.5 / 46.4 ps (both fail)
     - 130.3 ps at SS (met), 87.2 ps at FF (fails by 4.2 ps)
   * - port register offsets (``make layout-metrics``, -20 to 0 ps)
     - -70.9 to +52.9 ps
     - -47.3 to +25.4 ps at SS, -34.6 to +20.2 ps at FF (fail)
   * - gate simulation, DRC, LVS, routing, crossings, equivalence
     - pass
     - pass
   * - die area (goal 45,300)
     - 45,561 um2
     - 45,561 um2 (pending; the freeze outline is placed in place-7)

The ``ir`` check fails only because its pending row had been kept for this run;
the row is removed now. The scan-shift simulation (16 chains), the X check and
the floorplan check passed on this final design. ``make signoff`` stopped at the
layout metrics, as its own checks ran without ``-k`` in this run's Makefile, so
``check-clock-out`` and ``pcs-slack`` were run by hand on the same out folder.

Exit criterion (a), ``make pcs-slack``::

    func   SS    transmit setup    242.4 ps  u_tx.u_output.tx_beat[162]_reg/QN -> u_pcs/tx_beat[162]
    func   SS    transmit hold     276.4 ps  u_tx.u_output.tx_beat[296]_reg/QN -> u_pcs/tx_beat[296]
    func   SS    receive  setup    351.2 ps  u_pcs/rx_beat[26] -> u_rx.u_input.capture_beat[26]_reg/D
    func   SS    receive  hold      98.3 ps  u_pcs/rx_beat[344] -> u_rx.u_input.capture_beat[344]_reg/D
    func   FF    transmit setup    445.6 ps  u_tx.u_output.tx_beat[76]_reg/QN -> u_pcs/tx_beat[76]
    func   FF    transmit hold     146.9 ps  u_tx.u_output.tx_beat[296]_reg/QN -> u_pcs/tx_beat[296]
    func   FF    receive  setup    340.5 ps  u_pcs/rx_beat[26] -> u_rx.u_input.capture_beat[26]_reg/D
    func   FF    receive  hold     252.8 ps  u_pcs/rx_beat[344] -> u_rx.u_input.capture_beat[344]_reg/D

Shift mode times no path at the PCS pins (the PCS is held in reset, and its
receive pins reach only functional inputs of flip-flops whose scan input the mode
selects).

What is left: the hold misses of 0.7 to 5.6 ps, which a larger hold margin in
the ECO stage should take; 3 clock pins 0.3 ps over the clock slew limit below
port cluster gates; 10 to 21 slew pins within 13 ps of the limit; the
forwarded clock's lead at FF, 4.2 ps long; the port register offsets of the own
metric; and the die outline, whose run is the next one. runs/signoff.csv was not
re-recorded: the run is not the final one.

.. image:: route-3.png
