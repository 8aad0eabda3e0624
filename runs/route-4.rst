Route 4: the freeze outline through sign-off
============================================

The flow of commit 1725d0a ran with ``make signoff`` from the tree stage on
(synthesis, floorplan, scan and placement were those of place-7, whose inputs
had not changed; FLOW_THREADS 6, 12 for the detailed and ECO routes). The die is
the freeze outline, 267.84 x 169.02 um. The changes against route-3, each from a
route-3 report:

- port clusters of more than 10 registers get an ICGx5 instead of an ICGx3
  (route-3: 60.3 ps of clock slew at TT under an ICGx3 with 16 registers);
- the ``test_mode`` port buffer is a BUFx6f (route-3: 331 ps at the link clock
  mux select), and repair keeps 10% slew and capacitance margin before the tree,
  at the global route and in the ECO (route-3: 31 pins up to 13 ps over 320 ps);
- the tree stage aims the forwarded clock at 100 ps of lead at SS, since routing
  added about 16 ps at each corner (route-3: 130.3 / 87.2 ps);
- the ECO repairs hold with 8 ps of margin instead of 4 (route-3: 5.6 ps at SS,
  1.4 ps at FF and 0.7 ps in shift mode left), and the ECO and final summaries
  give hold at SS too.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-3
     - route-4
   * - tree stage, after repair (SS setup / FF hold)
     - +1.4 / +6.7 ps, 5,505 hold buffers
     - -49.9 ps (6 endpoints) / +8.3 ps, 5,542 hold buffers
   * - port skew after the tree stage, SS / FF (both corners loaded)
     - 25.8 / 20.4 ps
     - 22.8 / 21.2 ps; port group -22.8 to +5.4 ps from the mean at SS
   * - lead of link_clk_out after the tree stage, SS alone / FF alone
     - 113.6 / 71.0 ps
     - 103.3 / 66.2 ps (one delay buffer)
   * - shift-mode hold, tree stage
     - -150.4 ps, 374 buffers
     - -153.6 ps, repaired to +6.3 ps
   * - global route
     - 0 overflow; -56.1 to -1.2 ps setup, hold -10.9 to +3.3 ps
     - 0 overflow, 658 s; -54.1 to +19.7 ps setup, hold -26.5 to -1.5 ps (2 endpoints)
   * - detailed route
     - 0 markers, 4,734 s
     - 0 markers, 0 antenna nets, 4,063 s
   * - routed, extracted (SS setup / FF hold)
     - -3.4 ps on 1 / -24.0 ps on 371 endpoints
     - -5.7 ps on 2 / -25.3 ps on 676 endpoints
   * - ECO repair
     - 901 cells, 1,764 nets
     - 2,281 cells (2,250 hold buffers, 31 slew buffers), 4,443 nets
   * - ECO route
     - third attempt (two DRT-1231 stops)
     - first attempt, 0 markers, 2,888 s
   * - after the ECO, extracted (SS setup / FF hold / SS hold)
     - +8.3 / -1.2 ps / not reported
     - +10.2 / -0.5 ps (1 endpoint) / +5.8 ps

Sign-off (out folder ``build/signoff/full``)::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row cxl_ll:electrical: remove the row
    OPEN  slack        38 of 42 items passed
            fail hold/func/FF: -0.000525 ns (at least 0), u_rx.u_cache_queue.sram_write_data[203]_reg/QN to u_rx.u_correct.corrected_tail[187]_reg/SI; 1 of 26251 endpoints miss
            fail hold/shift/SS: -0.004784 ns (at least 0), scan_in[15] to u_tx.u_io_ingress.second_data[1]_reg/SI; 1 of 24596 endpoints miss
            fail hold/shift/TT: -0.000407 ns (at least 0), scan_in[15] to u_tx.u_io_ingress.second_data[1]_reg/SI; 1 of 24596 endpoints miss
            fail hold/shift/FF: -0.000525 ns (at least 0), u_rx.u_cache_queue.sram_write_data[203]_reg/QN to u_rx.u_correct.corrected_tail[187]_reg/SI; 1 of 24596 endpoints miss
    OPEN  clocks       11 of 13 items passed
            fail slew/func/TT: 74.908 ps (at most 60), u_tx.u_packer.t1_beat[112]_reg/CLK; 1 of 11859 pins over
    FAIL  goals        3 of 4 items passed
            fail pending/die_area_um2: nothing fails under the pending row cxl_ll:goals:die_area_um2: remove the row
    FAIL  record       16 of 21 items passed
    SIGNOFF FAIL cxl_ll (not signed off): 24 passed; failed: electrical, goals, record; open: slack, clocks

.. list-table::
   :header-rows: 1

   * - Class
     - route-3
     - route-4
   * - setup at SS
     - +8.3 ps
     - +10.2 ps
   * - hold, func SS / func FF / shift SS / shift FF
     - -5.6 / -1.4 / met / -0.7 ps
     - +8.6 / -0.5 / -4.8 / -0.5 ps (one endpoint each)
   * - port skew of link_clk, SS / TT / FF
     - 41.8 / 32.8 / 30.6 ps
     - 38.0 / 32.7 / 31.9 ps (met)
   * - clock slew at TT
     - 60.3 ps on 3 pins
     - 74.9 ps on 1 pin (a register on an upper tree net, 90 um from its buffer)
   * - slew (320 ps)
     - 10 pins at SS, 21 at FF, worst 333 ps
     - met, worst 313.4 ps (the link clock mux select)
   * - static drop
     - 1.68%
     - 1.58% VDD, 1.56% VSS (met)
   * - drop at the PCS pins (``make layout-metrics``, 14 mV)
     - 11.09 / 5.86 mV
     - 11.05 / 5.71 mV (met)
   * - lead of link_clk_out (``make check-clock-out``)
     - 130.3 / 87.2 ps (FF fails)
     - 115.8 / 78.7 ps (met, 120 +/- 15 and 73 +/- 10)
   * - port register offsets (``make layout-metrics``, -20 to 0 ps)
     - -47.3 to +25.4 ps at SS
     - -42.7 to +28.2 ps at SS, -35.4 to +25.0 ps at FF (fail)
   * - die area (goal 45,300)
     - 45,561 um2
     - 45,270 um2 (met)
   * - gate simulation, DRC, LVS, routing, crossings, equivalence, IR
     - pass
     - pass
   * - scan-shift simulation (16 chains), X check, floorplan check
     - pass
     - pass

The ``electrical`` and ``goals`` failures are pending rows that the run no longer
needs; they are removed. ``record`` compares with signoff-1's figures; a
``signoff run --record`` on this layout renewed runs/signoff.csv.

Causes of the misses:

- The hold misses are shift-mode paths, a scan input and one scan path, which
  the ECO does not time: it repairs with the flow constraints, in which link_clk
  comes from the PCS and scan_clk drives nothing. Fix: a shift-mode hold repair
  and incremental route on the routed design after the ECO (stage 5_4,
  ``flow/eco_shift.tcl``), which route-5 runs. Both missing endpoints sit behind
  clock gates, and an ICG whose SE is held at 1 passes no edge in OpenSTA, so the
  stage leaves scan_en free as the flow constraints do; its first start, with
  scan_en held, found no hold miss and was stopped. The shift-mode repairs of the
  tree stage and the global route hold scan_en too, and have the same blind spot.
- The clock slew pin: u_tx.u_packer.t1_beat[112]_reg hangs straight on
  clknet_6_15 (five pins), 90 um from its BUFx12, already in the detailed route.
  Fix: the same stage hangs any register that sits on an upper link clock net
  more than 40 um from its driver on the nearest leaf buffer.
- The port register offsets: the tree stage left the port group within -22.8 to
  +5.4 ps of the mean at SS, and routing spread it to -42.7 to +28.2 ps. Three
  structures have been routed: no port tree of its own (route-1, 83.0 ps of port
  skew), a gate copy for each cluster re-hung on the nearest tap (route-2, -70.9
  to +52.9 ps), and clusters on early taps trimmed with delay buffers (route-3
  and route-4). Each came closer; none holds the 20 ps one-sided window after
  routing, since routing moves single registers of a cluster by up to 30 ps.

Exit criterion (a), ``make pcs-slack``::

    func   SS    transmit setup    175.0 ps  u_tx.u_output.tx_beat[240]_reg/QN -> u_pcs/tx_beat[240]
    func   SS    transmit hold     280.9 ps  u_tx.u_output.tx_beat[496]_reg/QN -> u_pcs/tx_beat[496]
    func   SS    receive  setup    346.6 ps  u_pcs/rx_beat[37] -> u_rx.u_input.capture_beat[37]_reg/D
    func   SS    receive  hold     104.4 ps  u_pcs/rx_beat[46] -> u_rx.u_input.capture_beat[46]_reg/D
    func   FF    transmit setup    421.8 ps  u_tx.u_output.tx_beat[240]_reg/QN -> u_pcs/tx_beat[240]
    func   FF    transmit hold     150.8 ps  u_tx.u_output.tx_beat[319]_reg/QN -> u_pcs/tx_beat[319]
    func   FF    receive  setup    337.8 ps  u_pcs/rx_beat[37] -> u_rx.u_input.capture_beat[37]_reg/D
    func   FF    receive  hold     260.7 ps  u_pcs/rx_beat[284] -> u_rx.u_input.capture_beat[284]_reg/D

Shift mode times no path at the PCS pins (the PCS is held in reset there).

.. image:: route-4.png
