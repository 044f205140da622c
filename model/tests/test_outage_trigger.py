# =============================================================================
# test_outage_trigger.py : checker rules for empty pings started by time
# =============================================================================

import os
import struct
import zlib

import pytest

from parmacety import case as case_file
from parmacety import check, emulate, host, packets

CASE = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases", "outage_trigger.json")
BEAMS = 128


@pytest.fixture()
def run(tmp_path):
    case = case_file.load(CASE)
    frames = emulate.front_end(case)
    directory = str(tmp_path)
    emulate.write_run(directory, frames, emulate.image(frames, case, BEAMS))
    return directory


def run_check(directory, capsys):
    code = check.main(["--beams", str(BEAMS), "--case", CASE, "--dir", directory])
    return code, capsys.readouterr().out


def read(directory):
    return check.load_packets(os.path.join(directory, "packets.bin"))


def write(directory, records):
    """Packets in the given order, with sequence numbers, IP identification
    and checksums made good again."""
    with open(os.path.join(directory, "packets.bin"), "wb") as handle:
        for position, (time, flags, frame) in enumerate(records):
            frame = bytearray(frame[:-4])
            struct.pack_into(">H", frame, 18, position)
            struct.pack_into(">H", frame, 24, 0)
            struct.pack_into(">H", frame, 24, packets.ip_checksum(bytes(frame[14:34])))
            struct.pack_into(">I", frame, 42 + 12, position)
            frame = bytes(frame) + struct.pack("<I", zlib.crc32(bytes(frame)) & 0xFFFFFFFF)
            handle.write(struct.pack("<QII", time, len(frame), flags) + frame)


def status_of(records, ping):
    return [n for n, (_, _, frame) in enumerate(records)
            if packets.parse_frame(frame)[0]["type"] == packets.TYPE_STATUS
            and packets.parse_frame(frame)[0]["ping"] == ping]


def header_byte(frame, offset, value):
    frame = bytearray(frame)
    frame[42 + offset] = value
    return bytes(frame)


def wait_start(directory, slot):
    case = case_file.load(CASE)
    frames = check.load_sent(os.path.join(directory, "sent.bin"))
    return check.outage_wait(frames, check.frame_slots(frames), slot, case)


# ---------------------------------------------------------------- emulated run
def test_emulated_run_passes(run, capsys):
    code, out = run_check(run, capsys)
    assert code == 0, out
    assert "ping 1 outage 151: ok, empty, started by time after sync 150" in out
    assert "ping 3 outage 283: ok, empty, started by time after sync 370" in out
    assert "ping 4 outage 283: ok, empty, started by time after sync 450" in out
    assert "ping 0 marker 101: ok, flagged at range 25" in out
    assert "ping 2 marker 234: ok, flagged at range 24" in out


def test_wait_counts_from_the_latest_header(run):
    frames = check.load_sent(os.path.join(run, "sent.bin"))
    outage = wait_start(run, 150)
    assert outage.low == int(frames["time"][150]) + int(round(check.OUTAGE_CYCLES * 1e12 / check.PROC_HZ))
    outage = wait_start(run, 370)
    assert outage.frame == 283 and outage.problem is None


# ---------------------------------------------------------------- damaged runs
def test_missing_status_fails(run, capsys):
    records = read(run)
    [position] = status_of(records, 1)
    write(run, records[:position] + records[position + 1:])
    code, out = run_check(run, capsys)
    assert code == 1
    assert "0 status packets for an empty ping started by time" in out


def test_wrong_ping_number_fails(run, capsys):
    records = read(run)
    [position] = status_of(records, 3)
    time, flags, frame = records[position]
    records[position] = (time, flags, header_byte(frame, 5, 4))
    write(run, records)
    code, out = run_check(run, capsys)
    assert code == 1
    assert "0 status packets for an empty ping started by time" in out


def test_status_fields_fail(run, capsys):
    records = read(run)
    [position] = status_of(records, 1)
    time, flags, frame = records[position]
    records[position] = (time, flags, header_byte(header_byte(frame, 7, 25), 9, 0x03))
    write(run, records)
    code, out = run_check(run, capsys)
    assert code == 1
    assert "status packet differs from the model (range 25, flags 0x3)" in out


# A status packet timed from the trigger instead of the latest header after
# it starts about 6 us early in the first outage.
@pytest.mark.parametrize("ping, slot, lead_ps", [(1, 150, 3_000_000), (4, 450, 10_000_000)])
def test_early_status_fails(run, capsys, ping, slot, lead_ps):
    records = read(run)
    [position] = status_of(records, ping)
    time, flags, frame = records[position]
    early = wait_start(run, slot).low - lead_ps + host.wire_ps(frame)
    records[position] = (early, flags, frame)
    write(run, records)
    code, out = run_check(run, capsys)
    assert code == 1
    assert "status packet starts" in out and "before the empty ping" in out


def test_status_placed_by_frames_fails(run, capsys):
    records = read(run)
    [position] = status_of(records, 1)
    time, flags, frame = records[position]
    records[position] = (wait_start(run, 150).high + check.LATENCY_LIMIT_PS + 1_000_000, flags, frame)
    write(run, records)
    code, out = run_check(run, capsys)
    assert code == 1
    assert "status packet leaves" in out and "after the empty ping starts" in out


def test_status_ahead_of_the_cut_ping_fails(run, capsys):
    records = read(run)
    [cut] = status_of(records, 2)
    [empty] = status_of(records, 3)
    records[cut], records[empty] = records[empty], records[cut]
    write(run, records)
    code, out = run_check(run, capsys)
    assert code == 1
    assert "ahead of that of ping 2, which the silent link flags first" in out


def test_cut_ping_without_status_fails(run, capsys):
    records = read(run)
    [position] = status_of(records, 0)
    write(run, records[:position] + records[position + 1:])
    code, out = run_check(run, capsys)
    assert code == 1
    assert "ping 0 marker 101: FAIL no status packet for a flagged ping" in out
