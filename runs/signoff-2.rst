Sign-off 2: route-2 through the ECO stage, the final database and a whole sign-off run
========================================================================================

Route-2 (flow of commit 2b6ced9, record route-2) stopped in its ECO route with
DRT-1231. The ECO route now runs in sessions of its own (``flow/eco_route.tcl``,
commit 89a28f9): when the router stops with DRT-1231, the make recipe reads the
pin from the log and starts a fresh session in which every net of that pin's
instance loses its wires too. On route-2's repaired database (``5_3_eco_grt.odb``)
the second attempt, with the five nets of
``u_rx.u_cache_queue.port_data[62]_reg`` dropped, routed clean. The final
database and GDS were then made by ``flow/finish.tcl`` and ``flow/stream.py``,
and ``signoff run`` was run on them (out folder ``build/signoff/r2``). Views were
not written for this run.

ECO and final database (``reports/5_3_eco.txt``, ``reports/6_final.txt``)
-------------------------------------------------------------------------

::

    Routed, extracted: setup at SS WNS -16.8 ps, TNS -65.4 ps, 11 endpoints; hold at FF WNS -15.7 ps, TNS -864.6 ps, 160 endpoints
    Repair added 356 cells, changed 7 and removed 0; 715 nets lose their wires
    Incremental detailed route (last attempt): 2833 s
    DRT-1231 in an earlier attempt at u_rx.u_cache_queue.port_data\[62\]_reg/SI: 5 more nets lose their wires
    Router markers after the ECO route: 0, antenna violations: 0 nets
    After the ECO, extracted: setup at SS WNS 15.1 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS -6.7 ps, TNS -183.2 ps, 71 endpoints
    Final: setup at SS WNS 13.0 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS -3.3 ps, TNS -3.3 ps, 1 endpoints

The ECO route took 2,833 s at 10 threads, three quarters of the whole detailed
route's 3,777 s, because the router's first iteration works over the whole die.

Sign-off (``SIGNOFF FAIL``: 22 passed; failed gatesim, goals, record; open ir, slack, clocks, electrical)
---------------------------------------------------------------------------------------------------------

::

    OPEN  slack        40 of 42 items passed
            fail hold/func/FF: -0.003276 ns (at least 0), u_tx.u_io_ingress.head_data[4]_reg/QN to u_tx.u_mem_ingress.head_data[1]_reg/SI; 2 of 26240 endpoints miss
            fail hold/shift/FF: -0.003276 ns (at least 0), same path; 1 of 24585 endpoints miss
    OPEN  clocks       9 of 13 items passed
            fail port_skew/func/SS/link_clk: 0.065232 ns (at most 0.05), u_tx.u_mem_ingress.head_data[143]_reg/CLK at 0.2243, mean 0.2895; 80 of 1990 port registers over
            fail port_skew/func/TT/link_clk: 0.05306 ns (at most 0.05), u_tx.u_cache_ingress.in_ready_reg/CLK at 0.1655, mean 0.2186; 5 of 1990 port registers over
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 2 pins over; worst u_link_reset_sync.release_stage[1]_reg/CLK 0.3751 ns (at most 0.32), u_link_clock_mux.u_clock_ao/B2 0.3249 ns
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 4.0594 % (at most 2), 28.4 mV at u_rx.u_io_queue.g_bank[1].u_sram.u_regfile (262.324, 139.92)
            fail drop/VSS: 3.1133 % (at most 2), 21.8 mV at u_rx.u_cache_queue.g_bank[2].u_sram.u_regfile (223.204, 139.536)
    FAIL  gatesim      24 of 25 items passed
            fail pending/*: nothing fails under the pending row cxl_ll:gatesim: remove the row
    FAIL  goals        2 of 3 items passed
            fail die_area_um2: 45561 (at most 45300)
    FAIL  record       16 of 21 items passed (figures against signoff-1's record)
    PASS  routing, drc, lvs, crossings, equiv, grid, macros, power, corners, sdc, constrained, exceptions, rtl, mutants, coverage

Against signoff-1, by class:

.. list-table::
   :header-rows: 1

   * - Class
     - signoff-1 (route-1)
     - signoff-2 (route-2)
   * - setup at SS
     - -52.3 ps, 127 endpoints
     - +13.7 ps (met)
   * - hold in func at FF
     - -5.2 ps, 19 endpoints
     - -3.3 ps, 2 endpoints (one scan path)
   * - hold in shift at FF
     - -234 ps, 34 to 51 endpoints
     - -3.3 ps, 1 endpoint (the same scan path)
   * - port skew of link_clk, SS
     - 83.0 ps
     - 65.2 ps (80 registers over 50 ps); TT 53.1, FF within
   * - electrical
     - 43 pins over 320 ps, worst 704 ps
     - 2 pins, worst 375 ps
   * - drop
     - 7.63% VDD / 5.42% VSS at the PCS
     - 4.06% / 3.11% at queue register files; at the PCS pins 7.64 / 8.73 mV
   * - gate simulation of the final netlist
     - final/test=scan, 258 errors
     - passes (the pending row is now the failure)
   * - die area
     - 45,270 um2
     - 45,561 um2, over the freeze outline's goal of 45,300

Causes read from the run:

- The slew misses are both long nets. ``u_link_reset_sync.release_stage[1]_reg``
  became a port register when the ports were closed in reset (its output gates
  the channel controls), and the tree stage put it in a free port cluster
  together with registers 150 um away, so its clock net ran across the block.
  Clusters are now also split at 30 um (run cts-3). ``u_link_clock_mux``'s B2 is
  the ``test_mode`` select, on a net from the west edge.
- Port skew: the clusters hung one by one on the nearest tap (run cts-2).
- Drop: the register files near the east edge are fed over M8 from a VDD M9
  strap 14 um away; the grid of commit 89a28f9 halves the M7, M8 and M9 pitches.
- Die area: the lane copies of the beat builder raised the cell area and the
  floorplan sized the core from it. The freeze outline is now given to the
  floorplan (``DIE_OUTLINE``).

Own checks on this final design
-------------------------------

``make check-clock-out`` (with this run's parasitics)::

    check_clock_out: SS: mean register arrival 289.5 ps (224.3 to 341.3), link_clk_out at 223.0 ps
    check_clock_out: FAIL lead at SS: 66.5 ps, -53.5 ps from the stated 120 +/- 15 ps
    check_clock_out: FF: mean register arrival 179.0 ps (131.1 to 228.5), link_clk_out at 132.5 ps
    check_clock_out: FAIL lead at FF: 46.4 ps, -26.6 ps from the stated 73 +/- 10 ps

The tree stage had read the lead as 123.6 ps at SS with both corners loaded; a
generated clock's latency mixes the corners in such a session. The forwarded
clock's lead is now set in a step that times SS alone (run cts-3).

``make layout-metrics``: utilization 58.9% and SLVT share 3.6% pass; drop at the
PCS pins 7.64 mV on VDD and 8.73 mV on VSS with 90.5 and 90.4 mA into the PCS,
both within 14 mV (exit criterion (b)); port register offsets -70.9 to +52.9 ps
at SS against -20 to 0 ps fail.

``make pcs-slack`` (exit criterion (a), worst slack at the PCS pins)::

    func   SS    transmit setup    245.5 ps  u_tx.u_output.tx_beat[162]_reg/QN -> u_pcs/tx_beat[162]
    func   SS    transmit hold     263.4 ps  u_tx.u_output.tx_beat[371]_reg/QN -> u_pcs/tx_beat[371]
    func   SS    receive  setup    338.6 ps  u_pcs/rx_beat[26] -> u_rx.u_input.capture_beat[26]_reg/D
    func   SS    receive  hold     120.8 ps  u_pcs/rx_beat[370] -> u_rx.u_input.capture_beat[370]_reg/D
    func   FF    transmit setup    446.4 ps  u_tx.u_output.tx_beat[124]_reg/QN -> u_pcs/tx_beat[124]
    func   FF    transmit hold     139.0 ps  u_tx.u_output.tx_beat[371]_reg/QN -> u_pcs/tx_beat[371]
    func   FF    receive  setup    330.4 ps  u_pcs/rx_beat[36] -> u_rx.u_input.capture_beat[36]_reg/D
    func   FF    receive  hold     270.1 ps  u_pcs/rx_beat[370] -> u_rx.u_input.capture_beat[370]_reg/D

In shift mode no path is timed at the PCS pins: the PCS is held in reset there,
its transmit pins are false paths for that reason, and its receive pins reach
only the functional inputs of scan flip-flops whose scan input the mode selects.
The scan-shift simulation and the X check were not run on this design.

What is still open: everything marked open or failed above. The next run (this
flow with the grid, the port clusters and the forwarded-clock step of commit
89a28f9) has its own record.
