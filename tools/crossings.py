#!/usr/bin/env python3
# =============================================================================
# crossings.py : clock-domain crossings and pin paths of a routed netlist
# =============================================================================
"""Check and bound the clock-domain crossings of a routed nextpnr netlist."""

import argparse
import copy
import json
import re
import sys

sys.setrecursionlimit(100000)

# -----------------------------------------------------------------------------
# Crossing rules
# -----------------------------------------------------------------------------
# Limits are in periods of the destination clock unless stated. The derivation
# of each limit is given in the timing budget document.

# Synchronizer first stages that take a Gray-coded pointer. Every bit must
# arrive within one period of the faster of the two clocks.
GRAY_POINTERS = re.compile(r"\.(wr_gray_meta|rd_gray_meta|write_gray_meta|read_gray_meta"
                           r"|readout_written_gray_meta|readout_returned_gray_meta)$")

# Data sampled in the destination domain without a synchronizer, because the
# protocol holds it stable. First match on the source register wins.
HELD_DATA = [
    (re.compile(r"\.held_data$"),         "handshake data",        2),
    (re.compile(r"\.config_held$"),       "configuration data",    2),
    (re.compile(r"\.descriptor_memory"),  "queue entry",           1),
    (re.compile(r"\.(wr_sent|rd_sent)$"), "held ring pointer",     2),
    (re.compile(r"(^|\.)reply_(slot|mac|ip|port|session|sequence|count)$"),
                                          "reply header",          2),
]

# Block RAMs written in one domain and read in another. The array is inside
# the block, so there is no routed path to bound.
DUAL_CLOCK_MEMORIES = [
    (re.compile(r"\.u_fifo\.memory\."),   "FIFO array, read after its Gray pointer"),
    (re.compile(r"\.u_(command|return)_fifo\.memory\."),
                                          "SDRAM FIFO array, read after its Gray pointer"),
    (re.compile(r"\.u_slots\."),          "packet slots, read after their queue entry"),
    (re.compile(r"\.u_(requests|answers|hostwrites)\.u_memory\."),
                                          "frame ring, read after its committed end"),
    (re.compile(r"\.u_reply_slots\."),    "reply slots, read after the reply toggle"),
    (re.compile(r"\.u_readout_slots\."),  "readout slots, read after their Gray count"),
]

# Control pins of the input delay cells. A step moves the delay line at once,
# with no relation to the capture clock, so the control must come straight
# from a register, where it cannot glitch.
DELAY_CONTROLS = {"MOVE", "DIRECTION", "LOADN"}

FF_CELL_NAME = re.compile(r"^(.*)_TRELLIS_FF_Q(?:_\d+)?$")
GENERATED_NAME = re.compile(r"\$|_LUT4_|_TRELLIS_|_CCU2|_MULT18|_DP16KD")
CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "WCK", "CLK0", "CLK1", "CLK2", "CLK3", "SCLK", "ECLK"}
DATA_PORTS = {"M", "DI"}
ASYNC_OUTPUTS = {("TRELLIS_IO", "O"), ("EHXPLLL", "LOCK")}
TOLERANCE_NS = 0.02


class CrossingError(Exception):
    pass


# -----------------------------------------------------------------------------
# SDF
# -----------------------------------------------------------------------------

SDF_TRIPLE = r"\((-?\d+):(-?\d+):(-?\d+)\)"
SDF_IOPATH = re.compile(r"^\(IOPATH (\S+) (\S+) " + SDF_TRIPLE + r" " + SDF_TRIPLE + r"\)$")
SDF_INTERCONNECT = re.compile(r"^\(INTERCONNECT (\S+) (\S+) " + SDF_TRIPLE + r" " + SDF_TRIPLE + r"\)$")
SDF_SETUPHOLD = re.compile(r"^\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \(posedge (\S+)\) "
                           + SDF_TRIPLE + r" " + SDF_TRIPLE + r"\)$")
SDF_CELLTYPE = re.compile(r'^\(CELLTYPE "([^"]+)"\)$')
SDF_INSTANCE = re.compile(r"^\(INSTANCE ?(.*)\)$")
SDF_HEADER = re.compile(r'^\((SDFVERSION|DESIGN|VENDOR|PROGRAM) "[^"]*"\)$')
SDF_OPEN = {"(DELAYFILE", "(CELL", "(DELAY", "(ABSOLUTE", "(TIMINGCHECK", ")", "(DIVIDER /)", "(TIMESCALE 1ps)"}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    match = re.match(r"^(.*[^\\])/([A-Za-z0-9_]+)$", text)
    if not match:
        raise CrossingError("SDF pin '%s' has no cell/port form" % text)
    return unescape(match.group(1)), match.group(2)


def read_sdf(lines):
    """Return interconnect, cell arc and setup check delays in ns (worst of min:typ:max)."""
    interconnect = {}
    arcs = {}
    checks = {}
    instance = None
    saw_timescale = False
    depth = 0
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line:
            continue
        depth += line.count("(") - line.count(")")
        match = SDF_INTERCONNECT.match(line)
        if match:
            source = split_pin(match.group(1))
            sink = split_pin(match.group(2))
            delay = max(int(match.group(5)), int(match.group(8))) / 1000.0
            interconnect[(source, sink)] = delay
            continue
        match = SDF_IOPATH.match(line)
        if match and instance is not None:
            delay = max(int(match.group(5)), int(match.group(8))) / 1000.0
            key = (match.group(1), match.group(2))
            cell_arcs = arcs.setdefault(instance, {})
            cell_arcs[key] = max(delay, cell_arcs.get(key, 0.0))
            continue
        match = SDF_SETUPHOLD.match(line)
        if match and instance is not None:
            setup = int(match.group(5)) / 1000.0
            cell_checks = checks.setdefault(instance, {})
            previous = cell_checks.get(match.group(1), (match.group(2), 0.0))
            cell_checks[match.group(1)] = (match.group(2), max(previous[1], setup))
            continue
        match = SDF_INSTANCE.match(line)
        if match:
            instance = unescape(match.group(1).strip())
            continue
        if SDF_CELLTYPE.match(line) or SDF_HEADER.match(line):
            continue
        if line in SDF_OPEN:
            saw_timescale = saw_timescale or line == "(TIMESCALE 1ps)"
            continue
        raise CrossingError("SDF line %d not understood: %s" % (number, line[:100]))
    if not saw_timescale or not interconnect:
        raise CrossingError("SDF has no 1 ps timescale or no interconnect delays")
    if depth != 0:
        raise CrossingError("SDF is cut off (%d open parentheses at the end)" % depth)
    return interconnect, arcs, checks


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design):
        modules = design.get("modules", {})
        if len(modules) != 1:
            raise CrossingError("routed netlist must hold exactly one module")
        top = next(iter(modules.values()))
        if "cells" not in top or "netnames" not in top:
            raise CrossingError("routed netlist has no cells or netnames")
        self.cells = top["cells"]
        self.driver = {}
        self.sinks = {}
        self.net_of = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                if not bits:
                    continue
                if len(bits) != 1:
                    raise CrossingError("cell %s port %s is not a single bit" % (name, port))
                bit = bits[0]
                if isinstance(bit, str):
                    continue
                self.net_of[(name, port)] = bit
                if directions.get(port) == "output":
                    self.driver[bit] = (name, port)
                else:
                    self.sinks.setdefault(bit, []).append((name, port))
        self.names = {}
        self.async_reg = set()
        self.async_names = set()
        for name, net in top["netnames"].items():
            marked = net.get("attributes", {}).get("async_reg") in ("true", "1", 1, "00000000000000000000000000000001")
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                bit_name = "%s[%d]" % (name, index) if len(net["bits"]) > 1 else name
                self.names.setdefault(bit, []).append(bit_name)
                if marked:
                    self.async_reg.add(bit)
                    self.async_names.add(bit_name)
        placed = sum(1 for cell in self.cells.values() if "NEXTPNR_BEL" in cell.get("attributes", {}))
        if placed != len(self.cells):
            raise CrossingError("%d of %d cells are not placed, so the netlist is not routed"
                                % (len(self.cells) - placed, len(self.cells)))

    def is_synchronizer(self, cell):
        """A flip-flop whose output net still carries the async_reg mark."""
        # A mark lost in logic mapping turns the crossing into a failure,
        # never into a pass, because a register name alone is not evidence.
        return (self.cells[cell]["type"] == "TRELLIS_FF"
                and self.net_of.get((cell, "Q")) in self.async_reg)

    def net_name(self, bit):
        names = self.names.get(bit)
        if not names:
            return "net %d" % bit
        return sorted(names, key=lambda name: (name.startswith("$"), "$" in name, len(name), name))[0]

    def register_name(self, cell, port):
        """Name of the register or memory behind a cell pin, without the bit index."""
        kind = self.cells[cell]["type"]
        if kind == "TRELLIS_FF":
            # Logic mapping can leave a register's output net with only a
            # made-up name, so the cell name is the fallback.
            bit = self.net_of.get((cell, "Q"))
            names = self.names.get(bit, [])
            marked = [name for name in names if name in self.async_names]
            plain = [name for name in names if not GENERATED_NAME.search(name)]
            if marked:
                name = min(marked, key=len)
            elif plain:
                name = min(plain, key=lambda name: (name.count("."), len(name)))
            else:
                match = FF_CELL_NAME.match(cell)
                name = match.group(1) if match else cell
            return re.sub(r"\[\d+\]$", "", name)
        if kind == "TRELLIS_IO":
            return "pin " + re.sub(r"\$tr_io$", "", cell)
        if kind == "EHXPLLL":
            return cell + "." + port
        name = re.sub(r"\$[A-Za-z_]+\d*$", "", cell)
        return re.sub(r"(\.\d+)+$", "", name)


def domain_name(net):
    name = net.replace("$glbnet$", "")
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    return name.split(".")[-1]


# -----------------------------------------------------------------------------
# Timing graph
# -----------------------------------------------------------------------------

class TimingGraph:
    def __init__(self, netlist, interconnect, arcs, checks):
        self.netlist = netlist
        self.interconnect = interconnect
        self.launch = {}      # (cell, out) -> (domain net, delay, kind)
        self.through = {}     # (cell, in) -> [(out, delay)]
        self.endpoint = {}    # (cell, in) -> (domain net, setup)
        self.clock_pins = {}

        for name, cell in netlist.cells.items():
            kind = cell["type"]
            clocked = False
            for port in cell.get("connections", {}):
                if port in CLOCK_PORTS and (name, port) in netlist.net_of:
                    self.clock_pins[(name, port)] = netlist.net_name(netlist.net_of[(name, port)])
                    clocked = True
            for (source, sink), delay in arcs.get(name, {}).items():
                if (name, source) in self.clock_pins:
                    self.launch[(name, sink)] = (self.clock_pins[(name, source)], delay, "register")
                elif source in CLOCK_PORTS:
                    continue
                else:
                    self.through.setdefault((name, source), []).append((sink, delay))
            for pin, (clock, setup) in checks.get(name, {}).items():
                if (name, clock) not in self.clock_pins:
                    raise CrossingError("cell %s has a check of %s against unconnected clock %s"
                                        % (name, pin, clock))
                if (name, pin) in netlist.net_of:
                    self.endpoint[(name, pin)] = (self.clock_pins[(name, clock)], setup)
            if clocked and name not in arcs and name not in checks:
                raise CrossingError("SDF has no timing for clocked cell %s" % name)
            if kind == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "DPRAM":
                # nextpnr times only the read address of a LUT RAM, so the
                # stored word is taken as launched by the write clock.
                if (name, "WCK") not in self.clock_pins:
                    raise CrossingError("LUT RAM %s has no write clock" % name)
                self.launch[(name, "F")] = (self.clock_pins[(name, "WCK")], 0.0, "LUT RAM")
            for port in cell.get("connections", {}):
                if (kind, port) in ASYNC_OUTPUTS and (name, port) in netlist.net_of:
                    self.launch[(name, port)] = ("<async>", 0.0, "pin" if kind == "TRELLIS_IO" else "PLL lock")

        self.memo = {}

    def fanout(self, node):
        """Next nodes of an output or input pin, with their delay."""
        cell, port = node
        netlist = self.netlist
        if netlist.cells[cell]["port_directions"].get(port) == "output":
            bit = netlist.net_of.get(node)
            result = []
            for sink in netlist.sinks.get(bit, []):
                if sink in self.clock_pins:
                    continue
                key = (node, sink)
                if key not in self.interconnect:
                    raise CrossingError("no routed delay from %s.%s to %s.%s" % (cell, port, sink[0], sink[1]))
                result.append((sink, self.interconnect[key], 0))
            return result
        return [((cell, out), delay, 1) for out, delay in self.through.get(node, [])]

    def paths_to_endpoints(self, node, wanted, stack=None):
        """Longest delay and logic levels from a node to each wanted endpoint."""
        if node in self.memo:
            return self.memo[node]
        stack = stack if stack is not None else set()
        if node in stack:
            raise CrossingError("combinational loop through %s.%s" % node)
        stack.add(node)
        result = {}
        if node in wanted:
            result[node] = (self.endpoint[node][1], 0)
        for following, delay, level in self.fanout(node):
            if following not in self.relevant:
                continue
            for end, (tail, levels) in self.paths_to_endpoints(following, wanted, stack).items():
                total = delay + tail
                if end not in result or total > result[end][0]:
                    result[end] = (total, levels + level)
        stack.discard(node)
        self.memo[node] = result
        return result

    def reaching_domains(self):
        """Launch domains that reach each node, by forward propagation."""
        reach = {}
        work = []
        for node, (domain, _, _) in self.launch.items():
            reach.setdefault(node, set()).add(domain)
            work.append(node)
        while work:
            node = work.pop()
            for following, _, _ in self.fanout(node):
                before = reach.setdefault(following, set())
                missing = reach[node] - before
                if missing:
                    before |= missing
                    work.append(following)
        return reach

    def fanin(self):
        backward = {}
        for bit, sinks in self.netlist.sinks.items():
            source = self.netlist.driver.get(bit)
            if source is None:
                continue
            for sink in sinks:
                if sink not in self.clock_pins:
                    backward.setdefault(sink, []).append(source)
        for (cell, source), outs in self.through.items():
            for out, _ in outs:
                backward.setdefault((cell, out), []).append((cell, source))
        return backward

    def crossings(self):
        reach = self.reaching_domains()
        wanted = {node for node, (domain, _) in self.endpoint.items()
                  if reach.get(node, set()) - {domain}}
        backward = self.fanin()
        self.relevant = set()
        work = list(wanted)
        while work:
            node = work.pop()
            if node in self.relevant:
                continue
            self.relevant.add(node)
            work.extend(backward.get(node, []))
        self.memo = {}
        found = []
        for start, (domain, launch_delay, kind) in self.launch.items():
            if start not in self.relevant:
                continue
            for end, (delay, levels) in self.paths_to_endpoints(start, wanted).items():
                end_domain = self.endpoint[end][0]
                if end_domain == domain:
                    continue
                found.append({
                    "start": start, "end": end, "kind": kind,
                    "from": domain, "to": end_domain,
                    "delay": launch_delay + delay, "levels": levels,
                })
        return found

    def worst_arrival(self, node, memo, stack=None):
        """Longest delay from any launch to a node, with its logic levels."""
        if node in memo:
            return memo[node]
        stack = stack if stack is not None else set()
        if node in stack:
            raise CrossingError("combinational loop through %s.%s" % node)
        stack.add(node)
        best = None
        if node in self.launch:
            best = (self.launch[node][1], 0, self.launch[node][0])
        for previous in self.backward.get(node, []):
            arrival = self.worst_arrival(previous, memo, stack)
            if arrival is None:
                continue
            inside = (previous[0] == node[0]
                      and self.netlist.cells[node[0]]["port_directions"].get(previous[1]) != "output")
            if inside:
                delay = dict(self.through[previous])[node[1]]
                level = 1
            else:
                delay = self.interconnect.get((previous, node))
                if delay is None:
                    raise CrossingError("no routed delay from %s.%s to %s.%s"
                                        % (previous[0], previous[1], node[0], node[1]))
                level = 0
            candidate = (arrival[0] + delay, arrival[1] + level, arrival[2])
            if best is None or candidate[0] > best[0]:
                best = candidate
        stack.discard(node)
        memo[node] = best
        return best


# -----------------------------------------------------------------------------
# Classification and limits
# -----------------------------------------------------------------------------

def classify(netlist, path, periods):
    """Method, limit in ns and any fault of one crossing path."""
    end_cell, end_pin = path["end"]
    cell = netlist.cells[end_cell]
    source = netlist.register_name(*path["start"])
    destination = netlist.register_name(end_cell, end_pin)
    to_period = periods.get(path["to"])
    from_period = periods.get(path["from"]) if path["from"] != "<async>" else None
    if to_period is None:
        return "-", None, "no period for destination clock %s" % path["to"]

    synchronizer = netlist.is_synchronizer(end_cell)

    if synchronizer and end_pin in DATA_PORTS:
        if path["levels"]:
            return "synchronizer", to_period, "%d logic levels ahead of the synchronizer" % path["levels"]
        if GRAY_POINTERS.search(destination):
            if from_period is None:
                return "Gray pointer", None, "Gray pointer from an asynchronous source"
            return "Gray pointer", min(from_period, to_period), None
        return "synchronizer", to_period, None

    if synchronizer and end_pin == "LSR":
        if cell.get("parameters", {}).get("SRMODE") != "ASYNC":
            return "reset", to_period, "synchronous reset of a synchronizer from another domain"
        return "reset assertion", to_period, None

    if synchronizer:
        return "-", to_period, "enters synchronizer pin %s" % end_pin

    for pattern, method, periods_allowed in HELD_DATA:
        if pattern.search(source):
            return method, periods_allowed * to_period, None

    if end_pin in DELAY_CONTROLS:
        if path["levels"]:
            return "delay control", to_period, "%d logic levels ahead of delay control %s" % (path["levels"], end_pin)
        return "delay control", to_period, None

    return "-", to_period, "unsynchronized: %s reaches %s" % (source, destination)


def memory_crossings(netlist, graph):
    """Block RAMs whose clock pins sit in two domains."""
    found = []
    for name, cell in netlist.cells.items():
        if cell["type"] != "DP16KD":
            continue
        domains = {graph.clock_pins[(name, port)] for port in ("CLKA", "CLKB") if (name, port) in graph.clock_pins}
        if len(domains) < 2:
            continue
        method = None
        for pattern, text in DUAL_CLOCK_MEMORIES:
            if pattern.search(name):
                method = text
                break
        found.append((name, sorted(domain_name(domain) for domain in domains), method))
    return found


def group_crossings(netlist, paths, periods):
    groups = {}
    for path in paths:
        method, limit, fault = classify(netlist, path, periods)
        source = netlist.register_name(*path["start"])
        if path["kind"] == "LUT RAM":
            method += " (LUT RAM)"
        key = (path["from"], path["to"], netlist.register_name(*path["end"]), method)
        group = groups.setdefault(key, {"paths": [], "limit": limit, "faults": [], "sources": set()})
        group["paths"].append(path)
        group["sources"].add(source)
        if fault:
            group["faults"].append("%s -> %s.%s: %s" % (netlist.register_name(*path["start"]),
                                                       path["end"][0], path["end"][1], fault))
        if limit is not None and path["delay"] > limit + 1e-9:
            group["faults"].append("%s.%s: %.2f ns over the %.2f ns limit"
                                   % (path["end"][0], path["end"][1], path["delay"], limit))
    return groups


# -----------------------------------------------------------------------------
# nextpnr log cross-check
# -----------------------------------------------------------------------------

LOG_CROSS = re.compile(r"^Info: Critical path report for cross-domain path '([^']+)' -> '([^']+)':$")
LOG_SOURCE = re.compile(r"^Info:\s+\S+\s+[0-9.]+\s+[0-9.]+ Source (\S+)$")
LOG_SINK = re.compile(r"^Info:\s+Sink (\S+)$")
LOG_TOTAL = re.compile(r"^Info: ([0-9.]+) ns logic, ([0-9.]+) ns routing$")
LOG_ROW = re.compile(r"^Info:\s+(clk-to-q|routing|logic|setup|source)\s+([0-9.]+)\s+([0-9.]+)")


def read_log_crossings(lines):
    """Worst cross-domain paths that nextpnr printed after routing."""
    blocks = []
    current = None
    for line in lines:
        line = line.rstrip("\n")
        match = LOG_CROSS.match(line)
        if match:
            if current is not None:
                raise CrossingError("cross-domain report %s -> %s has no total line" % current["pair"])
            current = {"pair": (match.group(1), match.group(2)), "source": None, "sink": None, "total": None}
            continue
        if current is None:
            continue
        match = LOG_ROW.match(line)
        if match:
            current["total"] = float(match.group(3))
            source = LOG_SOURCE.match(line)
            if source and current["source"] is None:
                current["source"] = source.group(1)
            continue
        match = LOG_SINK.match(line)
        if match:
            current["sink"] = match.group(1)
            continue
        match = LOG_TOTAL.match(line)
        if match:
            if current["source"] is None or current["total"] is None:
                raise CrossingError("cross-domain report %s -> %s could not be parsed" % current["pair"])
            blocks.append(current)
            current = None
    if current is not None:
        raise CrossingError("cross-domain report %s -> %s is cut off" % current["pair"])
    # only the last report of each pair of clocks counts
    routed = {}
    for block in blocks:
        routed[block["pair"]] = block
    return list(routed.values())


def split_log_pin(text):
    cell, _, port = text.rpartition(".")
    return cell, port


def compare_log(blocks, paths):
    """Faults where the log and the SDF disagree on a crossing that both see."""
    faults = []
    by_pair = {}
    for path in paths:
        by_pair.setdefault((path["start"], path["end"]), path)
    matched = 0
    for block in blocks:
        source_clock, sink_clock = block["pair"]
        if sink_clock == "<async>":
            continue
        start = split_log_pin(block["source"])
        end = split_log_pin(block["sink"])
        path = by_pair.get((start, end))
        if path is None:
            faults.append("log path %s -> %s (%s -> %s) was not found"
                          % (block["source"], block["sink"], source_clock, sink_clock))
            continue
        if abs(path["delay"] - block["total"]) > TOLERANCE_NS:
            faults.append("log path %s -> %s is %.2f ns, SDF gives %.2f ns"
                          % (block["source"], block["sink"], block["total"], path["delay"]))
            continue
        matched += 1
    return faults, matched


# -----------------------------------------------------------------------------
# Pin paths
# -----------------------------------------------------------------------------

def pin_paths(netlist, graph, periods):
    """Routed delays between the pins, their I/O cells and the fabric."""
    rows = []
    graph.backward = graph.fanin()
    arrival_memo = {}
    for name in sorted(netlist.cells):
        cell = netlist.cells[name]
        if cell["type"] != "TRELLIS_IO":
            continue
        pin = re.sub(r"\$tr_io$", "", name)
        site = cell.get("attributes", {}).get("LOC", "-")
        pad_out = netlist.net_of.get((name, "O"))
        pad_in = netlist.net_of.get((name, "IOLDO"), netlist.net_of.get((name, "I")))

        # input pad to its first cells
        for sink in netlist.sinks.get(pad_out, []) if pad_out is not None else []:
            delay = graph.interconnect.get(((name, "O"), sink))
            if delay is None:
                continue
            target = netlist.cells[sink[0]]["type"]
            rows.append((pin, site, "pad to %s.%s" % (target, sink[1]), delay, "-", "-"))
            if target in ("IOLOGIC", "SIOLOGIC"):
                start = [(sink[0], port) for port in ("RXDATA0", "RXDATA1")
                         if (sink[0], port) in graph.launch]
                for node in start:
                    worst = longest_from(graph, node)
                    if worst is not None:
                        domain = graph.launch[node][0]
                        rows.append((pin, site, "%s to fabric" % node[1], worst[0],
                                     domain_name(domain), slack_text(worst[0], periods.get(domain))))
            elif target == "TRELLIS_FF":
                endpoint = graph.endpoint.get(sink)
                if endpoint is not None:
                    rows[-1] = (pin, site, "pad to first register", delay + endpoint[1],
                                domain_name(endpoint[0]), "asynchronous")

        # fabric to output pad, through an output DDR cell when there is one
        if pad_in is not None:
            source = netlist.driver.get(pad_in)
            if source is not None and netlist.cells[source[0]]["type"] in ("IOLOGIC", "SIOLOGIC"):
                iologic = source[0]
                for port in ("TXDATA0", "TXDATA1"):
                    node = (iologic, port)
                    if node in graph.endpoint:
                        arrival = graph.worst_arrival(node, arrival_memo)
                        if arrival is not None:
                            domain = graph.endpoint[node][0]
                            total = arrival[0] + graph.endpoint[node][1]
                            rows.append((pin, site, "fabric to %s" % port, total,
                                         domain_name(domain), slack_text(total, periods.get(domain))))
                if not any(row[0] == pin and row[2].startswith("fabric") for row in rows):
                    clock = graph.clock_pins.get((iologic, "CLK"))
                    rows.append((pin, site, "output DDR cell, constant data", 0.0,
                                 domain_name(clock) if clock else "-", "-"))
            elif source is not None:
                arrival = graph.worst_arrival((name, "I"), arrival_memo)
                if arrival is not None:
                    rows.append((pin, site, "register to pad", arrival[0], domain_name(arrival[2]), "-"))

    # PLL input and feedback routes
    for name in sorted(netlist.cells):
        if netlist.cells[name]["type"] != "EHXPLLL":
            continue
        for port in ("CLKI", "CLKFB"):
            bit = netlist.net_of.get((name, port))
            source = netlist.driver.get(bit)
            if source is None:
                continue
            delay = graph.interconnect.get((source, (name, port)))
            if delay is not None:
                rows.append((name.split(".")[-1], "-", "%s.%s to %s" % (
                    re.sub(r"\$tr_io$", "", source[0]).split(".")[-1], source[1], port), delay, "-", "-"))
    return rows


def longest_from(graph, node, memo=None, stack=None):
    """Longest delay from a launch pin to any endpoint, with the launch delay,
    and the endpoint that it reaches."""
    memo = memo if memo is not None else {}
    stack = stack if stack is not None else set()

    def walk(current):
        if current in memo:
            return memo[current]
        if current in stack:
            raise CrossingError("combinational loop through %s.%s" % current)
        stack.add(current)
        best = (graph.endpoint[current][1], current) if current in graph.endpoint else None
        for following, delay, _ in graph.fanout(current):
            tail = walk(following)
            if tail is not None and (best is None or delay + tail[0] > best[0]):
                best = (delay + tail[0], tail[1])
        stack.discard(current)
        memo[current] = best
        return best

    tail = walk(node)
    return None if tail is None else (graph.launch[node][1] + tail[0], tail[1])


def slack_text(delay, period):
    if period is None:
        return "-"
    return "%+.2f ns" % (period - delay)


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    return "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
                     for row in rows)


def read_periods(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    if "fmax" not in report or not report["fmax"]:
        raise CrossingError("%s has no fmax section" % report_path)
    return {net: 1000.0 / entry["constraint"] for net, entry in report["fmax"].items()}


def analyse(netlist, sdf, periods):
    interconnect, arcs, checks = sdf
    graph = TimingGraph(netlist, interconnect, arcs, checks)
    paths = graph.crossings()
    groups = group_crossings(netlist, paths, periods)
    memories = memory_crossings(netlist, graph)
    return graph, paths, groups, memories


def report(groups, memories, periods):
    rows = [("From", "To", "Source", "Destination", "Bits", "Method", "Levels",
             "Delay", "Skew", "Limit", "Status")]
    faults = []
    for key in sorted(groups, key=lambda key: (domain_name(key[0]), domain_name(key[1]), key[2])):
        source_clock, sink_clock, destination, method = key
        group = groups[key]
        source = ", ".join(sorted(group["sources"]))
        delays = [path["delay"] for path in group["paths"]]
        ends = {path["end"] for path in group["paths"]}
        limit = group["limit"]
        status = "FAIL" if group["faults"] else "met"
        faults.extend(group["faults"])
        rows.append((domain_name(source_clock), domain_name(sink_clock), source, destination,
                     str(len(ends)), method, str(max(path["levels"] for path in group["paths"])),
                     "%.2f ns" % max(delays),
                     "%.2f ns" % (max(delays) - min(delays)) if len(ends) > 1 else "-",
                     "%.2f ns" % limit if limit is not None else "-", status))
    print(table(rows))
    print()
    rows = [("Memory", "Clocks", "Method", "Status")]
    for name, domains, method in memories:
        if method is None:
            faults.append("block RAM %s is written and read in %s with no declared protocol"
                          % (name, " and ".join(domains)))
        rows.append((name, ", ".join(domains), method or "-", "listed" if method else "FAIL"))
    if len(rows) > 1:
        print(table(rows))
        print()
    return faults


def run_checks(netlist, sdf, periods, log_blocks):
    graph, paths, groups, memories = analyse(netlist, sdf, periods)
    faults = []
    for group in groups.values():
        faults.extend(group["faults"])
    for name, domains, method in memories:
        if method is None:
            faults.append("block RAM %s in %s" % (name, " and ".join(domains)))
    if log_blocks is not None:
        faults.extend(compare_log(log_blocks, paths)[0])
    return faults


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

def self_test(netlist, sdf, periods, paths):
    """Plant the faults below and report the ones that were missed."""
    missed = []
    planted_count = 3
    clean = set(run_checks(netlist, sdf, periods, None))

    # a register moved to another clock, so that it feeds a plain register
    planted = copy.copy(netlist)
    planted.net_of = dict(netlist.net_of)
    moved = None
    for name in sorted(netlist.cells):
        if netlist.cells[name]["type"] != "TRELLIS_FF" or netlist.is_synchronizer(name):
            continue
        for port in DATA_PORTS:
            source = netlist.driver.get(netlist.net_of.get((name, port)))
            if (source and netlist.cells[source[0]]["type"] == "TRELLIS_FF"
                    and netlist.net_of.get((source[0], "CLK")) == netlist.net_of.get((name, "CLK"))):
                moved = source[0]
                break
        if moved:
            break
    clocks = {netlist.net_of[(name, "CLK")] for name, cell in netlist.cells.items()
              if cell["type"] == "TRELLIS_FF" and (name, "CLK") in netlist.net_of}
    others = sorted(clocks - {netlist.net_of.get((moved, "CLK"))})
    if moved is None or not others:
        raise CrossingError("self-test found no register to move to another clock")
    planted.net_of[(moved, "CLK")] = others[0]
    if not [fault for fault in set(run_checks(planted, sdf, periods, None)) - clean if "unsynchronized" in fault]:
        missed.append("register %s moved to %s" % (moved, netlist.net_name(others[0])))

    synchronized = [path for path in paths if netlist.is_synchronizer(path["end"][0])
                    and path["end"][1] in DATA_PORTS]

    # a Gray pointer bit routed the long way round
    gray = [path for path in synchronized if GRAY_POINTERS.search(netlist.register_name(*path["end"]))]
    if not gray:
        raise CrossingError("self-test found no Gray pointer to plant a fault in")
    interconnect = dict(sdf[0])
    for (source, sink), delay in sdf[0].items():
        if sink == gray[0]["end"]:
            interconnect[(source, sink)] = delay + 20.0
    if not set(run_checks(netlist, (interconnect, sdf[1], sdf[2]), periods, None)) - clean:
        missed.append("Gray pointer bit %s 20 ns late" % gray[0]["end"][0])

    # logic between the register and a delay cell control, which could glitch
    controls = [path for path in paths if path["end"][1] in DELAY_CONTROLS]
    if controls:
        planted_count += 1
        planted_path = dict(controls[0], levels=1)
        if classify(netlist, planted_path, periods)[2] is None:
            missed.append("logic ahead of delay control %s" % controls[0]["end"][0])

    # an SDF line the reader does not know
    try:
        read_sdf(["(DELAYFILE", "(TIMESCALE 1ps)", "(INTERCONNECT a/Q b/M (1:2:3) (1:2:3))",
                  "(PATHPULSE a/Q b/M (1) (2))", ")"])
        missed.append("unknown SDF statement")
    except CrossingError:
        pass
    return planted_count, missed


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="routed netlist written by nextpnr --write")
    parser.add_argument("--sdf", required=True, help="SDF written by nextpnr for the same netlist")
    parser.add_argument("--report", required=True, help="nextpnr JSON report, for the clock periods")
    parser.add_argument("--log", help="nextpnr log, whose cross-domain paths must agree with the SDF")
    parser.add_argument("--pins", action="store_true", help="also list the routed pin paths")
    parser.add_argument("--self-test", action="store_true", help="plant three faults and require each caught")
    args = parser.parse_args()

    try:
        with open(args.routed) as handle:
            netlist = Netlist(json.load(handle))
        with open(args.sdf) as handle:
            sdf = read_sdf(handle)
        periods = read_periods(args.report)
        log_blocks = None
        if args.log:
            with open(args.log) as handle:
                log_blocks = read_log_crossings(handle)
            if not log_blocks:
                raise CrossingError("%s has no cross-domain path report" % args.log)

        graph, paths, groups, memories = analyse(netlist, sdf, periods)
        if not paths:
            raise CrossingError("no clock-domain crossing found, so the netlist cannot be the design")
        print("Clock periods: " + ", ".join("%s %.3f ns" % (domain_name(net), period)
                                              for net, period in sorted(periods.items())))
        print()
        faults = report(groups, memories, periods)

        if log_blocks is not None:
            log_faults, matched = compare_log(log_blocks, paths)
            faults.extend(log_faults)
            print("Log cross-check: %d cross-domain paths of the log found with the same delay" % matched)

        if args.pins:
            print()
            rows = [("Pin", "Site", "Path", "Delay", "Clock", "Slack")]
            for pin, site, what, delay, clock, slack in pin_paths(netlist, graph, periods):
                rows.append((pin, site, what, "%.3f ns" % delay, clock, slack))
            print(table(rows))

        if args.self_test:
            planted_count, missed = self_test(netlist, sdf, periods, paths)
            for item in missed:
                faults.append("self-test: planted fault not caught: %s" % item)
            print("Self-test: %d of %d planted faults caught" % (planted_count - len(missed), planted_count))
    except (CrossingError, OSError, ValueError, KeyError) as error:
        print("crossings: error: %s" % error, file=sys.stderr)
        return 1

    ends = {path["end"] for path in paths}
    print("Crossings: %d groups, %d endpoints, %d faults" % (len(groups), len(ends), len(faults)))
    for fault in faults:
        print("crossings: FAIL: %s" % fault, file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
