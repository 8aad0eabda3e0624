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

![Placed layout: replay SRAMs north-west, queue SRAMs north-east, PCS south](doc/layout.png)

The design is **not signed off**. The flow runs from synthesis through scan
stitching, clock trees, global route and timing repair; detailed routing, the
GDS and the whole sign-off run have not finished yet, as the table shows.

## Targets and results

Figures are from the runs in `runs/`: bench-3 on commit 917ddce, place-5 on
commit 08c2af7 with the scan stage of 8ed7942, and route-1 (clock trees, global
route and repair) with the stages of b2e86e5.

| Target | Required | Measured | Run |
|---|---|---|---|
| Link clock | 1.0 GHz at SS | setup WNS -0.6 ps (1 endpoint) at SS after repair on the global route (estimate from global-route wires); +23.3 ps at placement | route-1, place-5 |
| Hold at FF | met | -18.5 ps (3 endpoints) after repair on the global route, 6,397 hold buffers | route-1 |
| Cells | about 50,000 | 46,238 after synthesis, 52,077 placed with taps | place-5 |
| SRAMs | 18 | 18 | place-5 |
| Outline | about 1.6:1, 56% utilization | 267.84 x 169.02 um die (45,270 um2), core 263.52 x 164.70 um, 56.0% at floorplan | place-5 |
| SLVT share | at most 35% of cells | 2.8% | place-5 |
| Transmit line rate | 100% | 100% | bench-3 (workload) |
| Receive line rate | 100% | 100% | bench-3 (workload) |
| Transmit latency | at most 6 cycles, grant to last beat | 6 cycles, asserted in every run | bench-3 |
| Receive latency | at most 8 cycles to a queue write port | 7 cycles (11 to the port less a 4-cycle egress), asserted in every run | bench-3 |
| Coverage | 90% of lines and branches | 100% and 99.4% | bench-3 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | bench-3 |
| Clock skew at port registers | 5% of the period | 55.1 ps at SS, 38.3 ps at FF | route-1 |
| Scan chains | 16, stitched by location | 16 chains of 740 or 741 flip-flops; shift simulation passes on the stitched netlist | place-5 |
| Static IR drop | at most 2% per rail | not measured yet | open |
| Routing layers | signals M2 to M7, none over the PCS | global route closed over the PCS on M2 to M7, no overflow | route-1 |

## What is closed and what is open

Closed:
- The interface specification (`doc/interface.rst`), the plan (`doc/plan.rst`),
  the review table (`doc/design_review.rst`) and the models (`doc/models.rst`).
- Full-size RTL of every unit, with REPLAY_FLITS = 128, including the restart
  hold of the link control.
- Both Murphi models pass (`make model`), and the Python reference model passes
  its tests.
- Every bench run passes, with both latency assertions, and coverage and mutants
  meet their bars (bench-3). They run in CI.
- Synthesis, floorplan, power grid, placement and scan stitching of the full
  design; the floorplan and chain check and the early sign-off run pass.
- Own checks, each seen to fail on a bad input: the scan shift simulation, the
  four-state reset simulation (RTL and synthesized netlist pass) and the layout
  metrics (utilization and SLVT share pass on the placed design).

Open:
- Detailed routing of route-1 left 24,118 violations after its first
  iteration, mostly on M2, and had not finished. The GDS, the hand-off views and
  the whole sign-off run (`make signoff`) therefore have no result yet, and
  `signoff/pending` lists every check of a whole run.
- The port registers of the link clock are 55.1 ps from the mean at SS, above
  the 50 ps that sign-off allows.
- Hold repair added 6,397 buffers, about three times what the SRAM clock lead
  was meant to leave, and where they sit has not been read.
- The restart hold has no bench case yet: with the hold set to 0, every run
  still passes.
- The receive check subtracts a 4-cycle egress allowance from the port latency,
  because the bench cannot see the queue write port.
- The receive FEC decode (about 5,200 cells against 5,000) and the receive
  input and delay line (4,675 against 4,500) are over their unit budgets, by
  the unit syntheses of the receive path.
- The PCS views give the latest receive data at 350 ps at SS, 300 ps at TT and
  260 ps at FF. Only the 350 ps figure is given by the macro's description, so
  the other two need the SerDes team's confirmation. The earliest change is
  modelled as 0 ps by an early derate of 0 on `u_pcs`, because OpenSTA ignores a
  second Liberty arc.
- `link_clk_out` must lead the mean register arrival by the transaction layers'
  tree insertion delay, which the top-level owner has not stated yet. It leads
  by 207.8 ps at SS in route-1.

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
| `make scan-shift-sim`, `make xcheck`, `make layout-metrics` | the own checks; each has a `-bad` target that shows it failing |
| `make model` | runs both Murphi models (outside CI) |

Make `build/` a link to a folder under `/var/cache` before the first build.
