# =============================================================================
# test_resets.py : checker rules for resets, lost references and open pings
# =============================================================================

import json
import os
import struct
import zlib

import pytest

from parmacety import case as case_file
from parmacety import check, datapath, emulate, packets

BASE = {
    "description": "Short run for the reset checker tests.",
    "variants": [128, 256],
    "run_frames": 600,
    "drain_us": 1100,
    "echo": {"frames": 80, "seed": 11, "noise_rms": 30.0,
             "targets": [{"range_m": 0.35, "angle_deg": 95.0, "amplitude": 15000.0}]},
    "events": [],
}
PROC = dict(BASE, sync_frames=[100, 250, 340, 460],
            events=[{"frame": 300, "kind": "pll_unlock", "domain": "proc", "us": 5}])
ETH = dict(BASE, sync_frames=[100, 250, 400],
           events=[{"frame": 318, "kind": "pll_unlock", "domain": "eth", "us": 5}])
SLOW = dict(BASE, sync_frames=[100, 299, 549], clocks_ppm={"link": -10000})
# The drain ends before the silence time-out, so the last ping stays open.
OPEN = dict(BASE, sync_frames=[100, 250], drain_us=200)

PAYLOAD = 42


@pytest.fixture(scope="module")
def memory():
    return datapath.Memory()


# ---------------------------------------------------------------- helpers
def emulated(directory, content, beams, memory):
    path = os.path.join(directory, "case.json")
    with open(path, "w") as handle:
        json.dump(content, handle)
    case = case_file.load(path)
    frames = emulate.front_end(case)
    emulate.write_run(directory, frames, emulate.image(frames, case, beams, memory))
    return path


def run_check(path, beams, directory, capsys):
    code = check.main(["--beams", str(beams), "--case", path, "--dir", directory])
    return code, capsys.readouterr().out


def read(directory):
    return check.load_packets(os.path.join(directory, "packets.bin"))


def write(directory, records):
    with open(os.path.join(directory, "packets.bin"), "wb") as handle:
        for time, flags, frame in records:
            handle.write(struct.pack("<QII", time, len(frame), flags) + frame)


def fields(frame):
    result, error = packets.parse_frame(frame)
    assert error is None
    return result


def edit(frame, sequence=None, identification=None, flags=None, ping=None):
    """A frame with header fields changed and its checksums made good again."""
    body = bytearray(frame[:-4])
    if sequence is not None:
        body[PAYLOAD + 12:PAYLOAD + 16] = struct.pack(">I", sequence)
    if flags is not None:
        body[PAYLOAD + 9] = flags
    if ping is not None:
        body[PAYLOAD + 4:PAYLOAD + 6] = struct.pack(">H", ping)
    if identification is not None:
        body[18:20] = struct.pack(">H", identification)
        body[24:26] = b"\0\0"
        body[24:26] = struct.pack(">H", packets.ip_checksum(bytes(body[14:34])))
    return bytes(body) + struct.pack("<I", zlib.crc32(bytes(body)) & 0xFFFFFFFF)


def reset_of(path, directory):
    case = case_file.load(path)
    frames = check.load_sent(os.path.join(directory, "sent.bin"))
    return check.reset_events(frames, case)[0]


def split(records, reset):
    """Index of the first good frame sent after the reset."""
    return next(i for i, (time, flags, _) in enumerate(records) if time > reset.end and not flags)


# ---------------------------------------------------------------- clk_proc reset
def test_proc_reset_passes(tmp_path, memory, capsys):
    path = emulated(str(tmp_path), PROC, 128, memory)
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code == 0, out
    assert "ping 1 marker 251: not checked (reset window, clk_proc reset" in out
    assert "ping 0 marker 341 epoch 1: ok, flagged at range 0" in out
    assert "ping 1 marker 461 epoch 1: ok" in out
    assert "reset window: 1 pings not checked" in out


def test_proc_reset_sequence_must_restart(tmp_path, memory, capsys):
    path = emulated(str(tmp_path), PROC, 128, memory)
    records = read(str(tmp_path))
    reset = reset_of(path, str(tmp_path))
    first = split(records, reset)
    base = fields(records[first - 1][2])["sequence"] + 1
    for position in range(first, len(records)):
        time, flags, frame = records[position]
        sequence = base + position - first
        records[position] = (time, flags, edit(frame, sequence=sequence, identification=sequence))
    write(str(tmp_path), records)
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code != 0 and "sequence %d, expected 0" % base in out


def test_proc_reset_ping_numbers_must_restart(tmp_path, memory, capsys):
    path = emulated(str(tmp_path), PROC, 128, memory)
    records = read(str(tmp_path))
    first = split(records, reset_of(path, str(tmp_path)))
    for position in range(first, len(records)):
        time, flags, frame = records[position]
        records[position] = (time, flags, edit(frame, ping=fields(frame)["ping"] + 2))
    write(str(tmp_path), records)
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code != 0 and "FAIL" in out


def test_proc_reset_first_ping_is_flagged(tmp_path, memory, capsys):
    path = emulated(str(tmp_path), PROC, 128, memory)
    records = read(str(tmp_path))
    first = split(records, reset_of(path, str(tmp_path)))
    assert fields(records[first][2])["type"] == packets.TYPE_STATUS
    kept = records[:first] + records[first + 1:]
    for position in range(first, len(kept)):
        time, flags, frame = kept[position]
        kept[position] = (time, flags, edit(frame, sequence=position - first,
                                            identification=position - first))
    write(str(tmp_path), kept)
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code != 0 and "no status packet for a flagged ping" in out


def test_proc_reset_stops_the_ping_in_progress(tmp_path, memory, capsys):
    path = emulated(str(tmp_path), PROC, 128, memory)
    records = read(str(tmp_path))
    reset = reset_of(path, str(tmp_path))
    first = split(records, reset)
    stale = records[first - 1]
    assert fields(stale[2])["ping"] == 1
    moved = (reset.end + 2_000_000, 0, edit(stale[2], sequence=0, identification=0))
    later = []
    for position, (time, flags, frame) in enumerate(records[first:], 1):
        later.append((time, flags, edit(frame, sequence=position, identification=position)))
    write(str(tmp_path), records[:first] + [moved] + later)
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code != 0 and "FAIL" in out


def test_proc_reset_loses_nothing_after_it(tmp_path, memory, capsys):
    path = emulated(str(tmp_path), PROC, 128, memory)
    records = read(str(tmp_path))
    first = split(records, reset_of(path, str(tmp_path)))
    dropped = first + 4
    kept = records[:dropped] + records[dropped + 1:]
    for position in range(dropped, len(kept)):
        time, flags, frame = kept[position]
        kept[position] = (time, flags, edit(frame, sequence=position - first,
                                            identification=position - first))
    write(str(tmp_path), kept)
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code != 0 and "missing" in out


# ---------------------------------------------------------------- clk_eth_tx reset
@pytest.mark.parametrize("beams", [128, 256])
def test_eth_reset_passes(tmp_path, beams, memory, capsys):
    path = emulated(str(tmp_path), ETH, beams, memory)
    code, out = run_check(path, beams, str(tmp_path), capsys)
    assert code == 0, out
    assert "cut short by the clk_eth_tx reset" in out
    assert "reset window: 1 pings not checked" in out


def test_eth_reset_reports_the_drop(tmp_path, memory, capsys):
    path = emulated(str(tmp_path), ETH, 256, memory)
    records = read(str(tmp_path))
    first = split(records, reset_of(path, str(tmp_path)))
    time, flags, frame = records[first]
    assert fields(frame)["flags"] == packets.FLAG_DROPPED
    records[first] = (time, flags, edit(frame, flags=0))
    write(str(tmp_path), records)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "dropped flag 0 after the clk_eth_tx reset" in out


def test_eth_reset_restarts_identification(tmp_path, memory, capsys):
    path = emulated(str(tmp_path), ETH, 256, memory)
    records = read(str(tmp_path))
    first = split(records, reset_of(path, str(tmp_path)))
    time, flags, frame = records[first]
    records[first] = (time, flags, edit(frame, identification=first))
    write(str(tmp_path), records)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "IP identification %d, expected 0" % first in out


def test_eth_reset_loses_nothing_after_it(tmp_path, memory, capsys):
    path = emulated(str(tmp_path), ETH, 256, memory)
    records = read(str(tmp_path))
    first = split(records, reset_of(path, str(tmp_path)))
    dropped = first + 30
    kept = records[:dropped] + records[dropped + 1:]
    for position in range(dropped, len(kept)):
        time, flags, frame = kept[position]
        kept[position] = (time, flags, edit(frame, sequence=position - first,
                                            identification=position - first))
    write(str(tmp_path), kept)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "missing" in out


def test_cut_frame_needs_a_reset(tmp_path, memory, capsys):
    path = emulated(str(tmp_path), ETH, 256, memory)
    records = read(str(tmp_path))
    time, flags, frame = records[5]
    records[5] = (time, check.PHY_TX_ERROR | 0x01, frame[:200])
    write(str(tmp_path), records)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "packet 5: testbench flags 0x9" in out


def test_no_packet_ends_during_a_reset(tmp_path, memory, capsys):
    path = emulated(str(tmp_path), ETH, 256, memory)
    records = read(str(tmp_path))
    reset = reset_of(path, str(tmp_path))
    first = split(records, reset)
    time, flags, frame = records[first]
    records[first] = (reset.start + 3_000_000, flags, frame)
    write(str(tmp_path), records)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "us into the clk_eth_tx reset" in out


# ---------------------------------------------------------------- lost sample reference
def test_slow_link_flags_every_ping(tmp_path, memory, capsys):
    path = emulated(str(tmp_path), SLOW, 128, memory)
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code == 0, out
    assert "ping 0 marker 101: ok, flagged at range" in out
    assert "ping 1 marker 300: ok, flagged at range 0" in out
    assert "ping 2 marker 550: ok, flagged at range 0, open" in out


def test_slow_link_unflagged_ping_fails(tmp_path, memory, capsys, monkeypatch):
    monkeypatch.setattr(emulate, "interval_losses", lambda times, loss, ppm: None)
    path = emulated(str(tmp_path), SLOW, 128, memory)
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code != 0 and "no status packet for a flagged ping" in out


def test_frame_interval_near_its_limit_is_refused(tmp_path, memory, capsys):
    content = dict(SLOW, clocks_ppm={"link": -1017.0})
    path = emulated(str(tmp_path), content, 128, memory)
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code != 0 and "too close to a frame-interval limit" in out


# ---------------------------------------------------------------- open pings
def test_open_ping_is_checked(tmp_path, memory, capsys):
    path = emulated(str(tmp_path), OPEN, 256, memory)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code == 0, out
    assert "ping 1 marker 251: ok, clean, open, checked to range" in out


def test_silent_link_flags_the_last_ping(tmp_path, memory, capsys):
    path = emulated(str(tmp_path), dict(OPEN, drain_us=400), 256, memory)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code == 0, out
    assert "ping 1 marker 251: ok, flagged at range" in out


def test_silent_link_without_status_fails(tmp_path, memory, capsys):
    path = emulated(str(tmp_path), dict(OPEN, drain_us=400), 256, memory)
    records = read(str(tmp_path))
    write(str(tmp_path), records[:-1])
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "no status packet for a flagged ping" in out


def test_open_ping_missing_packet_fails(tmp_path, memory, capsys):
    path = emulated(str(tmp_path), OPEN, 256, memory)
    records = read(str(tmp_path))
    # a packet that left more than 1 ms before the run ends
    write(str(tmp_path), records[:-70] + records[-69:])
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "missing" in out


def test_open_ping_partial_packet_fails(tmp_path, memory, capsys):
    path = emulated(str(tmp_path), OPEN, 128, memory)
    records = read(str(tmp_path))
    time, flags, frame = records[-1]
    header = fields(frame)
    payload = packets.beam_payload(packets.TYPE_MAGNITUDE, 128, header["ping"], header["first"] + 4,
                                   1, 0, header["sequence"] + 1, [[0] * 128])
    extra = packets.ethernet_frame(payload, header["sequence"] + 1)
    write(str(tmp_path), records + [(time + 60_000_000, 0, extra)])
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code != 0 and "not expected" in out
