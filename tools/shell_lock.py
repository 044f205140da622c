#!/usr/bin/env python3
# =============================================================================
# shell_lock.py : write and check the shell placement lock
# =============================================================================
"""Write the shell lock from a routed run, and check runs and netlists against it."""

import argparse
import hashlib
import json
import math
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import floorplan  # noqa: E402

# resources per region: label, BEL type, growth the core region must absorb
RESOURCES = [
    ("LUT4", "TRELLIS_COMB", 1.10),
    ("FF", "TRELLIS_FF", 1.10),
    ("EBR", "DP16KD", 1.10),
    ("MULT18", "MULT18X18D", 1.00),
]


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

def top_module(path):
    with open(path) as handle:
        netlist = json.load(handle)
    modules = [module for module in netlist.get("modules", {}).values() if module.get("cells")]
    if len(modules) != 1:
        raise floorplan.FloorplanError("%s: expected one flattened module with cells" % path)
    return modules[0]["cells"]


class Placed:
    """Cells of a routed nextpnr netlist with their parts, keys and BELs."""

    def __init__(self, path):
        self.cells = top_module(path)
        drivers = {}
        users = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        drivers[bit] = name
                    else:
                        users.setdefault(bit, []).append((name, port))

        def carry_bit(name, port):
            bits = self.cells[name].get("connections", {}).get(port, [])
            return bits[0] if bits and isinstance(bits[0], int) else None

        def previous(name):
            return drivers.get(carry_bit(name, "FCI"))

        def following(name):
            bit = carry_bit(name, "FCO")
            takers = [user for user, port in users.get(bit, []) if port == "FCI"]
            return takers[0] if takers else None

        self.key = {}
        self.part = {}
        self.bel = {}
        for name, cell in self.cells.items():
            key, anchor = floorplan.lock_key(name, previous, following)
            self.key[name] = key
            self.part[name] = floorplan.part_of(anchor)
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if not bel:
                raise floorplan.FloorplanError("%s: cell %s is not placed" % (path, name))
            self.bel[name] = bel

    def data_input(self, name):
        cell = self.cells[name]
        if cell["type"] != "TRELLIS_FF":
            return "-"
        for port in ("DI", "M"):
            if cell.get("connections", {}).get(port):
                return port
        raise floorplan.FloorplanError("flip-flop %s has no data input" % name)

    def shell(self):
        return {self.key[name]: (self.cells[name]["type"], self.bel[name], self.data_input(name))
                for name in self.cells if self.part[name] == floorplan.SHELL}


def region_errors(placed, rules):
    errors = []
    for name, cell in placed.cells.items():
        part = placed.part[name]
        if part is None or cell["type"] not in floorplan.PLACED_TYPES:
            continue
        x, y = floorplan.bel_location(placed.bel[name])
        region = floorplan.region_of(rules, x, y, cell["type"])
        if region != part:
            errors.append("%s cell %s is placed at %s in region %s"
                          % (part, placed.key[name], placed.bel[name], region))
    return errors


def lock_errors(shell, lock):
    errors = []
    for key in sorted(shell):
        if key not in lock:
            errors.append("%s is missing from the lock" % key)
        elif lock[key] != shell[key]:
            errors.append("%s is a %s at %s with input %s, locked as a %s at %s with input %s"
                          % ((key,) + shell[key] + lock[key]))
    for key in sorted(set(lock) - set(shell)):
        errors.append("%s is locked but not in the netlist" % key)
    return errors


def shell_digest(shell):
    text = "".join("%s %s\n" % (key, shell[key][0]) for key in sorted(shell))
    return hashlib.sha256(text.encode()).hexdigest()[:16]


def fail(errors, limit=40):
    for line in errors[:limit]:
        print("  " + line, file=sys.stderr)
    if len(errors) > limit:
        print("  and %d more" % (len(errors) - limit), file=sys.stderr)
    return 1


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------

def write(args):
    rules = floorplan.read_regions(args.regions)
    placed = Placed(args.routed)
    errors = region_errors(placed, rules)
    if errors:
        print("shell_lock: %s breaks its regions, no lock written" % args.routed, file=sys.stderr)
        return fail(errors)
    shell = placed.shell()
    header = [
        "generated by `%s` (tools/shell_lock.py write), do not edit" % args.command,
        "source: %s" % args.source,
        "shell cells: %d, digest %s" % (len(shell), shell_digest(shell)),
        "lock key, cell type, BEL, flip-flop data input",
    ]
    floorplan.write_lock(args.lock, header, shell)
    print("shell_lock: %d shell cells written to %s" % (len(shell), args.lock))
    return 0


def usage_table(placed, capacity_path):
    with open(capacity_path) as handle:
        capacity = json.load(handle)
    used = {floorplan.SHELL: {}, floorplan.CORE: {}}
    for name, cell in placed.cells.items():
        part = placed.part[name]
        if part is not None:
            used[part][cell["type"]] = used[part].get(cell["type"], 0) + 1

    rows = [("Region", "Resource", "Used", "Available", "Use", "Core need")]
    errors = []
    for region in (floorplan.SHELL, floorplan.CORE):
        for label, bel_type, growth in RESOURCES:
            available = capacity.get(region, {}).get(bel_type)
            if not available:
                raise floorplan.FloorplanError("%s: no %s count for region %s" % (capacity_path, bel_type, region))
            count = used[region].get(bel_type, 0)
            need = ""
            if region == floorplan.CORE:
                need = "%d" % math.ceil(count * growth)
                if count * growth > available:
                    errors.append("core region holds %d %s, below %d (used %d x %.2f)"
                                  % (available, label, count * growth, count, growth))
            elif count > available:
                errors.append("shell region holds %d %s, below the %d used" % (available, label, count))
            rows.append((region, label, str(count), str(available), "%.1f %%" % (100.0 * count / available), need))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return errors


def check(args):
    rules = floorplan.read_regions(args.regions)
    placed = Placed(args.routed)
    shell = placed.shell()

    errors = region_errors(placed, rules)
    if args.lock:
        lock = floorplan.read_lock(args.lock)
        errors += lock_errors(shell, lock)
    if args.capacity:
        errors += usage_table(placed, args.capacity)
    if errors:
        print("shell_lock: %s fails its floorplan" % args.routed, file=sys.stderr)
        return fail(errors)
    print("shell_lock: %d shell cells%s, every placed cell in its region"
          % (len(shell), " at their locked BELs" if args.lock else ""))

    if args.self_test:
        if not args.lock:
            print("shell_lock: --self-test needs --lock", file=sys.stderr)
            return 1
        dropped = dict(lock)
        dropped.pop(sorted(dropped)[0])
        moved = dict(lock)
        key = sorted(key for key in moved if key.startswith("u_shell."))[0]
        moved[key] = (moved[key][0], "X1/Y1/SLICEA.K0", moved[key][2])
        for label, bad in (("missing cell", dropped), ("moved cell", moved)):
            if not lock_errors(shell, bad):
                print("shell_lock: self-test with a %s passed, the check is broken" % label, file=sys.stderr)
                return 1
        print("shell_lock: self-test caught a missing and a moved cell")
    return 0


def compare(args):
    if len(args.netlists) < 2:
        raise floorplan.FloorplanError("compare needs the netlists of both variants")
    netlists = []
    for path in args.netlists:
        cells = top_module(path)
        shell = {name: (cell["type"], json.dumps(cell.get("parameters", {}), sort_keys=True))
                 for name, cell in cells.items() if name.startswith("u_shell.")}
        if not shell:
            raise floorplan.FloorplanError("%s: no shell cells" % path)
        netlists.append((path, shell))
    reference_path, reference = netlists[0]
    status = 0
    for path, shell in netlists[1:]:
        errors = ["%s only in %s" % (name, reference_path) for name in sorted(set(reference) - set(shell))]
        errors += ["%s only in %s" % (name, path) for name in sorted(set(shell) - set(reference))]
        errors += ["%s differs in type or parameters" % name
                   for name in sorted(set(shell) & set(reference)) if shell[name] != reference[name]]
        if errors:
            print("shell_lock: shell of %s differs from %s" % (path, reference_path), file=sys.stderr)
            status = fail(errors)
        else:
            print("shell_lock: %d shell cells of %s match %s by name, type and parameters"
                  % (len(shell), path, reference_path))
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command_name", required=True)

    parser_write = commands.add_parser("write", help="lock file from a routed run")
    parser_write.add_argument("routed")
    parser_write.add_argument("lock")
    parser_write.add_argument("--regions", required=True)
    parser_write.add_argument("--command", required=True, help="command named in the header")
    parser_write.add_argument("--source", required=True, help="run named in the header")
    parser_write.set_defaults(run=write)

    parser_check = commands.add_parser("check", help="routed run against the regions and the lock")
    parser_check.add_argument("routed")
    parser_check.add_argument("--regions", required=True)
    parser_check.add_argument("--lock")
    parser_check.add_argument("--capacity", help="region BEL counts written by flow/pre_place.py")
    parser_check.add_argument("--self-test", action="store_true")
    parser_check.set_defaults(run=check)

    parser_compare = commands.add_parser("compare", help="shell cells of combined netlists")
    parser_compare.add_argument("netlists", nargs="+")
    parser_compare.set_defaults(run=compare)

    args = parser.parse_args()
    try:
        return args.run(args)
    except (OSError, ValueError, KeyError, floorplan.FloorplanError) as error:
        print("shell_lock: %s" % error, file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
