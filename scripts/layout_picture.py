"""Layout picture of a placed or routed level, from its DEF and the kit's LEFs.

Usage: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd lefs="A.lef B.lef" -rd out=FILE.png
"""

import pya

def_file = globals()["def"]
lef_files = lefs.split()
width = int(globals().get("width", "900"))
# A routed level's fill hides everything under its outlines, so routed
# pictures show wires and macros only
routed = globals().get("routed", "0") == "1"

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.macro_resolution_mode = 1
config.produce_cell_outlines = not routed
config.produce_placement_blockages = True
config.produce_routing_blockages = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

layout = view.active_cellview().layout()
box = view.active_cellview().cell.dbbox()
height = max(200, int(width * box.height() / max(box.width(), 1e-9)))
view.save_image(out, width, height)
print(f"wrote {out} ({width} x {height})")
