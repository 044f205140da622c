#!/usr/bin/env python3
# =============================================================================
# pnr_summary.py : clock and resource table from a nextpnr run
# =============================================================================
"""Summarize a nextpnr JSON report and log as a short table."""

import argparse
import json
import re
import sys

RESOURCES = [
    ("LUT4", "TRELLIS_COMB"),
    ("FF", "TRELLIS_FF"),
    ("EBR", "DP16KD"),
    ("MULT18", "MULT18X18D"),
    ("PLL", "EHXPLLL"),
    ("I/O", "TRELLIS_IO"),
]

MAX_FREQUENCY = re.compile(
    r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz "
    r"\((PASS|FAIL) at ([0-9.]+) MHz\)")
HOLD_COUNT = re.compile(r"^(?:Info|Warning|ERROR): (\d+) Hold/min time violations")
CROSS_DOMAIN = re.compile(r"^Info: Critical path report for cross-domain path '([^']+)' -> '([^']+)':")
TOTAL_DELAY = re.compile(r"^Info: ([0-9.]+) ns logic, ([0-9.]+) ns routing")


class SummaryError(Exception):
    pass


def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    for key in ("fmax", "utilization"):
        if key not in report:
            raise SummaryError("%s has no %s section" % (path, key))
    return report


def read_log(path, pack_only):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not any(line.startswith("Info: Device utilisation:") for line in lines):
        raise SummaryError("%s has no device utilisation section" % path)
    if not pack_only and not any("Program finished normally" in line for line in lines):
        raise SummaryError("%s does not end normally" % path)

    # the last block of Max frequency lines is the post-route one
    frequencies = {}
    hold_violations = 0
    crossings = []
    pending = None
    for line in lines:
        match = MAX_FREQUENCY.match(line)
        if match:
            frequencies[match.group(1)] = (float(match.group(2)), float(match.group(4)))
            continue
        match = HOLD_COUNT.match(line)
        if match:
            hold_violations = int(match.group(1))
            continue
        match = CROSS_DOMAIN.match(line)
        if match:
            if pending:
                raise SummaryError("%s: cross-domain path %s -> %s has no delay line" % ((path,) + pending))
            pending = (match.group(1), match.group(2))
            continue
        match = TOTAL_DELAY.match(line)
        if match and pending:
            crossings.append((pending[0], pending[1], float(match.group(1)) + float(match.group(2))))
            pending = None
    if pending:
        raise SummaryError("%s: cross-domain path %s -> %s is cut off" % ((path,) + pending))
    if not pack_only and not frequencies:
        raise SummaryError("%s has no Max frequency lines" % path)
    return frequencies, hold_violations, crossings


def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    return "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
                     for row in rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("log")
    parser.add_argument("--pack-only", action="store_true", help="the run stopped after packing")
    parser.add_argument("--lut-budget", type=int, default=None)
    parser.add_argument("--lut-limit", type=int, default=None)
    args = parser.parse_args()

    try:
        report = read_report(args.report)
        frequencies, hold_violations, crossings = read_log(args.log, args.pack_only)
    except (SummaryError, OSError, ValueError) as error:
        print("pnr_summary: error: %s" % error, file=sys.stderr)
        return 1

    failures = []

    # clocks
    if not args.pack_only:
        if not report["fmax"]:
            print("pnr_summary: error: empty fmax section in %s" % args.report, file=sys.stderr)
            return 1
        rows = [("Clock", "Target", "Fmax", "Setup slack", "Status")]
        for clock, entry in sorted(report["fmax"].items()):
            achieved, target = entry["achieved"], entry["constraint"]
            slack = 1000.0 / target - 1000.0 / achieved
            status = "met" if achieved >= target else "MISSED"
            if achieved < target:
                failures.append("%s at %.2f MHz, target %.2f MHz" % (clock, achieved, target))
            logged = frequencies.get(clock)
            if logged is None or abs(logged[0] - achieved) > 0.01:
                failures.append("%s in the report disagrees with the log" % clock)
            rows.append((clock, "%.3f MHz" % target, "%.2f MHz" % achieved, "%+.3f ns" % slack, status))
        print(table(rows))
        print()
        if hold_violations:
            failures.append("%d hold violations" % hold_violations)
        print("Hold: %d violations reported" % hold_violations)
        if crossings:
            print()
            rows = [("Crossing from", "To", "Path delay")]
            for source, target, delay in crossings:
                rows.append((source, target, "%.2f ns" % delay))
            print(table(rows))
        print()

    # resources
    rows = [("Resource", "Cell", "Used", "Available", "Use")]
    used_luts = None
    for name, cell in RESOURCES:
        entry = report["utilization"].get(cell)
        if entry is None:
            print("pnr_summary: error: %s missing from the utilization section" % cell, file=sys.stderr)
            return 1
        if cell == "TRELLIS_COMB":
            used_luts = entry["used"]
        rows.append((name, cell, str(entry["used"]), str(entry["available"]),
                     "%.1f %%" % (100.0 * entry["used"] / entry["available"])))
    print(table(rows))
    if args.lut_budget is not None:
        margin = args.lut_budget - used_luts
        print("LUT4 budget %d: margin %d%s" % (args.lut_budget, margin, "" if margin >= 0 else " (over)"))
    if args.lut_limit is not None:
        margin = args.lut_limit - used_luts
        print("LUT4 limit %d: margin %d" % (args.lut_limit, margin))
        if margin < 0:
            failures.append("LUT4 use %d above the limit of %d" % (used_luts, args.lut_limit))

    for failure in failures:
        print("pnr_summary: FAIL: %s" % failure, file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
