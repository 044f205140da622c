#!/usr/bin/env python3
# =============================================================================
# check_pins.py : pin, bank and I/O standard check of the LPF
# =============================================================================
"""Check the LPF against the top-level ports, the bank plan and the device."""

import argparse
import fnmatch
import json
import os
import re
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

# -----------------------------------------------------------------------------
# Bank plan
# -----------------------------------------------------------------------------

BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 3.3, 3: 3.3, 4: 3.3, 6: 2.5, 7: 2.5}

# first match wins: port pattern, allowed banks, required pad function
PORT_PLAN = [
    ("osc_24m",       {6},    "LLC_GPLL0T_IN"),
    ("osc_25m",       {2},    "URC_GPLL0T_IN"),
    ("fe_clk_p",      {7},    "ULC_GPLL0T_IN"),
    ("fe_clk_n",      {7},    "ULC_GPLL0C_IN"),
    ("fe_data_*",     {7},    None),
    ("fe_ref_*",      {7},    None),
    ("fe_trigger",    {7},    None),
    ("rgmii_rxc",     {0},    "PCLKT0_*"),
    ("rgmii_*",       {0},    None),
    ("phy_*",         {0},    None),
    ("ext_sync",      {0},    None),
    ("sdram_dq*",     {1},    None),
    ("sdram_*",       {2},    None),
    ("status*",       {3, 4}, None),
]

FREQUENCY_PLAN = {
    "osc_24m":   24.576,
    "osc_25m":   25.0,
    "fe_clk_p":  73.728,
    "rgmii_rxc": 125.0,
}

STANDARD_VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5}

# True LVDS drivers and input termination exist on the left and right banks
LVDS_OUTPUT_BANKS = {2, 3, 6, 7}
DIFFRESISTOR_BANKS = {2, 3, 6, 7}


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def default_database():
    roots = [os.environ.get("TRELLIS_DB", ""),
             "/usr/local/share/trellis/database",
             "/usr/share/trellis/database"]
    for root in roots:
        path = os.path.join(root, "ECP5", DEVICE, "iodb.json")
        if root and os.path.isfile(path):
            return path
    raise CheckError("Trellis iodb.json for %s not found (set TRELLIS_DB)" % DEVICE)


def read_pads(iodb_path):
    with open(iodb_path) as handle:
        iodb = json.load(handle)
    if PACKAGE not in iodb.get("packages", {}):
        raise CheckError("package %s missing from %s" % (PACKAGE, iodb_path))
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pads = {}
    for site, location in iodb["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        if key not in metadata:
            raise CheckError("site %s has no PIO metadata" % site)
        pads[site] = {
            "row": key[0],
            "col": key[1],
            "pio": key[2],
            "bank": metadata[key]["bank"],
            "function": metadata[key].get("function", ""),
        }
    return pads


PORT_LINE = re.compile(
    r"^(input|output|inout)\s+wire\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*,?$")


def read_ports(verilog_path, top):
    """Return {port bit name: direction} from the ANSI header of the top."""
    with open(verilog_path) as handle:
        text = handle.read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        raise CheckError("module %s not found in %s" % (top, verilog_path))
    header = text[start.end():]
    list_start = re.search(r"\)\s*\(", header) if header.lstrip().startswith("#") else \
        re.search(r"\(", header)
    if not list_start:
        raise CheckError("port list of %s not found" % top)
    body = header[list_start.end():]
    list_end = body.find(");")
    if list_end < 0:
        raise CheckError("end of the port list of %s not found" % top)
    ports = {}
    for number, raw in enumerate(body[:list_end].splitlines(), 1):
        line = raw.split("//")[0].strip()
        if not line:
            continue
        match = PORT_LINE.match(line)
        if not match:
            raise CheckError("unparsed port line in %s: %r" % (verilog_path, raw.strip()))
        direction, msb, lsb, name = match.groups()
        if msb is None:
            ports[name] = direction
        else:
            high, low = int(msb), int(lsb)
            for index in range(min(high, low), max(high, low) + 1):
                ports["%s[%d]" % (name, index)] = direction
    if not ports:
        raise CheckError("no ports found for %s" % top)
    return ports


def read_lpf(lpf_path):
    with open(lpf_path) as handle:
        lines = handle.readlines()
    text = "".join(line.split("#")[0] for line in lines)
    statements = [s.strip() for s in text.split(";")]
    constraints = {"sites": {}, "iobuf": {}, "frequency": {}, "vccio": {}}
    for statement in statements:
        if not statement:
            continue
        words = statement.split()
        if words[:2] == ["LOCATE", "COMP"] and len(words) == 5 and words[3] == "SITE":
            port, site = words[2].strip('"'), words[4].strip('"')
            if port in constraints["sites"]:
                raise CheckError("port %s located twice" % port)
            constraints["sites"][port] = site
        elif words[:2] == ["IOBUF", "PORT"] and len(words) >= 4:
            port = words[2].strip('"')
            if port in constraints["iobuf"]:
                raise CheckError("port %s has two IOBUF statements" % port)
            attributes = {}
            for item in words[3:]:
                if "=" not in item:
                    raise CheckError("unparsed IOBUF attribute %r" % item)
                key, value = item.split("=", 1)
                attributes[key] = value
            constraints["iobuf"][port] = attributes
        elif words[:2] == ["FREQUENCY", "PORT"] and len(words) == 5 and words[4] == "MHz":
            constraints["frequency"][words[2].strip('"')] = float(words[3])
        elif words[0] == "BANK" and len(words) == 5 and words[2] == "VCCIO" and words[4] == "V":
            constraints["vccio"][int(words[1])] = float(words[3])
        else:
            raise CheckError("unparsed LPF statement: %r" % statement)
    return constraints


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def plan_for(port):
    base = port.split("[")[0]
    for pattern, banks, function in PORT_PLAN:
        if fnmatch.fnmatchcase(base, pattern):
            return banks, function
    return None, None


def pair_of(port):
    match = re.match(r"^(.*)_([pn])(\[\d+\])?$", port)
    if not match:
        return None
    return match.group(1) + (match.group(3) or ""), match.group(2)


def check(ports, constraints, pads):
    errors = []
    sites = constraints["sites"]
    iobuf = constraints["iobuf"]

    for bank, vccio in constraints["vccio"].items():
        if BANK_VCCIO.get(bank) != vccio:
            errors.append("bank %d declared at %.1f V, plan says %s V" % (bank, vccio, BANK_VCCIO.get(bank)))

    for port in sorted(set(sites) | set(iobuf)):
        if port not in ports:
            errors.append("constraint for %s, which is no port of the top level" % port)

    used = {}
    pairs = {}
    for port in sorted(ports):
        direction = ports[port]
        site = sites.get(port)
        attributes = iobuf.get(port)
        if site is None:
            errors.append("%s has no site" % port)
            continue
        if attributes is None or "IO_TYPE" not in attributes:
            errors.append("%s has no I/O standard" % port)
            continue
        if site in used:
            errors.append("site %s used by %s and %s" % (site, used[site], port))
        used[site] = port
        pad = pads.get(site)
        if pad is None:
            errors.append("%s: site %s is not a pad of %s" % (port, site, PACKAGE))
            continue

        banks, function = plan_for(port)
        if banks is None:
            errors.append("%s is missing from the bank plan" % port)
        elif pad["bank"] not in banks:
            errors.append("%s on %s in bank %d, plan says bank %s" %
                          (port, site, pad["bank"], "/".join(str(b) for b in sorted(banks))))
        if function and not fnmatch.fnmatchcase(pad["function"], function):
            errors.append("%s on %s (function %r), needs a %s pad" % (port, site, pad["function"], function))

        vccio = constraints["vccio"].get(pad["bank"], BANK_VCCIO.get(pad["bank"]))
        standard = attributes["IO_TYPE"]
        if standard == "LVDS":
            pair = pair_of(port)
            if pair is None:
                errors.append("%s is LVDS but not named as one leg of a pair" % port)
            else:
                pairs.setdefault(pair[0], {})[pair[1]] = (port, pad)
            if direction != "input" and (pad["bank"] not in LVDS_OUTPUT_BANKS or vccio != 2.5):
                errors.append("%s: LVDS output needs a 2.5 V left or right bank" % port)
        elif standard in STANDARD_VCCIO:
            if STANDARD_VCCIO[standard] != vccio:
                errors.append("%s: %s in bank %d at %s V" % (port, standard, pad["bank"], vccio))
        else:
            errors.append("%s: unknown I/O standard %s" % (port, standard))
        if "DIFFRESISTOR" in attributes and (standard != "LVDS" or pad["bank"] not in DIFFRESISTOR_BANKS):
            errors.append("%s: DIFFRESISTOR needs an LVDS input on a left or right bank" % port)

    for name, legs in sorted(pairs.items()):
        if set(legs) != {"p", "n"}:
            errors.append("pair %s has only its %s leg" % (name, "".join(legs)))
            continue
        (p_port, p_pad), (n_port, n_pad) = legs["p"], legs["n"]
        if (p_pad["row"], p_pad["col"]) != (n_pad["row"], n_pad["col"]) or \
                (p_pad["pio"], n_pad["pio"]) != ("A", "B"):
            errors.append("%s and %s are not the A and B pads of one PIO pair" % (p_port, n_port))
        if iobuf[p_port] != iobuf[n_port]:
            errors.append("%s and %s have different attributes" % (p_port, n_port))
        if ports[p_port] != ports[n_port]:
            errors.append("%s and %s differ in direction" % (p_port, n_port))

    for port, frequency in sorted(FREQUENCY_PLAN.items()):
        declared = constraints["frequency"].get(port)
        if declared is None:
            errors.append("%s has no FREQUENCY constraint" % port)
        elif abs(declared - frequency) > 1e-6:
            errors.append("%s constrained to %g MHz, plan says %g MHz" % (port, declared, frequency))
    for port in constraints["frequency"]:
        if port not in ports:
            errors.append("FREQUENCY on %s, which is no port of the top level" % port)

    return errors


# -----------------------------------------------------------------------------
# Pin table
# -----------------------------------------------------------------------------

def port_sort_key(port):
    match = re.match(r"^(.*?)(_[pn])?(?:\[(\d+)\])?$", port)
    return match.group(1), int(match.group(3) or 0), match.group(2) == "_n"


def pin_table(ports, constraints, pads):
    order = []
    for pattern, _, _ in PORT_PLAN:
        group = sorted((p for p in ports if p not in order and
                        fnmatch.fnmatchcase(p.split("[")[0], pattern)), key=port_sort_key)
        order.extend(group)
    rows = [("Port", "Site", "Bank", "VCCIO", "Standard", "Direction", "Pad function")]
    for port in order:
        site = constraints["sites"][port]
        pad = pads[site]
        rows.append((port, site, str(pad["bank"]),
                     "%.1f V" % constraints["vccio"].get(pad["bank"], BANK_VCCIO[pad["bank"]]),
                     constraints["iobuf"][port]["IO_TYPE"], ports[port], pad["function"] or "-"))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


TABLE_BEGIN = ".. begin pin table, generated by tools/check_pins.py --table"
TABLE_END = ".. end pin table"


def check_document(path, table):
    with open(path) as handle:
        text = handle.read()
    if TABLE_BEGIN not in text or TABLE_END not in text:
        raise CheckError("%s has no generated pin table markers" % path)
    inside = text.split(TABLE_BEGIN, 1)[1].split(TABLE_END, 1)[0].strip("\n") + "\n"
    if inside != table:
        return ["pin table in %s differs from the LPF (regenerate with --table)" % path]
    return []


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

def self_test(ports, constraints, pads):
    """Each planted fault must be reported."""
    def mutated(change):
        copy = {key: dict(value) for key, value in constraints.items()}
        change(copy)
        return copy

    def swap_pair(c):
        c["sites"]["fe_data_p[0]"], c["sites"]["fe_data_n[0]"] = \
            c["sites"]["fe_data_n[0]"], c["sites"]["fe_data_p[0]"]

    faults = {
        "site in the wrong bank": lambda c: c["sites"].__setitem__("sdram_a[0]", "B13"),
        "site used twice": lambda c: c["sites"].__setitem__("status[1]", c["sites"]["status[0]"]),
        "pair legs swapped": swap_pair,
        "missing standard": lambda c: c["iobuf"].pop("ext_sync"),
        "missing site": lambda c: c["sites"].pop("rgmii_txd[2]"),
        "3.3 V standard in bank 7": lambda c: c["iobuf"].__setitem__("fe_trigger", {"IO_TYPE": "LVCMOS33"}),
        "oscillator off its PLL pad": lambda c: c["sites"].__setitem__("osc_25m", "C26"),
        "missing clock frequency": lambda c: c["frequency"].pop("rgmii_rxc"),
        "bank supply changed": lambda c: c["vccio"].__setitem__(7, 3.3),
    }
    missed = []
    for name, change in faults.items():
        if not check(ports, mutated(change), pads):
            missed.append(name)
    return missed, len(faults)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lpf", default="constraints/parmacety.lpf")
    parser.add_argument("--top-file", default="rtl/top/parmacety_top.v")
    parser.add_argument("--top", default="parmacety_top")
    parser.add_argument("--iodb", default=None)
    parser.add_argument("--table", action="store_true", help="print the pin table in RST")
    parser.add_argument("--document", help="check the generated pin table in this RST file")
    parser.add_argument("--self-test", action="store_true", help="plant faults and expect each caught")
    args = parser.parse_args()

    try:
        pads = read_pads(args.iodb or default_database())
        ports = read_ports(args.top_file, args.top)
        constraints = read_lpf(args.lpf)
        errors = check(ports, constraints, pads)
        if not errors and args.table:
            sys.stdout.write(pin_table(ports, constraints, pads))
            return 0
        if not errors and args.document:
            errors = check_document(args.document, pin_table(ports, constraints, pads))
        if not errors and args.self_test:
            missed, total = self_test(ports, constraints, pads)
            if missed:
                errors = ["planted fault not caught: %s" % name for name in missed]
            else:
                print("check_pins: all %d planted faults caught" % total)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print("check_pins: error: %s" % error, file=sys.stderr)
        return 1

    for error in errors:
        print("check_pins: %s" % error, file=sys.stderr)
    if errors:
        print("check_pins: FAIL, %d problem(s)" % len(errors), file=sys.stderr)
        return 1
    banks = sorted({pads[constraints["sites"][p]]["bank"] for p in ports})
    print("check_pins: PASS, %d port bits on %d sites in banks %s" %
          (len(ports), len(ports), ", ".join(str(b) for b in banks)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
