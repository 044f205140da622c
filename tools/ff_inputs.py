#!/usr/bin/env python3
# =============================================================================
# ff_inputs.py : fix which shell flip-flops nextpnr packs with their LUT
# =============================================================================
"""Move flip-flop data inputs from DI to M where nextpnr's pairing is ambiguous.

nextpnr packs a flip-flop with the LUT or carry cell driving its DI input. When
several flip-flops could take the same slot, the first one it visits wins, and
that order depends on the whole design, so the two variants would pack the
same shell differently and the locked placement would not route. A data input
on M is never paired and reaches the flip-flop through general routing.
"""

import argparse
import json
import sys

CONTROL_PORTS = ("CLK", "LSR", "CE")
CONTROL_PARAMETERS = ("CEMUX", "CLKMUX", "LSRMUX", "GSR", "SRMODE")


class NetlistError(Exception):
    pass


def bit_of(cell, port):
    bits = cell["connections"].get(port, [])
    if len(bits) != 1:
        return None
    return bits[0]


def move_to_m(cell):
    cell["connections"]["M"] = cell["connections"].pop("DI")
    cell["port_directions"]["M"] = "input"
    cell["port_directions"].pop("DI", None)


def carry_chains(cells, drivers):
    """CCU2C cells grouped by chain, keyed by the first cell of each chain."""
    head = {}
    for name, cell in cells.items():
        if cell["type"] != "CCU2C":
            continue
        current = name
        seen = set()
        while True:
            carry_in = bit_of(cells[current], "CIN")
            source = drivers.get(carry_in)
            if source is None or cells[source[0]]["type"] != "CCU2C" or source[1] != "COUT":
                break
            if current in seen:
                raise NetlistError("carry loop through %s" % current)
            seen.add(current)
            current = source[0]
        head[name] = current
    return head


def normalize(netlist, top):
    module = netlist["modules"].get(top)
    if module is None:
        raise NetlistError("no module %s" % top)
    cells = module["cells"]

    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (name, port)

    # I/O registers go into the IOLOGIC of their pin, which takes its data on
    # DI only, and they never pair with a LUT
    flip_flops = sorted(name for name, cell in cells.items()
                        if cell["type"] == "TRELLIS_FF" and "syn_useioff" not in cell.get("attributes", {}))
    for name in flip_flops:
        cell = cells[name]
        if "M" in cell["connections"] or cell["parameters"].get("LSRMODE", "LSR").strip() == "PRLD":
            raise NetlistError("%s already uses its M input" % name)

    head = carry_chains(cells, drivers)

    # flip-flops by the comb output driving DI, in name order
    loads = {}
    constant = []
    for name in flip_flops:
        bit = bit_of(cells[name], "DI")
        if bit is None:
            raise NetlistError("%s has no single DI bit" % name)
        if not isinstance(bit, int):
            constant.append(name)
            continue
        loads.setdefault(bit, []).append(name)

    moved = {"constant": 0, "module input": 0, "shared LUT": 0, "carry chain": 0, "distributed RAM": 0}
    for name in constant:
        move_to_m(cells[name])
        moved["constant"] += 1

    chain_loads = {}
    for bit, names in sorted(loads.items(), key=lambda item: item[1][0]):
        source = drivers.get(bit)
        if source is None:
            # The core drives these, and a LUT or a constant there would
            # pair differently in each variant.
            for name in names:
                move_to_m(cells[name])
                moved["module input"] += 1
            continue
        driver_type = cells[source[0]]["type"]
        if driver_type == "LUT4":
            # the first by name keeps the pair
            for name in names[1:]:
                move_to_m(cells[name])
                moved["shared LUT"] += 1
        elif driver_type == "CCU2C":
            chain_loads.setdefault(head[source[0]], []).append(names)
        elif driver_type == "TRELLIS_DPR16X4":
            for name in names:
                move_to_m(cells[name])
                moved["distributed RAM"] += 1

    # A carry chain keeps its pairs only when every output drives at most one
    # flip-flop and all of them share one control set, so any packing order
    # accepts every pair.
    for chain in sorted(chain_loads):
        groups = chain_loads[chain]
        names = [name for group in groups for name in group]
        controls = {(tuple(tuple(cells[name]["connections"].get(port, [])) for port in CONTROL_PORTS),
                     tuple(cells[name]["parameters"].get(parameter) for parameter in CONTROL_PARAMETERS))
                    for name in names}
        if len(controls) == 1 and all(len(group) == 1 for group in groups):
            continue
        for name in names:
            move_to_m(cells[name])
            moved["carry chain"] += 1
    return len(flip_flops), moved


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="Yosys JSON netlist, rewritten in place")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            netlist = json.load(handle)
        total, moved = normalize(netlist, args.top)
    except (OSError, ValueError, KeyError, NetlistError) as error:
        print("ff_inputs: %s" % error, file=sys.stderr)
        return 1
    with open(args.netlist, "w") as handle:
        json.dump(netlist, handle)
    summary = ", ".join("%d %s" % (count, reason) for reason, count in moved.items())
    print("ff_inputs: %d flip-flops, moved to M: %s" % (total, summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
