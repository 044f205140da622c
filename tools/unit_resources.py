#!/usr/bin/env python3
# =============================================================================
# unit_resources.py : synthesized resources per unit against estimates
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

# Units of the requirements' resource table (256 beams), the modules that
# make each of them, and their estimates as LUT4, EBR and MULT18. The
# multiply-accumulate units scale with the number of units, BEAMS / 8.
UNITS = (
    ("Front-end link receiver, deskew, framing, loss detection",
     ("link_rx",), (1800, 4, 0), False),
    ("Element demodulation, decimating filter, trims",
     ("conditioning",), (4200, 14, 12), False),
    ("Weight store and range-zone sequencer",
     ("weight_store",), (1200, 16, 0), False),
    ("Multiply-accumulate units with snapshot buffers",
     ("beam_array",), (28800, 32, 96), True),
    ("Magnitude, gain, beam reorder",
     ("detection",), (2500, 6, 1), False),
    ("Gigabit Ethernet, UDP, output buffer, register access",
     ("beam_output", "eth_receive", "register_access", "phy_management"), (5000, 34, 0), False),
    ("SDRAM controller, capture and replay",
     ("sdram_store",), (3800, 8, 0), False),
    ("Ping timing, trigger, register file, clock and reset",
     ("ping_timing", "register_file", "clock_reset"), (2500, 2, 0), False),
)

# Packed logic cells per mapped cell, as nextpnr counts TRELLIS_COMB
COMB_PER_CELL = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 2}


class ToolError(Exception):
    pass


def module_name(name):
    """Module of a (possibly parameterized) Yosys module name."""
    name = name.lstrip("\\")
    match = re.match(r"\$paramod(?:\$[0-9a-f]+)?\\([A-Za-z_][A-Za-z0-9_]*)", name)
    return match.group(1) if match else name


def synthesize(beams, files, directory):
    os.makedirs(directory, exist_ok=True)
    stat_path = os.path.join(directory, "stat.json")
    if os.path.exists(stat_path):
        os.remove(stat_path)
    script = ("read_verilog -sv %s; chparam -set BEAMS %d parmacety_top; "
              "synth_ecp5 -top parmacety_top -nowidelut -noflatten; "
              "tee -q -o %s stat -json" % (" ".join(files), beams, stat_path))
    log_path = os.path.join(directory, "synth.log")
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-p", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise ToolError("yosys failed (%s):\n%s" % (log_path, result.stdout[-2000:]))
    return load_stat(stat_path)


def load_stat(path):
    if not os.path.isfile(path):
        raise ToolError("%s: missing" % path)
    try:
        # tee also copies the command echo, so the JSON starts at its brace
        text = open(path).read()
        data = json.loads(text[text.index("{"):])
    except (ValueError, json.JSONDecodeError) as error:
        raise ToolError("%s: not the JSON of stat: %s" % (path, error))
    modules = data.get("modules")
    if not modules:
        raise ToolError("%s: no modules section" % path)
    return modules


def instance_totals(modules, top="parmacety_top"):
    """Resources of every instance below top, keyed by module, summed.

    Returns {module: [instances, comb, ebr, mult]} and the total of top.
    """
    names = {module_name(name): name for name in modules}
    if top not in names:
        raise ToolError("top module %s not in the statistics" % top)
    totals = {}

    def walk(name, depth):
        if depth > 32:
            raise ToolError("hierarchy deeper than 32 levels at %s" % name)
        cells = modules[name].get("num_cells_by_type")
        if cells is None:
            raise ToolError("module %s has no num_cells_by_type" % name)
        comb = ebr = mult = 0
        for cell, count in cells.items():
            # plain module names appear without their escape in the counts
            if cell not in modules and "\\" + cell in modules:
                cell = "\\" + cell
            if cell in modules:
                child = walk(cell, depth + 1)
                comb += count * child[0]
                ebr += count * child[1]
                mult += count * child[2]
                entry = totals.setdefault(module_name(cell), [0, 0, 0, 0])
                entry[0] += count
                entry[1] += count * child[0]
                entry[2] += count * child[1]
                entry[3] += count * child[2]
            elif cell in COMB_PER_CELL:
                comb += count * COMB_PER_CELL[cell]
            elif cell == "DP16KD":
                ebr += count
            elif cell == "MULT18X18D":
                mult += count
        return comb, ebr, mult

    return totals, walk(names[top], 0)


def differs(measured, estimate):
    if estimate == 0:
        return measured != 0
    return abs(measured - estimate) > estimate / 2


def report(beams, totals, whole, out):
    scale = beams / 256
    rows = []
    counted = [0, 0, 0]
    for label, parts, estimate, scaled in UNITS:
        if scaled:
            estimate = tuple(int(round(value * scale)) for value in estimate)
        present = [part for part in parts if part in totals]
        if not present:
            rows.append((label, None, estimate, parts))
            continue
        figures = [sum(totals[part][k] for part in present) for k in (1, 2, 3)]
        for k in range(3):
            counted[k] += figures[k]
        rows.append((label, figures, estimate, [p for p in parts if p not in present]))

    print("Resources per unit, %d beams (Yosys, hierarchy kept; LUT4 with two per CCU2C and DPR16X4)"
          % beams, file=out)
    print("", file=out)
    print("%-56s %7s %7s %5s %5s %6s %6s  %s" % ("Unit", "LUT4", "est", "EBR", "est",
                                                "MULT18", "est", "note"), file=out)
    flagged = 0
    for label, figures, estimate, missing in rows:
        if figures is None:
            print("%-56s %7s %7d %5s %5d %6s %6d  not present (%s)"
                  % (label, "-", estimate[0], "-", estimate[1], "-", estimate[2], ", ".join(missing)),
                  file=out)
            continue
        notes = [name for name, value, limit in zip(("LUT4", "EBR", "MULT18"), figures, estimate)
                 if differs(value, limit)]
        note = "differs by more than half: %s" % ", ".join(notes) if notes else ""
        if missing:
            note = ("; " if note else "").join(filter(None, [note, "without %s" % ", ".join(missing)]))
        flagged += bool(notes)
        print("%-56s %7d %7d %5d %5d %6d %6d  %s"
              % (label, figures[0], estimate[0], figures[1], estimate[1], figures[2], estimate[2],
                 note), file=out)
    other = [whole[k] - counted[k] for k in range(3)]
    print("%-56s %7d %7s %5d %5s %6d %6s  %s" % ("Other (top, shell and core glue, I/O cells)",
                                                 other[0], "-", other[1], "-", other[2], "-", ""),
          file=out)
    print("%-56s %7d %7s %5d %5s %6d %6s" % ("Total", whole[0], "", whole[1], "", whole[2], ""),
          file=out)
    print("", file=out)
    print("%d units differ from their estimate by more than half" % flagged, file=out)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="unit_resources.py")
    parser.add_argument("--beams", type=int, required=True, choices=(128, 256))
    parser.add_argument("--out", required=True, help="working directory for Yosys")
    parser.add_argument("--stat", help="use this stat -json file instead of synthesizing")
    parser.add_argument("files", nargs="*")
    args = parser.parse_args(argv)
    try:
        if args.stat:
            modules = load_stat(args.stat)
        else:
            if not args.files:
                raise ToolError("no RTL files given")
            missing = [name for name in args.files if not os.path.isfile(name)]
            if missing:
                raise ToolError("missing RTL files: %s" % " ".join(missing))
            modules = synthesize(args.beams, args.files, args.out)
        totals, whole = instance_totals(modules)
        report(args.beams, totals, whole, sys.stdout)
    except ToolError as error:
        print("unit_resources: FAIL %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
