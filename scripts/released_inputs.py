#!/usr/bin/env python3
"""Lists what every stamped stage of the released levels hashes, as make expands it, and compares the list with
tests/cases/released_inputs.txt.

The stages are the stamp targets that make reaches from each level's goal. Their stamp calls are read from make's
own database and expanded by make in recipes of their own, with the stamp macros redefined to print their
arguments, so no stage is run."""
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIST = "tests/cases/released_inputs.txt"
HEADER = "# written by scripts/released_inputs.py --write (make released-inputs-list)"
LEVELS = (
    ("build/gunnison", "finish"),
    ("build/flight", "flight"),
    ("build/eco1", "eco1"),
    ("build/flight_eco1", "flight-eco1"),
    ("build/eco2", "eco2"),
    ("build/flight_eco2", "flight-eco2"),
)
IDLE = "released-inputs-idle"
PROBE = "released-inputs-probe"
MAKE_TIMEOUT = 120

# A make started from a recipe would otherwise take the outer make's options and jobserver.
MAKE_ENVIRONMENT = ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEFILES", "MAKEOVERRIDES", "GNUMAKEFLAGS")


class CheckError(Exception):
    pass


def sha256_text(text):
    return hashlib.sha256(text.encode()).hexdigest()


def sha256_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_make(root, fragment, goal, variables, options=()):
    environment = {key: value for key, value in os.environ.items() if key not in MAKE_ENVIRONMENT}
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "released_inputs.mk"
        path.write_text(fragment)
        command = ["make", "--no-print-directory", "-f", "Makefile", "-f", str(path), *options, *variables, goal]
        try:
            result = subprocess.run(command, cwd=root, env=environment, capture_output=True, text=True,
                                    timeout=MAKE_TIMEOUT)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CheckError(f"make did not run: {error}")
    if result.returncode != 0:
        lines = (result.stderr or result.stdout).strip().splitlines()[-5:]
        raise CheckError(f"make exited {result.returncode}: " + " / ".join(lines))
    return result.stdout


# make's database

def parse_database(text):
    lines = text.splitlines()
    try:
        variables_start = lines.index("# Variables")
        patterns_start = lines.index("# Pattern-specific Variable Values")
        implicit_start = lines.index("# Implicit Rules")
        files_start = lines.index("# Files")
    except ValueError:
        raise CheckError("make printed no database")
    if "# No pattern-specific variable values." not in lines[patterns_start:files_start]:
        raise CheckError("the makefiles set pattern-specific variables, which the stamp expansion leaves out")

    # a one-line define prints as an assignment
    defines = {}
    index = variables_start
    while index < patterns_start:
        line = lines[index]
        index += 1
        match = re.match(r"^(?:override )?define (\S+)$", line)
        if match:
            body = []
            while index < patterns_start and lines[index] != "endef":
                body.append(lines[index])
                index += 1
            defines[match.group(1)] = "\n".join(body)
            continue
        match = re.match(r"^(?:override )?(\S+) :{0,3}= ?(.*)$", line)
        if match and not line.startswith("#"):
            defines[match.group(1)] = match.group(2)

    return defines, read_entries(lines[implicit_start + 1:files_start]), read_entries(lines[files_start + 1:])


def read_entries(lines):
    rules = {}
    entry = []
    for line in lines + [""]:
        if line.startswith("# files hash-table stats") or re.match(r"^# [0-9]+ implicit rules", line):
            break
        if line:
            entry.append(line)
            continue
        if entry:
            add_rule(rules, entry)
        entry = []
    return rules


def add_rule(rules, entry):
    heads = []
    recipe = []
    origin = ""
    in_recipe = False
    for line in entry:
        if line.startswith("#  recipe to execute"):
            in_recipe = True
            origin = line.split("(", 1)[-1].rstrip("):")
        elif in_recipe:
            recipe.append(line[1:] if line.startswith("\t") else line)
        elif not line.startswith("#"):
            heads.append(line)
    if not heads:
        return
    target, separator, prerequisites = heads[-1].partition(":")
    if not separator:
        raise CheckError(f"unparsed rule in make's database: {heads[-1]}")
    normal, _, order_only = prerequisites.lstrip(":").partition("|")
    rules[target] = {
        "prerequisites": normal.split(),
        "order_only": order_only.split(),
        "recipe": "\n".join(recipe),
        "origin": origin,
        "target_variables": heads[:-1],
    }


def reference_end(text, start):
    # make pairs only the delimiter that opened the reference
    opening = text[start + 1]
    closing = ")" if opening == "(" else "}"
    depth = 0
    for index in range(start + 1, len(text)):
        if text[index] == opening:
            depth += 1
        elif text[index] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
    raise CheckError(f"unbalanced reference: {text[start:start + 60]}")


def calls(text, names):
    found = []
    for match in re.finditer(r"\$([({])call\s+([^,)}\s]+)\s*,", text):
        if match.group(2) in names:
            found.append((match.group(2), text[match.start():reference_end(text, match.start())]))
    return found


def called_macros(text):
    return set(re.findall(r"\$[({]call\s+([^,)}\s]+)", text))


def substitute_automatic(text, target, prerequisites):
    unique = list(dict.fromkeys(prerequisites))
    values = {
        "@": [target],
        "<": unique[:1],
        "^": unique,
        "+": prerequisites,
    }
    result = []
    index = 0
    while index < len(text):
        if text[index] != "$":
            result.append(text[index])
            index += 1
            continue
        following = text[index + 1:index + 2]
        if following == "$":
            result.append("$$")
            index += 2
            continue
        match = re.match(r"([@<^+*?|%])|\(([@<^+*?|%])([DF]?)\)|\{([@<^+*?|%])([DF]?)\}", text[index + 1:])
        if not match:
            if re.match(r"[({][@<^+*?|%]", text[index + 1:index + 3]):
                raise CheckError(f"stamp of {target} uses {text[index:reference_end(text, index)]}, a form of an "
                                 "automatic variable that this check does not expand")
            result.append("$")
            index += 1
            continue
        symbol = match.group(1) or match.group(2) or match.group(4)
        part = match.group(3) or match.group(5) or ""
        if symbol not in values:
            raise CheckError(f"stamp of {target} uses ${symbol}, which has no single value outside its rule")
        names = values[symbol]
        if part == "D":
            names = [os.path.dirname(name) or "." for name in names]
        elif part == "F":
            names = [os.path.basename(name) for name in names]
        result.append(" ".join(names).replace("$", "$$"))
        index += 1 + match.end()
    return "".join(result)


# stages of the released levels

def released_stages(root, variables):
    database = run_make(root, f".PHONY: {IDLE}\n{IDLE}:\n\t@:\n", IDLE, variables, ["-p"])
    defines, patterns, rules = parse_database(database)
    macros = {name: body for name, body in defines.items() if "sha256sum $(1)" in body}
    if not macros:
        raise CheckError("no stamp macro (a define that runs sha256sum $(1)) in the makefiles")
    for pattern, rule in patterns.items():
        if calls(rule["recipe"], macros):
            raise CheckError(f"pattern rule {pattern} stamps, which this check does not follow ({rule['origin']})")

    # every stamp target that a level's goal reaches, once, in the level of its folder
    stages = {}
    for folder, goal in LEVELS:
        if goal not in rules:
            raise CheckError(f"level {folder}: make has no target {goal}")
        seen = set()
        pending = [goal]
        while pending:
            target = pending.pop()
            if target in seen or target not in rules:
                continue
            seen.add(target)
            rule = rules[target]
            pending.extend(rule["prerequisites"] + rule["order_only"])
            found = calls(rule["recipe"], macros)
            for name in called_macros(rule["recipe"]) - set(macros):
                if calls(defines.get(name, ""), macros) or "sha256sum" in defines.get(name, ""):
                    raise CheckError(f"{target}: stamp called through macro {name}, which this check does not expand")
            if not found or target in stages:
                continue
            if len(found) > 1:
                raise CheckError(f"{target}: {len(found)} stamp calls in one recipe ({rule['origin']})")
            if rule["target_variables"]:
                raise CheckError(f"{target}: target-specific variables, which the stamp expansion leaves out")
            level = next((name for name, _ in LEVELS if target.startswith(name + "/")), folder)
            macro, text = found[0]
            stages[target] = {
                "level": level,
                "macro": macro,
                "macro_sha": sha256_text(defines[macro]),
                "call": substitute_automatic(text, target, rule["prerequisites"]),
                "origin": rule["origin"],
            }
    if not stages:
        raise CheckError("no stamped stage reached from the levels' goals")
    for folder, goal in LEVELS:
        if not any(stage["level"] == folder for stage in stages.values()):
            raise CheckError(f"level {folder}: make {goal} reaches no stamped stage")

    # each stage's call expanded by make in a recipe of its own, with the macros printing their arguments
    probes = {f"{PROBE}-{number}": target for number, target in enumerate(sorted(stages), 1)}
    fragment = []
    for macro in sorted(macros):
        fragment += [f"override define {macro}",
                     "$(info released-inputs:$@:files:$(1))$(info released-inputs:$@:settings:$(2))",
                     "endef"]
    fragment.append(f".PHONY: {IDLE} {' '.join(probes)}")
    fragment += [f"{IDLE}: {' '.join(probes)}", "\t@:"]
    for probe, target in probes.items():
        fragment += [f"{probe}:", "\t" + stages[target]["call"]]
    output = run_make(root, "\n".join(fragment) + "\n", IDLE, variables)

    for line in output.splitlines():
        match = re.match(rf"^released-inputs:({PROBE}-\d+):(files|settings):(.*)$", line)
        if not match or match.group(1) not in probes:
            raise CheckError(f"unparsed line from make: {line}")
        stage = stages[probes[match.group(1)]]
        if match.group(2) in stage:
            raise CheckError(f"{probes[match.group(1)]}: stamp expanded twice")
        stage[match.group(2)] = match.group(3)
    for target, stage in stages.items():
        if "files" not in stage or "settings" not in stage:
            raise CheckError(f"{target}: make did not expand its stamp ({stage['origin']})")
        stage["files"] = stage["files"].split()
        if not stage["files"]:
            raise CheckError(f"{target}: stamp hashes no file")
        for name in stage["files"]:
            if re.search(r"[*?\[]", name):
                raise CheckError(f"{target}: {name} is a shell pattern, which the stamp would expand")
    return stages


def is_built(name):
    return os.path.normpath(name).split(os.sep)[0] == "build"


def records(root, stages):
    lines = set()
    for target, stage in stages.items():
        for name in stage["files"]:
            if is_built(name):
                lines.add(f"{target} built {name}")
                continue
            try:
                lines.add(f"{target} file {name} {sha256_file(root / name)}")
            except OSError as error:
                raise CheckError(f"{target}: cannot read {name}: {error.strerror}")
        names = "\n".join(stage["files"])
        lines.add(f"{target} setting {json.dumps(stage['settings'])}")
        lines.add(f"{target} order {sha256_text(names)}")
        lines.add(f"{target} macro {stage['macro']} {stage['macro_sha']}")
    return sorted(lines)


def split_record(line):
    fields = line.split(" ", 2)
    kind = fields[1] if len(fields) == 3 else ""
    if kind in ("file", "macro"):
        name, _, value = fields[2].rpartition(" ")
    elif kind == "built":
        name, value = fields[2], ""
    elif kind in ("setting", "order"):
        name, value = "", fields[2]
    else:
        name = value = ""
    if not (name or value) or kind in ("file", "macro") and not (name and value):
        raise CheckError(f"unparsed line in the reference list: {line}")
    return (fields[0], kind, name), value


def read_reference(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    lines = text.splitlines()
    if not lines or lines[0] != HEADER:
        raise CheckError(f"{path} does not begin with its header line")
    reference = {}
    for line in lines[1:]:
        key, value = split_record(line)
        if key in reference:
            raise CheckError(f"repeated line in the reference list: {line}")
        reference[key] = value
    if not reference:
        raise CheckError(f"{path} lists no stage")
    return reference


def changed_words(old, new):
    # the words of two settings strings between their common start and end
    old_words, new_words = old.split(" "), new.split(" ")
    start = 0
    while start < min(len(old_words), len(new_words)) and old_words[start] == new_words[start]:
        start += 1
    end = 0
    while end < min(len(old_words), len(new_words)) - start and old_words[-1 - end] == new_words[-1 - end]:
        end += 1

    def shown(words):
        middle = words[start:len(words) - end]
        return " ".join((["..."] if start else []) + [json.dumps(" ".join(middle))] + (["..."] if end else []))
    return shown(old_words), shown(new_words)


def differences(reference, present):
    old_stages = {stage for stage, _, _ in reference}
    new_stages = {stage for stage, _, _ in present}
    found = []
    for stage in sorted(old_stages - new_stages):
        found.append(f"{stage}: stage removed")
    for stage in sorted(new_stages - old_stages):
        found.append(f"{stage}: stage added")
    renamed = {stage for stage, kind, _ in set(reference) ^ set(present) if kind in ("file", "built")}
    for key in sorted(set(reference) | set(present)):
        stage, kind, name = key
        if stage not in old_stages & new_stages or kind == "order" and stage in renamed:
            continue
        if key not in present:
            found.append(f"{stage}: input {name or kind} removed")
        elif key not in reference:
            found.append(f"{stage}: input {name or kind} added")
        elif reference[key] != present[key]:
            if kind == "file":
                found.append(f"{stage}: {name} changed")
            elif kind == "setting":
                was, now = changed_words(json.loads(reference[key]), json.loads(present[key]))
                found.append(f"{stage}: setting changed\n  was {was}\n  now {now}")
            elif kind == "order":
                found.append(f"{stage}: input order changed")
            else:
                found.append(f"{stage}: stamp macro {name} changed")
    return found


def recompute_stamps(root, stages):
    # sha256sum's listing of the files and the settings line, hashed again as the stamp macro does
    compared = differing = 0
    for target in sorted(stages):
        stage = stages[target]
        try:
            stored = (root / target).read_text().split()[:1]
            listing = "".join(f"{sha256_file(root / name)}  {name}\n" for name in stage["files"])
        except OSError as error:
            print(f"stamp {target}: not recomputed, {error.filename} unreadable")
            continue
        expected = hashlib.sha256((listing + stage["settings"] + "\n").encode()).hexdigest()
        built = sum(is_built(name) for name in stage["files"])
        state = "matches" if stored == [expected] else "differs"
        print(f"stamp {target}: {state} ({len(stage['files'])} files, {built} of them built)")
        compared += 1
        differing += state == "differs"
    print(f"{compared} stamps recomputed, {differing} differ")
    return 1 if differing or not compared else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("variables", nargs="*", metavar="NAME=VALUE", help="variables for make's command line")
    parser.add_argument("--root", type=Path, default=ROOT, help="repository to read (default: this one)")
    parser.add_argument("--list", type=Path, help=f"reference list (default: ROOT/{LIST})")
    parser.add_argument("--write", action="store_true", help="write the reference list instead of comparing")
    parser.add_argument("--print", action="store_true", help="print the list instead of comparing")
    parser.add_argument("--stamps", action="store_true",
                        help="recompute each stage's stamp from the files present and compare it with its stamp file")
    arguments = parser.parse_args()
    root = arguments.root.resolve()
    reference_path = arguments.list or root / LIST
    for variable in arguments.variables:
        if not re.match(r"^[A-Za-z_][A-Za-z0-9_]*=", variable):
            parser.error(f"not a make variable: {variable}")

    try:
        if not (root / "Makefile").is_file():
            raise CheckError(f"no Makefile in {root}")
        stages = released_stages(root, arguments.variables)
        lines = records(root, stages)
        if arguments.stamps:
            return recompute_stamps(root, stages)
        if arguments.print:
            print("\n".join([HEADER] + lines))
            return 0
        if arguments.write:
            reference_path.write_text("\n".join([HEADER] + lines) + "\n")
            print(f"wrote {arguments.list or LIST}: {len(stages)} stages, {len(lines)} inputs")
            return 0
        reference = read_reference(reference_path)
        present = dict(split_record(line) for line in lines)
    except CheckError as error:
        print(f"FAIL released inputs: {error}")
        return 2

    counts = defaultdict(lambda: [0, 0])
    for target, stage in stages.items():
        counts[stage["level"]][0] += 1
    for stage, _, _ in present:
        counts[stages[stage]["level"]][1] += 1
    for folder, goal in LEVELS:
        print(f"level {folder} (make {goal}): {counts[folder][0]} stages, {counts[folder][1]} inputs")

    found = differences(reference, present)
    for line in found:
        print(f"FAIL released inputs: {line}")
    if found:
        return 1
    print(f"PASS released inputs: {len(stages)} stages, {len(present)} inputs as in the reference list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
