# =============================================================================
# test_phase_packets.py : checker rules for the type 1 packets
# =============================================================================

import json
import os
import struct
import zlib

import numpy as np
import pytest

from parmacety import case as case_file
from parmacety import check, datapath, emulate, packets

CASE = {
    "description": "Short clean run for the type 1 checker tests.",
    "variants": [128, 256],
    "run_frames": 420,
    "drain_us": 300,
    "sync_frames": [100, 171, 253],
    "echo": {"frames": 80, "seed": 5, "noise_rms": 30.0,
             "targets": [{"range_m": 0.3, "angle_deg": 80.0, "amplitude": 15000.0},
                         {"range_m": 0.4, "angle_deg": 100.3, "amplitude": 9000.0}]},
    "events": [],
}
FLAGGED = [{"frame": 200, "kind": "crc_error", "lane": 1}]


@pytest.fixture(scope="module")
def memory():
    return datapath.Memory()


def emulated_run(directory, beams, memory, **changes):
    os.makedirs(directory, exist_ok=True)
    path = os.path.join(directory, "case.json")
    with open(path, "w") as handle:
        json.dump(dict(CASE, **changes), handle)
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


def kind(frame):
    return packets.parse_frame(frame)[0]["type"]


def positions(records, record_type):
    return [n for n, (_, _, frame) in enumerate(records) if kind(frame) == record_type]


def test_pairs_in_the_emulated_run(tmp_path, memory, capsys):
    for beams in (128, 256):
        directory = str(tmp_path / str(beams))
        path = emulated_run(directory, beams, memory)
        records = [r for r in read(directory) if kind(r[2]) != packets.TYPE_STATUS]
        kinds = [kind(frame) for _, _, frame in records]
        assert kinds == [0, 1] * (len(kinds) // 2)
        for (_, _, first), (_, _, second) in zip(records[0::2], records[1::2]):
            one, two = packets.parse_frame(first)[0], packets.parse_frame(second)[0]
            assert (one["ping"], one["first"], one["count"], one["flags"]) == \
                (two["ping"], two["first"], two["count"], two["flags"])
            assert one["total_length"] == two["total_length"] <= packets.MTU
        code, out = run_check(path, beams, directory, capsys)
        assert code == 0, out
        pairs = len(kinds) // 2
        assert "records: %d packets of type 0 and %d of type 1 exact" % (pairs, pairs) in out


def test_a_design_without_type_1_fails(tmp_path, memory, capsys):
    path = emulated_run(str(tmp_path), 256, memory)
    records = read(str(tmp_path))
    write(str(tmp_path), [records[n] for n in positions(records, 0)])
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0
    assert "packet of type 1 at range 0 missing" in out and "no packet of type 1 checked" in out


def test_a_design_without_type_0_fails(tmp_path, memory, capsys):
    path = emulated_run(str(tmp_path), 128, memory)
    records = read(str(tmp_path))
    write(str(tmp_path), [records[n] for n in positions(records, 1)])
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code != 0 and "packet of type 0 at range 0 missing" in out


def test_one_missing_type_1_packet_fails(tmp_path, memory, capsys):
    path = emulated_run(str(tmp_path), 256, memory)
    records = read(str(tmp_path))
    write(str(tmp_path), records[:7] + records[8:])
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "packet of type 1 at range 6 missing" in out


def test_altered_phase_record_fails(tmp_path, memory, capsys):
    path = emulated_run(str(tmp_path), 256, memory)
    records = read(str(tmp_path))
    time, flags, frame = records[9]
    frame = bytearray(frame)
    frame[42 + packets.HEADER_BYTES + 2 * 100 + 1] ^= 0x01
    records[9] = (time, flags, bytes(frame))
    write(str(tmp_path), records)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "packet of type 1 at range 8 differs from the model" in out


def test_magnitudes_sent_as_type_1_fail(tmp_path, memory, capsys):
    path = emulated_run(str(tmp_path), 128, memory)
    records = read(str(tmp_path))
    time, flags, frame = records[2]
    frame = bytearray(frame)
    frame[42 + 1] = packets.TYPE_PHASE
    records[3] = (records[3][0], flags, bytes(frame))
    write(str(tmp_path), records)
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code != 0 and "packet of type 1 at range 4 differs from the model" in out


def test_type_1_ahead_of_its_type_0_fails(tmp_path, memory, capsys):
    path = emulated_run(str(tmp_path), 256, memory)
    records = read(str(tmp_path))
    records[4], records[5] = records[5], records[4]
    write(str(tmp_path), records)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "packet of type 0 at range 4 out of order" in out


def test_type_1_with_another_range_or_count_fails(tmp_path, memory, capsys):
    path = emulated_run(str(tmp_path), 128, memory)
    records = read(str(tmp_path))
    time, flags, frame = records[3]
    frame = bytearray(frame)
    struct.pack_into(">H", frame, 42 + 6, 5)
    records[3] = (time, flags, bytes(frame))
    write(str(tmp_path), records)
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code != 0 and "packet of type 1 at range 5 not expected" in out

    records = read(str(tmp_path))
    time, flags, frame = records[3]
    frame = bytearray(frame)
    struct.pack_into(">H", frame, 42 + 6, 4)
    frame[42 + 8] = 3
    records[3] = (time, flags, bytes(frame))
    write(str(tmp_path), records)
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code != 0 and "packet of type 1 at range 4 differs from the model (count 3" in out


def test_type_1_flags_are_checked(tmp_path, memory, capsys):
    path = emulated_run(str(tmp_path), 256, memory)
    records = read(str(tmp_path))
    time, flags, frame = records[11]
    frame = bytearray(frame)
    frame[42 + 9] |= packets.FLAG_BANK
    records[11] = (time, flags, bytes(frame))
    write(str(tmp_path), records)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "packet of type 1 at range 10 differs from the model (flags 0x1)" in out


def test_late_type_1_packet_fails(tmp_path, memory, capsys):
    path = emulated_run(str(tmp_path), 256, memory)
    records = read(str(tmp_path))
    time, flags, frame = records[13]
    records[13] = (time + 1_000_000_000, flags, frame)
    write(str(tmp_path), records)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0
    assert "packet of type 1 at range 12 leaves" in out and "after the newest frame of its first sample" in out


def test_type_1_above_the_mtu_fails(tmp_path, memory, capsys):
    path = emulated_run(str(tmp_path), 256, memory)
    records = read(str(tmp_path))
    fields = packets.parse_frame(records[1][2])[0]
    payload = packets.beam_payload(packets.TYPE_PHASE, 256, fields["ping"], fields["first"], 3, 0,
                                   fields["sequence"], np.zeros((3, 256)))
    records[1] = (records[1][0], 0, packets.ethernet_frame(payload, fields["identification"]))
    write(str(tmp_path), records)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "IP total length 1580 above 1500" in out


def test_flagged_ping_withholds_type_1(tmp_path, memory, capsys):
    path = emulated_run(str(tmp_path), 256, memory, events=FLAGGED)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code == 0, out
    records = read(str(tmp_path))
    status = positions(records, packets.TYPE_STATUS)
    assert len(status) == 2
    fields = packets.parse_frame(records[status[0]][2])[0]
    assert kind(records[status[0] - 1][2]) == packets.TYPE_PHASE

    # the type 1 packet of the discarded open packet, sent ahead of the status packet
    previous = packets.parse_frame(records[status[0] - 1][2])[0]
    payload = packets.beam_payload(packets.TYPE_PHASE, 256, fields["ping"], fields["first"] & ~1, 2,
                                   previous["flags"], 0, np.zeros((2, 256)))
    extra = (records[status[0]][0] - 10_000_000, 0, packets.ethernet_frame(payload, 0))
    write(str(tmp_path), records[:status[0]] + [extra] + records[status[0]:])
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "packet of type 1 at range %d not expected" % (fields["first"] & ~1) in out

    # a type 1 packet of the ping after its status packet
    records[status[0] - 1], records[status[0]] = records[status[0]], records[status[0] - 1]
    write(str(tmp_path), records)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "beam packet after the status packet" in out
