# Floorplan check of cxl_ll
import os
import re
import sys

import odb

placed_path = sys.argv[1]
floorplan_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(os.path.dirname(placed_path), "2_floorplan.odb")
failures = 0


def report(passed, item, detail):
    global failures
    failures += not passed
    print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {item}: {detail}")


def load(path):
    if not os.path.exists(path):
        raise SystemExit(f"check_floorplan: FAIL {path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database


# Read the flow's settings
settings = {}
for line in open("flow/flow.mk"):
    match = re.match(r"export (\w+) \?= (.*)", line)
    if match:
        settings[match[1]] = match[2].strip()
print(f"check_floorplan: {placed_path}, floorplan {floorplan_path}")

database = load(placed_path)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]


def microns(value):
    return value / dbu


# Utilization at the floorplan, of cells and macros over the core, taps aside
target = float(settings.get("CORE_UTILIZATION", "nan"))
floorplan = load(floorplan_path).getChip().getBlock()
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in floorplan.getInsts()
           if not inst.getMaster().getName().startswith("TAPCELL"))
core_area = floorplan.getCoreArea().dx() * floorplan.getCoreArea().dy()
utilization = 100.0 * area / core_area
report(target == 56 and abs(utilization - target) <= 1.5, "utilization",
       f"{utilization:.1f}% at the floorplan, flow setting {target:g}% (56 +- 1.5)")

# Outline about 1.6:1, long east-west
ratio = die.dx() / die.dy()
report(1.5 <= ratio <= 1.7, "outline", f"{microns(die.dx()):.3f} x {microns(die.dy()):.3f} um, {ratio:.2f}:1 (1.5 to 1.7)")

# PCS centred on the south edge, R0, with its halo, no rows near it and M7 blocked over it
pcs = [inst for inst in macros if inst.getMaster().getName() == "cxl_pcs"]
report(len(pcs) == 1, "PCS", f"{len(pcs)} instance of cxl_pcs")
if pcs:
    pcs = pcs[0]
    box = pcs.getBBox()
    offset = microns((box.xMin() + box.xMax()) - (die.xMin() + die.xMax())) / 2
    report(abs(offset) <= 1.0 and box.yMin() - core.yMin() <= dbu, "PCS place",
           f"{microns(box.xMin()):.3f}, {microns(box.yMin()):.3f}, {offset:+.3f} um from the centre line, on the core's south edge")
    report(pcs.getOrient() == "R0", "PCS orientation", pcs.getOrient())
    halo = pcs.getHalo()
    wanted = round(float(settings.get("PCS_HALO", "0")) * dbu)
    sides = [halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()] if halo else []
    report(bool(sides) and min(sides) >= 5 * dbu and wanted >= 5 * dbu, "PCS halo",
           f"{[microns(side) for side in sides]} um, flow setting {settings.get('PCS_HALO')} um (at least 5)")
    near = [row.getName() for row in block.getRows()
            if row.getBBox().xMax() > box.xMin() - 5 * dbu and row.getBBox().xMin() < box.xMax() + 5 * dbu
            and row.getBBox().yMax() > box.yMin() - 5 * dbu and row.getBBox().yMin() < box.yMax() + 5 * dbu]
    report(not near, "PCS keep-out", f"{len(near)} rows within 5 um of the PCS")
    covered = [obstruction for obstruction in block.getObstructions()
               if obstruction.getBBox().getTechLayer().getName() == "M7"
               and obstruction.getBBox().xMin() <= box.xMin() and obstruction.getBBox().xMax() >= box.xMax()
               and obstruction.getBBox().yMin() <= box.yMin() and obstruction.getBBox().yMax() >= box.yMax()]
    report(bool(covered), "PCS M7 blockage", f"{len(covered)} M7 routing blockage covering the PCS")


# SRAMs in facing pairs: R0 and MY only, each MY facing an R0 across a channel
def check_pairs(master, count, channel, region):
    group = sorted((inst for inst in macros if inst.getMaster().getName() == master), key=lambda inst: inst.getBBox().xMin())
    report(len(group) == count, f"{master} count", f"{len(group)} (expected {count})")
    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in group if inst.getOrient() not in ("R0", "MY")]
    report(not wrong, f"{master} orientation", ", ".join(wrong) or "R0 and MY only")
    rows = {}
    for inst in group:
        rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    unpaired = []
    for row in rows.values():
        for left, right in zip(row[0::2], row[1::2]):
            gap = microns(right.getBBox().xMin() - left.getBBox().xMax())
            if left.getOrient() != "MY" or right.getOrient() != "R0" or gap < channel:
                unpaired.append(f"{left.getName()} {left.getOrient()} and {right.getName()} {right.getOrient()} {gap:.2f} um apart")
            channel_box = (left.getBBox().xMax(), left.getBBox().yMin(), right.getBBox().xMin(), left.getBBox().yMax())
            crowded = [r.getName() for r in block.getRows() if r.getBBox().xMax() > channel_box[0] and r.getBBox().xMin() < channel_box[2]
                       and r.getBBox().yMax() > channel_box[1] and r.getBBox().yMin() < channel_box[3]]
            if crowded:
                unpaired.append(f"rows in the channel of {left.getName()}")
    report(not unpaired, f"{master} pairs", "; ".join(unpaired) or f"facing pairs with channels of at least {channel} um and no rows")
    outside = [inst.getName() for inst in group if not region(inst.getBBox())]
    report(not outside, f"{master} region", ", ".join(outside) or "in place")


# Replay SRAMs in one row under the north port band in the west, queue SRAMs in the north-east corner, three pairs above two
band = round(float(settings.get("NORTH_BAND", "0")) * dbu)
north = core.yMax() - band - round(0.1 * dbu)
middle = (die.xMin() + die.xMax()) // 2
check_pairs("fakeram_256x128", 8, 9, lambda box: box.yMax() >= north and box.xMax() <= die.xMin() + 0.7 * die.dx())
check_pairs("fakeregfile_128x64", 10, 7, lambda box: box.xMin() >= middle)
queue_rows = {}
for inst in macros:
    if inst.getMaster().getName() == "fakeregfile_128x64":
        queue_rows.setdefault(inst.getBBox().yMin(), []).append(inst.getBBox())
rows = [queue_rows[y] for y in sorted(queue_rows, reverse=True)]
stacked = ([len(row) for row in rows] == [6, 4] and min(box.yMax() for box in rows[0]) >= north
           and core.xMax() - max(box.xMax() for box in rows[1]) <= round(0.1 * dbu))
report(stacked, "fakeregfile_128x64 corner", f"rows of {[len(row) for row in rows]} from the north port band, the lower one against the east edge")

# Macros on the manufacturing grid and their pin tracks
grid = round(tech.getManufacturingGrid()) or 1
off = [inst.getName() for inst in macros
       if inst.getBBox().xMin() % grid or inst.getBBox().yMin() % grid or inst.getBBox().yMin() % round(0.048 * dbu)
       or (inst.getMaster().getName() == "cxl_pcs" and (inst.getBBox().xMin() % round(0.048 * dbu) or inst.getBBox().yMin() % round(0.192 * dbu)))]
report(not off, "macro grid", ", ".join(off) or f"{len(macros)} macros on the manufacturing grid and their pin tracks")
unplaced = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
report(not unplaced, "macro status", ", ".join(unplaced) or "all fixed")


# Pin sides and layers per port group
def pin_place(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return None, None, None
    box = boxes[0]
    if box.yMax() == die.yMax():
        side = "north"
    elif box.xMin() == die.xMin():
        side = "west"
    elif box.yMin() == die.yMin():
        side = "south"
    else:
        side = "east"
    return side, box.getTechLayer().getName(), (box.xMin() + box.xMax()) // 2


# Transmit ports over the replay row, link_clk_out at its east end, receive ports east of it
replay_east = max(inst.getBBox().xMax() for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128")
misplaced = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    side, layer, x = pin_place(bterm)
    if bterm.getSigType() in ("POWER", "GROUND"):
        group, wanted = "supply nets", layer == "M9"
    elif re.match(r"(cache|mem|io)_tx_", name):
        group, wanted = "transmit ports", side == "north" and layer in ("M5", "M7") and x < replay_east
    elif re.match(r"(cache|mem|io)_rx_", name):
        group, wanted = "receive ports", side == "north" and layer in ("M5", "M7") and x > replay_east
    elif name == "link_clk_out":
        group, wanted = "link_clk_out", side == "north" and abs(x - replay_east) <= 2 * dbu
    else:
        group, wanted = "ring, scan, clock, reset and test ports", side == "west" and layer in ("M4", "M6")
    misplaced.setdefault(group, [])
    if not wanted:
        misplaced[group].append(f"{name} ({side}, {layer})")
for group, names in misplaced.items():
    report(not names, f"pins of the {group}", ", ".join(names[:5]) or "on their edge and layers")

# Signals on M1 to M7 only, M8 and M9 for supplies
levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
top = block.getMaxRoutingLayer()
low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
report(high == "M7" and levels.get(low, 0) >= 1 and top == levels["M7"], "signal layers",
       f"flow setting {low} to {high}, database top routing level {top} (M7 is {levels['M7']})")


# Read the layers of a routed wire
def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer().getName())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer().getName())
        elif opcode == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getTopLayer().getName())


high_signals = [net.getName() for net in block.getNets() if not net.isSpecial() and net.getWire()
                and any(levels.get(layer, 0) > levels["M7"] for layer in wire_layers(net.getWire()))]
high_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
             and any(levels.get(box.getTechLayer().getName(), 0) > levels["M7"] for bpin in bterm.getBPins() for box in bpin.getBoxes())]
report(not high_signals and not high_pins, "supply layers", ", ".join(high_signals + high_pins) or "no signal wire or pin above M7")



# Scan chains: each from scan_in[i] to scan_out[i], through scan flip-flops, buffers, inverters and lockup latches
def kind(master):
    name = master.getName()
    names = {mterm.getName() for mterm in master.getMTerms()}
    if {"SI", "SE", "CLK"} <= names:
        return "scan"
    if re.match(r"D[HL]Lx", name):
        return "latch"
    if re.match(r"(BUF|HB|INV)", name):
        return "buffer"
    if name.startswith("ICG"):
        return "gate"
    if master.isBlock() or "CLK" in names:
        return "register"
    return "logic"


kinds = {}
for inst in insts:
    kinds.setdefault(inst.getMaster().getName(), kind(inst.getMaster()))


def kind_of(inst):
    return kinds[inst.getMaster().getName()]


def driven(net):
    return [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]


def outputs_of(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.getIoType() == "OUTPUT" and iterm.getNet()]


# Clock trees: the cells behind each clock mux that scan_clk reaches, named by the mux's other clock
def trace_back(net):
    while net is not None:
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
        if ports or len(drivers) != 1:
            return ports[0] if ports else None
        if drivers[0].getInst().getMaster().isBlock():
            return drivers[0].getMTerm().getName()
        if kind_of(drivers[0].getInst()) != "buffer":
            return None
        net = drivers[0].getInst().findITerm("A").getNet()


tree_of = {}
clock_muxes = set()
scan_clock = block.findBTerm("scan_clk")
pending = [scan_clock.getNet()] if scan_clock and scan_clock.getNet() else []
while pending:
    for iterm in driven(pending.pop()):
        inst = iterm.getInst()
        if kind_of(inst) == "buffer":
            pending.extend(outputs_of(inst))
        else:
            clock_muxes.add(inst)
for mux in clock_muxes:
    names = {trace_back(iterm.getNet()) for iterm in mux.getITerms() if iterm.getIoType() == "INPUT" and iterm.getNet()}
    names = sorted(name for name in names if name not in (None, "scan_clk", "test_mode"))
    tree = names[0] if len(names) == 1 else mux.getName()
    pending = outputs_of(mux)
    visited = set()
    while pending:
        for iterm in driven(pending.pop()):
            inst = iterm.getInst()
            if kind_of(inst) == "buffer" or (kind_of(inst) == "gate" and iterm.getMTerm().getName() == "CLK"):
                for net in outputs_of(inst):
                    if net.getId() not in visited:
                        visited.add(net.getId())
                        pending.append(net)
            elif kind_of(inst) in ("scan", "latch", "register"):
                tree_of[inst.getName()] = tree
    for inst in macros:
        if any(iterm.getIoType() == "OUTPUT" and iterm.getMTerm().getName() == tree for iterm in inst.getITerms()):
            tree_of[inst.getName()] = tree

# Registers whose D another tree reaches through logic: possible synchronizer first stages
trees = sorted(set(tree_of.values()))
marks = {}
pending = []
for inst in insts:
    if inst.getName() in tree_of:
        for net in outputs_of(inst):
            marks[net.getId()] = marks.get(net.getId(), 0) | 1 << trees.index(tree_of[inst.getName()])
            pending.append(net)
while pending:
    net = pending.pop()
    for iterm in driven(net):
        inst = iterm.getInst()
        if kind_of(inst) not in ("logic", "buffer") or inst in clock_muxes:
            continue
        for target in outputs_of(inst):
            merged = marks.get(target.getId(), 0) | marks[net.getId()]
            if merged != marks.get(target.getId(), 0):
                marks[target.getId()] = merged
                pending.append(target)


def foreign(inst):
    data = inst.findITerm("D").getNet()
    own = 1 << trees.index(tree_of[inst.getName()]) if inst.getName() in tree_of else 0
    return data is not None and marks.get(data.getId(), 0) & ~own != 0


# Follow each chain from its scan_in port
scan_flops = [inst for inst in insts if kind_of(inst) == "scan"]
chain_ports = sorted(bterm.getName() for bterm in block.getBTerms() if re.match(r"scan_(in|out)\[\d+\]$", bterm.getName()))
report(len(chain_ports) == 32 and all(f"scan_{side}[{index}]" in chain_ports for side in ("in", "out") for index in range(16)),
       "scan ports", f"{len(chain_ports)} scan_in and scan_out bits (expected 16 pairs)")
chained = {}
lengths = []
wrong_ends = []
broken = []
edge_order = []
crossings = []
for index in range(16):
    port = block.findBTerm(f"scan_in[{index}]")
    net = port.getNet() if port else None
    path = []
    last = None
    end = None
    stopped = False
    latched = False
    while net is not None and end is None:
        successors = []
        pending = [net]
        while pending:
            current = pending.pop()
            successors += [("port", bterm) for bterm in current.getBTerms() if bterm.getName().startswith("scan_out")]
            for iterm in driven(current):
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                if kind_of(inst) == "scan" and pin == "SI":
                    successors.append(("scan", inst))
                elif kind_of(inst) == "latch" and pin == "D":
                    successors.append(("latch", inst))
                elif kind_of(inst) == "buffer":
                    pending.extend(outputs_of(inst))
        if len(successors) != 1:
            broken.append(f"chain {index} forks or stops after {len(path)} flops ({len(successors)} successors)")
            stopped = True
            break
        what, item = successors[0]
        if what == "port":
            end = item.getName()
        elif what == "latch":
            latched = True
            net = item.findITerm("Q").getNet()
        else:
            if item.getName() in chained:
                broken.append(f"chain {index} meets {item.getName()} of chain {chained[item.getName()]}")
                stopped = True
                break
            chained[item.getName()] = index
            falling = item.getMaster().getName().startswith("SDFL")
            if last is not None:
                last_falling = last.getMaster().getName().startswith("SDFL")
                if falling and not last_falling:
                    edge_order.append(f"chain {index}: {last.getName()} to {item.getName()}")
                if falling == last_falling and tree_of.get(last.getName()) != tree_of.get(item.getName()) and not latched:
                    crossings.append(f"chain {index}: {last.getName()} to {item.getName()}")
            latched = False
            path.append(item)
            last = item
            net = item.findITerm("QN").getNet()
    if end is None and not stopped:
        broken.append(f"chain {index} ends without a port after {len(path)} flops")
    if end is not None and end != f"scan_out[{index}]":
        broken.append(f"chain {index} ends on {end}")
    if path and foreign(path[-1]):
        wrong_ends.append(f"chain {index} on {path[-1].getName()}")
    lengths.append(len(path))
report(not broken, "scan chain ports", "; ".join(broken[:4]) or "16 chains, each from scan_in[i] to scan_out[i]")
unchained = [inst.getName() for inst in scan_flops if inst.getName() not in chained]
report(bool(scan_flops) and not unchained, "scan flip-flops chained",
       f"{len(chained)} of {len(scan_flops)} in a chain" + (f", not {unchained[0]} and {len(unchained) - 1} more" if unchained else ""))
fed = sum(1 for inst in scan_flops if foreign(inst))
report(bool(trees) and not wrong_ends, "scan chain ends",
       "; ".join(wrong_ends) or f"no chain ends on one of the {fed} scan flip-flops that another of the {len(trees)} clock trees feeds")
report(not edge_order, "scan edge order", "; ".join(edge_order[:4]) or "no rising-edge flip-flop shifts into a falling-edge one")
report(not crossings, "scan lockups", "; ".join(crossings[:4]) or "a lockup latch at every change of tree between flops of one edge")
mean = sum(lengths) / len(lengths)
report(min(lengths) > 0 and max(lengths) - min(lengths) <= max(2, 0.01 * mean), "scan chain balance",
       f"lengths {min(lengths)} to {max(lengths)}, mean {mean:.1f} (spread at most 1% or 2 flops)")

print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({failures} misses)")
sys.exit(1 if failures else 0)
