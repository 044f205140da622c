# =============================================================================
# sdram.py : capture, replay, readout and host write expectations
# =============================================================================

import os
import struct
import zlib

import numpy as np

from . import datapath, host, packets, registers, timing

RECORD_WORDS = 130
FRAME_WORDS = 129
ADDRESS_LIMIT = 1 << 24
READOUT_HEADER = 12
READOUT_PAYLOAD = READOUT_HEADER + 4 * RECORD_WORDS
READOUT_PORT = 30002

JOB_CODES = {"capture": 1, "replay": 2, "readout": 3, "host_write": 4, "abort": 7}
LOSS_BIT = 1 << 15
REPLAY_BIT = 1 << 14

SDRAM_COMMAND = 0x0030
SDRAM_START = 0x0031
SDRAM_COUNT = 0x0032
READOUT_PORT_ADDRESS = 0x0036

# A replayed beam sample leaves within 1 ms of the end of the delivery of its
# newest frame to conditioning (SDRAM Capture and Replay, section 4.3)
LATENCY_LIMIT_PS = 1_000_000_000
TRACE_FILE = "sdram_trace.txt"
LAST_NONE = 0xFFFFFFFF
LAST_WHOLE = 0x0037
START_REPLAY = 2

# The first record of a capture is the first frame delivered after the
# command executes, which is at most this many frame slots after the slot in
# which the host starts sending it
CAPTURE_START_SLOTS = 4


class SdramError(Exception):
    pass


# ---------------------------------------------------------------- case entries
def job_operations(entry, what):
    """Register writes of one sdram_job host entry."""
    job = entry.get("job")
    if job not in JOB_CODES:
        raise SdramError("%s: job must be one of %s" % (what, ", ".join(JOB_CODES)))
    if job == "abort":
        return [(registers.WRITE, SDRAM_COMMAND, JOB_CODES[job])]
    start = host.number(entry.get("start"), what + " start")
    count = host.number(entry.get("count"), what + " count")
    return [(registers.WRITE, SDRAM_START, start), (registers.WRITE, SDRAM_COUNT, count),
            (registers.WRITE, SDRAM_COMMAND, JOB_CODES[job])]


def record_words(seed, count):
    """Words of host-written records, from a seed."""
    generator = np.random.default_rng(int(seed))
    return generator.integers(0, 1 << 32, size=count * RECORD_WORDS, dtype=np.uint64).astype(np.uint32)


def frame_words(seed, first, count, frames, what):
    """Words of host-written records that replay as frames: consecutive frame
    indexes from frames["index"], the counter in the header, a transmit
    marker in the records listed in frames["markers"] and element samples of
    Gaussian noise of frames["noise_rms"]."""
    if not isinstance(frames, dict) or set(frames) != {"index", "markers", "noise_rms"}:
        raise SdramError("%s: frames holds index, markers and noise_rms" % what)
    base = host.number(frames["index"], what + " frames index")
    markers = {host.number(m, what + " frames markers") for m in frames["markers"]}
    generator = np.random.default_rng(int(seed))
    samples = np.clip(np.round(generator.normal(0.0, float(frames["noise_rms"]), (count, 256))),
                      -32768, 32767).astype(np.int64) & 0xFFFF
    words = np.zeros((count, RECORD_WORDS), dtype=np.uint64)
    for n in range(count):
        index = (base + first + n) & 0xFFFFFFFF
        words[n, 0] = index
        words[n, 1] = (index & 0xFF) << 24 | (first + n in markers) << 23
        words[n, 2:] = samples[n, 1::2] << 16 | samples[n, 0::2]
    return words.reshape(-1).astype(np.uint32)


def host_write_payload(entry, what, packet=0):
    """Payload of one host write packet, the packet-th of a run of packets."""
    count = host.number(entry.get("records", 1), what + " records")
    if count not in (1, 2):
        raise SdramError("%s: records must be 1 or 2" % what)
    record = host.number(entry.get("record"), what + " record") + count * packet
    address = host.number(entry.get("address"), what + " address") + RECORD_WORDS * count * packet
    seed = host.number(entry.get("seed"), what + " seed") + packet
    if "frames" in entry:
        words = frame_words(seed, record, count, entry["frames"], what)
    else:
        words = record_words(seed, count)
    return (struct.pack(">IIHH", record, address, count, 0) + words.astype(">u4").tobytes(),
            record, address, words)


def host_write_frame(payload, settings, port, client_mac, client_ip, ip_id, bad):
    datagram = host.udp(client_ip, settings["SOURCE_IP"], host.CLIENT_PORT, port, payload)
    packet = host.ipv4(client_ip, settings["SOURCE_IP"], host.PROTOCOL_UDP, ip_id, datagram)
    return host.with_fcs(host.ethernet(host.device_mac(settings), client_mac, host.ETHERTYPE_IPV4,
                                       packet), bad)


class Job:
    def __init__(self, index, entry, item):
        self.index = index
        self.kind = entry["job"]
        self.start = host.number(entry.get("start", 0), "start")
        self.count = host.number(entry.get("count", 0), "count")
        self.at_frame = int(entry["at_frame"])
        self.item = item
        expect = entry.get("expect", {})
        self.records = expect.get("records")        # [low, high] records moved, or None for all
        self.flagged = expect.get("flagged_pings")  # replay: replayed pings expected flagged
        self.end_frame = expect.get("ends_by_frame")
        self.gaps = bool(expect.get("gaps"))        # readout: packets lost to a reset
        self.command_status = registers.REJECTED if expect.get("rejected") else registers.DONE
        self.label = "sdram job %d %s" % (index, self.kind)
        self.last_whole = None                      # host write: last record stored whole


def jobs(case, items):
    """SDRAM jobs of a case in command order, each with its host item."""
    result = []
    by_entry = {}
    for item in items:
        if getattr(item, "entry", None) is not None:
            by_entry.setdefault(item.entry, item)
    for position, entry in enumerate(case.get("host", [])):
        if entry.get("kind") == "sdram_job":
            result.append(Job(len(result), entry, by_entry.get(position)))
    return result


def readout_port(case):
    port = READOUT_PORT
    for entry in case.get("host", []):
        if entry.get("kind") != "register":
            continue
        for operation, address, data in host.operations(entry.get("ops", []), "register"):
            if operation == registers.WRITE and address == READOUT_PORT_ADDRESS:
                port = data & 0xFFFF
    return port


def range_samples(case):
    value = timing.RANGE_SAMPLES
    for entry in case.get("host", []):
        if entry.get("kind") != "register":
            continue
        for operation, address, data in host.operations(entry.get("ops", []), "register"):
            if operation == registers.WRITE and address == registers.ADDRESSES["RANGE_SAMPLES"]:
                value = data & 0xFFFF
    return value


# ---------------------------------------------------------------- stored words
class Dump:
    """Words the SDRAM model stored, as written to sdram.bin."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise SdramError("%s: missing" % path)
        data = np.fromfile(path, dtype="<u4")
        if len(data) % 2:
            raise SdramError("%s: truncated" % path)
        data = data.reshape(-1, 2)
        self.address = data[:, 0].astype(np.int64)
        self.value = data[:, 1].astype(np.uint32)
        if np.any(np.diff(self.address) <= 0):
            raise SdramError("%s: addresses do not rise" % path)

    def read(self, start, count):
        """Words from start, and how many of them from the first were stored."""
        first = int(np.searchsorted(self.address, start))
        addresses = self.address[first:first + count]
        expected = np.arange(start, start + len(addresses))
        stored = int(np.argmin(addresses == expected)) if np.any(addresses != expected) else len(addresses)
        return self.value[first:first + stored], stored

    def record(self, address):
        words, stored = self.read(address, RECORD_WORDS)
        return words if stored == RECORD_WORDS else None

    def matches(self, start, words):
        """Which of the words are stored at their addresses from start."""
        addresses = np.arange(start, start + len(words))
        position = np.minimum(np.searchsorted(self.address, addresses), len(self.address) - 1)
        if not len(self.address):
            return np.zeros(len(words), dtype=bool)
        return (self.address[position] == addresses) & (self.value[position] == words)


def frame_header(record):
    return int(record[1])


def record_samples(record):
    words = np.asarray(record[2:RECORD_WORDS], dtype=np.uint32)
    low = (words & 0xFFFF).astype(np.uint16).view(np.int16)
    high = (words >> 16).astype(np.uint16).view(np.int16)
    return np.stack([low, high], axis=1).reshape(-1).astype(np.int64)


# ---------------------------------------------------------------- capture
def check_capture(job, dump, frames, overwritten=()):
    """Records of a capture against the frames the front end sent.

    Records that a later job overwrote are skipped, and the frames around
    them are taken as consecutive.
    """
    errors = []
    records = []
    for n in range(job.count):
        record = dump.record(job.start + RECORD_WORDS * n)
        if record is None:
            break
        records.append(record)
    low, high = job.records if job.records is not None else (job.count, job.count)
    if not low <= len(records) <= high:
        errors.append("%d whole records stored, expected %d to %d" % (len(records), low, high))
    if not records:
        return errors, "no record"

    counters = frames["counter"].astype(np.int64)
    samples = frames["samples"].astype(np.int64)
    slot = job.at_frame - 1
    previous_index = None
    for n, record in enumerate(records):
        if n in overwritten:
            slot += 1
            previous_index = None
            continue
        header = frame_header(record)
        if header & REPLAY_BIT:
            errors.append("record %d: replay bit stored" % n)
        if header & 0x3FFF:
            errors.append("record %d: header bits 13:0 are 0x%x" % (n, header & 0x3FFF))
        counter = header >> 24
        values = record_samples(record)
        limit = min(len(frames), slot + 200)
        found = None
        for candidate in range(slot + 1, limit):
            if counters[candidate] == counter and np.array_equal(samples[candidate], values):
                found = candidate
                break
        if found is None:
            errors.append("record %d matches no frame sent after the previous record" % n)
            break
        marker = bool(header >> 23 & 1)
        status = header >> 16 & 0x7F
        if marker != bool(frames["marker"][found]) or status != frames["status"][found]:
            errors.append("record %d: marker %d status 0x%x, frame %d sent %d and 0x%x"
                          % (n, marker, status, found, frames["marker"][found], frames["status"][found]))
        if n == 0 and found > job.at_frame + CAPTURE_START_SLOTS:
            errors.append("first record holds frame %d, the command was sent in slot %d"
                          % (found, job.at_frame))
        index = int(record[0])
        if previous_index is not None:
            step = (index - previous_index) & 0xFFFFFFFF
            if step != 1:
                errors.append("record %d: frame index %d after %d" % (n, index, previous_index))
            elif found != slot + 1 and not header & LOSS_BIT:
                errors.append("record %d: frame %d follows frame %d without the loss bit"
                              % (n, found, slot))
        previous_index = index
        slot = found
        if len(errors) > 6:
            break
    return errors, "%d records, frames %d to %d" % (len(records), slot - len(records) + 1, slot)


# ---------------------------------------------------------------- readout
def parse_readout(frame, settings, port):
    """(record number, address, count, words) of a readout frame, or an error."""
    if not host.fcs_good(frame):
        return None, "FCS mismatch"
    if len(frame) < 42 + READOUT_PAYLOAD + 4:
        return None, "readout frame of %d bytes" % len(frame)
    destination, destination_port, source_port = host.udp_endpoints(frame)
    if destination != settings["HOST_IP"] or destination_port != port or source_port != port:
        return None, "readout to %08x port %d from port %d" % (destination, destination_port, source_port)
    if int.from_bytes(frame[0:6], "big") != host.host_mac(settings):
        return None, "readout to another MAC"
    payload = host.udp_payload(frame[:-4])
    if len(payload) != READOUT_PAYLOAD:
        return None, "readout payload of %d bytes" % len(payload)
    record, address, count, zero = struct.unpack(">IIHH", payload[:READOUT_HEADER])
    if count != 1 or zero != 0:
        return None, "readout count %d, zero field %d" % (count, zero)
    words = np.frombuffer(payload[READOUT_HEADER:], dtype=">u4").astype(np.uint32)
    return (record, address, words), None


def check_readout(job, received, dump, written):
    """Readout packets of one job against the stored records."""
    errors = []
    low, high = job.records if job.records is not None else (job.count, job.count)
    if not low <= len(received) <= high:
        errors.append("%d packets, expected %d to %d" % (len(received), low, high))
    previous = -1
    for n, (index, (record, address, words)) in enumerate(received):
        if job.gaps:
            n = record if record > previous else previous + 1
            previous = n
        expected_address = job.start + RECORD_WORDS * n
        if record != n or address != expected_address:
            errors.append("packet %d: record %d at 0x%06x, expected %d at 0x%06x"
                          % (index, record, address, n, expected_address))
            break
        stored = dump.record(address)
        if stored is None:
            errors.append("packet %d: record at 0x%06x was never written" % (index, address))
            break
        if not np.array_equal(words, stored):
            wrong = int(np.argmax(words != stored))
            errors.append("packet %d: word %d is 0x%08x, stored 0x%08x"
                          % (index, wrong, words[wrong], stored[wrong]))
            break
        source = written.get(address)
        if source is not None and not np.array_equal(words, source):
            errors.append("packet %d: record differs from the host write" % index)
            break
    return errors, "%d packets" % len(received)


def check_host_write(job, writes, dump):
    """Records a host write job must have stored.

    writes holds (record, address, words, outcome) for each packet, the
    outcome "accepted", "dropped" or "cut". An accepted packet is stored
    whole and a dropped one not at all. Each record of a packet cut by
    rst_proc is stored whole or not at all, and the whole ones come first. A
    word counts as stored by a dropped or cut packet only where no accepted
    packet wrote the same word. Returns the errors, a summary and the record
    number of the last record stored whole (LAST_NONE when there is none).
    """
    errors = []
    count = 0
    last = LAST_NONE
    kept = {}
    for record, address, words, outcome in writes:
        if outcome == "accepted":
            kept.update(zip(range(address, address + len(words)), words.tolist()))
    for record, address, words, outcome in writes:
        records = len(words) // RECORD_WORDS
        stored = dump.matches(address, words)
        if outcome == "accepted":
            if not stored.all():
                errors.append("record %d at 0x%06x not stored as sent" % (record, address))
            count += records
            last = record + records - 1
            continue
        shared = np.array([kept.get(address + n) == int(w) for n, w in enumerate(words)])
        stored &= ~shared
        if outcome == "dropped":
            if stored.any():
                errors.append("record %d at 0x%06x: %d words stored, but the packet must be dropped"
                              % (record, address, int(stored.sum())))
            continue
        gap = None
        for n in range(records):
            written = int(stored[RECORD_WORDS * n:RECORD_WORDS * (n + 1)].sum())
            where = "record %d at 0x%06x" % (record + n, address + RECORD_WORDS * n)
            if 0 < written < RECORD_WORDS:
                errors.append("%s cut by rst_proc is partly written, %d of %d words"
                              % (where, written, RECORD_WORDS))
            elif written == RECORD_WORDS and gap is not None:
                errors.append("%s cut by rst_proc is written whole, but record %d before it is not"
                              % (where, gap))
            elif written == RECORD_WORDS:
                count += 1
                last = record + n
            elif gap is None:
                gap = record + n
    detail = "%d records" % count
    if any(outcome == "cut" for *_, outcome in writes):
        detail += ", last whole %s" % ("none" if last == LAST_NONE else last)
    return errors, detail, last


def cut_position(trace, start_after, packet_time, words_before, words):
    """Record words of a cut packet sent to clk_sdram when rst_proc asserts.

    The trace counts the record words pushed since the last start message.
    Returns the count for the packet, or an error.
    """
    starts = [time for time, word in trace.starts if time > start_after]
    resets = [(time, count) for time, count in trace.resets if time > packet_time]
    if not starts or not resets:
        return None, "no start message or no rst_proc after the packet in the trace"
    if any(starts[0] < time < resets[0][0] for time in starts[1:]):
        return None, "another job started before rst_proc"
    pushed = resets[0][1] - words_before
    if not 0 < pushed < words or pushed % RECORD_WORDS == 0:
        return pushed, "rst_proc asserted after %d of its %d words, not inside a record" % (pushed, words)
    return pushed, None


# ---------------------------------------------------------------- replay
class Replay:
    """The frame stream a replay job delivers and the beam packets it forms."""

    def __init__(self, job, dump):
        records = []
        for n in range(job.count):
            record = dump.record(job.start + RECORD_WORDS * n)
            if record is None:
                raise SdramError("%s: record %d at 0x%06x was never written"
                                 % (job.label, n, job.start + RECORD_WORDS * n))
            records.append(record)
        self.records = np.array(records, dtype=np.uint32)
        headers = self.records[:, 1].astype(np.int64)
        indexes = self.records[:, 0].astype(np.int64)
        self.markers = (headers >> 23 & 1).astype(bool)
        self.counters = headers >> 24
        self.samples = np.array([record_samples(r) for r in self.records], dtype=np.int64)
        gap = np.ones(len(indexes), dtype=bool)
        gap[1:] = ((indexes[1:] - indexes[:-1]) & 0xFFFFFFFF) != 1
        # source change at the first frame, index gaps and stored loss flags
        self.loss = gap | (headers & LOSS_BIT).astype(bool)

    def descriptors(self, limit):
        """Outputs of the replayed stream, flagged by the rule of the specification.

        Output c of a ping with marker frame M is flagged by a loss event at
        any frame from M - 64 to M + 2c. Every replay loss event is carried in
        bit 15 of a header, which also counts against the frame before it, so
        a loss at the frame that decides the output flags it too.
        """
        newest, latest, ranges = timing.output_periods(self.markers)
        result = []
        ping = -1
        flagged = False
        checked = 0
        for n, m, c in zip(newest.tolist(), latest.tolist(), ranges.tolist()):
            if c == 0 and m >= 0:
                ping += 1
                flagged = bool(self.loss[max(0, m - timing.GOOD_FRAMES):n + 2].any())
            else:
                flagged = flagged or bool(self.loss[checked:n + 2].any())
            checked = n + 2
            in_ping = m >= 0 and c < limit
            result.append(dict(frame=n, range=c, ping=max(ping, 0) & 0xFFFF, in_ping=in_ping,
                               ping_start=in_ping and c == 0, flagged=flagged))
        return result

    def expected(self, beams, memory, limit):
        """Expected packets (kind, ping, first, count, flags, records, frame), pings relative.

        The frame is the record whose delivery starts the latency of the
        packet: the newest of its first sample, or for a status packet the
        newest of the output before the flag.
        """
        count = len(self.markers)
        periods = self.descriptors(limit)
        sent = [d for d in periods if d["in_ping"] and not d["flagged"]]
        records = {}
        if sent:
            newest = np.array([d["frame"] for d in sent])
            ranges = np.array([d["range"] for d in sent])
            values = datapath.beam_outputs(self.samples[:count], self.counters[:count], newest,
                                           ranges, beams, memory, 0)
            records = {d["frame"]: values[:, position] for position, d in enumerate(sent)}
        per_sample = datapath.packet_samples(beams)
        result = []
        current = None
        flagged = set()

        def close():
            if current is not None and current["samples"]:
                for kind in packets.BEAM_TYPES:
                    result.append((kind, current["ping"], current["first"], len(current["samples"]),
                                   packets.FLAG_REPLAY, np.array(current["samples"])[:, kind],
                                   current["frame"]))

        for d in periods:
            if current is not None and (d["ping"] != current["ping"] or d["ping_start"]
                                        or not d["in_ping"]):
                close()
                current = None
            if not d["in_ping"]:
                continue
            if d["flagged"]:
                if d["ping"] not in flagged:
                    flagged.add(d["ping"])
                    before = d["frame"] - 2 if d["range"] > 0 else d["frame"]
                    result.append((packets.TYPE_STATUS, d["ping"], d["range"], 0,
                                   packets.FLAG_FLAGGED | packets.FLAG_REPLAY, None, before))
                current = None
                continue
            if current is None:
                current = dict(ping=d["ping"], first=d["range"], samples=[], frame=d["frame"])
            current["samples"].append(records[d["frame"]])
            if len(current["samples"]) == per_sample:
                close()
                current = None
        # a ping still open when the job ends closes at the next live frame,
        # which flags it, so its open packet is never sent
        return result


def replay_cut(cuts, replay, delivered, start, end):
    """The replayed frame that a reset completed with zero words between the
    command of a job and the next one, with its record and the marker record
    of its ping (None before the first marker), or None."""
    if cuts is None:
        return None
    mine = [cut for cut in cuts if cut.source == "replay" and start < cut.time < end]
    if len(mine) > 1:
        raise SdramError("%d replayed frames cut by one job" % len(mine))
    if not mine:
        return None
    cut = mine[0]
    cut.record = sum(1 for time in delivered if time < cut.time)
    if cut.record >= len(replay.markers):
        raise SdramError("replayed frame cut after the last record of the job")
    markers = np.flatnonzero(replay.markers[:cut.record + 1])
    cut.marker = int(markers[-1]) if len(markers) else None
    return cut


def cut_status(replay, limit, cut):
    """(ping, range) of the status packet that flags the first output holding
    a cut record, or None when that output is not sent or already flagged."""
    for d in replay.descriptors(limit):
        if d["frame"] >= cut.record:
            if d["in_ping"] and not d["flagged"] and d["frame"] - 2 * d["range"] == cut.marker:
                return d["ping"], d["range"]
            return None
    return None


def check_replay(job, replay, received, beams, memory, limit, delivered, cut=None):
    """Replay packets of one job against the replayed frame stream.

    Every packet the model forms must arrive, in order and exact, apart from
    the ping numbers, which continue from the live pings. The first live
    frame after the job flags the replayed ping in progress, so one status
    packet of the last ping may follow, with its replay flag either way. A
    job cut by an abort or a reset sends a prefix of the packets. Every
    packet, the trailing status packet included, is timed against the
    delivery of its frame (delivered[n], the end of record n in ps).
    """
    errors = []
    expected = replay.expected(beams, memory, limit)
    flagged = sorted({e[1] for e in expected if e[0] == packets.TYPE_STATUS})

    # A record cut by a reset flags the first output that holds it, and the
    # job ends there with that ping's status packet (specification, sections
    # 3.4, 5.3 and 11.3)
    wanted = cut_status(replay, limit, cut) if cut is not None and cut.marker is not None else None
    if wanted is not None:
        last = received[-1] if received else None
        base_ping = received[0]["ping"] - expected[0][1] if received and expected else 0
        if (last is None or last["type"] != packets.TYPE_STATUS
                or (last["ping"] - base_ping) & 0xFFFF != wanted[0] or last["first"] != wanted[1]):
            errors.append("record %d cut from word %d: the job must end with the status packet of "
                          "ping %d at range %d, %s" % (
                              cut.record, cut.word, wanted[0], wanted[1],
                              "no packet came" if last is None else "the last is of type %d at range %d"
                              % (last["type"], last["first"])))
    if job.flagged is not None and flagged != sorted(job.flagged):
        errors.append("model flags replayed pings %s, the case expects %s" % (flagged, job.flagged))
    if not received:
        return errors + (["no replay packet"] if expected and job.records is None else []), "0 packets"
    base = received[0]["ping"] - expected[0][1] if expected else received[0]["ping"]
    compared = 0
    worst = 0
    for position, fields in enumerate(received):
        relative = (fields["ping"] - base) & 0xFFFF
        if position >= len(expected) or (job.records is not None and
                                         fields["type"] == packets.TYPE_STATUS and
                                         expected[position][0] != packets.TYPE_STATUS):
            last = expected[-1][1] if expected and position >= len(expected) else \
                (expected[position][1] if expected else 0)
            trailing = fields["type"] == packets.TYPE_STATUS and relative == last and \
                fields["flags"] & packets.FLAG_FLAGGED and position == len(received) - 1
            if not trailing:
                errors.append("packet %d: ping %d range %d beyond the %d packets expected"
                              % (fields["index"], relative, fields["first"], len(expected)))
                break
            frame = trailing_frame(replay, limit, relative, fields["first"], len(delivered))
            delay, error = replay_latency(fields, frame, delivered)
            worst = max(worst, delay)
            errors += error
            break
        kind, ping, first, count, flags, records, frame = expected[position]
        got = (fields["type"], relative, fields["first"], fields["count"], fields["flags"])
        want = (kind, ping, first, count, flags)
        if got != want:
            errors.append("packet %d: type %d ping %d range %d count %d flags 0x%x, expected "
                          "type %d ping %d range %d count %d flags 0x%x"
                          % ((fields["index"],) + got + want))
            break
        if records is not None:
            values = np.frombuffer(fields["payload"][packets.HEADER_BYTES:], dtype=">u2")
            if values.shape != (count * beams,) or not np.array_equal(values, records.reshape(-1)):
                errors.append("packet %d: records differ from the model" % fields["index"])
                break
        delay, error = replay_latency(fields, frame, delivered)
        worst = max(worst, delay)
        if error:
            errors += error
            break
        compared += 1
    if not errors and job.records is None and compared < len(expected):
        errors.append("%d expected packets missing from ping %d range %d on"
                      % (len(expected) - compared, expected[compared][1], expected[compared][2]))
    pings = sorted({e[1] for e in expected[:compared]})
    detail = "%d packets exact over %d replayed pings from ping %d, flagged %s, worst latency " \
        "%.1f us after delivery" % (compared, len(pings), base, flagged or "none", worst / 1e6)
    if wanted is not None:
        detail += ", record %d cut, status at range %d" % (cut.record, wanted[1])
    return errors, detail


def replay_latency(fields, frame, delivered):
    """Delay in ps from the delivery of record `frame` to the end of the packet."""
    if frame >= len(delivered):
        return 0, ["packet %d: record %d, which starts its latency, was not seen delivered "
                   "(%d records delivered)" % (fields["index"], frame, len(delivered))]
    delay = int(fields["time"]) - int(delivered[frame])
    if delay > LATENCY_LIMIT_PS or delay <= 0:
        return delay, ["packet %d of type %d at range %d leaves %.1f us after record %d was "
                       "delivered" % (fields["index"], fields["type"], fields["first"], delay / 1e6,
                                      frame)]
    return delay, []


def trailing_frame(replay, limit, ping, first, delivered):
    """Record that times the status packet of the ping that the return to live frames cuts.

    It is the newest record of the output before the flagged one. That
    output may be left undecided by the end of the records, and then the
    last record delivered stands in, which can only shorten the time
    allowed.
    """
    for d in replay.descriptors(limit):
        if d["in_ping"] and d["ping"] == ping and d["range"] == max(first - 1, 0):
            return d["frame"]
    return max(delivered - 1, 0)


class Trace:
    """Replayed frames, start messages and rst_proc of the testbench's sdram_trace.txt."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise SdramError("%s: missing" % path)
        self.replays, self.starts, self.resets = [], [], []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                parts = line.split()
                try:
                    if len(parts) != 3:
                        raise ValueError
                    time = int(parts[1])
                    if parts[0] == "replay":
                        self.replays.append((time, int(parts[2], 16)))
                    elif parts[0] == "start":
                        self.starts.append((time, int(parts[2], 16)))
                    elif parts[0] == "reset":
                        self.resets.append((time, int(parts[2])))
                    else:
                        raise ValueError
                except ValueError:
                    raise SdramError("%s line %d: cannot read %r" % (path, number, line.strip()))

    def delivered(self, after):
        """End times of the replayed frames of the first replay started after `after` (ps)."""
        starts = [(time, word) for time, word in self.starts if time > after]
        if not starts or starts[0][1] >> 29 != START_REPLAY:
            return None
        until = starts[1][0] if len(starts) > 1 else 1 << 62
        return [time for time, _ in self.replays if starts[0][0] < time < until]


# ---------------------------------------------------------------- live model
def replay_windows(case, slots):
    """Sent-frame ranges [first, last] in which replayed frames replace the link."""
    windows = []
    entries = [e for e in case.get("host", []) if e.get("kind") == "sdram_job"]
    for position, entry in enumerate(entries):
        if entry["job"] != "replay":
            continue
        start = int(entry["at_frame"])
        count = host.number(entry["count"], "count")
        end = int(entry.get("expect", {}).get("ends_by_frame", start + count + 2))
        for later in entries[position + 1:]:
            if later["job"] == "abort" and int(later["at_frame"]) >= start:
                end = min(end, int(later["at_frame"]) + 2)
                break
        windows.append((int(np.searchsorted(slots, start)), int(np.searchsorted(slots, end))))
    return windows


def split_replayed(parsed, case):
    """Replayed packets out of the parsed stream, and the live pings after them renumbered.

    A replayed ping sends packets with the replay flag and no live beam
    packet. The status packet of a live ping that a replay cuts may carry the
    flag too, because its first flagged output may be formed from a replayed
    frame, so in a case with a replay the flag of live status packets is not
    judged. The status packet of the replayed ping that the return to live
    frames cuts may carry the flag clear and joins its ping by number. Live
    pings after the replay are numbered on past it.
    """
    replays = any(e.get("kind") == "sdram_job" and e.get("job") == "replay"
                  for e in case.get("host", []))
    live_beams = {f["ping"] for f in parsed if f["type"] != packets.TYPE_STATUS and
                  not f["flags"] & packets.FLAG_REPLAY}
    numbers = sorted({f["ping"] for f in parsed if f["flags"] & packets.FLAG_REPLAY} - live_beams)
    replayed = [f for f in parsed if f["ping"] in numbers]
    live = [f for f in parsed if f["ping"] not in numbers]
    for fields in live:
        shift = sum(1 for number in numbers if number < fields["ping"])
        flags = fields["flags"]
        if replays and fields["type"] == packets.TYPE_STATUS:
            flags &= ~packets.FLAG_REPLAY
        if shift or flags != fields["flags"]:
            renumber(fields, fields["ping"] - shift, flags)
    return live, replayed, len(numbers)


def renumber(fields, ping, flags):
    """Packet fields and frame with another ping number and flags, FCS made good."""
    frame = bytearray(fields["frame"][:-4])
    struct.pack_into(">H", frame, 42 + 4, ping & 0xFFFF)
    frame[42 + 9] = flags
    frame = bytes(frame)
    fields["frame"] = frame + struct.pack("<I", zlib.crc32(frame) & 0xFFFFFFFF)
    fields["payload"] = fields["frame"][42:14 + fields["total_length"]]
    fields["ping"] = ping & 0xFFFF
    fields["flags"] = flags


# ---------------------------------------------------------------- jobs
def command_status(item, answers):
    """Status of the command operation in the reply to a job's request, or None."""
    if item is None or item.request is None:
        return None
    for _, _, frame in answers:
        payload = host.udp_payload(frame[:-4])
        if len(payload) < host.REQUEST_HEADER:
            continue
        session, sequence = struct.unpack(">II", payload[:8])
        if session == item.request["session"] and sequence == item.request["sequence"]:
            offset = host.REQUEST_HEADER + host.OPERATION_BYTES * (len(item.request["ops"]) - 1)
            return payload[offset + 1] if len(payload) > offset + 1 else None
    return None


def reply_of(item, answers):
    """Reply payload to a register item, found by its session and sequence."""
    for _, _, frame in answers:
        payload = host.udp_payload(frame[:-4])
        if len(payload) >= host.REQUEST_HEADER and struct.unpack(">II", payload[:8]) == (
                item.request["session"] & 0xFFFFFFFF, item.request["sequence"] & 0xFFFFFFFF):
            return payload
    return None


def check_reads(case, items, answers, out):
    """Register reads with an expected value under a mask ("expect" of a register entry)."""
    passed = failed = 0
    for item in items:
        if item.kind != "register" or item.request is None or item.fcs_bad:
            continue
        wanted = case["host"][item.entry].get("expect")
        if not wanted:
            continue
        payload = reply_of(item, answers)
        errors = []
        for key, (mask, value) in sorted(wanted.items()):
            address, mask, value = (host.number(v, item.label) for v in (key, mask, value))
            positions = [n for n, (op, a, _) in enumerate(item.request["ops"])
                         if op == registers.READ and a == address]
            if not positions:
                raise SdramError("%s: expects 0x%04x, which it does not read" % (item.label, address))
            offset = host.REQUEST_HEADER + host.OPERATION_BYTES * positions[-1]
            if payload is None or len(payload) < offset + 8:
                errors.append("no reply")
                break
            data = struct.unpack(">I", payload[offset + 4:offset + 8])[0]
            if data & mask != value:
                errors.append("0x%04x reads 0x%x, expected 0x%x under mask 0x%x"
                              % (address, data, value, mask))
        if errors:
            failed += 1
            print("%s: FAIL %s" % (item.label, "; ".join(errors)), file=out)
        else:
            passed += 1
            print("%s: ok, %d reads as expected" % (item.label, len(wanted)), file=out)
    return passed, failed


def check_jobs(case, beams, directory, frames, items, log, answers, readout, replayed, memory, out,
               cuts=None):
    """Every SDRAM job of the case; returns (passed, failed). cuts are the
    frames completed with zero words of the run, None without a log."""
    all_jobs = jobs(case, items)
    passed, failed = check_reads(case, items, answers, out)
    if not all_jobs:
        if readout or replayed:
            print("sdram: FAIL %d readout and %d replay packets without a job"
                  % (len(readout), len(replayed)), file=out)
            return passed, failed + 1
        return passed, failed
    dump = Dump(os.path.join(directory, "sdram.bin"))
    settings = host.reset_settings()
    port = readout_port(case)
    limit = range_samples(case)
    times = {item.index: time for item, (time, _, _) in zip(items, log)}
    written = {}
    writes = []
    for item in items:
        if item.kind == "host_write":
            record, address, words, accepted = item.write
            cut = bool(case["host"][item.entry].get("cut"))
            outcome = "cut" if cut else "accepted" if accepted else "dropped"
            writes.append((item, (record, address, words, outcome)))
            if outcome == "accepted":
                for n in range(len(words) // RECORD_WORDS):
                    written[address + RECORD_WORDS * n] = words[RECORD_WORDS * n:RECORD_WORDS * (n + 1)]

    parsed = []
    for index, time, frame in readout:
        result, error = parse_readout(frame, settings, port)
        if error:
            print("sdram: FAIL packet %d: %s" % (index, error), file=out)
            failed += 1
            continue
        parsed.append((index, time, result))

    # readout packets go to the readout jobs in order, replay packets to the
    # replay job sent last before them
    readout_jobs = [job for job in all_jobs if job.kind == "readout"]
    replay_jobs = [job for job in all_jobs if job.kind == "replay"]
    groups = {job.index: [] for job in all_jobs}
    for index, time, result in parsed:
        owners = [job for job in readout_jobs if job.item is not None and times.get(job.item.index, 1 << 62) < time]
        if not owners:
            print("sdram: FAIL packet %d: readout before any readout job" % index, file=out)
            failed += 1
            continue
        groups[owners[-1].index].append((index, result))
    for fields in replayed:
        owners = [job for job in replay_jobs if job.item is not None and times.get(job.item.index, 1 << 62) < fields["time"]]
        if not owners:
            print("sdram: FAIL packet %d: replay packet before any replay job" % fields["index"], file=out)
            failed += 1
            continue
        groups[owners[-1].index].append(fields)

    frames_sent = frames
    trace = None
    for job in all_jobs:
        if job.item is None or job.item.index not in times:
            print("%s: FAIL command not sent" % job.label, file=out)
            failed += 1
            continue
        status = command_status(job.item, answers)
        errors = []
        if status != job.command_status:
            errors.append("command answered status %s, expected %d" % (status, job.command_status))
        if job.command_status != registers.DONE:
            if errors:
                failed += 1
                print("%s: FAIL %s" % (job.label, errors[0]), file=out)
            else:
                passed += 1
                print("%s: ok, command rejected" % job.label, file=out)
            continue
        detail = "command accepted"
        try:
            if job.kind == "capture":
                overwritten = set()
                for later in all_jobs:
                    if later.index > job.index and later.kind in ("capture", "host_write") and \
                            later.command_status == registers.DONE:
                        for n in range(job.count):
                            address = job.start + RECORD_WORDS * n
                            if later.start < address + RECORD_WORDS and \
                                    address < later.start + RECORD_WORDS * later.count:
                                overwritten.add(n)
                more, detail = check_capture(job, dump, frames_sent, overwritten)
                if overwritten:
                    detail += ", %d overwritten later" % len(overwritten)
            elif job.kind == "readout":
                more, detail = check_readout(job, groups[job.index], dump, written)
            elif job.kind == "host_write":
                mine = [(item, w) for item, w in writes if item.index > job.item.index and
                        not any(other.item is not None and job.item.index < other.item.index < item.index
                                for other in all_jobs if other.kind != "abort")]
                more, detail, job.last_whole = check_host_write(job, [w for _, w in mine], dump)
                before = 0
                for item, (_, _, words, outcome) in mine:
                    if outcome == "cut" and not item.fcs_bad:
                        if trace is None:
                            trace = Trace(os.path.join(directory, TRACE_FILE))
                        pushed, error = cut_position(trace, times[job.item.index], times[item.index],
                                                     before, len(words))
                        if error:
                            more.append("%s: %s" % (item.label, error))
                        else:
                            detail += ", rst_proc after %d of the %d words of %s" % (
                                pushed, len(words), item.label)
                    if outcome == "accepted":
                        before += len(words)
            elif job.kind == "replay":
                replay = Replay(job, dump)
                if trace is None:
                    trace = Trace(os.path.join(directory, TRACE_FILE))
                delivered = trace.delivered(times[job.item.index])
                if delivered is None:
                    raise SdramError("no replay start message after the command")
                later = [times[other.item.index] for other in all_jobs
                         if other.item is not None and other.item.index in times
                         and times[other.item.index] > times[job.item.index]]
                cut = replay_cut(cuts, replay, delivered, times[job.item.index], min(later, default=1 << 62))
                more, detail = check_replay(job, replay, groups[job.index], beams, memory, limit,
                                            delivered, cut)
            else:
                more = []
        except SdramError as error:
            more = [str(error)]
        errors += more
        if errors:
            failed += 1
            print("%s: FAIL %s (%s)" % (job.label, "; ".join(errors[:4]), detail), file=out)
        else:
            passed += 1
            print("%s: ok, %s" % (job.label, detail), file=out)

    more_passed, more_failed = check_last_whole(case, items, answers, all_jobs, times, out)
    return passed + more_passed, failed + more_failed


def check_last_whole(case, items, answers, all_jobs, times, out):
    """SDRAM_LAST_WHOLE reads marked "last_whole" against the last host write job before them."""
    passed = failed = 0
    for item in items:
        if item.kind != "register" or not case["host"][item.entry].get("last_whole"):
            continue
        positions = [n for n, (op, address, _) in enumerate(item.request["ops"])
                     if op == registers.READ and address == LAST_WHOLE]
        if not positions:
            raise SdramError("%s: last_whole without a read of 0x%04x" % (item.label, LAST_WHOLE))
        earlier = [job for job in all_jobs if job.item is not None and job.command_status == registers.DONE
                   and times.get(job.item.index, 1 << 62) < times.get(item.index, -1)
                   and job.kind in ("capture", "host_write")]
        payload = reply_of(item, answers)
        offset = host.REQUEST_HEADER + host.OPERATION_BYTES * positions[-1]
        if not earlier or earlier[-1].last_whole is None:
            error = "no host write job checked before it"
        elif payload is None or len(payload) < offset + 8:
            error = "no reply"
        else:
            status = payload[offset + 1]
            data = struct.unpack(">I", payload[offset + 4:offset + 8])[0]
            expected = earlier[-1].last_whole
            error = None if status == registers.DONE and data == expected else \
                "0x%04x reads 0x%x with status %d, the SDRAM holds records whole up to 0x%x (%s)" % (
                    LAST_WHOLE, data, status, expected, earlier[-1].label)
        if error:
            failed += 1
            print("%s: FAIL last whole record, %s" % (item.label, error), file=out)
        else:
            passed += 1
            print("%s: ok, last whole record 0x%x as the SDRAM holds" % (item.label, data), file=out)
    return passed, failed
