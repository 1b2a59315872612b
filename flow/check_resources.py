#!/usr/bin/env python3
"""Check a synthesized unit's cell counts against limits.

usage: check_resources.py NETLIST_JSON --top MODULE --limit TYPES=N [--limit ...]

NETLIST_JSON is what synth_ecp5 -json wrote for the unit out of context.
The cells of module MODULE are counted by type. TYPES is one cell type or
several joined by '+', whose counts are summed and held to N, so
--limit LUT4+CCU2C=1648 bounds the two together. Every type named must be
an ECP5 primitive that synth_ecp5 can leave in a netlist; a type that the
module does not use counts zero.

One line is printed per limit, PASS or FAIL with the count and the limit,
then a summary line.

Exits 0 when every count is within its limit, 1 when one is over, 2 when the
netlist can't be read, the module is missing, empty or not flattened, or a
limit can't be parsed.
"""

import argparse
import json
import re
import sys

# primitives that synth_ecp5 leaves in a netlist and a limit may name
KNOWN_TYPES = {
    "LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_FF", "TRELLIS_DPR16X4",
    "DP16KD", "PDPW16KD", "MULT18X18D", "ALU54B", "TRELLIS_IO",
}

LIMIT = re.compile(r"^([A-Z0-9_]+(?:\+[A-Z0-9_]+)*)=([0-9]+)$")


def fail_input(message):
    print(f"FAIL resources: {message}")
    sys.exit(2)


def parse_limit(text):
    match = LIMIT.match(text)
    if not match:
        fail_input(f"limit '{text}' is not TYPES=N")
    types = match.group(1).split("+")
    unknown = [name for name in types if name not in KNOWN_TYPES]
    if unknown:
        fail_input(f"limit '{text}' names {', '.join(unknown)}, not a known ECP5 cell type")
    return types, int(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", action="append", required=True)
    args = parser.parse_args()

    limits = [parse_limit(text) for text in args.limit]

    try:
        with open(args.netlist) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        fail_input(f"can't read {args.netlist}: {error}")

    modules = netlist.get("modules") if isinstance(netlist, dict) else None
    if not isinstance(modules, dict) or args.top not in modules:
        fail_input(f"{args.netlist} has no module {args.top}")
    cells = modules[args.top].get("cells")
    if not isinstance(cells, dict) or not cells:
        fail_input(f"module {args.top} has no cells")

    counts = {}
    for name, cell in cells.items():
        kind = cell.get("type") if isinstance(cell, dict) else None
        if not isinstance(kind, str):
            fail_input(f"cell {name} has no type")
        if kind in modules and modules[kind].get("cells"):
            fail_input(f"module {args.top} is not flattened: cell {name} is a {kind}")
        counts[kind] = counts.get(kind, 0) + 1

    over = 0
    for types, limit in limits:
        count = sum(counts.get(name, 0) for name in types)
        verdict = "PASS" if count <= limit else "FAIL"
        over += verdict == "FAIL"
        print(f"{verdict} {args.top} {'+'.join(types)}: {count:,}, limit {limit:,}")

    if over:
        print(f"FAIL resources: {over} of {len(limits)} counts of {args.top} over their limits")
        return 1
    print(f"PASS resources: {len(limits)} counts of {args.top} within their limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
