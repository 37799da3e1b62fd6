#!/usr/bin/env python3
import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

ROUTED = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"}
HELD = {"Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}


def fail(message):
    print(f"FAIL masks: {message}")
    sys.exit(1)


def layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        number, datatype = source.split("@")[0].split("/")
        names[(int(number), int(datatype))] = name
    return names


def read_top(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_index(layout, key):
    info = kdb.LayerInfo(*key)
    index = layout.find_layer(info)
    return layout.layer(info) if index is None else index


def flat_texts(layout, top, index):
    if not any(not cell.shapes(index).is_empty() and any(True for _ in cell.shapes(index).each(kdb.Shapes.STexts))
               for cell in layout.each_cell()):
        return []
    texts = kdb.Texts(top.begin_shapes_rec(index))
    return sorted((text.string, text.x, text.y) for text in texts.each())


def main():
    parser = argparse.ArgumentParser(description="layer-by-layer XOR of a revision's GDS against its start")
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=400.0, help="tile edge in um")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    args = parser.parse_args()

    if not os.path.isfile(args.layers):
        fail(f"layer properties {args.layers} do not exist")
    names = layer_names(args.layers)
    started = time.time()
    start, start_top = read_top(args.start)
    eco, eco_top = read_top(args.eco)
    if start_top.name != eco_top.name:
        fail(f"top cells differ: {start_top.name} and {eco_top.name}")
    if abs(start.dbu - eco.dbu) > 1e-12:
        fail(f"database units differ: {start.dbu} and {eco.dbu}")
    read_time = time.time() - started

    keys = sorted({(info.layer, info.datatype) for layout in (start, eco) for info in layout.layer_infos()})
    unnamed = [key for key in keys if key not in names]

    # XOR of every layer in one tiled pass, the top cell flattened
    processor = kdb.TilingProcessor()
    processor.dbu = start.dbu
    processor.tile_size(args.tile, args.tile)
    processor.threads = args.threads
    results = {}
    script = []
    for number, key in enumerate(keys):
        processor.input(f"a{number}", start, start_top.cell_index(), layer_index(start, key))
        processor.input(f"b{number}", eco, eco_top.cell_index(), layer_index(eco, key))
        results[key] = kdb.Region()
        processor.output(f"x{number}", results[key])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    started = time.time()
    processor.execute("layer XOR")
    xor_time = time.time() - started

    started = time.time()
    rows = []
    for key in keys:
        region = results[key]
        region.merge()
        name = names.get(key, f"unnamed {key[0]}/{key[1]}")
        text_change = flat_texts(start, start_top, layer_index(start, key)) != \
            flat_texts(eco, eco_top, layer_index(eco, key))
        if region.is_empty() and not text_change:
            continue
        base = name.split(".")[0]
        kind = "routed" if base in ROUTED else "held" if base in HELD else "base"
        rows.append((name, key, kind, region.area() * start.dbu ** 2, region.count(), text_change))
    text_time = time.time() - started

    lines = [f"# written by scripts/gds_masks.py: {args.eco} against {args.start}",
             f"# read {read_time:.1f} s, XOR {xor_time:.1f} s at {args.threads} threads, texts {text_time:.1f} s, "
             f"{len(keys)} layers, {args.tile:.0f} um tiles",
             "layer gds class xor_area_um2 xor_polygons texts"]
    for name, key, kind, area, count, text_change in rows:
        lines.append(f"{name} {key[0]}/{key[1]} {kind} {area:.4f} {count} {'changed' if text_change else 'same'}")
    bad = [row for row in rows if row[2] != "routed"]
    changed = sorted({row[0].split(".")[0] for row in rows})
    if unnamed:
        lines.append("note: layers outside the kit's layer table: "
                     + ", ".join(f"{key[0]}/{key[1]}" for key in unnamed))
    if bad:
        verdict = "FAIL masks: " + ", ".join(f"{row[0]} ({row[2]})" for row in bad) + " changed"
    else:
        verdict = f"PASS masks: {len(changed)} masks changed" + (f" ({', '.join(changed)})" if changed else "")
    lines.append(verdict)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
