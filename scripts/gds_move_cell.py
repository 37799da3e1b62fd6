#!/usr/bin/env python3
import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description="writes a copy of a GDS with one standard cell moved")
parser.add_argument("--in", dest="source", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--dx", type=float, default=0.48, help="move in um")
args = parser.parse_args()

layout = kdb.Layout()
layout.read(args.source)
top = layout.top_cells()[0]

# the first logic cell, so that the move reaches the base layers
moved = None
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_") and not any(word in name for word in ("fill", "decap", "antenna", "tie")):
        moved = instance
        break
if moved is None:
    print(f"no standard cell instance in {args.source}")
    sys.exit(1)

before = moved.dcplx_trans
moved.dcplx_trans = kdb.DCplxTrans(before.mag, before.angle, before.is_mirror(), before.disp + kdb.DVector(args.dx, 0))
layout.write(args.out)
print(f"moved {moved.cell.name} at {before.disp} by {args.dx} um into {args.out}")
