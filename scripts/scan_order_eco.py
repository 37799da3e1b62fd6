#!/usr/bin/env python3
"""Writes the scan order of a level after a metal change: the order of the level it starts from, with each flop
that the change list links into a chain (a gate with a "scan" entry) put between its "after" and "before" flops,
under the name of the spare that the stage took for it."""
import argparse
import json
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL scan order: {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--order", required=True, help="order of the start, lines of 'chain index name'")
    parser.add_argument("--changes", required=True, help="the hand-written change list")
    parser.add_argument("--spares", required=True, help="spares used by the stage, lines of 'spare gate'")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = {}
    for number, line in enumerate(Path(args.order).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{args.order}:{number} is not 'chain index name'")
        chain, index = int(fields[0]), int(fields[1])
        chains.setdefault(chain, [])
        if index != len(chains[chain]):
            fail(f"{args.order}:{number} puts flop {index} on chain {chain} out of order")
        chains[chain].append(fields[2])

    spares = {}
    for line in Path(args.spares).read_text().splitlines():
        fields = line.split()
        if fields and not line.startswith("#"):
            if len(fields) != 2:
                fail(f"{args.spares}: '{line}' is not 'spare gate'")
            spares[fields[1]] = fields[0]

    linked = 0
    for gate in json.loads(Path(args.changes).read_text())["new_gates"]:
        link = gate.get("scan")
        if link is None:
            continue
        if gate["name"] not in spares:
            fail(f"{args.spares} names no spare for {gate['name']}")
        where = [(chain, flops.index(link["after"])) for chain, flops in chains.items() if link["after"] in flops]
        if len(where) != 1:
            fail(f"{link['after']} is on {len(where)} chains of {args.order}")
        chain, index = where[0]
        flops = chains[chain]
        if index + 1 >= len(flops) or flops[index + 1] != link["before"]:
            fail(f"{link['before']} does not follow {link['after']} on chain {chain}")
        flops.insert(index + 1, spares[gate["name"]])
        print(f"chain {chain}: {spares[gate['name']]} ({gate['name']}) is flop {index + 1}, "
              f"between {link['after']} and {link['before']}")
        linked += 1
    if linked == 0:
        fail(f"{args.changes} links no flop into a chain")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("".join(f"{chain} {index} {name}\n" for chain in sorted(chains)
                                      for index, name in enumerate(chains[chain])))
    print(f"wrote {args.out}: chain lengths {' '.join(str(len(chains[chain])) for chain in sorted(chains))}")


if __name__ == "__main__":
    main()
