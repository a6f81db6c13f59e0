"""Counts the cuts of each via layer in a GDS by their drawn size, over the flattened top cell."""
import argparse
import collections

import klayout.db as db

LAYERS = {"V6": (65, 0), "V7": (75, 0), "V8": (85, 0)}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", nargs="+", default=list(LAYERS))
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
for name in args.layers:
    layer = layout.find_layer(*LAYERS[name])
    if layer is None:
        raise SystemExit(f"via cuts: {args.gds} has no layer {name} {LAYERS[name]}")
    sizes = collections.Counter()
    shapes = top.begin_shapes_rec(layer)
    while not shapes.at_end():
        box = shapes.shape().bbox().transformed(shapes.trans())
        if not shapes.shape().is_box():
            sizes["not a box"] += 1
        else:
            sizes[(round(box.width() * layout.dbu * 1000), round(box.height() * layout.dbu * 1000))] += 1
        shapes.next()
    total = sum(sizes.values())
    listed = ", ".join(f"{count} of {size[0]} x {size[1]} nm" if isinstance(size, tuple) else f"{count} {size}"
                       for size, count in sizes.most_common())
    print(f"{name}: {total} cuts: {listed}")
