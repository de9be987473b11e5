import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="a GDS with one met4 wire of the top cell moved")
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

MET4 = (71, 20)
SHIFT = 460                        # one site, in database units of 1 nm

layout = db.Layout()
layout.read(arguments.input)
top = layout.top_cell()
shapes = top.shapes(layout.layer(*MET4))
wires = [shape for shape in shapes.each() if shape.is_path() or shape.is_box()]
if not wires:
    raise SystemExit("no met4 wire in the top cell of %s" % arguments.input)
wire = wires[len(wires) // 2]
before = str(wire)
wire.transform(db.Trans(SHIFT, 0))
print("moved met4 wire %s by %d nm east" % (before, SHIFT))
layout.write(arguments.output)
