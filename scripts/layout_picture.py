"""Draws a level's GDS into a small PNG for the README."""
import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=960)
arguments = parser.parse_args()

# VIEW
# Standard cells are drawn as boxes, which keeps a large die quick to draw. Only the routing
# layers are shown, so the macros, the partitions and the wiring stand out.
view = lay.LayoutView()
view.load_layout(arguments.gds, True)
view.load_layer_props(arguments.layers)
view.min_hier_levels = 0
view.max_hier_levels = 1
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-color", "#606060")

colours = {"M3": 0x40a040, "M4": 0xc04040, "M5": 0xc0a030, "M6": 0x3070c0}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    words = properties.name.split()
    name = words[-2] if len(words) >= 2 and words[-1] == "drawing" else ""
    properties.visible = name in colours
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()

# PICTURE
top = view.cellview(0).layout().top_cell()
box = top.dbbox()
height = int(arguments.width * box.height() / box.width())
view.zoom_box(box)
view.save_image(arguments.out, arguments.width, height)
