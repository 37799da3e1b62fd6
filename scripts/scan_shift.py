#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
TESTBENCH = REPOSITORY / "tb" / "scan_shift_tb.sv"
CHAINS = 8
EXTRA_CYCLES = 256
SRAM_MASTERS = ("RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist")
SCAN_FLOP = re.compile(r"^\s*sg13g2_sdfrbpq?_\d+\s+\\?(\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
TIE_LOW = re.compile(r"^\s*sg13g2_tielo_?\w*\s+\S+\s*\(\s*\.L_LO\(\s*([^()]*?)\s*\)\s*\);", re.MULTILINE)
FLOP_INPUTS = {"CLK", "D", "RESET_B", "SCD", "SCE"}
FLOP_OUTPUTS = {"Q", "Q_N"}


def fail(message):
    print(f"FAIL scan shift: {message}", flush=True)
    sys.exit(1)


def run(command, log, what):
    start = time.monotonic()
    with open(log, "w") as channel:
        result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    if result.returncode != 0:
        lines = Path(log).read_text(errors="replace").splitlines()
        print("\n".join(lines[-30:]))
        fail(f"{what} exited with {result.returncode}, see {log}")
    return seconds


def read_order(path):
    lengths = [0] * CHAINS
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number} is not 'chain index name'")
        chain, index = int(fields[0]), int(fields[1])
        if chain >= CHAINS or index != lengths[chain]:
            fail(f"{path}:{number} puts flop {index} on chain {chain} out of order")
        lengths[chain] += 1
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Shifts random bits through every scan chain of a gunnison netlist.")
    parser.add_argument("netlist", help="gate-level netlist, such as build/gunnison/6_final.v")
    parser.add_argument("work", help="folder for the cell models, the Verilator build and the logs")
    parser.add_argument("--order", help="order list from flow/scan_stitch.tcl, which sets each chain's length")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    liberty = pdk / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
    sram_models = [pdk / "sg13g2_sram" / "verilog" / f"{master}.v" for master in SRAM_MASTERS]
    sram_models.append(pdk / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for path in [Path(args.netlist), TESTBENCH, liberty, *sram_models] + ([Path(args.order)] if args.order else []):
        if not path.is_file():
            fail(f"missing file {path}")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")

    # netlist figures
    text = Path(args.netlist).read_text()
    if not re.search(r"^\s*module\s+gunnison\b", text, re.MULTILINE):
        fail(f"{args.netlist} holds no module gunnison")
    for port in ("input [7:0] scan_in", "output [7:0] scan_out"):
        if not re.search(r"^\s*" + re.escape(port) + r"\s*;", text, re.MULTILINE):
            fail(f"{args.netlist} declares no '{port}'")
    # A spare flop is left out while every input of it is on a tie-low cell, which is how the spare report wants
    # an unused spare. A spare that a change has put to use is counted like any other flop.
    tied_low = set(TIE_LOW.findall(text))
    flops = [(name, dict(PIN.findall(pins))) for name, pins in SCAN_FLOP.findall(text)]
    unused = [name for name, pins in flops if name.startswith("spare_") and
              all(net in tied_low for pin, net in pins.items() if pin not in FLOP_OUTPUTS) and
              set(pins) - FLOP_OUTPUTS == FLOP_INPUTS]
    used = [name for name, _ in flops if name.startswith("spare_") and name not in unused]
    scan_flops = len(flops) - len(unused)
    if unused:
        print(f"note: {len(unused)} unused spare flops left out")
    if used:
        print(f"note: spare flops in use, counted as scan flops: {len(used)} ({', '.join(used[:3])}"
              + (f" and {len(used) - 3} more" if len(used) > 3 else "") + ")")
    srams = sum(len(re.findall(r"^\s*" + master + r"\s", text, re.MULTILINE)) for master in SRAM_MASTERS)
    if scan_flops == 0:
        fail(f"{args.netlist} holds no scan flop")
    lengths = read_order(args.order) if args.order else [0] * CHAINS
    if args.order and sum(lengths) != scan_flops:
        fail(f"{args.order} lists {sum(lengths)} flops, {args.netlist} has {scan_flops} scan flops")
    cycles = scan_flops + EXTRA_CYCLES
    print(f"netlist {args.netlist}: {scan_flops} scan flops, {srams} SRAMs, {cycles} shift cycles", flush=True)

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Cells are modelled from their Liberty functions, without delays, as sign-off's gate simulation takes them.
    # The clock gates, which Liberty gives as a statetable, are modelled in the testbench.
    cells = work / "sg13g2_cells.v"
    seconds = run(["yosys", "-q", "-p",
                   f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
                  work / "cells.log", "yosys")
    print(f"cell models: {seconds:.1f} s", flush=True)

    build = work / "obj"
    if build.exists():
        shutil.rmtree(build)
    verilate = [
        "verilator", "--binary", "--timing", "-j", str(args.jobs),
        "--top-module", "scan_shift_tb", "--Mdir", str(build), "-o", "scan_shift",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "+define+FUNCTIONAL",
        str(TESTBENCH), str(cells), *map(str, sram_models), str(args.netlist),
    ]
    seconds = run(verilate, work / "verilate.log", "verilator")
    print(f"verilator build: {seconds:.1f} s", flush=True)

    simulate = [str(build / "scan_shift"), f"+cycles={cycles}", f"+flops={scan_flops}", f"+srams={srams}",
                f"+seed={args.seed}", f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"]
    simulate += [f"+length{chain}={length}" for chain, length in enumerate(lengths) if length > 0]
    start = time.monotonic()
    with open(work / "simulate.log", "w") as channel:
        result = subprocess.run(simulate, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        channel.write(result.stdout)
    seconds = time.monotonic() - start

    verdicts = [line for line in result.stdout.splitlines() if re.match(r"(PASS|FAIL) ", line)]
    for line in verdicts:
        print(line)
    print(f"simulation: {seconds:.2f} s", flush=True)

    chain_lines = [line for line in verdicts if re.match(r"(PASS|FAIL) chain \d+:", line)]
    failed = any(line.startswith("FAIL") for line in verdicts)
    if len(chain_lines) != CHAINS or not any(" lengths:" in line for line in verdicts) or \
            not any(" sram enables:" in line for line in verdicts):
        fail(f"the simulation stopped before its verdicts, see {work / 'simulate.log'}")
    if result.returncode != 0 and not failed:
        fail(f"the simulation exited with {result.returncode}, see {work / 'simulate.log'}")
    if failed or result.returncode != 0:
        sys.exit(1)
    print("PASS scan shift")


if __name__ == "__main__":
    main()
