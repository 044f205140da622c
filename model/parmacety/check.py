# =============================================================================
# check.py : compare the testbench packets with the model
# =============================================================================

import argparse
import math
import os
import struct
import sys

import numpy as np

from . import case as case_file
from . import datapath, packets, timing

SENT_RECORD = 8 + 4 + 4 + 512
FRAME_TIME_US = 1e6 / 128e3
LATENCY_LIMIT_PS = 1_000_000_000
STARTUP_FRAMES = 24
RELOCK_FRAMES = 3
CLOCK_RELOCK_FRAMES = 8
OUTPUT_BLOCK = 24


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- input files
def load_sent(path):
    if not os.path.isfile(path):
        raise CheckError("%s: missing" % path)
    data = open(path, "rb").read()
    if len(data) == 0:
        raise CheckError("%s: empty" % path)
    if len(data) % SENT_RECORD:
        raise CheckError("%s: truncated (%d bytes, records of %d)" % (path, len(data), SENT_RECORD))
    record = np.dtype([("time", "<u8"), ("counter", "u1"), ("marker", "u1"), ("status", "u1"),
                       ("errors", "u1"), ("reserved", "<u4"), ("samples", "<i2", (256,))])
    frames = np.frombuffer(data, dtype=record)
    if np.any(frames["reserved"]):
        raise CheckError("%s: reserved field not zero" % path)
    if np.any(np.diff(frames["time"].astype(np.int64)) <= 0):
        raise CheckError("%s: frame times do not rise" % path)
    return frames


def load_packets(path):
    if not os.path.isfile(path):
        raise CheckError("%s: missing" % path)
    data = open(path, "rb").read()
    result = []
    offset = 0
    while offset < len(data):
        if offset + 16 > len(data):
            raise CheckError("%s: truncated record header at byte %d" % (path, offset))
        time, length, flags = struct.unpack_from("<QII", data, offset)
        offset += 16
        if offset + length > len(data):
            raise CheckError("%s: truncated frame at byte %d" % (path, offset))
        result.append((time, flags, data[offset:offset + length]))
        offset += length
    return result


# ---------------------------------------------------------------- expectations
def frame_slots(frames):
    """Frame slot of every sent frame, counted from the first, from the send times.

    Case files count sync and event frames in slots, and frames due during a
    clock stop are not logged, so the sent index lags the slot after a stop.
    """
    step = np.diff(frames["time"].astype(np.int64)) / (FRAME_TIME_US * 1e6)
    slots = np.concatenate([[0], np.cumsum(np.maximum(np.round(step), 1))]).astype(np.int64)
    return slots


class Loss:
    """A loss event known only to lie within sent frames [low, high]."""

    def __init__(self, low, high, lost_low, lost_high, cause):
        self.low, self.high = low, high
        self.lost_low, self.lost_high = lost_low, lost_high
        self.cause = cause


def loss_sources(frames, case):
    count = len(frames)
    sources = [Loss(0, STARTUP_FRAMES, 0, STARTUP_FRAMES, "startup")]
    errors = frames["errors"]
    for index in np.nonzero(errors & 0x07)[0]:
        sources.append(Loss(index - 1, index + RELOCK_FRAMES, index, index + RELOCK_FRAMES,
                            "error 0x%x at frame %d" % (errors[index], index)))
    for index in np.nonzero(errors & 0x08)[0]:
        sources.append(Loss(index - 1, index + CLOCK_RELOCK_FRAMES, index,
                            index + CLOCK_RELOCK_FRAMES, "clock stop before frame %d" % index))
    slots = frame_slots(frames)
    for event in case["events"]:
        if event["kind"] != "pll_unlock":
            continue
        if event["domain"] != "link":
            raise CheckError("pll_unlock of domain %s is not modelled" % event["domain"])
        frame = int(np.searchsorted(slots, int(event["frame"])))
        length = int(math.ceil(float(event["us"]) / FRAME_TIME_US)) + CLOCK_RELOCK_FRAMES
        sources.append(Loss(frame - 1, frame + length, frame, frame + length,
                            "link PLL unlock at frame %d" % frame))
    markers = np.nonzero(frames["marker"])[0]
    missing = []
    for sync in case["sync_frames"]:
        sync = int(np.searchsorted(slots, int(sync)))
        if sync + 4 >= count or np.any((markers >= sync - 1) & (markers <= sync + 4)):
            continue
        low = sync + timing.MARKER_TIMEOUT - 2
        sources.append(Loss(low, low + 6, -1, -2, "marker missing after sync %d" % sync))
        missing.append(low + 2)
    return sources, missing


class Ping:
    def __init__(self, number, kind, start):
        self.number = number
        self.kind = kind
        self.start = start
        self.end = None
        self.outputs = 0
        self.state = "clean"
        self.flag_window = None
        self.end_window = None
        self.reason = ""


def plan_pings(frames, case, sources, missing):
    count = len(frames)
    end_time = int(frames["time"][-1]) + int(case["drain_us"]) * 1_000_000

    def finished(frame):
        return frame < count and int(frames["time"][frame]) + LATENCY_LIMIT_PS <= end_time

    markers = [int(m) for m in np.nonzero(frames["marker"])[0]]
    starts = sorted([(m, "marker") for m in markers] + [(m, "missing") for m in missing])
    pings = [Ping(number, kind, start) for number, (start, kind) in enumerate(starts)]
    ambiguous_from = None
    range_samples = packets.RESET_REGISTERS["RANGE_SAMPLES"]

    for ping in pings:
        if ambiguous_from is not None:
            ping.state = "ambiguous"
            ping.reason = "follows ambiguous ping %d" % ambiguous_from
            continue
        if ping.kind == "missing":
            ping.state = "flagged" if finished(ping.start + 6) else "open"
            continue
        lost = [s for s in sources if s.lost_low <= ping.start <= s.lost_high]
        if lost:
            ping.state = "ambiguous"
            ping.reason = "marker frame may be lost (%s)" % lost[0].cause
            ambiguous_from = ping.number
            continue
        following = [m for m in markers if m > ping.start]
        if not following:
            ping.state = "open"
            continue
        ping.end = following[0] - 1
        ping.outputs = min((following[0] - ping.start) // 2, range_samples)
        marker = ping.start
        for source in sources:
            high = max(source.high, source.lost_high)
            if high < marker - 70 or source.low > ping.end + 3:
                continue
            if source.low >= marker - 62 and high <= ping.end - 3:
                low_c = max(0, int(math.ceil((source.low - 2 - marker) / 2)))
                high_c = max(0, (high + 2 - marker) // 2)
                window = (low_c, high_c)
                if ping.flag_window is None or window[0] < ping.flag_window[0]:
                    ping.flag_window = window
                    ping.reason = source.cause
                    ping.end_window = window if source.cause.startswith("marker missing") else None
                ping.state = "flagged"
                continue
            ping.state = "ambiguous"
            ping.reason = "loss near the ping edges (%s)" % source.cause
            break
        if ping.state == "ambiguous":
            ambiguous_from = ping.number
            continue
        if not finished(ping.end + 1):
            ping.state = "open"
    return pings


def model_records(frames, ping, outputs, beams, memory):
    """Type 0 records [outputs, beams] of the first outputs of a ping."""
    samples = frames["samples"].astype(np.int64)
    counters = frames["counter"].astype(np.int64)
    blocks = []
    for first in range(0, outputs, OUTPUT_BLOCK):
        ranges = np.arange(first, min(outputs, first + OUTPUT_BLOCK), dtype=np.int64)
        newest = ping.start + 2 * ranges
        blocks.append(datapath.beam_records(samples, counters, newest, ranges, beams, memory))
    if not blocks:
        return np.zeros((0, beams), dtype=np.int64)
    return np.concatenate(blocks)


# ---------------------------------------------------------------- comparison
def check(case, beams, directory, out=None, memory=None):
    """Returns (passed, failed); raises CheckError on unusable input."""
    out = out or sys.stdout
    frames = load_sent(os.path.join(directory, "sent.bin"))
    received = load_packets(os.path.join(directory, "packets.bin"))
    if len(frames) > int(case["run_frames"]):
        raise CheckError("sent.bin holds %d frames, more than run_frames" % len(frames))
    memory = memory or datapath.Memory()
    per_sample = datapath.packet_samples(beams)
    sources, missing = loss_sources(frames, case)
    pings = plan_pings(frames, case, sources, missing)
    by_number = {p.number: p for p in pings}

    problems = []
    parsed = []
    for index, (time, flags, frame) in enumerate(received):
        if flags:
            problems.append("packet %d: testbench flags 0x%x" % (index, flags))
            continue
        fields, error = packets.parse_frame(frame)
        if error:
            problems.append("packet %d: %s" % (index, error))
            continue
        fields["time"] = time
        fields["frame"] = frame
        fields["index"] = index
        parsed.append(fields)

    # stream order, sequence numbers and IP identification
    for position, fields in enumerate(parsed):
        if fields["sequence"] != position:
            problems.append("packet %d: sequence %d, expected %d"
                            % (fields["index"], fields["sequence"], position))
            break
        if fields["identification"] != position & 0xFFFF:
            problems.append("packet %d: IP identification %d, expected %d"
                            % (fields["index"], fields["identification"], position & 0xFFFF))
            break
    last_ping = -1
    for fields in parsed:
        if fields["ping"] < last_ping:
            problems.append("packet %d: ping %d after ping %d" % (fields["index"], fields["ping"], last_ping))
            break
        last_ping = fields["ping"]

    grouped = {}
    for fields in parsed:
        grouped.setdefault(fields["ping"], []).append(fields)
    for number in sorted(grouped):
        if number not in by_number:
            problems.append("packets for ping %d, which the sent frames do not hold" % number)

    passed = failed = 0
    checked_packets = 0
    for ping in pings:
        found = grouped.get(ping.number, [])
        status = [f for f in found if f["type"] == packets.TYPE_STATUS]
        beam = [f for f in found if f["type"] != packets.TYPE_STATUS]
        label = "ping %d %s %d" % (ping.number, ping.kind, ping.start)
        if ping.state in ("open", "ambiguous"):
            note = "not checked (%s%s)" % (ping.state, ", " + ping.reason if ping.reason else "")
            if ping.state == "ambiguous" and not case["allow_ambiguous"]:
                failed += 1
                print("%s: FAIL ambiguous, %s" % (label, ping.reason), file=out)
            else:
                print("%s: %s, %d packets" % (label, note, len(found)), file=out)
            continue
        errors, checked = check_ping(ping, status, beam, frames, beams, per_sample, memory)
        checked_packets += checked
        if errors:
            failed += 1
            print("%s: FAIL %s" % (label, "; ".join(errors[:4])), file=out)
        else:
            passed += 1
            summary = ping.state
            if ping.state == "flagged":
                summary += " at range %s" % (status[0]["first"] if status else "-")
            print("%s: ok, %s, %d outputs, %d packets" % (label, summary, ping.outputs, len(found)),
                  file=out)

    for problem in problems:
        print("stream: FAIL %s" % problem, file=out)
    failed += len(problems)
    if checked_packets == 0:
        print("stream: FAIL no packet was checked", file=out)
        failed += 1
    return passed, failed


def check_ping(ping, status, beam, frames, beams, per_sample, memory):
    errors = []
    checked = 0
    flags = 0

    if ping.kind == "missing":
        if len(status) != 1:
            errors.append("%d status packets for a missing marker" % len(status))
        if beam:
            errors.append("%d beam packets for a missing marker" % len(beam))
        for fields in status:
            errors += check_status(fields, ping, beams)
            checked += 1
        return errors, checked

    # sample count reached before the flag, or the early end of a ping cut by a missing marker
    limit = ping.outputs
    if ping.state == "flagged":
        if status:
            first = status[0]["first"]
            low, high = ping.flag_window
            if not low <= first <= high:
                errors.append("status range %d outside %d..%d" % (first, low, high))
            limit = first
        elif ping.end_window is not None and beam:
            limit = beam[-1]["first"] + beam[-1]["count"]
            low, high = ping.end_window
            if not low <= limit <= high + 1:
                errors.append("unflagged end at range %d outside %d..%d" % (limit, low, high))
        else:
            errors.append("no status packet for a flagged ping")
            limit = 0
    elif status:
        errors.append("status packet for a clean ping")
    if len(status) > 1:
        errors.append("%d status packets" % len(status))
    if status and beam and beam[-1]["index"] > status[0]["index"]:
        errors.append("beam packet after the status packet")

    ranges = np.arange(ping.outputs)
    groups = packets.group_samples(ranges, per_sample)
    if ping.state == "flagged" and status:
        groups = [g for g in groups if g[0] + g[1] <= limit]
    elif ping.state == "flagged":
        groups = [g for g in groups if g[0] < limit]
        if groups:
            groups[-1] = (groups[-1][0], limit - groups[-1][0])
    if len(beam) != len(groups):
        errors.append("%d beam packets, expected %d" % (len(beam), len(groups)))

    needed = max([g[0] + g[1] for g in groups[:len(beam)]] + [0])
    records = model_records(frames, ping, needed, beams, memory)
    for fields, (first, count) in zip(beam, groups):
        payload = packets.beam_payload(packets.TYPE_MAGNITUDE, beams, ping.number, first, count,
                                       flags, fields["sequence"], records[first:first + count])
        expected = packets.ethernet_frame(payload, fields["identification"])
        checked += 1
        if fields["frame"] != expected:
            errors.append("packet at range %d differs from the model (%s)"
                          % (first, describe(fields, first, count)))
        newest = ping.start + 2 * (first + count - 1)
        delay = int(fields["time"]) - int(frames["time"][newest])
        if delay > LATENCY_LIMIT_PS or delay <= 0:
            errors.append("packet at range %d leaves %.1f us after its last frame"
                          % (first, delay / 1e6))
    for fields in status:
        errors += check_status(fields, ping, beams)
        checked += 1
    return errors, checked


def check_status(fields, ping, beams):
    payload = packets.beam_payload(packets.TYPE_STATUS, beams, ping.number, fields["first"], 0,
                                   packets.FLAG_FLAGGED, fields["sequence"])
    expected = packets.ethernet_frame(payload, fields["identification"])
    if fields["frame"] != expected:
        return ["status packet differs from the model"]
    return []


def describe(fields, first, count):
    header = fields["payload"][:16]
    parts = []
    if fields["first"] != first:
        parts.append("range %d" % fields["first"])
    if fields["count"] != count:
        parts.append("count %d" % fields["count"])
    if fields["flags"]:
        parts.append("flags 0x%x" % fields["flags"])
    if not parts:
        parts.append("header %s" % header.hex())
    return ", ".join(parts)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m parmacety.check")
    parser.add_argument("--beams", type=int, required=True, choices=(128, 256))
    parser.add_argument("--case", required=True)
    parser.add_argument("--dir", required=True)
    args = parser.parse_args(argv)
    try:
        case = case_file.load(args.case)
        if args.beams not in case["variants"]:
            raise CheckError("case does not run with %d beams" % args.beams)
        passed, failed = check(case, args.beams, args.dir)
    except (OSError, ValueError, case_file.CaseError, CheckError) as error:
        print("check: FAIL %s" % error)
        print("0 passed, 1 failed")
        return 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
