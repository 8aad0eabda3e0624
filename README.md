# Palitana-LL

Palitana-LL (`cxl_ll`) is the CXL 256-byte-flit link layer and ARB/MUX of the
x8 port of an accelerator port controller, implemented flat in ASAP7 at
1.0 GHz. It sits between the PCS hard macro on its south edge and the
transaction layers on its north edge. On transmit it arbitrates between CXL.io
and CXL.cache/mem, packs messages into flits with CRC-64 and a three-way
interleaved Reed-Solomon FEC, keeps every payload flit in a 128-flit replay
buffer and sends 512-bit beats to the PCS. On receive it corrects each flit,
checks its CRC, acknowledges it and places good messages in credited queues.
The block holds about 49,000 standard cells, 18 SRAMs (eight
`fakeram_256x128` for replay, ten `fakeregfile_128x64` for the receive queues)
and the PCS macro.

![Placed layout: replay SRAMs north-west, queue SRAMs north-east, PCS south](doc/layout.png)

The design is **not signed off**. The flow reaches placement. Clock tree,
routing, GDS and the whole sign-off run are still open, as the table shows.

## Targets and results

Figures are from the runs in `runs/`: placement run place-4 on commit 12c5bfe
(the CI flow on a clean clone) and bench run bench-1 on commit d3b74c3.

| Target | Required | Measured | Run |
|---|---|---|---|
| Link clock | 1.0 GHz at SS | placed setup slack -130.4 ps, TNS -3,133 ps, ideal clocks, estimated wires (estimate); +40.8 ps in place-3 | place-4 |
| Hold at FF | met | not measured yet (no clock tree) | open |
| Cells | about 50,000 | 45,888 after synthesis, about 49,400 placed (52,133 with 2,706 taps) | place-4 |
| SRAMs | 18 | 18 | place-3 |
| Outline | about 1.6:1, 56% utilization | 267.84 x 169.02 um die, core 263.52 x 164.70 um, 55.9% at floorplan, 57% placed | place-3 |
| SLVT share | at most 35% of cells | 2.8% | place-4 |
| Transmit line rate | 100% | 100.0% | bench-1 (workload) |
| Receive line rate | 100% | 100.0% | bench-1 (workload) |
| Transmit latency | 6 cycles, grant to last beat | 6 cycles in the transmit unit test; not visible at the top-level ports | unit test |
| Receive latency | at most 8 cycles to a queue write port | R4 by design; 11 cycles or less to the receive port | bench-1 |
| Static IR drop | at most 2% per rail | not measured yet | open |
| Routing layers | signals M1 to M7 | M1 to M7 set in the flow, checked by `check-floorplan` | place-3 |

## What is closed and what is open

Closed:
- The interface specification (`doc/interface.rst`), the plan (`doc/plan.rst`),
  the review table (`doc/design_review.rst`) and the models (`doc/models.rst`).
- Full-size RTL of every unit, with REPLAY_FLITS = 128.
- Both Murphi models pass (`make model`), and the Python reference model passes
  its tests.
- Synthesis, floorplan, power grid and placement of the full design.

Open:
- Placed setup slack at SS is -130.4 ps on the current commit (place-4),
  outside the 50 ps goal. The path runs from the replay flag through the
  arbiter and grants into the replay SRAM write data (see `runs/place-4.rst`).
- The bench run `test=partner` fails on two design faults (a payload flit sent
  after a restart began, and a message lost with it). It is listed in
  `signoff/pending`.
- The restart hold of the interface specification (ignore received flits for a
  round trip after a restart) is not yet in the link control RTL. The link model
  found the case; no bench run covers it yet.
- Mutants and coverage have not run.
- The transmit (6 cycles) and receive (8 cycles) latency rules are not yet
  assertions in the RTL. The transmit unit's own test measured 6 cycles, and
  the bench measures 11 cycles or less from the PCS pins to the receive port.
- The receive FEC decode (about 5,200 cells against 5,000) and the receive
  input and delay line (4,675 against 4,500) are over their unit budgets, by
  the unit syntheses of the receive path.
- Clock tree, routing, GDS, scan stitching and the whole sign-off run.
  `signoff/pending` lists every check that a whole run would fail today.
- The PCS views give the latest receive data at 350 ps at SS, 300 ps at TT and
  260 ps at FF. Only the 350 ps figure is given by the macro's description, so
  the other two need the SerDes team's confirmation. The earliest change is
  modelled as 0 ps by an early derate of 0 on `u_pcs`, because OpenSTA ignores a
  second Liberty arc.
- `link_clk_out` must lead the mean register arrival by the transaction layers'
  tree insertion delay, which the top-level owner has not stated yet.

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, KLayout with its Python module, Python 3 and
GNU make. `make model` also needs the Debian package `rumur`, which it installs.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: lock, design and bench checks, the model tests, placement, the floorplan check and the early sign-off run |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid and placement into `build/cxl_ll/` |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make model` | runs both Murphi models (outside CI) |

Make `build/` a link to a folder under `/var/cache` before the first build.
