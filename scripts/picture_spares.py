import argparse
import csv

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--spare-map", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=1400)
args = parser.parse_args()

view = lay.LayoutView()
index = view.load_layout(args.gds, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# CLUSTER MARKERS
boxes = {}
with open(args.spare_map) as file:
    for row in csv.DictReader(file, delimiter="\t"):
        x, y = float(row["x"]), float(row["y"])
        box = boxes.get(row["cluster"])
        boxes[row["cluster"]] = [x, y, x, y] if box is None else [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
marker = layout.layer(1000, 0)
for x0, y0, x1, y1 in boxes.values():
    top.shapes(marker).insert(db.DBox(x0 - 12, y0 - 12, x1 + 20, y1 + 15))

view.clear_layers()
for layer, datatype, color in [(236, 0, 0x303030), (68, 20, 0x4060a0), (69, 20, 0x40a060), (70, 20, 0x806030),
                               (71, 20, 0x703070), (1000, 0, 0xffff00)]:
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0 if layer == 1000 else 1
    props.width = 3 if layer == 1000 else 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
bbox = top.dbbox()
height = int(args.width * bbox.height() / bbox.width())
view.save_image(args.output, args.width, height)
print(f"{len(boxes)} clusters marked in {args.output}")
