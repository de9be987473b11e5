import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="hand-off GDS from the final layout")
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
parser.add_argument("--keepout", type=float, required=True, help="side of the southwest keep-out, um")
arguments = parser.parse_args()

# KIT LAYERS
with open(arguments.layer_map) as file:
    kit_layers = {name: (int(layer), int(datatype))
                  for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", file.read())}
blockage_layers = {pair for name, pair in kit_layers.items() if name.endswith(".blockage")}
boundary_layer = kit_layers["prBoundary.boundary"]

layout = db.Layout()
layout.read(arguments.input)
top = layout.top_cell()

# FLOW MARKINGS
# The stream writes the DEF's routing blockages on the kit's blockage purpose and its placement
# blockages on a layer of its own. Neither is mask data, and both cover the keep-out, so the top
# cell's shapes on them are left out.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    pair = (info.layer, info.datatype)
    shapes = top.shapes(index)
    if shapes.size() and (pair in blockage_layers or pair not in kit_layers.values()):
        print("left out %d/%d: %d shapes of the top cell" % (pair + (shapes.size(),)))
        shapes.clear()

# OUTLINE
# The boundary becomes the die less the keep-out.
boundary = top.shapes(layout.layer(*boundary_layer))
die = db.Region(boundary)
if die.count() != 1 or not die.is_box() or die.bbox().left != 0 or die.bbox().bottom != 0:
    sys.exit("handoff_gds: the boundary is not one rectangle at the origin")
side = round(arguments.keepout / layout.dbu)
outline = die - db.Region(db.Box(0, 0, side, side))
boundary.clear()
boundary.insert(outline)
for polygon in outline.each():
    print("outline %s" % polygon.to_dtype(layout.dbu))

# The stream carries no dates, so that the same layout gives the same file.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(arguments.output, options)
print("handoff_gds: %s" % arguments.output)
