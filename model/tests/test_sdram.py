# =============================================================================
# test_sdram.py : checker rules for capture, replay and readout
# =============================================================================

import io
import os
import struct

import numpy as np
import pytest

from parmacety import case as case_file
from parmacety import datapath, emulate, host, packets, registers, sdram

CASES = os.path.join(os.path.dirname(datapath.MEMORY), "..", "tests", "cases")
BEAMS = 128
LIMIT = 40


@pytest.fixture(scope="module")
def memory():
    return datapath.Memory()


@pytest.fixture(scope="module")
def frames():
    case = case_file.load(os.path.join(CASES, "sdram_replay.json"))
    return emulate.front_end(case)


# ---------------------------------------------------------------- helpers
def capture_job(at_frame, start, count, **expect):
    entry = dict(kind="sdram_job", job="capture", at_frame=at_frame, start=start, count=count,
                 expect=expect)
    return sdram.Job(0, entry, None)


def replay_job(start, count, **expect):
    entry = dict(kind="sdram_job", job="replay", at_frame=0, start=start, count=count, expect=expect)
    return sdram.Job(1, entry, None)


def captured(frames, first, count, start=0):
    """Address and word pairs of the records a capture of frames[first:] stores."""
    pairs = []
    for n in range(count):
        frame = frames[first + n]
        header = int(frame["counter"]) << 24 | int(frame["marker"]) << 23 | int(frame["status"]) << 16
        samples = frame["samples"].astype(np.int64) & 0xFFFF
        words = [1000 + n, header] + [int(samples[2 * i] | samples[2 * i + 1] << 16) for i in range(128)]
        address = start + sdram.RECORD_WORDS * n
        pairs += [(address + i, w) for i, w in enumerate(words)]
    return pairs


def dump_of(tmp_path, pairs):
    path = os.path.join(str(tmp_path), "sdram.bin")
    np.array(sorted(pairs), dtype="<u4").tofile(path)
    return sdram.Dump(path)


def replace(pairs, address, value):
    return [(a, value if a == address else w) for a, w in pairs]


# replayed records delivered every 7.8125 us, packets 100 us after their record
DELIVERY_PS = 7_812_500
LATENCY_PS = 100_000_000


def delivered(count, start=1_000_000_000):
    return [start + DELIVERY_PS * n for n in range(count)]


def received_from(expected, beams, base=5, times=None):
    result = []
    for index, (kind, ping, first, count, flags, records, frame) in enumerate(expected):
        payload = packets.beam_payload(kind, beams, ping + base, first, count, flags, index, records)
        time = times[frame] + LATENCY_PS if times is not None else 0
        result.append(dict(type=kind, ping=ping + base, first=first, count=count, flags=flags,
                           payload=payload, index=index, time=time))
    return result


# ---------------------------------------------------------------- capture
def test_capture_accepts_stored_frames(tmp_path, frames):
    dump = dump_of(tmp_path, captured(frames, 60, 40))
    errors, detail = sdram.check_capture(capture_job(60, 0, 40), dump, frames)
    assert errors == [] and detail.startswith("40 records")


@pytest.mark.parametrize("damage,message", [
    ("sample", "matches no frame"),
    ("index", "frame index"),
    ("replay", "replay bit stored"),
    ("short", "whole records stored"),
    ("late", "first record holds frame"),
])
def test_capture_rejects_damage(tmp_path, frames, damage, message):
    pairs = captured(frames, 60, 40)
    job = capture_job(60, 0, 40)
    if damage == "sample":
        pairs = replace(pairs, 130 * 7 + 40, 0x12345678)
    elif damage == "index":
        pairs = replace(pairs, 130 * 9, 5)
    elif damage == "replay":
        header = dict(pairs)[130 * 3 + 1]
        pairs = replace(pairs, 130 * 3 + 1, header | sdram.REPLAY_BIT)
    elif damage == "short":
        pairs = [(a, w) for a, w in pairs if a != 130 * 39 + 129]
    elif damage == "late":
        job = capture_job(50, 0, 40)
    errors, _ = sdram.check_capture(job, dump_of(tmp_path, pairs), frames)
    assert any(message in error for error in errors), errors


def test_capture_requires_the_loss_bit_at_a_skipped_frame(tmp_path, frames):
    pairs = captured(frames, 60, 10) + [(a + 130 * 10, w) for a, w in captured(frames, 71, 10)]
    pairs = [(a, 1000 + a // 130 if a % 130 == 0 else w) for a, w in pairs]
    errors, _ = sdram.check_capture(capture_job(60, 0, 20), dump_of(tmp_path, pairs), frames)
    assert any("without the loss bit" in error for error in errors), errors
    header = dict(pairs)[130 * 10 + 1]
    pairs = replace(pairs, 130 * 10 + 1, header | sdram.LOSS_BIT)
    errors, _ = sdram.check_capture(capture_job(60, 0, 20), dump_of(tmp_path, pairs), frames)
    assert errors == []


# ---------------------------------------------------------------- replay
def replay_setup(tmp_path, frames, count=260):
    # the marker of frame 121 lies 81 records into the capture
    dump = dump_of(tmp_path, captured(frames, 40, count))
    job = replay_job(0, count)
    return job, sdram.Replay(job, dump)


def replay_received(tmp_path, frames, memory):
    """Replay job, its stream, delivery times, expected and received packets."""
    job, replay = replay_setup(tmp_path, frames)
    times = delivered(len(replay.records))
    expected = replay.expected(BEAMS, memory, LIMIT)
    return job, replay, times, expected, received_from(expected, BEAMS, times=times)


def test_replay_flags_follow_the_specification(tmp_path, frames):
    _, replay = replay_setup(tmp_path, frames)
    assert replay.loss[0] and not replay.loss[1:].any()
    replay.loss[81 + 20] = True
    flagged = [d for d in replay.descriptors(LIMIT) if d["in_ping"] and d["flagged"]]
    # output c is flagged by a loss at any frame up to M + 2c, not at M + 2c + 1
    assert flagged[0]["range"] == 10


def test_replay_accepts_the_model_packets(tmp_path, frames, memory):
    job, replay, times, expected, received = replay_received(tmp_path, frames, memory)
    assert len(expected) == 40 and all(e[4] == packets.FLAG_REPLAY for e in expected)
    assert [e[0] for e in expected[:4]] == [packets.TYPE_MAGNITUDE, packets.TYPE_PHASE] * 2
    assert all(a[1:4] == b[1:4] for a, b in zip(expected[0::2], expected[1::2]))
    errors, detail = sdram.check_replay(job, replay, received, BEAMS, memory, LIMIT, times)
    assert errors == [], errors
    assert "worst latency 100.0 us" in detail
    status = dict(type=packets.TYPE_STATUS, ping=6, first=LIMIT, count=0, flags=packets.FLAG_FLAGGED,
                  payload=b"", index=99, time=times[-1] + LATENCY_PS)
    errors, _ = sdram.check_replay(job, replay, received + [status], BEAMS, memory, LIMIT, times)
    assert errors == [], errors


# The 1 ms rule counts from the delivery of the newest record of the first
# sample, so a packet late by one delivery interval past the limit, one that
# leaves before its record, one whose record was never delivered and a late
# trailing status packet fail as well
@pytest.mark.parametrize("damage,message", [
    ("record", "records differ"),
    ("flag", "flags"),
    ("missing", "missing"),
    ("range", "range"),
    ("late", "leaves 1007.8 us after record"),
    ("early", "leaves -7.8 us after record"),
    ("undelivered", "was not seen delivered"),
    ("trailing", "leaves 1178.1 us after record 249"),
])
def test_replay_rejects_damage(tmp_path, frames, memory, damage, message):
    job, replay, times, expected, received = replay_received(tmp_path, frames, memory)
    frame = expected[6][6]
    if damage == "record":
        payload = bytearray(received[3]["payload"])
        payload[packets.HEADER_BYTES + 11] ^= 1
        received[3]["payload"] = bytes(payload)
    elif damage == "flag":
        received[0]["flags"] = 0
    elif damage == "missing":
        del received[-1]
    elif damage == "range":
        received[4]["first"] += 4
    elif damage == "late":
        received[6]["time"] = times[frame] + sdram.LATENCY_LIMIT_PS + DELIVERY_PS
    elif damage == "early":
        received[6]["time"] = times[frame] - DELIVERY_PS
    elif damage == "undelivered":
        times = times[:frame]
    else:
        received.append(dict(type=packets.TYPE_STATUS, ping=6, first=LIMIT, count=0,
                             flags=packets.FLAG_FLAGGED, payload=b"", index=99,
                             time=times[-1] + sdram.LATENCY_LIMIT_PS + LATENCY_PS))
    errors, _ = sdram.check_replay(job, replay, received, BEAMS, memory, LIMIT, times)
    assert any(message in error for error in errors), errors


def test_replay_latency_holds_at_the_limit(tmp_path, frames, memory):
    job, replay, times, expected, received = replay_received(tmp_path, frames, memory)
    received[6]["time"] = times[expected[6][6]] + sdram.LATENCY_LIMIT_PS
    errors, detail = sdram.check_replay(job, replay, received, BEAMS, memory, LIMIT, times)
    assert errors == [] and "worst latency 1000.0 us" in detail


def test_trace_gives_the_frames_of_each_replay(tmp_path):
    path = os.path.join(str(tmp_path), "sdram_trace.txt")
    with open(path, "w") as handle:
        handle.write("start 100 40000104\nreplay 200 2800c000\nreplay 300 29004000\n"
                     "start 400 80000002\nreplay 500 2a004000\nreset 600 0\n")
    trace = sdram.Trace(path)
    assert trace.delivered(50) == [200, 300]
    assert trace.delivered(350) is None
    assert trace.resets == [(600, 0)]
    with open(path, "a") as handle:
        handle.write("replay 700\n")
    with pytest.raises(sdram.SdramError, match="line 7"):
        sdram.Trace(path)
    with pytest.raises(sdram.SdramError, match="missing"):
        sdram.Trace(path + ".none")


def test_replay_of_unwritten_records_fails(tmp_path, frames):
    dump = dump_of(tmp_path, captured(frames, 40, 10))
    with pytest.raises(sdram.SdramError):
        sdram.Replay(replay_job(0, 11), dump)


# ---------------------------------------------------------------- readout
def readout_frame(record, address, words, settings, port):
    payload = struct.pack(">IIHH", record, address, 1, 0) + np.asarray(words, dtype=">u4").tobytes()
    datagram = host.udp(settings["SOURCE_IP"], settings["HOST_IP"], port, port, payload, checksum=False)
    packet = host.ipv4(settings["SOURCE_IP"], settings["HOST_IP"], host.PROTOCOL_UDP, 0, datagram)
    return host.with_fcs(host.ethernet(host.host_mac(settings), host.device_mac(settings),
                                       host.ETHERTYPE_IPV4, packet))


def readout_setup(tmp_path, frames, damage=None):
    pairs = captured(frames, 60, 5, start=4096)
    dump = dump_of(tmp_path, pairs)
    stored = dict(pairs)
    settings = host.reset_settings()
    received = []
    for n in range(5):
        address = 4096 + 130 * n
        words = [stored[address + i] for i in range(130)]
        record = n
        if damage == "word" and n == 2:
            words[17] ^= 0x100
        if damage == "number" and n == 3:
            record = 4
        frame = readout_frame(record, address, words, settings, sdram.READOUT_PORT)
        parsed, error = sdram.parse_readout(frame, settings, sdram.READOUT_PORT)
        assert error is None
        received.append((n, parsed))
    entry = dict(kind="sdram_job", job="readout", at_frame=0, start=4096, count=5)
    return sdram.Job(2, entry, None), received, dump


def test_readout_accepts_stored_records(tmp_path, frames):
    job, received, dump = readout_setup(tmp_path, frames)
    errors, _ = sdram.check_readout(job, received, dump, {})
    assert errors == []


@pytest.mark.parametrize("damage,message", [("word", "word 17"), ("number", "record 4")])
def test_readout_rejects_damage(tmp_path, frames, damage, message):
    job, received, dump = readout_setup(tmp_path, frames, damage)
    errors, _ = sdram.check_readout(job, received, dump, {})
    assert any(message in error for error in errors), errors


def test_readout_parser_rejects_another_port(frames):
    settings = host.reset_settings()
    frame = readout_frame(0, 0, [0] * 130, settings, 30003)
    _, error = sdram.parse_readout(frame, settings, sdram.READOUT_PORT)
    assert error is not None and "port" in error


# ---------------------------------------------------------------- host write
HOST_START = 0x20000


def host_writes(outcome="cut"):
    """An accepted record 0, then a packet of records 1 and 2."""
    first = sdram.record_words(5, 1)
    second = sdram.record_words(6, 2)
    return [(0, HOST_START, first, "accepted"), (1, HOST_START + 130, second, outcome)]


def host_stored(writes, words_of_second):
    pairs = [(HOST_START + n, int(w)) for n, w in enumerate(writes[0][2])]
    pairs += [(HOST_START + 130 + n, int(w)) for n, w in enumerate(writes[1][2][:words_of_second])]
    return pairs


def host_job():
    entry = dict(kind="sdram_job", job="host_write", at_frame=0, start=HOST_START, count=3)
    return sdram.Job(3, entry, None)


# A cut packet leaves each record whole or absent, whole ones first, and the
# last whole record follows what the SDRAM holds
@pytest.mark.parametrize("words,last", [(0, 0), (130, 1), (260, 2)])
def test_host_write_cut_records_whole_or_none(tmp_path, words, last):
    writes = host_writes()
    dump = dump_of(tmp_path, host_stored(writes, words))
    errors, detail, found = sdram.check_host_write(host_job(), writes, dump)
    assert errors == [] and found == last, (errors, found)
    assert detail.endswith("last whole %d" % last)


@pytest.mark.parametrize("damage,message", [
    ("first", "record 1 at 0x020082 cut by rst_proc is partly written, 57 of 130 words"),
    ("second", "record 2 at 0x020104 cut by rst_proc is partly written, 73 of 130 words"),
    ("order", "record 2 at 0x020104 cut by rst_proc is written whole, but record 1 before it is not"),
    ("dropped", "record 1 at 0x020082: 57 words stored, but the packet must be dropped"),
    ("accepted", "record 0 at 0x020000 not stored as sent"),
])
def test_host_write_rejects_partial_records(tmp_path, damage, message):
    writes = host_writes("dropped" if damage == "dropped" else "cut")
    pairs = host_stored(writes, {"first": 57, "second": 203, "dropped": 57}.get(damage, 0))
    if damage == "order":
        pairs += [(HOST_START + 260 + n, int(w)) for n, w in enumerate(writes[1][2][130:])]
    elif damage == "accepted":
        pairs = pairs[:129]
    errors, _, _ = sdram.check_host_write(host_job(), writes, dump_of(tmp_path, pairs))
    assert message in errors, errors


def test_host_write_dropped_copy_of_an_accepted_record(tmp_path):
    writes = host_writes()
    writes[1] = (0, HOST_START, writes[0][2], "dropped")
    errors, _, last = sdram.check_host_write(host_job(), writes, dump_of(tmp_path, host_stored(writes, 0)))
    assert errors == [] and last == 0


def trace_file(tmp_path, resets):
    path = os.path.join(str(tmp_path), "sdram_trace.txt")
    with open(path, "w") as handle:
        handle.write("start 1000 80000003\n")
        for time, words in resets:
            handle.write("reset %d %d\n" % (time, words))
    return sdram.Trace(path)


# rst_proc must assert while the cut packet's record words are sent
@pytest.mark.parametrize("words,error", [
    (130 + 57, None),
    (130 + 200, None),
    (130, "after 0 of its 260 words"),
    (130 + 130, "after 130 of its 260 words"),
    (130 + 260, "after 260 of its 260 words"),
])
def test_cut_position(tmp_path, words, error):
    trace = trace_file(tmp_path, [(500, 0), (3000, words)])
    pushed, found = sdram.cut_position(trace, 900, 2000, 130, 260)
    assert pushed == words - 130
    assert (found is None) if error is None else error in found, found


def test_cut_position_needs_a_reset_of_the_job(tmp_path):
    trace = trace_file(tmp_path, [(500, 0)])
    assert sdram.cut_position(trace, 900, 2000, 0, 130)[1].startswith("no start message")


class Request:
    def __init__(self, index, entry, ops, kind="register"):
        self.index, self.entry, self.kind, self.fcs_bad = index, entry, kind, False
        self.request = dict(session=7701, sequence=index, ops=ops, client_ip=host.CLIENT_IP,
                            client_port=host.CLIENT_PORT, client_mac=host.CLIENT_MAC,
                            server_port=30001)
        self.label = "host %d %s" % (index, kind)


def last_whole_reply(item, status, value):
    payload = struct.pack(">IIHH", 7701, item.index, 2, 0)
    payload += struct.pack(">BBHI", registers.READ, 0, 0x0033, 0)
    payload += struct.pack(">BBHI", registers.READ, status, sdram.LAST_WHOLE, value)
    return (0, 0, host.register_reply(item.request, host.reset_settings(), payload, 0))


# SDRAM_LAST_WHOLE read after the reset must name the last record the SDRAM
# holds whole, with status 0
@pytest.mark.parametrize("status,value,ok", [
    (0, 1, True), (0, 0, False), (0, 0xFFFFFFFF, False), (2, 1, False)])
def test_last_whole_read(status, value, ok):
    case = dict(host=[dict(kind="sdram_job"), dict(kind="register", last_whole=True)])
    job = host_job()
    job.item = Request(0, 0, [], kind="sdram_job")
    job.last_whole = 1
    item = Request(1, 1, [(registers.READ, 0x0033, 0), (registers.READ, sdram.LAST_WHOLE, 0)])
    answers = [last_whole_reply(item, status, value)]
    out = io.StringIO()
    passed, failed = sdram.check_last_whole(case, [item], answers, [job], {0: 10, 1: 20}, out)
    assert (passed, failed) == ((1, 0) if ok else (0, 1)), out.getvalue()


# A run of requests three ahead waits for the answer three back, and a run of
# host write packets carries the records that follow each other
def test_request_and_packet_runs():
    case = dict(host=[
        dict(at_frame=1, kind="register", session=1, sequence=5, requests=5, ahead=3,
             read_block=["0x0400", 4]),
        dict(at_frame=2, kind="host_write", record=2, address="0x40104", records=2, packets=3, seed=9,
             wait=False)])
    items = host.build(case)
    assert [item.after for item in items[:5]] == [-1, -1, -1, 0, 1]
    assert [item.request["sequence"] for item in items[:5]] == [5, 6, 7, 8, 9]
    writes = [item.write for item in items[5:]]
    assert [(record, address) for record, address, _, _ in writes] == [
        (2, 0x40104), (4, 0x40208), (6, 0x4030C)]
    assert np.array_equal(writes[2][2], sdram.record_words(11, 2))
    assert all(item.after == -1 for item in items[5:])
    assert len({item.frame for item in items}) == len(items)
