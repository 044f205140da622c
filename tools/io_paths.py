#!/usr/bin/env python3
# =============================================================================
# io_paths.py : routed pin paths of every external interface
# =============================================================================
"""Worst routed delay and slack of the pin paths of each external interface."""

import argparse
import copy
import json
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from crossings import (TOLERANCE_NS, CrossingError, Netlist, TimingGraph,  # noqa: E402
                       domain_name, longest_from, read_log_crossings, read_periods, read_sdf)

sys.setrecursionlimit(100000)

# -----------------------------------------------------------------------------
# Interfaces
# -----------------------------------------------------------------------------
# Every pin of the LPF belongs to exactly one interface. Each pin lists the
# directions that must have a routed path. A complement pin of a differential
# pair is carried by its true pin and needs none.

OUT, ENABLE, IN, CLOCK, CONSTANT = "out", "enable", "in", "clock", "constant"

INTERFACES = [
    ("link", "Front-end link capture", [
        (r"fe_data_p\[\d\]", (IN,)),
        (r"fe_clk_p", (CLOCK,)),
        (r"fe_(data|clk)_n(\[\d\])?", ()),
    ]),
    ("reference", "Sample reference", [
        (r"fe_ref_p", (CONSTANT,)),
        (r"fe_ref_n", ()),
    ]),
    ("trigger", "Trigger output", [(r"fe_trigger", (OUT,))]),
    ("sync", "External sync input", [(r"ext_sync", (IN,))]),
    ("rgmii_tx", "RGMII transmit", [
        (r"rgmii_(txd\[\d\]|tx_ctl)", (OUT,)),
        (r"rgmii_txc", (CONSTANT,)),
    ]),
    ("rgmii_rx", "RGMII receive", [
        (r"rgmii_(rxd\[\d\]|rx_ctl)", (IN,)),
        (r"rgmii_rxc", (CLOCK,)),
    ]),
    ("mdio", "PHY management", [
        (r"phy_mdc", (OUT,)),
        (r"phy_mdio", (OUT, ENABLE, IN)),
    ]),
    ("sdram", "SDRAM", [
        (r"sdram_dq\[\d+\]", (OUT, ENABLE, IN)),
        (r"sdram_(a\[\d+\]|ba\[\d\]|dqm\[\d\]|ras_n|cas_n|we_n|cke)", (OUT,)),
        (r"sdram_cs_n", (CONSTANT,)),
        (r"sdram_clk", (CONSTANT,)),
    ]),
    ("board", "PHY reset and status outputs", [
        (r"phy_reset_n|status\[\d\]", (OUT,)),
    ]),
    ("oscillators", "Oscillator inputs", [(r"osc_(24m|25m)", (CLOCK,))]),
]

# I/O logic ports by direction. The output and tristate registers of a pin
# and its input DDR cell or register share one IOLOGIC site.
IOLOGIC = ("IOLOGIC", "SIOLOGIC")
OUTPUT_PORTS = re.compile(r"^TXDATA\d$")
ENABLE_PORTS = re.compile(r"^TSDATA\d$")
INPUT_PORTS = re.compile(r"^(RXDATA\d|INFF)$")
CLOCK_SINKS = ("EHXPLLL", "DCCA", "DCSC", "ECLKSYNCB", "CLKDIVF")


class PathError(Exception):
    pass


# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

def read_lpf_sites(path):
    """Site of every pin that the LPF locates."""
    sites = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if not line.upper().startswith("LOCATE"):
                continue
            match = re.match(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$', line)
            if not match:
                raise PathError("%s: LOCATE line not understood: %s" % (path, line))
            sites[match.group(1)] = match.group(2)
    if not sites:
        raise PathError("%s locates no pin" % path)
    return sites


def pad_cells(netlist):
    """I/O cell of every site, because a bidirectional pad keeps the name of
    its instance and not that of its pin."""
    cells = {}
    for name, cell in netlist.cells.items():
        if cell["type"] == "TRELLIS_IO":
            site = cell.get("attributes", {}).get("LOC")
            if site is None:
                raise PathError("I/O cell %s has no site" % name)
            cells[site] = name
    return cells


def interface_of(pin):
    """(interface key, required directions) of a pin, from the table."""
    found = []
    for key, _, rules in INTERFACES:
        for pattern, directions in rules:
            if re.fullmatch(pattern, pin):
                found.append((key, directions))
    if len(found) != 1:
        raise PathError("pin %s matches %d interfaces" % (pin, len(found)))
    return found[0]


# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

def slack(delay, period):
    return None if period is None else period - delay


def pin_paths(netlist, graph, periods, pin, name):
    """Routed paths of one pin, as (direction, path, delay, clock, slack, cell)."""
    if name is None:
        return []
    rows = []
    forward_memo, arrival_memo = graph.io_memo

    # Pad to the fabric
    pad_out = netlist.net_of.get((name, "O"))
    sinks = netlist.sinks.get(pad_out, []) if pad_out is not None else []
    fabric = True
    for sink in sinks:
        kind = netlist.cells[sink[0]]["type"]
        delay = graph.interconnect.get(((name, "O"), sink))
        if delay is None and sink not in graph.clock_pins:
            raise PathError("pin %s: no routed delay to %s.%s" % (pin, sink[0], sink[1]))
        if kind in CLOCK_SINKS or sink in graph.clock_pins:
            fabric = False
            rows.append((CLOCK, "pad to %s.%s" % (kind, sink[1]), delay, None, None, sink[0]))
        elif kind in IOLOGIC:
            fabric = False
            rows.append((IN, "pad to input cell", delay, None, None, sink[0]))
            for port in sorted(netlist.cells[sink[0]].get("connections", {})):
                node = (sink[0], port)
                if not INPUT_PORTS.match(port) or node not in graph.launch:
                    continue
                worst = longest_from(graph, node, forward_memo)
                if worst is not None:
                    clock = graph.launch[node][0]
                    rows.append((IN, "input cell to first register", worst[0], domain_name(clock),
                                 slack(worst[0], periods.get(clock)), worst[1][0]))
    if sinks and fabric and (name, "O") in graph.launch:
        worst = longest_from(graph, (name, "O"), forward_memo)
        if worst is not None:
            clock = graph.endpoint[worst[1]][0]
            rows.append((IN, "pad to first register", worst[0], domain_name(clock),
                         slack(worst[0], periods.get(clock)), worst[1][0]))

    # Fabric to the pad, data and enable
    for ports, direction, pattern in ((("IOLDO", "I"), OUT, OUTPUT_PORTS), (("IOLTO", "T"), ENABLE, ENABLE_PORTS)):
        port = next((port for port in ports if (name, port) in netlist.net_of), None)
        driver = netlist.driver.get(netlist.net_of[(name, port)]) if port else None
        if driver is None:
            continue
        cell = driver[0]
        if netlist.cells[cell]["type"] in IOLOGIC:
            found = False
            for end_port in sorted(netlist.cells[cell].get("connections", {})):
                node = (cell, end_port)
                if not pattern.match(end_port) or node not in graph.endpoint:
                    continue
                arrival = graph.worst_arrival(node, arrival_memo)
                if arrival is None:
                    continue
                found = True
                clock = graph.endpoint[node][0]
                total = arrival[0] + graph.endpoint[node][1]
                rows.append((direction, "register to %s cell" % ("output" if direction == OUT else "enable"),
                             total, domain_name(clock), slack(total, periods.get(clock)), cell))
            if not found and direction == OUT:
                clock = graph.clock_pins.get((cell, "CLK"))
                if clock is not None:
                    rows.append((CONSTANT, "output cell, constant data", None, domain_name(clock), None, cell))
            continue
        arrival = graph.worst_arrival((name, port), arrival_memo)
        if arrival is None:
            continue
        clock = arrival[2]
        rows.append((direction, "register to %s" % ("pad" if direction == OUT else "enable pin"), arrival[0],
                     domain_name(clock), slack(arrival[0], periods.get(clock)), cell))
    return rows


def analyse(netlist, sdf, periods, sites):
    interconnect, arcs, checks = sdf
    graph = TimingGraph(netlist, interconnect, arcs, checks)
    graph.backward = graph.fanin()
    graph.io_memo = ({}, {})
    clocks = {domain_name(net): period for net, period in periods.items()}
    result = {"pins": {}, "faults": [], "clocks": clocks}
    cells = pad_cells(netlist)
    for pin, site in sites.items():
        key, directions = interface_of(pin)
        rows = pin_paths(netlist, graph, periods, pin, cells.get(site))
        result["pins"][pin] = {"interface": key, "rows": rows}
        seen = {row[0] for row in rows}
        for direction in directions:
            if direction not in seen:
                result["faults"].append("%s: %s has no %s path" % (key, pin, direction))
        for row in rows:
            if row[0] in (OUT, ENABLE, IN) and row[3] is not None and row[4] is None:
                result["faults"].append("%s: %s %s in %s, a clock without a constraint"
                                        % (key, pin, row[1], row[3]))
            if row[4] is not None and row[4] < 0:
                result["faults"].append("%s: %s %s misses by %.3f ns" % (key, pin, row[1], -row[4]))
    return result


# -----------------------------------------------------------------------------
# nextpnr log cross-check
# -----------------------------------------------------------------------------
# nextpnr reports the worst path between each clock and the pins without an
# I/O register. Those must agree with the worst register-to-pad and
# pad-to-register paths found here, and each must appear in both.

UNREGISTERED = {"register to pad": "<async>", "register to enable pin": "<async>",
                "pad to first register": "from"}


def log_faults(result, blocks):
    faults = []
    found = {}
    for entry in result["pins"].values():
        for direction, path, delay, clock, _, _ in entry["rows"]:
            if path in UNREGISTERED:
                pair = (clock, "<async>") if UNREGISTERED[path] == "<async>" else ("<async>", clock)
                found[pair] = max(found.get(pair, 0.0), delay)
    matched = 0
    for block in blocks:
        pair = tuple(clock if clock == "<async>" else domain_name(re.sub(r"^(posedge|negedge) ", "", clock))
                     for clock in block["pair"])
        if "<async>" not in pair or pair[0] == pair[1]:
            continue
        if pair not in found:
            faults.append("log path %s -> %s (%.2f ns) has no pin path here" % (pair[0], pair[1], block["total"]))
            continue
        delay = found.pop(pair)
        if abs(delay - block["total"]) > TOLERANCE_NS:
            faults.append("log path %s -> %s is %.2f ns, the pin paths give %.2f ns"
                          % (pair[0], pair[1], block["total"], delay))
            continue
        matched += 1
    for pair, delay in sorted(found.items()):
        faults.append("pin path %s -> %s (%.3f ns) is not in the log" % (pair[0], pair[1], delay))
    return faults, matched


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

def self_test(netlist, sdf, periods, sites, blocks):
    """Plant faults in copies of the inputs and return those not caught."""
    missed = []
    clean = set(analyse(netlist, sdf, periods, sites)["faults"])

    # an output cell whose data input loses its driver
    planted = copy.copy(netlist)
    planted.driver = dict(netlist.driver)
    cells = pad_cells(netlist)
    target = cells[sites["rgmii_txd[0]"]]
    iologic = netlist.driver[netlist.net_of[(target, "IOLDO")]][0]
    del planted.driver[netlist.net_of[(iologic, "TXDATA0")]]
    del planted.driver[netlist.net_of[(iologic, "TXDATA1")]]
    if not set(analyse(planted, sdf, periods, sites)["faults"]) - clean:
        missed.append("rgmii_txd[0] without data")

    # a pin that belongs to no interface
    try:
        analyse(netlist, sdf, periods, dict(sites, spare_pin="A1"))
        missed.append("a pin outside every interface")
    except PathError:
        pass

    # a log path that disagrees with the routed delays
    changed = [dict(block, total=block["total"] + 0.5) if "<async>" in block["pair"] else block
               for block in blocks]
    if not log_faults(analyse(netlist, sdf, periods, sites), changed)[0]:
        missed.append("a log pin path 0.5 ns longer")

    # a report without its clock section
    with tempfile.NamedTemporaryFile("w", suffix=".json") as handle:
        json.dump({"utilization": {}}, handle)
        handle.flush()
        try:
            read_periods(handle.name)
            missed.append("a report without clocks")
        except CrossingError:
            pass
    return 4, missed


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    return "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
                     for row in rows)


def ns(value):
    return "-" if value is None else "%.3f ns" % value


def worst_rows(result):
    """Worst delay and slack of each interface and path, over its pins."""
    worst = {}
    for pin, entry in result["pins"].items():
        for direction, path, delay, clock, margin, _ in entry["rows"]:
            key = (entry["interface"], path)
            item = worst.setdefault(key, {"pins": set(), "delay": None, "pin": None, "clock": set(),
                                          "slack": None, "slack_pin": None})
            item["pins"].add(pin)
            if clock:
                item["clock"].add(clock)
            if item["pin"] is None or (delay is not None and (item["delay"] is None or delay > item["delay"])):
                item["delay"], item["pin"] = delay, pin
            if margin is not None and (item["slack"] is None or margin < item["slack"]):
                item["slack"], item["slack_pin"] = margin, pin
    order = [key for key, _, _ in INTERFACES]
    return sorted(worst.items(), key=lambda entry: (order.index(entry[0][0]), entry[0][1]))


def report(result, run):
    names = {key: name for key, name, _ in INTERFACES}
    print("Run: %s" % run)
    print("Clock periods: " + ", ".join("%s %.3f ns" % item for item in sorted(result["clocks"].items())))
    print()
    rows = [("Interface", "Path", "Pins", "Worst pin", "Delay", "Clock", "Slack")]
    for (key, path), item in worst_rows(result):
        rows.append((names[key], path, str(len(item["pins"])), item["pin"], ns(item["delay"]),
                     ", ".join(sorted(item["clock"])) or "-", ns(item["slack"])))
    print(table(rows))
    print()
    rows = [("Pin", "Interface", "Path", "Delay", "Clock", "Slack", "Cell")]
    for pin in sorted(result["pins"]):
        entry = result["pins"][pin]
        if not entry["rows"]:
            rows.append((pin, entry["interface"], "no path", "-", "-", "-", "-"))
        for _, path, delay, clock, margin, cell in entry["rows"]:
            rows.append((pin, entry["interface"], path, ns(delay), clock or "-", ns(margin), cell))
    print(table(rows))
    print()


def summary(files):
    """Worst delay and slack of each interface and path over several runs."""
    names = {key: name for key, name, _ in INTERFACES}
    runs = []
    for path in files:
        with open(path) as handle:
            runs.append(json.load(handle))
    keys = []
    for run in runs:
        for item in run["worst"]:
            key = (item["interface"], item["path"])
            if key not in keys:
                keys.append(key)
    order = [key for key, _, _ in INTERFACES]
    keys += [(key, "no path") for key in order if key not in {key for key, _ in keys}]
    keys.sort(key=lambda key: (order.index(key[0]), key[1]))
    rows = [("Interface", "Path", "Run", "Worst pin", "Delay", "Slack")]
    faults = 0
    for key in keys:
        for run in runs:
            match = [item for item in run["worst"] if (item["interface"], item["path"]) == key]
            if not match:
                rows.append((names[key[0]], key[1], run["label"], "no path", "-", "-"))
                continue
            item = match[0]
            rows.append((names[key[0]], key[1], run["label"], item["pin"], ns(item["delay"]), ns(item["slack"])))
    print(table(rows))
    for run in runs:
        faults += len(run["faults"])
        for fault in run["faults"]:
            print("io-paths: FAIL: %s: %s" % (run["label"], fault))
    print("io-paths: %s, %d runs, %d faults" % ("PASS" if not faults else "FAIL", len(runs), faults))
    return 0 if not faults else 1


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", help="routed netlist written by nextpnr --write")
    parser.add_argument("--sdf", help="SDF written by nextpnr for the same netlist")
    parser.add_argument("--report", help="nextpnr JSON report, for the clock constraints")
    parser.add_argument("--log", help="nextpnr log, whose paths to and from the pins must agree")
    parser.add_argument("--lpf", help="constraints that locate every pin")
    parser.add_argument("--label", help="name of the run in the summary")
    parser.add_argument("--json", help="also write the worst paths of this run here")
    parser.add_argument("--self-test", action="store_true", help="plant four faults and require each caught")
    parser.add_argument("--summary", nargs="+", metavar="JSON", help="tabulate the worst paths of several runs")
    args = parser.parse_args()

    if args.summary:
        try:
            return summary(args.summary)
        except (OSError, ValueError, KeyError) as error:
            print("io-paths: FAIL, %s" % error)
            return 1

    label = args.label or os.path.dirname(args.routed or "")
    try:
        for option in ("routed", "sdf", "report", "log", "lpf"):
            if getattr(args, option) is None:
                raise PathError("--%s is required" % option)
        sites = read_lpf_sites(args.lpf)
        with open(args.routed) as handle:
            netlist = Netlist(json.load(handle))
        with open(args.sdf) as handle:
            sdf = read_sdf(handle)
        periods = read_periods(args.report)
        with open(args.log) as handle:
            blocks = read_log_crossings(handle)
        if not blocks:
            raise PathError("%s has no cross-domain path report" % args.log)
        result = analyse(netlist, sdf, periods, sites)
        faults, matched = log_faults(result, blocks)
        result["faults"].extend(faults)
        report(result, label)
        print("Log cross-check: %d pin paths of the log found with the same delay" % matched)
        if args.self_test:
            count, missed = self_test(netlist, sdf, periods, sites, blocks)
            result["faults"].extend("self-test: planted fault not caught: %s" % item for item in missed)
            print("Self-test: %d of %d planted faults caught" % (count - len(missed), count))
    except (PathError, CrossingError, OSError, ValueError, KeyError) as error:
        print("io-paths: FAIL, %s" % error)
        if args.json:
            with open(args.json, "w") as handle:
                json.dump({"label": label, "worst": [], "faults": [str(error)]}, handle, indent=1)
        return 1

    for fault in result["faults"]:
        print("io-paths: FAIL: %s" % fault)
    pins = sum(1 for entry in result["pins"].values() if entry["rows"])
    print("io-paths: %s, %d interfaces, %d of %d pins with a path, %d faults"
          % ("PASS" if not result["faults"] else "FAIL", len(INTERFACES), pins, len(result["pins"]),
             len(result["faults"])))
    if args.json:
        worst = [{"interface": key, "path": path, "pin": item["pin"], "delay": item["delay"],
                  "slack": item["slack"], "clock": sorted(item["clock"])}
                 for (key, path), item in worst_rows(result)]
        with open(args.json, "w") as handle:
            json.dump({"label": label, "worst": worst, "faults": result["faults"]}, handle, indent=1)
    return 0 if not result["faults"] else 1


if __name__ == "__main__":
    sys.exit(main())
