"""Draws the placement, the supply grid and a change list's shapes of an export to a PNG."""

import sys

import klayout.db as db
import klayout.lay as lay

export, changes, output = sys.argv[1], sys.argv[2], sys.argv[3]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 800

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {name: layout.layer(index, 0) for index, name in enumerate(
    ["cells", "macros", "M5", "M6", "added", "pins", "blockage"], start=1)}


def read_records(path):
    with open(path) as handle:
        header = handle.readline().split("\t")
        scale = 1000.0 / int(header[3])
        for line in handle:
            yield line.rstrip("\n").split("\t"), scale


def box(fields, scale):
    x1, y1, x2, y2 = (int(value) for value in fields)
    return db.Box(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale))


for fields, scale in read_records(f"{export}/loads"):
    if fields[0] == "instance":
        target = layers["macros"] if fields[8] == "macro" else layers["cells"]
        top.shapes(target).insert(box(fields[3:7], scale))

for fields, scale in read_records(f"{export}/grid"):
    if fields[0] == "wire" and fields[2] in ("M5", "M6"):
        top.shapes(layers[fields[2]]).insert(box(fields[3:7], scale))
    elif fields[0] == "pin":
        top.shapes(layers["pins"]).insert(box(fields[3:7], scale))

for fields, scale in read_records(f"{export}/shapes"):
    if fields[0] == "blockage":
        top.shapes(layers["blockage"]).insert(box(fields[2:6], scale))

# vias of the list are drawn by their upper landing box
for fields, scale in read_records(changes):
    if fields[0] == "strap":
        top.shapes(layers["added"]).insert(box(fields[5:9], scale))
    elif fields[0] == "via":
        top.shapes(layers["added"]).insert(box(fields[17:21], scale))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()

colours = {"cells": 0xc8c8c8, "macros": 0x7f7fbf, "M5": 0xbfa060, "M6": 0x60a0bf,
           "added": 0xe01010, "pins": 0x10a010, "blockage": 0x404040}
for name, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if name in ("added", "pins") else 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(output, width, width)
