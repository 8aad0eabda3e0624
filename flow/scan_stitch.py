# Scan chain stitching of cxl_ll
import math
import os
import re
import time

import odb
from openroad import Design, Tech

flow_dir = os.environ["FLOW_DIR"]
report_dir = os.environ["REPORT_DIR"]
chain_count = int(os.environ["SCAN_CHAINS"])
start = time.time()

tech = Tech()
design = Design(tech)
design.readDb(f"{flow_dir}/3_place.odb")
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def log(message):
    print(f"scan_stitch: {message}", flush=True)


def microns(value):
    return value / dbu


# Cell classes of the kit
def is_buffer(master):
    return re.match(r"(BUF|HB)", master.getName()) is not None


def is_inverter(master):
    return re.match(r"INV", master.getName()) is not None


def is_clock_gate(master):
    return master.getName().startswith("ICG")


def is_scan_flop(master):
    names = {mterm.getName() for mterm in master.getMTerms()}
    return {"SI", "SE", "CLK"} <= names


def is_sequential(master):
    return master.isBlock() or (not is_clock_gate(master)
                                and any(mterm.getSigType() == "CLOCK" and mterm.getIoType() == "INPUT" for mterm in master.getMTerms()))


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]


def outputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getIoType() == "OUTPUT" and iterm.getNet()]


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Trace a net back through buffers and inverters to its source, a port name or a macro pin name
def source_of(net):
    while True:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
        if len(drivers) != 1:
            return None
        master = drivers[0].getInst().getMaster()
        if master.isBlock():
            return drivers[0].getMTerm().getName()
        if not (is_buffer(master) or is_inverter(master)):
            return None
        net = drivers[0].getInst().findITerm("A").getNet()
        if net is None:
            return None


# Find the clock muxes: the first cells other than buffers that scan_clk reaches
scan_clock = block.findBTerm("scan_clk").getNet()
muxes = []
pending = [scan_clock]
while pending:
    net = pending.pop()
    for iterm in loads(net):
        inst = iterm.getInst()
        if is_buffer(inst.getMaster()) or is_inverter(inst.getMaster()):
            pending.extend(output.getNet() for output in outputs(inst))
        elif inst not in muxes:
            muxes.append(inst)

# Name each tree after the functional clock that its mux selects outside test mode
trees = {}
for mux in muxes:
    sources = {source_of(iterm.getNet()) for iterm in mux.getITerms() if iterm.getIoType() == "INPUT" and iterm.getNet()}
    functional = sorted(name for name in sources if name not in (None, "scan_clk", "test_mode"))
    if len(functional) != 1 or len(outputs(mux)) != 1:
        raise SystemExit(f"scan_stitch: clock mux {mux.getName()} has functional sources {functional}")
    trees[functional[0]] = outputs(mux)[0].getNet()
log(f"clock trees from scan_clk: {', '.join(f'{name} at {mux.getName()}' for name, mux in zip(trees, muxes))}")

# Assign every clock sink to its tree, through buffers, inverters and clock gates
tree_of = {}
for name, root in trees.items():
    pending = [root]
    seen = set()
    while pending:
        net = pending.pop()
        for iterm in loads(net):
            inst = iterm.getInst()
            master = inst.getMaster()
            if is_buffer(master) or is_inverter(master) or (is_clock_gate(master) and iterm.getMTerm().getName() == "CLK"):
                for output in outputs(inst):
                    if output.getNet().getId() not in seen:
                        seen.add(output.getNet().getId())
                        pending.append(output.getNet())
            elif is_sequential(master):
                tree_of[inst.getName()] = name

# Macros that source a tree belong to it
for name in trees:
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and any(iterm.getMTerm().getName() == name for iterm in outputs(inst)):
            tree_of.setdefault(inst.getName(), name)

# Mark the nets that each tree's registers and macros drive, and carry the marks through the logic
tree_bit = {name: 1 << index for index, name in enumerate(trees)}
marks = {}
pending = []
for inst in block.getInsts():
    if inst.getName() in tree_of:
        for output in outputs(inst):
            net = output.getNet()
            marks[net.getId()] = marks.get(net.getId(), 0) | tree_bit[tree_of[inst.getName()]]
            pending.append(net)
while pending:
    net = pending.pop()
    mark = marks[net.getId()]
    for iterm in loads(net):
        inst = iterm.getInst()
        master = inst.getMaster()
        if is_sequential(master) or is_clock_gate(master) or inst in muxes:
            continue
        for output in outputs(inst):
            target = output.getNet()
            if marks.get(target.getId(), 0) | mark != marks.get(target.getId(), 0):
                marks[target.getId()] = marks.get(target.getId(), 0) | mark
                pending.append(target)


# Collect the scan flip-flops: edge from the kit's name, tree, and whether another tree feeds D.
# A register whose D sees another tree may be a synchronizer's first stage, so no chain ends on one.
class Flop:
    def __init__(self, inst):
        self.inst = inst
        self.name = inst.getName()
        self.x, self.y = center(inst)
        self.falling = inst.getMaster().getName().startswith("SDFL")
        self.tree = tree_of.get(self.name)
        data = inst.findITerm("D").getNet()
        foreign = marks.get(data.getId(), 0) & ~tree_bit.get(self.tree, 0) if data else 0
        self.crossing = foreign != 0


flops = [Flop(inst) for inst in block.getInsts() if is_scan_flop(inst.getMaster())]
unclocked = [flop.name for flop in flops if flop.tree is None]
if unclocked:
    raise SystemExit(f"scan_stitch: {len(unclocked)} scan flip-flops on no tree from scan_clk, such as {unclocked[0]}")
unknown = [flop.name for flop in flops if not re.match(r"SDF[HL]", flop.inst.getMaster().getName())]
if unknown:
    raise SystemExit(f"scan_stitch: scan flip-flops of unknown edge, such as {unknown[0]}")
total = len(flops)
by_tree = {}
for flop in flops:
    by_tree.setdefault(flop.tree, []).append(flop)
log(f"{total} scan flip-flops: " + ", ".join(f"{name} {len(members)}" for name, members in by_tree.items())
    + f"; {sum(flop.falling for flop in flops)} falling-edge; {sum(flop.crossing for flop in flops)} fed from another tree")

# Balanced chain sizes
sizes = [total // chain_count + (1 if index < total % chain_count else 0) for index in range(chain_count)]

# Keep each smaller tree whole in one chain: the chain whose stripe holds its median flop
major = max(by_tree, key=lambda name: len(by_tree[name]))
everything = sorted(flops, key=lambda flop: (flop.y, flop.x))
stripe_of = {}
position = 0
for index, size in enumerate(sizes):
    for flop in everything[position:position + size]:
        stripe_of[flop.name] = index
    position += size
quota = list(sizes)
blocks = {index: [] for index in range(chain_count)}
for name, members in by_tree.items():
    if name == major:
        continue
    median = sorted(members, key=lambda flop: (flop.y, flop.x))[len(members) // 2]
    index = stripe_of[median.name]
    if len(members) > quota[index]:
        raise SystemExit(f"scan_stitch: tree {name} has {len(members)} flip-flops, more than chain {index} can take ({quota[index]})")
    blocks[index].append(members)
    quota[index] -= len(members)

# Split the main tree's flops into horizontal stripes of those quotas, from the south
main = sorted(by_tree[major], key=lambda flop: (flop.y, flop.x))
stripes = []
position = 0
for index in range(chain_count):
    stripes.append(main[position:position + quota[index]])
    position += quota[index]


# Order a group in lanes of equal count, alternately east and west from the west side.
# An even number of lanes brings the group back to the west, where the scan ports are.
def serpentine(group, previous):
    if len(group) < 2:
        return list(group)
    xs = [flop.x for flop in group]
    ys = [flop.y for flop in group]
    width = max(max(xs) - min(xs), dbu)
    height = max(max(ys) - min(ys), dbu)
    lanes = min(2 * max(1, round(math.sqrt(len(group) * height / (12 * width)))), len(group))
    rising = sorted(group, key=lambda flop: (flop.y, flop.x))
    if previous[1] > (min(ys) + max(ys)) / 2:
        rising.reverse()
    ordered = []
    for lane in range(lanes):
        members = rising[lane * len(group) // lanes:(lane + 1) * len(group) // lanes]
        ordered.extend(sorted(members, key=lambda flop: flop.x, reverse=lane % 2 == 1))
    return ordered


# Order each chain: falling-edge flops first, then the rising ones, smaller trees ahead of the main one
chains = []
for index in range(chain_count):
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or block.findBTerm(f"scan_out[{index}]") is None:
        raise SystemExit(f"scan_stitch: port scan_in[{index}] or scan_out[{index}] is missing")
    box = port.getBBox()
    previous = (box.xMin(), (box.yMin() + box.yMax()) // 2)
    members = [flop for group in blocks[index] for flop in group] + stripes[index]
    groups = []
    for falling in (True, False):
        edge = [flop for flop in members if flop.falling == falling]
        for name in sorted({flop.tree for flop in edge}, key=lambda name: (name == major, name)):
            groups.append([flop for flop in edge if flop.tree == name])
    order = []
    for group in groups:
        order.extend(serpentine(group, previous))
        previous = (order[-1].x, order[-1].y)

    # Move the last flop that no other tree feeds to the end
    if order[-1].crossing:
        last = max(position for position, flop in enumerate(order)
                   if not flop.crossing and flop.falling == order[-1].falling and flop.tree == order[-1].tree)
        order.append(order.pop(last))
    chains.append(order)


# Connect one pin to a net, leaving a tie cell that loses its last load behind as nothing
def connect(iterm, net):
    old = iterm.getNet()
    if old is not None:
        iterm.disconnect()
        remove_tie(old)
    iterm.connect(net)


def remove_tie(net):
    if loads(net) or [bterm for bterm in net.getBTerms()]:
        return
    for driver in list(net.getITerms()):
        inst = driver.getInst()
        if inst.getMaster().getName().startswith("TIE"):
            odb.dbInst_destroy(inst)
    if not list(net.getITerms()):
        odb.dbNet_destroy(net)


def new_cell(master_name, name, location):
    master = db.findMaster(master_name)
    if master is None:
        raise SystemExit(f"scan_stitch: cell {master_name} not in the libraries")
    inst = odb.dbInst_create(block, master, name)
    x = min(max(location[0], core.xMin()), core.xMax() - master.getWidth())
    y = min(max(location[1], core.yMin()), core.yMax() - master.getHeight())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    return inst


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        raise SystemExit(f"scan_stitch: net {name} exists already")
    return net


def output_net(flop):
    pin = flop.inst.findITerm("QN")
    if pin.getNet() is None:
        pin.connect(new_net(f"{flop.name}_scan"))
    return pin.getNet()


# Stitch each chain from its scan_in buffer to its scan_out buffer.
# Where the tree changes between flops of one edge, a lockup latch on the launching clock
# holds the data for half a cycle, since the two trees are not balanced against each other.
added = 0
lockups = [[] for _ in chains]
for index, order in enumerate(chains):
    inport = block.findBTerm(f"scan_in[{index}]")
    outport = block.findBTerm(f"scan_out[{index}]")
    in_net = inport.getNet() or new_net(f"scan_in[{index}]")
    if inport.getNet() is None:
        inport.connect(in_net)
    box = inport.getBBox()
    buffer = new_cell("BUFx2_ASAP7_75t_L", f"scan_in{index}_buffer", (core.xMin(), box.yMin()))
    buffer.findITerm("A").connect(in_net)
    chain_net = new_net(f"scan_in{index}_buffered")
    buffer.findITerm("Y").connect(chain_net)
    added += 1

    previous = None
    for flop in order:
        if previous is not None and previous.tree != flop.tree and previous.falling == flop.falling:
            cell = "DHLx1_ASAP7_75t_L" if previous.falling else "DLLx1_ASAP7_75t_L"
            name = f"scan_lockup{index}_{len(lockups[index])}"
            latch = new_cell(cell, name, ((previous.x + flop.x) // 2, (previous.y + flop.y) // 2))
            latch.findITerm("CLK").connect(previous.inst.findITerm("CLK").getNet())
            latch.findITerm("D").connect(chain_net)
            chain_net = new_net(f"{name}_q")
            latch.findITerm("Q").connect(chain_net)
            lockups[index].append(f"{name} ({previous.tree} to {flop.tree})")
            added += 1
        connect(flop.inst.findITerm("SI"), chain_net)
        chain_net = output_net(flop)
        previous = flop

    # Replace the RTL's tie on scan_out by the chain's end
    tied = outport.getNet()
    if tied is not None:
        outport.disconnect()
        remove_tie(tied)
    box = outport.getBBox()
    buffer = new_cell("BUFx2_ASAP7_75t_L", f"scan_out{index}_buffer", (core.xMin(), box.yMin()))
    buffer.findITerm("A").connect(chain_net)
    port_name = f"scan_out[{index}]"
    out_net = new_net(port_name if block.findNet(port_name) is None else f"scan_out{index}_port")
    buffer.findITerm("Y").connect(out_net)
    outport.connect(out_net)
    added += 1
log(f"{added} cells added: {2 * chain_count} port buffers, {sum(len(names) for names in lockups)} lockup latches")

# Supply pins of the new cells, then legalize
design.evalTclString("global_connect")
if added:
    design.evalTclString("detailed_placement")
    design.evalTclString("check_placement -verbose")


# Trace each chain back from its pins and count the inversions on the way
def trace(index):
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    path = []
    inversions = 0
    cells = set()
    while True:
        successors = []
        pending = [(net, 0)]
        while pending:
            current, flips = pending.pop()
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                    successors.append(("port", bterm.getName(), flips))
            for iterm in loads(current):
                inst = iterm.getInst()
                master = inst.getMaster()
                pin = iterm.getMTerm().getName()
                if is_scan_flop(master) and pin == "SI":
                    successors.append(("flop", inst, flips + 1))
                elif re.match(r"D[HL]Lx", master.getName()) and pin == "D":
                    successors.append(("latch", inst, flips))
                elif is_buffer(master) or is_inverter(master):
                    pending.extend((output.getNet(), flips + is_inverter(master)) for output in outputs(inst))
        if len(successors) != 1:
            raise SystemExit(f"scan_stitch: chain {index} has {len(successors)} successors after {len(path)} flops")
        kind, item, flips = successors[0]
        inversions += flips
        if kind == "port":
            return path, inversions, item
        if item.getName() in cells:
            raise SystemExit(f"scan_stitch: chain {index} loops at {item.getName()}")
        cells.add(item.getName())
        if kind == "flop":
            path.append(item.getName())
            net = item.findITerm("QN").getNet()
        else:
            net = item.findITerm("Q").getNet()


by_name = {flop.name: flop for flop in flops}
rows = []
chained = set()
for index, order in enumerate(chains):
    path, inversions, end = trace(index)
    if path != [flop.name for flop in order] or end != f"scan_out[{index}]":
        raise SystemExit(f"scan_stitch: chain {index} traces to {end} through {len(path)} flops, not as stitched")
    chained.update(path)
    points = [center(block.findInst(f"scan_in{index}_buffer"))]
    points += [center(block.findInst(name)) for name in path] + [center(block.findInst(f"scan_out{index}_buffer"))]
    links = [abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])]
    counts = {}
    for name in path:
        counts[by_name[name].tree] = counts.get(by_name[name].tree, 0) + 1
    rows.append((index, len(path), ",".join(f"{name}:{count}" for name, count in counts.items()),
                 sum(by_name[name].falling for name in path), sum(not by_name[name].falling for name in path),
                 len(lockups[index]), inversions % 2, microns(sum(links)), microns(max(links)), path[0], path[-1]))
    if by_name[path[-1]].crossing:
        raise SystemExit(f"scan_stitch: chain {index} ends on {path[-1]}, which another tree feeds")
if len(chained) != total:
    raise SystemExit(f"scan_stitch: {len(chained)} of {total} scan flip-flops chained")

# Chain report
lengths = [row[1] for row in rows]
with open(f"{report_dir}/3_scan_chains.txt", "w") as report:
    report.write("Scan chains of cxl_ll, stitched by location on the placed database\n")
    report.write(f"{total} scan flip-flops in {chain_count} chains, lengths {min(lengths)} to {max(lengths)}\n")
    report.write("Parity 1: scan_out shows the inverse of the bit shifted in, since each flip-flop has only QN.\n")
    report.write("Wire is the Manhattan length from the scan_in buffer through the flops to the scan_out buffer,\n")
    report.write("and longest its longest single step.\n\n")
    report.write(f"{'chain':>5} {'length':>6} {'trees':<26} {'falling':>7} {'rising':>6} {'lockups':>7} {'parity':>6} "
                 f"{'wire_um':>8} {'longest_um':>10}  first_flop  last_flop\n")
    for row in rows:
        report.write(f"{row[0]:>5} {row[1]:>6} {row[2]:<26} {row[3]:>7} {row[4]:>6} {row[5]:>7} {row[6]:>6} {row[7]:>8.1f} {row[8]:>10.1f}  "
                     f"{row[9]}  {row[10]}\n")
    report.write("\nLockup latches\n")
    for index, names in enumerate(lockups):
        for name in names:
            report.write(f"chain {index}: {name}\n")
for row in rows:
    log(f"chain {row[0]:2d}: {row[1]} flops, {row[2]}, {row[3]} falling, {row[5]} lockups, parity {row[6]}, {row[7]:.0f} um, longest step {row[8]:.0f} um")

# Write the netlist for the shift simulation, and the database under a working name, then rename it
design.evalTclString(f"write_verilog {flow_dir}/3_scan.v")
design.writeDb(f"{flow_dir}/3_scan.odb.part")
os.replace(f"{flow_dir}/3_scan.odb.part", f"{flow_dir}/3_scan.odb")
log(f"stitched in {time.time() - start:.0f} s")
