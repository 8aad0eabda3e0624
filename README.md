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

![Routed cells of route-3 without fill: replay SRAMs north-west, queue SRAMs north-east, PCS south](doc/layout.png)

The design is **not signed off**. The last whole sign-off run is of route-3: the
whole flow of commit 89a28f9 run by `make signoff` (its record is runs/route-3.rst;
the verdict is `SIGNOFF FAIL`, whose only failed items are the `ir` row that was
still pending and the comparison with signoff-1's record). Setup, port skew, the
static drop, DRC, LVS, crossings, equivalence, the gate simulation and the
scan-shift simulation pass. Hold misses by 0.7 to 5.6 ps on six endpoints, three
clock pins are 0.3 ps over the clock slew limit, 10 to 21 pins are up to 13 ps
over the slew limit, the forwarded clock leads by 87.2 ps at FF against 73 +/- 10,
and the die is 45,561 um2 against the freeze's 45,300. Since then the flow keeps
the freeze outline (commit 47b497d); that outline has been run to the global
route's repair only (place-7), so `make signoff` at the newest commit will not
give the figures below until its run lands.

The RTL changed after the freeze for two reports: the ports now close while
their domain is in reset (gate-level run final/test=scan of signoff-1), and the
replay SRAM write data comes from copies of the beat builder at the lanes
(setup of signoff-1). Both pass the bench (function-3), and the gate simulation
and setup pass on the routed designs since.

## Figures

Sign-off figures are `signoff run`'s; the others name the script.

| Target | Required | signoff-1 (route-1) | signoff-2 (route-2) | route-3 |
|---|---|---|---|---|
| Setup at SS | met | -52.3 ps | +13.7 ps | +8.3 ps |
| Hold, func SS / func FF / shift FF | met | -5.2 ps (FF), -234 ps (shift) | met / -3.3 / -3.3 ps | -5.6 / -1.4 / -0.7 ps |
| Port skew of link_clk, SS | 50 ps | 83.0 ps | 65.2 ps | 41.8 ps |
| Clock slew at TT | 60 ps | 114 ps, 3 pins | met | 60.3 ps, 3 pins |
| Slew | 320 ps | 43 pins, worst 704 ps | 2 pins, worst 375 ps | 21 pins, worst 333 ps |
| Static drop, whole block | 2% | 7.63% | 4.06% | 1.68% (11.8 mV) |
| Drop at the PCS pins, exit criterion (b) (`make layout-metrics`) | 14 mV | 53.4 mV | 7.64 / 8.73 mV | 11.09 / 5.86 mV |
| Slack at the PCS pins, func, exit criterion (a) (`make pcs-slack`) | met | not measured | worst +120.8 ps | transmit +242.4 / +276.4 ps at SS (setup / hold), +445.6 / +146.9 at FF; receive +351.2 / +98.3 at SS, +340.5 / +252.8 at FF |
| Lead of link_clk_out (`make check-clock-out`) | 120 +/- 15 ps SS, 73 +/- 10 FF | not measured | 66.5 / 46.4 ps | 130.3 / 87.2 ps |
| Gate simulation, scan-shift simulation | pass | 258 errors | pass / not run | pass / pass |
| Die area (goal) | 45,300 um2 | 45,270 | 45,561 | 45,561 |
| DRC, LVS, routing | clean | clean | clean | clean |
| Bench, coverage | pass, 90% | pass, 100% / 99.4% | pass | pass 12 of 12, 100% lines (function-3) |
| Receive latency to the queue write port | 8 cycles | 7 | 7 | 7, asserted in the RTL |

In shift mode no path is timed at the PCS pins: the PCS is held in reset there
and its receive pins reach only flip-flops whose scan input the mode selects.

## What is closed and what is open

Closed (route-3): setup at SS; port skew; the static drop and the drop at the
PCS pins (exit criterion (b)); the gate simulation and the scan-shift simulation
of the final netlist; DRC, LVS and routing; crossings; the ECO stage on the
routed database, which routes again without the wires of an instance that stops
it with DRT-1231; the forwarded clock's lead at SS. Also the specification, plan,
review table and models, and every bench run with both latency assertions.

Open (signoff/pending lists each with its run):
- Hold: 0.7 to 5.6 ps on two channel inputs and one scan path (route-3).
- Clock slew: 60.3 ps at TT on three port register clock pins below a port
  cluster gate (route-3).
- Slew: 10 pins at SS and 21 at FF, up to 333 ps, among them the `test_mode`
  select of the link clock mux (route-3).
- Forwarded clock: 87.2 ps at FF against 73 +/- 10 ps (route-3).
- Port register offsets of the own metric: -47.3 to +25.4 ps at SS against -20
  to 0 ps (route-3).
- Die area: the freeze outline is in the flow but not yet routed (place-7).
- Each DRT-1231 stop of the ECO route costs a fresh attempt (two in route-3).
- runs/signoff.csv still holds signoff-1's figures, so `record` fails; it is
  re-recorded with the final run.
- The PCS TT and FF receive figures are assumed from the SS one.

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
| `make gds views` | fill, the final database, the GDS and the hand-off views |
| `make signoff` | the whole flow, `signoff run` and the own checks of the final design |
| `make check-floorplan` | holds the stitched design to the floorplan and scan targets |
| `make scan-shift-sim`, `make xcheck`, `make layout-metrics`, `make check-clock-out` | the own checks; each has a `-bad` target that shows it failing |
| `make pcs-slack` | worst setup and hold slack at the PCS pins in both modes at SS and FF, from a sign-off run's parasitics (a figure) |
| `make layout-picture` | draws the routed design's cells, without fill and power grid, into `build/cxl_ll/reports/6_final_cells.png` |
| `make model` | runs both Murphi models (outside CI) |

Make `build/` a link to a folder under `/var/cache` before the first build.
