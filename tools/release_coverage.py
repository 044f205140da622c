#!/usr/bin/env python3
# =============================================================================
# release_coverage.py : line coverage per RTL file from lcov data
# =============================================================================

import argparse
import os
import sys
import tempfile


class CoverageError(Exception):
    pass


def read_info(path):
    """Hit count per (file, line), from the lcov file of verilator_coverage."""
    lines = {}
    current = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith("TN:"):
                continue
            if text.startswith("SF:"):
                current = os.path.normpath(text[3:])
                lines.setdefault(current, {})
            elif text.startswith("DA:"):
                if current is None:
                    raise CoverageError("%s line %d: DA before SF" % (path, number))
                fields = text[3:].split(",")
                if len(fields) < 2 or not fields[0].isdigit() or not fields[1].lstrip("-").isdigit():
                    raise CoverageError("%s line %d: cannot parse '%s'" % (path, number, text))
                line = int(fields[0])
                lines[current][line] = lines[current].get(line, 0) + int(fields[1])
            elif text == "end_of_record":
                current = None
            elif text.split(":")[0] in ("BRF", "BRH", "BRDA", "LF", "LH", "FN", "FNDA", "FNF", "FNH"):
                continue
            else:
                raise CoverageError("%s line %d: cannot parse '%s'" % (path, number, text))
    return lines


def summarize(lines, sources):
    rows = []
    for source in sources:
        points = lines.get(os.path.normpath(source), {})
        covered = sum(1 for count in points.values() if count > 0)
        rows.append((source, covered, len(points)))
    return rows


def report(rows, limit, worst, out):
    covered = sum(row[1] for row in rows)
    total = sum(row[2] for row in rows)
    if total == 0:
        raise CoverageError("no coverage point in any RTL file")
    width = max(len(row[0]) for row in rows)
    print("%-*s  %7s  %7s  %7s" % (width, "File", "Lines", "Hit", "Percent"), file=out)
    for source, hit, count in rows:
        percent = "%6.1f%%" % (100.0 * hit / count) if count else "      -"
        print("%-*s  %7d  %7d  %7s" % (width, source, count, hit, percent), file=out)
    figure = 100.0 * covered / total
    print("%-*s  %7d  %7d  %6.2f%%" % (width, "Total", total, covered, figure), file=out)

    ranked = sorted((row for row in rows if row[2]), key=lambda row: row[1] / row[2])
    print("Least covered: %s" % ", ".join("%s %.1f%%" % (os.path.basename(row[0]), 100.0 * row[1] / row[2])
                                          for row in ranked[:worst]), file=out)
    passed = figure >= limit
    print("coverage: %s, %.2f%% of %d RTL lines, limit %.1f%%"
          % ("PASS" if passed else "FAIL", figure, total, limit), file=out)
    return passed


def run(info, sources, limit, worst, out):
    if not sources:
        raise CoverageError("no RTL file given")
    missing = [source for source in sources if not os.path.isfile(source)]
    if missing:
        raise CoverageError("missing RTL file %s" % missing[0])
    return report(summarize(read_info(info), sources), limit, worst, out)


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

def self_test():
    """Low coverage, an unparsed line and an empty file list must each fail."""
    with tempfile.TemporaryDirectory() as directory:
        source = os.path.join(directory, "unit.v")
        with open(source, "w") as handle:
            handle.write("module unit;\nendmodule\n")
        cases = {
            "low": ("SF:%s\nDA:1,4\nDA:2,0\nend_of_record\n" % source, [source], False),
            "garbled": ("SF:%s\nDA:1,4\nXX:1\nend_of_record\n" % source, [source], None),
            "none": ("SF:%s\nend_of_record\n" % source, [source], None),
            "good": ("SF:%s\nDA:1,4\nDA:2,1\nend_of_record\n" % source, [source], True),
        }
        for name, (text, sources, expected) in sorted(cases.items()):
            info = os.path.join(directory, name + ".info")
            with open(info, "w") as handle:
                handle.write(text)
            try:
                result = run(info, sources, 90.0, 3, open(os.devnull, "w"))
            except CoverageError:
                result = None
            if result != expected:
                print("self-test: FAIL case %s gave %s, expected %s" % (name, result, expected))
                return False
    print("self-test: PASS, low coverage, a garbled line and no points are rejected")
    return True


def main(argv=None):
    parser = argparse.ArgumentParser(prog="release_coverage.py")
    parser.add_argument("--info", help="lcov file of verilator_coverage --write-info")
    parser.add_argument("--limit", type=float, default=90.0, help="least line coverage in percent")
    parser.add_argument("--worst", type=int, default=5, help="least covered files to name")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("sources", nargs="*", help="RTL files")
    args = parser.parse_args(argv)
    if args.self_test:
        return 0 if self_test() else 1
    if not args.info:
        parser.error("--info is required")
    try:
        return 0 if run(args.info, args.sources, args.limit, args.worst, sys.stdout) else 1
    except (OSError, CoverageError) as error:
        print("coverage: FAIL %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
