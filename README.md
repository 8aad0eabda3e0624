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
sign-off report of release-1.0, 47,185 cells after synthesis, 45,324 logic
cells in the final netlist and 61,888 placed cells with taps, clock tree and
hold buffers. ECO 1 adds 20 cells (eco1-1).

![Routed cells of release-1.0 without fill: replay SRAMs north-west, queue SRAMs north-east, PCS south](doc/layout.png)

Release 1.0 is commit cee9ccf. Its release run,
runs/release-1.0.rst, is a `make signoff` of that commit in a fresh clone with
an empty build folder. `signoff run` gives **SIGNOFF PASS** in the freeze
outline (267.84 x 169.02 um, 45,270 um2), and `signoff run --release` on the
same build gives **SIGNOFF PASS**. Every sign-off check passes: setup, hold
in both modes at SS, TT and FF, port skew, clock slew, slew, the static drop,
the die area, DRC, LVS, crossings, equivalence, the bench, coverage, mutants,
the gate simulation, the lock and the record. The flow repeats exactly: every
layout figure equals route-5's and route-6's. Of the own checks, the floorplan
check, the scan-shift simulation, the X check, the forwarded clock's lead, the
drop at the PCS pins, the slack at the PCS pins and both checks of the
hand-off views (`make check-models`, `make check-top`) pass; the port register
offsets of `make layout-metrics` fail (-42.2 to +28.7 ps at SS against -20 to
0 ps), so `make signoff` ends with an error and the design is not signed off
in full.

ECO 1 makes release 1.1 from release 1.0. It adds `STATUS` bit 2 (`replay`)
and bit 3 (`window_full`) as a functional ECO on release 1.0's final
database: patches in `eco/` to a copy of the RTL and testbench, a scripted edit
of 20 named cells, a route of the touched nets in a window of their own, timing
repair of any miss on the extracted wires, and
its own configuration `signoff/cxl_ll_eco1.toml` with release 1.0's limits, a
`[frozen]` table and goals on the size of the change. On release 1.0's
database (run eco1-1, commit ee9bbfd with the run's record), `signoff run` of
the ECO's configuration gives **SIGNOFF PASS** (29 passed): 20 cells added,
none removed or moved, 42 nets rerouted, equivalence with the patched RTL,
and release 1.0's abstract pin for pin. Every own check on the ECO's final
database and views gives release 1.0's figures, the port register offsets
failing as they do there. Release 1.1, a `make signoff` of both
configurations from an empty build folder, has not run yet, so release 1.1 has
no release commit.

The other commits after the release change the testbench, the timing models and the
own checks, and no stage of the layout. The bench catches one more mutant
(bench-4). The models' setup and hold constraints follow the input transition
and the transition at `ring_clk`, and `make check-top-flat` times the top of
`make check-top` flat against them. `make check-top` repairs the top's hold on
its extracted wires and times the channel ports at both ends of the tree's
tolerance, and it applies the integration notes' constraints on the two resets.
These figures come from route-6's final database with the code of commit
57a0636, those of `make check-top` and `make check-top-flat` with the later
check (section Hand-off); no `make signoff` from an empty build folder has run
them yet.

The RTL changed after the freeze for two reports: the ports now close while
their domain is in reset (gate-level run final/test=scan of signoff-1), and the
replay SRAM write data comes from copies of the beat builder at the lanes
(setup of signoff-1). Both pass the bench (function-3), and the gate simulation
and setup pass on the routed designs since.

## Figures

Sign-off figures are `signoff run`'s; the others name the script.

| Target | Required | signoff-1 (route-1) | route-4 | release-1.0 (route-5, route-6) |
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
| Timing models against the block's own timing (`make check-models`) | within 3 ps | not measured | not measured | 0.27 / 0.21 / 0.13 ps at SS / TT / FF (release-1.0); within 0.51 ps at eight transition pairs with the later models (route-6) |
| Abstract placed and routed at a top, channel hold (`make check-top`) | met at both ends of the tree's tolerance | not measured | not measured | +13.6 / +8.8 ps at SS / FF with the tree at its stated delay, -1.4 / -1.2 ps at the late end (release-1.0); +3.8 / +1.1 ps at the late end with hold repaired on the extracted wires (check-top on release 1.0's views) |
| Models against flat timing of the same top (`make check-top-flat`) | within 5 ps | not measured | not measured | not in release 1.0; within 1.8 ps with the later models (route-6) |

In shift mode no path is timed at the PCS pins: the PCS is held in reset there
and its receive pins reach only flip-flops whose scan input the mode selects.

## Exit criteria

| Criterion | Figure | Run |
|---|---|---|
| (a) Interface timing at the PCS pins, both modes at SS and FF, on the team's PCS views | met in func: worst +105.6 ps (receive hold at SS); shift mode times no path there | release-1.0, `make pcs-slack` |
| (b) Static drop at the PCS power pins with the PCS at 90 mA | 11.05 mV VDD, 5.71 mV VSS (limit 14 mV), 90.4 / 90.3 mA drawn | release-1.0, `make layout-metrics` |
| (c) The flat block signs off | SIGNOFF PASS (29 passed), `--release` SIGNOFF PASS; the own port register offsets fail | release-1.0, `make signoff` |

## Hand-off

`make views` writes the abstract `cxl_ll.lef`, the netlist `cxl_ll.v`, the SDC
of each mode as applied, late and early Liberty models and SPEF at SS, TT and FF,
and the PCS views into `build/cxl_ll/views`; the GDS is
`build/cxl_ll/6_final.gds`. doc/integration.rst is the guide for the top-level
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
80 ps). On route-6's final database these views give:

| Check | Figure (route-6, later views) |
|---|---|
| `make check-models`, model against block at eight transition pairs | within 0.41 / 0.51 / 0.42 ps at SS / TT / FF |
| `make check-top`, channel hold with the tree at its stated delay / at the late end / ring hold | +18.8 / +3.8 / +60.6 ps at SS, +11.1 / +1.1 / +6.9 ps at FF |
| `make check-top-flat`, flat minus model, worst of eight | -1.8 ps (ring hold at SS), tolerance 5 ps |

## What is closed and what is open

Closed (release-1.0, SIGNOFF PASS, from an empty build folder): setup; hold in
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
  +25.6 ps at FF against -20 to 0 ps (release-1.0), after three routed tree
  structures (runs/route-4.rst). The registers of a cluster lie within 5.4 ps
  of each other, and the spread is that of the 141 cluster drivers after
  routing (runs/route-6.rst). `make port-clusters` finds one cluster's SS and
  FF offsets apart by -19.5 to +14.4 ps, so a per-cluster trim by whole delay
  buffers could bring only 56 of the 141 clusters into the window at both
  corners, and any series delay at most 125 (runs/release-1.0.rst). Meeting
  the window needs a delay that moves SS and FF apart, which no stage has yet.
  `make signoff` ends with this error.
- The later timing models and `make check-top-flat` have run on route-6's
  final database only, not in a `make signoff` from an empty build folder.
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
  window of their own (eco1-1: 42 nets, 16.8 minutes on 8 threads over three
  attempts, the last 4.5 minutes), because the frozen flow scripts stay as
  they are.
- Release 1.1 has not run: no `make signoff` of both configurations from an
  empty build folder and no `signoff run --release` of the ECO's configuration.
  Until it runs, the `cxl_ll` rows of runs/signoff.csv hold route-4's figures,
  within the record check's tolerance, and only the `cxl_ll_eco1` rows come
  from a recorded run (eco1-1).
- The ECO's timing repair (`make eco1-repair`) repairs only endpoints with
  negative slack on the extracted wires, and the local route frames one window
  around all the nets that it changes. A repair spread over the die then routes
  in a window nearly as large as the die: in eco1-2, ten hold buffers for a
  6 ps margin took two attempts of 26 and 29 minutes in a 237 x 111 um window.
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
