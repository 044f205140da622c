# =============================================================================
# emulate.py : behavioural front end and image for checker tests
# =============================================================================

import argparse
import math
import os
import sys

import numpy as np

from . import case as case_file
from . import check as checker
from . import datapath, packets, stimulus, timing

FRAME_PS = 7_812_500
START_PS = 40_000_000
LATENCY_PS = 100_000_000
STARTUP_LOST = 8
BYTE_PS = 8_000
PROC_HZ = 73.728e6


def front_end(case):
    """Sent frame records as the testbench logs them."""
    echo = stimulus.echo_samples(case["echo"])
    events = {}
    for event in case["events"]:
        events.setdefault(int(event["frame"]), []).append(event)
    syncs = set(int(s) for s in case["sync_frames"])
    frame_ps = FRAME_PS / (1 + case["clocks_ppm"]["link"] * 1e-6)
    open_until = (0, 0)
    counter_offset = 0
    stopped = False
    count = int(case["run_frames"])
    record = np.dtype([("time", "<u8"), ("counter", "u1"), ("marker", "u1"), ("status", "u1"),
                       ("errors", "u1"), ("reserved", "<u4"), ("samples", "<i2", (256,))])
    frames = []
    skipped = 0
    trigger = False
    last_marker = None
    for slot in range(count):
        errors = 0
        for event in events.get(slot, []):
            kind = event["kind"]
            if kind == "clock_stop":
                skipped = int(math.ceil(float(event["us"]) * 1e6 / FRAME_PS))
            elif kind == "counter_skip":
                errors |= 0x04
                counter_offset += 1
            elif kind == "crc_error":
                errors |= 0x01
            elif kind == "sync_error":
                errors |= 0x02
            elif kind == "trigger_open":
                open_until = (slot, slot + int(event["frames"]))
        marker = trigger and not open_until[0] <= slot < open_until[1]
        trigger = slot in syncs
        if marker:
            last_marker = slot
        if skipped:
            skipped -= 1
            stopped = True
            continue
        entry = np.zeros(1, dtype=record)[0]
        entry["time"] = int(round(START_PS + (slot + 1) * frame_ps))
        entry["counter"] = (slot + counter_offset) & 0xFF
        entry["marker"] = marker
        entry["errors"] = errors | (0x08 if stopped else 0)
        stopped = False
        if last_marker is not None and slot - last_marker < len(echo):
            entry["samples"] = echo[slot - last_marker]
        frames.append(entry)
    return np.array(frames, dtype=record)


def interval_losses(times, loss, ppm):
    """Mark the frame-interval loss events of a delivered frame stream in place.

    loss[n] set by the caller is header loss, after which the next frame
    starts a measurement. An interval event is charged to the frame that
    starts the next measurement.
    """
    period_ps = 1e12 / (PROC_HZ * (1 + ppm["osc24"] * 1e-6))
    armed = False
    start = counted = 0
    charged = -1
    for position, time in enumerate(times):
        cycle = time / period_ps
        if armed and cycle - start + 1 > checker.INTERVAL_HIGH and not loss[position]:
            loss[position] = True
            charged = position
            armed = False
        if loss[position] and position != charged:
            armed = False
            continue
        if not armed:
            armed, start, counted = True, cycle, 0
            continue
        counted += 1
        if counted == checker.INTERVAL_FRAMES:
            if cycle - start + 1 < checker.INTERVAL_LOW:
                if position + 1 < len(loss) and not loss[position + 1]:
                    loss[position + 1] = True
                    charged = position + 1
                armed = False
            else:
                start, counted = cycle, 0


def image(frames, case, beams, memory=None):
    """Frames (time, bytes, testbench flags) of an image without timing jitter."""
    memory = memory or datapath.Memory()
    errors = frames["errors"]
    slots = checker.frame_slots(frames)
    resets = checker.reset_events(frames, case, slots)
    proc = [r for r in resets if r.domain == "proc"]

    # delivered frames, in one epoch per clk_proc reset
    bounds = [0] + [r.index - 1 for r in proc] + [len(frames)]
    resumes = [0] + [r.after + STARTUP_LOST for r in proc]
    delivered = []
    loss = []
    epochs = []
    for epoch in range(len(proc) + 1):
        first = len(delivered)
        pending = True
        for index in range(resumes[epoch], bounds[epoch + 1]):
            lost = index < STARTUP_LOST or errors[index] & 0x03
            if errors[index] & 0x08:
                lost = True
            if lost:
                pending = True
                continue
            delivered.append(index)
            loss.append(pending or bool(errors[index] & 0x04))
            pending = False
        epochs.append((first, len(delivered)))
    delivered = np.array(delivered, dtype=np.int64)
    loss = np.array(loss, dtype=bool)
    markers = frames["marker"][delivered].astype(bool)
    subset = frames[delivered]

    # loss events and period descriptors of every epoch
    periods = []
    for epoch, (first, last) in enumerate(epochs):
        local = loss[first:last]
        missing = []
        for sync in case["sync_frames"]:
            sync = int(np.searchsorted(slots, int(sync)))
            if not resumes[epoch] <= sync < bounds[epoch + 1]:
                continue
            if sync + 4 < len(frames) and not frames["marker"][max(0, sync - 1):sync + 5].any():
                position = np.searchsorted(delivered[first:last], sync + timing.MARKER_TIMEOUT + 1)
                if position < last - first:
                    missing.append(int(position))
                    local[position] = True
        interval_losses(subset["time"][first:last].astype(np.float64), local, case["clocks_ppm"])
        for d in timing.descriptors(markers[first:last], local, missing):
            d["frame"] += first
            d["epoch"] = epoch
            periods.append(d)

    # beam records of every output in a ping
    records = {}
    sent_outputs = [d for d in periods if d["in_ping"] and not d["flagged"]]
    for start in range(0, len(sent_outputs), checker.OUTPUT_BLOCK):
        block = sent_outputs[start:start + checker.OUTPUT_BLOCK]
        newest = np.array([d["frame"] for d in block])
        ranges = np.array([d["range"] for d in block])
        values = datapath.beam_records(subset["samples"].astype(np.int64),
                                       subset["counter"].astype(np.int64),
                                       newest, ranges, beams, memory)
        for d, row in zip(block, values):
            records[d["frame"]] = row

    # packet builder, which drops its open packet at a clk_proc reset
    per_sample = datapath.packet_samples(beams)
    planned = []
    for epoch in range(len(epochs)):
        current = None
        dropped = set()

        def plan(kind, args, frame_index):
            time = int(subset["time"][frame_index]) + LATENCY_PS
            planned.append(dict(time=time, epoch=epoch, kind=kind, args=args))

        for d in periods:
            if d["epoch"] != epoch or not d["in_ping"]:
                continue
            if current is not None and (d["ping"] != current["ping"] or d["ping_start"]):
                if current["samples"]:
                    plan(packets.TYPE_MAGNITUDE, (current["ping"], current["first"],
                                                  len(current["samples"]), 0,
                                                  np.array(current["samples"])), d["frame"])
                current = None
            if d["flagged"]:
                if d["ping"] not in dropped:
                    dropped.add(d["ping"])
                    plan(packets.TYPE_STATUS, (d["ping"], d["range"], 0, packets.FLAG_FLAGGED),
                         d["frame"])
                current = None
                continue
            if current is None:
                current = dict(ping=d["ping"], first=d["range"], samples=[])
            current["samples"].append(records[d["frame"]])
            if len(current["samples"]) == per_sample:
                plan(packets.TYPE_MAGNITUDE, (current["ping"], current["first"], per_sample, 0,
                                              np.array(current["samples"])), d["frame"])
                current = None
    planned.sort(key=lambda p: p["time"])
    return transmit(planned, resets, beams)


def transmit(planned, resets, beams):
    """Sequence numbers, and the packets a reset drops or cuts on the wire."""
    result = []
    sequence = 0
    last_time = 0
    drops = {}
    for item in planned:
        kind, args, time = item["kind"], item["args"], item["time"]
        length = len(packets.ethernet_frame(packets.beam_payload(kind, beams, *args[:4], 0, *args[4:]), 0))
        begin = time - (length + 8) * BYTE_PS
        stale = item["epoch"] < sum(1 for r in resets if r.domain == "proc" and r.start <= time)
        hit = [r for r in resets if r.start <= time and begin <= r.end + checker.RESET_GUARD_PS]
        if stale or hit:
            reset = hit[0] if hit else [r for r in resets if r.domain == "proc" and r.start <= time][-1]
            if begin < reset.start and reset not in drops:
                payload = packets.beam_payload(kind, beams, *args[:4], sequence, *args[4:])
                frame = packets.ethernet_frame(payload, sequence)
                kept = max(14, (reset.start - begin) // BYTE_PS - 8)
                result.append((reset.start + 100_000, frame[:kept], checker.PHY_TX_ERROR | 0x01))
            drops[reset] = True
            continue
        since = [r for r in resets if last_time < r.start <= time]
        flags = args[3]
        if since:
            sequence = 0
            if since[-1].domain == "eth" and drops.get(since[-1]):
                flags |= packets.FLAG_DROPPED
        payload = packets.beam_payload(kind, beams, args[0], args[1], args[2], flags, sequence,
                                       *args[4:])
        result.append((time, packets.ethernet_frame(payload, sequence), 0))
        sequence += 1
        last_time = time
    return result


def write_run(directory, frames, sent_packets):
    os.makedirs(directory, exist_ok=True)
    frames.tofile(os.path.join(directory, "sent.bin"))
    with open(os.path.join(directory, "packets.bin"), "wb") as handle:
        for time, frame, flags in sent_packets:
            handle.write(np.array([time], dtype="<u8").tobytes())
            handle.write(np.array([len(frame), flags], dtype="<u4").tobytes())
            handle.write(frame)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m parmacety.emulate")
    parser.add_argument("case")
    parser.add_argument("--beams", type=int, required=True, choices=(128, 256))
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    case = case_file.load(args.case)
    frames = front_end(case)
    write_run(args.out, frames, image(frames, case, args.beams))
    return 0


if __name__ == "__main__":
    sys.exit(main())
