# Layout picture of a placed cxl_ll
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]

# Read the DEF with the technology, cell and macro LEFs
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "R", "SL")] + os.environ["MACRO_LEFS"].split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.produce_routing_blockages = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()

# Show cell and macro outlines, the supply straps above M6 and the M7 blockage
shown = {"OUTLINE": "#808080", "M7": "#3070c0", "M8": "#c09030", "M9": "#b04040", "PIN": "#000000"}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source.split(" ")[0] if node.source else ""
    info = view.cellview(0).layout().get_info(node.layer_index()) if node.layer_index() >= 0 else None
    label = (info.name or "") if info else ""
    colour = next((value for key, value in shown.items() if label.startswith(key) or label == key), None)
    node.visible = colour is not None or "OUTLINE" in label.upper()
    if colour:
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 1 if label.startswith("OUTLINE") else 5
    layers.next()
view.zoom_fit()
view.save_image(picture, 1600, 1000)
print(f"picture: {picture}")
