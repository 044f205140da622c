#!/usr/bin/env python3
# =============================================================================
# critical_paths.py : limiting path of each clock from a nextpnr log
# =============================================================================

import argparse
import re
import sys

HEADER = re.compile(r"^Info: Critical path report for clock '([^']+)' \((\w+) -> (\w+)\):")
STEP = re.compile(r"^Info:\s+(clk-to-q|routing|logic|setup)\s+([0-9.]+)\s+([0-9.]+)\s+(Source|Net)\s+(\S+)")
SINK = re.compile(r"^Info:\s+Sink\s+(\S+)")


def paths(lines):
    """(clock, source cell, sink cell, total ns, logic levels) of each report."""
    found = []
    current = None
    for line in lines:
        header = HEADER.match(line)
        if header:
            current = {"clock": header.group(1), "source": None, "sink": None, "total": None,
                       "levels": 0}
            found.append(current)
            continue
        if current is None:
            continue
        step = STEP.match(line)
        if step:
            kind, total, name = step.group(1), float(step.group(3)), step.group(5)
            if kind == "clk-to-q" and current["source"] is None:
                current["source"] = name
            if kind == "logic":
                current["levels"] += 1
            current["total"] = total
            continue
        sink = SINK.match(line)
        if sink:
            current["sink"] = sink.group(1)
            continue
        if line.startswith("Info: ") and "ns logic" in line and "routing" in line:
            current = None
    return found


def main():
    parser = argparse.ArgumentParser(description="limiting path of each clock from a nextpnr log")
    parser.add_argument("log")
    args = parser.parse_args()
    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        sys.exit("critical_paths: %s" % error)
    # The last report of each clock is the one after routing
    last = {}
    for path in paths(lines):
        last[path["clock"]] = path
    if not last:
        sys.exit("critical_paths: no critical path report in %s" % args.log)
    for clock in sorted(last):
        path = last[clock]
        if path["total"] is None or path["source"] is None or path["sink"] is None:
            sys.exit("critical_paths: report of %s in %s cannot be read" % (clock, args.log))
        print("%-34s %6.2f ns  %d LUT levels" % (clock, path["total"], path["levels"]))
        print("    from %s" % path["source"])
        print("    to   %s" % path["sink"])


if __name__ == "__main__":
    main()
