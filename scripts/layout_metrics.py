# Layout metrics of cxl_ll
import collections
import csv
import json
import os
import re
import subprocess
import sys

import odb

from sta_session import CORNERS, run_sta

database_path = sys.argv[1] if len(sys.argv) > 1 else ""
signoff_out = sys.argv[2] if len(sys.argv) > 2 else ""
work = os.path.join(os.path.dirname(database_path) or ".", "metrics")
failures = 0

# Targets
START_UTILIZATION = 56.0
MAX_UTILIZATION = 60.0
MAX_SLVT_PCT = 35.0
SUPPLY_V = 0.70
MAX_DROP_MV = 0.02 * SUPPLY_V * 1000
PCS_CURRENT_MA = 90.0
PORT_OFFSET_PS = (-20.0, 0.0)
# Falling-edge hold at the PCS face with link_clk high for 550 ps, the longest that the functional constraints time:
# 1000 + 5 - 550 - 1.05 L - 8 >= 0 gives L at most 425 ps
MAX_PCS_INSERTION_PS = 425.0
# Half the hold buffers of release 1.1's flow on the same RTL: 8,178 after its stage 5_3 in power-1
MAX_HOLD_BUFFERS = 4089


def report(passed, item, value, limit):
    global failures
    failures += not passed
    print(f"layout_metrics: {'PASS' if passed else 'FAIL'} {item}: {value} (limit {limit})", flush=True)


def missing(item, text):
    report(False, item, text, "the input must exist")


print(f"layout_metrics: {database_path or 'no database'}, sign-off out folder {signoff_out or 'none'}", flush=True)
if not os.path.isfile(database_path):
    missing("database", f"{database_path or 'no path'} does not exist")
    print("layout_metrics: FAIL (no database)")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
insts = list(block.getInsts())

# Read sign-off's figures
figures = {}
report_path = os.path.join(signoff_out, "report.json")
if not signoff_out:
    missing("sign-off report", "no sign-off out folder given")
elif os.path.isfile(report_path):
    figures = json.load(open(report_path)).get("figures", {})
    shown = {name: figures[name] for name in ("utilisation_pct", "ir_drop_pct", "ir_drop_mv", "clock_latency_ns",
                                              "clock_skew_ns", "port_skew_ns") if name in figures}
    print(f"layout_metrics: sign-off figures {shown or 'none of the layout figures'}")
else:
    missing("sign-off report", f"{report_path} does not exist")

# Utilization, cells, taps and macros over the core, as sign-off counts it
physical = re.compile(r"^(FILLER|DECAP)")
core = block.getCoreArea()
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts
           if not physical.match(inst.getMaster().getName()) and inst.getMaster().getType() != "CORE_SPACER")
utilization = 100.0 * area / (core.dx() * core.dy())
signoff_figure = f", sign-off {figures['utilisation_pct']:.1f}%" if "utilisation_pct" in figures else ""
report(START_UTILIZATION - 1.5 <= utilization <= MAX_UTILIZATION, "utilization",
       f"{utilization:.1f}% of the core, {utilization - START_UTILIZATION:+.1f} points from the {START_UTILIZATION:g}% start{signoff_figure}",
       f"{START_UTILIZATION - 1.5:g}% to {MAX_UTILIZATION:g}%, the placement density")

# SLVT share of the logic cells, by master name, taps, fill and decap aside
counts = {"L": 0, "R": 0, "SL": 0}
unknown = []
for inst in insts:
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or physical.match(master.getName()):
        continue
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", master.getName())
    if match:
        counts[match[1]] += 1
    else:
        unknown.append(master.getName())
cells = sum(counts.values())
share = 100.0 * counts["SL"] / cells if cells else 100.0
report(cells > 0 and not unknown and share <= MAX_SLVT_PCT, "SLVT share",
       f"{share:.1f}% of {cells} cells (LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']})"
       + (f", {len(unknown)} cells of no flavor: {', '.join(sorted(set(unknown))[:3])}" if unknown else ""),
       f"at most {MAX_SLVT_PCT:g}%")

# Hold buffers by endpoint class, from the flow's hold table on the same database
# Every instance named hold* counts, whatever its master. The table refuses a database with none, so a design whose
# hold buffers went missing or were renamed fails here rather than passing with zero.
os.makedirs(work, exist_ok=True)
hold_log = os.path.join(work, "hold_table.log")
print(f"layout_metrics: hold table in openroad, log {hold_log}", flush=True)
environment = dict(os.environ, HOLD_DB=database_path, HOLD_REPORT=os.path.join(work, "hold_table.txt"))
with open(hold_log, "w") as log:
    try:
        status = subprocess.run(["openroad", "-no_init", "-exit", "-threads", os.environ.get("FLOW_THREADS", "2"), "flow/hold_table.tcl"],
                                stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=3600).returncode
    except FileNotFoundError:
        status = "no openroad"
    except subprocess.TimeoutExpired:
        status = "a time-out"

# Read the class rows, the total and the table's own verdict
hold_classes = []
hold_total = None
hold_passed = None
hold_failure = ""
unparsed = None
in_table = False
for line in open(hold_log, errors="replace"):
    line = line.rstrip()
    if match := re.match(r"hold_table: PASS (\d+) hold buffers", line):
        hold_passed = int(match[1])
    elif line.startswith("hold_table: FAIL "):
        hold_failure = hold_failure or f", {line.removeprefix('hold_table: FAIL ')}"
    elif re.fullmatch(r"Hold buffers of .* by endpoint class", line):
        in_table = True
    elif not in_table or line.startswith("class "):
        continue
    elif match := re.fullmatch(r"total\s+(\d+)\s+(\d+)\s+(\d+\.\d+)", line):
        hold_total = (int(match[1]), int(match[2]), float(match[3]))
        in_table = False
    elif match := re.fullmatch(r"(\S.*?)\s+(\d+)\s+(\d+)\s+(\d+\.\d+)\s+(\d+)\s+(\d+)", line):
        hold_classes.append((match[1], int(match[2]), int(match[3])))
    else:
        unparsed = unparsed or line
hold_named = sum(inst.getName().startswith("hold") for inst in insts)
problem = ""
if status != 0 or hold_passed is None:
    problem = f"the table gave {status} and no PASS line{hold_failure}"
elif unparsed is not None:
    problem = f"unparsed line in the table: {unparsed}"
elif not hold_classes or hold_total is None:
    problem = "no table of classes with a total"
elif sum(buffers for _, _, buffers in hold_classes) != hold_total[1] or hold_total[1] != hold_passed:
    problem = f"the classes add up to {sum(buffers for _, _, buffers in hold_classes)}, the total is {hold_total[1]} and the PASS line {hold_passed}"
elif hold_passed != hold_named:
    problem = f"the table has {hold_passed} hold buffers and the database {hold_named} instances named hold*"
if problem:
    missing("hold buffers", f"{problem}; see {hold_log}")
else:
    print("layout_metrics: hold buffers by endpoint class", flush=True)
    for title, chains, buffers in hold_classes:
        print(f"layout_metrics:   {title:<26} {buffers:>6} in {chains:>5} chains")
    report(hold_total[1] <= MAX_HOLD_BUFFERS, "hold buffers",
           f"{hold_total[1]} in {hold_total[0]} chains, {hold_total[2]:.2f} um2", f"at most {MAX_HOLD_BUFFERS}")


# Read one of sign-off's ir tables: the named columns of every row, each by its own type
def read_table(path, columns):
    if not signoff_out:
        return None, "no sign-off out folder given"
    if not os.path.isfile(path):
        return None, f"{path} does not exist"
    with open(path, newline="") as table:
        rows = csv.reader(table)
        header = [name.strip().lower() for name in next(rows, [])]
        absent = [name for name, _ in columns if name.lower() not in header]
        if absent:
            return None, f"{path}: no column {', '.join(absent)} in the header {header}"
        places = [(header.index(name.lower()), kind) for name, kind in columns]
        values = []
        for number, row in enumerate(rows, 2):
            try:
                values.append(tuple(kind(row[place].strip()) for place, kind in places))
            except (IndexError, ValueError):
                return None, f"{path}, line {number}: unparsed row {row}"
    if not values:
        return None, f"{path} has no rows"
    return values, ""


# PCS supply pin shapes: the LEF's pins placed by the instance's transform
pcs = next((inst for inst in insts if inst.getMaster().getName() == "cxl_pcs"), None)
pin_shapes = collections.defaultdict(list)
if pcs is None:
    missing("PCS supply pins", "the database has no instance of cxl_pcs")
else:
    dbu = block.getDbUnitsPerMicron()
    transform = pcs.getTransform()
    for iterm in pcs.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None:
                    continue
                corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                for corner in corners:
                    transform.apply(corner)
                xs = sorted(corner.x() / dbu for corner in corners)
                ys = sorted(corner.y() / dbu for corner in corners)
                pin_shapes[iterm.getNet().getName()].append((box.getTechLayer().getName(), xs[0], ys[0], xs[1], ys[1]))
    for net, shapes in sorted(pin_shapes.items()):
        print(f"layout_metrics: {pcs.getName()} has {len(shapes)} {net} pin shapes on {', '.join(sorted({shape[0] for shape in shapes}))}")

# The tables give locations to 0.1 nm
PIN_TOLERANCE_UM = 0.0005


def on_pins(shapes, x, y, layer=None):
    return any((layer is None or layer == shape[0])
               and shape[1] - PIN_TOLERANCE_UM <= x <= shape[3] + PIN_TOLERANCE_UM
               and shape[2] - PIN_TOLERANCE_UM <= y <= shape[4] + PIN_TOLERANCE_UM for shape in shapes)


# Static IR drop at the PCS supply pins with the PCS drawing 90 mA
# Sign-off's ir check holds the worst node of each net to ir_drop_pct, which
# covers the PCS pins too. It gives no figure at the PCS pins and does not show
# the current that the PCS draws, so both are judged here. Its tables give
# nodes by layer and location, not by pin, so the nodes on the PCS's placed
# pin shapes are taken.
supplies = [(net.getName(), net.getSigType()) for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
if not supplies:
    missing("supply nets", "the database has no POWER or GROUND net")
for net, kind in supplies:
    shapes = pin_shapes.get(net, [])
    if not shapes:
        missing(f"IR drop at the PCS {net} pins", f"the PCS has no pin shape on {net}")
        missing(f"PCS current on {net}", f"the PCS has no pin shape on {net}")
        continue

    # Match voltages by location alone, since the solver labels every pin node M1
    rows, problem = read_table(os.path.join(signoff_out, "ir", f"{net}.voltage.csv"),
                               [("X location", float), ("Y location", float), ("Voltage", float)])
    voltages = [volts for x, y, volts in rows or [] if on_pins(shapes, x, y)]
    if rows is not None and not voltages:
        problem = f"no node of {net}.voltage.csv lies on the PCS {net} pins"
    if not voltages:
        missing(f"IR drop at the PCS {net} pins", problem)
    else:
        drops = [1000.0 * (SUPPLY_V - value if kind == "POWER" else value) for value in voltages]
        report(max(drops) <= MAX_DROP_MV, f"IR drop at the PCS {net} pins",
               f"{max(drops):.2f} mV worst, {sum(drops) / len(drops):.2f} mV mean over {len(drops)} pin nodes",
               f"{MAX_DROP_MV:.0f} mV, 2% of {SUPPLY_V:g} V")

    # Sum the current of every resistor that joins a node on the pins to one off them. The table
    # gives magnitudes only, so current that passes along a strap from one via to another counts
    # twice, and the sum is an upper bound on what the PCS draws.
    rows, problem = read_table(os.path.join(signoff_out, "ir", f"{net}.current.csv"),
                               [("Node0 Layer", str), ("Node0 X location", float), ("Node0 Y location", float),
                                ("Node1 Layer", str), ("Node1 X location", float), ("Node1 Y location", float),
                                ("Current", float)])
    currents = [abs(amps) for layer0, x0, y0, layer1, x1, y1, amps in rows or []
                if on_pins(shapes, x0, y0, layer0) != on_pins(shapes, x1, y1, layer1)]
    if rows is not None and not currents:
        problem = f"no resistor of {net}.current.csv reaches the PCS {net} pins"
    if not currents:
        missing(f"PCS current on {net}", problem)
    else:
        drawn = 1000.0 * sum(currents)
        report(drawn >= 0.99 * PCS_CURRENT_MA, f"PCS current on {net}",
               f"{drawn:.1f} mA through {len(currents)} resistors onto the u_pcs pins",
               f"at least {PCS_CURRENT_MA:g} mA, less 1%")

# Clock arrival at the port registers, in a timing session of each corner
# The channel port budgets count from the mean register arrival M, and the
# tree must place the channel port registers from 20 ps ahead of M to M. The
# registers at the PCS pins must see the PCS clock within 425 ps, or the
# falling-edge capture loses hold at the longest high time. SRAM clock pins lead by design and are left
# out. Sign-off's clocks check holds port registers within 30 ps, or 5% of the
# period, of M either way, so only the one-sided window and the PCS-face delay
# are judged here.
timing_script = r"""
# Latency of the active edge at each link_clk register
foreach pin [all_registers -clock_pins -clock link_clk] {
  set cell [get_cells -of_objects $pin]
  if {[regexp {^S?DFF?L} [get_property $cell ref_name]]} {
    set latency [expr {[get_property $pin arrival_max_fall] - 500.0}]
  } else {
    set latency [get_property $pin arrival_max_rise]
  }
  set macro [regexp {^(fakeram|fakeregfile|cxl_pcs)} [get_property $cell ref_name]]
  set clock_pin([get_full_name $cell]) [list [get_full_name $pin] $latency $macro]
}
puts "metrics registers [array size clock_pin]"

# Registers on the channel ports and at the PCS pins
proc list_registers {group cells} {
  global clock_pin
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[info exists clock_pin($name)] && ![lindex $clock_pin($name) 2]} {
      puts "metrics $group [lindex $clock_pin($name) 0] [lindex $clock_pin($name) 1]"
    }
  }
}
foreach name [array names clock_pin] {
  if {![lindex $clock_pin($name) 2]} { puts "metrics all $name [lindex $clock_pin($name) 1]" }
}
list_registers port [get_fanout -from [get_ports -filter "direction == input" {cache_* mem_* io_*}] -flat -endpoints_only -only_cells]
list_registers port [get_fanin -to [get_ports -filter "direction == output" {cache_* mem_* io_*}] -flat -startpoints_only -only_cells]
list_registers pcs [get_fanout -from [get_pins {u_pcs/rx_* u_pcs/link_up}] -flat -endpoints_only -only_cells]
list_registers pcs [get_fanin -to [get_pins {u_pcs/tx_*}] -flat -startpoints_only -only_cells]
puts "metrics done"
"""
netlist = os.path.join(signoff_out, "layout", "final.v")
for corner in CORNERS:
    spef = os.path.join(signoff_out, "parasitics", f"{corner}.spef")
    absent = [path for path in (netlist, spef) if not os.path.isfile(path)]
    if not signoff_out or absent:
        problem = f"{' and '.join(absent)} missing" if signoff_out else "no sign-off out folder given"
        missing(f"port register offset at {corner}", problem)
        missing(f"PCS-face insertion delay at {corner}", "no timing session")
        continue
    os.makedirs(work, exist_ok=True)
    status, log_path = run_sta("layout_metrics", "clock_arrival", timing_script, corner, netlist, spef, work)
    groups = {"all": {}, "port": {}, "pcs": {}}
    finished = False
    for line in open(log_path):
        words = line.split()
        if words[:2] == ["metrics", "done"]:
            finished = True
        elif len(words) == 4 and words[0] == "metrics" and words[1] in groups:
            groups[words[1]][words[2]] = float(words[3])
    if status != 0 or not finished or not groups["all"] or not groups["port"] or not groups["pcs"]:
        missing(f"clock arrival at {corner}", f"sta gave {status}, {len(groups['port'])} port and {len(groups['pcs'])} PCS-face registers; see {log_path}")
        continue
    mean = sum(groups["all"].values()) / len(groups["all"])
    offsets = {pin: latency - mean for pin, latency in groups["port"].items()}
    early, late = min(offsets, key=offsets.get), max(offsets, key=offsets.get)
    report(PORT_OFFSET_PS[0] <= offsets[early] and offsets[late] <= PORT_OFFSET_PS[1], f"port register offset at {corner}",
           f"{offsets[early]:+.1f} ps ({early}) to {offsets[late]:+.1f} ps ({late}) from M = {mean:.1f} ps, "
           f"{len(offsets)} registers, mean of {len(groups['all'])}",
           f"{PORT_OFFSET_PS[0]:+g} to {PORT_OFFSET_PS[1]:+g} ps")
    deepest = max(groups["pcs"], key=groups["pcs"].get)
    report(groups["pcs"][deepest] <= MAX_PCS_INSERTION_PS, f"PCS-face insertion delay at {corner}",
           f"{min(groups['pcs'].values()):.1f} to {groups['pcs'][deepest]:.1f} ps ({deepest}), {len(groups['pcs'])} registers",
           f"at most {MAX_PCS_INSERTION_PS:g} ps")

print(f"layout_metrics: {'FAIL' if failures else 'PASS'} ({failures} misses)")
sys.exit(1 if failures else 0)
