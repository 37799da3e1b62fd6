#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(
        description="Writes a copy of a netlist in which one flop of one scan chain takes its SCD from tie-low.")
    parser.add_argument("netlist")
    parser.add_argument("broken", help="netlist to write")
    parser.add_argument("--order", required=True, help="order list from flow/scan_stitch.tcl")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--index", type=int, help="position in the chain, the middle if left out")
    args = parser.parse_args()

    chain_flops = []
    for line in Path(args.order).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and int(fields[0]) == args.chain:
            chain_flops.append(fields[2])
    if not chain_flops:
        sys.exit(f"{args.order} lists no flop on chain {args.chain}")
    index = len(chain_flops) // 2 if args.index is None else args.index
    if not 0 <= index < len(chain_flops):
        sys.exit(f"chain {args.chain} has no flop {index}")
    flop = chain_flops[index]

    # the instance from its name to the closing parenthesis, and its SCD connection inside
    text = Path(args.netlist).read_text()
    instance = re.compile(r"^(\s*sg13g2_sdfrbpq?_\d+\s+" + re.escape(verilog_name(flop)) + r"\s*\()(.*?\);)",
                          re.MULTILINE | re.DOTALL)
    found = instance.search(text)
    if found is None:
        sys.exit(f"{args.netlist} has no scan flop {flop}")
    pins, count = re.subn(r"\.SCD\((.*?)\)(?=\s*[,)])", ".SCD(1'b0)", found.group(2), count=1)
    if count != 1:
        sys.exit(f"{flop} has no SCD connection in {args.netlist}")
    Path(args.broken).parent.mkdir(parents=True, exist_ok=True)
    Path(args.broken).write_text(text[:found.start(2)] + pins + text[found.end(2):])
    print(f"chain {args.chain}: SCD of flop {index}, {flop}, tied low in {args.broken}")


if __name__ == "__main__":
    main()
