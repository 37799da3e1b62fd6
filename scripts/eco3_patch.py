#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import Design, Library, PatchError, default_liberty, table, unit_of, write_netlist
from eco2_patch import (SPARE_KINDS, Failure, RegisterFile, Vectors, apply_changes, compare, driver_name, grouped,
                        load, logical_driver, pack, popcount, register_value, simulate)

ADDR_STATUS = 0x04


# sources of the hand-written list
# "tie:1" and "tie:0" are the netlist's constants, "from:INST/PIN" the driver of that input pin before the change,
# and "gate:NAME" another gate of the list. Any other source is an output pin of the input netlist.

def tie_cell(netlist, constant):
    for name, cell, pins in sorted(netlist.instances, key=lambda entry: entry[0]):
        if cell.kind == "tie" and cell.constant == constant:
            for pin in cell.outputs:
                if pin in pins:
                    return f"{name}/{pin}"
    raise Failure("input", f"{netlist.path} has no tie-{'high' if constant else 'low'} cell")


def pin_driver(design, reference):
    name, _, pin = reference.rpartition("/")
    if name not in design.by_name:
        raise Failure("input", f"no instance {name}")
    instance = design.instances[design.by_name[name]]
    if pin not in instance.pins or pin not in instance.cell.inputs:
        raise Failure("input", f"{reference} is not a connected input")
    driver = design.driver[instance.pins[pin]]
    if driver is None or driver[0] != "cell":
        raise Failure("input", f"{reference} is not driven by a cell")
    return f"{design.instances[driver[1]].name}/{driver[2]}"


# Placed locations, and the nets whose wires reach the layers that a metal change must leave as they are (Via4
# and up), for the physical list.
HELD = re.compile(r"^(Via4|Metal5|TopVia1|TopMetal1)")


def read_def(path):
    places = {}
    held = {}
    scale = 1.0
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
            elif section == "NETS":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1).replace("\\", "")
                for word in line.split():
                    if HELD.match(word):
                        held.setdefault(net, set()).add(re.sub(r"_.*", "", word))
    if not places:
        raise Failure("input", f"{path} places no component")
    return places, held


# The non-inverting buffers of a root's tree, the root included, so that a new load takes the nearest copy.
def tree_outputs(design, root):
    outputs = [root]
    name, _, pin = root.rpartition("/")
    nets = [design.instances[design.by_name[name]].pins[pin]]
    while nets:
        net = nets.pop()
        for position, _ in design.loads[net]:
            instance = design.instances[position]
            if instance.cell.kind == "buffer":
                for out in instance.cell.outputs:
                    if out in instance.pins:
                        outputs.append(f"{instance.name}/{out}")
                        nets.append(instance.pins[out])
    return outputs


def resolve(changes, netlist, design, placed, max_fanout, prefix):
    ties = {}

    def tie(source):
        if source not in ties:
            ties[source] = tie_cell(netlist, source == "tie:1")
        return ties[source]
    resolved = {"reconnections": [], "new_gates": []}
    added = {}
    places, held = placed if placed else (None, {})
    touched = []

    # The nearest copy that stays within the fanout limit with the loads that the list adds to it, less those
    # that the list's gates take off it.
    def nearest(source, point, moved=()):
        if places is None or point is None:
            return source
        best = None
        for candidate in tree_outputs(design, source):
            name, _, pin = candidate.rpartition("/")
            where = places.get(name)
            if where is None:
                continue
            net = design.instances[design.by_name[name]].pins[pin]
            loads = len(design.loads[net]) + added.get(candidate, 0) - sum(1 for other in moved if other == net)
            if loads >= max_fanout or design.names[net] in held:
                continue
            distance = math.hypot(where[0] - point[0], where[1] - point[1])
            if best is None or distance < best[0]:
                best = (distance, candidate)
        if best is None:
            raise Failure("fanout", f"every copy of {source} drives {max_fanout} pins or more, or has held wires")
        added[best[1]] = added.get(best[1], 0) + 1
        return best[1]

    def point_of(names):
        if places is None:
            return None
        found = [places[name] for name in names if name in places]
        if not found:
            raise Failure("input", f"none of {', '.join(names)} is placed")
        return (sum(x for x, _ in found) / len(found), sum(y for _, y in found) / len(found))

    for change in changes["reconnections"]:
        entry = dict(change)
        for key in ("old_driver", "new_driver"):
            if entry[key] in ("tie:0", "tie:1"):
                entry[key] = tie(entry[key])
        found = driver_name(design, design.instances[design.by_name[entry["inst"]]].pins[entry["pin"]]) \
            if entry["inst"] in design.by_name else None
        if found != entry["old_driver"]:
            raise Failure("apply", f"{entry['inst']}/{entry['pin']} is driven from {found}, not {entry['old_driver']}")
        entry["new_driver"] = nearest(entry["new_driver"], point_of([entry["inst"]]))
        touched.append((design.instances[design.by_name[entry["inst"]]].pins[entry["pin"]], f"{entry['inst']}/{entry['pin']}"))
        resolved["reconnections"].append(entry)

    def moved_nets(gate):
        return [design.instances[design.by_name[name]].pins[pin]
                for name, _, pin in (load.rpartition("/") for load in gate["loads"])]
    taken_off = [net for gate in changes["new_gates"] for net in moved_nets(gate)]

    for gate in changes["new_gates"]:
        entry = dict(gate)
        entry["inputs"] = {}
        anchors = [load.rpartition("/")[0] for load in gate["loads"]] or [gate["near"]]
        point = point_of(anchors)
        moved = moved_nets(gate)
        for pin, source in gate["inputs"].items():
            if source in ("tie:0", "tie:1"):
                entry["inputs"][pin] = tie(source)
                entry.setdefault("tied", []).append(pin)
            elif source.startswith("from:"):
                name, _, out = source[5:].rpartition("/")
                if name not in design.by_name:
                    raise Failure("input", f"no instance {name}")
                root = driver_name(design, design.instances[design.by_name[name]].pins[out])
                if root is None:
                    raise Failure("input", f"{source[5:]} is not driven by a cell")
                entry["inputs"][pin] = nearest(root, point, taken_off)
            elif source.startswith("gate:"):
                entry["inputs"][pin] = source
            else:
                entry["inputs"][pin] = nearest(source, point, taken_off)
            if not entry["inputs"][pin].startswith("gate:") and pin not in entry.get("tied", []):
                name, _, out = entry["inputs"][pin].rpartition("/")
                touched.append((design.instances[design.by_name[name]].pins[out], f"{prefix}{gate['name']}/{pin}"))
        touched.extend((net, f"{prefix}{gate['name']} load") for net in moved)
        resolved["new_gates"].append(entry)

    # Every driver that gains a pin stays within the fanout limit.
    if places is not None:
        def net_of_output(reference):
            name, _, out = reference.rpartition("/")
            return design.instances[design.by_name[name]].pins[out]

        def net_of_input(reference):
            name, _, pin = reference.rpartition("/")
            return design.instances[design.by_name[name]].pins[pin]

        delta = {}
        for entry in resolved["reconnections"]:
            for net, step in ((net_of_output(entry["new_driver"]), 1), (net_of_input(f"{entry['inst']}/{entry['pin']}"), -1)):
                delta[net] = delta.get(net, 0) + step
        for entry in resolved["new_gates"]:
            for pin, source in entry["inputs"].items():
                if not source.startswith("gate:") and pin not in entry.get("tied", []):
                    net = net_of_output(source)
                    delta[net] = delta.get(net, 0) + 1
            for load in entry["loads"]:
                net = net_of_input(load)
                delta[net] = delta.get(net, 0) - 1
        for net, step in sorted(delta.items()):
            total = len(design.loads[net]) + step
            if step > 0 and total > max_fanout:
                raise Failure("fanout", f"{design.names[net]} would drive {total} pins, over the limit of {max_fanout}")

    # Every net that gains or loses a pin is routed again or trimmed on the layers below Via4.
    for net, what in touched:
        name = design.names[net]
        if name in held:
            raise Failure("held", f"{name} has wires on {', '.join(sorted(held[name]))}, which the change must leave, "
                                  f"but {what} touches it")
    return resolved


# The rules of eco2_patch.apply_changes name added cells and nets eco2_NAME; they are renamed here.
def rename(instances, gates, prefix):
    names = {f"eco2_{gate['name']}": prefix + gate["name"] for gate in gates}
    nets = {f"eco2_{gate['name']}_{gate['output_pin'].lower()}": f"{prefix}{gate['name']}_{gate['output_pin'].lower()}"
            for gate in gates}
    return [(names.get(name, name), cell, {pin: nets.get(net, net) for pin, net in pins.items()})
            for name, cell, pins in instances]


def status_rows(seed, words, view):
    rng = np.random.default_rng(seed + 2000)
    lanes = (words, 64)
    rows = {}
    hot = rng.integers(0, len(view.state), lanes)
    for index, name in enumerate(view.state):
        rows["reg:" + name] = pack(hot == index)
    address = np.where(rng.random(lanes) < 0.75, ADDR_STATUS, rng.integers(0, 256, lanes))
    for bit, name in enumerate(view.address):
        rows["reg:" + name] = pack((address >> bit) & 1 == 1)
    rows["reg:" + view.write] = pack(rng.random(lanes) < 0.25)
    for key in view.reset_leaves:
        rows[key] = pack(rng.random(lanes) < 0.9)
    return rows


def differing(left, right, skip):
    return sorted({failure.split()[0] for failure in compare(left, right, skip)})


# what sets one ECO's run apart: its name, the registers that its list must change, its targeted vectors and the
# rule that adds its gates to a netlist
class Eco:
    def __init__(self, title, tag, expected):
        self.title = title
        self.tag = tag
        self.prefix = tag + "_"
        self.generator = f"scripts/{tag}_patch.py"
        self.expected = expected
        self.kinds = ("buf", "nor2", "mux2", "inv", "nand2")

    # The STATUS read is seldom met by random vectors, so a quarter of them hold the register file's access in
    # one state with STATUS addressed.
    def vectors(self, design, seed, words):
        view = RegisterFile(design, "u_reg_file")
        return Vectors(seed, words, status_rows(seed, words // 4, view))

    # the hand-written list as this input takes it
    def prepare(self, hand, design, log):
        return hand

    def apply(self, netlist, design, library, changes):
        return rename(apply_changes(netlist, design, library, changes), changes["new_gates"], self.prefix)


ECO3 = Eco("ECO 3", "eco3", [
    r"u_train_accum\.pending\[\d+\]_reg",
    r"u_reg_file\.cmd_(valid|op\[\d+\]|class\[\d+\])_reg",
    r"u_reg_file\.rdata_core\[0\]_reg",
])


def run(arguments, log, eco):
    start = time.monotonic()
    liberty = arguments.liberty or default_liberty()
    for path in liberty:
        if not os.path.isfile(path):
            raise Failure("input", f"missing file {path}")
    try:
        library = Library(liberty)
    except PatchError as error:
        raise Failure("parse", str(error))
    for gate in eco.kinds:
        if SPARE_KINDS[gate][0] not in library.cells:
            raise Failure("input", f"spare master {SPARE_KINDS[gate][0]} is not in the Liberty")

    netlist, design = load(arguments.input, library, "input")
    _, reference = load(arguments.reference, library, "reference")
    log(f"input {arguments.input}: {len(netlist.instances)} instances, {design.count} nets")
    log(f"reference {arguments.reference}: {len(reference.instances)} instances, {reference.count} nets")

    with open(arguments.changes) as handle:
        hand = json.load(handle)
    for key in ("reconnections", "new_gates"):
        if key not in hand:
            raise Failure("input", f"{arguments.changes} has no {key}")
    placed = read_def(arguments.def_file) if arguments.def_file else None
    places = placed[0] if placed else None
    hand = eco.prepare(hand, design, log)
    changes = resolve(hand, netlist, design, placed, arguments.max_fanout, eco.prefix)
    log(f"change list {arguments.changes}: {len(changes['reconnections'])} reconnections, "
        f"{len(changes['new_gates'])} spare gates" + (f", drivers taken from the nearest buffer ({arguments.def_file})"
                                                       if places else ""))

    vectors = eco.vectors(design, arguments.check_seed, arguments.words)
    leaves = {}
    reference_sim = simulate(reference, vectors, leaves)
    input_sim = simulate(design, vectors, leaves)
    before = differing(input_sim, reference_sim, arguments.skip_port)
    unexpected = [name for name in before if not any(re.fullmatch(pattern, name) for pattern in eco.expected)]
    if unexpected:
        raise Failure("input", f"{len(unexpected)} registers or outputs of the input differ from the reference "
                               f"outside the change: {grouped(unexpected)}")
    missing = [pattern for pattern in eco.expected if not any(re.fullmatch(pattern, name) for name in before)]
    if missing:
        raise Failure("vectors", f"the input does not differ from the reference at {', '.join(missing)}, so the "
                                 f"vectors do not show the change")
    log(f"input against the reference: {len(before)} registers differ, {grouped(before)}")

    instances = eco.apply(netlist, design, library, changes)
    try:
        patched = Design("patched", netlist.ports, netlist.directions, instances, netlist.assigns)
    except PatchError as error:
        raise Failure("check", str(error))
    patched_sim = simulate(patched, vectors, leaves)
    failures = compare(patched_sim, reference_sim, arguments.skip_port)
    if failures:
        for failure in failures[:20]:
            log(f"  {failure}")
        raise Failure("check", f"{len(failures)} registers or outputs of the patched input differ from the reference: "
                               f"{grouped(failure.split()[0] for failure in failures)}")
    check = (f"{len(reference.registers())} registers, every macro input and every output but "
             f"{', '.join(arguments.skip_port)} equal to the reference on {vectors.words * 64} vectors "
             f"(seed {arguments.check_seed}"
             + (f", {vectors.targeted_words * 64} with STATUS addressed" if vectors.targeted_words else "") + "); "
             f"before the change {len(before)} registers differed: {grouped(before)}")
    log("check: " + check)

    for path in [arguments.json, arguments.report, arguments.write_netlist]:
        if path:
            os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    if arguments.write_netlist:
        write_netlist(arguments.write_netlist, netlist, instances)
        with open(arguments.write_netlist) as handle:
            text = handle.read()
        with open(arguments.write_netlist, "w") as handle:
            handle.write(f"// Generated by {eco.generator} from {arguments.input} with {arguments.changes} applied.\n")
            handle.write(text)
        _, written = load(arguments.write_netlist, library, "written")
        if differing(simulate(written, vectors, leaves), reference_sim, arguments.skip_port):
            raise Failure("write", f"{arguments.write_netlist} differs from the reference")
        log(f"wrote {arguments.write_netlist}, equal to the reference on the check vectors")

    # A spare's input is already on a tie-high net, so the placed list leaves a tied input there.
    gates = changes["new_gates"]
    if places:
        gates = [dict(gate, inputs={pin: source for pin, source in gate["inputs"].items()
                                    if pin not in gate.get("tied", [])}) for gate in gates]
    seconds = time.monotonic() - start
    result = {"generator": eco.generator, "input": arguments.input, "reference": arguments.reference,
              "changes": arguments.changes, "placed": bool(places),
              "reconnections": changes["reconnections"], "new_gates": gates,
              "check": check, "seconds": round(seconds, 1)}
    with open(arguments.json, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")

    rows = []
    for change in changes["reconnections"]:
        rows.append([change["unit"], "reconnect", change["inst"], change["pin"], change["old_driver"], change["new_driver"]])
    for gate in changes["new_gates"]:
        for pin, source in sorted(gate["inputs"].items()):
            if places and pin in gate.get("tied", []):
                source = "the spare's own tie"
            rows.append([gate["unit"], f"{gate['kind']} input", eco.prefix + gate["name"], pin, "spare tie", source])
        for load_pin in gate["loads"]:
            name, _, pin = load_pin.rpartition("/")
            rows.append([gate["unit"], "load moved", name, pin, pin_driver(design, load_pin), eco.prefix + gate["name"]])
    lines = [f"{eco.title} metal-only patch, generated by {eco.generator}", f"input {arguments.input}",
             f"reference {arguments.reference}", f"change list {arguments.changes}", ""]
    lines.append(f"Pin reconnections: {len(changes['reconnections'])}. Spare gates: {len(changes['new_gates'])}.")
    lines.append("")
    lines += table(rows, ["unit", "change", "instance", "pin", "old driver", "new driver"])
    lines.append("")
    lines.append("Reasons")
    for entry in changes["reconnections"] + changes["new_gates"]:
        lines.append(f"  {entry.get('inst', eco.prefix + entry.get('name', ''))}: {entry['reason']}")
    lines.append("")
    lines.append(f"Check: {check}.")
    lines.append(f"Run time: {seconds:.1f} s.")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log(f"PASS {eco.tag} patch: {len(changes['reconnections'])} pin reconnections and {len(changes['new_gates'])} spare "
        f"gates in {seconds:.1f} s")
    return 0


def main(eco=ECO3, start="ECO 2"):
    parser = argparse.ArgumentParser(description=f"Apply and check {eco.title}'s metal-only change list.")
    parser.add_argument("--input", required=True, help=f"{start} netlist, routed or synthesized")
    parser.add_argument("--reference", required=True, help=f"synthesized netlist of the {eco.title} RTL")
    parser.add_argument("--changes", required=True, help="the hand-written change list")
    parser.add_argument("--def", dest="def_file", help="placed DEF of the input: take each driver from its nearest buffer")
    parser.add_argument("--liberty", action="extend", nargs="+", help="Liberty files (default: slow corner)")
    parser.add_argument("--json", required=True, help="resolved change list output")
    parser.add_argument("--report", required=True, help="text report output")
    parser.add_argument("--write-netlist", help="the input with the change list applied")
    parser.add_argument("--max-fanout", type=int, default=8, help="the kit's fanout limit")
    parser.add_argument("--words", type=int, default=256, help="64-bit words of check vectors")
    parser.add_argument("--check-seed", type=int, default=3, help="seed of the check vectors")
    parser.add_argument("--skip-port", action="extend", nargs="+",
                        help="regular expressions of output ports left out of the check (default: scan_out.*)")
    arguments = parser.parse_args()
    arguments.skip_port = arguments.skip_port or [r"scan_out.*"]
    if arguments.words < 4:
        parser.error("--words must be at least 4")

    def log(message):
        print(message, flush=True)

    try:
        return run(arguments, log, eco)
    except Failure as failure:
        print(f"FAIL {failure.stage}: {failure}", flush=True)
        return 1
    except (PatchError, OSError, ValueError, KeyError) as error:
        print(f"FAIL error: {type(error).__name__}: {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
