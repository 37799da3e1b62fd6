#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco2_patch import SPARE_KINDS, Failure, Vectors, apply_changes
from eco3_patch import Eco, main, rename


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
