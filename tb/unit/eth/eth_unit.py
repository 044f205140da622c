#!/usr/bin/env python3
# =============================================================================
# eth_unit.py : beam_output unit stimulus and frame checker
# =============================================================================

import argparse
import json
import random
import sys
import zlib

DEFAULT_CONFIG = {
    "source_mac": "020000000001",
    "host_mac": "ffffffffffff",
    "source_ip": "c0a80a02",
    "host_ip": "c0a80a01",
    "source_port": 30000,
    "dest_port": 30000,
    "readout_port": 30002,
    "register_port": 30001,
    "reply_mac": "02aabbccdd01",
    "reply_ip": "c0a80a05",
    "reply_port": 40001,
}

PREAMBLE = bytes([0x55] * 7 + [0xD5])
MINIMUM_GAP = 12
ABORT_WINDOW_PS = 2_000_000
EPOCH_SLACK_PS = 200_000
QUEUE_SLACK_PS = 1_000_000

# A frame that leaves whole is counted as sent unless rst_eth_tx asserts
# between two clk_eth_tx cycles before and three clk_proc cycles after its
# last byte left, when its return can be lost in the reset handshake.
RETURN_BEFORE_CYCLES = 2
RETURN_AFTER_CYCLES = 3
PACE_SLACK_CYCLES = 8
READOUT_WORDS = 133


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------

def descriptor(range_index, ping, in_ping, ping_start, flagged, replay, bank):
    return ((range_index & 0xFFFF) | (ping & 0xFFFF) << 16 | in_ping << 32 | ping_start << 33
            | flagged << 34 | replay << 35 | bank << 36)


def period_list(case):
    """Period descriptors in order, with ("outage", ping) where ping timing
    starts an empty ping without frames. Every output of such a ping is
    flagged, as ping timing forms them once frames return."""
    periods = []
    ping = case.get("ping_first", 0) & 0xFFFF
    previous = (ping - 1) & 0xFFFF
    for index in range(case.get("idle_before", 2)):
        periods.append(("period", descriptor(index, previous, 0, 0, 0, 0, 0)))
    for entry in case["pings"]:
        length = entry["length"]
        limit = entry.get("limit", length)
        flag_from = 0 if entry.get("outage") else entry.get("flag_from")
        if entry.get("outage"):
            periods.append(("outage", ping))
        cut = entry.get("cut")
        if cut is not None:
            flag_from = cut if flag_from is None else min(flag_from, cut)
        for c in range(length):
            if c == cut:
                periods.append(("cut", (ping, c, int(c < limit))))
            flagged = int(flag_from is not None and c >= flag_from)
            periods.append(("period", descriptor(c, ping, int(c < limit), int(c == 0), flagged,
                                                 entry.get("replay", 0), entry.get("bank", 0))))
        if cut is not None and cut >= length:
            periods.append(("cut", (ping, cut, int(cut < limit))))
        previous = ping
        ping = (ping + 1) & 0xFFFF
    last_length = case["pings"][-1]["length"] if case["pings"] else 0
    for index in range(case.get("idle_after", 2)):
        periods.append(("period", descriptor(last_length + index, previous, 0, 0, 0, 0, 0)))
    return periods


def generate(case, path):
    rng = random.Random(case.get("seed", 1))
    records = case["records"]
    types = case.get("types", 1)
    period_cycles = case.get("period_cycles", 1152)
    dense = case.get("dense", False)
    config = dict(DEFAULT_CONFIG, **case.get("config", {}))
    resets = sorted(case.get("resets", []), key=lambda r: (r["period"], r["offset"]))

    lines = ["C %s %s %s %s %x %x %d %d %d %x %x %s %s %x" % (
        config["source_mac"], config["host_mac"], config["source_ip"], config["host_ip"],
        config["source_port"], config["dest_port"], records, case["samples"], types,
        config["readout_port"], config["register_port"], config["reply_mac"], config["reply_ip"],
        config["reply_port"])]
    extra = other_traffic(case, config, random.Random(case.get("seed", 1) + 7919))

    cycle = case.get("start_cycle", 300)
    count = types * records
    first_at_start = False
    outage_cycles = case.get("outage_cycles", 3000)
    number = -1
    for kind, desc in period_list(case):
        if kind == "outage":
            lines.append("O %d %d" % (cycle + outage_cycles // 2, desc))
            cycle += outage_cycles
            continue
        if kind == "cut":
            lines.append("K %d %d %d %d" % ((cycle + outage_cycles // 2,) + desc))
            cycle += outage_cycles
            continue
        number += 1
        period_start = cycle
        if dense:
            offsets = list(range(count))
        else:
            offsets = sorted(rng.sample(range(period_cycles - 80), count))
            if first_at_start:
                offsets[0] = 0
        first_at_start = False
        events = []
        for position, offset in enumerate(offsets):
            last = int(position % records == records - 1)
            events.append((period_start + 20 + offset, "R", "%d %04x %d %012x" % (
                position // records, rng.getrandbits(16), last, desc)))
        next_start = period_start + period_cycles
        for reset in resets:
            if reset["period"] != number:
                continue
            at = period_start + reset["offset"]
            if reset["domain"] == "proc":
                # The beam core restarts with clk_proc, so the rest of this
                # period is never delivered, and the next period begins with a
                # record in the first cycle after the reset.
                events = [e for e in events if e[0] < at]
                events.append((at, "P", "%d" % reset["cycles"]))
                next_start = at + reset["cycles"] - 20
                first_at_start = True
            else:
                events.append((at, "E", "%d" % reset["cycles"]))
        events.extend((period_start + offset, kind, rest) for offset, kind, rest in extra.get(number, []))
        if any(kind == "P" for _, kind, _ in events):
            at = [when for when, kind, _ in events if kind == "P"][0]
            events = [e for e in events if e[0] <= at]
        events.sort(key=lambda e: e[0])
        for at, kind, rest in events:
            lines.append("%s %d %s" % (kind, at, rest))
        cycle = max(next_start, events[-1][0] + 1) if events else next_start
    lines.append("X %d %d" % (cycle, case.get("drain_cycles", 20000)))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def repeated(entries):
    """Expands {"period", "repeat", "step"} entries into one per period."""
    for entry in entries:
        for index in range(entry.get("repeat", 1)):
            yield dict(entry, period=entry["period"] + index * entry.get("step", 1))


def other_traffic(case, config, rng):
    """Readout packets, register replies and ARP answers, keyed by period
    number, as (offset, kind, text) stimulus events."""
    extra = {}
    record = case.get("readout_first", 0)
    for entry in repeated(case.get("readout", [])):
        for _ in range(entry.get("packets", 1)):
            address = (case.get("readout_address", 0x1000) + 130 * record) & 0xFFFFFF
            words = [record, address, 0x00010000] + [rng.getrandbits(32) for _ in range(130)]
            extra.setdefault(entry["period"], []).append(
                (entry["offset"], "D", "%d %s" % (len(words), " ".join("%08x" % w for w in words))))
            record += 1
    session = rng.getrandbits(32)
    sequence = rng.getrandbits(16)
    for entry in repeated(case.get("replies", [])):
        count = entry.get("count", 1)
        entries = [rng.getrandbits(16) for _ in range(4 * count)]
        extra.setdefault(entry["period"], []).append(
            (entry["offset"], "Y", "%d %08x %08x %s" % (count, session, sequence,
                                                       " ".join("%04x" % e for e in entries))))
        sequence += 1
    for entry in repeated(case.get("answers", [])):
        requester = bytes([0x02] + [rng.getrandbits(8) for _ in range(5)])
        requester_ip = bytes([192, 168, 10, rng.randrange(3, 250)])
        source_mac = bytes.fromhex(config["source_mac"])
        source_ip = bytes.fromhex(config["source_ip"])
        frame = (requester + source_mac + b"\x08\x06" + b"\x00\x01\x08\x00\x06\x04\x00\x02"
                 + source_mac + source_ip + requester + requester_ip)
        extra.setdefault(entry["period"], []).append(
            (entry["offset"], "A", "%d %s" % (len(frame), " ".join("%02x" % b for b in frame))))
    return extra


# -----------------------------------------------------------------------------
# Reference packet builder
# -----------------------------------------------------------------------------

class Packet:
    def __init__(self, kind, ping, range_index, bank, replay, flagged):
        self.kind = kind
        self.ping = ping
        self.range = range_index
        self.bank = bank
        self.replay = replay
        self.flagged = flagged
        self.samples = 0
        self.data = []
        self.close_cycle = None
        self.epoch = 0

    def key(self):
        return (self.kind, self.ping, self.range, self.samples,
                self.bank | self.flagged << 1 | self.replay << 3, tuple(self.data))


def read_stimulus(path):
    config = None
    events = []
    others = {"readout": [], "reply": [], "answer": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if not parts:
                continue
            kind = parts[0]
            try:
                if kind == "C":
                    config = {
                        "source_mac": bytes.fromhex(parts[1].rjust(12, "0")),
                        "host_mac": bytes.fromhex(parts[2].rjust(12, "0")),
                        "source_ip": bytes.fromhex(parts[3].rjust(8, "0")),
                        "host_ip": bytes.fromhex(parts[4].rjust(8, "0")),
                        "source_port": int(parts[5], 16),
                        "dest_port": int(parts[6], 16),
                        "records": int(parts[7]),
                        "samples": int(parts[8]),
                        "types": int(parts[9]),
                        "readout_port": int(parts[10], 16),
                        "register_port": int(parts[11], 16),
                        "reply_mac": bytes.fromhex(parts[12].rjust(12, "0")),
                        "reply_ip": bytes.fromhex(parts[13].rjust(8, "0")),
                        "reply_port": int(parts[14], 16),
                    }
                elif kind == "R":
                    events.append(("R", int(parts[1]), int(parts[2]), int(parts[3], 16),
                                   int(parts[4]), int(parts[5], 16)))
                elif kind in ("P", "E", "X", "O"):
                    events.append((kind, int(parts[1]), int(parts[2])))
                elif kind == "K":
                    events.append((kind, int(parts[1]), int(parts[2]), int(parts[3]), int(parts[4])))
                elif kind == "D":
                    words = [int(word, 16) for word in parts[3:]]
                    if len(words) != int(parts[2]):
                        raise ValueError(kind)
                    payload = b"".join(word.to_bytes(4, "big") for word in words)
                    others["readout"].append((int(parts[1]), payload))
                elif kind == "Y":
                    count = int(parts[2])
                    entries = [int(entry, 16) for entry in parts[5:]]
                    if len(entries) != 4 * count:
                        raise ValueError(kind)
                    payload = (int(parts[3], 16).to_bytes(4, "big") + int(parts[4], 16).to_bytes(4, "big")
                               + bytes([0, count, 0, 0])
                               + b"".join(entry.to_bytes(2, "big") for entry in entries))
                    others["reply"].append((int(parts[1]), payload))
                elif kind == "A":
                    frame = bytes(int(byte, 16) for byte in parts[3:])
                    if len(frame) != int(parts[2]):
                        raise ValueError(kind)
                    others["answer"].append((int(parts[1]), frame + bytes(max(0, 60 - len(frame)))))
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                raise CheckError("stimulus line %d not understood: %s" % (number, line.strip()))
    if config is None:
        raise CheckError("stimulus has no C line")
    return config, events, others


def reference_packets(config, events):
    """Packets in commit order, following the packet rules of the specification."""
    limit = max(config["samples"], 1)
    types = min(config["types"], 2)
    packets = []
    epoch = 0

    def reset_state():
        return {"open": [None, None], "in_sample": [False, False], "taking": [False, False],
                "known": False, "ping": 0, "suppressed": False, "bank": 0}

    state = reset_state()

    def close(packet, cycle):
        packet.close_cycle = cycle
        packet.epoch = epoch
        packets.append(packet)

    def expand(event):
        # An outage status enters the builder as a flagged one-record sample
        # starting the empty ping, first of type 0, then of type 1.
        if event[0] == "O":
            desc = descriptor(0, event[2], 1, 1, 1, 0, 0)
            return [("R", event[1], 0, 0, 1, desc), ("R", event[1], 1, 0, 1, desc)]
        # A cut ping hands over its next output, flagged, with the bank of
        # the ping's latest sample, or bank 0 when it has none yet.
        if event[0] == "K":
            _, cycle, ping, range_index, send = event
            start = int(send and range_index == 0)
            desc = ("K", ping, range_index, send, start)
            return [("R", cycle, 0, 0, 1, desc), ("R", cycle, 1, 0, 1, desc)]
        return [event]

    for event in [record for item in events for record in expand(item)]:
        if event[0] == "P":
            epoch += 1
            state = reset_state()
            continue
        if event[0] != "R":
            continue
        _, cycle, record_type, data, last, desc = event
        if isinstance(desc, tuple):
            _, ping, range_index, send, start = desc
            desc = descriptor(range_index, ping, send, start, 1, 0,
                              0 if start else state["bank"])
        if record_type >= types:
            continue
        t = record_type
        if not state["in_sample"][t]:
            range_index = desc & 0xFFFF
            ping = (desc >> 16) & 0xFFFF
            in_ping = (desc >> 32) & 1
            ping_start = (desc >> 33) & 1
            flagged = (desc >> 34) & 1
            replay = (desc >> 35) & 1
            bank = (desc >> 36) & 1

            same = state["known"] and ping == state["ping"]
            dropped_ping = same and state["suppressed"]
            packet = state["open"][t]
            new_packet = packet is not None and (
                not in_ping or ping_start or ping != packet.ping or packet.samples >= limit)
            flag_start = bool(in_ping and flagged and not dropped_ping)
            take = bool(in_ping and not flagged and not dropped_ping)

            if in_ping and not same:
                state["known"], state["ping"], state["suppressed"] = True, ping, bool(flagged)
                state["bank"] = bank
            elif flag_start:
                state["suppressed"] = True

            if new_packet:
                close(packet, cycle)
                state["open"][t] = None
            elif packet is not None and not take:
                state["open"][t] = None

            if flag_start:
                other = 1 - t
                if state["open"][other] is not None and state["open"][other].ping == ping:
                    state["open"][other] = None
                    state["taking"][other] = False
                close(Packet(2, ping, range_index, bank, replay, 1), cycle)

            if take and state["open"][t] is None:
                state["open"][t] = Packet(t, ping, range_index, bank, replay, 0)
            state["taking"][t] = take

        if state["taking"][t]:
            packet = state["open"][t]
            packet.data.append(data)
            if last:
                packet.samples += 1
                if packet.samples >= limit:
                    close(packet, cycle)
                    state["open"][t] = None
        state["in_sample"][t] = not last
    return packets, epoch


# -----------------------------------------------------------------------------
# Frame checks
# -----------------------------------------------------------------------------

def ones_complement_sum(data):
    total = 0
    for index in range(0, len(data), 2):
        total += data[index] << 8 | data[index + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def parse_frame(config, wire):
    """Checks one frame field by field and returns its kind with, for a beam
    packet, its header and records, and otherwise its payload."""
    if wire[:8] != PREAMBLE:
        raise CheckError("preamble or SFD wrong: %s" % wire[:8].hex())
    frame = wire[8:]
    if len(frame) < 64:
        raise CheckError("frame of %d bytes is below 64" % len(frame))
    body, fcs = frame[:-4], frame[-4:]
    if zlib.crc32(body).to_bytes(4, "little") != fcs:
        raise CheckError("FCS wrong")
    if body[12:14] == b"\x08\x06":
        return {"kind": "answer", "payload": body}
    if body[6:12] != config["source_mac"]:
        raise CheckError("source MAC wrong")
    if body[12:14] != b"\x08\x00":
        raise CheckError("EtherType wrong")
    ip = body[14:34]
    if ip[0] != 0x45 or ip[1] != 0x00:
        raise CheckError("IPv4 version, IHL or DSCP wrong")
    total_length = ip[2] << 8 | ip[3]
    if total_length > 1500:
        raise CheckError("IP total length %d above the MTU" % total_length)
    if 14 + total_length > len(body):
        raise CheckError("IP total length %d longer than the frame" % total_length)
    if ip[6:8] != b"\x40\x00" or ip[8] != 64 or ip[9] != 17:
        raise CheckError("IPv4 flags, TTL or protocol wrong")
    if ones_complement_sum(ip) != 0xFFFF:
        raise CheckError("IPv4 header checksum wrong")
    udp = body[34:14 + total_length]
    if (udp[4] << 8 | udp[5]) != len(udp) or udp[6:8] != b"\x00\x00":
        raise CheckError("UDP length or checksum wrong")
    padding = body[14 + total_length:]
    if any(padding) or (padding and len(body) != 60):
        raise CheckError("padding wrong")
    if ip[12:16] != config["source_ip"]:
        raise CheckError("IP source address wrong")
    identification = ip[4] << 8 | ip[5]
    ports = (udp[0] << 8 | udp[1], udp[2] << 8 | udp[3])
    to_host = body[0:6] == config["host_mac"] and ip[16:20] == config["host_ip"]
    if to_host and ports == (config["readout_port"], config["readout_port"]):
        return {"kind": "readout", "payload": udp[8:], "identification": identification}
    if (body[0:6] == config["reply_mac"] and ip[16:20] == config["reply_ip"]
            and ports == (config["register_port"], config["reply_port"])):
        return {"kind": "reply", "payload": udp[8:], "identification": identification}
    if not to_host:
        raise CheckError("destination MAC or IP address wrong")
    if ports != (config["source_port"], config["dest_port"]):
        raise CheckError("UDP ports %d, %d wrong" % ports)
    payload = udp[8:]
    if len(payload) < 16:
        raise CheckError("beam header truncated")
    header = {
        "kind": "beam",
        "identification": identification,
        "version": payload[0],
        "type": payload[1],
        "records": payload[2] << 8 | payload[3],
        "ping": payload[4] << 8 | payload[5],
        "range": payload[6] << 8 | payload[7],
        "samples": payload[8],
        "flags": payload[9],
        "width": payload[10] << 8 | payload[11],
        "sequence": int.from_bytes(payload[12:16], "big"),
    }
    if header["version"] != 1 or header["width"] != 16 or header["records"] != config["records"]:
        raise CheckError("beam header version, width or records wrong")
    records = payload[16:]
    if header["type"] == 2:
        if header["samples"] != 0 or records:
            raise CheckError("ping status packet carries records")
    elif header["type"] < 2:
        if not 1 <= header["samples"] <= config["samples"]:
            raise CheckError("sample count %d out of range" % header["samples"])
        if len(records) != 2 * header["samples"] * config["records"]:
            raise CheckError("payload of %d bytes does not match the sample count" % len(records))
    else:
        raise CheckError("unknown packet type %d" % header["type"])
    header["data"] = tuple(records[i] << 8 | records[i + 1] for i in range(0, len(records), 2))
    return header


def read_capture(path):
    frames, resets, summary, periods = [], [], None, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if not parts:
                continue
            try:
                if parts[0] == "T":
                    periods = (int(parts[1]), int(parts[2]))
                elif parts[0] == "F":
                    frames.append({"time": int(parts[1]), "start": int(parts[2]), "end": int(parts[3]),
                                   "error": int(parts[4]),
                                   "wire": bytes.fromhex(parts[5]) if len(parts) > 5 else b""})
                elif parts[0] in ("P", "E"):
                    resets.append((parts[0], int(parts[1])))
                elif parts[0] == "S":
                    summary = (int(parts[1]), int(parts[2]), int(parts[3]))
                else:
                    raise ValueError(parts[0])
            except (ValueError, IndexError):
                raise CheckError("capture line %d not understood" % number)
    if periods is None:
        raise CheckError("capture has no T line")
    if summary is None:
        raise CheckError("capture has no S line, the simulation did not finish")
    return periods, frames, resets, summary


def match_others(mode, kind, expected, received, proc_period, reset_times, end_time):
    """Readout packets, replies and answers in order and byte for byte. An
    item may be missing only in reset mode and only when a reset falls
    between its hand-over and the next item of its kind that arrives."""
    position = 0
    for frame in received:
        start = position
        while position < len(expected) and expected[position][1] != frame["payload"]:
            position += 1
        if position == len(expected):
            raise CheckError("%s at %d ps matches no expected %s in order" % (kind, frame["time"], kind))
        for missing in expected[start:position]:
            given = missing[0] * proc_period
            if mode != "reset" or not any(given <= time <= frame["time"] for time in reset_times):
                raise CheckError("%s handed over at %d ps is missing before the one at %d ps"
                                 % (kind, given, frame["time"]))
        position += 1
    for missing in expected[position:]:
        given = missing[0] * proc_period
        if mode != "reset" or not any(given <= time <= end_time for time in reset_times):
            raise CheckError("%s handed over at %d ps never sent" % (kind, given))


def check(case, stimulus_path, capture_path):
    mode = case.get("mode", "exact")
    config, events, others = read_stimulus(stimulus_path)
    reference, last_epoch = reference_packets(config, events)
    periods, frames, resets, (sent, dropped, harness_failures) = read_capture(capture_path)
    if harness_failures:
        raise CheckError("testbench reported %d errors" % harness_failures)
    proc_period, eth_period = periods
    reset_times = [time for _, time in resets]
    proc_reset_times = [time for kind, time in resets if kind == "P"]
    eth_reset_times = [time for kind, time in resets if kind == "E"]

    def return_at_risk(frame):
        left = frame["time"] - eth_period // 2
        return any(-RETURN_BEFORE_CYCLES * eth_period <= time - left <= RETURN_AFTER_CYCLES * proc_period
                   for time in eth_reset_times)

    # frame checks and numbering
    aborted = sum(1 for frame in frames if frame["error"])
    if case.get("expect_abort") and not aborted:
        raise CheckError("no frame was cut by a reset")
    received = []
    other_frames = {"readout": [], "reply": [], "answer": []}
    previous_end = None
    ip_count = 0
    beam_count = 0
    reset_index = 0
    for frame in frames:
        if previous_end is not None and frame["start"] - previous_end - 1 < MINIMUM_GAP:
            raise CheckError("inter-frame gap of %d cycles at %d ps"
                             % (frame["start"] - previous_end - 1, frame["time"]))
        previous_end = frame["end"]
        frame["start_time"] = frame["start"] * eth_period
        while reset_index < len(reset_times) and reset_times[reset_index] + EPOCH_SLACK_PS < frame["time"]:
            reset_index += 1
            ip_count = 0
            beam_count = 0
        if frame["error"]:
            if not any(0 <= frame["time"] - time <= ABORT_WINDOW_PS for time in reset_times):
                raise CheckError("frame with an error symbol away from any reset at %d ps" % frame["time"])
            frame["kind"] = "cut"
            continue
        header = parse_frame(config, frame["wire"])
        frame["kind"] = header["kind"]
        header["time"] = frame["time"]
        header["start_time"] = frame["start_time"]
        if header["kind"] == "answer":
            other_frames["answer"].append(header)
            continue
        if header["identification"] != ip_count & 0xFFFF:
            raise CheckError("IP identification %d where %d was due at %d ps"
                             % (header["identification"], ip_count & 0xFFFF, frame["time"]))
        ip_count += 1
        if header["kind"] != "beam":
            other_frames[header["kind"]].append(header)
            continue
        if header["sequence"] != beam_count:
            raise CheckError("sequence %d where %d was due at %d ps" % (header["sequence"], beam_count, frame["time"]))
        beam_count += 1
        header["epoch"] = sum(1 for time in proc_reset_times if time + EPOCH_SLACK_PS < frame["time"])
        header["at_risk"] = return_at_risk(frame)
        received.append(header)

    # packets against the reference, in order, with whole packets left out
    position = 0
    gaps = []
    previous_epoch = 0
    previous_at_risk = False
    for header in received:
        if header["epoch"] != previous_epoch:
            while position < len(reference) and reference[position].epoch < header["epoch"]:
                position += 1
            previous_epoch = header["epoch"]
        key = (header["type"], header["ping"], header["range"], header["samples"],
               header["flags"] & ~4, header["data"])
        skipped = []
        while position < len(reference) and reference[position].key() != key:
            if reference[position].epoch != header["epoch"]:
                raise CheckError("packet type %d ping %d range %d at %d ps matches no expected packet"
                                 % (header["type"], header["ping"], header["range"], header["time"]))
            skipped.append(reference[position])
            position += 1
        if position == len(reference):
            raise CheckError("packet type %d ping %d range %d at %d ps matches no expected packet"
                             % (header["type"], header["ping"], header["range"], header["time"]))
        flag_allowed = bool(skipped) or previous_at_risk
        if bool(header["flags"] & 4) != bool(skipped) and not (header["flags"] & 4 and flag_allowed):
            raise CheckError("dropped flag %d after %d missing packets at %d ps"
                             % (header["flags"] >> 2 & 1, len(skipped), header["time"]))
        previous_at_risk = header["at_risk"]
        header["queued_time"] = reference[position].close_cycle * proc_period
        gaps.extend(skipped)
        position += 1
    tail = [p for p in reference[position:] if p.epoch == previous_epoch]
    gaps.extend(tail)

    final = [p for p in reference if p.epoch == last_epoch]
    final_received = [h for h in received if h["epoch"] == last_epoch]
    at_risk = sum(1 for header in final_received if header["at_risk"])
    if not len(final_received) - at_risk <= sent <= len(final_received):
        raise CheckError("packets_sent %d, frames seen %d, %d of them at the end of a reset window"
                         % (sent, len(final_received), at_risk))
    if sent + dropped != len(final):
        raise CheckError("packets_sent %d + packets_dropped %d, expected packets %d" % (sent, dropped, len(final)))

    if mode == "exact":
        if gaps or dropped:
            raise CheckError("%d packets missing, %d counted dropped" % (len(gaps), dropped))
    elif mode == "overflow":
        if not gaps:
            raise CheckError("the overflow case dropped nothing")
    elif mode == "reset":
        window = case.get("reset_window_us", 300) * 1_000_000
        for packet in gaps:
            time = packet.close_cycle * proc_period
            if not any(-window <= time - reset <= window for reset in reset_times):
                raise CheckError("packet ping %d range %d lost away from any reset" % (packet.ping, packet.range))
    else:
        raise CheckError("unknown mode %s" % mode)

    # Readout packets, replies and answers
    end_time = frames[-1]["time"] if frames else 0
    end_time = max([end_time] + reset_times)
    for kind in ("readout", "reply", "answer"):
        match_others(mode, kind, others[kind], other_frames[kind], proc_period, reset_times, end_time)

    # A frame other than a beam or ping status packet never starts while one
    # has been queued for longer than the crossing takes.
    for header in received:
        queued = header["queued_time"] + QUEUE_SLACK_PS
        if any(queued <= time <= header["start_time"] for time in reset_times):
            continue
        for frame in frames:
            if frame["kind"] in ("readout", "reply", "answer") and \
                    queued < frame["start_time"] < header["start_time"]:
                raise CheckError("%s frame started at %d ps while the beam packet queued at %d ps waited"
                                 % (frame["kind"], frame["start_time"], header["queued_time"]))

    # After each of them the link carries no other for as long as it lasted
    shared = [frame for frame in frames if frame["kind"] in ("readout", "reply", "answer")]
    for first, second in zip(shared, shared[1:]):
        if any(first["time"] - EPOCH_SLACK_PS <= time <= second["time"] for time in reset_times):
            continue
        length = first["end"] - first["start"] + 1
        if second["start"] - first["end"] - 1 < length - PACE_SLACK_CYCLES:
            raise CheckError("%s at %d ps follows a %d-cycle %s after %d cycles"
                             % (second["kind"], second["time"], length, first["kind"],
                                second["start"] - first["end"] - 1))

    status = sum(1 for h in received if h["type"] == 2)
    types = sorted({h["type"] for h in received})
    return ("%d frames (%d cut), %d expected packets, %d missing, types %s, %d status, sent %d, dropped %d, "
            "readout %d of %d, replies %d of %d, answers %d of %d"
            % (len(frames), aborted, len(reference), len(gaps), types, status, sent, dropped,
               len(other_frames["readout"]), len(others["readout"]), len(other_frames["reply"]),
               len(others["reply"]), len(other_frames["answer"]), len(others["answer"])))


# -----------------------------------------------------------------------------
# Corrupted captures for the checker's own test
# -----------------------------------------------------------------------------

def corrupt(kind, source, target):
    with open(source) as handle:
        lines = handle.read().splitlines()
    done = False
    for index, line in enumerate(lines):
        parts = line.split()
        if kind == "summary" and parts[0] == "S":
            del lines[index]
            done = True
            break
        if kind == "readout" and parts[0] == "F" and parts[4] == "0" and len(parts[5]) == 2 * 586 \
                and parts[5][2 * 42:2 * 44] == parts[5][2 * 44:2 * 46]:
            wire = bytearray.fromhex(parts[5])
            wire[8 + 42 + 300] ^= 0x80
            wire[-4:] = zlib.crc32(bytes(wire[8:-4])).to_bytes(4, "little")
            parts[5] = wire.hex()
            lines[index] = " ".join(parts)
            done = True
            break
        if kind in ("record", "fcs") and parts[0] == "F" and parts[4] == "0" and len(parts[5]) > 2 * 200:
            wire = bytearray.fromhex(parts[5])
            wire[8 + 100] ^= 0x01
            if kind == "record":
                wire[-4:] = zlib.crc32(bytes(wire[8:-4])).to_bytes(4, "little")
            parts[5] = wire.hex()
            lines[index] = " ".join(parts)
            done = True
            break
    if not done:
        raise SystemExit("no line to corrupt in %s" % source)
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="beam_output unit stimulus and frame checker")
    sub = parser.add_subparsers(dest="command", required=True)
    stimulus = sub.add_parser("stimulus")
    stimulus.add_argument("case")
    stimulus.add_argument("output")
    checker = sub.add_parser("check")
    checker.add_argument("case")
    checker.add_argument("stimulus")
    checker.add_argument("capture")
    damage = sub.add_parser("corrupt")
    damage.add_argument("--kind", choices=("record", "fcs", "summary", "readout"), required=True)
    damage.add_argument("capture")
    damage.add_argument("output")
    arguments = parser.parse_args()

    if arguments.command == "corrupt":
        corrupt(arguments.kind, arguments.capture, arguments.output)
        return 0

    with open(arguments.case) as handle:
        case = json.load(handle)
    name = arguments.case.rsplit("/", 1)[-1]
    if arguments.command == "stimulus":
        generate(case, arguments.output)
        return 0
    try:
        result = check(case, arguments.stimulus, arguments.capture)
    except (CheckError, OSError) as error:
        print("FAIL %s: %s" % (name, error))
        return 1
    print("PASS %s: %s" % (name, result))
    return 0


if __name__ == "__main__":
    sys.exit(main())
