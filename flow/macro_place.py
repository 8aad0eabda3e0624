# Macro placement of cxl_ll
import math
import os
import re

import odb

flow_dir = os.environ["FLOW_DIR"]
pcs_halo = float(os.environ["PCS_HALO"])
sram_halo = float(os.environ["SRAM_HALO"])
queue_row_gap = float(os.environ["QUEUE_ROW_GAP"])
north_band = float(os.environ["NORTH_BAND"])

db = odb.dbDatabase.create()
odb.read_db(db, f"{flow_dir}/2_1_floorplan.odb")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def to_dbu(microns):
    return int(round(microns * dbu))


def snap_up(value, grid):
    return -(-value // grid) * grid


def snap_down(value, grid):
    return value // grid * grid


def natural(inst):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", inst.getName())]


# Find the macros by master
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        macros.setdefault(inst.getMaster().getName(), []).append(inst)
replay = sorted(macros.get("fakeram_256x128", []), key=natural)
queues = sorted(macros.get("fakeregfile_128x64", []), key=natural)
pcs = macros.get("cxl_pcs", [])
if len(replay) != 8 or len(queues) != 10 or len(pcs) != 1:
    raise SystemExit(f"macro_place: expected 8 replay SRAMs, 10 queue SRAMs and one PCS, found {len(replay)}, {len(queues)}, {len(pcs)}")
pcs = pcs[0]

# Keep macro pins on their tracks: M4 and M5 at 48 nm, M6 at 64 nm
track = to_dbu(0.048)
pcs_track = to_dbu(0.192)


# Size a channel from its pins: one M5 pitch a pin, shared by the vertical layers M3, M5 and M7
def channel_width(master):
    pins = 2 * sum(1 for mterm in master.getMTerms() if mterm.getSigType() in ("SIGNAL", "CLOCK"))
    width = math.ceil(pins * 0.048 / 3)
    print(f"macro_place: {master.getName()} pair has {pins} signal pins, channel {width} um")
    return to_dbu(width)


def place(inst, x, y, orient, halo):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    margin = to_dbu(halo)
    odb.dbBox_create(inst, margin, margin, margin, margin)


# Facing pairs: the left one mirrored (MY), so that both pin edges face the channel
channels = []


def place_pairs(pairs, x, y, channel, halo):
    for left, right in pairs:
        width = left.getMaster().getWidth()
        height = left.getMaster().getHeight()
        place(left, x, y, "MY", halo)
        right_x = snap_up(x + width + channel, track)
        place(right, right_x, y, "R0", halo)
        channels.append((x + width, y - to_dbu(halo), right_x, y + height + to_dbu(halo)))
        x = snap_up(right_x + width, track)
    return x


# Place the replay SRAMs below the north port band, from the west corner. The band keeps
# rows for the port buffers and port registers, which cannot sit under the SRAMs.
replay_master = replay[0].getMaster()
top = core.yMax() - to_dbu(north_band)
replay_y = snap_down(top - replay_master.getHeight(), track)
replay_east = place_pairs(list(zip(replay[0::2], replay[1::2])), snap_up(core.xMin(), track), replay_y,
                          channel_width(replay_master), sram_halo)

# Place the queue SRAMs in the north-east corner, three pairs above two
queue_master = queues[0].getMaster()
queue_channel = channel_width(queue_master)
pair_width = snap_up(2 * queue_master.getWidth() + queue_channel, track)
queue_pairs = list(zip(queues[0::2], queues[1::2]))
upper_y = snap_down(top - queue_master.getHeight(), track)
lower_y = snap_down(upper_y - to_dbu(queue_row_gap) - queue_master.getHeight(), track)
queue_west = snap_down(core.xMax() - 3 * pair_width, track)
place_pairs(queue_pairs[:3], queue_west, upper_y, queue_channel, sram_halo)
place_pairs(queue_pairs[3:], snap_down(core.xMax() - 2 * pair_width, track), lower_y, queue_channel, sram_halo)
middle = queue_west - replay_east
print(f"macro_place: {middle / dbu:.2f} um between the replay and queue SRAMs")
if middle < to_dbu(2 * sram_halo):
    raise SystemExit("macro_place: the core is too narrow for the SRAM rows")

# Center the PCS on the south edge
pcs_master = pcs.getMaster()
pcs_x = snap_down((core.xMin() + core.xMax() - pcs_master.getWidth()) // 2, track)
place(pcs, pcs_x, snap_up(core.yMin(), pcs_track), "R0", pcs_halo)

# Keep the placer out of the pin channels
for x0, y0, x1, y1 in channels:
    odb.dbBlockage_create(block, x0, y0, x1, y1)

# Cut the rows under the macros, their halos and the pin channels
blocked = list(channels)
for inst in replay + queues + [pcs]:
    box = inst.getBBox()
    margin = to_dbu(pcs_halo if inst == pcs else sram_halo)
    blocked.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
rows_before = len(block.getRows())
for row in list(block.getRows()):
    box = row.getBBox()
    site = row.getSite()
    site_width = site.getWidth()
    spans = [(box.xMin(), box.xMax())]
    for x0, y0, x1, y1 in blocked:
        if y0 >= box.yMax() or y1 <= box.yMin():
            continue
        spans = [piece for start, end in spans
                 for piece in ((start, min(end, x0)), (max(start, x1), end)) if piece[1] > piece[0]]
    if spans == [(box.xMin(), box.xMax())]:
        continue
    name, orient, origin = row.getName(), row.getOrient(), box.xMin()
    odb.dbRow_destroy(row)
    for index, (start, end) in enumerate(spans):
        first = origin + snap_up(start - origin, site_width)
        sites = (end - first) // site_width
        if sites >= 10:
            odb.dbRow_create(block, f"{name}_{index}", site, first, box.yMin(), orient, "HORIZONTAL", sites, site_width)
print(f"macro_place: {rows_before} rows cut into {len(block.getRows())}")

# Report the placement
for inst in replay + queues + [pcs]:
    box = inst.getBBox()
    print(f"macro_place: {inst.getName():45s} {inst.getMaster().getName():20s} {inst.getOrient():3s} "
          f"({box.xMin() / dbu:8.3f}, {box.yMin() / dbu:8.3f}) to ({box.xMax() / dbu:8.3f}, {box.yMax() / dbu:8.3f})")

odb.write_db(db, f"{flow_dir}/2_2_macros.odb")
