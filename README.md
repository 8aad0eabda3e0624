# Palitana-LL

Palitana-LL (`cxl_ll`) is the CXL 256-byte-flit link layer and ARB/MUX of the
x8 port of an accelerator port controller, implemented flat in ASAP7 at
1.0 GHz. It sits between the PCS hard macro on its south edge and the
transaction layers on its north edge. On transmit it arbitrates between CXL.io
and CXL.cache/mem, packs messages into flits with CRC-64 and a three-way
interleaved Reed-Solomon FEC, keeps every payload flit in a 128-flit replay
buffer and sends 512-bit beats to the PCS. On receive it corrects each flit,
checks its CRC, acknowledges it and places good messages in credited queues.
The block holds about 49,400 standard cells, 18 SRAMs (eight
`fakeram_256x128` for replay, ten `fakeregfile_128x64` for the receive queues)
and the PCS macro.

![Routed cells of route-6 without fill: replay SRAMs north-west, queue SRAMs north-east, PCS south](doc/layout.png)

`signoff run` gives **SIGNOFF PASS** for route-6, a `make signoff` of commit
1213288 from an empty build folder, in the freeze outline (267.84 x 169.02 um,
45,270 um2), record runs/route-6.rst. Every sign-off check passes: setup, hold
in both modes at SS, TT and FF, port skew, clock slew, slew, the static drop,
the die area, DRC, LVS, crossings, equivalence, the bench, coverage, mutants,
the gate simulation and the record. The flow repeats exactly: every figure
equals route-5's. Of the own checks, the floorplan check, the scan-shift
simulation, the X check, the forwarded clock's lead and the drop at the PCS
pins pass; the port register offsets of `make layout-metrics` fail (-42.2 to
+28.7 ps at SS against -20 to 0 ps), so `make signoff` ends with an error and
the design is not signed off in full. The hand-off views and their two checks
(`make check-models`, `make check-top`) are of commit f59113e, built and
passed on route-6's final database.

The RTL changed after the freeze for two reports: the ports now close while
their domain is in reset (gate-level run final/test=scan of signoff-1), and the
replay SRAM write data comes from copies of the beat builder at the lanes
(setup of signoff-1). Both pass the bench (function-3), and the gate simulation
and setup pass on the routed designs since.

## Figures

Sign-off figures are `signoff run`'s; the others name the script.

| Target | Required | signoff-1 (route-1) | route-4 | route-5 and route-6 |
|---|---|---|---|---|
| Setup at SS | met | -52.3 ps | +10.2 ps | +11.1 ps |
| Hold, func SS / func FF / shift SS / shift FF | met | -5.2 ps (FF), -234 ps (shift) | +8.6 / -0.5 / -4.8 / -0.5 ps | +5.3 / +4.3 / +14.3 / +4.3 ps |
| Port skew of link_clk, SS | 50 ps | 83.0 ps | 38.0 ps | 37.6 ps |
| Clock slew at TT | 60 ps | 114 ps, 3 pins | 74.9 ps, 1 pin | 36.7 ps |
| Slew | 320 ps | 43 pins, worst 704 ps | met, worst 313.4 ps | met, worst 311.7 ps |
| Static drop, whole block | 2% | 7.63% | 1.58% VDD, 1.56% VSS | 1.58% VDD, 1.56% VSS |
| Drop at the PCS pins, exit criterion (b) (`make layout-metrics`) | 14 mV | 53.4 mV | 11.05 / 5.71 mV | 11.05 / 5.71 mV |
| Slack at the PCS pins, func, exit criterion (a) (`make pcs-slack`) | met | not measured | worst +104.4 ps | transmit +174.9 / +281.0 ps at SS (setup / hold), +421.6 / +150.9 at FF; receive +346.7 / +105.6 at SS, +337.9 / +261.9 at FF |
| Lead of link_clk_out (`make check-clock-out`) | 120 +/- 15 ps SS, 73 +/- 10 FF | not measured | 115.8 / 78.7 ps | 115.5 / 78.3 ps |
| Port register offsets (`make layout-metrics`) | -20 to 0 ps | not measured | -42.7 to +28.2 ps (SS) | -42.2 to +28.7 ps (SS), -34.7 to +25.6 (FF) |
| Gate simulation, scan-shift simulation | pass | 258 errors | pass / pass | pass / pass |
| Die area (goal) | 45,300 um2 | 45,270 | 45,270 | 45,270 |
| DRC, LVS, routing | clean | clean | clean | clean |
| Bench, coverage, mutants | pass, 90% | pass, 100% / 99.4% | pass | pass |
| Receive latency to the queue write port | 8 cycles | 7 | 7, asserted in the RTL | 7, asserted in the RTL |
| Timing models against the block's own timing (`make check-models`) | within 3 ps | not measured | not measured | 0.27 / 0.21 / 0.13 ps at SS / TT / FF (route-6) |
| Abstract placed and routed at a top, channel hold (`make check-top`) | met | not measured | not measured | pass, +13.6 / +8.8 ps at SS / FF (route-6) |

In shift mode no path is timed at the PCS pins: the PCS is held in reset there
and its receive pins reach only flip-flops whose scan input the mode selects.

## Exit criteria

| Criterion | Figure | Run |
|---|---|---|
| (a) Interface timing at the PCS pins, both modes at SS and FF, on the team's PCS views | met in func: worst +105.6 ps (receive hold at SS); shift mode times no path there | route-6, `make pcs-slack` |
| (b) Static drop at the PCS power pins with the PCS at 90 mA | 11.05 mV VDD, 5.71 mV VSS (limit 14 mV), 90.4 / 90.3 mA drawn | route-6, `make layout-metrics` |
| (c) The flat block signs off | SIGNOFF PASS (28 passed); the own port register offsets fail | route-6, `make signoff` |

## Hand-off

`make views` writes the abstract `cxl_ll.lef`, the netlist `cxl_ll.v`, the SDC
of each mode as applied, late and early Liberty models and SPEF at SS, TT and FF,
and the PCS views into `build/cxl_ll/views`; the GDS is
`build/cxl_ll/6_final.gds`. doc/integration.rst is the guide for the top-level
owner: pin map, clocks and the insertion delay of the transaction layers' tree,
timing models, budgets, resets, test mode, power and the PCS.

## What is closed and what is open

Closed (route-6, SIGNOFF PASS, from an empty build folder): setup; hold in func
and shift mode at every corner; port skew; clock slew; slew and capacitance; the
static drop and the drop at the PCS pins (exit criterion (b)); the slack at the
PCS pins (exit criterion (a)); the die area of the freeze outline; the
forwarded clock's lead at SS and FF; the gate simulation, the scan-shift
simulation and the X check of the final netlist; DRC, LVS and routing;
crossings; the record. The flow ends with two scripted stages on the routed
database: the ECO (timing repair on the extracted wires and incremental route)
and the shift-mode hold repair (stage 5_4). The hand-off views carry timing
arcs of every channel and ring port against `link_clk_out` and `ring_clk`, and
the abstract places, connects, routes and times at a top (`make check-models`,
`make check-top`, route-6). Also the specification, plan, review table, models
and integration notes, and every bench run with both latency assertions.

Open (signoff/pending lists the own metric):
- Port register offsets of the own metric: -42.2 to +28.7 ps at SS and -34.7 to
  +25.6 ps at FF against -20 to 0 ps (route-6), after three routed tree
  structures (runs/route-4.rst). The registers of a cluster lie within 5.4 ps
  of each other; the spread is that of the 141 cluster drivers after routing
  (runs/route-6.rst). `make signoff` ends with this error.
- Release 1.0 is not marked: no `make signoff` has been run from an empty build
  folder at a commit that holds the new views and their checks. Route-6 ran the
  flow of commit 1213288, and the views of f59113e were built on its final
  database.
- At the top, channel hold is +13.6 ps at SS and +8.8 ps at FF with the tree
  at its stated insertion delay, and -1.4 / -1.2 ps with the tree at the late
  end of its tolerance: the top's hold repair ran on estimated wires.
- The shift-mode hold repairs of the tree stage and the global route hold
  scan_en at 1, so registers behind clock gates are left to stage 5_4.
- The incremental routes of the ECO and of stage 5_4 pass over the whole die
  (43 minutes for 26 nets).
- The PCS TT and FF receive figures (300 and 260 ps) are derived from the SS
  one (350 ps), not given by the SerDes team.
- The timing models leave `link_rst_n` and `ring_rst_n` without arcs, and their
  input constraints hold for an ideal input transition.
- Repeated code: flow/eco.tcl and flow/eco_shift.tcl share the cell snapshot,
  the legalization of new cells and the wire drop (about 30 lines), and
  flow/cts.tcl and flow/clock_out_trim.tcl share the tap list. A shared file
  would change the inputs of every stage, so it waits for the next full run.

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3 and GNU make. `make model` also needs the Debian package
`rumur`, which it installs.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: lock, design, bench, coverage and mutants beside the model tests, placement, scan stitching, the floorplan and chain check and the early sign-off run |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid and placement into `build/cxl_ll/` |
| `make scan` | stitches the scan chains on the placed database |
| `make route` | clock trees, global route, repair on the global route and detailed route |
| `make eco eco-shift` | timing repair and incremental route on the routed design, then shift-mode hold repair and route |
| `make gds views` | fill, the final database, the GDS and the hand-off views |
| `make signoff` | the whole flow, `signoff run` and the own checks of the final design |
| `make check-floorplan` | holds the stitched design to the floorplan and scan targets |
| `make scan-shift-sim`, `make xcheck`, `make layout-metrics`, `make check-clock-out`, `make check-models`, `make check-top` | the own checks; each has a `-bad` target that shows it failing |
| `make pcs-slack` | worst setup and hold slack at the PCS pins in both modes at SS and FF, from a sign-off run's parasitics (a figure) |
| `make layout-picture` | draws the routed design's cells, without fill and power grid, into `build/cxl_ll/reports/6_final_cells.png` |
| `make model` | runs both Murphi models (outside CI) |

Make `build/` a link to a folder under `/var/cache` before the first build.
