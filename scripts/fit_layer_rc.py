#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance, fitted to a routed database's extraction."""
import argparse
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def layer_lengths(path):
    lengths = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                break
        else:
            sys.exit(f"{path}: no NETS section")
        net = None
        for line in stream:
            if line.startswith("END NETS"):
                return lengths
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = dict.fromkeys(LAYERS, 0.0)
                continue
            match = re.match(r"(?:\+ ROUTED|NEW) (\S+)", text)
            if net is None or not match or match.group(1) not in LAYERS:
                continue
            layer = match.group(1)
            last = None
            for x, y in POINT.findall(text):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    lengths[net][layer] += (abs(x - last[0]) + abs(y - last[1])) / 1000.0
                last = (x, y)
    sys.exit(f"{path}: NETS section never ends")


def extraction(path):
    names = {}
    capacitance = {}
    resistance = {}
    unit = None
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                unit = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2]]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace("\\", "")
                capacitance[net] = float(fields[2])
                resistance[net] = 0.0
                section = "net"
            elif line.startswith("*RES"):
                section = "resistors"
            elif line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*END"):
                section = "net"
            elif section == "names" and re.match(r"\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif section == "resistors" and line[:1].isdigit():
                resistance[net] += float(line.split()[3])
    if unit is None:
        sys.exit(f"{path}: no *C_UNIT line")
    return {net: value * unit for net, value in capacitance.items()}, resistance


def fit(lengths, values, minimum):
    rows = []
    targets = []
    for net, layers in lengths.items():
        if net in values and sum(layers.values()) >= minimum:
            rows.append([layers[layer] for layer in LAYERS] + [1.0])
            targets.append(values[net])
    if len(rows) < 100:
        sys.exit(f"only {len(rows)} nets of {minimum} um or more to fit")
    matrix = numpy.array(rows)
    target = numpy.array(targets)
    coefficients = numpy.linalg.lstsq(matrix, target, rcond=None)[0]
    error = numpy.median(numpy.abs(matrix @ coefficients - target) / target)
    return dict(zip(LAYERS + ["per net"], coefficients)), len(rows), error


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file", help="nominal extraction of the same database")
    parser.add_argument("--minimum", type=float, default=100.0, help="shortest net fitted, um")
    arguments = parser.parse_args()

    lengths = layer_lengths(arguments.def_file)
    capacitance, resistance = extraction(arguments.spef_file)
    capacitance_fit, count, capacitance_error = fit(lengths, capacitance, arguments.minimum)
    resistance_fit, _, resistance_error = fit(lengths, {net: value / 1000.0 for net, value in resistance.items()},
                                              arguments.minimum)

    print(f"{count} nets of {arguments.minimum:.0f} um or more; median error {100 * capacitance_error:.1f}% "
          f"on capacitance, {100 * resistance_error:.1f}% on resistance")
    print(f"{'layer':<10} {'kohm/um':>10} {'pF/um':>11}")
    for layer in LAYERS[1:]:
        print(f"{layer:<10} {resistance_fit[layer]:10.3e} {capacitance_fit[layer]:11.3e}")
    print(f"{'per net':<10} {resistance_fit['per net']:10.3e} {capacitance_fit['per net']:11.3e}")


if __name__ == "__main__":
    main()
