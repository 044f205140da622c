#!/usr/bin/env python3
# =============================================================================
# run_selftest.py : testbench self-test against planted faults
# =============================================================================

import argparse
import math
import struct
import subprocess
import sys
from pathlib import Path

import numpy as np

PLAN = """\
beams 256
run_frames 120
drain_us 100
ppm osc24 50
ppm osc25 -30
ppm link -100
ppm phy_rx 20
lane_skew_bits 0 3 17 64 1
echo_frames 8
sync 10
sync 60
sync 102
event 30 crc_error 2
event 40 sync_error 0
event 50 counter_skip
event 70 clock_stop 50
event 100 trigger_open 5
event 105 pll_unlock eth 5
"""

RECORD = 16 + 512
FRAME_US = 1152 / 147.456e6 * 1e6 / (1 - 100e-6)


def run(binary, fault, directory, *extra):
    command = [str(binary), f"+fault={fault}", "--dir", str(directory), *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def sent_records(directory):
    data = (directory / "sent.bin").read_bytes()
    if len(data) % RECORD:
        raise ValueError("sent.bin is truncated")
    records = []
    for offset in range(0, len(data), RECORD):
        time_ps, counter, marker, status, errors, reserved = struct.unpack_from("<QBBBBI", data, offset)
        samples = np.frombuffer(data, "<i2", 256, offset + 16)
        records.append((time_ps, counter, marker, status, errors, reserved, samples))
    return records


def packet_flags(directory):
    data = (directory / "packets.bin").read_bytes()
    flags = []
    offset = 0
    while offset < len(data):
        _, length, flag = struct.unpack_from("<QII", data, offset)
        offset += 16 + length
        flags.append(flag)
    if offset != len(data):
        raise ValueError("packets.bin is truncated")
    return flags


# -----------------------------------------------------------------------------
# Expected front-end log
# -----------------------------------------------------------------------------

def expected_frames():
    stopped = set(range(70, 70 + math.ceil(50.0 / FRAME_US)))
    frames = []
    skip = 0
    after_stop = False
    for slot in range(120):
        if slot == 50:
            skip = 1
        if slot in stopped:
            after_stop = True
            continue
        errors = (1 if slot == 30 else 0) | (2 if slot == 40 else 0) | (4 if slot == 50 else 0)
        errors |= 8 if after_stop else 0
        after_stop = False
        frames.append((slot, (slot + skip) & 0xFF, errors))
    return frames


def check_clean(output, directory, echo):
    problems = []
    records = sent_records(directory)
    expected = expected_frames()
    if len(records) != len(expected):
        problems.append(f"{len(records)} frames logged, {len(expected)} expected")
    markers = []
    for (slot, counter, errors), record in zip(expected, records):
        time_ps, got_counter, marker, status, got_errors, reserved, samples = record
        if (got_counter, got_errors, status, reserved) != (counter, errors, 0, 0):
            problems.append(f"slot {slot}: counter {got_counter} errors {got_errors}, "
                            f"expected {counter} {errors}")
        if marker:
            markers.append(slot)
    if markers != [11, 61]:
        problems.append(f"markers in slots {markers}, expected 11 and 61 (102 is ignored)")
    by_slot = {slot: record for (slot, _, _), record in zip(expected, records)}
    for slot, record in by_slot.items():
        age = slot - 61 if slot >= 61 else slot - 11 if slot >= 11 else -1
        want = echo[age] if 0 <= age < len(echo) else np.zeros(256, np.int16)
        if not np.array_equal(record[6], want):
            problems.append(f"slot {slot}: samples differ from echo row {age}")
            break
    periods = np.diff([record[0] for record in records[:60]]) * 1e-6
    if abs(np.median(periods) - FRAME_US) > 1e-3:
        problems.append(f"frame period {np.median(periods):.4f} us")

    # Lane receiver of the loopback top
    for line in ("selftest: marker counter 11", "selftest: marker counter 62",
                 "selftest: lane 2 crc error counter 30"):
        if line not in output:
            problems.append(f"missing '{line}'")
    if output.count("crc error") != 1:
        problems.append("unexpected CRC errors on the lanes")

    flags = packet_flags(directory)
    if len(flags) < 45 or any(flags):
        problems.append(f"{len(flags)} packets, flags {sorted(set(flags))}")
    return problems


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", type=Path, required=True)
    parser.add_argument("--dir", type=Path, required=True)
    arguments = parser.parse_args()

    binary = arguments.binary
    directory = arguments.dir
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "plan.txt").write_text(PLAN)
    rows = np.arange(8 * 256).reshape(8, 256)
    echo = ((rows * 37) % 4001 - 2000).astype("<i2")
    echo.tofile(directory / "echo.bin")

    results = []

    def record(name, problems):
        results.append((name, problems))
        print(f"selftest: {name}: {'passed' if not problems else 'FAILED'}")
        for problem in problems:
            print(f"    {problem}")

    code, output = run(binary, 0, directory, "--seed", "1")
    problems = [] if code == 0 else [f"exit {code}"] + output.splitlines()[-5:]
    record("clean run", problems + check_clean(output, directory, echo))

    code, output = run(binary, 0, directory, "--seed", "2",
                       "--x-reference", str(directory / "outputs.trace"))
    record("clean unknown-state repeat", [] if code == 0 else [f"exit {code}"])

    code, output = run(binary, 1, directory, "--seed", "1")
    flags = packet_flags(directory)
    record("bad FCS is flagged", [] if flags and all(flag & 1 for flag in flags) else
           [f"flags {sorted(set(flags))}"])

    code, output = run(binary, 2, directory, "--seed", "1")
    flags = packet_flags(directory)
    record("TXC without shift fails", [] if code != 0 and "setup" in output and
           any(flag & 4 for flag in flags) else [f"exit {code}"])

    run(binary, 3, directory, "--seed", "1")
    code, output = run(binary, 3, directory, "--seed", "2",
                       "--x-reference", str(directory / "outputs.trace"))
    record("uninitialized output fails", [] if code != 0 and "output status differs" in output
           else [f"exit {code}"])

    code, output = run(binary, 4, directory, "--seed", "1")
    record("missing lock times out", [] if code != 0 and "time-out" in output else [f"exit {code}"])

    (directory / "plan.txt").write_text(PLAN + "event 20 lane_swap 1\n")
    code, output = run(binary, 0, directory, "--seed", "1")
    record("unknown plan item fails", [] if code != 0 and "unknown event" in output
           else [f"exit {code}"])

    passed = sum(1 for _, problems in results if not problems)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
