# Layout picture of a placed cxl_ll
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]

# Read the DEF with absolute LEF paths, which klayout would take from the DEF's folder
options = db.LoadLayoutOptions()
options.warn_level = 0
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "R", "SL")] + os.environ["MACRO_LEFS"].split()]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_via_geometry = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_routing = False
placed = db.Layout()
placed.read(definition, options)
top = placed.top_cell()

# Draw one box a cell, colored by kind, from the DEF's components and the LEF sizes
sizes = {}
for path in config.lef_files:
    master = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))
sketch = db.Layout()
sketch.dbu = placed.dbu
canvas = sketch.create_cell("cxl_ll")
kinds = {"cells": ("#b8b8b8", 0), "replay": ("#3a7d44", 1), "queue": ("#2f5fa7", 2), "pcs": ("#a03c32", 3),
         "blockage": ("#e08a2c", 4), "mesh": ("#d9c26a", 5), "pins": ("#000000", 6), "die": ("#000000", 7)}
layer = {kind: sketch.layer(number, 0) for kind, (_, number) in kinds.items()}
in_components = False
for line in open(definition):
    words = line.split()
    if words[:1] == ["COMPONENTS"]:
        in_components = True
    elif words[:2] == ["END", "COMPONENTS"]:
        break
    elif in_components and words[:1] == ["-"] and ("PLACED" in words or "FIXED" in words):
        master = words[2]
        at = words.index("PLACED" if "PLACED" in words else "FIXED")
        x, y = int(words[at + 2]), int(words[at + 3])
        width, height = (round(size / placed.dbu) for size in sizes.get(master, (0, 0)))
        kind = ("replay" if master.startswith("fakeram") else "queue" if master.startswith("fakeregfile")
                else "pcs" if master == "cxl_pcs" else "cells")
        canvas.shapes(layer[kind]).insert(db.Box(x, y, x + width, y + height))
for info_name, kind in (("M7.BLK", "blockage"), ("M8", "mesh"), ("M9", "mesh"), ("M4.PIN", "pins"), ("M5.PIN", "pins"),
                        ("M6.PIN", "pins"), ("M7.PIN", "pins")):
    index = placed.find_layer(db.LayerInfo(info_name))
    if index is not None:
        canvas.shapes(layer[kind]).insert(top.shapes(index))
canvas.shapes(layer["die"]).insert(top.bbox())
sketch.write(picture + ".gds")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(picture + ".gds", True)
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    colour = next((value for value, number in kinds.values() if node.source_layer == number), "#000000")
    node.fill_color = node.frame_color = int(colour[1:], 16)
    node.dither_pattern = {4: 9, 5: 1, 7: 1}.get(node.source_layer, 0)
    node.transparent = node.source_layer in (4, 5, 7)
    view.set_layer_properties(layers, node)
    layers.next()
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 1010)
os.remove(picture + ".gds")
print(f"picture: {picture}")
