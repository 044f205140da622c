#!/usr/bin/env python3
# =============================================================================
# mutate.py : planted-fault draw and run for CI
# =============================================================================

import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import signal
import subprocess
import sys

TABLE = "tests/mutations.tsv"
FIELDS = ["id", "file", "occurrence", "operator", "original", "mutated", "check", "note"]

# ----------------------------------------------------------------------------
# Fault operators
# ----------------------------------------------------------------------------

def swap_first(pattern, replacement):
    def apply(line):
        match = re.search(pattern, line)
        if not match:
            return None
        return line[:match.start()] + match.expand(replacement) + line[match.end():]
    return apply


def flip_literal_bit(line):
    match = re.search(r"(\d+)'([hbd])([0-9a-fA-F_]+)", line)
    if not match:
        return None
    width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
    value = int(digits, {"h": 16, "b": 2, "d": 10}[base]) ^ 1
    text = {"h": format(value, "X"), "b": format(value, "b"), "d": str(value)}[base]
    return line[:match.start()] + f"{width}'{base}{text}" + line[match.end():]


def halve_frequency(line):
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\S+\s+)([0-9.]+)", line)
    if not match:
        return None
    value = float(match.group(2)) / 2
    return line[:match.start(2)] + f"{value:g}" + line[match.end(2):]


RTL_OPERATORS = {
    "eq-to-ne":       swap_first(r"==", "!="),
    "ne-to-eq":       swap_first(r"!=", "=="),
    "and-to-or":      swap_first(r"&&", "||"),
    "or-to-and":      swap_first(r"\|\|", "&&"),
    "plus-to-minus":  swap_first(r"(\w|\))\s*\+\s*(\w|\()", r"\1 - \2"),
    "literal-bit":    flip_literal_bit,
    "drop-not":       swap_first(r"!(?!=)\s*(\w)", r"\1"),
}

LPF_OPERATORS = {
    "iotype-lvds":    swap_first(r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    "iotype-33":      swap_first(r"IO_TYPE=LVCMOS33\b", "IO_TYPE=LVCMOS25"),
    "frequency-half": halve_frequency,
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        rows = [row for row in csv.DictReader(handle, delimiter="\t")]
    for row in rows:
        if set(row) != set(FIELDS):
            sys.exit(f"mutate: malformed row in {TABLE}: {row}")
    return rows


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def code_lines(path):
    lines = open(path).read().split("\n")
    for number, line in enumerate(lines):
        stripped = line.strip()
        if not stripped or stripped.startswith("//") or stripped.startswith("#"):
            continue
        yield number, line


def occurrence_of(path, number):
    lines = open(path).read().split("\n")
    return sum(1 for line in lines[:number] if line == lines[number])


def locate(path, original, occurrence):
    lines = open(path).read().split("\n")
    hits = [index for index, line in enumerate(lines) if line == original]
    if occurrence >= len(hits):
        return None
    return hits[occurrence]

# ----------------------------------------------------------------------------
# Draw
# ----------------------------------------------------------------------------

def draw(args):
    rows = read_table()
    generator = random.Random(args.seed)
    taken = {(row["file"], row["original"], row["occurrence"]) for row in rows}
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    plan = [("rtl", count) for count in range(args.rtl)] + [("lpf", count) for count in range(args.lpf)]
    for kind, _ in plan:
        files = args.rtl_files if kind == "rtl" else args.lpf_files
        operators = RTL_OPERATORS if kind == "rtl" else LPF_OPERATORS
        for _attempt in range(10000):
            path = generator.choice(files)
            candidates = list(code_lines(path))
            number, line = generator.choice(candidates)
            name = generator.choice(sorted(operators))
            mutated = operators[name](line)
            if mutated is None or mutated == line:
                continue
            occurrence = occurrence_of(path, number)
            key = (path, line, str(occurrence))
            if key in taken:
                continue
            taken.add(key)
            rows.append({"id": f"M{next_id:02d}", "file": path, "occurrence": str(occurrence),
                         "operator": name, "original": line, "mutated": mutated,
                         "check": "lpf" if kind == "lpf" else "rtl", "note": ""})
            next_id += 1
            break
        else:
            sys.exit("mutate: no applicable line found")
    write_table(rows)
    print(f"{len(rows)} rows in {TABLE}")

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def tracked_files():
    output = subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True).stdout
    return [name for name in output.decode().split("\0") if name]


def make_copy(root):
    if os.path.exists(root):
        shutil.rmtree(root)
    for name in tracked_files():
        if not os.path.exists(name):
            continue
        target = os.path.join(root, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(name, target)


def run(args):
    rows = read_table()
    if len(rows) < 3:
        sys.exit(f"mutate: {TABLE} holds {len(rows)} rows, at least 3 are required")
    if not any(row["check"] == "lpf" for row in rows):
        sys.exit(f"mutate: {TABLE} holds no constraint or flow fault")
    selected = [row for row in rows if not args.only or row["id"] in args.only]
    units = dict(entry.split("=", 1) for entry in args.unit)

    def run_row(row):
        if row["note"].startswith("equivalent"):
            return "skipped", f"{row['id']}: listed as equivalent, not run ({row['note']})"
        index = locate(row["file"], row["original"], int(row["occurrence"]))
        if index is None:
            return "broken", f"{row['id']}: line is gone from {row['file']}; remove the row from {TABLE}"
        root = os.path.join(args.work, row["id"])
        make_copy(root)
        target = os.path.join(root, row["file"])
        lines = open(target).read().split("\n")
        lines[index] = row["mutated"]
        open(target, "w").write("\n".join(lines))
        unit = units.get(os.path.dirname(row["file"]), "").replace(",", " ")
        command = (args.rtl_check if row["check"] == "rtl" else args.lpf_check).format(unit=unit)
        log = os.path.join(args.work, row["id"] + ".log")
        with open(log, "w") as handle:
            # The check runs in a session of its own, so a time-out stops every
            # process that it started and none holds the make job server
            process = subprocess.Popen(command, shell=True, cwd=root, stdout=handle,
                                       stderr=subprocess.STDOUT, start_new_session=True)
            try:
                process.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                return "broken", f"{row['id']}: check timed out after {args.timeout} s (log {log})"
            result = process
        if result.returncode == 0:
            return "survived", f"{row['id']}: SURVIVED {row['operator']} at {row['file']}:{index + 1} (log {log})"
        return "killed", f"{row['id']}: caught {row['operator']} at {row['file']}:{index + 1}"

    # Every row works in its own copy, so the rows run side by side
    os.makedirs(args.work, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        outcomes = list(pool.map(run_row, selected))
    counts = {"killed": 0, "survived": 0, "broken": 0, "skipped": 0}
    for outcome, message in outcomes:
        counts[outcome] += 1
        print(message)
    killed, failed = counts["killed"], counts["survived"] + counts["broken"]
    print(f"{killed} passed, {failed} failed")
    return 1 if failed or killed < 3 else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    parser_draw = commands.add_parser("draw")
    parser_draw.add_argument("--seed", type=int, required=True)
    parser_draw.add_argument("--rtl", type=int, default=2)
    parser_draw.add_argument("--lpf", type=int, default=1)
    parser_draw.add_argument("--rtl-files", nargs="+", required=True)
    parser_draw.add_argument("--lpf-files", nargs="+", required=True)
    parser_run = commands.add_parser("run")
    parser_run.add_argument("--work", default="build/mutants")
    parser_run.add_argument("--rtl-check", required=True)
    parser_run.add_argument("--lpf-check", required=True)
    parser_run.add_argument("--timeout", type=int, default=1200)
    parser_run.add_argument("--jobs", type=int, default=1)
    parser_run.add_argument("--only", nargs="*")
    parser_run.add_argument("--unit", nargs="*", default=[],
                            help="DIRECTORY=TARGET, the unit test run for a fault in that directory")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
    else:
        sys.exit(run(args))


if __name__ == "__main__":
    main()
