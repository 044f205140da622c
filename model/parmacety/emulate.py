# =============================================================================
# emulate.py : behavioural front end and image for checker tests
# =============================================================================

import argparse
import math
import os
import struct
import sys

import numpy as np

from . import case as case_file
from . import check as checker
from . import datapath, exchange, host, packets, registers, stimulus, timing

FRAME_PS = 7_812_500
START_PS = 40_000_000
LATENCY_PS = 100_000_000
STARTUP_LOST = 8
BYTE_PS = 8_000
PROC_HZ = 73.728e6

# full outage: a header reaches ping timing after the frame's last bit, and
# the status packet of an empty ping leaves after the wait ends
HEADER_PS = 300_000
OUTAGE_STATUS_PS = 20_000_000

# frames lost after a lane fault while the link trains again
LANE_RECOVERY_FRAMES = 20

# host exchange: execution after arrival, answers after execution
EXECUTE_PS = 12_000_000
ANSWER_PS = 20_000_000
DECIDE_PS = 3_000_000
SWAP_PS = 18_000_000
GAP_PS = 12 * BYTE_PS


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
    faulty = case_file.lane_fault_slots(case)
    for slot in range(count):
        errors = checker.LANE_FAULT if slot in faulty else 0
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


def lane_lost(frames):
    """Sent frames that a lane fault loses: its own and LANE_RECOVERY_FRAMES
    after them, while the link trains again."""
    faulty = (frames["errors"] & checker.LANE_FAULT) != 0
    lost = faulty.copy()
    for index in np.flatnonzero(faulty):
        lost[index:index + LANE_RECOVERY_FRAMES + 1] = True
    return lost


def delivery(frames, resumes, bounds):
    """Delivered frames of every epoch and the loss bit of their headers,
    with the delivered sent indices, their loss bits and the epochs as
    (first, end) positions."""
    errors = frames["errors"]
    faulted = lane_lost(frames)
    delivered = []
    loss = []
    epochs = []
    for epoch in range(len(resumes)):
        first = len(delivered)
        pending = True
        for index in range(resumes[epoch], bounds[epoch + 1]):
            lost = index < STARTUP_LOST or errors[index] & 0x03
            if errors[index] & 0x08:
                lost = True
            if lost or faulted[index]:
                pending = True
                continue
            delivered.append(index)
            loss.append(pending or bool(errors[index] & 0x04))
            pending = False
        epochs.append((first, len(delivered)))
    return np.array(delivered, dtype=np.int64), np.array(loss, dtype=bool), epochs


def header_log(frames, case):
    """Lines of headers.txt: every delivered header with its time, counter,
    marker and loss bit."""
    delivered, loss, _ = delivery(frames, [0], [0, len(frames)])
    return ["%d %d %d %d" % (int(frames["time"][index]) + HEADER_PS, frames["counter"][index],
                             frames["marker"][index], lost)
            for index, lost in zip(delivered, loss)]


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


def outage_starts(case, times, markers):
    """Empty pings that a full outage starts by time, as (position of the
    next frame delivered, start time, sync slot) in start order."""
    cycle = 1e12 / (PROC_HZ * (1 + case["clocks_ppm"]["osc24"] * 1e-6))
    wait = checker.OUTAGE_CYCLES * cycle
    end_time = int(times[-1]) + int(case["drain_us"]) * 1_000_000
    headers = np.asarray(times, dtype=np.int64) + HEADER_PS
    result = []
    syncs = sorted(int(s) for s in case["sync_frames"])
    for sync, following in zip(syncs, syncs[1:] + [None]):
        start = slot_start(case, sync) + 3 * cycle
        restart = slot_start(case, following) + 3 * cycle if following is not None else math.inf
        position = int(np.searchsorted(headers, start))
        for _ in range(timing.MARKER_TIMEOUT):
            if position < len(headers) and headers[position] <= start + wait:
                if markers[position]:
                    break
                start = headers[position]
                position += 1
                continue
            # a trigger during the wait starts it again
            if (position < len(headers) or start + wait <= end_time) and restart > start + wait:
                result.append((position, int(round(start + wait)), sync))
            break
    return sorted(result, key=lambda outage: outage[1])


def outage_packets(planned, periods, outages, subset, epoch):
    """The silent link flags the ping in progress before each outage, and
    every empty ping sends its status packet when it starts."""
    times = subset["time"].astype(np.int64)
    for position, start, _ in outages:
        before = [d for d in periods if d["frame"] + 1 < position]
        last = before[-1] if before else None
        if (last is not None and last["in_ping"] and not last.get("empty")
                and not any(p["kind"] == packets.TYPE_STATUS and p["args"][0] == last["ping"]
                            for p in planned)):
            planned.append(dict(time=int(times[position - 1]) + checker.SILENCE_PS + LATENCY_PS,
                                epoch=epoch, kind=packets.TYPE_STATUS,
                                args=(last["ping"], last["range"] + 1, 0,
                                      packets.FLAG_FLAGGED | last["bank"])))
        same = [outage[1] for outage in outages if outage[0] == position]
        rank = same.index(start)
        owned = [d for d in periods if d["frame"] + 1 >= position and d.get("empty")]
        if owned:
            number = owned[0]["ping"] - (len(same) - 1 - rank)
        else:
            number = (last["ping"] + 1 if last else 0) + rank
        planned.append(dict(time=start + OUTAGE_STATUS_PS, epoch=epoch, kind=packets.TYPE_STATUS,
                            args=(number, 0, 0, packets.FLAG_FLAGGED)))


def slot_start(case, slot):
    """Start of a frame slot, whose logged time is that of its last content bit."""
    scale = 1 + case["clocks_ppm"]["link"] * 1e-6
    last_bit = max(b + int(s) for b, s in zip(checker.LAST_BIT, case["lane_skew_bits"]))
    bit_ps = 1e12 / (checker.LINK_BIT_HZ * scale)
    return int(round(START_PS + (slot + 1) * FRAME_PS / scale - (last_bit + 1) * bit_ps))


def schedule(case):
    """Host frames as sent, each with its arrival, execution and answer times.

    Returns (item, arrival, execution, answer) in sending order, with None
    for a time that does not apply. A frame waits for the answer it is told
    to wait for, as the testbench does.
    """
    result = []
    answered = {}
    previous_end = -GAP_PS
    executed = 0
    for item in host.build(case):
        ready = max(slot_start(case, item.at_frame), previous_end + GAP_PS)
        if item.after >= 0 and item.after in answered:
            ready = max(ready, answered[item.after])
        arrival = ready + host.wire_ps(item.frame)
        previous_end = arrival
        execution = answer = None
        if item.reply:
            if item.kind in ("register", "weight_load"):
                execution = max(arrival, executed) + EXECUTE_PS
                executed = execution
                answer = execution + ANSWER_PS
            elif item.kind == "repeat":
                answer = max(arrival, executed) + ANSWER_PS
            else:
                answer = arrival + ANSWER_PS
            answered[item.index] = answer
        result.append((item, arrival, execution, answer))
    return result


def host_log(case):
    return [(arrival, 1 if item.fcs_bad else 0, item.frame) for item, arrival, _, _ in schedule(case)]


def host_exchange(case, beams, memory, swaps):
    """The exchange after every host frame, and the answers as (time, kind, answer)."""
    traffic = exchange.Exchange(beams, memory, swaps)
    answers = []
    for item, arrival, execution, answer_time in schedule(case):
        if item.fcs_bad or not traffic.addressed(item, arrival):
            continue
        kind = {"arp": "arp", "ping": "icmp"}.get(item.kind, "register")
        answer = exchange.Answer(item, arrival, kind)
        if kind == "register":
            if not exchange.formed(item):
                continue
            moment = execution if execution is not None else arrival
            traffic.request(answer, moment, moment)
        answers.append((answer_time, kind, answer))
    traffic.finish()
    return traffic, answers


def answer_frame(kind, answer, settings, identification):
    if kind == "arp":
        return host.arp_reply(answer.item.frame, settings)
    if kind == "icmp":
        return host.echo_reply(answer.item.frame, settings, identification)
    return host.register_reply(answer.request, settings, answer.payload, identification)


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
    delivered, loss, epochs = delivery(frames, resumes, bounds)
    markers = frames["marker"][delivered].astype(bool)
    marked = set(np.flatnonzero(frames["marker"] & ~lane_lost(frames)).tolist())
    subset = frames[delivered]

    # loss events and period descriptors of every epoch
    periods = []
    outages = outage_starts(case, subset["time"], markers) if len(epochs) == 1 else []
    for epoch, (first, last) in enumerate(epochs):
        local = loss[first:last]
        missing = []
        syncs = [int(s) for s in case["sync_frames"]]
        for sync, following in zip(syncs, syncs[1:] + [None]):
            if any(sync == outage[2] for outage in outages):
                continue
            sync = int(np.searchsorted(slots, sync))
            if not resumes[epoch] <= sync < bounds[epoch + 1]:
                continue
            # a trigger before the 64th header starts the wait again
            position = np.searchsorted(delivered[first:last], sync)
            if following is not None and np.searchsorted(slots, following) <= delivered[
                    min(last - 1, first + position + timing.MARKER_TIMEOUT - 1)]:
                continue
            if sync + 4 < len(frames) and not marked & set(range(sync - 1, sync + 5)):
                position = np.searchsorted(delivered[first:last], sync + timing.MARKER_TIMEOUT + 1)
                if position < last - first:
                    missing.append(int(position))
                    local[position] = True
        interval_losses(subset["time"][first:last].astype(np.float64), local, case["clocks_ppm"])
        for d in timing.descriptors(markers[first:last], local, missing,
                                    outages=[outage[0] for outage in outages]):
            d["frame"] += first
            d["epoch"] = epoch
            periods.append(d)

    # host exchange, with a bank swap at output 0 of every ping
    times = subset["time"].astype(np.int64)

    def decided(d):
        following = d["frame"] + 1
        time = int(times[following]) if following < len(times) else int(times[-1]) + FRAME_PS
        return time + DECIDE_PS

    starts = [d for d in periods if d["ping_start"]]
    swaps = [exchange.Swap(position, decided(d) + SWAP_PS, decided(d) + SWAP_PS)
             for position, d in enumerate(starts)]
    traffic, answers = host_exchange(case, beams, memory, swaps)
    timeline = traffic.timeline
    position = -1
    for d in periods:
        if d["ping_start"]:
            position += 1
        d["bank"], d["memory"] = traffic.bank_of(position)
        if d["in_ping"]:
            limit = timeline.values("RANGE_SAMPLES", decided(d))[0]
            d["in_ping"] = d["range"] < limit
            d["ping_start"] = d["in_ping"] and d["range"] == 0

    # beam records of every output in a ping
    records = {}
    sent_outputs = [d for d in periods if d["in_ping"] and not d["flagged"]]
    for start in range(0, len(sent_outputs), checker.OUTPUT_BLOCK):
        block = sent_outputs[start:start + checker.OUTPUT_BLOCK]
        for bank_memory in {id(d["memory"]): d["memory"] for d in block}.values():
            part = [d for d in block if d["memory"] is bank_memory]
            newest = np.array([d["frame"] for d in part])
            ranges = np.array([d["range"] for d in part])
            values = datapath.beam_outputs(subset["samples"].astype(np.int64),
                                           subset["counter"].astype(np.int64),
                                           newest, ranges, beams, bank_memory, part[0]["bank"])
            for position, d in enumerate(part):
                records[d["frame"]] = values[:, position]

    # packet builder, which drops its open packet at a clk_proc reset
    per_sample = datapath.packet_samples(beams)
    planned = []
    for epoch in range(len(epochs)):
        current = None
        dropped = set()

        def plan(kind, args, frame_index):
            time = int(subset["time"][frame_index]) + LATENCY_PS
            planned.append(dict(time=time, epoch=epoch, kind=kind, args=args))

        def plan_beam(current, count, frame_index):
            plan_pair(planned, current, count, int(subset["time"][frame_index]) + LATENCY_PS, epoch)

        for d in periods:
            if d["epoch"] != epoch:
                continue
            if d.get("empty"):
                dropped.add(d["ping"])
                current = None
                continue
            if not d["in_ping"]:
                # the range limit closes the open packet short
                if current is not None and d["ping"] == current["ping"] and current["samples"]:
                    plan_beam(current, len(current["samples"]), d["frame"])
                    current = None
                continue
            if current is not None and (d["ping"] != current["ping"] or d["ping_start"]):
                if current["samples"]:
                    plan_beam(current, len(current["samples"]), d["frame"])
                current = None
            if d["flagged"]:
                if d["ping"] not in dropped:
                    dropped.add(d["ping"])
                    plan(packets.TYPE_STATUS, (d["ping"], d["range"], 0,
                                               packets.FLAG_FLAGGED | d["bank"]), d["frame"])
                current = None
                continue
            if current is None:
                current = dict(ping=d["ping"], first=d["range"], samples=[], bank=d["bank"])
            current["samples"].append(records[d["frame"]])
            if len(current["samples"]) == per_sample:
                plan_beam(current, per_sample, d["frame"])
                current = None
        if epoch == len(epochs) - 1:
            outage_packets(planned, periods, outages, subset, epoch)
            end_silence(planned, periods, dropped, current, subset, case, epoch)
    for time, kind, answer in answers:
        planned.append(dict(time=time, epoch=0, kind=kind, args=answer))
    planned.sort(key=lambda p: p["time"])
    return transmit(planned, resets, beams, timeline)


def plan_pair(planned, current, count, time, epoch):
    """The type 0 packet of a group of samples and the type 1 packet after it."""
    records = np.array(current["samples"])
    for kind in packets.BEAM_TYPES:
        args = (current["ping"], current["first"], count, current["bank"], records[:, kind])
        length = len(packets.ethernet_frame(packets.beam_payload(kind, 0, *args[:4], 0, args[4]), 0))
        planned.append(dict(time=time, epoch=epoch, kind=kind, args=args))
        time += (length + 20) * BYTE_PS


def end_silence(planned, periods, dropped, current, subset, case, epoch):
    """Ping timing flags the ping in progress 32 frame times after the last
    header, which discards the open packet and sends the status packet, or
    closes the open packet short when the ping is no longer sent."""
    if int(case["drain_us"]) * 1_000_000 <= checker.SILENCE_PS + checker.SILENCE_MARGIN_PS:
        return
    last = [d for d in periods if d["epoch"] == epoch and d["ping"] == periods[-1]["ping"]]
    if not periods or not any(d["ping_start"] or d["in_ping"] for d in last):
        return
    time = int(subset["time"][-1]) + checker.SILENCE_PS + LATENCY_PS
    final = last[-1]
    if not final["in_ping"]:
        if current is not None and current["samples"]:
            plan_pair(planned, current, len(current["samples"]), time, epoch)
        return
    if final["ping"] in dropped:
        return
    planned.append(dict(time=time, epoch=epoch, kind=packets.TYPE_STATUS, args=(
        final["ping"], final["range"] + 1, 0, packets.FLAG_FLAGGED | final["bank"])))


def transmit(planned, resets, beams, timeline=None):
    """Sequence numbers, and the packets a reset drops or cuts on the wire."""
    timeline = timeline or exchange.Timeline()
    result = []
    sequence = 0
    identification = 0
    last_time = 0
    drops = {}
    restarts = sorted(r.start for r in resets if r.domain == "proc")
    sent = dropped = 0
    for item in planned:
        kind, args, time = item["kind"], item["args"], item["time"]
        while restarts and restarts[0] <= time:
            restarts.pop(0)
            sent = dropped = 0
        if kind == "register":
            counted(args, sent, dropped)
        if kind in ("arp", "icmp", "register"):
            # an answer, which counts in the IP identification unless it is ARP
            settings = timeline.settings(time)[0]
            frame = answer_frame(kind, args, settings, identification)
            settings = timeline.settings(time - host.wire_ps(frame))[0]
            frame = answer_frame(kind, args, settings, identification)
            result.append((time, frame, 0))
            identification += kind != "arp"
            continue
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
            dropped += reset.domain == "eth"
            continue
        since = [r for r in resets if last_time < r.start <= time]
        flags = args[3]
        if since:
            sequence = identification = 0
            if since[-1].domain == "eth" and drops.get(since[-1]):
                flags |= packets.FLAG_DROPPED
        payload = packets.beam_payload(kind, beams, args[0], args[1], args[2], flags, sequence,
                                       *args[4:])
        frame = packets.ethernet_frame(payload, identification)
        settings = timeline.settings(time - host.wire_ps(frame))[0]
        frame = packets.ethernet_frame(payload, identification, dict(packets.RESET_REGISTERS, **settings))
        result.append((time, frame, 0))
        sequence += 1
        identification += 1
        sent += 1
        last_time = time
    return result


def counted(answer, sent, dropped):
    """A reply with the packet counts of the image when it is sent."""
    if answer.repeat_of is not None:
        answer.payload = answer.repeat_of.payload
        return
    payload = bytearray(answer.payload)
    for position, (operation, address, _) in enumerate(answer.request["ops"]):
        name = registers.SHELL.get(address, ("",))[0]
        if operation == registers.READ and name in checker.COUNTED:
            offset = host.REQUEST_HEADER + 8 * position + 4
            payload[offset:offset + 4] = struct.pack(">I", sent if name == "PACKETS_SENT" else dropped)
    answer.payload = bytes(payload)


def write_records(path, records):
    with open(path, "wb") as handle:
        for time, frame, flags in records:
            handle.write(np.array([time], dtype="<u8").tobytes())
            handle.write(np.array([len(frame), flags], dtype="<u4").tobytes())
            handle.write(frame)


def write_run(directory, frames, sent_packets, host_frames=None, headers=None):
    os.makedirs(directory, exist_ok=True)
    frames.tofile(os.path.join(directory, "sent.bin"))
    write_records(os.path.join(directory, "packets.bin"), sent_packets)
    if headers is not None:
        with open(os.path.join(directory, "headers.txt"), "w") as handle:
            handle.write("".join(line + "\n" for line in headers))
    if host_frames is not None:
        write_records(os.path.join(directory, "host.bin"),
                      [(time, frame, flags) for time, flags, frame in host_frames])


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m parmacety.emulate")
    parser.add_argument("case")
    parser.add_argument("--beams", type=int, required=True, choices=(128, 256))
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    case = case_file.load(args.case)
    frames = front_end(case)
    headers = header_log(frames, case) if case_file.lane_fault_slots(case) else None
    write_run(args.out, frames, image(frames, case, args.beams), host_log(case), headers)
    return 0


if __name__ == "__main__":
    sys.exit(main())
