#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--cell", required=True)
parser.add_argument("gds")
parser.add_argument("out")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
cell = layout.cell(args.cell)
if cell is None:
    sys.exit("no cell %s in %s" % (args.cell, args.gds))

# a 1 um square in the middle of the cell, on the first layer that the cell draws on
layer = next((index for index in layout.layer_indexes() if not cell.shapes(index).is_empty()), None)
if layer is None:
    sys.exit("cell %s draws on no layer" % args.cell)
box = cell.bbox()
centre = box.center()
half = int(0.5 / layout.dbu)
cell.shapes(layer).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
layout.write(args.out)
info = layout.get_info(layer)
print("1 um square added to %s on layer %d/%d in %s" % (args.cell, info.layer, info.datatype, args.out))
