# ============================================================================
# layout_picture.py  --  PNG of a placed DEF for the documents
# ============================================================================
#
# klayout -zz -r scripts/layout_picture.py -rd def=DESIGN.def \
#   -rd lefs="TECH.lef CELLS.lef MACRO.lef" -rd out=PICTURE.png -rd width=1200

import os
import pya

def_file = globals()["def"]
width = int(globals().get("width", "1200"))

options = pya.LoadLayoutOptions()
config = options.lefdef_config
# LEF paths would count from the DEF's folder, so they are made absolute.
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_labels = False
config.produce_pin_names = False
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Instance boxes on layers of their own: macros above 1000 um2, cells below.
# Keep-outs are drawn as outlines only, over the macros they surround.
cells = layout.layer(pya.LayerInfo(1000, 0, "cells"))
macros = layout.layer(pya.LayerInfo(1001, 0, "macros"))
for instance in top.each_inst():
    box = instance.bbox()
    area = box.width() * box.height() * layout.dbu * layout.dbu
    top.shapes(macros if area > 1000.0 else cells).insert(box)
    instance.delete()

styles = {
    "cells": (0x34589a, 0x8fa6cc, 0),
    "macros": (0x303030, 0xd8d8d8, 0),
    "PLACEMENT_BLK": (0xc08000, 0xc08000, 1),
    "TopMetal2": (0x9fb4d8, 0x9fb4d8, 5),
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, True)
view.add_missing_layers()
view.max_hier()
for layer in view.each_layer():
    name = layer.source_name
    layer.visible = name in styles
    if name in styles:
        layer.frame_color, layer.fill_color, layer.dither_pattern = styles[name]
        layer.width = 0

view.zoom_fit()
height = int(width * top.dbbox().height() / top.dbbox().width()) + 1
view.save_image(out, width, height)
