# Palitana-LL

Palitana-LL (`cxl_ll`) is the CXL 256-byte-flit link layer and ARB/MUX of the
x8 port of an accelerator port controller, implemented flat in ASAP7 at
1.0 GHz. It sits between the PCS hard macro on its south edge and the
transaction layers on its north edge. On transmit it arbitrates between CXL.io
and CXL.cache/mem, packs messages into flits with CRC-64 and a three-way
interleaved Reed-Solomon FEC, keeps every payload flit in a 128-flit replay
buffer and sends 512-bit beats to the PCS. On receive it corrects each flit,
checks its CRC, acknowledges it and places good messages in credited queues.
The block holds 18 SRAMs (eight `fakeram_256x128` for replay, ten
`fakeregfile_128x64` for the receive queues), the PCS macro and, by the
sign-off report of release-1.1, 47,198 cells after synthesis, 45,338 logic
cells in the final netlist and 61,908 placed cells with taps, clock tree and
hold buffers (release 1.0: 47,185, 45,324 and 61,888; ECO 1 adds 20 cells).

![Routed cells of release-1.1 without fill: replay SRAMs north-west, queue SRAMs north-east, PCS south](runs/release-1.1.png)

Release 1.1 is commit faec4cf: release 1.0 with ECO 1, which adds `STATUS`
bit 2 (`replay`) and bit 3 (`window_full`). Its release run,
runs/release-1.1.rst, is a `make signoff SIGNOFF_RECORD=--record` of that
commit in a fresh clone next to the locked limits with an empty build folder
(4 h 40 min on 15 cores). It rebuilt release 1.0's database byte for byte,
ran ECO 1 on it and signed off both configurations:

| Configuration | `signoff run ... --record` | `signoff run ... --release` |
|---|---|---|
| `signoff/cxl_ll.toml`, release 1.0's layout | **SIGNOFF PASS** (28 passed, the record written) | **SIGNOFF PASS** (29 passed, the record compared) |
| `signoff/cxl_ll_eco1.toml`, ECO 1 on it | **SIGNOFF PASS** (29 passed, the record written) | **SIGNOFF PASS** (30 passed, the record compared) |

Both pass in the freeze outline (267.84 x 169.02 um, 45,270 um2): setup, hold
in both modes at SS, TT and FF, port skew, clock slew, slew, the static drop,
the die area, DRC, LVS, crossings, equivalence, the bench, coverage, mutants,
the gate simulation and the lock; the ECO's configuration also its `[frozen]`
table and goals (20 cells added, none removed or moved, 42 nets rerouted,
release 1.0's ports, pins, pin order, outline and placement kept). Of the own
checks, run on both final databases, the floorplan check, the scan-shift
simulation, the X check, the forwarded clock's lead, the drop and slack at the
PCS pins, `make check-models`, `make check-top`, `make check-top-flat` and the
ECO's abstract comparison pass; the port register offsets of
`make layout-metrics` fail (-42.2 to +28.7 ps at SS against -20 to 0 ps) on
both, so `make signoff` ends with an error and neither configuration is signed
off in full. In the run, `make check-top-flat` first failed in both halves
because `make signoff` started it beside `make check-top`, whose routed top it
times; commit 310e50f runs the own checks one after the other again, and
`make check-top-flat` run again on the same build passed (runs/release-1.1.rst).

ECO 1 is a functional ECO on release 1.0's final database: patches in `eco/`
to a copy of the RTL and testbench, a scripted edit of 20 named cells, a route
of the touched nets in a window of their own (19.4 minutes on 8 threads for
42 nets, against 57 minutes for a whole-die trial in eco1-1), timing repair
of any miss on the extracted wires (none in release 1.1; eco1-2 shows it
adding and routing hold buffers), and its own configuration
`signoff/cxl_ll_eco1.toml` with release 1.0's limits, a `[frozen]` table and
goals on the size of the change set before the ECO ran.

Release 1.0 is commit cee9ccf (runs/release-1.0.rst, 5 h 33 min): the same
layout without ECO 1, **SIGNOFF PASS** with `signoff run` and with
`signoff run --release`. Its figures stand beside release 1.1's below.

The RTL changed after the freeze for two reports: the ports now close while
their domain is in reset (gate-level run final/test=scan of signoff-1), and the
replay SRAM write data comes from copies of the beat builder at the lanes
(setup of signoff-1). Both pass the bench (function-3), and the gate simulation
and setup pass on the routed designs since.

## Figures

Sign-off figures are `signoff run`'s; the others name the script.

Earlier runs' figures (signoff-1, route-4) are in runs/runs.rst and their records.

| Target | Required | release-1.0, `cxl_ll` | release-1.1, `cxl_ll` | release-1.1, `cxl_ll_eco1` |
|---|---|---|---|---|
| Setup at SS | met | +11.1 ps | +11.1 ps | +11.1 ps |
| Hold, func SS / func FF / shift SS / shift FF | met | +5.3 / +4.3 / +14.3 / +4.3 ps | +5.3 / +4.3 / +14.3 / +4.3 ps | +6.6 / +4.3 / +14.3 / +4.3 ps |
| Port skew of link_clk, SS | 50 ps | 37.6 ps | 37.6 ps | 37.6 ps |
| Clock slew at TT | 60 ps | 36.7 ps | 36.7 ps | 36.7 ps |
| Slew | 320 ps | met, worst 311.7 ps | met, worst 311.7 ps | met, worst 311.7 ps |
| Static drop, whole block | 2% | 1.58% VDD, 1.56% VSS | 1.58% VDD, 1.56% VSS | 1.58% VDD, 1.56% VSS |
| Frozen: cells added / removed / moved, nets rerouted (goals) | at most 26 / 0 / 0, at most 50 | \- | \- | 20 / 0 / 0, 42 |
| Drop at the PCS pins, exit criterion (b) (`make layout-metrics`) | 14 mV | 11.05 / 5.71 mV | 11.05 / 5.71 mV | 11.05 / 5.71 mV |
| Slack at the PCS pins, func, exit criterion (a) (`make pcs-slack`) | met | worst +105.6 ps | transmit +174.9 / +281.0 ps at SS (setup / hold), +421.6 / +150.9 at FF; receive +346.7 / +105.6 at SS, +337.9 / +261.9 at FF | as `cxl_ll`, worst +105.6 ps |
| Lead of link_clk_out (`make check-clock-out`) | 120 +/- 15 ps SS, 73 +/- 10 FF | 115.5 / 78.3 ps | 115.5 / 78.3 ps | 115.5 / 78.3 ps |
| Port register offsets (`make layout-metrics`) | -20 to 0 ps | -42.2 to +28.7 ps (SS), -34.7 to +25.6 (FF) | -42.2 to +28.7 ps (SS), -34.7 to +25.6 (FF) | -42.2 to +28.7 ps (SS), -34.7 to +25.6 (FF) |
| Gate simulation, scan-shift simulation | pass | pass / pass | pass / pass (16 chains, 740 to 741) | pass / pass (16 chains, 740 to 745: chain 3 holds the four new flip-flops) |
| Die area (goal) | 45,300 um2 | 45,270 | 45,270 | 45,270 |
| DRC, LVS, routing | clean | clean | clean | clean |
| Bench, coverage, mutants | pass, 90% | pass | pass, 100% / 99.4%, 90% | pass, 100% / 99.4%, 90% (the patched bench) |
| Receive latency to the queue write port | 8 cycles | 7, asserted in the RTL | 7 | 7 |
| Timing models against the block's own timing (`make check-models`) | within 3 ps | 0.27 / 0.21 / 0.13 ps at SS / TT / FF (release 1.0's models) | within 0.41 / 0.51 / 0.42 ps at SS / TT / FF over eight transition pairs | within 0.41 / 0.51 / 0.42 ps |
| Abstract placed and routed at a top, channel hold (`make check-top`) | met at both ends of the tree's tolerance | +13.6 / +8.8 ps at SS / FF with the tree at its stated delay, -1.4 / -1.2 ps at the late end (hold repaired on estimated wires) | +18.8 / +11.1 ps at the stated delay, +3.8 / +1.1 ps at the late end (hold repaired on the extracted wires) | +18.8 / +11.1 ps at the stated delay, +3.8 / +1.1 ps at the late end |
| Models against flat timing of the same top (`make check-top-flat`) | within 5 ps | not in release 1.0 | within 1.8 ps (ring hold at SS, -1.8 ps), run again after the make | within 1.8 ps (ring hold at SS, -1.8 ps), run again after the make |
| Abstract pin for pin against release 1.0's (`make check-abstract-eco1`) | equal | \- | \- | equal: 0 of 1431 pins differ |

In shift mode no path is timed at the PCS pins: the PCS is held in reset there
and its receive pins reach only flip-flops whose scan input the mode selects.

## Exit criteria

| Criterion | Figure | Run |
|---|---|---|
| (a) Interface timing at the PCS pins, both modes at SS and FF, on the team's PCS views | met in func: worst +105.6 ps (receive hold at SS) on both configurations; shift mode times no path there | release-1.1 (release-1.0 the same), `make pcs-slack` |
| (b) Static drop at the PCS power pins with the PCS at 90 mA | 11.05 mV VDD, 5.71 mV VSS (limit 14 mV), 90.4 / 90.3 mA drawn, on both configurations | release-1.1 (release-1.0 the same), `make layout-metrics` |
| (c) The flat block signs off | `cxl_ll` and `cxl_ll_eco1` SIGNOFF PASS (28 and 29 passed, the record written), `--release` SIGNOFF PASS (29 and 30 passed); the own port register offsets fail on both | release-1.1, `make signoff` (release-1.0: SIGNOFF PASS, `--release` SIGNOFF PASS) |

## Hand-off

`make views` writes the abstract `cxl_ll.lef`, the netlist `cxl_ll.v`, the SDC
of each mode as applied, late and early Liberty models and SPEF at SS, TT and FF,
and the PCS views into `build/cxl_ll/views`; the GDS is
`build/cxl_ll/6_final.gds`. Release 1.1's hand-off is ECO 1's: `make eco1-views`
writes the same views into `build/eco1/views`, the GDS is
`build/eco1/6_final.gds`, and its abstract equals release 1.0's pin for pin. doc/integration.rst is the guide for the top-level
owner: pin map, clocks and the insertion delay of the transaction layers' tree,
timing models, budgets, resets, test mode, power and the PCS.

The views of release 1.0 give each input scalar setup and hold constraints,
taken with an ideal input transition. Flat timing of the check-top top read
them optimistic by up to 15.5 ps (channel setup at SS) and 7.4 ps (ring hold at
FF). Of the 15.5 ps, 11.7 ps came from the real input edge, which slows the
block's input buffers, and 5.1 ps from the first flat check's own clock set-up,
which gave no credit on the shared link clock mux. From
commit 555cb2f the constraints are tables over the data pin's transition
(5 to 320 ps), and the ring ports' also over the transition at `ring_clk` (5 to
80 ps). Release 1.1's run built these views for both configurations and gave
the figures that route-6's database gave with the same code:

| Check | Figure (release-1.1, both configurations; route-6 the same) |
|---|---|
| `make check-models`, model against block at eight transition pairs | within 0.41 / 0.51 / 0.42 ps at SS / TT / FF |
| `make check-top`, channel hold with the tree at its stated delay / at the late end / ring hold | +18.8 / +3.8 / +60.6 ps at SS, +11.1 / +1.1 / +6.9 ps at FF |
| `make check-top-flat`, flat minus model, worst of eight | -1.8 ps (ring hold at SS), tolerance 5 ps |

## What is closed and what is open

Closed (release-1.1, both configurations SIGNOFF PASS from an empty build
folder, and `--release` SIGNOFF PASS; release-1.0 the same for its own): ECO 1
(`STATUS` bits `replay` and `window_full`) on release 1.0's database with the
frozen table and goals met; setup; hold in
func and shift mode at every corner; port skew; clock slew; slew and
capacitance; the static drop and the drop at the PCS pins (exit criterion (b));
the slack at the PCS pins (exit criterion (a)); the die area of the freeze
outline; the forwarded clock's lead at SS and FF; the gate simulation, the
scan-shift simulation and the X check of the final netlist; DRC, LVS and
routing; crossings; the lock and the record. The flow ends with two scripted
stages on the routed database: the ECO (timing repair on the extracted wires
and incremental route) and the shift-mode hold repair (stage 5_4). The
hand-off views carry timing arcs of every channel and ring port against
`link_clk_out` and `ring_clk`, and the abstract places, connects, routes and
times at a top (`make check-models`, `make check-top`). At that top, channel
hold is met at both ends of the tree's tolerance once hold is repaired on the
routed top's extracted wires, and both resets carry the constraints of the
integration notes (section Resets). Also the
specification, plan, review table, models and integration notes, and every
bench run with both latency assertions.

Open (signoff/pending lists the own metric):
- Port register offsets of the own metric: -42.2 to +28.7 ps at SS and -34.7 to
  +25.6 ps at FF against -20 to 0 ps (release-1.0, and release-1.1 on both
  configurations), after three routed tree
  structures (runs/route-4.rst). The registers of a cluster lie within 5.4 ps
  of each other, and the spread is that of the 141 cluster drivers after
  routing (runs/route-6.rst). `make port-clusters` finds one cluster's SS and
  FF offsets apart by -19.5 to +14.4 ps, so a per-cluster trim by whole delay
  buffers could bring only 56 of the 141 clusters into the window at both
  corners, and any series delay at most 125 (runs/release-1.0.rst). Meeting
  the window needs a delay that moves SS and FF apart, which no stage has yet.
  `make signoff` ends with this error.
- In release 1.1's run `make check-top-flat` failed in both halves of
  `make signoff`, started before the routed top of `make check-top` existed;
  it passed when run again on that build after commit 310e50f, which orders
  the own checks again. A `make signoff` of 310e50f or later has not run.
- The models lump a port's outside load into one capacitance, so on ports
  that a top's hold buffer drives over a long wire they are about 2 ps
  optimistic for hold (ring hold at SS: -1.8 ps flat minus model).
- Five mutants survive the bench (runs/bench-4.rst). Four change nothing at the
  ports; the fifth changes `mem_rx_data` while `mem_rx_valid` is 0 during a
  link reset, which the interface leaves undefined and the bench does not
  check.
- The shift-mode hold repairs of the tree stage and the global route hold
  scan_en at 1, so registers behind clock gates are left to stage 5_4.
- The incremental routes of release 1.0's own ECO stage and stage 5_4 pass
  over the whole die (43 minutes for 26 nets). ECO 1 routes its nets in a
  window of their own (release-1.1: 42 nets, 19.4 minutes on 8 threads over
  three attempts, the last 6.3 minutes), because the frozen flow scripts stay
  as they are.
- The ECO's timing repair (`make eco1-repair`) repairs only endpoints with
  negative slack on the extracted wires. In release 1.1 the local route framed
  one window around all the nets it routes, so a repair spread over the die
  routed in a window nearly as large as the die (eco1-2: two attempts of 26
  and 29 minutes in 237 x 111 um). After the release, eco/route_nets.sh routes
  spread nets in groups of nearby nets, each in its own window (eco1-3: three
  windows, 6.2 minutes), and routes ECO 1's own nets, which lie together, to
  release 1.1's database byte for byte; no `make signoff` has run with it.
- The new flip-flops of ECO 1 sit under M2 wires of four held nets, which the
  local route then reroutes as well (42 nets against the 38 that the edit
  touches).
- The bench allows 16 link cycles between a `STATUS` edge at the flit boundary
  and the PCS pins, since the specification gives no such latency.
- The PCS TT and FF receive figures (300 and 260 ps) are derived from the SS
  one (350 ps), not given by the SerDes team.
- The timing models leave `link_rst_n` and `ring_rst_n` without arcs, so a top
  sees them only through the constraints of the integration notes (section
  Resets), which `make check-top` applies.
- `make check-top` leaves +1.1 ps of channel hold at FF with the tree at the
  late end, and the detailed route of each of its two repairs on extracted
  wires passes over the whole top (about 3 minutes each).
- Repeated code: flow/eco.tcl, flow/eco_shift.tcl, scripts/check_top.tcl and
  eco/eco1_repair.tcl share the cell snapshot, the legalization of new cells
  and the list of changed nets (about 25 lines; the release's flow scripts stay
  as they are for ECO 1), and flow/cts.tcl and flow/clock_out_trim.tcl share the tap
  list. A shared file in the flow
  would change the inputs of every stage, so it waits for the next full run.
  The sta preamble of scripts/port_clusters.py repeats that of
  scripts/layout_metrics.py, and check_top.py and check_top_flat.py each have
  their own report functions.

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3, GNU make, GNU patch and `flock` (util-linux). `make model` also needs the Debian package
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
| `make scan-shift-sim`, `make xcheck`, `make layout-metrics`, `make check-clock-out`, `make check-models`, `make check-top`, `make check-top-flat` | the own checks; each has a `-bad` target that shows it failing |
| `make check-top-tree-bad`, `make check-top-reset-bad` | time the routed top of `make check-top` again with a tolerance of 40 ps at SS, or with reset bounds of 1 ps and 5 ps, and show channel hold at the late end or both resets failing |
| `make port-clusters` | clock offsets of each port register cluster at SS and FF, and the series delays that could trim them, from a sign-off run's parasitics (a figure) |
| `make pcs-slack` | worst setup and hold slack at the PCS pins in both modes at SS and FF, from a sign-off run's parasitics (a figure) |
| `make layout-picture` | draws the routed design's cells, without fill and power grid, into `build/cxl_ll/reports/6_final_cells.png` |
| `make model` | runs both Murphi models (outside CI) |
| `make eco1-src`, `make eco1-synth`, `make eco1-bench` | the patched copy of ECO 1's sources in `build/eco1/src`, its synthesis (the ECO's `files.synth`), and the ECO configuration's lock, design and bench on it |
| `make eco1-placed eco1-route eco1-repair eco1-final eco1-gds eco1-views` | ECO 1 on release 1.0's final database: edit and placement, local route, timing repair on the extracted wires, fill and final database, GDS and views in `build/eco1` |
| `make eco1-repair-bad` | shows the ECO's timing repair at work: with a hold margin of 6 ps it must add cells, route them locally and meet timing on the extracted wires again |
| `make signoff-release`, `make signoff-eco1` | the two halves of `make signoff`, which runs them side by side |
| `make eco1-signoff`, `make eco1-checks` | `signoff run` of `signoff/cxl_ll_eco1.toml`, and every own check on the ECO's final database and views with the abstract comparison |
| `make check-abstract-eco1-bad` | shows the abstract comparison failing on a copy with one pin moved |

Make `build/` a link to a folder under `/var/cache` before the first build.
