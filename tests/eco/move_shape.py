import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--layer", default="7/0")
parser.add_argument("--shift-um", type=float, default=0.018)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.input)
top = layout.top_cell()
index = layout.find_layer(db.LayerInfo.from_string(args.layer))
if index is None:
    sys.exit(f"{args.input} has no layer {args.layer}")

# one placed cell gets a copy of its master with the first shape of the layer moved, and only that instance
# takes the copy, so exactly one shape of the whole layout moves
for instance in top.each_inst():
    master = layout.cell(instance.cell_index)
    shapes = master.shapes(index)
    if instance.is_regular_array() or shapes.is_empty() or master.name.startswith(("FILLER", "TAPCELL")):
        continue
    copy = layout.cell(layout.add_cell(master.name + "_moved"))
    copy.copy_shapes(master)
    copy.copy_instances(master)
    shape = next(iter(copy.shapes(index).each()))
    shape.transform(db.DTrans(args.shift_um, 0.0))
    instance.cell_index = copy.cell_index()
    print(f"moved one {args.layer} shape of {master.name} by {args.shift_um} um at {instance.dtrans}")
    break
else:
    sys.exit(f"no placed cell has a shape on {args.layer}")
layout.write(args.output)
