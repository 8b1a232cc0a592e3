"""Floorplan picture of a placed or routed level, from its DEF and the kit's LEFs.

Usage: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd lefs="A.lef B.lef" -rd out=FILE.png
  [-rd highlight=NAMES.txt -rd highlight_caption=TEXT]

highlight names instances, one a line (DEF escapes allowed), that are drawn
in their own colour, each enlarged to a few pixels so that one cell shows;
a name that is not in the DEF stops the script.
"""

import os
import re

import pya

def_file = globals()["def"]
width = int(globals().get("width", "900"))
show_wires = globals().get("wires", "1") == "1"

# The DEF reader looks for relative LEF names in the DEF's own folder and
# turns a macro it cannot find into an empty cell, so it gets absolute names.
lef_files = [os.path.abspath(name) for name in lefs.split()]

physical_cell = re.compile(r"^(FILLER|DECAP|TAPCELL)")
sram_cell = re.compile(r"^fakeram")
metal = re.compile(r"^M(\d+)$")
mesh_layers = {"M8", "M9"}

colors = {
    "rows": 0xF1F4F8,
    "rows frame": 0xAEB8C4,
    "wires": 0xC9CED6,
    "cells": 0x3F72AF,
    "partition": 0xF6E7C8,
    "partition frame": 0x8A5A14,
    "sram": 0x2E9E6B,
    "sram frame": 0x145A3A,
    "keepout": 0xC0392B,
    "highlight": 0xE67E22,
    "highlight frame": 0x8E3B00,
    "die": 0x333333,
    "core": 0x9AA3AE,
    "text": 0x202020,
    "background": 0xFFFFFF,
}

# Read
# Special nets and fill stay out: the M8 and M9 mesh would cover the level.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_routing = show_wires
config.produce_special_routing = False
config.produce_fills = False
config.produce_placement_blockages = True
config.produce_routing_blockages = True
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_labels = False
config.produce_lef_labels = False
config.instance_property_name = "name"

source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()
dbu = source.dbu


def layers_where(test):
    return [index for index in source.layer_indexes() if test(source.get_info(index))]


# Top shapes only, leaving out the vias' own
def shapes_on(indexes):
    region = pya.Region()
    for index in indexes:
        region.insert(top.shapes(index))
    return region


outline_layers = layers_where(lambda info: info.name == "OUTLINE")
if not outline_layers:
    raise RuntimeError(f"{def_file}: no outlines were read")
outline = outline_layers[0]
die = top.bbox(outline)

# Rows
# KLayout keeps no rows, so they come from the DEF's ROW statements.
row_boxes = []
with open(def_file) as stream:
    for line in stream:
        if line.startswith("COMPONENTS"):
            break
        if line.startswith("ROW "):
            field = line.split()
            row_boxes.append((int(field[3]), int(field[4]), int(field[7]) * int(field[11])))
row_origins = sorted({y for _, y, _ in row_boxes})
row_height = min((b - a for a, b in zip(row_origins, row_origins[1:])), default=0)
rows = pya.Region()
for x, y, length in row_boxes:
    rows.insert(pya.Box(x, y, x + length, y + row_height))
rows.merge()

highlight_file = globals().get("highlight", "")
highlight_names = set()
if highlight_file:
    with open(highlight_file) as stream:
        highlight_names = {line.strip().replace("\\", "") for line in stream if line.strip()}

# Instances by kind
# Vias have no outline and go with the physical-only cells.
cells = pya.Region()
highlighted = pya.Region()
found = set()
srams = []
blocks = []
for inst in top.each_inst():
    master = source.cell(inst.cell_index)
    if master.is_empty():
        raise RuntimeError(f"{def_file}: no LEF for {master.name}")
    box = master.bbox(outline)
    if box.empty() or physical_cell.match(master.name):
        continue
    box = box.transformed(inst.cplx_trans)
    if sram_cell.match(master.name):
        srams.append((box, master.name))
    elif box.height() > 10 * max(row_height, 1):
        blocks.append((box, str(inst.property("name")), master.name))
    else:
        cells.insert(box)
    name = str(inst.property("name")).replace("\\", "")
    if name in highlight_names:
        highlighted.insert(box)
        found.add(name)
missing = highlight_names - found
if missing:
    raise RuntimeError(f"{def_file}: {len(missing)} highlighted names not placed, such as {sorted(missing)[0]}")

core = rows.bbox()
for box, *_ in blocks + srams:
    core += box

# Keep-outs
keepouts = shapes_on(layers_where(lambda info: info.name == "PLACEMENT_BLK")).merged()
blocked = []
for index in layers_where(lambda info: info.name.endswith(".BLK")):
    name = source.get_info(index).name[: -len(".BLK")]
    if metal.match(name) and not (shapes_on([index]) & keepouts).is_empty():
        blocked.append(name)
blocked.sort(key=lambda name: int(metal.match(name).group(1)))

# Wires
wires = pya.Region()
if show_wires:
    wires = shapes_on(layers_where(
        lambda info: metal.match(info.name) and info.name not in mesh_layers and info.datatype == 0))

# Scale
margin = 0.02 * die.width()
units_per_pixel = (die.width() + 2 * margin) / width
labels = []
captions = []


def label(string, size, x, y, halign=pya.HAlign.HAlignCenter, into=labels):
    into.append((string, size, int(x), int(y), halign))


def label_width(string, size):
    return 0.87 * size * units_per_pixel * len(string)


def hatched(region):
    stripes = pya.Region()
    pitch = 6 * units_per_pixel
    stripe = 2 * units_per_pixel
    for polygon in region.each():
        box = polygon.bbox()
        offset = box.left - box.height()
        while offset < box.right:
            stripes.insert(pya.Polygon([
                pya.Point(int(offset), box.bottom),
                pya.Point(int(offset + stripe), box.bottom),
                pya.Point(int(offset + stripe + box.height()), box.top),
                pya.Point(int(offset + box.height()), box.top)]))
            offset += pitch
    return (stripes & region) + (region - region.sized(-int(units_per_pixel)))


# Block names
for box, name, master in blocks:
    longest = max(len(name), len(master))
    size = min(28, max(12, int(box.width() / units_per_pixel / (0.87 * longest + 2))))
    label(name, size, box.center().x, box.center().y + 0.8 * size * units_per_pixel)
    label(master, int(0.75 * size), box.center().x, box.center().y - 0.6 * size * units_per_pixel)

# Legend
# Entries fill the rows of a grid below the die, as many columns as fit.
entries = []
if blocks:
    entries.append(("partition", f"partition ({blocks[0][2]})"))
if srams:
    entries.append(("sram", f"SRAM ({srams[0][1]})"))
entries.append(("cells", "standard cells"))
entries.append(("rows", "placement rows"))
if not keepouts.is_empty():
    entries.append(("keepout", f"keep-out, {blocked[0]} to {blocked[-1]} blocked" if blocked else "keep-out"))
if show_wires:
    entries.append(("wires", "signal wires"))
if highlight_names:
    entries.append(("highlight", globals().get("highlight_caption", "highlighted cells")))

legend_size = 16
swatch = int(legend_size * units_per_pixel)
legend = {key: pya.Region() for key, _ in entries}
dots = pya.Region()
column = max(2.2 * swatch + label_width(caption, legend_size) for _, caption in entries)
columns = max(1, int(die.width() // column))
for number, (key, caption) in enumerate(entries):
    x = die.left + int((number % columns) * column)
    y = die.bottom - margin - swatch - int((number // columns) * 1.8 * swatch)
    legend[key].insert(pya.Box(x, y, x + swatch, y + swatch))
    origin = pya.Point(x + swatch + swatch // 3, y + swatch // 2)
    label(caption, legend_size, origin.x, origin.y, pya.HAlign.HAlignLeft, captions)

    # The view marks each text's origin with a dot, which a white box hides
    dots.insert(pya.Box(origin, origin).enlarged(int(2 * units_per_pixel)))
legend_bottom = y - margin

# Picture
# Layers are drawn in the order they are made, each over the ones before.
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell(top.name)
layers = []


def draw(name, region, fill, frame=None, pattern=0, line=1):
    index = picture.layer(len(layers) + 1, 0, name)
    canvas.shapes(index).insert(region)
    layers.append((fill, frame if frame is not None else fill, pattern, line))
    return index


def write(name, items):
    # The view draws text one pixel thin, so each text goes in four times,
    # half a pixel apart, to read bolder after oversampling.
    index = draw(name, pya.Region(), colors["text"])
    step = units_per_pixel / 2
    for string, size, x, y, halign in items:
        for dx, dy in ((0, 0), (step, 0), (0, step), (step, step)):
            text = pya.Text(string, pya.Trans(pya.Point(int(x + dx), int(y + dy))))
            text.size = int(size * units_per_pixel)
            text.font = 2
            text.halign = halign
            text.valign = pya.VAlign.VAlignCenter
            canvas.shapes(index).insert(text)


def boxes(items):
    region = pya.Region()
    for box, *_ in items:
        region.insert(box)
    return region


def legend_of(key):
    return legend.get(key, pya.Region())


write("captions", captions)
draw("dots", dots, colors["background"])
draw("rows", rows + legend_of("rows"), colors["rows"], colors["rows frame"])
draw("wires", wires + legend_of("wires"), colors["wires"])
draw("cells", cells.merged() + legend_of("cells"), colors["cells"])
draw("partition", boxes(blocks) + legend_of("partition"), colors["partition"], colors["partition frame"], line=2)
draw("sram", boxes(srams) + legend_of("sram"), colors["sram"], colors["sram frame"])
draw("highlight", highlighted.sized(int(3 * units_per_pixel)).merged() + legend_of("highlight"),
     colors["highlight"], colors["highlight frame"])
draw("keepout", hatched(keepouts + legend_of("keepout")), colors["keepout"])
draw("core", pya.Region(core), colors["background"], colors["core"], pattern=1)
draw("die", pya.Region(die), colors["background"], colors["die"], pattern=1, line=2)
write("labels", labels)

# Render
view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.clear_layers()
for number, (fill, frame, pattern, line) in enumerate(layers, 1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

frame = pya.DBox(
    (die.left - margin) * dbu, legend_bottom * dbu,
    (die.right + margin) * dbu, (die.top + margin) * dbu)
height = int(round(width * frame.height() / frame.width()))
view.save_image_with_options(out, width, height, 0, 2, 0, frame, False)
print(f"wrote {out} ({width} x {height}): {len(blocks)} blocks, {len(srams)} SRAMs, "
      f"{cells.count()} cells, {keepouts.count()} keep-outs, {len(found)} highlighted")
