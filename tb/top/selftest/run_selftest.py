#!/usr/bin/env python3
# =============================================================================
# run_selftest.py : testbench self-test against planted faults
# =============================================================================

import argparse
import math
import re
import struct
import subprocess
import sys
import zlib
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


# -----------------------------------------------------------------------------
# Host frames
# -----------------------------------------------------------------------------

def with_fcs(frame, bad=False):
    frame += bytes(max(0, 60 - len(frame)))
    return frame + struct.pack("<I", (zlib.crc32(frame) & 0xFFFFFFFF) ^ (1 if bad else 0))


def arp_request():
    body = struct.pack(">HHBBH", 1, 0x0800, 6, 4, 1) + bytes.fromhex("020000000010c0a80a01")
    body += bytes(6) + bytes.fromhex("c0a80a02")
    return with_fcs(bytes.fromhex("ffffffffffff020000000010") + b"\x08\x06" + body)


def ipv4_frame(protocol, payload):
    header = struct.pack(">BBHHHBBHII", 0x45, 0, 20 + len(payload), 1, 0x4000, 64, protocol, 0,
                         0xC0A80A01, 0xC0A80A02)
    return bytes.fromhex("020000000001020000000010") + b"\x08\x00" + header + payload


def echo_request():
    return with_fcs(ipv4_frame(1, struct.pack(">BBHHH", 8, 0, 0, 0x5053, 3) + bytes(range(32))))


def udp_request(session, bad=False):
    payload = struct.pack(">IIHHBBHI", session, 5, 1, 0, 1, 0, 0, 0)
    return with_fcs(ipv4_frame(17, struct.pack(">HHHH", 40000, 30001, 8 + len(payload), 0) + payload),
                    bad)


# at_frame, after, frame, FCS good; every good frame gets an answer from the
# loopback top. Frame 1 looks like frame 3 but gets no answer, so the answer
# to frame 3 must not be credited to it.
HOST = [(20, -1, arp_request(), True),
        (20, 0, udp_request(2, bad=True), False),
        (22, 0, echo_request(), True),
        (30, 2, udp_request(2), True),
        (31, 3, udp_request(3), True),
        (45, -1, udp_request(4), True)]

# Host frame 5 waits for an MDIO frame to reach bit 44
MDIO_AIMED = {5: 44}
PLAN += "".join("host %d %d %d %d%s\n" % (at, len(frame), after, good,
                                          " mdio %d" % MDIO_AIMED[index] if index in MDIO_AIMED else "")
                for index, (at, after, frame, good) in enumerate(HOST))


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


def read_records(path):
    data = path.read_bytes()
    result = []
    offset = 0
    while offset < len(data):
        time, length, flag = struct.unpack_from("<QII", data, offset)
        result.append((time, flag, data[offset + 16:offset + 16 + length]))
        offset += 16 + length
    if offset != len(data):
        raise ValueError("%s is truncated" % path.name)
    return result


def packet_flags(directory):
    return [flag for _, flag, _ in read_records(directory / "packets.bin")]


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

    # Host frames on the receive pins, as logged and as the loopback top saw them
    sent = read_records(directory / "host.bin")
    if [(frame, flag) for _, flag, frame in sent] != [(frame, 0 if good else 1)
                                                    for _, _, frame, good in HOST]:
        problems.append("host.bin differs from the planned host frames")
    if any(b[0] <= a[0] for a, b in zip(sent, sent[1:])):
        problems.append("host.bin times do not rise")
    for index, (_, _, frame, good) in enumerate(HOST):
        line = f"selftest: rx frame {index} length {len(frame)} fcs {'ok' if good else 'bad'}"
        if line not in output:
            problems.append(f"missing '{line}'")
    if output.count("selftest: rx frame") != len(HOST):
        problems.append("the loopback top saw other frames")
    answered = sum(1 for _, _, _, good in HOST if good)
    if f"tb: host sent {len(HOST)} of {len(HOST)} frames, {answered} answers seen, 0 waits" not in output:
        problems.append("host frames or answers miscounted")
    return problems


# -----------------------------------------------------------------------------
# PHY management
# -----------------------------------------------------------------------------

# Frames of the loopback top after each PHY reset, as the PHY model logs
# them, and the data its master reads
MDIO_SCRIPT = [("write", 1, 9, 0x0200, "whole"), ("write", 1, 0, 0x1340, "whole"),
               ("read", 1, 2, 0x0D5E, "whole"), ("write", 1, 4, 0x0DE1, "whole"),
               ("read", 1, 4, 0x0DE1, "whole"), ("read", 1, 1, 0x7929, "whole"),
               ("read", 5, 2, 0xFFFF, "absent"), ("read", 1, 1, 0x792D, "whole")]

MDIO_FAULTS = [(6, "MDC at clk_proc / 16 fails", "MDC period"),
               (7, "write cut after four data bits fails", "preamble of 20 ones"),
               (8, "MDIO moved at the MDC rise fails", "MDIO hold"),
               (9, "read turnaround driven fails", "first turnaround bit of a read"),
               (10, "access during the PHY reset fails", "while phy_reset_n is low"),
               (11, "MDC stopped in a frame fails", "MDC stopped"),
               (12, "31-bit preamble fails", "preamble of 31 ones"),
               (13, "frame one cycle past the PHY reset bound fails", "idle after 40.7 ns required")]


def mdio_reads(output):
    return [(int(phy), int(reg), int(data, 16)) for phy, reg, data in
            re.findall(r"selftest: mdio read phy (\d+) reg (\d+) data ([0-9a-f]{4})", output)]


def mdio_log(directory):
    frames, resets = [], []
    for line in (directory / "mdio.txt").read_text().splitlines():
        words = line.split()
        if words[1] == "frame":
            frames.append((int(words[0]), int(words[2]), words[3], int(words[4]), int(words[5]),
                           int(words[6], 16), words[7]))
        elif words[1] == "reset":
            resets.append((int(words[0]), int(words[2])))
    return frames, resets


def check_mdio(output, directory):
    problems = []
    expected = [(phy, reg, data) for op, phy, reg, data, _ in MDIO_SCRIPT if op == "read"]
    if mdio_reads(output)[:len(expected)] != expected:
        problems.append(f"MDIO reads {mdio_reads(output)[:len(expected)]}")
    frames, resets = mdio_log(directory)
    rises = [time for time, level in resets if level]
    if not rises:
        return problems + ["no PHY reset release logged"]
    after = [frame[2:] for frame in frames if frame[1] > rises[0]][:len(MDIO_SCRIPT)]
    if after != MDIO_SCRIPT:
        problems.append(f"MDIO frames {after}")
    if "tb: mdio: " not in output or " 0 errors" not in output.split("tb: mdio: ")[1].split("\n")[0]:
        problems.append("the PHY model reports errors")

    # The aimed host frame starts between the rises of bits 44 and 45
    for index, bit in MDIO_AIMED.items():
        end, _, frame = read_records(directory / "host.bin")[index]
        start = end - (8 + len(frame)) * 8000
        inside = [(first, (last - first) / 63) for last, first, *_ in frames if first <= start <= last]
        if not inside or not (inside[0][0] + bit * inside[0][1] <= start <=
                              inside[0][0] + (bit + 1) * inside[0][1]):
            problems.append(f"host frame {index} starts at {start / 1e6:.3f} us, not at MDIO bit {bit}")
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
    (directory / "host_frames.bin").write_bytes(b"".join(frame for _, _, frame, _ in HOST))

    results = []

    def record(name, problems):
        results.append((name, problems))
        print(f"selftest: {name}: {'passed' if not problems else 'FAILED'}")
        for problem in problems:
            print(f"    {problem}")

    code, output = run(binary, 0, directory, "--seed", "1")
    problems = [] if code == 0 else [f"exit {code}"] + output.splitlines()[-5:]
    record("clean run", problems + check_clean(output, directory, echo))
    record("clean PHY management", check_mdio(output, directory))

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

    for fault, name, message in MDIO_FAULTS:
        code, output = run(binary, fault, directory, "--seed", "1")
        record(name, [] if code != 0 and f"mdio: " in output and message in output
               else [f"exit {code}"] + [line for line in output.splitlines() if "mdio" in line][:3])

    (directory / "plan.txt").write_text(PLAN + "mdio_read_delay_ns 450\n")
    code, output = run(binary, 0, directory, "--seed", "1")
    record("read data driven after 450 ns are missed",
           [] if mdio_reads(output) and mdio_reads(output)[0] != (1, 2, 0x0D5E)
           else [f"reads {mdio_reads(output)[:2]}"])
    (directory / "plan.txt").write_text(PLAN)

    code, output = run(binary, 4, directory, "--seed", "1")
    record("missing lock times out", [] if code != 0 and "time-out" in output else [f"exit {code}"])

    code, output = run(binary, 5, directory, "--seed", "1", "--answer-timeout-us", "100")
    record("missing answer times out", [] if code != 0 and "no answer to host frame 0" in output
           else [f"exit {code}"])

    code, output = run(binary, 0, directory, "--seed", "1", "--rx-taps", "0",
                       "--answer-timeout-us", "100")
    record("receive data at zero delay taps fails", [] if code != 0 and "no answer to host frame"
           in output else [f"exit {code}"])

    (directory / "plan.txt").write_text(PLAN + "lane_offset_ps 3300 0 0 0 0\n")
    code, output = run(binary, 0, directory, "--seed", "1")
    record("lane data at a capture edge fails", [] if "selftest: lane 0 good 0 " in output
           and "selftest: lane 1 good 0 " not in output else [f"exit {code}"])
    (directory / "plan.txt").write_text(PLAN)

    (directory / "host_frames.bin").write_bytes(HOST[0][2])
    code, output = run(binary, 0, directory, "--seed", "1")
    record("short host frame file fails", [] if code != 0 and "host_frames.bin holds" in output
           else [f"exit {code}"])
    (directory / "host_frames.bin").write_bytes(b"".join(frame for _, _, frame, _ in HOST))

    (directory / "plan.txt").write_text(PLAN + "event 20 lane_swap 1\n")
    code, output = run(binary, 0, directory, "--seed", "1")
    record("unknown plan item fails", [] if code != 0 and "unknown event" in output
           else [f"exit {code}"])

    # The loopback top has no link training to judge a lane fault by
    (directory / "plan.txt").write_text(PLAN + "event 20 lane_stuck 2 0 3\n")
    code, output = run(binary, 0, directory, "--seed", "1")
    record("lane fault without training signals fails", [] if code != 0 and "lane faults need" in output
           else [f"exit {code}"])

    passed = sum(1 for _, problems in results if not problems)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
