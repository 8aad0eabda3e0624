# Palitana-LL

Palitana-LL (`cxl_ll`) is the CXL 256-byte-flit link layer and ARB/MUX of the
x8 port of an accelerator port controller, built flat in ASAP7 at 1.0 GHz. It
sits between the PCS hard macro on its south edge and the transaction layers
on its north edge. On transmit it arbitrates between CXL.io and CXL.cache/mem,
packs messages into flits with CRC-64 and a three-way interleaved Reed-Solomon
FEC, keeps every payload flit in a 128-flit replay buffer and sends 512-bit
beats to the PCS. On receive it corrects each flit, checks its CRC,
acknowledges it and places good messages in credited queues. The block holds
18 SRAMs (eight `fakeram_256x128` for replay, ten `fakeregfile_128x64` for the
receive queues), the PCS macro and about 47,000 synthesized cells.
doc/integration.rst is the guide for the top level.

![Routed cells of release 1.2 without fill: replay SRAMs north-west, queue SRAMs north-east, PCS south](runs/release-1.2.png)

## Targets

Sign-off figures are `signoff run`'s; the others name their make target.

| Target | Required | Release 1.1 (faec4cf, release-1.1) | Release 1.2 (7b7fe88, release-1.2) |
|---|---|---|---|
| Setup at SS | met | +11.1 ps | +18.9 ps |
| Hold, func SS / func FF / shift SS / shift FF | met | +6.6 / +4.3 / +14.3 / +4.3 ps | +17.0 / +6.7 / +16.6 / +6.7 ps |
| Port skew of link_clk at SS, clock slew at TT, slew | 50 ps, 60 ps, 320 ps | 37.6 ps, 36.7 ps, 311.7 ps | 36.9 ps, 44.1 ps, 307.2 ps |
| Static drop, whole block | 2% | 1.58% | 1.58% |
| Standard-cell power on the workload (`power_mw - macro_power_mw`) | 45.6 mW from release 1.2 | 50.7 mW (249.2 mW in all, 198.5 mW of it in the macros) | 44.0 mW (242.5 mW in all) |
| Hold cells in the final database (`make layout-metrics`) | at most 4,089 from release 1.2, half of release 1.1's flow on the same RTL (power-1) | 9,159 | 1,937 |
| Die area | 45,300 um2 | 45,270 um2 | 45,270 um2 |
| DRC, LVS, routing, equivalence, crossings, gate simulation | clean | clean | clean |
| Bench, coverage, mutants | pass at 100% line rate both ways, mutants 90% | pass, coverage 100% / 99.4%, mutants 90% | pass, coverage 100% / 99.4%, mutants 90% |
| Drop at the PCS pins (`make layout-metrics`) | 14 mV | 11.05 / 5.71 mV | 11.05 / 5.71 mV |
| Slack at the PCS pins (`make pcs-slack`), link_clk high 450 to 550 ps from release 1.2 | met | worst +105.6 ps (at 50%) | worst +17.0 ps (receive hold at SS, 550 ps high) |
| PCS-face insertion delay (`make layout-metrics`) | 470 ps; 425 ps from release 1.2 | met | 398.8 ps at SS |
| Lead of `link_clk_out` (`make check-clock-out`) | 120 +/- 15 ps SS, 73 +/- 10 ps FF | 115.5 / 78.3 ps | 113.2 / 64.6 ps |
| Port register offsets (`make layout-metrics`) | -20 to 0 ps | -42.2 to +28.7 ps (SS), fails | -41.8 to +23.5 ps (SS), fails |
| Models, top-level integration (`make check-models`, `check-top`, `check-top-flat`) | 3 ps, hold met at both tolerance ends, 5 ps | 0.51 ps, +3.8 / +1.1 ps at the late end, -1.8 ps | 0.40 ps, +42.9 / +1.0 ps at the late end, -1.8 ps |
| Abstract pin for pin (`make check-abstract`) | equal to release 1.1's | the reference | equal, 0 of 1,431 pins differ |

## Releases

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.2 | 7b7fe88 | runs/release-1.2.rst | `signoff run` SIGNOFF PASS and `--release` SIGNOFF PASS; the port register offsets fail |
| 1.2, third run | 715aeb9 | runs/power-7.rst | not released: `signoff run` SIGNOFF FAIL on clock slew at TT alone (72.7 ps on 3 pins against 60); `--release` not run |
| 1.2, second run | 33c33ed | runs/power-5.rst | not released: stopped by hand in the detailed route, whose Rect Only markers from a wide rule on clock tap wires did not clear; no `signoff run` |
| 1.2, first run | d1e038c | runs/power-3.rst | not released: `signoff run` SIGNOFF FAIL on setup and slew; `--release` not run |
| 1.1 | faec4cf | runs/release-1.1.rst | `signoff run` SIGNOFF PASS and `--release` SIGNOFF PASS for release 1.0's layout and for ECO 1 on it; the port register offsets fail |
| 1.0 | cee9ccf | runs/release-1.0.rst | SIGNOFF PASS, `--release` SIGNOFF PASS; the port register offsets fail |

Release 1.1 is release 1.0 with ECO 1 (`STATUS` bits `replay` and
`window_full`), done on release 1.0's database. To rebuild it, clone the
repository next to the locked limits, check out faec4cf, link `build/` to an
empty folder under `/var/cache` and run `make signoff` (4 h 40 min on 15
cores).

Release 1.2 is a re-implementation from the RTL on release 1.1's outline and
pins, to recover standard-cell power. Its RTL holds ECO 1 and a counter
crossing that runs through a reset of either domain alone, so that `STATUS`
and the counters read their cleared values 40 `ring_clk` cycles into a link
reset and are current at the first read after a ring reset (interface
specification, section Resets). Its functional constraints time `link_clk`
high for 450 to 550 ps of its period, which the receive capture on the falling
edge needs (plan, section Receive capture margins). Its flow splits leaf clock
nets whose far registers see a slow edge when the tree is built, feeds clock
tap pins more than 150 um away through a repeater, trims the forwarded clock's
lead at SS alone, feeds setup endpoints whose data net detours through a chain
of buffers from a buffer of their own (stage 5_3), and repairs both modes once
more on the extracted wires with a local route (stage 5_4 last repair), where
the far loads of a net still over the slew limit get a buffer of their own.
Its release run (runs/release-1.2.rst), a `make signoff` from an empty build
with 09fd981 that went on from the last repair with 7b7fe88, gives SIGNOFF PASS
and `--release` SIGNOFF PASS, with setup +18.9 ps at SS, hold +6.7 ps at FF,
clock slew 44.1 ps at TT and 44.0 mW of standard-cell power; the own checks
pass but the port register offsets. To rebuild it, clone the repository next
to the locked limits, check out 7b7fe88, link `build/` to an empty folder under
`/var/cache` and run `make signoff SIGNOFF_RECORD=--record`, then `signoff run
signoff/cxl_ll.toml --release --out build/signoff/release` (about 3.5 h on 15
cores). runs/power-1.rst to runs/power-7.rst record the runs that led to this
flow; power-7 failed sign-off on clock slew at TT alone (72.7 ps on three
register clock pins 58 to 61 um from their leaf buffers, on leaf nets routed on
M2 and M3). A move of such pins in the last repair (c63028d, off by default)
broke hold at FF on their neighbours after the local route in four attempts on
that build; it stays in the ECO tools, unused.

## Open

- Why moving far register clock pins in the last repair broke hold at FF on
  their neighbours after the local route (power-7) was not looked into; the
  tree stage now makes such moves before any repair.
- The tree stage's leaf split reports a worst slew of 320 ps that comes from
  registers not yet hung on the tree (the port clusters'), not from a leaf net
  (runs/release-1.2.rst).
- The port register offsets miss their window after routing (signoff/pending).
- A lost reset of `ring_out_valid` in the ring node shows only from a start
  state that no reset reaches: the node's register and its reset copy both at
  1 at power-up. The port then reads 1 in the third and fourth `ring_clk`
  cycles after the release, once the synchronizer has opened it and while the
  node is still in reset (`make check-ring-reset-bad`, at 895b55e). The bench's
  runs do not show it, and the four-state simulation takes the else branch of
  the node's `if (rst)` while the reset copy is still unknown, so it does not
  either. `make check-ring-reset` proves `ring_out_valid` at 0 through a ring
  reset from any start state. The other ready and valid outputs have no such
  proof; the four-state simulation catches a lost reset of the transmit
  ingress ready (`make xcheck-bad`), and the others were not tried.
- The fault run (`make faults`) joined the sign-off configuration after
  release 1.2, whose `signoff run` therefore did not include it.
- The integration notes give release-1.2's figures for the forwarded clock's
  lead, the model check, the port register offsets, power, drop and
  check-top; their other figures (the earliest output changes, the flat
  against model table, the scan chain lengths) are still route-6's and release
  1.1's.
- power-1 did not reach its sign-off run, so its power is taken from release
  1.1's table.
- Stage 5_3 routes the whole die and restarts on DRT-1231 (three times in
  release-1.2, 51 min in all); stage 5_4 routes the whole die when its
  shift-mode repair adds a cell (1,274 s for 9 cells in release-1.2).
- The replay write data detours that stage 5_3 mends start in global
  placement: `place4844`, a buffer that its timing-driven repair adds and keeps
  between a driver at (99.5, 49.8) um and two replay SRAM pins at x 61 and
  70 um, already sits at (253.6, 114.6) um when global placement ends, and
  `repair_design` then buffers the long wires to it (release-1.2's placement,
  run again to its global placement alone). Why the placer leaves it there was
  not looked into.
- Five mutants survive the bench (runs/bench-4.rst), and the bench allows 16
  link cycles between a `STATUS` edge and the PCS pins.
- The timing models lump a port's outside load into one capacitance (about
  2 ps optimistic for ring hold at SS), and the PCS TT and FF receive figures
  are derived from the SS one.
- The PCS duty-cycle range (450 to 550 ps high) awaits the SerDes team's
  confirmation (plan, open items).

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3, GNU make, GNU patch and `flock` (util-linux). `make model`
also needs the Debian package `rumur`, which it installs.

## Use

Make `build/` a link to a folder under `/var/cache` before the first build.

| Command | What it does |
|---|---|
| `make test` | the test command: lock, design, bench, coverage and mutants beside the model tests, the ring reset proof, placement, scan stitching, the floorplan and chain check and the early sign-off run, then the fault run |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place`, `make scan` | synthesis, floorplan, power grid and placement, then the scan chains |
| `make route` | clock trees, global route, repair on the global route and detailed route |
| `make eco eco-shift last-repair vt-recovery` | timing repair and route on the routed design, shift-mode hold repair and route, repair of both modes on the new extraction with a local route, RVT swaps where slack allows |
| `make gds views` | fill, the final database, the GDS and the hand-off views |
| `make signoff` | the whole flow, `signoff run` and the own checks of the final design |
| `make check-floorplan`, `check-ring-reset`, `scan-shift-sim`, `xcheck`, `layout-metrics`, `check-clock-out`, `check-models`, `check-top`, `check-top-flat`, `check-abstract` | the own checks; each has a `-bad` target that shows it failing |
| `make faults` | `signoff run --only faults`: each fault in tests/faults, planted in a copy of the project, must fail the check that its entry names |
| `make pcs-slack`, `make port-clusters` | slack at the PCS pins and the port register clusters' offsets, from a sign-off run's parasitics |
| `make power-groups`, `make power-estimate` | sign-off's power by group, and an estimate of any stage's database on a sign-off run's activity |
| `make hold-table` | hold cells by endpoint class on any stage's database |
| `make eco-repair-bad` | shows the ECO tools' timing repair at work on stage 5_4's database |
| `make layout-picture` | draws the routed cells without fill and power grid |
| `make model` | runs both Murphi models (outside CI) |
