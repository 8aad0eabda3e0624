# ECO 1 netlist edit and placement
import os
import re
import time

import odb
from openroad import Design, Tech

start_db = os.environ["ECO1_START"]
eco_dir = os.environ["ECO1_DIR"]
output_db = os.environ["ECO1_PLACED"]
net_list = os.environ["ECO1_NETS"]
started = time.time()

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/load.tcl")
design.evalTclString(f"load_stage {start_db}")
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()


def log(message):
    print(f"eco1_edit: {message}", flush=True)


# The database keeps the netlist's escaped brackets in instance names
def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_inst(name):
    inst = block.findInst(escaped(name))
    if inst is None:
        raise SystemExit(f"eco1_edit: FAIL no instance {name} in {start_db}")
    return inst


def find_net(name):
    net = block.findNet(name)
    if net is None:
        raise SystemExit(f"eco1_edit: FAIL no net {name} in {start_db}")
    return net


def pin_net(inst, pin):
    net = inst.findITerm(pin).getNet()
    if net is None:
        raise SystemExit(f"eco1_edit: FAIL {inst.getName()}/{pin} is unconnected")
    return net


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    raise SystemExit(f"eco1_edit: FAIL net {net.getName()} has no driving cell")


def expect_master(inst, pattern):
    if not re.match(pattern, inst.getMaster().getName()):
        raise SystemExit(f"eco1_edit: FAIL {inst.getName()} is a {inst.getMaster().getName()}, not {pattern}")


# Every net that gains or loses a pin, and every new cell
touched = {}
added = []
anchors = {}


def touch(net):
    touched[net.getName()] = net


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        raise SystemExit(f"eco1_edit: FAIL net {name} exists already")
    touch(net)
    return net


def new_cell(master_name, name, pins, near):
    master = db.findMaster(master_name)
    inst = odb.dbInst_create(block, master, escaped(name))
    if inst is None:
        raise SystemExit(f"eco1_edit: FAIL instance {name} exists already")
    for pin, net in pins.items():
        inst.findITerm(pin).connect(net)
        touch(net)
    added.append(inst)
    anchors[inst.getName()] = near
    return inst


def reconnect(inst, pin, net):
    iterm = inst.findITerm(pin)
    if iterm.getNet() is not None:
        touch(iterm.getNet())
    iterm.disconnect()
    iterm.connect(net)
    touch(net)


# Read the controls of the counter crossing from its bit 81, the STATUS bit 0 of release 1.0
# A snapshot bit is Q & hold | start & data, a ring copy bit is Q & keep | load & snapshot.
snapshot_81 = find_inst("u_counter_cdc.snapshot[81]_reg")
snapshot_next = driver(pin_net(snapshot_81, "D"))
expect_master(snapshot_next, "AO21x")
snapshot_hold = pin_net(snapshot_next, "A2")
snapshot_load = driver(pin_net(snapshot_next, "B"))
expect_master(snapshot_load, "AND3x")
snapshot_q_81 = pin_net(snapshot_next, "A1")
snapshot_inverter = driver(snapshot_q_81)
link_controls = [pin_net(snapshot_load, pin) for pin in ("A", "C")]
if pin_net(snapshot_load, "B").getName() != "status_link_up":
    raise SystemExit("eco1_edit: FAIL the snapshot load gate of bit 81 does not take status_link_up on its B pin")

ring_81 = find_inst("u_counter_cdc.ring_counters[81]_reg")
ring_next = driver(pin_net(ring_81, "D"))
expect_master(ring_next, "AO21x")
ring_keep = pin_net(ring_next, "A2")
ring_load = driver(pin_net(ring_next, "B"))
expect_master(ring_load, "AND3x")
ring_inverter = driver(pin_net(ring_next, "A1"))
ring_controls = [pin_net(ring_load, pin) for pin in ("A", "B", "C") if pin_net(ring_load, pin) != snapshot_q_81]
if len(ring_controls) != 2:
    raise SystemExit("eco1_edit: FAIL the ring load gate of bit 81 does not take snapshot bit 81")

# Sources of the new bits on the link side
# lc_window_full is the true output of its register. The replay register has only QN, so it gets an inverter.
replay_register = find_inst("u_tx.u_replay.active_reg")
window_full = find_net("lc_window_full")
replay_state = new_net("status_replay")
new_cell("INVx1_ASAP7_75t_L", "eco1_replay_state", {"A": pin_net(replay_register, "QN"), "Y": replay_state},
         replay_register)
sources = {82: ("replay", replay_state), 83: ("window_full", window_full)}

# Add the snapshot and ring copy of each bit
# Both go into the scan chain just ahead of bit 81 of their clock domain, so each chain keeps its parity.
ring_status = {}
link_chain_in = pin_net(snapshot_81, "SI")
ring_chain_in = pin_net(ring_81, "SI")
for bit, (name, source) in sources.items():
    snapshot_q = new_net(f"snapshot_{name}")
    snapshot_qn = new_net(f"snapshot_{name}_n")
    snapshot_d = new_net(f"snapshot_{name}_next")
    snapshot_start = new_net(f"snapshot_{name}_load")
    new_cell("AND3x1_ASAP7_75t_L", f"eco1_snapshot_{name}_load",
             {"A": link_controls[0], "B": source, "C": link_controls[1], "Y": snapshot_start}, snapshot_load)
    new_cell("AO21x1_ASAP7_75t_L", f"eco1_snapshot_{name}_next",
             {"A1": snapshot_q, "A2": snapshot_hold, "B": snapshot_start, "Y": snapshot_d}, snapshot_next)
    new_cell("INVx1_ASAP7_75t_L", f"eco1_snapshot_{name}_q", {"A": snapshot_qn, "Y": snapshot_q}, snapshot_inverter)
    new_cell("SDFHx1_ASAP7_75t_L", f"u_counter_cdc.snapshot[{bit}]_reg",
             {"CLK": pin_net(snapshot_81, "CLK"), "D": snapshot_d, "SE": pin_net(snapshot_81, "SE"),
              "SI": link_chain_in, "QN": snapshot_qn}, snapshot_81)
    link_chain_in = snapshot_qn

    ring_q = new_net(f"ring_status_{name}")
    ring_qn = new_net(f"ring_status_{name}_n")
    ring_d = new_net(f"ring_status_{name}_next")
    ring_copy = new_net(f"ring_status_{name}_load")
    new_cell("AND3x1_ASAP7_75t_L", f"eco1_ring_status_{name}_load",
             {"A": snapshot_q, "B": ring_controls[0], "C": ring_controls[1], "Y": ring_copy}, ring_load)
    new_cell("AO21x1_ASAP7_75t_L", f"eco1_ring_status_{name}_next",
             {"A1": ring_q, "A2": ring_keep, "B": ring_copy, "Y": ring_d}, ring_next)
    new_cell("INVx1_ASAP7_75t_L", f"eco1_ring_status_{name}_q", {"A": ring_qn, "Y": ring_q}, ring_inverter)
    new_cell("SDFHx1_ASAP7_75t_L", f"u_counter_cdc.ring_counters[{bit}]_reg",
             {"CLK": pin_net(ring_81, "CLK"), "D": ring_d, "SE": pin_net(ring_81, "SE"),
              "SI": ring_chain_in, "QN": ring_qn}, ring_81)
    ring_chain_in = ring_qn
    ring_status[bit - 80] = (name, ring_q)
reconnect(snapshot_81, "SI", link_chain_in)
reconnect(ring_81, "SI", ring_chain_in)

# Answer a STATUS read with the new bits
# The ring node's next word takes read_value only on a request outside the ring reset, and read_value is 0 in bits 2
# and 3 of STATUS in release 1.0, so each bit's next value is ORed with the request for STATUS and the status bit.
# In release 1.0's netlist, _02449_ is the request outside reset (AND3 of the inverted reset, the node and kind match
# and ring_in_valid) and _02558_ is the STATUS address match (AND5 over ring_in_data[39:32]).
request = find_net("_02449_")
status_address = find_net("_02558_")
expect_master(driver(request), "AND3x")
expect_master(driver(status_address), "AND5x")
status_read = new_net("status_read")
new_cell("AND2x2_ASAP7_75t_L", "eco1_status_read", {"A": request, "B": status_address, "Y": status_read},
         driver(status_address))
for bit, (name, ring_q) in ring_status.items():
    word = find_inst(f"u_ring.ring_out_data[{bit}]_reg")
    old_next = pin_net(word, "D")
    word_next = new_net(f"ring_out_data_{bit}_next")
    new_cell("AO21x1_ASAP7_75t_L", f"eco1_status_{name}_read",
             {"A1": status_read, "A2": ring_q, "B": old_next, "Y": word_next}, word)
    reconnect(word, "D", word_next)
design.evalTclString("global_connect")
log(f"{len(added)} cells added: {', '.join(inst.getName() for inst in added)}")

# Start each new cell on the cell that it copies or feeds
placed = set(added)
for inst in added:
    inst.setLocation(*anchors[inst.getName()].getLocation())
    inst.setPlacementStatus("PLACED")

# Legalize the new cells alone
# Fill gives way to them and comes back afterwards. Every other cell is locked, so none of release 1.0's moves.
design.evalTclString("remove_fillers")
statuses = {}
for inst in block.getInsts():
    if inst in placed:
        continue
    statuses[inst.getName()] = inst.getPlacementStatus()
    if inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
design.evalTclString("detailed_placement")
for inst in block.getInsts():
    if inst.getName() in statuses and statuses[inst.getName()] == "PLACED":
        inst.setPlacementStatus("PLACED")
design.evalTclString("check_placement -verbose")
for inst in added:
    x, y = inst.getLocation()
    log(f"{inst.getName()} ({inst.getMaster().getName()}) at {x / dbu:.3f} {y / dbu:.3f}")

# Find the chain of a flip-flop by walking back from its SI to a scan_in port
def chain_of(flop):
    net = pin_net(flop, "SI")
    for _ in range(100000):
        for bterm in net.getBTerms():
            match = re.match(r"scan_in\[(\d+)\]$", bterm.getName())
            if match:
                return int(match[1])
        cell = driver(net)
        pins = {iterm.getMTerm().getName(): iterm for iterm in cell.getITerms() if iterm.isInputSignal()}
        step = next((pins[name] for name in ("SI", "D", "A") if name in pins), None)
        if step is None or len(pins) > 4 and "SI" not in pins:
            raise SystemExit(f"eco1_edit: FAIL the chain walk stops at {cell.getName()}")
        net = step.getNet()
    raise SystemExit(f"eco1_edit: FAIL the chain walk from {flop.getName()} does not end")


# Copy release 1.0's chain report with the new flip-flops counted in
# Each chain gains flip-flops of one clock tree, and each flip-flop inverts, so the parity flips with an odd count.
chains = {}
for bit in sources:
    for register, tree in ((f"u_counter_cdc.snapshot[{bit}]_reg", "link_clk"),
                           (f"u_counter_cdc.ring_counters[{bit}]_reg", "ring_clk")):
        index = chain_of(find_inst(register))
        chains.setdefault(index, []).append((register, tree))
release_report = os.environ["ECO1_CHAINS_START"]
lines = open(release_report).read().splitlines()
table = next(number for number, line in enumerate(lines) if line.split()[:2] == ["chain", "length"])
for number in range(table + 1, table + 17):
    fields = lines[number].split()
    index = int(fields[0])
    if index not in chains:
        continue
    trees = dict(item.split(":") for item in fields[2].split(","))
    for register, tree in chains[index]:
        trees[tree] = str(int(trees.get(tree, "0")) + 1)
    count = len(chains[index])
    fields[1] = str(int(fields[1]) + count)
    fields[2] = ",".join(f"{tree}:{flops}" for tree, flops in trees.items())
    fields[4] = str(int(fields[4]) + count)
    fields[6] = str(int(fields[6]) ^ (count % 2))
    lines[number] = (f"{fields[0]:>5}{fields[1]:>7} {fields[2]:<30}{fields[3]:>4}{fields[4]:>7}{fields[5]:>8}"
                     f"{fields[6]:>7}{fields[7]:>9}{fields[8]:>11}  {'  '.join(fields[9:])}")
    log(f"chain {index} gains {', '.join(register for register, _ in chains[index])}: {fields[1]} flip-flops")
lines[0] += ", with the flip-flops of ECO 1"
lines.append("")
lines.append("ECO 1 inserts its flip-flops ahead of bit 81 of the counter crossing in each clock domain; wire lengths are release 1.0's")
os.makedirs(os.path.dirname(os.environ["ECO1_CHAINS"]), exist_ok=True)
with open(os.environ["ECO1_CHAINS"], "w") as handle:
    handle.write("\n".join(lines) + "\n")

# Write the database and the nets to route
design.evalTclString(f"write_db {output_db}")
signal_nets = sorted(name for name, net in touched.items() if net.getSigType() not in ("POWER", "GROUND"))
with open(net_list, "w") as handle:
    handle.write("\n".join(signal_nets) + "\n")
log(f"{len(signal_nets)} nets to route, listed in {net_list}; {time.time() - started:.0f} s")
