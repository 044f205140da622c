#!/usr/bin/env python3
# =============================================================================
# pack_check.py : SDRAM I/O registers in IOLOGIC after place and route
# =============================================================================

import argparse
import copy
import json
import re
import sys

# pin name and the register type of its output register
OUTPUTS = ([("sdram_a[%d]" % bit, "RESET") for bit in range(13)] +
           [("sdram_ba[%d]" % bit, "RESET") for bit in range(2)] +
           [("sdram_dqm[%d]" % bit, "SET") for bit in range(4)] +
           [("sdram_cs_n", "SET"), ("sdram_ras_n", "SET"), ("sdram_cas_n", "SET"),
            ("sdram_we_n", "SET"), ("sdram_cke", "RESET")])
DATA_BITS = 32


def iologic_cells(routed):
    modules = list(routed["modules"].values())
    if len(modules) != 1:
        raise ValueError("expected one module in the routed netlist")
    return {name: cell for name, cell in modules[0]["cells"].items()
            if cell["type"] in ("IOLOGIC", "SIOLOGIC")}


def check(cells):
    errors = []
    for pin, regset in OUTPUTS:
        cell = cells.get(pin + "$tr_io$IOL")
        if cell is None:
            errors.append("%s: no IOLOGIC" % pin)
            continue
        params = cell["parameters"]
        if params.get("OUTREG.OUTREGMODE") != "FF":
            errors.append("%s: no output register" % pin)
        elif params.get("OUTREG.REGSET") != regset:
            errors.append("%s: output register not of the %s type" % (pin, regset))

    data = {}
    for name, cell in cells.items():
        match = re.fullmatch(r"u_pins\.g_data\[(\d+)\]\.u_buffer\$IOL", name)
        if match:
            data[int(match.group(1))] = cell["parameters"]
    for bit in range(DATA_BITS):
        params = data.get(bit)
        if params is None:
            errors.append("sdram_dq[%d]: no IOLOGIC" % bit)
            continue
        if params.get("OUTREG.OUTREGMODE") != "FF":
            errors.append("sdram_dq[%d]: no output register" % bit)
        if params.get("FF.INREGMODE") != "FF":
            errors.append("sdram_dq[%d]: no input register" % bit)
        if params.get("TSREG.OUTREGMODE") != "FF" or params.get("TSREG.REGSET") != "SET":
            errors.append("sdram_dq[%d]: no tristate register of the set type" % bit)
    return errors


def self_test(cells):
    # Each damaged copy must be rejected: a DQ pin without its tristate
    # register, a command strobe of the reset type, and a missing address pin.
    damaged = []
    one = copy.deepcopy(cells)
    one["u_pins.g_data[5].u_buffer$IOL"]["parameters"].pop("TSREG.OUTREGMODE", None)
    damaged.append(("tristate register", one))
    two = copy.deepcopy(cells)
    two["sdram_we_n$tr_io$IOL"]["parameters"]["OUTREG.REGSET"] = "RESET"
    damaged.append(("register type", two))
    three = copy.deepcopy(cells)
    del three["sdram_a[7]$tr_io$IOL"]
    damaged.append(("missing pin", three))
    failed = 0
    for label, cells_damaged in damaged:
        if check(cells_damaged):
            print("self-test: damaged %s rejected" % label)
        else:
            print("self-test: FAIL, damaged %s accepted" % label)
            failed += 1
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    with open(args.routed) as source:
        cells = iologic_cells(json.load(source))
    errors = check(cells)
    for error in errors:
        print("pack: " + error)
    if args.self_test and self_test(cells):
        sys.exit(1)
    if errors:
        sys.exit(1)
    print("pack: %d SDRAM pins with their registers in IOLOGIC" % (len(OUTPUTS) + DATA_BITS))


if __name__ == "__main__":
    main()
