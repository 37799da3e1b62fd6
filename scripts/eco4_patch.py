#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco2_patch import SPARE_KINDS, Failure, Vectors, apply_changes
from eco3_patch import Eco, main, pin_driver, rename


# the output of the buffer that the scan enable port drives, at the top of the tree that reaches this flop's SCE
def enable_root(design, flop):
    number = flop.pins["SCE"]
    top = None
    seen = set()
    while number not in seen:
        seen.add(number)
        driver = design.driver[number]
        if driver is None or driver[0] != "cell":
            break
        instance = design.instances[driver[1]]
        if instance.cell.kind != "buffer":
            raise Failure("input", f"the SCE of {flop.name} is driven through {instance.name}, which is not a buffer")
        top = f"{instance.name}/{driver[2]}"
        number = instance.pins[instance.cell.buffer_input]
    if top is None or driver is None or driver[0] == "cell" or design.names[number] != "scan_en":
        raise Failure("input", f"the SCE of {flop.name} is not on a buffer tree of the port scan_en")
    return top


# ECO 4 adds a register from a spare flop. The flop enters ECO 2's rules as a buffer on its D input and then takes
# the flop's cell, pins and the name of the register in the ECO 4 synthesis, so that the check and the equivalence
# pair the two.
class Eco4(Eco):
    def __init__(self):
        super().__init__("ECO 4", "eco4", [
            r"u_train_accum\.pending\[\d+\]_reg",
            r"u_train_accum\.state\[\d+\]_reg",
            r"u_train_accum\.clear_issued_reg",
        ])
        self.kinds += ("flop", "a21oi", "o21ai")

    def vectors(self, design, seed, words):
        return Vectors(seed, words, {})

    # A flop with a "scan" entry joins the chain between the flops "after" and "before": its SCD takes the
    # driver of the SCD of "before", which must be the Q of "after", its SCE the first buffer of the scan enable
    # tree that drives the SCE of "before" (resolved to the nearest buffer of that tree with room for a load), and
    # the SCD of "before" moves to its Q. On a netlist without chains, such as a synthesized one, whose "before" is not
    # a scan flop, the flop keeps the list's SCD and SCE.
    def prepare(self, hand, design, log):
        gates = []
        for gate in hand["new_gates"]:
            link = gate.get("scan")
            if link is None:
                gates.append(gate)
                continue
            if gate["kind"] != "flop":
                raise Failure("input", f"gate {gate['name']} is not a flop but has a scan entry")
            for key in ("after", "before"):
                if link.get(key) not in design.by_name:
                    raise Failure("input", f"gate {gate['name']}: scan {key} {link.get(key)} is not in the input")
            before = design.instances[design.by_name[link["before"]]]
            if "SCD" not in before.cell.inputs:
                if "SCD" in design.instances[design.by_name[link["after"]]].cell.inputs:
                    raise Failure("input", f"gate {gate['name']}: {link['after']} is a scan flop, {link['before']} "
                                           f"is not")
                log(f"scan: {link['before']} has no SCD, so {self.prefix}{gate['name']} keeps its SCD and SCE "
                    f"on the list's sources")
                gates.append(gate)
                continue
            found = pin_driver(design, f"{link['before']}/SCD")
            if found != f"{link['after']}/Q":
                raise Failure("input", f"gate {gate['name']}: the SCD of {link['before']} is driven from {found}, "
                                       f"not {link['after']}/Q")
            inputs = dict(gate["inputs"], SCD=found, SCE=enable_root(design, before))
            gates.append(dict(gate, inputs=inputs, loads=gate["loads"] + [f"{link['before']}/SCD"]))
            log(f"scan: {self.prefix}{gate['name']} joins the chain between {link['after']} and {link['before']}")
        return dict(hand, new_gates=gates)

    def apply(self, netlist, design, library, changes):
        flops = {gate["name"]: gate for gate in changes["new_gates"] if gate["kind"] == "flop"}
        for gate in flops.values():
            if "register" not in gate:
                raise Failure("apply", f"flop {gate['name']} names no register")
        stand_in = [dict(gate, kind="buf", inputs={"A": gate["inputs"]["D"]}, output_pin=SPARE_KINDS["buf"][1])
                    if gate["name"] in flops else gate for gate in changes["new_gates"]]
        instances = rename(apply_changes(netlist, design, library, dict(changes, new_gates=stand_in)), stand_in,
                           self.prefix)
        outputs = {name: pins for name, _, pins in instances}

        gate_nets = {gate["name"]: f"{self.prefix}{gate['name']}_{gate['output_pin'].lower()}" for gate in stand_in}

        def net_of(reference):
            if reference.startswith("gate:"):
                if reference[5:] not in gate_nets:
                    raise Failure("apply", f"{reference} is not in the change list")
                return gate_nets[reference[5:]]
            name, _, pin = reference.rpartition("/")
            if name not in outputs or pin not in outputs[name]:
                raise Failure("apply", f"{reference} is not a connected pin of {netlist.path}")
            return outputs[name][pin]

        master, output = SPARE_KINDS["flop"]
        cell = library.cells[master]
        result = []
        for name, instance_cell, pins in instances:
            flop = flops.get(name[len(self.prefix):]) if name.startswith(self.prefix) else None
            if flop is None:
                result.append((name, instance_cell, pins))
                continue
            if set(flop["inputs"]) != set(cell.inputs) or flop["output_pin"] != output:
                raise Failure("apply", f"gate {flop['name']}: pins do not fit {master}")
            flop_pins = {pin: net_of(source) for pin, source in flop["inputs"].items()}
            flop_pins[output] = pins[SPARE_KINDS["buf"][1]]
            result.append((flop["register"], cell, flop_pins))
        return result


if __name__ == "__main__":
    sys.exit(main(Eco4(), "ECO 3"))
