#!/usr/bin/env python3
# =============================================================================
# plant.py : planted faults of the SDRAM bring-up bench
# =============================================================================

import argparse
import csv
import pathlib
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faults", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    with open(args.faults, newline="") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        sys.exit("plant: no fault in " + args.faults)

    # Each fault gets its own copy of rtl/sdram with one line changed. A
    # change that does not match exactly once stops the run.
    for row in rows:
        target = work / row["name"]
        if target.exists():
            shutil.rmtree(target)
        shutil.copytree("rtl/sdram", target)
        path = target / pathlib.Path(row["file"]).name
        text = path.read_text()
        if text.count(row["original"]) != 1:
            sys.exit("plant: {} matches {} times in {}".format(
                row["name"], text.count(row["original"]), row["file"]))
        path.write_text(text.replace(row["original"], row["mutated"]))
        print(row["name"])


if __name__ == "__main__":
    main()
