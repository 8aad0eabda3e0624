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

![Routed cells of route-4 without fill: replay SRAMs north-west, queue SRAMs north-east, PCS south](doc/layout.png)

The design is **not signed off**. The last whole sign-off run is of route-4: the
flow of commit 1725d0a in the freeze outline (267.84 x 169.02 um), run by `make
signoff` (record runs/route-4.rst; verdict `SIGNOFF FAIL`). Setup, port skew,
slew, the static drop, the die area, DRC, LVS, crossings, equivalence, the gate
simulation, the scan-shift simulation and the forwarded clock's lead pass. Its
failed items are two pending rows that it no longer needs (removed since) and
the comparison with signoff-1's record (renewed since with `--record` on this
layout). Open: hold misses of 0.5 ps (one scan path, func and shift at FF) and
4.8 ps (one scan input, shift at SS); one register clock pin at 74.9 ps of
clock slew at TT against 60; and the port register offsets of the own metric.
The flow has since gained a shift-mode hold repair and route on the routed
design (stage 5_4), which also re-hangs that register; its run, route-5, had
not landed when these figures were written.

The RTL changed after the freeze for two reports: the ports now close while
their domain is in reset (gate-level run final/test=scan of signoff-1), and the
replay SRAM write data comes from copies of the beat builder at the lanes
(setup of signoff-1). Both pass the bench (function-3), and the gate simulation
and setup pass on the routed designs since.

## Figures

Sign-off figures are `signoff run`'s; the others name the script.

| Target | Required | signoff-1 (route-1) | route-3 | route-4 |
|---|---|---|---|---|
| Setup at SS | met | -52.3 ps | +8.3 ps | +10.2 ps |
| Hold, func SS / func FF / shift SS / shift FF | met | -5.2 ps (FF), -234 ps (shift) | -5.6 / -1.4 / met / -0.7 ps | +8.6 / -0.5 / -4.8 / -0.5 ps |
| Port skew of link_clk, SS | 50 ps | 83.0 ps | 41.8 ps | 38.0 ps |
| Clock slew at TT | 60 ps | 114 ps, 3 pins | 60.3 ps, 3 pins | 74.9 ps, 1 pin |
| Slew | 320 ps | 43 pins, worst 704 ps | 21 pins, worst 333 ps | met, worst 313.4 ps |
| Static drop, whole block | 2% | 7.63% | 1.68% | 1.58% VDD, 1.56% VSS |
| Drop at the PCS pins, exit criterion (b) (`make layout-metrics`) | 14 mV | 53.4 mV | 11.09 / 5.86 mV | 11.05 / 5.71 mV |
| Slack at the PCS pins, func, exit criterion (a) (`make pcs-slack`) | met | not measured | worst +98.3 ps | transmit +175.0 / +280.9 ps at SS (setup / hold), +421.8 / +150.8 at FF; receive +346.6 / +104.4 at SS, +337.8 / +260.7 at FF |
| Lead of link_clk_out (`make check-clock-out`) | 120 +/- 15 ps SS, 73 +/- 10 FF | not measured | 130.3 / 87.2 ps | 115.8 / 78.7 ps |
| Port register offsets (`make layout-metrics`) | -20 to 0 ps | not measured | -47.3 to +25.4 ps | -42.7 to +28.2 ps (SS) |
| Gate simulation, scan-shift simulation | pass | 258 errors | pass / pass | pass / pass |
| Die area (goal) | 45,300 um2 | 45,270 | 45,561 | 45,270 |
| DRC, LVS, routing | clean | clean | clean | clean |
| Bench, coverage | pass, 90% | pass, 100% / 99.4% | pass 12 of 12, 100% lines (function-3) | pass (route-4's run) |
| Receive latency to the queue write port | 8 cycles | 7 | 7, asserted in the RTL | 7, asserted in the RTL |

In shift mode no path is timed at the PCS pins: the PCS is held in reset there
and its receive pins reach only flip-flops whose scan input the mode selects.

## What is closed and what is open

Closed (route-4): setup at SS; port skew; slew and capacitance; the static drop
and the drop at the PCS pins (exit criterion (b)); the die area of the freeze
outline; the forwarded clock's lead at SS and FF; the gate simulation and the
scan-shift simulation of the final netlist; DRC, LVS and routing; crossings;
the ECO stage on the routed database (clean at its first attempt in route-4).
Also the specification, plan, review table and models, and every bench run
with both latency assertions.

Open (signoff/pending lists the own metric; the sign-off items have no pending
row, since route-5 is expected to close them):
- Hold: 0.5 ps on one scan path at FF (func and shift) and 4.8 ps on one scan
  input in shift mode at SS (route-4). Both endpoints sit behind clock gates,
  which the shift-mode repairs did not time while scan_en was held at 1; the
  stage 5_4 leaves it free.
- Clock slew: 74.9 ps at TT on u_tx.u_packer.t1_beat[112]_reg, hung on an upper
  tree net 98 um from its buffer (route-4); stage 5_4 re-hangs it.
- Port register offsets of the own metric: -42.7 to +28.2 ps at SS and -35.4 to
  +25.0 ps at FF against -20 to 0 ps (route-4), after three tree structures.
- The shift-mode hold repairs of the tree stage and the global route still hold
  scan_en at 1, so registers behind clock gates are left to stage 5_4.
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
| `make gds views` | fill, the final database, the GDS and the hand-off views |
| `make signoff` | the whole flow, `signoff run` and the own checks of the final design |
| `make check-floorplan` | holds the stitched design to the floorplan and scan targets |
| `make scan-shift-sim`, `make xcheck`, `make layout-metrics`, `make check-clock-out` | the own checks; each has a `-bad` target that shows it failing |
| `make pcs-slack` | worst setup and hold slack at the PCS pins in both modes at SS and FF, from a sign-off run's parasitics (a figure) |
| `make layout-picture` | draws the routed design's cells, without fill and power grid, into `build/cxl_ll/reports/6_final_cells.png` |
| `make model` | runs both Murphi models (outside CI) |

Make `build/` a link to a folder under `/var/cache` before the first build.
