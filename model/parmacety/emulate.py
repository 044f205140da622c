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


def front_end(case):
    """Sent frame records as the testbench logs them."""
    echo = stimulus.echo_samples(case["echo"])
    events = {}
    for event in case["events"]:
        events.setdefault(int(event["frame"]), []).append(event)
    syncs = set(int(s) for s in case["sync_frames"])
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
        entry["time"] = START_PS + (slot + 1) * FRAME_PS
        entry["counter"] = (slot + counter_offset) & 0xFF
        entry["marker"] = marker
        entry["errors"] = errors | (0x08 if stopped else 0)
        stopped = False
        if last_marker is not None and slot - last_marker < len(echo):
            entry["samples"] = echo[slot - last_marker]
        frames.append(entry)
    return np.array(frames, dtype=record)


def image(frames, case, beams, memory=None):
    """Packets (time, frame bytes) of an image without timing jitter."""
    memory = memory or datapath.Memory()
    errors = frames["errors"]
    delivered = []
    loss = []
    pending = True
    for index in range(len(frames)):
        lost = index < STARTUP_LOST or errors[index] & 0x03
        if errors[index] & 0x08:
            pending = True
            lost = True
        if lost:
            pending = True
            continue
        delivered.append(index)
        loss.append(pending or bool(errors[index] & 0x04))
        pending = False
    delivered = np.array(delivered)
    loss = np.array(loss)
    markers = frames["marker"][delivered].astype(bool)
    missing = []
    slots = checker.frame_slots(frames)
    for sync in case["sync_frames"]:
        sync = int(np.searchsorted(slots, int(sync)))
        if sync + 4 < len(frames) and not frames["marker"][max(0, sync - 1):sync + 5].any():
            position = np.searchsorted(delivered, sync + timing.MARKER_TIMEOUT + 1)
            if position < len(delivered):
                missing.append(int(position))
                loss[position] = True
    periods = timing.descriptors(markers, loss, missing)

    # beam records of every output in a ping
    subset = frames[delivered]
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

    # packet builder
    per_sample = datapath.packet_samples(beams)
    result = []
    current = None
    dropped = set()

    def send(payload_args, frame_index, kind=packets.TYPE_MAGNITUDE):
        sequence = len(result)
        payload = packets.beam_payload(kind, beams, *payload_args[:4], sequence, *payload_args[4:])
        time = int(subset["time"][frame_index]) + LATENCY_PS
        result.append((time, packets.ethernet_frame(payload, sequence)))

    for d in periods:
        if not d["in_ping"]:
            continue
        if current is not None and (d["ping"] != current["ping"] or d["ping_start"]):
            if current["samples"]:
                send((current["ping"], current["first"], len(current["samples"]), 0,
                      np.array(current["samples"])), d["frame"])
            current = None
        if d["flagged"]:
            if d["ping"] not in dropped:
                dropped.add(d["ping"])
                send((d["ping"], d["range"], 0, packets.FLAG_FLAGGED), d["frame"], packets.TYPE_STATUS)
            current = None
            continue
        if current is None:
            current = dict(ping=d["ping"], first=d["range"], samples=[])
        current["samples"].append(records[d["frame"]])
        if len(current["samples"]) == per_sample:
            send((current["ping"], current["first"], per_sample, 0, np.array(current["samples"])),
                 d["frame"])
            current = None
    return result


def write_run(directory, frames, sent_packets):
    os.makedirs(directory, exist_ok=True)
    frames.tofile(os.path.join(directory, "sent.bin"))
    with open(os.path.join(directory, "packets.bin"), "wb") as handle:
        for time, frame in sent_packets:
            handle.write(np.array([time], dtype="<u8").tobytes())
            handle.write(np.array([len(frame), 0], dtype="<u4").tobytes())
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
