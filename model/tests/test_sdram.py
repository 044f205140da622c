# =============================================================================
# test_sdram.py : checker rules for capture, replay and readout
# =============================================================================

import os
import struct

import numpy as np
import pytest

from parmacety import case as case_file
from parmacety import datapath, emulate, host, packets, sdram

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
