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

![Routed cells of route-5 without fill: replay SRAMs north-west, queue SRAMs north-east, PCS south](doc/layout.png)

`signoff run` gives **SIGNOFF PASS** for route-5: `make signoff` at commit
560c605, in the freeze outline (267.84 x 169.02 um, 45,270 um2), record
runs/route-5.rst. Every sign-off check passes: setup, hold in both modes at SS,
TT and FF, port skew, clock slew, slew, the static drop, the die area, DRC, LVS,
crossings, equivalence, the bench, coverage, mutants, the gate simulation and
the record. Of the own checks, the floorplan check, the scan-shift simulation,
the X check, the forwarded clock's lead and the drop at the PCS pins pass; the
port register offsets of `make layout-metrics` fail (-42.2 to +28.7 ps at SS
against -20 to 0 ps), so `make signoff` still ends with an error. Route-5 took
the stages up to the ECO from route-4's build folder, whose inputs were
unchanged; no run from an empty build folder has been made at this commit.

The RTL changed after the freeze for two reports: the ports now close while
their domain is in reset (gate-level run final/test=scan of signoff-1), and the
replay SRAM write data comes from copies of the beat builder at the lanes
(setup of signoff-1). Both pass the bench (function-3), and the gate simulation
and setup pass on the routed designs since.

## Figures

Sign-off figures are `signoff run`'s; the others name the script.

| Target | Required | signoff-1 (route-1) | route-4 | route-5 |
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

In shift mode no path is timed at the PCS pins: the PCS is held in reset there
and its receive pins reach only flip-flops whose scan input the mode selects.

## What is closed and what is open

Closed (route-5, SIGNOFF PASS): setup; hold in func and shift mode at every
corner; port skew; clock slew; slew and capacitance; the static drop and the
drop at the PCS pins (exit criterion (b)); the slack at the PCS pins (exit
criterion (a)); the die area of the freeze outline; the forwarded clock's lead
at SS and FF; the gate simulation, the scan-shift simulation and the X check of
the final netlist; DRC, LVS and routing; crossings; the record. The flow ends
with two scripted stages on the routed database: the ECO (timing repair on the
extracted wires and incremental route) and the shift-mode hold repair (stage
5_4). Also the specification, plan, review table and models, and every bench
run with both latency assertions.

Open (signoff/pending lists the own metric):
- Port register offsets of the own metric: -42.2 to +28.7 ps at SS and -34.7 to
  +25.6 ps at FF against -20 to 0 ps (route-5), after three routed tree
  structures (runs/route-4.rst). `make signoff` ends with this error.
- No `make signoff` from an empty build folder has been run at the final
  commit: route-5 reused route-4's stages up to the ECO.
- The shift-mode hold repairs of the tree stage and the global route hold
  scan_en at 1, so registers behind clock gates are left to stage 5_4.
- The incremental routes of the ECO and of stage 5_4 pass over the whole die
  (43 minutes for 26 nets in route-5).
- The PCS TT and FF receive figures are assumed from the SS one.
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
| `make scan-shift-sim`, `make xcheck`, `make layout-metrics`, `make check-clock-out` | the own checks; each has a `-bad` target that shows it failing |
| `make pcs-slack` | worst setup and hold slack at the PCS pins in both modes at SS and FF, from a sign-off run's parasitics (a figure) |
| `make layout-picture` | draws the routed design's cells, without fill and power grid, into `build/cxl_ll/reports/6_final_cells.png` |
| `make model` | runs both Murphi models (outside CI) |

Make `build/` a link to a folder under `/var/cache` before the first build.
