Route 5: shift-mode hold repair on the routed design, to SIGNOFF PASS
=====================================================================

``make signoff`` at commit 560c605 started from route-4's ECO database: every
stage up to the ECO had unchanged inputs, and the new stage 5_4
(``flow/eco_shift.tcl``) ran on 5_3_eco.odb, followed by fill, the final
database, the GDS, the views of each corner, ``signoff run`` and the own
checks. The stage answers route-4's two causes (runs/route-4.rst):

- it times shift mode on the ECO's extraction, with scan_en left free so that
  registers behind clock gates are timed, and repairs hold at both corners with
  the shift-mode margin of 5 ps;
- it hangs any register that sits on an upper link clock net more than 40 um
  from its driver on the nearest leaf buffer.

Its first start held scan_en at 1, saw no hold miss (``RSZ-0033``) and was
stopped; the run below is the second start. Its report::

    Shift-mode hold repair and route on the routed design of cxl_ll: 2557 s
    Shift mode, routed: setup at SS WNS 301.4 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS -0.5 ps, TNS -0.5 ps, 1 endpoints
    Shift mode, routed: hold at SS WNS -1.1 ps, TNS -1.1 ps, 1 endpoints
    Clock pin u_tx.u_packer.t1_beat\[112\]_reg/CLK moved from clknet_6_15__leaf_link_clk (97.8 um away) to clknet_leaf_84_link_clk (6.6 um away)
    Shift-mode hold repair added 12 cells and changed 0; 26 nets lose their wires
    Router markers after the route: 0, antenna violations: 0 nets

    Final: setup at SS WNS 11.1 ps, TNS 0.0 ps, 0 endpoints; hold at FF WNS 3.7 ps, TNS 0.0 ps, 0 endpoints
    Final: hold at SS WNS 5.3 ps, TNS 0.0 ps, 0 endpoints

The incremental route of 26 nets took most of the stage's 43 minutes: the
router's passes cover the whole die.

Sign-off (out folder ``build/signoff/full``)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS cxl_ll: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Class
     - route-4
     - route-5
   * - setup at SS
     - +10.2 ps
     - +11.1 ps
   * - hold, func SS / func FF / shift SS / shift FF
     - +8.6 / -0.5 / -4.8 / -0.5 ps
     - +5.3 / +4.3 / +14.3 / +4.3 ps (met)
   * - port skew of link_clk, SS / TT / FF
     - 38.0 / 32.7 / 31.9 ps
     - 37.6 / 32.0 / 31.3 ps (met)
   * - clock slew at TT
     - 74.9 ps on 1 pin
     - 36.7 ps (met)
   * - slew (320 ps)
     - worst 313.4 ps
     - worst 311.7 ps (met)
   * - static drop
     - 1.58% VDD, 1.56% VSS
     - 1.58% VDD, 1.56% VSS (met)
   * - die area (goal 45,300)
     - 45,270 um2
     - 45,270 um2 (met)
   * - standard-cell area
     - 9,312.3 um2
     - 9,313.2 um2
   * - drop at the PCS pins (``make layout-metrics``, 14 mV)
     - 11.05 / 5.71 mV
     - 11.05 / 5.71 mV (met)
   * - lead of link_clk_out (``make check-clock-out``)
     - 115.8 / 78.7 ps
     - 115.5 / 78.3 ps (met)
   * - port register offsets (``make layout-metrics``, -20 to 0 ps)
     - -42.7 to +28.2 ps at SS
     - -42.2 to +28.7 ps at SS, -34.7 to +25.6 ps at FF (fail)
   * - scan-shift simulation (16 chains), X check, floorplan check
     - pass
     - pass

The own checks ran after the sign-off: the floorplan check, the scan-shift
simulation of all 16 chains and the X check of the final netlist pass,
``check-clock-out`` passes, and ``layout-metrics`` fails only on the port
register offsets, so ``make signoff`` ends with an error. That window is the
project's own target for the port budgets (design plan, section Channel
ports); sign-off's port skew check, within 50 ps of the mean either way,
passes. Three tree structures have been routed for it (runs/route-4.rst), and
it stays open.

Exit criterion (a), ``make pcs-slack``::

    func   SS    transmit setup    174.9 ps  u_tx.u_output.tx_beat[240]_reg/QN -> u_pcs/tx_beat[240]
    func   SS    transmit hold     281.0 ps  u_tx.u_output.tx_beat[496]_reg/QN -> u_pcs/tx_beat[496]
    func   SS    receive  setup    346.7 ps  u_pcs/rx_beat[37] -> u_rx.u_input.capture_beat[37]_reg/D
    func   SS    receive  hold     105.6 ps  u_pcs/rx_beat[46] -> u_rx.u_input.capture_beat[46]_reg/D
    func   FF    transmit setup    421.6 ps  u_tx.u_output.tx_beat[240]_reg/QN -> u_pcs/tx_beat[240]
    func   FF    transmit hold     150.9 ps  u_tx.u_output.tx_beat[319]_reg/QN -> u_pcs/tx_beat[319]
    func   FF    receive  setup    337.9 ps  u_pcs/rx_beat[37] -> u_rx.u_input.capture_beat[37]_reg/D
    func   FF    receive  hold     261.9 ps  u_pcs/rx_beat[284] -> u_rx.u_input.capture_beat[284]_reg/D

Shift mode times no path at the PCS pins (the PCS is held in reset there).

This run was not started from a clean checkout: it reused the build folder's
stages up to the ECO, whose inputs' content was unchanged. A run from an empty
build folder has not been made at this commit.

.. image:: route-5.png
