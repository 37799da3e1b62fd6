#!/usr/bin/env python3
import argparse
import itertools
import json
import os
import re
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import (ALL_ONES, Design, Library, Netlist, PatchError, Simulation, Stimulus, default_liberty, table,
                       unit_of, write_netlist)

GENERATOR = "scripts/eco2_patch.py"

ADDR_ID = 0x00
ADDR_LABEL_COUNT = 0x07
ADDR_WIN_DATA = 0x09
ADDR_REJECT_COUNT = 0x0A

SPARE_KINDS = {
    "inv": ("sg13g2_inv_1", "Y"),
    "nand2": ("sg13g2_nand2_1", "Y"),
    "nor2": ("sg13g2_nor2_1", "Y"),
    "xor2": ("sg13g2_xor2_1", "X"),
    "a21oi": ("sg13g2_a21oi_1", "Y"),
    "o21ai": ("sg13g2_o21ai_1", "Y"),
    "mux2": ("sg13g2_mux2_1", "X"),
    "buf": ("sg13g2_buf_2", "X"),
    "delay": ("sg13g2_dlygate4sd3_1", "X"),
    "flop": ("sg13g2_sdfrbpq_1", "Q"),
    "diode": ("sg13g2_antennanp", None),
    "tiehi": ("sg13g2_tiehi", "L_HI"),
}
LOGIC_SPARES = ["inv", "nand2", "nor2", "xor2", "a21oi", "o21ai", "mux2"]

# Each changed term must be met on at least this many vectors, or the search and the check prove little.
MIN_LANES = 64


class Failure(Exception):
    def __init__(self, stage, message):
        super().__init__(message)
        self.stage = stage


def grouped(names):
    counts = {}
    for name in names:
        group = re.sub(r"\[\d+\]_reg$", "", name)
        counts[group] = counts.get(group, 0) + 1
    return ", ".join(f"{group} ({count})" for group, count in sorted(counts.items()))


def popcount(row):
    return int(np.unpackbits(row.view(np.uint8)).sum())


# vectors

class Vectors(Stimulus):
    # The targeted words sit after the random ones and hold the register file's state, address and reset
    # leaves at chosen values, because the random words seldom hold one address in the decode state with
    # the core out of reset.
    def __init__(self, seed, random_words, targeted, override=None):
        self.targeted_words = len(next(iter(targeted.values()))) if targeted else 0
        super().__init__(seed, random_words + self.targeted_words)
        self.targeted = targeted
        self.override = override or {}
        self.rows = {}

    def value(self, key):
        row = self.rows.get(key)
        if row is None:
            row = super().value(key).copy()
            if key in self.targeted:
                row[self.words - self.targeted_words:] = self.targeted[key]
            if key in self.override:
                row[:] = self.override[key]
            self.rows[key] = row
        return row


def pack(lanes):
    weights = np.left_shift(np.uint64(1), np.arange(64, dtype=np.uint64))
    return (lanes.astype(np.uint64) * weights).sum(axis=1, dtype=np.uint64)


def targeted_rows(seed, words, view, decode=None):
    rng = np.random.default_rng(seed + 1000)
    lanes = (words, 64)
    rows = {}

    count = len(view.state)
    hot = rng.integers(0, count, lanes)
    if decode is not None:
        hot = np.where(rng.random(lanes) < 0.5, decode, hot)
    extra = np.where(rng.random(lanes) < 0.125, rng.integers(0, count, lanes), hot)
    for index, name in enumerate(view.state):
        rows["reg:" + name] = pack((hot == index) | (extra == index))

    chosen = np.array([ADDR_ID, ADDR_LABEL_COUNT, ADDR_WIN_DATA, ADDR_REJECT_COUNT])
    address = np.where(rng.random(lanes) < 0.8, chosen[rng.integers(0, len(chosen), lanes)],
                       rng.integers(0, 256, lanes))
    for bit, name in enumerate(view.address):
        rows["reg:" + name] = pack((address >> bit) & 1 == 1)

    rows["reg:" + view.write] = pack(rng.random(lanes) < 0.5)
    held = rng.random(lanes) < 0.875
    for key in view.reset_leaves:
        rows[key] = pack(held | (rng.random(lanes) < 0.5))
    return rows


# netlist helpers

def logical_driver(design, number):
    seen = set()
    while True:
        driver = design.driver[number]
        if driver is None or driver[0] != "cell":
            return driver, number
        instance = design.instances[driver[1]]
        if instance.cell.kind == "buffer" and number not in seen:
            seen.add(number)
            number = instance.pins[instance.cell.buffer_input]
            continue
        return driver, number


def driver_name(design, number):
    driver, root = logical_driver(design, number)
    if driver is None or driver[0] != "cell":
        return None
    return f"{design.instances[driver[1]].name}/{driver[2]}"


def fanin_gates(design, numbers):
    gates = set()
    leaves = set()
    stack = list(numbers)
    seen = set()
    while stack:
        number = stack.pop()
        if number in seen:
            continue
        seen.add(number)
        driver = design.driver[number]
        if driver is None or driver[0] == "const":
            continue
        if driver[0] == "port":
            leaves.add("port:" + driver[1])
            continue
        instance = design.instances[driver[1]]
        kind = instance.cell.kind
        if kind in ("flop", "latch"):
            leaves.add("reg:" + instance.name)
        elif kind == "macro":
            leaves.add(f"macro:{instance.name}/{driver[2]}")
        elif kind in ("comb", "buffer", "tie"):
            gates.add(driver[1])
            stack.extend(instance.pins[pin] for pin in instance.cell.inputs)
    return gates, leaves


def fanout(design, positions):
    gates = set()
    registers = set()
    stack = list(positions)
    while stack:
        position = stack.pop()
        if position in gates:
            continue
        gates.add(position)
        instance = design.instances[position]
        for pin in instance.cell.outputs:
            if pin not in instance.pins:
                continue
            for load, _ in design.loads[instance.pins[pin]]:
                kind = design.instances[load].cell.kind
                if kind in ("comb", "buffer"):
                    stack.append(load)
                elif kind in ("flop", "latch"):
                    registers.add(load)
    return gates, registers


def register_value(design, signal, instance, part="next"):
    register = instance.cell.register
    values = [signal[instance.pins[pin]] for pin in register["pins"]]
    return np.broadcast_to(register["functions"][part](*values), (signal.shape[1],))


# gate functions as trees

def flatten(node):
    kind = node[0]
    if kind in ("and", "or"):
        children = []
        for child in node[1:]:
            child = flatten(child)
            if child[0] == kind:
                children.extend(child[1])
            else:
                children.append(child)
        return (kind, tuple(children))
    if kind in ("not", "xor"):
        return (kind, tuple(flatten(child) for child in node[1:]))
    return node


def node_pins(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    pins = set()
    for child in node[1]:
        pins |= node_pins(child)
    return pins


def subnodes(node):
    # Every node of the tree, and every partial product or sum of a wide AND or OR, so that a term
    # formed by two pins of an and4 or an a221oi is found as well.
    found = []
    if node[0] in ("var", "const"):
        return found
    found.append((node, None))
    if node[0] in ("and", "or") and len(node[1]) > 2:
        for size in range(2, len(node[1])):
            for subset in itertools.combinations(range(len(node[1])), size):
                found.append((node, subset))
    for child in node[1]:
        found.extend(subnodes(child))
    return found


def evaluate(node, values, words, site=None, replacement=None):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return np.full(words, ALL_ONES if node[1] else 0, np.uint64)
    if site is not None and site[0] is node and site[1] is None:
        return replacement
    children = [evaluate(child, values, words, site, replacement) for child in node[1]]
    if site is not None and site[0] is node:
        children = [row for index, row in enumerate(children) if index not in site[1]] + [replacement]
    if kind == "not":
        return ~children[0]
    result = children[0]
    for row in children[1:]:
        result = result & row if kind == "and" else result | row if kind == "or" else result ^ row
    return result


def site_pins(site):
    node, subset = site
    if subset is None:
        return node_pins(node)
    pins = set()
    for index in subset:
        pins |= node_pins(node[1][index])
    return pins


def describe_site(site):
    node, subset = site
    children = node[1] if subset is None else [node[1][index] for index in subset]
    symbol = {"and": "&", "or": "|", "xor": "^", "not": "!"}[node[0]]
    parts = sorted(render(child) for child in children)
    return "!" + parts[0] if node[0] == "not" else "(" + symbol.join(parts) + ")"


def render(node):
    if node[0] == "var":
        return node[1]
    if node[0] == "const":
        return str(node[1])
    return describe_site((node, None))


# register file view

class RegisterFile:
    def __init__(self, design, unit):
        self.design = design
        self.unit = unit

        def named(pattern):
            found = {}
            regex = re.compile(re.escape(unit + ".") + pattern + r"_reg$")
            for instance in design.registers():
                match = regex.match(instance.name)
                if match:
                    found[int(match.group(1)) if match.groups() else 0] = instance.name
            return [found[index] for index in sorted(found)]

        self.state = named(r"state\[(\d+)\]")
        self.address = named(r"access_addr\[(\d+)\]")
        writes = named(r"access_we")
        self.label = named(r"label_count\[(\d+)\]")
        self.reject = named(r"reject_count\[(\d+)\]")
        rdata = named(r"rdata_core\[(0)\]")
        if len(self.state) < 2:
            raise Failure("input", f"{unit}: no one-hot state register (found {len(self.state)} state bits)")
        if len(self.address) != 8 or len(writes) != 1 or len(rdata) != 1:
            raise Failure("input", f"{unit}: access_addr, access_we or rdata_core[0] registers missing")
        if len(self.label) != 32 or len(self.reject) != 32:
            raise Failure("input", f"{unit}: {len(self.label)} label_count and {len(self.reject)} reject_count registers, not 32 each")
        self.write = writes[0]
        self.rdata0 = rdata[0]

        # core reset, read off the counters' own clear pins
        roots = set()
        for name in self.label + self.reject:
            instance = self.instance(name)
            pins = instance.cell.register["part_pins"].get("clear", [])
            if len(pins) != 1:
                raise Failure("input", f"{name}: {instance.cell.name} has no single clear pin")
            roots.add(logical_driver(design, instance.pins[pins[0]])[1])
        if len(roots) != 1:
            raise Failure("input", f"the counters' clear pins are driven from {len(roots)} nets, not one")
        self.reset_net = roots.pop()
        _, self.reset_leaves = fanin_gates(design, [self.reset_net])
        self.reset_leaves = sorted(self.reset_leaves)

    def instance(self, name):
        return self.design.instances[self.design.by_name[name]]

    def next_pins(self, name):
        instance = self.instance(name)
        return [instance.pins[pin] for pin in instance.cell.register["part_pins"]["next"]]

    def access_leaves(self):
        return {"reg:" + name for name in self.state + self.address + [self.write]} | set(self.reset_leaves)


class Terms:
    def __init__(self, view, vectors, signal, decode):
        self.row = {name: vectors.value("reg:" + name) for name in view.state + view.address + [view.write]}
        self.decode = view.state[decode]
        clear = register_value(view.design, signal, view.instance(view.label[0]), "clear")
        self.reset = ~clear
        self.view = view

    def address(self, value):
        result = ALL_ONES
        for bit, name in enumerate(self.view.address):
            result = result & (self.row[name] if (value >> bit) & 1 else ~self.row[name])
        return result

    def one_hot(self):
        rows = [self.row[name] for name in self.view.state]
        result = np.zeros_like(rows[0])
        for index, row in enumerate(rows):
            others = ALL_ONES
            for other, rest in enumerate(rows):
                if other != index:
                    others = others & ~rest
            result |= row & others
        return result

    def access(self, value):
        return self.row[self.decode] & self.reset & self.address(value) & ~self.address(ADDR_WIN_DATA)

    def clear_old(self, value):
        return self.access(value) & self.row[self.view.write]

    def clear_new(self, value):
        return self.access(value)


# patch search

class Search:
    def __init__(self, design, simulation, view, originals, log):
        self.design = design
        self.sim = simulation
        self.signal = simulation.signal
        self.words = simulation.signal.shape[1]
        self.log = log

        count = design.count
        usable = ~design.clock & ~design.true_constant & ~simulation.fake_constant
        for number in range(count):
            driver = design.driver[number]
            if driver is None or driver[0] != "cell":
                usable[number] = False
            elif design.instances[driver[1]].cell.kind == "tie" or design.instances[driver[1]].name not in originals:
                usable[number] = False
        self.usable = usable

        access = 0
        for key in view.access_leaves():
            if key in simulation.leaves:
                access |= 1 << simulation.leaves[key]
        self.access_mask = access
        decode = []
        for number in np.flatnonzero(usable):
            mask = simulation.support[number]
            if mask and not mask & ~access:
                decode.append(int(number))
        self.decode_nets = self.unique(decode)

    def unique(self, numbers):
        best = {}
        for number in numbers:
            name = driver_name(self.design, number)
            if name is not None:
                best[name] = logical_driver(self.design, number)[1]
        return sorted(set(best.values()), key=lambda number: self.design.names[number])

    def support(self, number):
        return self.sim.support[number].bit_count()

    def rank(self, number):
        outside = 1 if self.sim.support[number] & ~self.access_mask else 0
        return (outside, self.support(number), self.design.load_count(number), self.design.names[number])

    def values(self, instance):
        return {name: self.signal[instance.pins[name]] for name in instance.cell.inputs}

    def carriers(self, cone, old):
        # gates in the cone that form the old term or its complement, at their output or in a product or sum
        # inside them, from pins none of which carries it
        design = self.design
        carrying = np.zeros(design.count, bool)
        for position in cone:
            instance = design.instances[position]
            for pin in instance.cell.outputs:
                if pin in instance.pins:
                    row = self.signal[instance.pins[pin]]
                    if np.array_equal(row, old) or np.array_equal(row, ~old):
                        carrying[instance.pins[pin]] = True
        roots = []
        for position in sorted(cone, key=lambda position: (design.level[position], design.instances[position].name)):
            instance = design.instances[position]
            cell = instance.cell
            if cell.kind != "comb" or len(cell.outputs) != 1:
                continue
            if any(carrying[instance.pins[name]] for name in cell.inputs):
                continue
            sites = subnodes(flatten(cell.functions[cell.outputs[0]]))
            values = self.values(instance)
            found = []
            for index, site in enumerate(sites):
                row = evaluate_site(site, values, self.words)
                if np.array_equal(row, old):
                    found.append((len(site_pins(site)), index, 0))
                elif np.array_equal(row, ~old):
                    found.append((len(site_pins(site)), index, 1))
            if found:
                _, index, polarity = min(found)
                roots.append({"inst": instance.name, "site": index, "polarity": polarity})
        return roots, int(carrying.sum())

    def requirement(self, instance, tree, pin, target, care):
        values = self.values(instance)
        low = dict(values, **{pin: np.zeros(self.words, np.uint64)})
        high = dict(values, **{pin: np.full(self.words, ALL_ONES, np.uint64)})
        fits_low = ~(evaluate(tree, low, self.words) ^ target) | ~care
        fits_high = ~(evaluate(tree, high, self.words) ^ target) | ~care
        if (~fits_low & ~fits_high).any():
            return None
        need = fits_low ^ fits_high
        return fits_high & need, need

    def matching(self, required, care, excluded):
        found = []
        candidates = np.flatnonzero(self.usable & ~excluded)
        for start in range(0, len(candidates), 4096):
            chunk = candidates[start:start + 4096]
            wrong = ((self.signal[chunk] ^ required) & care).any(axis=1)
            found.extend(int(number) for number in chunk[~wrong])
        return self.unique(found)

    def excluded(self, positions):
        excluded = np.zeros(self.design.count, bool)
        for position in fanout(self.design, positions)[0]:
            instance = self.design.instances[position]
            for pin in instance.cell.outputs:
                if pin in instance.pins:
                    excluded[instance.pins[pin]] = True
        return excluded

    def exclusive(self, position, registers):
        return fanout(self.design, [position])[1] <= registers

    def reconnect(self, instance, tree, pins, target, care, registers, blocked, path, depth, inside):
        # A pin of this gate moves to an existing net, or failing that the gate driving one of its pins is
        # reworked in the same way, provided nothing but the term's own registers reads that gate.
        design = self.design
        excluded = blocked | self.excluded([design.by_name[instance.name]])
        options = []
        requirements = {}
        for pin in sorted(pins):
            requirement = self.requirement(instance, tree, pin, target, care)
            if requirement is None:
                continue
            requirements[pin] = requirement
            current = logical_driver(design, instance.pins[pin])[1]
            for number in self.matching(*requirement, excluded):
                if number != current and (not inside or self.rank(number)[0] == 0):
                    options.append((self.rank(number), pin, number))
        if options:
            options.sort()
            _, pin, number = options[0]
            return {"inst": instance.name, "pin": pin, "old_driver": driver_name(design, instance.pins[pin]),
                    "new_driver": driver_name(design, number), "path": path, "count": len(options)}
        if depth == 0:
            return None
        for pin, (required, need) in sorted(requirements.items()):
            driver, _ = logical_driver(design, instance.pins[pin])
            if driver is None or driver[0] != "cell":
                continue
            inner = design.instances[driver[1]]
            if inner.cell.kind != "comb" or len(inner.cell.outputs) != 1 or not self.exclusive(driver[1], registers):
                continue
            tree = flatten(inner.cell.functions[inner.cell.outputs[0]])
            found = self.reconnect(inner, tree, inner.cell.inputs, required, need, registers, blocked,
                                   path + [f"{instance.name}/{pin}"], depth - 1, inside)
            if found:
                return found
        return None

    def spares(self, required, care, current, excluded, load):
        decode = [number for number in self.decode_nets if not excluded[number]]
        rows = self.signal[decode] if decode else np.zeros((0, self.words), np.uint64)
        old = self.signal[current]
        found = []

        def fits(result):
            return np.flatnonzero(~((result ^ required) & care).any(axis=-1))

        def keep(kind, pins):
            uses_old = current in pins.values()
            cost = sum(self.support(number) for number in pins.values() if number != current)
            found.append(((len(pins), LOGIC_SPARES.index(kind), 0 if load else 1, 0 if uses_old else 1, cost,
                           sorted((pin, self.design.names[number]) for pin, number in pins.items())),
                          kind, pins, load))

        two = (("nand2", lambda a, b: ~(a & b)), ("nor2", lambda a, b: ~(a | b)), ("xor2", lambda a, b: a ^ b))
        three = (("a21oi", ("A1", "A2", "B1"), lambda a1, a2, b1: ~((a1 & a2) | b1)),
                 ("a21oi", ("B1", "A1", "A2"), lambda b1, a1, a2: ~((a1 & a2) | b1)),
                 ("o21ai", ("A1", "A2", "B1"), lambda a1, a2, b1: ~((a1 | a2) & b1)),
                 ("o21ai", ("B1", "A1", "A2"), lambda b1, a1, a2: ~((a1 | a2) & b1)),
                 ("mux2", ("A0", "A1", "S"), lambda a0, a1, s: (a0 & ~s) | (a1 & s)),
                 ("mux2", ("A1", "A0", "S"), lambda a1, a0, s: (a0 & ~s) | (a1 & s)),
                 ("mux2", ("S", "A0", "A1"), lambda s, a0, a1: (a0 & ~s) | (a1 & s)))

        for index in fits(~rows):
            keep("inv", {"A": decode[index]})
        for kind, function in two:
            for index in fits(function(old[None, :], rows)):
                keep(kind, {"A": current, "B": decode[index]})
            for first in range(len(decode)):
                for index in fits(function(rows[first][None, :], rows[first + 1:])):
                    keep(kind, {"A": decode[first], "B": decode[first + 1 + index]})
        for kind, pins, function in three:
            for middle, row in zip(decode, rows):
                for index in fits(function(old[None, :], row[None, :], rows)):
                    keep(kind, dict(zip(pins, (current, middle, decode[index]))))
        return found

    def patch(self, term, root, roots, registers, depth, tier):
        design = self.design
        instance = design.instances[design.by_name[root["inst"]]]
        cell = instance.cell
        tree = flatten(cell.functions[cell.outputs[0]])
        site = subnodes(tree)[root["site"]]
        polarity = root["polarity"]
        values = self.values(instance)
        target = term["new"] if polarity == 0 else ~term["new"]
        label = f"{instance.name} ({cell.name}) forms {'the complement of ' if polarity else ''}{term['symbol']} as {describe_site(site)}"
        if np.array_equal(evaluate_site(site, values, self.words), target):
            self.log(f"  root {label}: formed anew by the changes before")
            return ("formed", None)
        if not self.exclusive(design.by_name[instance.name], registers):
            raise Failure("search", f"{instance.name} forms {term['symbol']} and also feeds other registers")

        target_out = evaluate(tree, values, self.words, site, target)
        every = np.full(self.words, ALL_ONES, np.uint64)
        blocked = self.excluded([design.by_name[name] for name in roots])
        found = None
        if tier != "spare":
            found = self.reconnect(instance, tree, site_pins(site), target_out, every, registers, blocked, [], depth,
                                   tier == "decode")
        if found:
            via = "".join(f"{step} <- " for step in found["path"])
            self.log(f"  root {label}")
            self.log(f"    {found['count']} reconnections fit; {via}{found['inst']}/{found['pin']}: "
                     f"{found['old_driver']} -> {found['new_driver']}")
            reason = (f"{term['title']}: {label}; " +
                      (f"its input {found['path'][0].split('/')[1]} comes from {found['inst']}, where " if found["path"] else "") +
                      f"{found['pin']} moves to {found['new_driver']}, so the gate forms "
                      f"{'the complement of ' if polarity else ''}{term['new_symbol']}")
            return ("reconnection", {"unit": term["unit"], "inst": found["inst"], "pin": found["pin"],
                                     "old_driver": found["old_driver"], "new_driver": found["new_driver"],
                                     "reason": reason})

        if tier != "spare":
            return None
        self.log(f"  root {label}")
        solutions = []
        for pin in sorted(site_pins(site)):
            requirement = self.requirement(instance, tree, pin, target_out, every)
            if requirement is not None:
                solutions += self.spares(*requirement, instance.pins[pin], blocked, f"{instance.name}/{pin}")
        output = instance.pins[cell.outputs[0]]
        solutions += self.spares(target_out, every, output, blocked, None)
        if not solutions:
            return None
        solutions.sort(key=lambda item: item[0])
        _, kind, inputs, load = solutions[0]
        loads = [load] if load else logical_loads(design, output)
        inputs = {pin: driver_name(design, number) for pin, number in inputs.items()}
        self.log(f"    {len(solutions)} spare gates fit; {kind} on {', '.join(loads)} from "
                 f"{', '.join(f'{pin} {source}' for pin, source in sorted(inputs.items()))}")
        return ("gate", {"kind": kind, "unit": term["unit"], "inputs": inputs, "output_pin": SPARE_KINDS[kind][1],
                         "loads": loads,
                         "reason": f"{term['title']}: {label}; a spare {kind} on {load or 'its output'} makes it form "
                                   f"{'the complement of ' if polarity else ''}{term['new_symbol']}"})


def evaluate_site(site, values, words):
    node, subset = site
    if subset is None:
        return evaluate(node, values, words)
    children = [evaluate(node[1][index], values, words) for index in subset]
    result = children[0]
    for row in children[1:]:
        result = result & row if node[0] == "and" else result | row
    return result


def logical_loads(design, number):
    loads = []
    stack = [number]
    while stack:
        net = stack.pop()
        for position, pin in design.loads[net]:
            instance = design.instances[position]
            if instance.cell.kind == "buffer":
                stack.extend(instance.pins[out] for out in instance.cell.outputs if out in instance.pins)
            else:
                loads.append(f"{instance.name}/{pin}")
    return sorted(loads)


class LeafSimulation(Simulation):
    def __init__(self, design, stimulus, leaves):
        super().__init__(design, stimulus, leaves)
        self.leaves = leaves


# applying a change list

def apply_changes(netlist, design, library, changes):
    instances = {name: (cell, dict(pins)) for name, cell, pins in netlist.instances}
    order = [name for name, _, _ in netlist.instances]

    def source_net(reference, gates):
        if reference.startswith("gate:"):
            name = reference[5:]
            if name not in gates:
                raise Failure("apply", f"gate {name} is not in the change list")
            return gates[name]
        name, _, pin = reference.rpartition("/")
        if name not in instances:
            raise Failure("apply", f"driver {reference} is not in {netlist.path}")
        cell, pins = instances[name]
        if cell.directions.get(pin) != "output" or pin not in pins:
            raise Failure("apply", f"{reference} is not a connected output")
        return pins[pin]

    def check_driver(instance_name, pin, expected):
        if instance_name not in instances:
            raise Failure("apply", f"instance {instance_name} is not in {netlist.path}")
        cell, pins = instances[instance_name]
        if cell.directions.get(pin) != "input" or pin not in pins:
            raise Failure("apply", f"{instance_name}/{pin} is not a connected input")
        found = driver_name(design, design.index[design.find(pins[pin])])
        if found != expected:
            raise Failure("apply", f"{instance_name}/{pin} is driven by {found}, not {expected}")
        return pins

    gates = {}
    for gate in changes.get("new_gates", []):
        if gate["kind"] not in LOGIC_SPARES + ["buf"]:
            raise Failure("apply", f"gate {gate['name']}: kind {gate['kind']} is not a logic spare")
        gates[gate["name"]] = f"eco2_{gate['name']}_{gate['output_pin'].lower()}"
        if "eco2_" + gate["name"] in instances or gates[gate["name"]] in design.index:
            raise Failure("apply", f"eco2_{gate['name']} clashes with a name in {netlist.path}")

    for change in changes.get("reconnections", []):
        pins = check_driver(change["inst"], change["pin"], change["old_driver"])
        pins[change["pin"]] = source_net(change["new_driver"], gates)

    added = []
    for gate in changes.get("new_gates", []):
        master, output = SPARE_KINDS[gate["kind"]]
        cell = library.cells[master]
        if output != gate["output_pin"] or set(gate["inputs"]) != set(cell.inputs):
            raise Failure("apply", f"gate {gate['name']}: pins do not fit {master}")
        pins = {pin: source_net(reference, gates) for pin, reference in gate["inputs"].items()}
        pins[output] = gates[gate["name"]]
        for load in gate["loads"]:
            name, _, pin = load.rpartition("/")
            if name not in instances or pin not in instances[name][1]:
                raise Failure("apply", f"load {load} is not in {netlist.path}")
            instances[name][1][pin] = gates[gate["name"]]
        added.append(("eco2_" + gate["name"], cell, pins))

    return [(name, instances[name][0], instances[name][1]) for name in order] + added


# The reconnections may take a driver past the kit's fanout limit. The pins of one term at a time, the term with
# the most pins on that driver first, then move to a spare buffer on the driver.
def split_fanout(netlist, design, library, changes, limit, log):
    def loads(instances, net):
        return sum(1 for _, cell, pins in instances for pin, other in pins.items()
                   if other == net and cell.directions.get(pin) == "input")

    while True:
        instances = apply_changes(netlist, design, library, changes)
        outputs = {name: pins for name, _, pins in instances}
        over = None
        for driver in sorted({change["new_driver"] for change in changes["reconnections"]}):
            name, _, pin = driver.rpartition("/")
            count = loads(instances, outputs[name][pin])
            if count > limit:
                over = (driver, count)
                break
        if over is None:
            return
        driver, count = over
        terms = {}
        for change in changes["reconnections"]:
            moved = any(f"{change['inst']}/{change['pin']}" in gate["loads"] for gate in changes["new_gates"])
            if change["new_driver"] == driver and not moved:
                terms.setdefault(change["reason"].split(":")[0], []).append(f"{change['inst']}/{change['pin']}")
        if not terms:
            raise Failure("fanout", f"{driver} drives {count} pins, over the limit of {limit}, and no reconnection of "
                                    "the patch can move")
        term, pins = max(terms.items(), key=lambda item: (len(item[1]), item[0]))
        number = sum(1 for gate in changes["new_gates"] if gate["name"].startswith("fanout_")) + 1
        changes["new_gates"].append({
            "name": f"fanout_{number}", "kind": "buf", "unit": changes["reconnections"][0]["unit"],
            "inputs": {"A": driver}, "output_pin": SPARE_KINDS["buf"][1], "loads": pins,
            "reason": f"{term}: {driver} would drive {count} pins, over the limit of {limit}, so a spare buffer "
                      f"on it takes the {len(pins)} pins of the {term}"})
        log(f"  fanout: {driver} at {count} pins; a spare buffer takes {len(pins)} of them ({term})")


# comparison

def compare(left, right, skip):
    failures = []
    right_names = {instance.name for instance in right.design.registers()}
    spares = 0
    for instance in left.design.registers():
        if instance.name in right_names:
            continue
        # the spare flops of the array, which hold their inputs tied and no synthesis has
        if instance.name.startswith("spare_"):
            spares += 1
        else:
            failures.append(f"{instance.name} is not in the reference")
    if spares:
        print(f"note: {spares} spare flops left out of the comparison")
    for instance in right.design.registers():
        if instance.name not in left.design.by_name:
            failures.append(f"{instance.name} of the reference is missing")
            continue
        other = left.design.instances[left.design.by_name[instance.name]]
        for part in instance.cell.register["functions"]:
            if part not in other.cell.register["functions"]:
                failures.append(f"{instance.name}: no {part} function")
                continue
            mine = register_value(left.design, left.signal, other, part)
            theirs = register_value(right.design, right.signal, instance, part)
            differing = popcount(mine ^ theirs)
            if differing:
                failures.append(f"{instance.name} {part} state differs from the reference on {differing} vectors")
    for instance in right.design.instances:
        if instance.cell.kind != "macro":
            continue
        if instance.name not in left.design.by_name:
            failures.append(f"{instance.name} of the reference is missing")
            continue
        other = left.design.instances[left.design.by_name[instance.name]]
        for pin in instance.cell.inputs:
            if pin in instance.cell.clock_pins:
                continue
            if pin not in instance.pins or pin not in other.pins:
                failures.append(f"{instance.name}/{pin} is unconnected in one netlist")
            elif popcount(left.signal[other.pins[pin]] ^ right.signal[instance.pins[pin]]):
                failures.append(f"{instance.name}/{pin} differs from the reference")
    for port in right.design.ports:
        if right.design.directions[port] != "output" or any(re.fullmatch(pattern, port) for pattern in skip):
            continue
        differing = popcount(left.signal[left.design.port_net[port]] ^ right.signal[right.design.port_net[port]])
        if differing:
            failures.append(f"output {port} differs from the reference on {differing} vectors")
    return failures


# main

def load(path, library, label):
    if not os.path.isfile(path):
        raise Failure("input", f"missing file {path}")
    try:
        netlist = Netlist(path, library)
        design = Design(label, netlist.ports, netlist.directions, netlist.instances, netlist.assigns)
    except PatchError as error:
        raise Failure("parse", str(error))
    return netlist, design


def simulate(design, vectors, leaves):
    try:
        return LeafSimulation(design, vectors, leaves)
    except PatchError as error:
        raise Failure("simulate", str(error))


def run(arguments, log):
    start = time.monotonic()
    stages = []

    def lap(name):
        stages.append((name, time.monotonic() - start - sum(seconds for _, seconds in stages)))

    liberty = arguments.liberty or default_liberty()
    for path in liberty:
        if not os.path.isfile(path):
            raise Failure("input", f"missing file {path}")
    try:
        library = Library(liberty)
    except PatchError as error:
        raise Failure("parse", str(error))
    for kind in LOGIC_SPARES:
        if SPARE_KINDS[kind][0] not in library.cells:
            raise Failure("input", f"spare master {SPARE_KINDS[kind][0]} is not in the Liberty")

    netlist, design = load(arguments.input, library, "input")
    _, reference = load(arguments.reference, library, "reference")
    log(f"input {arguments.input}: {len(netlist.instances)} instances, {design.count} nets")
    log(f"reference {arguments.reference}: {len(reference.instances)} instances, {reference.count} nets")
    lap("read")

    view = RegisterFile(design, arguments.unit)
    unit = unit_of(view.rdata0)
    targeted = targeted_rows(arguments.seed, arguments.targeted_words, view)
    vectors = Vectors(arguments.seed, arguments.words, targeted)
    leaves = {}
    sim = simulate(design, vectors, leaves)
    reference_sim = simulate(reference, vectors, leaves)
    lap("simulate")

    # state register that decodes STATE_DECODE, found by the clear terms it forms
    counters = {"label": (view.label, ADDR_LABEL_COUNT), "reject": (view.reject, ADDR_REJECT_COUNT)}
    cones = {name: fanin_gates(design, [net for reg in regs for net in view.next_pins(reg)])[0]
             for name, (regs, _) in counters.items()}
    decode = []
    for index in range(len(view.state)):
        candidate = Terms(view, vectors, sim.signal, index)
        hits = 0
        for name, (regs, value) in counters.items():
            old = candidate.clear_old(value)
            if popcount(old) < MIN_LANES:
                continue
            nets = [design.instances[position].pins[pin] for position in cones[name]
                    for pin in design.instances[position].cell.outputs if pin in design.instances[position].pins]
            if any(np.array_equal(sim.signal[net], old) or np.array_equal(sim.signal[net], ~old) for net in nets):
                hits += 1
        if hits == len(counters):
            decode.append(index)
    if len(decode) != 1:
        raise Failure("search", f"{len(decode)} state registers form the counters' clear terms, not one: "
                                f"{', '.join(view.state[index] for index in decode) or 'none'}")
    terms = Terms(view, vectors, sim.signal, decode[0])
    log(f"decode state {terms.decode}, core reset {design.names[view.reset_net]} "
        f"(leaves {', '.join(view.reset_leaves)})")

    # read data bit 0, read off the input with the state held in decode and the reset released
    override = {"reg:" + name: np.full(vectors.words, ALL_ONES if name == terms.decode else 0, np.uint64)
                for name in view.state}
    for key in view.reset_leaves:
        override[key] = np.full(vectors.words, ALL_ONES, np.uint64)
    held = Vectors(arguments.seed, arguments.words, targeted, override)
    held_sim = simulate(design, held, leaves)
    if (~Terms(view, held, held_sim.signal, decode[0]).reset).any():
        raise Failure("search", "the core reset does not release with its leaves at 1")
    rdata0 = view.instance(view.rdata0)
    read_old = register_value(design, held_sim.signal, rdata0) & ~terms.address(ADDR_WIN_DATA)
    del held_sim
    id_lanes = terms.address(ADDR_ID)
    if (read_old & id_lanes).any():
        raise Failure("input", "read data bit 0 of the input is not 0 at address 0 (ID revision bit 0)")
    lap("model")

    # model against the reference, on the input
    changed_lanes = {}
    differing = []
    for name, (regs, value) in counters.items():
        changed = terms.clear_new(value) & ~terms.clear_old(value)
        if popcount(changed) < MIN_LANES:
            raise Failure("vectors", f"the {name} clear term changes on only {popcount(changed)} vectors")
        changed_lanes[name] = changed
        for reg in regs:
            mine = register_value(design, sim.signal, view.instance(reg))
            theirs = register_value(reference, reference_sim.signal, reference.instances[reference.by_name[reg]])
            if ((mine ^ theirs) & ~changed).any():
                differing.append(reg)
    if differing:
        raise Failure("input", f"{len(differing)} counter registers of the input differ from the reference outside "
                               f"the changed clear terms: {grouped(differing)}")
    id_access = terms.row[terms.decode] & terms.reset & id_lanes
    if popcount(id_access) < MIN_LANES:
        raise Failure("vectors", f"address 0 is read in the decode state on only {popcount(id_access)} vectors")
    mine = register_value(design, sim.signal, rdata0)
    theirs = register_value(reference, reference_sim.signal, reference.instances[reference.by_name[view.rdata0]])
    # The read data reach rdata_core through the state decode, which is exactly one state bit only in
    # one-hot states, so the model holds there. The check after patching compares every vector.
    wrong = popcount((theirs ^ (mine | id_access)) & terms.one_hot())
    if wrong:
        raise Failure("input", f"{view.rdata0} of the reference differs from the input with ID bit 0 set "
                               f"on {wrong} vectors with a one-hot state")
    log(f"model: the reference differs from the input only in the clear terms "
        f"({popcount(changed_lanes['label'])} and {popcount(changed_lanes['reject'])} vectors) and in ID bit 0 "
        f"({popcount(id_access)} vectors)")
    del reference_sim

    term_list = [
        {"name": "label_clear", "title": "label count clear", "unit": unit, "symbol": "the write-only label_clear",
         "new_symbol": "label_clear of reads and writes", "old": terms.clear_old(ADDR_LABEL_COUNT),
         "new": terms.clear_new(ADDR_LABEL_COUNT), "cone": cones["label"], "registers": view.label},
        {"name": "reject_clear", "title": "reject count clear", "unit": unit, "symbol": "the write-only reject_clear",
         "new_symbol": "reject_clear of reads and writes", "old": terms.clear_old(ADDR_REJECT_COUNT),
         "new": terms.clear_new(ADDR_REJECT_COUNT), "cone": cones["reject"], "registers": view.reject},
        {"name": "id_bit0", "title": "ID bit 0", "unit": unit, "symbol": "read_data[0]",
         "new_symbol": "read_data[0] with ID bit 0 at 1", "old": read_old, "new": read_old | id_lanes,
         "cone": fanin_gates(design, view.next_pins(view.rdata0))[0], "registers": [view.rdata0]},
    ]

    # search
    if arguments.changes:
        with open(arguments.changes) as handle:
            changes = json.load(handle)
        changes = {"reconnections": changes.get("reconnections", []), "new_gates": changes.get("new_gates", [])}
        log(f"changes read from {arguments.changes}")
    else:
        originals = {instance.name for instance in design.instances}
        searcher = Search(design, sim, view, originals, log)
        found = []
        for term in term_list:
            roots, nets = searcher.carriers(term["cone"], term["old"])
            log(f"{term['title']}: {nets} nets carry the old term or its complement, {len(roots)} gates form it")
            if not roots:
                raise Failure("search", f"no gate in the fan-in of {term['title']} forms the old term")
            found.append((term, roots))
        root_names = [root["inst"] for _, roots in found for root in roots]

        # Each change is applied and simulated before the next root is taken, because a root that is already
        # fixed carries the new term and can feed the others. Nets of the access decode are taken first, other
        # nets that fit only where the root's other pins let them through next, and spare gates last.
        changes = {"reconnections": [], "new_gates": []}
        pending = [(term, root) for term, roots in found for root in roots]
        while pending:
            done = None
            for tier in ("decode", "any", "spare"):
                for term, root in pending:
                    current = searcher.design
                    registers = {current.by_name[name] for name in term["registers"]}
                    unfixed = [other["inst"] for _, other in pending]
                    result = searcher.patch(term, root, unfixed, registers, arguments.depth, tier)
                    if result is not None:
                        done = (term, root, result)
                        break
                if done:
                    break
            if done is None:
                left = ", ".join(root["inst"] for _, root in pending)
                raise Failure("search", f"no reconnection and no single spare gate forms the new term at {left}")
            term, root, (kind, entry) = done
            pending.remove((term, root))
            if kind == "formed":
                continue
            if kind == "gate":
                count = sum(1 for gate in changes["new_gates"] if gate["name"].startswith(term["name"] + "_"))
                changes["new_gates"].append(dict(name=f"{term['name']}_{count + 1}", **entry))
            else:
                changes["reconnections"].append(entry)
            instances = apply_changes(netlist, design, library, changes)
            try:
                current = Design("patched", netlist.ports, netlist.directions, instances, netlist.assigns)
            except PatchError as error:
                raise Failure("search", f"after the change at {entry.get('inst', root['inst'])}: {error}")
            searcher = Search(current, simulate(current, vectors, leaves), view, originals, log)
        del searcher
        split_fanout(netlist, design, library, changes, arguments.max_fanout, log)
    del sim
    lap("search")

    if arguments.same_as:
        with open(arguments.same_as) as handle:
            other = json.load(handle)
        for key, fields in (("reconnections", ("unit", "inst", "pin", "old_driver", "new_driver")),
                            ("new_gates", ("name", "kind", "unit", "inputs", "output_pin", "loads"))):
            mine = sorted(json.dumps([entry[field] for field in fields]) for entry in changes[key])
            theirs = sorted(json.dumps([entry[field] for field in fields]) for entry in other.get(key, []))
            if mine != theirs:
                raise Failure("same", f"the {key} found differ from those of {arguments.same_as}")
        log(f"change list equal to {arguments.same_as}")

    # check against the reference on fresh vectors
    patched_instances = apply_changes(netlist, design, library, changes)
    try:
        patched = Design("patched", netlist.ports, netlist.directions, patched_instances, netlist.assigns)
    except PatchError as error:
        raise Failure("check", str(error))
    check_targeted = targeted_rows(arguments.check_seed, arguments.targeted_words, view, view.state.index(terms.decode))
    check_vectors = Vectors(arguments.check_seed, arguments.words, check_targeted)
    check_leaves = {}
    patched_sim = simulate(patched, check_vectors, check_leaves)
    reference_sim = simulate(reference, check_vectors, check_leaves)
    input_sim = simulate(design, check_vectors, check_leaves)
    failures = compare(patched_sim, reference_sim, arguments.skip_port)
    if failures:
        for failure in failures[:20]:
            log(f"  {failure}")
        raise Failure("check", f"{len(failures)} registers or outputs of the patched input differ from the reference: "
                               f"{grouped(failure.split()[0] for failure in failures)}")
    exercised = {}
    for name, regs in (("label count", view.label), ("reject count", view.reject), ("read data bit 0", [view.rdata0])):
        lanes = np.zeros(check_vectors.words, np.uint64)
        for reg in regs:
            lanes |= register_value(design, input_sim.signal, view.instance(reg)) ^ \
                register_value(patched, patched_sim.signal, patched.instances[patched.by_name[reg]])
        exercised[name] = popcount(lanes)
        if exercised[name] < MIN_LANES:
            raise Failure("vectors", f"the check vectors change the {name} on only {exercised[name]} vectors")
    registers = len(reference.registers())
    macros = sum(1 for instance in reference.instances if instance.cell.kind == "macro")
    vector_count = check_vectors.words * 64
    check = (f"{registers} registers, the inputs of {macros} macros and every output but "
             f"{', '.join(arguments.skip_port)} equal to the reference "
             f"on {vector_count} vectors (seed {arguments.check_seed}, {arguments.targeted_words * 64} targeted); "
             f"the patch changes the label count on {exercised['label count']}, the reject count on "
             f"{exercised['reject count']} and read data bit 0 on {exercised['read data bit 0']} of them")
    log("check: " + check)
    del input_sim, patched_sim
    lap("check")

    # outputs
    for path in [arguments.json, arguments.report, arguments.write_netlist]:
        if path:
            os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    if arguments.write_netlist:
        write_netlist(arguments.write_netlist, netlist, patched_instances)
        with open(arguments.write_netlist) as handle:
            text = handle.read()
        with open(arguments.write_netlist, "w") as handle:
            handle.write(f"// Generated by {GENERATOR} from {arguments.input} with the ECO 2 change list applied.\n")
            handle.write(text)
        _, written = load(arguments.write_netlist, library, "written")
        written_sim = simulate(written, check_vectors, check_leaves)
        failures = compare(written_sim, reference_sim, arguments.skip_port)
        if failures:
            raise Failure("write", f"{arguments.write_netlist} differs from the reference: "
                                   f"{grouped(failure.split()[0] for failure in failures)}")
        log(f"wrote {arguments.write_netlist}, equal to the reference on the check vectors")
        lap("write")

    seconds = time.monotonic() - start
    result = {
        "generator": GENERATOR,
        "input": arguments.input,
        "reference": arguments.reference,
        "decode_state_register": terms.decode,
        "reconnections": changes["reconnections"],
        "new_gates": changes["new_gates"],
        "check": check,
        "seconds": round(seconds, 1),
    }
    with open(arguments.json, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")
    write_report(arguments, design, changes, check, stages, seconds)
    log(f"wrote {arguments.json} and {arguments.report}")
    log(f"PASS eco2 patch: {len(changes['reconnections'])} pin reconnections and {len(changes['new_gates'])} spare "
        f"gates in {seconds:.1f} s")
    return 0


def net_of(design, reference):
    name, _, pin = reference.rpartition("/")
    instance = design.instances[design.by_name[name]]
    return design.names[instance.pins[pin]]


def write_report(arguments, design, changes, check, stages, seconds):
    rows = []
    for change in changes["reconnections"]:
        instance = design.instances[design.by_name[change["inst"]]]
        rows.append([change["unit"], "reconnect", change["inst"], instance.cell.name, change["pin"],
                     design.names[instance.pins[change["pin"]]], net_of(design, change["new_driver"])])
    for gate in changes["new_gates"]:
        master = SPARE_KINDS[gate["kind"]][0]
        output = f"eco2_{gate['name']}_{gate['output_pin'].lower()}"
        for pin, source in sorted(gate["inputs"].items()):
            new = source[5:] if source.startswith("gate:") else net_of(design, source)
            rows.append([gate["unit"], "spare input", "eco2_" + gate["name"], f"{gate['kind']} ({master})", pin, "-", new])
        rows.append([gate["unit"], "spare output", "eco2_" + gate["name"], f"{gate['kind']} ({master})",
                     gate["output_pin"], "-", output])
        for load in gate["loads"]:
            name, _, pin = load.rpartition("/")
            instance = design.instances[design.by_name[name]]
            rows.append([gate["unit"], "load moved", name, instance.cell.name, pin, design.names[instance.pins[pin]], output])
    rows.sort(key=lambda row: row[0])

    lines = [f"ECO 2 metal-only patch, generated by {GENERATOR}",
             f"input {arguments.input}", f"reference {arguments.reference}", ""]
    lines.append(f"Pin reconnections: {len(changes['reconnections'])}. Spare gates: {len(changes['new_gates'])}.")
    lines.append("")
    lines += table(rows, ["unit", "change", "instance", "cell or spare kind", "pin", "old net", "new net"]) if rows else ["no change"]
    lines.append("")
    if changes["reconnections"] or changes["new_gates"]:
        lines.append("Reasons")
        for entry in changes["reconnections"] + changes["new_gates"]:
            lines.append(f"  {entry.get('inst', 'eco2_' + entry.get('name', ''))}: {entry['reason']}")
        lines.append("")
    lines.append(f"Check: {check}.")
    lines.append("Run time: " + ", ".join(f"{name} {moment:.1f} s" for name, moment in stages) + f", total {seconds:.1f} s.")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Find and check ECO 2's metal-only patch of the register file.")
    parser.add_argument("--input", required=True, help="ECO 1 netlist, routed or synthesized")
    parser.add_argument("--reference", required=True, help="synthesized netlist of the ECO 2 RTL")
    parser.add_argument("--liberty", action="extend", nargs="+", help="Liberty files (default: slow corner)")
    parser.add_argument("--json", required=True, help="change list output")
    parser.add_argument("--report", required=True, help="text report output")
    parser.add_argument("--write-netlist", help="the input with the patch applied")
    parser.add_argument("--changes", help="apply this change list instead of searching")
    parser.add_argument("--same-as", help="require the change list found to equal this one")
    parser.add_argument("--unit", default="u_reg_file", help="instance path of the register file")
    parser.add_argument("--words", type=int, default=128, help="64-bit words of random vectors")
    parser.add_argument("--targeted-words", type=int, default=64, help="64-bit words of targeted vectors")
    parser.add_argument("--depth", type=int, default=3, help="gates below a root that a reconnection may reach")
    parser.add_argument("--max-fanout", type=int, default=8, help="the kit's fanout limit")
    parser.add_argument("--seed", type=int, default=1, help="seed of the search vectors")
    parser.add_argument("--check-seed", type=int, default=2, help="seed of the check vectors")
    parser.add_argument("--skip-port", action="extend", nargs="+",
                        help="regular expressions of output ports left out of the check (default: scan_out.*)")
    arguments = parser.parse_args()
    arguments.skip_port = arguments.skip_port or [r"scan_out.*"]
    if arguments.seed == arguments.check_seed:
        parser.error("the check needs its own seed")
    if arguments.words < 1 or arguments.targeted_words < 1:
        parser.error("--words and --targeted-words must be at least 1")

    def log(message):
        print(message, flush=True)

    try:
        return run(arguments, log)
    except Failure as failure:
        print(f"FAIL {failure.stage}: {failure}", flush=True)
        return 1
    except (PatchError, OSError, ValueError, KeyError) as error:
        print(f"FAIL error: {type(error).__name__}: {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
