#!/usr/bin/env python3
# =============================================================================
# ethrx_unit.py : Ethernet receive testbench stimulus and checker
# =============================================================================

import argparse
import json
import random
import struct
import sys
import zlib
from collections import OrderedDict

RX_PERIOD_PS = 7998
PROC_PERIOD_PS = 13564
TX_PERIOD_PS = 8000
START_CYCLE = 600
DEFAULT_GAP_US = 4.0
IFG_BYTES = 12
PREAMBLE = bytes([0x55] * 7 + [0xD5])

RESET_SETTINGS = {"mac": 0x020000000001, "ip": 0xC0A80A02, "port": 30001, "readout_port": 30002}
CLIENT = {"mac": 0x020000000010, "ip": 0xC0A80A01, "port": 40000}
CONFIG = {"host_mac": 0x0A1B2C3D4E5F, "host_ip": 0xC0A80A01, "beam_source_port": 30000,
          "beam_dest_port": 30010}

READ, WRITE = 1, 2
ADDR_RESET = 0x0006
ADDR_MAC_HIGH, ADDR_MAC_LOW, ADDR_IP, ADDR_PORT = 0x0020, 0x0021, 0x0022, 0x0027
STORE_ENTRIES = 4
DOMAIN_LETTERS = {"proc": "p", "unlock": "p", "tx": "t", "rx": "x"}
ADDR_READOUT_PORT = 0x0036
RECORD_WORDS = 130

# A beam packet waits at most for the frame already on the wire (1,538 bytes
# with preamble and gap) and one beam frame queued ahead of it, with a
# microsecond for the crossings.
BEAM_WAIT_LIMIT_PS = (1538 + 1106) * 8000 + 1_000_000

NUMBERS = ("target", "dst_mac", "dst_ip", "src_mac", "src_ip", "port", "src_port", "ip_flags",
           "ttl", "session", "sequence", "count", "size", "identifier", "records", "record",
           "address", "extra")
REQUEST_EXPECT = ("executed", "executed_any_reply", "stored", "lost", "cut", "any", "none")
ANSWER_EXPECT = ("answer", "none", "any")
HOSTWRITE_EXPECT = ("written", "none", "any")


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Frames
# -----------------------------------------------------------------------------

def ones_sum(data):
    if len(data) & 1:
        data += b"\0"
    total = sum(struct.unpack(">%dH" % (len(data) // 2), data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def checksum(data):
    return (~ones_sum(data)) & 0xFFFF


def mac(value):
    return value.to_bytes(6, "big")


def ipv4(source, destination, protocol, identification, payload, ttl=64, flags=0x4000):
    header = struct.pack(">BBHHHBBHII", 0x45, 0, 20 + len(payload), identification & 0xFFFF,
                         flags, ttl, protocol, 0, source, destination)
    return header[:10] + struct.pack(">H", checksum(header)) + header[12:] + payload


def wire(frame, fcs_bad=False, truncate=None):
    """Preamble, frame padded to 60 bytes, and FCS."""
    if len(frame) < 60:
        frame = frame + bytes(60 - len(frame))
    fcs = zlib.crc32(frame) & 0xFFFFFFFF
    data = frame + struct.pack("<I", fcs ^ (0x80 if fcs_bad else 0))
    if truncate is not None:
        data = data[:truncate]
    return PREAMBLE + data


def request_payload(session, sequence, ops, count=None):
    count = len(ops) if count is None else count
    payload = struct.pack(">IIHH", session, sequence, count, 0)
    for op, address, data in ops:
        payload += struct.pack(">BBHI", op, 0, address, data)
    return payload


def register_frame(item, settings):
    ops = item["ops"]
    payload = request_payload(item["session"], item["sequence"], ops, item.get("count"))
    length = 8 + len(payload) + item.get("udp_length_delta", 0)
    source_port = item.get("src_port", CLIENT["port"])
    port = item.get("port", settings["port"])
    datagram = struct.pack(">HHHH", source_port, port, length, 0) + payload
    source_ip = item.get("src_ip", CLIENT["ip"])
    packet = ipv4(source_ip, item.get("dst_ip", settings["ip"]), 17, item["index"], datagram)
    destination = item.get("dst_mac", settings["mac"])
    return mac(destination) + mac(item.get("src_mac", CLIENT["mac"])) + b"\x08\x00" + packet


def hostwrite_payload(item):
    """Record number, address, {count, zero}, then the records."""
    records = item.get("records", 1)
    count = item.get("count", records)
    words = [item.get("record", 0), item.get("address", 0), count << 16]
    words += [((item["index"] * 0x9E3779B1) ^ (i * 0x01000193) ^ (i << 20)) & 0xFFFFFFFF
              for i in range(RECORD_WORDS * records + item.get("extra", 0))]
    return words


def hostwrite_frame(item, settings):
    payload = b"".join(struct.pack(">I", w) for w in item["words"])
    length = 8 + len(payload) + item.get("udp_length_delta", 0)
    port = item.get("port", settings["readout_port"])
    datagram = struct.pack(">HHHH", item.get("src_port", CLIENT["port"]), port, length, 0) + payload
    packet = ipv4(CLIENT["ip"], item.get("dst_ip", settings["ip"]), 17, item["index"], datagram,
                  flags=item.get("ip_flags", 0x4000))
    destination = item.get("dst_mac", settings["mac"])
    return mac(destination) + mac(CLIENT["mac"]) + b"\x08\x00" + packet


def arp_frame(item, settings):
    target = item.get("target", settings["ip"])
    body = struct.pack(">HHBBH", 1, 0x0800, 6, 4, 1) + mac(CLIENT["mac"])
    body += struct.pack(">I", CLIENT["ip"]) + bytes(6) + struct.pack(">I", target)
    return mac(item.get("dst_mac", 0xFFFFFFFFFFFF)) + mac(CLIENT["mac"]) + b"\x08\x06" + body


def echo_frame(item, settings):
    size = item.get("size", 32)
    data = bytes((7 * i + item["index"]) & 0xFF for i in range(size))
    message = struct.pack(">BBHHH", 8, 0, 0, item.get("identifier", 0x5053), item["index"]) + data
    message = message[:2] + struct.pack(">H", checksum(message)) + message[4:]
    packet = ipv4(CLIENT["ip"], item.get("dst_ip", settings["ip"]), 1, item["index"], message,
                  ttl=item.get("ttl", 64), flags=item.get("ip_flags", 0x4000))
    return mac(item.get("dst_mac", settings["mac"])) + mac(CLIENT["mac"]) + b"\x08\x00" + packet


def arp_answer(request, settings):
    body = struct.pack(">HHBBH", 1, 0x0800, 6, 4, 2) + mac(settings["mac"])
    body += struct.pack(">I", settings["ip"]) + request[22:28] + request[28:32]
    frame = request[6:12] + mac(settings["mac"]) + b"\x08\x06" + body
    return frame + bytes(60 - len(frame))


def echo_answer(request, settings, identification):
    total = struct.unpack(">H", request[16:18])[0]
    message = bytearray(request[34:14 + total])
    message[0] = 0
    message[2:4] = b"\0\0"
    message[2:4] = struct.pack(">H", checksum(bytes(message)))
    client_ip = struct.unpack(">I", request[26:30])[0]
    frame = request[6:12] + mac(settings["mac"]) + b"\x08\x00"
    frame += ipv4(settings["ip"], client_ip, 1, identification, bytes(message))
    return frame + bytes(max(0, 60 - len(frame)))


def reply_frame(item, settings, payload, identification):
    client_port = item.get("src_port", CLIENT["port"])
    client_ip = item.get("src_ip", CLIENT["ip"])
    datagram = struct.pack(">HHHH", settings["port"], client_port, 8 + len(payload), 0) + payload
    frame = mac(item.get("src_mac", CLIENT["mac"])) + mac(settings["mac"]) + b"\x08\x00"
    return frame + ipv4(settings["ip"], client_ip, 17, identification, datagram)


def reset_bits(ops):
    """Bits of every RESET write of a request, as the register file collects them."""
    bits = 0
    for op, address, data in ops:
        if op == WRITE and address == ADDR_RESET:
            bits |= data & 0x1F
    return bits


def formed(item):
    count = item.get("count", len(item["ops"]))
    return (count == len(item["ops"]) and 1 <= count <= 128
            and item.get("udp_length_delta", 0) == 0)


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------

def number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


def operations(entries):
    ops = []
    for entry in entries:
        op = {"read": READ, "write": WRITE}.get(entry[0], entry[0])
        ops.append((number(op), number(entry[1]), number(entry[2]) if len(entry) > 2 else 0))
    return ops


def expand(case):
    """Items of a case in order, with frames, times and the settings used."""
    rng = random.Random(case.get("seed", 1))
    settings = dict(RESET_SETTINGS)
    items = []
    frames = 0
    for position, raw in enumerate(case["items"]):
        item = dict(raw)
        for key in NUMBERS:
            if key in item:
                item[key] = number(item[key])
        item.setdefault("label", "%s %d" % (item["kind"], position))
        item["position"] = position
        kind = item["kind"]
        if kind in ("request", "repeat", "arp", "ping", "hostwrite"):
            item["index"] = frames
            frames += 1
        if kind == "request":
            if "random_ops" in item:
                spec = item["random_ops"]
                item["ops"] = [(rng.choice((READ, WRITE)) if spec.get("mixed", True) else READ,
                                0x0100 + rng.randrange(256), rng.getrandbits(32))
                               for _ in range(spec["count"])]
            else:
                item["ops"] = operations(item["ops"])
            item["settings"] = dict(settings)
            item["frame"] = register_frame(item, settings)
            if item["expect"] not in REQUEST_EXPECT:
                raise CheckError("%s: unknown expectation %r" % (item["label"], item["expect"]))
            item["formed"] = formed(item)
            if item["expect"] in ("executed", "executed_any_reply"):
                for op, address, data in item["ops"]:
                    if op == WRITE and address == ADDR_PORT:
                        settings["port"] = data & 0xFFFF
                    elif op == WRITE and address == ADDR_IP:
                        settings["ip"] = data
                    elif op == WRITE and address == ADDR_MAC_HIGH:
                        settings["mac"] = (data & 0xFFFF) << 32 | (settings["mac"] & 0xFFFFFFFF)
                    elif op == WRITE and address == ADDR_MAC_LOW:
                        settings["mac"] = (settings["mac"] & 0xFFFF00000000) | data
                    elif op == WRITE and address == ADDR_READOUT_PORT:
                        settings["readout_port"] = data & 0xFFFF
                if reset_bits(item["ops"]) & 1:
                    settings = dict(RESET_SETTINGS)
                item["settings_after"] = dict(settings)
        elif kind == "repeat":
            original = next(i for i in items if i["label"] == item["of"])
            for key in ("session", "sequence", "ops", "src_port", "src_ip", "src_mac", "count"):
                if key in original:
                    item.setdefault(key, original[key])
            item["settings"] = dict(settings)
            item["frame"] = register_frame(dict(item, index=original["index"]), settings)
            item["formed"] = formed(item)
            item["kind"] = "request"
        elif kind == "arp":
            item["settings"] = dict(settings)
            item["frame"] = arp_frame(item, settings)
        elif kind == "ping":
            item["settings"] = dict(settings)
            item["frame"] = echo_frame(item, settings)
        elif kind == "hostwrite":
            item["settings"] = dict(settings)
            item["words"] = hostwrite_payload(item)
            item["frame"] = hostwrite_frame(item, settings)
            if item["expect"] not in HOSTWRITE_EXPECT:
                raise CheckError("%s: unknown expectation %r" % (item["label"], item["expect"]))
        elif kind == "reset":
            if item["domain"] in ("proc", "unlock"):
                settings = dict(RESET_SETTINGS)
        elif kind not in ("beams", "checkpoint", "reader"):
            raise CheckError("%s: unknown kind %r" % (item["label"], kind))
        if item["kind"] in ("request", "arp", "ping") and item["kind"] != "request":
            if item["expect"] not in ANSWER_EXPECT:
                raise CheckError("%s: unknown expectation %r" % (item["label"], item["expect"]))
        items.append(item)
    return items


def us_cycles(us):
    return int(round(us * 1e6 / RX_PERIOD_PS))


def generate(case, path):
    items = expand(case)
    lines = ["C %012x %08x %d %d" % (CONFIG["host_mac"], CONFIG["host_ip"],
                                      CONFIG["beam_source_port"], CONFIG["beam_dest_port"])]
    cursor = START_CYCLE
    for item in items:
        cursor += us_cycles(item.get("gap_us", DEFAULT_GAP_US))
        kind = item["kind"]
        if kind == "reset":
            letter = {"proc": "P", "unlock": "U", "tx": "T", "rx": "X"}[item["domain"]]
            lines.append("%s %d %d" % (letter, cursor, item["cycles"]))
            period = {"proc": PROC_PERIOD_PS, "unlock": PROC_PERIOD_PS, "tx": TX_PERIOD_PS,
                      "rx": RX_PERIOD_PS}[item["domain"]]
            item["reset_end"] = cursor + (item["cycles"] * period) // RX_PERIOD_PS + 8
        elif kind == "beams":
            lines.append("M %d %d" % (cursor, item["periods"]))
        elif kind == "checkpoint":
            lines.append("K %d" % cursor)
        elif kind == "reader":
            lines.append("S %d %d" % (cursor, 2 if item.get("arrival") else 1 if item["stop"] else 0))
        else:
            data = wire(item["frame"], item.get("fcs_bad", False), item.get("truncate"))
            error = item.get("error_at", -1)
            body = " ".join("%02x" % b for b in data)
            if "reset_during" in item:
                cut = item["reset_during"]
                lines.append("Z %s %d %d" % (DOMAIN_LETTERS[cut["domain"]],
                                             cut["at_byte"], cut["cycles"]))
            if "after_reset" in item:
                reset = [i for i in items[:item["position"]] if i["kind"] == "reset"][-1]
                domain = DOMAIN_LETTERS[item["after_reset"]]
                lines.append("A %s %d %d %s" % (domain, error, len(data), body))
                cursor = max(cursor, reset["reset_end"]) + len(data) + IFG_BYTES
            else:
                lines.append("F %d %d %d %s" % (cursor, error, len(data), body))
                cursor += len(data) + IFG_BYTES
    lines.append("E %d" % (cursor + us_cycles(case.get("drain_us", 300))))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Capture
# -----------------------------------------------------------------------------

class Capture:
    def __init__(self, path):
        self.tx = []
        self.bus = []
        self.inputs = {}
        self.resets = []
        self.releases = []
        self.commits = []
        self.checkpoints = []
        self.hostwrites = []
        self.arrivals = []
        self.applied = []
        self.failures = None
        with open(path) as handle:
            for number_, line in enumerate(handle, 1):
                parts = line.split()
                if not parts:
                    continue
                try:
                    self._line(parts)
                except (ValueError, IndexError):
                    raise CheckError("capture line %d cannot be read: %s" % (number_, line.strip()))
        if self.failures is None:
            raise CheckError("capture has no summary line (testbench did not finish)")

    def _line(self, parts):
        kind = parts[0]
        if kind == "T":
            return
        if kind == "F":
            start, end, error, count = (int(x) for x in parts[1:5])
            data = bytes(int(x, 16) for x in parts[5:])
            if len(data) != min(count, 2048):
                raise ValueError
            self.tx.append({"start": start, "end": end, "error": bool(error), "data": data})
        elif kind == "B":
            self.bus.append((int(parts[1]), int(parts[2]), int(parts[3], 16), int(parts[4], 16),
                             int(parts[5]), int(parts[6], 16)))
        elif kind == "I":
            self.inputs[int(parts[1])] = (int(parts[2]), int(parts[3]))
        elif kind == "R":
            self.resets.append((int(parts[1]), parts[2]))
        elif kind == "r":
            self.releases.append((int(parts[1]), parts[2]))
        elif kind == "Q":
            self.commits.append(int(parts[1]))
        elif kind == "H":
            count = int(parts[2])
            words = [int(x, 16) for x in parts[3:]]
            if len(words) != count:
                raise ValueError
            self.hostwrites.append((int(parts[1]), words))
        elif kind == "K":
            self.checkpoints.append(tuple(int(x) for x in parts[1:6]))
        elif kind == "W":
            self.arrivals.append(int(parts[1]))
        elif kind == "G":
            self.applied.append((int(parts[1]), int(parts[2])))
        elif kind == "D":
            self.failures = int(parts[1])
        else:
            raise ValueError

    def windows(self, domains):
        """(start, end) of every reset of the given domains after power-up."""
        result = []
        for time, domain in self.resets:
            if domain not in domains:
                continue
            end = min((t for t, d in self.releases if d == domain and t > time), default=10 ** 18)
            result.append((time, end))
        return result


# -----------------------------------------------------------------------------
# Checker
# -----------------------------------------------------------------------------

def split_frame(entry):
    data = entry["data"]
    if data[:8] != PREAMBLE:
        raise CheckError("frame at %d ps has a bad preamble" % entry["start"])
    frame = data[8:]
    return frame[:-4], frame[-4:]


def classify(frame, beam_port):
    kind = struct.unpack(">H", frame[12:14])[0]
    if kind == 0x0806:
        return "arp"
    if kind != 0x0800:
        return None
    if frame[23] == 1:
        return "echo"
    if frame[23] == 17:
        source_port = struct.unpack(">H", frame[34:36])[0]
        return "beam" if source_port == beam_port else "reply"
    return None


class Checker:
    def __init__(self, case, capture):
        self.case = case
        self.capture = capture
        self.items = expand(case)
        self.errors = []
        self.passed = 0

    def fail(self, text):
        self.errors.append(text)

    def ok(self, text):
        self.passed += 1
        print("PASS %s" % text)

    def run(self):
        capture = self.capture
        if capture.failures:
            self.fail("testbench reported %d errors" % capture.failures)
        frames = [i for i in self.items if "index" in i]
        for item in frames:
            if item["index"] not in capture.inputs:
                self.fail("%s was never sent" % item["label"])
                return
            item["start"], item["end"] = capture.inputs[item["index"]]
        self._arrivals()
        self.sent = self._transmitted()
        self._identification()
        self._answers(frames)
        self._requests(frames)
        self._hostwrites(frames)
        self._beams()
        self._checkpoints()

    # ------------------------------------------------------------ frames sent
    def _transmitted(self):
        cuts = self.capture.windows(("p", "t"))
        sent = []
        for entry in self.capture.tx:
            if entry["error"]:
                if not any(s <= entry["end"] <= e + 2_000_000 for s, e in cuts):
                    self.fail("frame at %d ps ends with an error symbol outside a reset" % entry["start"])
                continue
            frame, fcs = split_frame(entry)
            if struct.pack("<I", zlib.crc32(frame) & 0xFFFFFFFF) != fcs:
                self.fail("frame at %d ps has a bad FCS" % entry["start"])
                continue
            if len(frame) < 60:
                self.fail("frame at %d ps is %d bytes, below 60" % (entry["start"], len(frame)))
            kind = classify(frame, CONFIG["beam_source_port"])
            if kind is None:
                self.fail("frame at %d ps is of no known kind" % entry["start"])
                continue
            sent.append(dict(entry, frame=frame, kind=kind))
        return sent

    def _identification(self):
        """IPv4 identification over every IPv4 frame, sequence over beam frames."""
        restarts = [s for s, _ in self.capture.windows(("p", "t"))]
        expected_id = expected_sequence = 0
        previous = 0
        broken = False
        for entry in self.sent:
            if any(previous <= r <= entry["start"] for r in restarts):
                expected_id = expected_sequence = 0
            previous = entry["end"]
            if entry["kind"] == "arp":
                continue
            frame = entry["frame"]
            identification = struct.unpack(">H", frame[18:20])[0]
            if identification != expected_id and not broken:
                self.fail("frame at %d ps: IP identification %d, expected %d"
                          % (entry["start"], identification, expected_id))
                broken = True
            if checksum(frame[14:34]) != 0:
                self.fail("frame at %d ps: bad IP header checksum" % entry["start"])
            expected_id = (identification + 1) & 0xFFFF
            if entry["kind"] == "beam":
                sequence = struct.unpack(">I", frame[54:58])[0]
                if sequence != expected_sequence:
                    self.fail("beam frame at %d ps: sequence %d, expected %d"
                              % (entry["start"], sequence, expected_sequence))
                expected_sequence = sequence + 1
        if not broken:
            self.ok("IP identification counts every IPv4 frame, sequence every beam frame")

    # ------------------------------------------------------------ ARP and echo
    def _answers(self, frames):
        """Each answer belongs to the latest request it matches that ended before it."""
        for kind, request_kind in (("arp", "arp"), ("echo", "ping")):
            requests = [i for i in frames if i["kind"] == request_kind]
            owned = {i["label"]: [] for i in requests}
            for entry in (e for e in self.sent if e["kind"] == kind):
                owner = None
                for item in requests:
                    if item["end"] < entry["start"] and self._matches(kind, item, entry["frame"]):
                        owner = item
                if owner is None:
                    self.fail("%s answer at %d ps that no request asked for" % (kind, entry["start"]))
                else:
                    owned[owner["label"]].append(entry)
            for item in requests:
                count = len(owned[item["label"]])
                wanted = {"answer": (1,), "none": (0,), "any": (0, 1)}[item["expect"]]
                if count not in wanted:
                    self.fail("%s: %d answers, expected %s" % (item["label"], count,
                                                               " or ".join(map(str, wanted))))
                elif item["expect"] != "any":
                    self.ok("%s %s" % (item["label"], "answered" if count else "not answered"))

    @staticmethod
    def _matches(kind, item, frame):
        if kind == "arp":
            return frame == arp_answer(item["frame"], item["settings"])
        identification = struct.unpack(">H", frame[18:20])[0]
        return frame == echo_answer(item["frame"], item["settings"], identification)

    # ------------------------------------------------------------ register requests
    def _requests(self, frames):
        """Requests against the repeat store: the last request and reply of
        each of four sessions, the least recently used replaced, cleared by a
        PLL unlock of clk_proc only."""
        bus = list(self.capture.bus)
        replies = [e for e in self.sent if e["kind"] == "reply"]
        unlocks = [s for s, _ in self.capture.windows(("u",))]
        store = OrderedDict()
        resets_due = []
        last_time = 0
        requests = [i for i in frames if i["kind"] == "request"]
        for item in requests:
            item["key"] = (item.get("src_ip", CLIENT["ip"]), item.get("src_port", CLIENT["port"]),
                           item["session"], item["sequence"])
        # An optional reply is taken only before a later repeat of its request
        # has ended, because the repeat gets the same payload.
        for position, item in enumerate(requests):
            repeats = [r["end"] for r in requests[position + 1:] if r["key"] == item["key"]]
            item["reply_by"] = repeats[0] if repeats else 10 ** 18

        def keep(session, sequence, payload):
            if session not in store and len(store) == STORE_ENTRIES:
                store.popitem(last=False)
            store[session] = (sequence, payload)
            store.move_to_end(session)

        for item in requests:
            if any(last_time <= r <= item["start"] for r in unlocks):
                store.clear()
            last_time = item["start"]
            expect = item["expect"]
            label = item["label"]
            session = item["key"][:3]
            entry = store.get(session)
            held = entry is not None and entry[0] == item["sequence"]
            ops = item["ops"]
            bus_ops = [(op, address, data) for op, address, data in ops if op in (READ, WRITE)]

            def takes(count):
                if len(bus) < count:
                    return False
                for (op, address, data), entry in zip(bus_ops[:count], bus[:count]):
                    if entry[1] != op or entry[2] != address or (op == WRITE and entry[3] != data):
                        return False
                return True

            def prefix():
                count = 0
                while count < len(bus_ops) and takes(count + 1):
                    count += 1
                return count

            if expect == "none":
                if bus_ops and takes(1) and not formed(item):
                    self.fail("%s: malformed request executed" % label)
                else:
                    self._no_reply(replies, item, label)
                continue
            if expect == "stored" or (expect == "any" and held and prefix() == 0):
                if not held:
                    self.fail("%s: expected a stored reply, but the store holds none for it" % label)
                    continue
                if bus_ops and prefix() == len(bus_ops) and bus[0][0] > item["end"]:
                    self.fail("%s: repeat executed again" % label)
                    continue
                if self._reply(replies, item, entry[1], label + " (stored reply)", expect == "stored"):
                    store.move_to_end(session)
                continue
            executed = takes(len(bus_ops)) and (not bus_ops or bus[0][0] > item["end"])
            partial = prefix()
            if expect in ("executed", "executed_any_reply") and not executed:
                self.fail("%s: not executed as sent (next bus operation %s)"
                          % (label, bus[0] if bus else "none"))
                return
            if expect == "lost" and partial:
                self.fail("%s: executed, but must be lost" % label)
                return
            if expect == "cut":
                taken = bus[:partial]
                del bus[:partial]
                if partial == len(bus_ops) and partial:
                    payload = self._payload(item, taken)
                    if self._reply(replies, item, payload, label, False):
                        keep(session, item["sequence"], payload)
                self.ok("%s cut after %d of %d operations" % (label, partial, len(bus_ops)))
                continue
            if expect == "lost" or (expect == "any" and not executed):
                self._no_reply(replies, item, label)
                continue
            taken = bus[:len(bus_ops)]
            del bus[:len(bus_ops)]
            payload = self._payload(item, taken)
            keep(session, item["sequence"], payload)
            reply = replies[0] if replies else None
            replied = self._reply(replies, item, payload, label, expect == "executed")
            if reset_bits(ops):
                resets_due.append((item, reply if replied else None))
        for entry in bus:
            self.fail("bus operation %s that no request asked for" % (entry,))
        for entry in replies:
            self.fail("reply at %d ps that no request asked for" % entry["start"])
        self._requested_resets(resets_due)

    def _requested_resets(self, due):
        """Every execution of a RESET write applies its reset once, after its
        reply has left, and a repeat answered from the store applies none."""
        applied = list(self.capture.applied)
        for item, reply in due:
            label = item["label"]
            if not applied:
                self.fail("%s: its reset was never applied" % label)
                continue
            time, bits = applied.pop(0)
            if bits != reset_bits(item["ops"]):
                self.fail("%s: reset bits %#x applied, %#x written" % (label, bits, reset_bits(item["ops"])))
            elif time <= item["end"]:
                self.fail("%s: reset applied before the request ended" % label)
            elif reply is not None and time <= reply["end"]:
                self.fail("%s: reset applied at %d ps, before its reply left at %d ps"
                          % (label, time, reply["end"]))
            else:
                self.ok("%s: reset %#x applied %.2f us after its reply left"
                        % (label, bits, (time - reply["end"]) / 1e6 if reply else 0.0))
        for time, bits in applied:
            self.fail("reset %#x applied at %d ps that no executed RESET write asked for" % (bits, time))

    def _payload(self, item, taken):
        payload = struct.pack(">IIHH", item["session"], item["sequence"], len(item["ops"]), 0)
        results = iter(taken)
        for op, address, data in item["ops"]:
            if op in (READ, WRITE):
                _, _, _, _, status, result = next(results)
            else:
                status, result = 2, 0
            payload += struct.pack(">BBHI", op, status, address, result)
        return payload

    def _reply(self, replies, item, payload, label, required):
        candidates = [item["settings"], item.get("settings_after", item["settings"])]
        if replies:
            frame = replies[0]["frame"]
            identification = struct.unpack(">H", frame[18:20])[0]
            in_time = required or replies[0]["start"] < item["reply_by"]
            if in_time and any(frame == reply_frame(item, s, payload, identification) for s in candidates):
                if replies[0]["start"] <= item["end"]:
                    self.fail("%s: reply starts before the request ended" % label)
                replies.pop(0)
                self.ok("%s replied, %d operations" % (label, len(item["ops"])))
                return True
        if required:
            got = replies[0]["frame"][42:].hex() if replies else "nothing"
            self.fail("%s: no matching reply (expected payload %s, next reply payload %s)"
                      % (label, payload.hex(), got))
        return False

    def _no_reply(self, replies, item, label):
        if replies:
            frame = replies[0]["frame"]
            if frame[42:50] == struct.pack(">II", item["session"], item["sequence"]) and \
                    struct.unpack(">H", frame[36:38])[0] == item.get("src_port", CLIENT["port"]):
                self.fail("%s: replied, but must not be" % label)
                replies.pop(0)
                return
        self.ok("%s not executed and not replied" % label)

    # ------------------------------------------------------------ ring reset arrival
    def _arrivals(self):
        """A reader set to wait for a write reset started a record in the cycle it arrived."""
        waiting = [i for i in self.items if i["kind"] == "reader" and i.get("arrival")]
        for item, time in zip(waiting, self.capture.arrivals):
            self.ok("%s: record started in the cycle of the write reset at %d ps" % (item["label"], time))
        for item in waiting[len(self.capture.arrivals):]:
            self.fail("%s: no record started in the cycle in which a write reset arrived" % item["label"])

    # ------------------------------------------------------------ host writes
    def _hostwrites(self, frames):
        """Records reach the reader whole, in arrival order, each at most once."""
        records = list(self.capture.hostwrites)
        for item in (i for i in frames if i["kind"] == "hostwrite"):
            label = item["label"]
            taken = bool(records) and records[0][1] == item["words"]
            if taken and records[0][0] <= item["end"]:
                self.fail("%s: record read before its frame ended" % label)
            if item["expect"] == "written":
                if not taken:
                    got = "%d words" % len(records[0][1]) if records else "nothing"
                    self.fail("%s: record not read as sent (next record: %s)" % (label, got))
                    return
                records.pop(0)
                self.ok("%s written, %d words" % (label, len(item["words"])))
            elif item["expect"] == "none":
                if taken:
                    self.fail("%s: record read, but must be dropped" % label)
                    records.pop(0)
                else:
                    self.ok("%s dropped" % label)
            elif taken:
                records.pop(0)
        for time, words in records:
            self.fail("record of %d words at %d ps that no packet sent" % (len(words), time))

    # ------------------------------------------------------------ beams and counters
    def _beams(self):
        beams = [e for e in self.sent if e["kind"] == "beam"]
        others = [e for e in self.sent if e["kind"] != "beam"]
        windows = self.capture.windows(("p", "t"))
        commits = [c for c in self.capture.commits if not any(s - 100_000_000 <= c <= e for s, e in windows)]
        if not beams and not commits:
            return
        late = 0
        for commit, entry in zip(commits, (b for b in beams if b["start"] > commits[0])):
            if entry["start"] - commit > BEAM_WAIT_LIMIT_PS:
                late += 1
                self.fail("beam frame at %d ps waited %.1f us after its commit"
                          % (entry["start"], (entry["start"] - commit) / 1e6))
        if not late:
            self.ok("%d beam frames each left within %.1f us of their commit"
                    % (min(len(commits), len(beams)), BEAM_WAIT_LIMIT_PS / 1e6))
        slow = 0
        for first, second in zip(others, others[1:]):
            duration = first["end"] - first["start"]
            if second["start"] - first["end"] < duration - 200_000:
                slow += 1
        if slow:
            self.fail("%d replies or answers followed the previous one closer than its length" % slow)
        else:
            self.ok("replies and answers paced to at most half of the link")

    def _checkpoints(self):
        marks = [i for i in self.items if i["kind"] == "checkpoint"]
        taken = self.capture.checkpoints[:len(marks)]
        if len(taken) != len(marks):
            self.fail("%d checkpoints in the capture, %d in the case" % (len(taken), len(marks)))
            return
        for item, values in zip(marks, taken):
            time, bad, dropped, beam_dropped, beam_sent = values
            actual = {"bad": bad, "dropped": dropped, "beam_dropped": beam_dropped, "beam_sent": beam_sent}
            for name, wanted in item.get("expect", {}).items():
                if actual[name] != wanted:
                    self.fail("%s: %s is %d, expected %d" % (item["label"], name, actual[name], wanted))
                else:
                    self.ok("%s: %s is %d" % (item["label"], name, wanted))


def check(case_path, capture_path):
    with open(case_path) as handle:
        case = json.load(handle)
    checker = Checker(case, Capture(capture_path))
    checker.run()
    for error in checker.errors:
        print("FAIL %s" % error)
    print("%s: %d passed, %d failed" % (case_path, checker.passed, len(checker.errors)))
    return 0 if not checker.errors and checker.passed else 1


# -----------------------------------------------------------------------------
# Damaged captures
# -----------------------------------------------------------------------------

def corrupt(kind, source, target):
    """A capture with one planted fault that the checker must reject."""
    with open(source) as handle:
        lines = handle.read().splitlines()
    if kind == "summary":
        lines = [l for l in lines if not l.startswith("D ")]
    elif kind == "repeat":
        # a request executed twice: the first bus operation logged again at the end
        first = next(l for l in lines if l.startswith("B "))
        parts = first.split()
        parts[1] = str(10 ** 15)
        lines.insert(len(lines) - 2, " ".join(parts))
    elif kind in ("reply", "answer"):
        # the last byte of a reply or echo answer changed, FCS made good again
        protocol = 17 if kind == "reply" else 1
        for position, line in enumerate(lines):
            parts = line.split()
            if parts[0] != "F" or parts[3] != "0":
                continue
            data = bytearray(int(x, 16) for x in parts[5:])
            frame = data[8:-4]
            if frame[12:14] == b"\x08\x00" and frame[23] == protocol and len(frame) > 62 and \
                    struct.unpack(">H", frame[34:36])[0] != CONFIG["beam_source_port"]:
                frame[-1] ^= 0x01
                data = data[:8] + frame + struct.pack("<I", zlib.crc32(bytes(frame)) & 0xFFFFFFFF)
                lines[position] = " ".join(parts[:5] + ["%02x" % b for b in data])
                break
        else:
            raise CheckError("no %s frame to damage" % kind)
    elif kind == "record":
        # one word of a host write record changed
        position = next((p for p, l in enumerate(lines) if l.startswith("H ")), None)
        if position is None:
            raise CheckError("no host write record to damage")
        parts = lines[position].split()
        parts[-1] = "%08x" % (int(parts[-1], 16) ^ 0x00010000)
        lines[position] = " ".join(parts)
    else:
        raise CheckError("unknown damage %r" % kind)
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("stimulus")
    one.add_argument("case")
    one.add_argument("stimulus")
    two = commands.add_parser("check")
    two.add_argument("case")
    two.add_argument("capture")
    three = commands.add_parser("corrupt")
    three.add_argument("--kind", required=True)
    three.add_argument("source")
    three.add_argument("target")
    args = parser.parse_args()
    try:
        if args.command == "stimulus":
            with open(args.case) as handle:
                generate(json.load(handle), args.stimulus)
            return 0
        if args.command == "check":
            return check(args.case, args.capture)
        corrupt(args.kind, args.source, args.target)
        return 0
    except (CheckError, OSError, KeyError, StopIteration, json.JSONDecodeError) as error:
        print("FAIL %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
