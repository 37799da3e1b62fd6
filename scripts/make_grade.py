#!/usr/bin/env python3
"""Writes the speed grade's constraints, sign-off settings and design description from the released ones.

With --check it writes nothing and fails when a committed file differs from what it would write.
"""
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PERIOD = 7.50
RELEASED_PERIOD = 8.70
NOTE = "written by scripts/make_grade.py from {source}; edit that file and run make grade-files"


def substitute(text, pattern, replacement, source):
    result, count = re.subn(pattern, replacement, text, flags=re.M)
    if count == 0:
        sys.exit(f"make_grade: {pattern!r} not found in {source}")
    return result


def from_file(source, edits, comment="#"):
    text = (ROOT / source).read_text()
    for pattern, replacement in edits:
        text = substitute(text, pattern, replacement, source)
    return f"{comment} {NOTE.format(source=source)}\n" + text


def design_json():
    source = "eco/gunnison_eco2.json"
    design = json.loads((ROOT / source).read_text())
    design["files"] = [name.replace("build/eco2/src/", "build/fast/src/") for name in design["files"]]
    design["bench"]["files"] = [name.replace("build/eco2/src/", "build/fast/src/") for name in design["bench"]["files"]]
    design["model"] = design["model"].replace("build/eco2/src/", "build/fast/src/")
    for clock in design["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = PERIOD
            clock["target_ns"] = PERIOD
    design["flow"]["sdc"] = ["constraints/gunnison_fast_func.sdc"]
    if any("eco2" in name for name in design["files"] + design["bench"]["files"]):
        sys.exit("make_grade: a path of ECO 2's folder is left in the design description")
    design["comment"] = NOTE.format(source=source)
    return json.dumps(design, indent=2) + "\n"


def outputs():
    period = f"{PERIOD:.2f}"
    released = f"{RELEASED_PERIOD:.2f}"
    quarter = f"{0.25 * PERIOD:.3f}"
    released_quarter = f"{0.25 * RELEASED_PERIOD:.3f}"
    return {
        "constraints/gunnison_fast_func.sdc": from_file("constraints/gunnison_func.sdc", [
            (r"^# core clock$", "# core clock, speed grade"),
            (rf"^set core_period {released}$", f"set core_period {period}")]),
        "constraints/gunnison_fast_shift.sdc": from_file("constraints/gunnison_shift.sdc", [
            (rf"^set_max_delay {released} ", f"set_max_delay {period} ")]),
        "constraints/gunnison_flight_fast_func.sdc": from_file("constraints/gunnison_flight_func.sdc", [
            (r"gunnison_func\.sdc\]", "gunnison_fast_func.sdc]")]),
        "constraints/gunnison_flight_fast_shift.sdc": from_file("constraints/gunnison_flight_shift.sdc", [
            (r"gunnison_shift\.sdc\]", "gunnison_fast_shift.sdc]")]),
        "signoff/gunnison_fast.shared.toml": from_file("signoff/gunnison.shared.toml", [
            (r"^# scan ports, the specification's budgets in shift and a quarter period in func$",
             "# scan ports, the specification's budgets in shift and a quarter of the grade's period in func"),
            (rf"^(input|output)_ns = \[0\.0, {re.escape(released_quarter)}\]$", rf"\1_ns = [0.0, {quarter}]")]),
        "signoff/gunnison_flight_fast.limits.toml": from_file("signoff/gunnison_fast.limits.toml", [
            (r"^max_slew_ns = 1\.5$", "max_slew_ns = 1.0"),
            (r"^uncertainty_ns = \[0\.04, ", "uncertainty_ns = [0.06, "),
            (r"^# Faster speed grade: ", "# Flight revision: 0.06 ns of hold uncertainty on every clock and 1.0 ns of transition.\n"
             "# Faster speed grade: ")]),
        "grade/gunnison_fast.json": design_json(),
        "grade/synth.tcl": from_file("flow/synth.tcl", [
            (r"^synth -top \$top -run :fine$",
             "# Multipliers are mapped as radix-4 Booth arrays, which halves the partial products of the lanes'\n"
             "# 16 x 13 multiply.\n"
             "synth -top $top -run :fine -booth")]),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()
    stale = []
    for name, text in outputs().items():
        path = ROOT / name
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
            print(f"wrote {name}")
    if arguments.check:
        for name in stale:
            print(f"FAIL grade files: {name} differs from scripts/make_grade.py's output")
        if stale:
            return 1
        print(f"PASS grade files: {len(outputs())} files as scripts/make_grade.py writes them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
