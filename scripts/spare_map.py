#!/usr/bin/env python3
"""Draws the spare-cell array of one database as a PNG from the listing of scripts/spare_map.tcl.

Standard cells are light grey, SRAM macros blue, every spare cell red (drawn 4 um larger on each side, so that a
cluster shows at the die's scale), and each box that takes no spare (SPARE_RELIEF, floorplan reference, section
Spare cells) an orange frame. With --congestion the listing is that of scripts/congestion_map.tcl, and each GCell
row is drawn yellow at 80 to 90% of its capacity, orange to 100% and red over it. Fails when the listing is
missing, holds a line that it cannot read, or has no die, macro or spare cell (no GCell row with --congestion).
Needs the klayout module ($PYTHON_EXE)."""
import argparse
import sys

import klayout.db as kdb
import klayout.lay as klay

GROW = 4.0
LAYERS = [  # kind, layer, fill, frame, dither (0 solid, 1 hollow)
    ("cell", 1, 0xc8c8c8, 0xc8c8c8, 0),
    ("macro", 2, 0x4a78c2, 0x1f3f7a, 0),
    ("relief", 3, 0xff9900, 0xff9900, 1),
    ("spare", 4, 0xd41c1c, 0x8a0000, 0),
    ("die", 5, 0x000000, 0x000000, 1),
    ("load80", 6, 0xf2d94e, 0xf2d94e, 0),
    ("load90", 7, 0xf28c28, 0xf28c28, 0),
    ("load100", 8, 0xd41c1c, 0xd41c1c, 0),
]


def fail(message):
    print(f"FAIL spare map: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("listing", help="listing of scripts/spare_map.tcl")
    parser.add_argument("--relief", default="", help="boxes that take no spare, x0 y0 x1 y1 in um, four numbers each")
    parser.add_argument("--congestion", action="store_true", help="a listing of scripts/congestion_map.tcl")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spare_map")
    index = {kind: layout.layer(number, 0) for kind, number, *_ in LAYERS}
    counts = {"die": 0, "macro": 0, "spare": 0, "cell": 0, "load": 0}
    die = None
    try:
        lines = open(args.listing).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.listing}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "die" and len(fields) == 5:
                x0, y0, x1, y1 = map(float, fields[1:])
                die = kdb.DBox(x0, y0, x1, y1)
                top.shapes(index["die"]).insert(kdb.DPath([kdb.DPoint(x0, y0), kdb.DPoint(x1, y0), kdb.DPoint(x1, y1),
                                                           kdb.DPoint(x0, y1), kdb.DPoint(x0, y0)], 2.0))
            elif kind in ("macro", "spare", "cell") and len(fields) == 6:
                x0, y0, x1, y1 = map(float, fields[2:])
                box = kdb.DBox(x0, y0, x1, y1)
                if kind == "spare":
                    box = box.enlarged(GROW, GROW)
                top.shapes(index[kind]).insert(box)
            elif kind == "load" and len(fields) == 6:
                load = float(fields[1])
                x0, y0, x1, y1 = map(float, fields[2:])
                band = "load100" if load > 1.0 else "load90" if load >= 0.9 else "load80"
                top.shapes(index[band]).insert(kdb.DBox(x0, y0, x1, y1))
            else:
                raise ValueError
        except ValueError:
            fail(f"{args.listing} line {number} unread: {line[:80]}")
        counts[kind] += 1
    if args.congestion:
        if die is None or counts["macro"] == 0 or counts["load"] == 0:
            fail(f"{args.listing} has {counts['die']} die, {counts['macro']} macros and {counts['load']} GCell rows")
    elif die is None or counts["macro"] == 0 or counts["spare"] == 0:
        fail(f"{args.listing} has {counts['die']} die, {counts['macro']} macros and {counts['spare']} spare cells")
    relief = args.relief.split()
    if len(relief) % 4:
        fail(f"--relief needs four numbers a box, not '{args.relief}'")
    for i in range(0, len(relief), 4):
        x0, y0, x1, y1 = map(float, relief[i:i + 4])
        top.shapes(index["relief"]).insert(kdb.DPath([kdb.DPoint(x0, y0), kdb.DPoint(x1, y0), kdb.DPoint(x1, y1),
                                                      kdb.DPoint(x0, y1), kdb.DPoint(x0, y0)], 4.0))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    for kind, number, fill, frame, dither in LAYERS:
        props = klay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = dither
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(die.enlarged(10, 10))
    height = round(args.width * (die.height() + 20) / (die.width() + 20))
    view.save_image(args.out, args.width, height)
    print(f"spare map: {counts['spare']} spare cells, {counts['load']} GCells, {counts['macro']} macros, {counts['cell']} other cells, "
          f"{len(relief) // 4} relief boxes into {args.out} ({args.width} x {height} pixels)")


if __name__ == "__main__":
    main()
