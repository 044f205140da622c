# =============================================================================
# test_packets.py : packet layout and the top-level checker
# =============================================================================

import json
import os
import struct
import zlib

import numpy as np
import pytest

from parmacety import check, datapath, emulate, packets, stimulus
from parmacety import case as case_file

CASE = {
    "description": "Short clean run for the checker tests.",
    "variants": [128, 256],
    "run_frames": 420,
    "drain_us": 300,
    "sync_frames": [100, 171, 253],
    "echo": {"frames": 80, "seed": 7, "noise_rms": 30.0,
             "targets": [{"range_m": 0.3, "angle_deg": 80.0, "amplitude": 15000.0}]},
    "events": [],
}


@pytest.fixture(scope="module")
def memory():
    return datapath.Memory()


def write_case(directory, **changes):
    content = dict(CASE, **changes)
    path = os.path.join(directory, "case.json")
    with open(path, "w") as handle:
        json.dump(content, handle)
    return path


def emulated_run(directory, beams, memory, **changes):
    path = write_case(directory, **changes)
    case = case_file.load(path)
    frames = emulate.front_end(case)
    emulate.write_run(directory, frames, emulate.image(frames, case, beams, memory))
    return path


def run_check(path, beams, directory, capsys):
    code = check.main(["--beams", str(beams), "--case", path, "--dir", directory])
    return code, capsys.readouterr().out


def rewrite_packets(directory, change):
    records = check.load_packets(os.path.join(directory, "packets.bin"))
    records = change(records)
    with open(os.path.join(directory, "packets.bin"), "wb") as handle:
        for time, flags, frame in records:
            handle.write(struct.pack("<QII", time, len(frame), flags) + frame)


def refresh_fcs(frame):
    return frame[:-4] + struct.pack("<I", zlib.crc32(frame[:-4]) & 0xFFFFFFFF)


@pytest.mark.parametrize("beams", [128, 256])
def test_full_packet_fits_mtu(beams):
    count = datapath.packet_samples(beams)
    payload = packets.beam_payload(0, beams, 1, 0, count, 0, 0, np.zeros((count, beams)))
    frame = packets.ethernet_frame(payload, 0)
    fields, error = packets.parse_frame(frame)
    assert error is None
    assert fields["total_length"] == 1068 and fields["total_length"] <= packets.MTU
    ip = frame[14:34]
    assert packets.ip_checksum(ip[:10] + b"\0\0" + ip[12:]) == struct.unpack(">H", ip[10:12])[0]
    assert ip[6:9] == b"\x40\x00\x40" and ip[9] == 17
    assert frame[0:12] == bytes.fromhex("ffffffffffff020000000001")


def test_status_packet_is_padded():
    frame = packets.ethernet_frame(packets.beam_payload(2, 256, 3, 5, 0, 2, 9), 9)
    assert len(frame) == 64
    assert packets.parse_frame(frame)[1] is None


@pytest.mark.parametrize("beams", [128, 256])
def test_checker_passes_emulated_run(tmp_path, beams, memory, capsys):
    path = emulated_run(str(tmp_path), beams, memory)
    code, out = run_check(path, beams, str(tmp_path), capsys)
    assert code == 0, out
    assert out.strip().endswith("3 passed, 0 failed"), out


def test_checker_passes_flagged_run(tmp_path, memory, capsys):
    events = [{"frame": 200, "kind": "crc_error", "lane": 1}]
    path = emulated_run(str(tmp_path), 256, memory, events=events)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code == 0, out
    assert "flagged" in out


def test_checker_fails_on_corrupted_record(tmp_path, memory, capsys):
    path = emulated_run(str(tmp_path), 256, memory)

    def corrupt(records):
        time, flags, frame = records[5]
        frame = bytearray(frame)
        frame[60] ^= 0x01
        records[5] = (time, flags, refresh_fcs(bytes(frame)))
        return records

    rewrite_packets(str(tmp_path), corrupt)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "differs from the model" in out


def test_checker_fails_on_bad_fcs(tmp_path, memory, capsys):
    path = emulated_run(str(tmp_path), 128, memory)

    def corrupt(records):
        time, flags, frame = records[3]
        records[3] = (time, flags, frame[:-1] + bytes([frame[-1] ^ 0x80]))
        return records

    rewrite_packets(str(tmp_path), corrupt)
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code != 0 and "FCS" in out


def test_checker_fails_on_missing_packet(tmp_path, memory, capsys):
    path = emulated_run(str(tmp_path), 256, memory)
    rewrite_packets(str(tmp_path), lambda records: records[:10] + records[11:])
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0


def test_checker_fails_on_late_packet(tmp_path, memory, capsys):
    path = emulated_run(str(tmp_path), 256, memory)

    def delay(records):
        time, flags, frame = records[4]
        records[4] = (time + 2_000_000_000, flags, frame)
        return records

    rewrite_packets(str(tmp_path), delay)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "after the newest frame of its first sample" in out


def test_checker_fails_on_missing_and_truncated_files(tmp_path, memory, capsys):
    path = emulated_run(str(tmp_path), 256, memory)
    packets_path = os.path.join(str(tmp_path), "packets.bin")
    data = open(packets_path, "rb").read()
    with open(packets_path, "wb") as handle:
        handle.write(data[:-7])
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "truncated" in out

    os.remove(packets_path)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "missing" in out

    with open(packets_path, "wb"):
        pass
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "no packet was checked" in out

    sent_path = os.path.join(str(tmp_path), "sent.bin")
    data = open(sent_path, "rb").read()
    with open(sent_path, "wb") as handle:
        handle.write(data[:-100])
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "truncated" in out


def test_checker_reports_ambiguous_ping(tmp_path, memory, capsys):
    events = [{"frame": 170, "kind": "crc_error", "lane": 0}]
    path = emulated_run(str(tmp_path), 256, memory, events=events)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "ambiguous" in out


def test_stimulus_files(tmp_path):
    path = write_case(str(tmp_path), events=[{"frame": 150, "kind": "clock_stop", "us": 50}])
    assert stimulus.main([path, "--beams", "128", "--out", str(tmp_path / "run")]) == 0
    plan = (tmp_path / "run" / "plan.txt").read_text().splitlines()
    assert "beams 128" in plan and "sync 171" in plan and "event 150 clock_stop 50" in plan
    echo = np.fromfile(str(tmp_path / "run" / "echo.bin"), dtype="<i2")
    assert echo.size == 80 * 256 and np.abs(echo).max() > 1000


def test_committed_cases_are_valid():
    root = os.path.join(os.path.dirname(datapath.MEMORY), "..", "tests", "cases")
    names = sorted(n for n in os.listdir(root) if n.endswith(".json"))
    assert len(names) >= 4
    for name in names:
        case = case_file.load(os.path.join(root, name))
        assert case["run_frames"] <= 800
        assert np.abs(stimulus.echo_samples(case["echo"])).max() < 32767


# ---------------------------------------------------------------- link outage
OUTAGE = dict(run_frames=420, sync_frames=[100, 330], events=[
    {"frame": 170, "kind": "clock_stop", "us": 1500}])


def test_checker_passes_outage_run(tmp_path, memory, capsys):
    path = emulated_run(str(tmp_path), 128, memory, **OUTAGE)
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code == 0, out
    assert "flagged at range" in out


def test_checker_fails_on_status_held_through_outage(tmp_path, memory, capsys):
    path = emulated_run(str(tmp_path), 128, memory, **OUTAGE)

    # the status packet leaves only once the link has returned
    def hold(records):
        for position, (time, flags, frame) in enumerate(records):
            fields, _ = packets.parse_frame(frame)
            if fields and fields["type"] == packets.TYPE_STATUS:
                records[position] = (time + 1_600_000_000, flags, frame)
        return records

    rewrite_packets(str(tmp_path), hold)
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code != 0 and "status packet leaves" in out
