# Wire comparison of two databases
import argparse
import sys

import odb

parser = argparse.ArgumentParser(description="Compare every net's wires between two databases, apart from the routed nets")
parser.add_argument("before", help="database ahead of the ECO route")
parser.add_argument("after", help="database after it")
parser.add_argument("nets", help="file of the routed nets, one name a line")
arguments = parser.parse_args()


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


# A net's routing, as its wire's encoding and its special wires' boxes
def routing(net):
    wire = net.getWire()
    code = [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())] if wire else []
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            via = box.getTechVia() or box.getBlockVia() if box.isVia() else None
            layer = via.getName() if via else box.getTechLayer().getName()
            boxes.append((layer, box.getWireShapeType(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return code, sorted(boxes)


routed = {line.strip() for line in open(arguments.nets) if line.strip() and not line.startswith("#")}
print(f"compare_wires: reading {arguments.before} and {arguments.after}", flush=True)
before = read(arguments.before)
after = read(arguments.after)

# Compare every net that was not routed, by its encoding
held = changed = entries = boxes = 0
missing = []
for net in before.getNets():
    name = net.getName()
    if name in routed:
        continue
    other = after.findNet(name)
    if other is None:
        missing.append(name)
        continue
    old = routing(net)
    held += 1
    entries += len(old[0])
    boxes += len(old[1])
    if old != routing(other):
        changed += 1
        if changed <= 20:
            print(f"compare_wires: the routing of {name} differs")
print(f"compare_wires: {held} held nets compared ({entries} wire entries, {boxes} special boxes), "
      f"{changed} differ, {len(missing)} missing")
for name in missing[:20]:
    print(f"compare_wires: {name} is missing after the route")

# Count the routed nets that have wires
unrouted = [name for name in sorted(routed) if after.findNet(name) is None or after.findNet(name).getWire() is None]
print(f"compare_wires: {len(routed) - len(unrouted)} of {len(routed)} routed nets have wires")
for name in unrouted:
    print(f"compare_wires: {name} has no wires after the route")

if changed or missing or unrouted or not held:
    print("compare_wires: FAIL")
    sys.exit(1)
print("compare_wires: PASS")
