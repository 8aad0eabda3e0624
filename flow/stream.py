# GDS of cxl_ll
import os
import sys

import klayout.db as db

flow_dir = os.environ["FLOW_DIR"]
platform = os.environ["PLATFORM_DIR"]
design = os.environ.get("DESIGN_TOP", "cxl_ll")
definition = f"{flow_dir}/6_final.def"
output = os.environ.get("FINAL_GDS", f"{flow_dir}/6_final.gds")
flavors = ("L", "R", "SL")

# Macros without a layout of their own stay empty cells, to be judged as black boxes by their LEF
# The kit ships no GDS for the fakeram and fakeregfile SRAMs, and the PCS comes as LEF, Liberty and a stub only.
black_boxes = {"fakeram_256x128", "fakeregfile_128x64", "cxl_pcs"}

# Read the DEF with the platform's layer map and the LEFs by absolute path
# A .lyt's LEF paths count from the DEF's folder: a DEF read from elsewhere loses its vias with only a warning.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in
                    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
                    + [f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in flavors]
                    + os.environ["MACRO_LEFS"].split()]
print(f"stream: reading {definition}")
layout = db.Layout()
layout.read(definition, options)
top_index = layout.cell(design).cell_index()

# Empty every cell that the DEF made from the LEFs, keeping the vias, and read the kit's cell layouts into them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for flavor in flavors:
    path = f"{platform}/gds/asap7sc7p5t_28_{flavor}_220121a.gds"
    print(f"stream: reading {path}")
    layout.read(path)

# Copy the design's tree alone into the output
merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# Check that every cell has a layout, apart from the black boxes
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if cell.name in black_boxes:
            print(f"stream: {cell.name} stays an empty cell, a black box")
        else:
            print(f"stream: error: {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"stream: error: {cell.name} is an orphan cell")
        errors += 1

# Check that no signal wire crosses the PCS below its pin strip on M2 to M7
# Only the DEF's regular routing is read here, and only the wires in the top cell are counted, so the supply straps and their vias over the PCS are left out.
signal_options = technology.load_layout_options
signal_config = signal_options.lefdef_config
signal_config.lef_files = config.lef_files
signal_config.produce_special_routing = False
signal_config.produce_pins = False
signal_config.produce_labels = False
signal_config.read_lef_with_def = False
signal_options.warn_level = 0
signals = db.Layout()
signals.read(definition, signal_options)
pcs = None
pcs_lef = [path for path in config.lef_files if path.endswith("cxl_pcs.lef")][0]
size = [line.split() for line in open(pcs_lef) if line.split()[:1] == ["SIZE"]][0]
for instance in signals.cell(design).each_inst():
    if instance.cell.name == "cxl_pcs" and instance.trans.rot == 0:
        origin = instance.trans.disp
        pcs = db.Box(origin.x, origin.y, origin.x + int(round(float(size[1]) / signals.dbu)),
                     origin.y + int(round(float(size[3]) / signals.dbu)))
if pcs is None:
    print("stream: error: no cxl_pcs instance in R0 in the DEF")
    errors += 1
else:
    strip = int(round(0.5 / signals.dbu))
    inside = db.Region(db.Box(pcs.left, pcs.bottom, pcs.right, pcs.top - strip))
    for layer in ("M2", "M3", "M4", "M5", "M6", "M7"):
        index = signals.find_layer(db.LayerInfo(int(layer[1]) * 10, 0))
        if index is None:
            continue
        wires = db.Region(signals.cell(design).shapes(index)) & inside
        if not wires.is_empty():
            print(f"stream: error: {wires.count()} signal shapes on {layer} over the PCS, first at {wires[0].bbox()}")
            errors += 1
    print("stream: checked M2 to M7 over the PCS for signal wires")

if errors:
    sys.exit(f"stream: {errors} errors, no GDS written")
merged.write(output)
print(f"stream: wrote {output} ({os.path.getsize(output) // 1000000} MB)")
