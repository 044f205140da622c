#!/usr/bin/env python3
# =============================================================================
# lut_depth.py : LUT levels in front of netlist flip-flops
# =============================================================================
"""Count the LUT4 levels in front of each TRELLIS_FF of a Yosys JSON netlist.

Carry cells, block RAM and flip-flops end a cone. A flip-flop is named by the
shortest net name on its Q output. Every name given with --flop must match at
least one flip-flop, or the run fails.
"""

import argparse
import json
import sys

FLOP_INPUTS = ("DI", "CE", "LSR", "M")


def load(path, top):
    with open(path) as handle:
        netlist = json.load(handle)
    if top not in netlist["modules"]:
        raise SystemExit(f"lut_depth: module {top} not in {path}")
    return netlist["modules"][top]


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name
    return names


def flop_depths(module):
    cells = module["cells"]
    drivers = {}
    for cell_name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = cell_name

    # iterative walk, deep cones overflow the Python stack
    depth = {}

    def level(bit):
        if not isinstance(bit, int) or bit not in drivers:
            return 0
        start = drivers[bit]
        if cells[start]["type"] != "LUT4":
            return 0
        stack = [start]
        while stack:
            name = stack[-1]
            if name in depth:
                stack.pop()
                continue
            inputs = [drivers.get(b) for port, direction in cells[name]["port_directions"].items()
                      if direction == "input" for b in cells[name]["connections"][port]
                      if isinstance(b, int)]
            pending = [d for d in inputs if d and cells[d]["type"] == "LUT4" and d not in depth]
            if pending:
                stack.extend(pending)
                continue
            depth[name] = 1 + max([depth[d] for d in inputs if d and d in depth] + [0])
            stack.pop()
        return depth[start]

    names = bit_names(module)
    result = []
    for cell in cells.values():
        if cell["type"] != "TRELLIS_FF":
            continue
        levels = max(level(cell["connections"][port][0])
                     for port in FLOP_INPUTS if port in cell["connections"])
        result.append((levels, names.get(cell["connections"]["Q"][0], "?")))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--flop", action="append", default=[],
                        help="flip-flop name prefix, reported as its deepest bit")
    parser.add_argument("--worst", type=int, default=0, help="list this many deepest flip-flops")
    args = parser.parse_args()

    rows = flop_depths(load(args.netlist, args.top))
    if not rows:
        raise SystemExit("lut_depth: no flip-flops in the netlist")

    for levels, name in sorted(rows, reverse=True)[:args.worst]:
        print(f"{levels:3d}  {name}")

    missing = []
    for prefix in args.flop:
        matches = [row for row in rows if row[1].startswith(prefix)]
        if not matches:
            missing.append(prefix)
            continue
        levels, name = max(matches)
        print(f"{levels:3d}  {prefix}  ({name})")
    if missing:
        print("lut_depth: no flip-flop matches " + ", ".join(missing), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
