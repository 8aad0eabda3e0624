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

![Routed cells of signoff-2 without fill: replay SRAMs north-west, queue SRAMs north-east, PCS south](doc/layout.png)

The design is **not signed off**. The last whole sign-off run is signoff-2:
route-2's layout (flow of commit 2b6ced9) finished by the ECO, final and GDS
stages of commit 89a28f9, and judged by `signoff run` (`SIGNOFF FAIL`). Setup,
DRC, LVS, crossings, equivalence and the gate simulation of the final netlist
pass there; hold misses by 3.3 ps on one scan path, port skew by 15.2 ps, two
pins break the slew limit, the drop is 4.06% at a queue register file and the
die is 45,561 um2 against the freeze's 45,300. A new run of the whole flow of
commit 89a28f9 (route-3) was under way when these figures were written; its
record is runs/route-3.rst once it lands.

The RTL changed after the freeze for two reports: the ports now close while
their domain is in reset (gate-level run final/test=scan of signoff-1), and the
replay SRAM write data comes from copies of the beat builder at the lanes
(setup of signoff-1). Both pass the bench (function-3), and signoff-2 passes the
gate simulation and setup.

## Figures

Sign-off figures are `signoff run`'s; the others name the run or script.

| Target | Required | signoff-1 (route-1) | signoff-2 (route-2) |
|---|---|---|---|
| Setup at SS | met | -52.3 ps | +13.7 ps |
| Hold at FF, func / shift | met | -5.2 / -234 ps | -3.3 / -3.3 ps, one scan path |
| Port skew of link_clk | 50 ps | 83.0 ps at SS | 65.2 ps at SS, 53.1 at TT |
| Slew | 320 ps | 43 pins, worst 704 ps | 2 pins, worst 375 ps |
| Static drop, whole block | 2% | 7.63% at the PCS | 4.06% VDD, 3.11% VSS at queue register files |
| Drop at the PCS pins (exit criterion (b), `make layout-metrics`) | 14 mV | 53.4 mV | 7.64 mV VDD, 8.73 mV VSS |
| Slack at the PCS pins, func (exit criterion (a), `make pcs-slack`) | met | not measured | transmit setup +245.5 / hold +263.4 ps at SS, +446.4 / +139.0 at FF; receive setup +338.6 / hold +120.8 at SS, +330.4 / +270.1 at FF |
| Lead of link_clk_out (`make check-clock-out`) | 120 +/- 15 ps SS, 73 +/- 10 FF | not measured | 66.5 / 46.4 ps (fails) |
| Gate simulation of the final netlist | pass | 258 errors | pass |
| Die area (goal) | 45,300 um2 | 45,270 | 45,561 |
| DRC, LVS, routing | clean | clean | clean |
| Bench, coverage | pass, 90% | pass, 100% / 99.4% | pass 12 of 12, 100% lines (function-3) |
| Receive latency to the queue write port | 8 cycles | 7 | 7, asserted in the RTL |

In shift mode no path is timed at the PCS pins: the PCS is held in reset there
and its receive pins reach only scan flip-flops whose scan input is selected.

## What is closed and what is open

Closed: the specification, plan, review table and models; every bench run with
both latency assertions; crossings; the ports closed in reset; setup at SS;
the gate simulation of the final netlist; the ECO stage on the routed database,
which routes again without the wires of an instance that stops it with
DRT-1231 (signoff-2); the drop at the PCS pins (exit criterion (b)); the shift-mode
hold repair; the stated insertion delay for the transaction layers' tree.

Open (signoff/pending lists each with its run):
- Hold: one scan path misses by 3.3 ps at FF (signoff-2).
- Port skew: 65.2 ps at SS in signoff-2. The tree stage now hangs the port
  clusters on early near taps and trims them with delay buffers: 25.8 ps at SS
  after the tree stage (cts-3), not yet judged after routing by sign-off.
- Forwarded clock lead: 66.5 ps at SS in signoff-2, because the tree stage read
  it with both corners loaded. A step that times SS alone now sets it (113.6 ps
  at SS and 71.0 at FF after the tree stage, cts-3).
- Drop at the queue register files (4.06%): the grid now has M7 at 5.4 um and M8
  and M9 at 10.8 um; not yet judged by sign-off.
- Slew on two long nets (signoff-2): a reset synchronizer register in a wide
  port cluster, now split at 30 um, and the `test_mode` select of the clock mux.
- Die area: the floorplan now keeps the freeze outline (place-7; at the global
  route its setup was +21.8 ps and hold +1.8 ps after repair), which has not been
  run to sign-off, so the routed figures above are of the larger die.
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
