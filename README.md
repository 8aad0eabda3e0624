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

![Routed cells of release 1.1 without fill: replay SRAMs north-west, queue SRAMs north-east, PCS south](runs/release-1.1.png)

## Targets

Sign-off figures are `signoff run`'s; the others name their make target.

| Target | Required | Release 1.1 (faec4cf, release-1.1) | Release 1.2's first run (d1e038c, power-3), not released |
|---|---|---|---|
| Setup at SS | met | +11.1 ps | -28.9 ps, fails (+10 ps wanted) |
| Hold, func SS / func FF / shift SS / shift FF | met | +6.6 / +4.3 / +14.3 / +4.3 ps | +24.9 / +8.1 / +23.1 / +8.1 ps |
| Port skew of link_clk at SS, clock slew at TT, slew | 50 ps, 60 ps, 320 ps | 37.6 ps, 36.7 ps, 311.7 ps | 41.6 ps, 59.3 ps, 412 ps (26 pins), fails |
| Static drop, whole block | 2% | 1.58% | 1.58% |
| Standard-cell power on the workload (`power_mw - macro_power_mw`) | 45.6 mW from release 1.2 | 50.7 mW (249.2 mW in all, 198.5 mW of it in the macros) | 44.3 mW (242.8 mW in all) |
| Hold cells in the final database (`make layout-metrics`) | at most 4,089 from release 1.2, half of release 1.1's flow on the same RTL (power-1) | 9,159 | 2,415 |
| Die area | 45,300 um2 | 45,270 um2 | 45,270 um2 |
| DRC, LVS, routing, equivalence, crossings, gate simulation | clean | clean | clean |
| Bench, coverage, mutants | pass at 100% line rate both ways, mutants 90% | pass, coverage 100% / 99.4%, mutants 90% | pass |
| Drop at the PCS pins (`make layout-metrics`) | 14 mV | 11.05 / 5.71 mV | 11.05 / 5.71 mV |
| Slack at the PCS pins (`make pcs-slack`) | met | worst +105.6 ps | worst +70.9 ps |
| Lead of `link_clk_out` (`make check-clock-out`) | 120 +/- 15 ps SS, 73 +/- 10 ps FF | 115.5 / 78.3 ps | 99.6 / 66.1 ps, SS fails |
| Port register offsets (`make layout-metrics`) | -20 to 0 ps | -42.2 to +28.7 ps (SS), fails | -48.0 to +26.3 ps (SS), fails |
| Models, top-level integration (`make check-models`, `check-top`, `check-top-flat`) | 3 ps, hold met at both tolerance ends, 5 ps | 0.51 ps, +3.8 / +1.1 ps at the late end, -1.8 ps | 0.47 ps, +14.0 / +1.0 ps at the late end, -1.7 ps |
| Abstract pin for pin (`make check-abstract`) | equal to release 1.1's | the reference | equal, 0 of 1,431 pins differ |

## Releases

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.2, second run | 33c33ed | runs/power-5.rst | not released: stopped by hand in the detailed route, whose Rect Only markers from a wide rule on clock tap wires did not clear; no `signoff run` |
| 1.2, first run | d1e038c | runs/power-3.rst | not released: `signoff run` SIGNOFF FAIL on setup and slew; `--release` not run |
| 1.1 | faec4cf | runs/release-1.1.rst | `signoff run` SIGNOFF PASS and `--release` SIGNOFF PASS for release 1.0's layout and for ECO 1 on it; the port register offsets fail |
| 1.0 | cee9ccf | runs/release-1.0.rst | SIGNOFF PASS, `--release` SIGNOFF PASS; the port register offsets fail |

Release 1.1 is release 1.0 with ECO 1 (`STATUS` bits `replay` and
`window_full`), done on release 1.0's database. To rebuild it, clone the
repository next to the locked limits, check out faec4cf, link `build/` to an
empty folder under `/var/cache` and run `make signoff` (4 h 40 min on 15
cores).

Release 1.2 is a re-implementation from the RTL, which now holds ECO 1, on
release 1.1's outline and pins, to recover standard-cell power. It is not
released yet. Its first run, `make signoff` of d1e038c from an empty build
(runs/power-3.rst), met the power goal (44.3 mW against 45.6) and the hold-cell
limit (2,415 against 4,089), and failed sign-off on setup (-28.9 ps on six
replay write data pins) and slew (26 pins), and the own check of the lead of
`link_clk_out` (99.6 ps at SS). The flow now repairs both modes once more on
the extracted wires with a local route (stage 5_4 last repair). On a copy of
that build it took sign-off's setup to +20.2 ps and left two nets open
(runs/power-4.rst); the stage now also repairs slew, routes every net whose
wires its repair changed, and the tree stage aims the forwarded clock at
118 ps. The second run (33c33ed, runs/power-5.rst) added a wide non-default
rule on the clock tap wires over 150 um and was stopped in its detailed route,
which did not clear the rule's Rect Only markers on M4 and M5. The tree stage
now feeds a pin more than 150 um from its tap through a repeater halfway along
(7606ad9): in a candidate run from the tree stage on (runs/power-6.rst) the
detailed route ended with 0 markers, the worst slew on a tap wire read
203.5 ps at SS on the extracted wires (366.0 ps in power-3), and after stage
5_3 setup at SS was +16.3 ps and hold at FF +4.2 ps on the extracted wires
(-30.4 and +2.4 ps in power-3). The last repair, run by hand on that run's
stage 5_4 database with the code of 3e62c8f (which routes only the nets whose
pins changed, 10 in place of 523), met setup (+16.1 ps), hold (+5.2 ps at FF),
slew and capacitance on the flow's extraction; the stages after it and
`signoff run` have not run on this design. runs/power-1.rst
and runs/power-2.rst record the baseline and the changes judged at the global
route.

## Open

- Release 1.2's release run of the flow with the fixes above: a `make
  signoff` from an empty build and `signoff run --release`. Nothing after
  the last repair has run with the tap repeaters. Clock slew at TT was 59.3 ps
  against 60 ps in power-3.
- The port register offsets miss their window after routing (signoff/pending).
- power-1 did not reach its sign-off run, so its power is taken from release
  1.1's table.
- The last repair's local route took 2,804 s for 103 nets spread over 53% of
  the die (power-4) and 639 s for 10 nets in three windows (power-6); stage
  5_3 routes the whole die (2,588 s in power-6) and can restart on DRT-1231.
  Stage 5_4 now skips its route when its repair touches nothing.
- Five mutants survive the bench (runs/bench-4.rst), and the bench allows 16
  link cycles between a `STATUS` edge and the PCS pins.
- The timing models lump a port's outside load into one capacitance (about
  2 ps optimistic for ring hold at SS), and the PCS TT and FF receive figures
  are derived from the SS one.

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3, GNU make, GNU patch and `flock` (util-linux). `make model`
also needs the Debian package `rumur`, which it installs.

## Use

Make `build/` a link to a folder under `/var/cache` before the first build.

| Command | What it does |
|---|---|
| `make test` | the test command: lock, design, bench, coverage and mutants beside the model tests, placement, scan stitching, the floorplan and chain check and the early sign-off run |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place`, `make scan` | synthesis, floorplan, power grid and placement, then the scan chains |
| `make route` | clock trees, global route, repair on the global route and detailed route |
| `make eco eco-shift last-repair vt-recovery` | timing repair and route on the routed design, shift-mode hold repair and route, repair of both modes on the new extraction with a local route, RVT swaps where slack allows |
| `make gds views` | fill, the final database, the GDS and the hand-off views |
| `make signoff` | the whole flow, `signoff run` and the own checks of the final design |
| `make check-floorplan`, `scan-shift-sim`, `xcheck`, `layout-metrics`, `check-clock-out`, `check-models`, `check-top`, `check-top-flat`, `check-abstract` | the own checks; each has a `-bad` target that shows it failing |
| `make pcs-slack`, `make port-clusters` | slack at the PCS pins and the port register clusters' offsets, from a sign-off run's parasitics |
| `make power-groups`, `make power-estimate` | sign-off's power by group, and an estimate of any stage's database on a sign-off run's activity |
| `make hold-table` | hold cells by endpoint class on any stage's database |
| `make eco-repair-bad` | shows the ECO tools' timing repair at work on stage 5_4's database |
| `make layout-picture` | draws the routed cells without fill and power grid |
| `make model` | runs both Murphi models (outside CI) |
