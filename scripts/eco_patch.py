#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import os
import re
import sys
import time
from collections import Counter, defaultdict

import numpy as np


class PatchError(Exception):
    pass


CONST0 = "1'b0"
CONST1 = "1'b1"
ALL_ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


# liberty groups

LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


class Group:
    __slots__ = ("kind", "args", "attrs", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = LIB_TOKEN.findall(text)

    root = Group("", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise PatchError(f"{path}: unbalanced braces")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        follow = tokens[position + 1] if position + 1 < count else ""
        if follow == ":":
            position += 2
            values = []
            while position < count and tokens[position] not in (";", "}"):
                if values and position + 1 < count and tokens[position + 1] in (":", "("):
                    break
                values.append(unquote(tokens[position]))
                position += 1
            stack[-1].attrs[token] = " ".join(values)
        elif follow == "(":
            position += 2
            args = []
            while position < count and tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(unquote(tokens[position]))
                position += 1
            position += 1
            if position < count and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attrs.setdefault(token, args)
        else:
            raise PatchError(f"{path}: cannot parse near '{token} {follow}'")
    if len(stack) != 1:
        raise PatchError(f"{path}: unbalanced braces")
    return root


# boolean functions

EXPR_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPR_TOKEN.match(text, position)
        if not match:
            raise PatchError(f"cannot parse function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    cursor = [0]

    def peek():
        return tokens[cursor[0]] if cursor[0] < len(tokens) else None

    def take():
        token = peek()
        cursor[0] += 1
        return token

    def starts_factor(token):
        return token is not None and (token in ("!", "(", "0", "1") or token[0].isalpha() or token[0] == "_")

    def primary():
        token = take()
        if token == "(":
            node = alternation()
            if take() != ")":
                raise PatchError(f"unbalanced parentheses in '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and (token[0].isalpha() or token[0] == "_"):
            node = ("var", token)
        else:
            raise PatchError(f"cannot parse function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def factor():
        if peek() == "!":
            take()
            return ("not", factor())
        return primary()

    def exclusive():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def conjunction():
        node = exclusive()
        while True:
            if peek() in ("*", "&"):
                take()
            elif not starts_factor(peek()):
                return node
            node = ("and", node, exclusive())

    def alternation():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    node = alternation()
    if peek() is not None:
        raise PatchError(f"cannot parse function '{text}'")
    return node


def fold(node, values):
    kind = node[0]
    if kind == "var":
        return ("const", values[node[1]]) if node[1] in values else node
    if kind == "const":
        return node
    if kind == "not":
        inner = fold(node[1], values)
        return ("const", 1 - inner[1]) if inner[0] == "const" else ("not", inner)
    left = fold(node[1], values)
    right = fold(node[2], values)
    if left[0] == "const" and right[0] == "const":
        table = {"and": left[1] & right[1], "or": left[1] | right[1], "xor": left[1] ^ right[1]}
        return ("const", table[kind])
    if right[0] == "const":
        left, right = right, left
    if left[0] == "const":
        if kind == "and":
            return right if left[1] else ("const", 0)
        if kind == "or":
            return ("const", 1) if left[1] else right
        return ("not", right) if left[1] else right
    return (kind, left, right)


def variables(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    elif node[0] != "const":
        for child in node[1:]:
            variables(child, found)
    return found


def render(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return str(node[1])
    if kind == "not":
        return "!" + render(node[1])
    symbol = {"and": "*", "or": "+", "xor": "^"}[kind]
    return f"({render(node[1])}{symbol}{render(node[2])})"


def compile_function(node, pins):
    names = {pin: f"p{index}" for index, pin in enumerate(pins)}

    def emit(item):
        kind = item[0]
        if kind == "var":
            return names[item[1]]
        if kind == "const":
            return "ONES" if item[1] else "ZERO"
        if kind == "not":
            return f"(~{emit(item[1])})"
        symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({emit(item[1])} {symbol} {emit(item[2])})"

    source = f"lambda {', '.join(names[pin] for pin in pins)}: {emit(node)}"
    return eval(source, {"ONES": ALL_ONES, "ZERO": np.uint64(0)})


# cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.directions = {}
        self.buses = {}
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.compiled = {}
        self.clock_pins = set()
        self.state_outputs = {}
        self.register = None
        self.enable_pin = None
        self.constant = None
        self.buffer_input = None


def read_cell(group, bus_types):
    cell = Cell(group.args[0])
    pin_groups = []
    for child in group.groups:
        if child.kind == "pin":
            for name in child.args:
                pin_groups.append((name, child, child.attrs.get("direction")))
        elif child.kind == "bus":
            bus = child.args[0]
            bus_type = child.attrs.get("bus_type")
            if bus_type not in bus_types:
                raise PatchError(f"cell {cell.name}: bus {bus} has unknown type {bus_type}")
            first, last = bus_types[bus_type]
            step = -1 if first > last else 1
            names = [f"{bus}[{index}]" for index in range(first, last + step, step)]
            cell.buses[bus] = names
            direction = child.attrs.get("direction")
            if direction is None:
                inner = child.find("pin")
                direction = inner[0].attrs.get("direction") if inner else None
            for name in names:
                pin_groups.append((name, child, direction))

    for name, pin, direction in pin_groups:
        cell.directions[name] = direction
        if direction == "input":
            cell.inputs.append(name)
        elif direction == "output":
            cell.outputs.append(name)
        attrs = pin.attrs
        if attrs.get("clock") == "true" or attrs.get("clock_gate_clock_pin") == "true":
            cell.clock_pins.add(name)
        if attrs.get("clock_gate_enable_pin") == "true":
            cell.enable_pin = name
        if direction == "output" and "function" in attrs and pin.kind == "pin":
            cell.functions[name] = parse_expression(attrs["function"])

    flops = group.find("ff")
    latches = group.find("latch")
    if any("three_state" in pin.attrs for _, pin, _ in pin_groups):
        cell.kind = "unsupported"
    elif "clock_gating_integrated_cell" in group.attrs or group.find("statetable"):
        cell.kind = "clock_gate"
        if cell.enable_pin is None:
            raise PatchError(f"clock gate {cell.name} has no enable pin")
    elif flops or latches:
        cell.kind = "flop" if flops else "latch"
        storage = (flops or latches)[0]
        states = {storage.args[0]: 0}
        if len(storage.args) > 1:
            states[storage.args[1]] = 1
        for pin in cell.outputs:
            function = cell.functions.get(pin)
            if function and function[0] == "var" and function[1] in states:
                cell.state_outputs[pin] = states[function[1]]
            elif function and function[0] == "not" and function[1][0] == "var" and function[1][1] in states:
                cell.state_outputs[pin] = 1 - states[function[1][1]]
            else:
                raise PatchError(f"register {cell.name}: output {pin} is not a plain state output")
        scan_enables = {name for name, pin, _ in pin_groups if pin.attrs.get("nextstate_type") == "scan_enable"}
        if flops:
            next_state = parse_expression(storage.attrs["next_state"])
            clock = parse_expression(storage.attrs["clocked_on"])
        else:
            next_state = parse_expression(storage.attrs["data_in"])
            clock = parse_expression(storage.attrs["enable"])
        next_state = fold(next_state, {pin: 0 for pin in scan_enables})
        clear = parse_expression(storage.attrs["clear"]) if "clear" in storage.attrs else None
        preset = parse_expression(storage.attrs["preset"]) if "preset" in storage.attrs else None
        cell.clock_pins |= variables(clock)
        kind = (cell.kind, render(clock), render(clear) if clear else "", render(preset) if preset else "",
                storage.attrs.get("clear_preset_var1", ""), storage.attrs.get("clear_preset_var2", ""))
        parts = {"next": next_state, "clear": clear, "preset": preset}
        pins = set()
        for node in parts.values():
            if node is not None:
                pins |= variables(node)
        pins = sorted(pins)
        cell.register = {
            "kind": kind,
            "pins": pins,
            "part_pins": {part: sorted(variables(node)) for part, node in parts.items() if node is not None},
            "functions": {part: compile_function(node, pins) for part, node in parts.items() if node is not None},
        }
    elif cell.outputs and all(pin in cell.functions for pin in cell.outputs):
        cell.kind = "comb"
        for pin in cell.outputs:
            node = cell.functions[pin]
            unknown = variables(node) - set(cell.inputs)
            if unknown:
                raise PatchError(f"cell {cell.name}: function of {pin} uses {sorted(unknown)}")
            cell.compiled[pin] = compile_function(node, cell.inputs)
        if len(cell.outputs) == 1:
            node = cell.functions[cell.outputs[0]]
            if node[0] == "const" and not cell.inputs:
                cell.kind = "tie"
                cell.constant = node[1]
            elif node[0] == "var":
                cell.kind = "buffer"
                cell.buffer_input = node[1]
    elif cell.outputs:
        cell.kind = "macro"
    else:
        cell.kind = "physical"
    return cell


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            root = parse_liberty(path)
            for library in root.find("library"):
                bus_types = {}
                for bus_type in library.find("type"):
                    bus_types[bus_type.args[0]] = (int(bus_type.attrs["bit_from"]), int(bus_type.attrs["bit_to"]))
                for group in library.find("cell"):
                    self.cells[group.args[0]] = read_cell(group, bus_types)


# structural verilog

NET_TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+"
    r"|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\S", re.S)


KEYWORDS = {"reg", "always", "initial", "parameter", "localparam", "generate", "function", "task",
            "specify", "defparam", "supply0", "supply1", "integer", "module", "begin", "end"}


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = [token for token in NET_TOKEN.findall(self.text) if not token.startswith(("//", "/*", "(*"))]
        self.cursor = 0
        self.vectors = {}
        self.header = []
        self.declarations = []
        self.ports = []
        self.instances = []
        self.assigns = []
        self.parse()
        del self.text, self.tokens

    def fail(self, message):
        index = 0
        line = "?"
        for match in NET_TOKEN.finditer(self.text):
            if match.group(0).startswith(("//", "/*", "(*")):
                continue
            if index == self.cursor:
                line = self.text.count("\n", 0, match.start()) + 1
                break
            index += 1
        raise PatchError(f"{self.path}:{line}: {message}")

    def peek(self, ahead=0):
        position = self.cursor + ahead
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        self.cursor += 1
        return token

    def expect(self, wanted):
        token = self.peek()
        if token != wanted:
            self.fail(f"expected '{wanted}', found '{token}'")
        self.cursor += 1

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.cursor -= 1
            self.fail(f"expected a number, found '{token}'")
        return int(token)

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if token[0].isalpha() or token[0] == "_":
            return token
        self.cursor -= 1
        self.fail(f"expected a name, found '{token}'")

    def parse(self):
        self.expect("module")
        self.module = self.identifier()
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.fail("port declarations in the module header are not supported")
                token = self.take()
                if token != ",":
                    self.header.append(token[1:] if token.startswith("\\") else token)
            self.take()
        self.expect(";")
        directions = {}
        while True:
            token = self.peek()
            if token is None:
                self.fail("missing endmodule")
            if token == "endmodule":
                self.take()
                break
            if token in ("input", "output", "inout"):
                self.take()
                for name, bits in self.declaration():
                    self.declarations.append((token, name, self.vectors.get(name)))
                    for bit in bits:
                        directions[bit] = token
                        self.ports.append(bit)
            elif token in ("wire", "tri"):
                self.take()
                self.declaration()
            elif token == "assign":
                self.take()
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    self.fail("assignment widths differ")
                self.assigns.extend(zip(left, right))
            elif token not in KEYWORDS and (token[0].isalpha() or token[0] == "_" or token[0] == "\\"):
                self.instance()
            else:
                self.fail(f"unparsed statement at '{token}'")
        if self.peek() is not None:
            self.fail("only one flat module is supported")
        self.directions = directions

    def declaration(self):
        while self.peek() in ("wire", "reg", "signed"):
            self.take()
        width = None
        if self.peek() == "[":
            self.take()
            msb = self.number()
            self.expect(":")
            lsb = self.number()
            self.expect("]")
            width = (msb, lsb)
        declared = []
        while True:
            name = self.identifier()
            if width is None:
                declared.append((name, [name]))
            else:
                self.vectors[name] = width
                declared.append((name, self.vector_bits(name, *width)))
            token = self.take()
            if token == ";":
                return declared
            if token != ",":
                self.cursor -= 1
                self.fail(f"unexpected '{token}' in a declaration")

    @staticmethod
    def vector_bits(name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            if self.peek(1) == "{" and self.peek().isdigit():
                repeat = int(self.take())
                self.take()
                inner = self.concatenation()
                self.expect("}")
                return inner * repeat
            return self.concatenation()
        if "'" in token:
            return self.constant(token)
        if token.startswith("\\") or token[0].isalpha() or token[0] == "_":
            name = token[1:] if token.startswith("\\") else token
            if self.peek() == "[":
                self.take()
                high = self.number()
                low = high
                if self.peek() == ":":
                    self.take()
                    low = self.number()
                self.expect("]")
                return self.vector_bits(name, high, low)
            if name in self.vectors:
                return self.vector_bits(name, *self.vectors[name])
            return [name]
        self.cursor -= 1
        self.fail(f"unparsed expression at '{token}'")

    def concatenation(self):
        bits = []
        while True:
            bits.extend(self.expression())
            token = self.take()
            if token == "}":
                return bits
            if token != ",":
                self.cursor -= 1
                self.fail(f"unexpected '{token}' in a concatenation")

    def constant(self, token):
        size, value = token.split("'")
        value = value.lstrip("sS")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
        digits = value[1:].replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            self.cursor -= 1
            self.fail(f"undefined constant {token}")
        width = int(size) if size else 32
        number = int(digits, base)
        return [CONST1 if (number >> index) & 1 else CONST0 for index in range(width - 1, -1, -1)]

    def instance(self):
        master = self.take().lstrip("\\")
        cell = self.library.cells.get(master)
        if cell is None or cell.kind == "unsupported":
            self.cursor -= 1
            self.fail(f"{'unsupported' if cell else 'unknown'} cell {master}")
        if self.peek() == "#":
            self.fail("parameterised instances are not supported")
        name = self.identifier()
        self.expect("(")
        pins = {}
        if self.peek() == ")":
            self.take()
        else:
            while True:
                self.expect(".")
                pin = self.identifier()
                self.expect("(")
                bits = [] if self.peek() == ")" else self.expression()
                self.expect(")")
                if pin in cell.buses:
                    if bits and len(bits) != len(cell.buses[pin]):
                        self.fail(f"{name}: bus {pin} has {len(bits)} bits, {master} has {len(cell.buses[pin])}")
                    for bus_pin, bit in zip(cell.buses[pin], bits):
                        pins[bus_pin] = bit
                elif pin in cell.directions:
                    if len(bits) > 1:
                        self.fail(f"{name}: pin {pin} connects {len(bits)} bits")
                    if bits:
                        pins[pin] = bits[0]
                else:
                    self.fail(f"{name}: {master} has no pin {pin}")
                token = self.take()
                if token == ")":
                    break
                if token != ",":
                    self.cursor -= 1
                    self.fail(f"unexpected '{token}' in the connections of {name}")
        self.expect(";")
        self.instances.append((name, cell, pins))


# connectivity

def unit_of(name):
    parts = name.split(".")
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return parts[0] if len(parts) > 1 else "(top)"


class Design:
    def __init__(self, label, ports, directions, instances, assigns):
        self.label = label
        parent = {}

        def find(name):
            root = name
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(name, name) != root:
                parent[name], name = root, parent[name]
            return root

        def rank(name):
            return 2 if name in (CONST0, CONST1) else 1 if name in directions else 0

        for left, right in assigns:
            left, right = find(left), find(right)
            if left == right:
                continue
            if rank(left) == rank(right) and rank(left) > 0:
                raise PatchError(f"{label}: assignment joins {left} and {right}")
            if rank(left) > rank(right):
                parent[right] = left
            else:
                parent[left] = right
        self.find = find

        self.index = {}
        self.names = []

        def net(name):
            name = find(name)
            number = self.index.get(name)
            if number is None:
                number = self.index[name] = len(self.names)
                self.names.append(name)
            return number

        for constant in (CONST0, CONST1):
            net(constant)
        self.ports = ports
        self.directions = directions
        self.port_net = {port: net(port) for port in ports}

        self.instances = []
        self.by_name = {}
        for name, cell, pins in instances:
            if name in self.by_name:
                raise PatchError(f"{label}: instance {name} appears twice")
            instance = Instance(name, cell, {pin: net(bit) for pin, bit in pins.items()})
            self.by_name[name] = len(self.instances)
            self.instances.append(instance)

        count = len(self.names)
        self.count = count
        self.driver = [None] * count
        self.loads = [[] for _ in range(count)]
        self.physical = [[] for _ in range(count)]
        self.is_port_load = np.zeros(count, bool)
        self.driver[self.index[CONST0]] = ("const", 0)
        self.driver[self.index[CONST1]] = ("const", 1)
        for port in ports:
            number = self.port_net[port]
            if directions[port] == "input":
                self.set_driver(number, ("port", port))
            else:
                self.is_port_load[number] = True
        for position, instance in enumerate(self.instances):
            cell = instance.cell
            for pin, number in instance.pins.items():
                direction = cell.directions[pin]
                if cell.kind == "physical":
                    self.physical[number].append(position)
                elif direction == "output":
                    self.set_driver(number, ("cell", position, pin))
                elif direction == "input":
                    self.loads[number].append((position, pin))
        for number in range(count):
            if self.driver[number] is None and (self.loads[number] or self.is_port_load[number]):
                users = [f"{self.instances[position].name}/{pin}" for position, pin in self.loads[number][:3]]
                if self.is_port_load[number]:
                    users.append("output port")
                raise PatchError(f"{label}: net {self.names[number]} has no driver (loads {', '.join(users)})")

        self.mark_clocks()
        self.levelize()

    def set_driver(self, number, driver):
        if self.driver[number] is not None:
            raise PatchError(f"{self.label}: net {self.names[number]} has more than one driver")
        self.driver[number] = driver

    def driving_cell(self, number):
        driver = self.driver[number]
        if driver is None or driver[0] != "cell":
            return None
        return self.instances[driver[1]]

    def mark_clocks(self):
        clock = np.zeros(self.count, bool)
        work = []
        for instance in self.instances:
            cell = instance.cell
            for pin in cell.clock_pins:
                if pin in instance.pins:
                    work.append(instance.pins[pin])
            if cell.kind == "clock_gate":
                work.extend(instance.pins[pin] for pin in cell.outputs if pin in instance.pins)
        while work:
            number = work.pop()
            if clock[number]:
                continue
            driver = self.driver[number]
            if driver is None or driver[0] == "const":
                continue
            if driver[0] == "cell":
                instance = self.instances[driver[1]]
                cell = instance.cell
                if cell.kind == "tie":
                    continue
                clock[number] = True
                if cell.kind in ("comb", "buffer") and len(cell.inputs) == 1 and cell.inputs[0] in instance.pins:
                    work.append(instance.pins[cell.inputs[0]])
                elif cell.kind == "clock_gate":
                    work.extend(instance.pins[pin] for pin in cell.clock_pins if pin in instance.pins)
            else:
                clock[number] = True
        self.clock = clock

    def levelize(self):
        gates = [position for position, instance in enumerate(self.instances)
                 if instance.cell.kind in ("comb", "tie", "buffer")
                 and not any(self.clock[number] for pin, number in instance.pins.items()
                             if instance.cell.directions[pin] == "output")]
        gate_set = set(gates)
        waiting = {}
        followers = defaultdict(list)
        level = {}
        ready = []
        for position in gates:
            instance = self.instances[position]
            pending = 0
            for pin in instance.cell.inputs:
                number = instance.pins.get(pin)
                if number is None:
                    raise PatchError(f"{self.label}: input {pin} of {instance.name} is unconnected")
                if self.clock[number]:
                    raise PatchError(f"{self.label}: {instance.name}/{pin} reads clock net {self.names[number]}")
                driver = self.driver[number]
                if driver[0] == "cell" and driver[1] in gate_set:
                    pending += 1
                    followers[driver[1]].append(position)
            waiting[position] = pending
            if pending == 0:
                ready.append(position)
                level[position] = 0
        order = []
        while ready:
            position = ready.pop()
            order.append(position)
            for follower in followers[position]:
                level[follower] = max(level.get(follower, 0), level[position] + 1)
                waiting[follower] -= 1
                if waiting[follower] == 0:
                    ready.append(follower)
        if len(order) != len(gates):
            stuck = [self.instances[position].name for position in gates if waiting[position] > 0][:5]
            raise PatchError(f"{self.label}: combinational loop through {', '.join(stuck)}")
        order.sort(key=lambda position: level[position])
        self.order = order
        self.level = level

        groups = defaultdict(list)
        for position in order:
            instance = self.instances[position]
            groups[(level[position], instance.cell.name)].append(position)
        self.groups = []
        for (depth, name), members in sorted(groups.items(), key=lambda item: item[0][0]):
            cell = self.instances[members[0]].cell
            inputs = np.array([[self.instances[position].pins[pin] for pin in cell.inputs] for position in members],
                              dtype=np.int64).reshape(len(members), len(cell.inputs))
            for pin in cell.outputs:
                outputs = np.array([self.instances[position].pins.get(pin, -1) for position in members], dtype=np.int64)
                keep = outputs >= 0
                self.groups.append((cell, pin, inputs[keep], outputs[keep]))

        true_constant = np.zeros(self.count, bool)
        true_constant[self.index[CONST0]] = True
        true_constant[self.index[CONST1]] = True
        for position in order:
            instance = self.instances[position]
            if all(true_constant[instance.pins[pin]] for pin in instance.cell.inputs):
                for pin in instance.cell.outputs:
                    if pin in instance.pins:
                        true_constant[instance.pins[pin]] = True
        self.true_constant = true_constant

    def load_count(self, number):
        return len(self.loads[number]) + int(self.is_port_load[number])

    def registers(self):
        return [instance for instance in self.instances if instance.cell.kind in ("flop", "latch")]


# random simulation

BIT_OF_VECTOR = re.compile(r"^(.*)\[(\d+)\]([^\[\]]*)$")


class Stimulus:
    # Each word draws its leaves at one density of ones, from 1/64 to 63/64,
    # and in a quarter of the words every bus or register vector takes a whole
    # value instead (small, one-hot or nearly all ones). At a flat 1/2 an
    # address compare ANDed with a one-hot state was met once in about 20,000
    # vectors, too seldom to tell a new read-mux entry from the old default.
    densities = 11

    def __init__(self, seed, words):
        self.seed = seed
        self.words = words
        rng = np.random.default_rng(seed)
        self.density = np.resize(np.arange(self.densities, dtype=np.int8), words)
        self.density[: words // 8] = 0
        rng.shuffle(self.density)
        self.structured = np.zeros(words, bool)
        self.structured[rng.permutation(words)[: words // 4]] = True
        self.cache = {}
        self.vectors = {}

    def generator(self, key):
        digest = hashlib.blake2b(key.encode(), digest_size=16).digest()
        entropy = [self.seed] + [int(part) for part in np.frombuffer(digest, np.uint32)]
        return np.random.Generator(np.random.PCG64(entropy))

    def vector_values(self, key):
        values = self.vectors.get(key)
        if values is None:
            rng = self.generator("vector:" + key)
            count = int(self.structured.sum()) * 64
            kind = rng.integers(0, 4, count)
            small = rng.integers(0, 16, count, dtype=np.uint64)
            one_hot = np.left_shift(np.uint64(1), rng.integers(0, 16, count).astype(np.uint64))
            full = rng.bit_generator.random_raw(count).astype(np.uint64)
            values = np.choose(kind, [small, one_hot, ~small, full]).reshape(-1, 64)
            self.vectors[key] = values
        return values

    def value(self, key):
        row = self.cache.get(key)
        if row is None:
            raw = self.generator(key).bit_generator.random_raw(6 * self.words)
            a, b, c, d, e, f = raw.astype(np.uint64).reshape(6, self.words)
            quarter = a & b
            eighth = quarter & c
            sixteenth = eighth & d
            choices = [a, quarter, a | b, a & (b | c), a | (b & c), eighth, a | b | c,
                       sixteenth, a | b | c | d, sixteenth & e & f, a | b | c | d | e | f]
            assert len(choices) == self.densities
            row = np.choose(self.density, choices)
            match = BIT_OF_VECTOR.match(key)
            if match:
                index = int(match.group(2))
                values = self.vector_values(f"{match.group(1)}[]{match.group(3)}/{index // 64}")
                bits = (values >> np.uint64(index % 64)) & np.uint64(1)
                row[self.structured] = (bits << np.arange(64, dtype=np.uint64)).sum(axis=1, dtype=np.uint64)
            self.cache[key] = row
        return row


def digest(row):
    return hashlib.blake2b(row.tobytes(), digest_size=16).digest()


class Simulation:
    def __init__(self, design, stimulus, leaves):
        self.design = design
        words = stimulus.words
        signal = np.zeros((design.count, words), np.uint64)
        signal[design.index[CONST1]] = ALL_ONES
        support = [0] * design.count

        def leaf(key):
            if key not in leaves:
                leaves[key] = len(leaves)
            return 1 << leaves[key]

        for port in design.ports:
            number = design.port_net[port]
            if design.directions[port] == "input" and not design.clock[number]:
                signal[number] = stimulus.value("port:" + port)
                support[number] = leaf("port:" + port)
        for instance in design.instances:
            cell = instance.cell
            if cell.kind in ("flop", "latch"):
                state = stimulus.value("reg:" + instance.name)
                for pin, inverted in cell.state_outputs.items():
                    if pin in instance.pins:
                        signal[instance.pins[pin]] = ~state if inverted else state
                        support[instance.pins[pin]] = leaf("reg:" + instance.name)
            elif cell.kind == "macro":
                for pin in cell.outputs:
                    if pin in instance.pins:
                        signal[instance.pins[pin]] = stimulus.value(f"macro:{instance.name}/{pin}")
                        support[instance.pins[pin]] = leaf(f"macro:{instance.name}/{pin}")
        for position in design.order:
            instance = design.instances[position]
            mask = 0
            for pin in instance.cell.inputs:
                mask |= support[instance.pins[pin]]
            for pin in instance.cell.outputs:
                if pin in instance.pins:
                    support[instance.pins[pin]] = mask
        self.support = support

        for cell, pin, inputs, outputs in design.groups:
            if cell.kind == "tie":
                signal[outputs] = ALL_ONES if cell.constant else np.uint64(0)
            else:
                signal[outputs] = cell.compiled[pin](*(signal[inputs[:, column]] for column in range(inputs.shape[1])))
        self.signal = signal

        self.digests = [None] * design.count
        constant = ~signal.any(axis=1) | (signal == ALL_ONES).all(axis=1)
        self.fake_constant = constant & ~design.true_constant
        for number in range(design.count):
            if not design.clock[number]:
                self.digests[number] = digest(signal[number])

        self.registers = {}
        for instance in design.registers():
            register = instance.cell.register
            values = []
            for pin in register["pins"]:
                number = instance.pins.get(pin)
                if number is None:
                    raise PatchError(f"{design.label}: {instance.name}/{pin} is unconnected")
                if design.clock[number]:
                    raise PatchError(f"{design.label}: {instance.name}/{pin} reads clock net {design.names[number]}")
                values.append(signal[number])
            parts = {}
            for part, function in register["functions"].items():
                mask = 0
                for pin in register["part_pins"][part]:
                    mask |= support[instance.pins[pin]]
                parts[part] = (digest(np.broadcast_to(function(*values), (words,)).copy()), mask)
            self.registers[instance.name] = (register["kind"], parts)

        self.endpoints = {}
        for instance in design.instances:
            cell = instance.cell
            if cell.kind == "macro":
                for pin in cell.inputs:
                    if pin not in cell.clock_pins:
                        number = instance.pins.get(pin)
                        self.endpoints[f"{instance.name}/{pin}"] = self.key(number)
            elif cell.kind == "clock_gate":
                number = instance.pins.get(cell.enable_pin)
                self.endpoints[f"{instance.name}/{cell.enable_pin}"] = self.key(number)
        for port in design.ports:
            if design.directions[port] == "output":
                self.endpoints[port] = self.key(design.port_net[port])

    # Nets are compared by their vectors and by the leaves they read, so that a
    # decode the vectors never reach still tells a new cone from an old one.
    def key(self, number):
        if number is None:
            return None
        return (self.digests[number], self.support[number])


def compare(base, new, skip_ports):
    classes = {"unchanged": [], "changed": [], "new": [], "removed": []}
    for name in sorted(new.registers):
        if name not in base.registers:
            classes["new"].append(name)
        elif base.registers[name] == new.registers[name]:
            classes["unchanged"].append(name)
        else:
            classes["changed"].append(name)
    classes["removed"] = sorted(set(base.registers) - set(new.registers))

    # CTS clones a clock gate as <name>_<n>, and every clone must match its original.
    clone = re.compile(r"^(.*)_\d+/([^/]+)$")
    differences = []
    skipped = []
    for key, value in sorted(base.endpoints.items()):
        if key in base.design.directions and any(fnmatch.fnmatchcase(key, pattern) for pattern in skip_ports):
            skipped.append(key)
            continue
        other = key
        if key not in new.endpoints:
            match = clone.match(key)
            if match and f"{match.group(1)}/{match.group(2)}" in new.endpoints:
                other = f"{match.group(1)}/{match.group(2)}"
            else:
                differences.append(f"{key} (missing in the new netlist)")
                continue
        if new.endpoints[other] != value:
            differences.append(key)
    for key in sorted(set(new.endpoints) - set(base.endpoints)):
        differences.append(f"{key} (missing in the base)")
    return classes, differences, skipped


# patch construction

class Patch:
    def __init__(self, base, new, base_sim, new_sim, classes, prefix, library):
        self.library = library
        self.base = base
        self.new = new
        self.base_sim = base_sim
        self.new_sim = new_sim
        self.prefix = prefix
        self.cell_count = 0
        self.net_count = 0
        self.resolved = {}
        self.added = []
        self.added_by_net = {}
        self.new_registers = []
        self.reconnections = []
        self.removed = []
        self.roots = []
        self.extra_loads = Counter()

        self.unit_names = sorted({unit_of(instance.name) for instance in base.instances
                                  if instance.cell.kind in ("flop", "latch", "clock_gate", "macro")}
                                 | {unit_of(instance.name) for instance in new.registers()} | {"(top)"})
        self.unit_bit = {unit: 1 << index for index, unit in enumerate(self.unit_names)}
        self.net_units = self.fanout_units()

        # A net that is only constant over the vectors is never reused, because
        # it may be a decode that the vectors missed rather than a tie.
        self.matches = defaultdict(list)
        for number in range(base.count):
            if base.clock[number] or base.driver[number] is None:
                continue
            if base_sim.fake_constant[number]:
                continue
            if base.driver[number][0] == "const" and base.load_count(number) == 0:
                continue
            self.matches[base_sim.key(number)].append(number)

        self.used_names = set(base.index) | set(base.by_name)
        self.build(classes)

    def fanout_units(self):
        base = self.base
        units = [0] * base.count
        for port in base.ports:
            if base.directions[port] == "output":
                units[base.port_net[port]] |= self.unit_bit["(top)"]
        for instance in base.instances:
            if instance.cell.kind in ("flop", "latch", "clock_gate", "macro"):
                bit = self.unit_bit[unit_of(instance.name)]
                for pin in instance.cell.inputs:
                    if pin in instance.pins:
                        units[instance.pins[pin]] |= bit
        for position in reversed(base.order):
            instance = base.instances[position]
            mask = 0
            for pin in instance.cell.outputs:
                if pin in instance.pins:
                    mask |= units[instance.pins[pin]]
            for pin in instance.cell.inputs:
                units[instance.pins[pin]] |= mask
        return units

    def unit_label(self, mask):
        names = [unit for unit in self.unit_names if mask & self.unit_bit[unit]]
        return "+".join(names) if names else "(none)"

    def fresh_net(self):
        while True:
            self.net_count += 1
            name = f"{self.prefix}_net_{self.net_count}"
            if name not in self.used_names:
                self.used_names.add(name)
                return name

    def fresh_cell(self):
        while True:
            self.cell_count += 1
            name = f"{self.prefix}_{self.cell_count}"
            if name not in self.used_names:
                self.used_names.add(name)
                return name

    def matchable(self, number):
        return not self.new_sim.fake_constant[number] and self.new_sim.key(number) in self.matches

    # An equal base net is chosen again for every load, so that the loads the
    # patch adds are spread over the copies that buffering left in the base.
    def take(self, number, unit):
        if number in self.resolved:
            return self.resolved[number]
        base = self.base
        bit = self.unit_bit.get(unit, 0)

        def preference(candidate):
            instance = base.driving_cell(candidate)
            local = instance is not None and instance.cell.kind in ("comb", "buffer") and bool(self.net_units[candidate] & bit)
            port = base.names[candidate] in base.directions
            return (port, not local, base.load_count(candidate) + self.extra_loads[candidate], base.names[candidate])

        choice = min(self.matches[self.new_sim.key(number)], key=preference)
        self.extra_loads[choice] += 1
        return base.names[choice]

    def resolve(self, root, unit):
        new = self.new
        stack = [root]
        while stack:
            number = stack[-1]
            if number in self.resolved or self.matchable(number):
                stack.pop()
                continue
            if new.clock[number]:
                raise PatchError(f"the cone of {unit} reaches clock net {new.names[number]} of the new netlist")
            driver = new.driver[number]
            if driver[0] != "cell":
                raise PatchError(f"net {new.names[number]} of the new netlist has no equal in the base")
            instance = new.instances[driver[1]]
            cell = instance.cell
            if cell.kind not in ("comb", "tie", "buffer"):
                raise PatchError(f"net {new.names[number]} comes from {cell.kind} {instance.name} and has no equal in the base")
            missing = [instance.pins[pin] for pin in cell.inputs
                       if instance.pins[pin] not in self.resolved and not self.matchable(instance.pins[pin])]
            if missing:
                stack.extend(missing)
                continue
            if cell.kind == "buffer":
                self.resolved[number] = self.take(instance.pins[cell.buffer_input], unit)
                stack.pop()
                continue
            pins = {pin: self.take(instance.pins[pin], unit) for pin in cell.inputs}
            for pin in cell.outputs:
                if pin in instance.pins:
                    pins[pin] = self.fresh_net()
                    self.resolved[instance.pins[pin]] = pins[pin]
            entry = {"name": self.fresh_cell(), "master": cell.name, "unit": None, "pins": pins, "source": instance.name}
            for pin in cell.outputs:
                if pin in pins:
                    self.added_by_net[pins[pin]] = len(self.added)
            self.added.append(entry)
            stack.pop()
        return self.take(root, unit)

    def build(self, classes):
        base, new = self.base, self.new

        # new registers and their cones
        for name in classes["new"]:
            instance = new.instances[new.by_name[name]]
            entry = {"name": name, "master": instance.cell.name, "unit": unit_of(name), "pins": {}, "clock_net": None}
            for pin in instance.cell.outputs:
                if pin in instance.pins:
                    entry["pins"][pin] = self.fresh_net()
                    self.resolved[instance.pins[pin]] = entry["pins"][pin]
            self.new_registers.append(entry)
            if name in self.used_names:
                raise PatchError(f"new register {name} clashes with a base name")

        for entry in self.new_registers:
            instance = new.instances[new.by_name[entry["name"]]]
            for pin in instance.cell.inputs:
                number = instance.pins.get(pin)
                if number is None:
                    continue
                if pin in instance.cell.clock_pins:
                    entry["clock_net"] = new.names[number]
                    continue
                entry["pins"][pin] = self.resolve(number, entry["unit"])
                self.roots.append((entry["unit"], entry["pins"][pin]))

        # changed registers
        for name in classes["changed"]:
            old = base.instances[base.by_name[name]]
            instance = new.instances[new.by_name[name]]
            if old.cell.register["kind"] != instance.cell.register["kind"]:
                raise PatchError(f"{name} changes from {old.cell.name} to {instance.cell.name}, which needs a new master")
            unit = unit_of(name)
            for pin in instance.cell.register["pins"]:
                if pin not in old.cell.register["pins"]:
                    raise PatchError(f"{name}: pin {pin} of {instance.cell.name} is missing on {old.cell.name}")
                number = instance.pins[pin]
                current = old.pins[pin]
                if self.new_sim.key(number) == self.base_sim.key(current):
                    continue
                target = self.resolve(number, unit)
                self.reconnections.append({"instance": name, "pin": pin, "old_net": base.names[current], "net": target})
                self.roots.append((unit, target))

        self.assign_units()
        self.sweep(classes)

    def assign_units(self):
        units = [set() for _ in self.added]
        for unit, net in self.roots:
            stack = [net]
            seen = set()
            while stack:
                name = stack.pop()
                position = self.added_by_net.get(name)
                if position is None or (position, unit) in seen:
                    continue
                seen.add((position, unit))
                units[position].add(unit)
                entry = self.added[position]
                cell = self.new.instances[self.new.by_name[entry["source"]]].cell
                stack.extend(entry["pins"][pin] for pin in cell.inputs)
        for entry, found in zip(self.added, units):
            entry["unit"] = "+".join(sorted(found))

    def sweep(self, classes):
        base = self.base
        loads = [base.load_count(number) for number in range(base.count)]
        work = []
        for change in self.reconnections:
            number = base.index[change["old_net"]]
            loads[number] -= 1
            work.append(number)
            if change["net"] in base.index:
                loads[base.index[change["net"]]] += 1
        for entry in self.added:
            cell = self.library.cells[entry["master"]]
            for pin in cell.inputs:
                if entry["pins"][pin] in base.index:
                    loads[base.index[entry["pins"][pin]]] += 1
        for entry in self.new_registers:
            for pin, net in entry["pins"].items():
                if net in base.index:
                    loads[base.index[net]] += 1

        removed = {}
        for name in classes["removed"]:
            instance = base.instances[base.by_name[name]]
            removed[base.by_name[name]] = "register removed"
            for pin in instance.cell.inputs:
                if pin in instance.pins:
                    loads[instance.pins[pin]] -= 1
                    work.append(instance.pins[pin])

        while work:
            number = work.pop()
            if loads[number] > 0 or base.is_port_load[number] or base.clock[number]:
                continue
            driver = base.driver[number]
            if driver is None or driver[0] != "cell" or driver[1] in removed:
                continue
            instance = base.instances[driver[1]]
            if instance.cell.kind not in ("comb", "tie", "buffer"):
                continue
            outputs = [instance.pins[pin] for pin in instance.cell.outputs if pin in instance.pins]
            if any(loads[output] > 0 for output in outputs):
                continue
            removed[driver[1]] = "dead"
            for pin in instance.cell.inputs:
                loads[instance.pins[pin]] -= 1
                work.append(instance.pins[pin])

        # diodes follow their net
        dead_nets = set()
        for position in removed:
            instance = base.instances[position]
            for pin in instance.cell.outputs:
                if pin in instance.pins:
                    dead_nets.add(instance.pins[pin])
        for number in dead_nets:
            for position in base.physical[number]:
                removed[position] = "diode on a removed net"

        for position, reason in sorted(removed.items(), key=lambda item: base.instances[item[0]].name):
            instance = base.instances[position]
            mask = 0
            for pin in instance.cell.outputs:
                if pin in instance.pins:
                    mask |= self.net_units[instance.pins[pin]]
            if instance.cell.kind == "physical":
                mask = self.net_units[next(iter(instance.pins.values()))]
            elif instance.cell.kind in ("flop", "latch"):
                mask = self.unit_bit[unit_of(instance.name)]
            self.removed.append({"name": instance.name, "master": instance.cell.name,
                                 "unit": self.unit_label(mask), "reason": reason})


def patched_instances(base, patch, library, clocks=False):
    removed = {entry["name"] for entry in patch.removed}
    rewired = defaultdict(dict)
    for change in patch.reconnections:
        rewired[change["instance"]][change["pin"]] = change["net"]
    instances = []
    for instance in base.instances:
        if instance.name in removed:
            continue
        pins = {pin: base.names[number] for pin, number in instance.pins.items()}
        pins.update(rewired.get(instance.name, {}))
        instances.append((instance.name, instance.cell, pins))
    for entry in patch.added + patch.new_registers:
        cell = library.cells[entry["master"]]
        pins = dict(entry["pins"])
        if clocks and entry.get("clock_net"):
            if base.find(entry["clock_net"]) not in base.index:
                raise PatchError(f"clock net {entry['clock_net']} of {entry['name']} is not in the base netlist")
            pins.update({pin: entry["clock_net"] for pin in cell.clock_pins})
        instances.append((entry["name"], cell, pins))
    return instances


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def write_netlist(path, netlist, instances):
    ports = set(netlist.ports)

    def reference(name):
        if name in (CONST0, CONST1) or name in ports:
            return name
        return verilog_name(name)

    lines = [f"module {verilog_name(netlist.module)}({', '.join(verilog_name(name) for name in netlist.header)});"]
    for direction, name, width in netlist.declarations:
        span = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {direction}{span} {verilog_name(name)};")
    wires = sorted({name for _, _, pins in instances for name in pins.values()} - ports - {CONST0, CONST1})
    lines += [f"  wire {verilog_name(name)};" for name in wires]
    for left, right in netlist.assigns:
        lines.append(f"  assign {reference(left)} = {reference(right)};")
    for name, cell, pins in instances:
        bus_of = {bit: bus for bus, bits in cell.buses.items() for bit in bits}
        connections = []
        written = set()
        for pin, net in pins.items():
            bus = bus_of.get(pin)
            if bus is None:
                connections.append(f".{pin}({reference(net)})")
            elif bus not in written:
                written.add(bus)
                bits = cell.buses[bus]
                if any(bit not in pins for bit in bits):
                    raise PatchError(f"{name}: bus {bus} is only partly connected")
                connections.append(f".{bus}({{{', '.join(reference(pins[bit]) for bit in bits)}}})")
        lines.append(f"  {cell.name} {verilog_name(name)} ({', '.join(connections)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# report

def table(rows, headings):
    widths = [max(len(str(row[column])) for row in rows + [headings]) for column in range(len(headings))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def write_report(path, arguments, classes, patch, skipped, check, seconds):
    lines = [f"ECO patch of {arguments.new}", f"against {arguments.base}", ""]

    lines.append("Registers")
    lines += table([[name, len(classes[name])] for name in ("unchanged", "changed", "new", "removed")],
                   ["class", "registers"])
    lines.append("")

    by_unit = defaultdict(Counter)
    for name in ("unchanged", "changed", "new", "removed"):
        for register in classes[name]:
            by_unit[unit_of(register)][name] += 1
    lines.append("Registers by unit")
    lines += table([[unit, counts["unchanged"], counts["changed"], counts["new"], counts["removed"]]
                    for unit, counts in sorted(by_unit.items())],
                   ["unit", "unchanged", "changed", "new", "removed"])
    lines.append("")

    added = Counter((entry["unit"], entry["master"]) for entry in patch.added)
    added.update((entry["unit"], entry["master"]) for entry in patch.new_registers)
    removed = Counter((entry["unit"], entry["master"]) for entry in patch.removed)
    changed = Counter(unit_of(change["instance"]) for change in patch.reconnections)
    units = sorted({unit for unit, _ in added} | {unit for unit, _ in removed} | set(changed))
    lines.append("Cells by unit")
    lines += table([[unit, sum(count for (owner, _), count in added.items() if owner == unit),
                     sum(count for (owner, _), count in removed.items() if owner == unit),
                     changed.get(unit, 0)] for unit in units],
                   ["unit", "added", "removed", "reconnected pins"])
    lines.append("")
    masters = sorted({master for _, master in added} | {master for _, master in removed})
    lines.append("Cells by master")
    lines += table([[master, sum(count for (_, name), count in added.items() if name == master),
                     sum(count for (_, name), count in removed.items() if name == master)] for master in masters],
                   ["master", "added", "removed"])
    lines.append("")

    lines.append(f"Reconnections: {len(patch.reconnections)} pins on {len({change['instance'] for change in patch.reconnections})} registers.")
    lines.append(f"New nets: {patch.net_count}.")
    if skipped:
        lines.append(f"Output ports left out of the comparison: {', '.join(skipped)}.")
    lines.append(f"Self-check: {check}")
    lines.append(f"Run time: {seconds:.1f} s.")
    lines.append("")

    for name in ("changed", "new", "removed"):
        lines.append(f"{name.capitalize()} registers ({len(classes[name])})")
        lines += [f"  {register}" for register in classes[name]] or ["  none"]
        lines.append("")
    lines.append("Unchanged registers are listed in the JSON patch.")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# main

ECO1_REGISTERS = ["u_reg_file.rdata_core*", "u_reg_file.reject_count*", "u_label_out.reject_event_reg"]


def default_liberty():
    root = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
    return [f"{root}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
            f"{root}/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib",
            f"{root}/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"]


def simulate_pair(base, new, seed, words):
    stimulus = Stimulus(seed, words)
    leaves = {}
    return Simulation(base, stimulus, leaves), Simulation(new, stimulus, leaves)


def self_check(base, new, patch, library, arguments):
    patched = Design("patched base", base.ports, base.directions, patched_instances(base, patch, library), [])
    patched_sim, check_sim = simulate_pair(patched, new, arguments.check_seed, arguments.words)
    failures = []
    for name in sorted(set(patched_sim.registers) | set(check_sim.registers)):
        if name not in check_sim.registers:
            failures.append(f"{name} is in the patched base only")
        elif name not in patched_sim.registers:
            failures.append(f"{name} is missing from the patched base")
        elif patched_sim.registers[name] != check_sim.registers[name]:
            failures.append(f"{name} differs after patching")
    _, endpoint_failures, _ = compare(patched_sim, check_sim, arguments.skip_port)
    failures += [f"endpoint {key} differs after patching" for key in endpoint_failures]
    return failures, check_sim


def run(arguments):
    start = time.monotonic()
    liberty = arguments.liberty or default_liberty()
    for path in [arguments.base, arguments.new] + liberty:
        if not os.path.isfile(path):
            raise PatchError(f"missing input {path}")
    library = Library(liberty)

    designs = []
    netlists = []
    for label, path in (("base", arguments.base), ("new", arguments.new)):
        netlist = Netlist(path, library)
        netlists.append(netlist)
        designs.append(Design(label, netlist.ports, netlist.directions, netlist.instances, netlist.assigns))
        print(f"{label}: {len(netlist.instances)} instances, {designs[-1].count} nets, {len(designs[-1].order)} gates")
    base, new = designs
    base_netlist = netlists[0]
    del netlists
    if set(base.ports) != set(new.ports):
        raise PatchError("the two netlists have different ports")

    # classification
    base_sim, new_sim = simulate_pair(base, new, arguments.seed, arguments.words)
    classes, differences, skipped = compare(base_sim, new_sim, arguments.skip_port)
    print("registers: " + ", ".join(f"{len(classes[name])} {name}" for name in ("unchanged", "changed", "new", "removed")))
    for name in ("changed", "new", "removed"):
        for register in classes[name]:
            print(f"  {name:8} {register}")

    problems = []
    for name in ("changed", "new", "removed"):
        for register in classes[name]:
            if not any(fnmatch.fnmatchcase(register, pattern) for pattern in arguments.expect):
                problems.append(f"register {register} is {name} outside the expected change")
    touched = classes["changed"] + classes["new"] + classes["removed"]
    for pattern in arguments.expect:
        if not any(fnmatch.fnmatchcase(register, pattern) for register in touched):
            problems.append(f"no register matching {pattern} is new, changed or removed")
    problems += [f"endpoint {key} differs and cannot be patched" for key in differences]
    if problems:
        for problem in problems[:50]:
            print(f"error: {problem}", file=sys.stderr)
        if len(problems) > 50:
            print(f"error: and {len(problems) - 50} more", file=sys.stderr)
        return 1

    # patch and self-check
    patch = Patch(base, new, base_sim, new_sim, classes, arguments.prefix, library)
    print(f"patch: {len(patch.added)} cells added, {len(patch.new_registers)} registers added, "
          f"{len(patch.reconnections)} pins reconnected, {len(patch.removed)} instances removed")
    del base_sim, new_sim

    failures, check_sim = self_check(base, new, patch, library, arguments)
    if failures:
        for failure in failures[:50]:
            print(f"self-check: {failure}", file=sys.stderr)
        print(f"self-check failed on {len(failures)} registers and endpoints", file=sys.stderr)
        return 1
    check = (f"passed, {len(check_sim.registers)} registers and {len(check_sim.endpoints) - len(skipped)} endpoints "
             f"equal on {arguments.words * 64} fresh vectors (seed {arguments.check_seed}).")
    print("self-check " + check)

    # outputs
    seconds = time.monotonic() - start
    result = {
        "base": arguments.base,
        "new": arguments.new,
        "prefix": arguments.prefix,
        "added_cells": patch.added,
        "new_registers": patch.new_registers,
        "reconnections": patch.reconnections,
        "removed_instances": patch.removed,
        "registers": classes,
        "skipped_ports": skipped,
        "self_check": check,
    }
    outputs = [arguments.json, arguments.report] + ([arguments.write_netlist] if arguments.write_netlist else [])
    for directory in {os.path.dirname(os.path.abspath(path)) for path in outputs}:
        os.makedirs(directory, exist_ok=True)
    if arguments.write_netlist:
        write_netlist(arguments.write_netlist, base_netlist, patched_instances(base, patch, library, clocks=True))
    with open(arguments.json, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")
    write_report(arguments.report, arguments, classes, patch, skipped, check, seconds)
    print(f"wrote {', '.join(outputs)} in {seconds:.1f} s")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Derive a functional ECO patch from a resynthesized netlist.")
    parser.add_argument("--base", required=True, help="routed base netlist from OpenROAD")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", action="extend", nargs="+",
                        help="liberty files (default: the slow corner of the stdcells and of the two SRAMs)")
    parser.add_argument("--json", required=True, help="patch output")
    parser.add_argument("--report", required=True, help="text report output")
    parser.add_argument("--expect", action="extend", nargs="+",
                        help="globs of the registers that the change may add, change or remove "
                             f"(default: {' '.join(ECO1_REGISTERS)})")
    parser.add_argument("--skip-port", action="extend", nargs="+",
                        help="globs of output ports left out of the comparison (default: scan_out*, "
                             "which synthesis ties low and the base drives from the scan chains)")
    parser.add_argument("--write-netlist", help="the patched base, written as a structural netlist")
    parser.add_argument("--prefix", default="eco1", help="name prefix of added cells and nets")
    parser.add_argument("--words", type=int, default=2048, help="64-bit words of random vectors")
    parser.add_argument("--seed", type=int, default=1, help="seed of the vectors that derive the patch")
    parser.add_argument("--check-seed", type=int, default=2, help="seed of the self-check vectors")
    arguments = parser.parse_args()
    arguments.expect = arguments.expect or ECO1_REGISTERS
    arguments.skip_port = arguments.skip_port or ["scan_out*"]
    if arguments.seed == arguments.check_seed:
        parser.error("the self-check needs its own seed")
    if arguments.words < 1:
        parser.error("--words must be at least 1")
    try:
        return run(arguments)
    except PatchError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
