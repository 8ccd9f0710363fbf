import os
import re
import pya

# DEF
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["LEFS"].split()
lefdef.instance_property_name = "name"
lefdef.produce_cell_outlines = True
lefdef.macro_resolution_mode = 1
placed = pya.Layout()
placed.read(def_path, options)
source = placed.top_cell()

# PICTURE LAYOUT
# Cells as plain boxes, fill and taps left out, spares on a layer of their
# own. No wires are drawn, so the clusters stay visible on a routed block.
picture = pya.Layout()
picture.dbu = placed.dbu
top = picture.create_cell("picture")
cells = picture.layer(1, 0, "cells")
blocks = picture.layer(2, 0, "blocks")
spares = picture.layer(3, 0, "spares")
outline = picture.layer(10, 0, "outline")

skipped = re.compile(r"^(FILLER|TAPCELL|DECAP)")
for inst in source.each_inst():
    name = inst.property("name")
    if name is None or skipped.match(inst.cell.name):
        continue
    name = str(name).replace("\\", "")
    if name.startswith("spare_"):
        layer = spares
    elif inst.bbox().width() > 20000:
        layer = blocks
    else:
        layer = cells
    top.shapes(layer).insert(inst.bbox())
top.shapes(outline).insert(source.bbox())

# VIEW
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
styles = [(blocks, 0xe8e8f0, 0), (cells, 0xb8b8b8, 0), (spares, 0xd02020, 0), (outline, 0x000000, 1)]
for index, color, dither in styles:
    node = pya.LayerPropertiesNode()
    node.source_layer_index = index
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
if "window" in globals():
    view.zoom_box(pya.DBox(*[float(value) for value in window.split(",")]))
view.save_image(png_path, int(width), int(height))
