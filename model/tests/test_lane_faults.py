# =============================================================================
# test_lane_faults.py : checker rules for lane faults and restarted waits
# =============================================================================

import os
import struct

import pytest

from parmacety import case as case_file
from parmacety import check, emulate, packets
from test_outage_trigger import read, status_of, write

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")
STUCK = os.path.join(CASES, "lane_stuck_low.json")
RETRIGGER = os.path.join(CASES, "marker_retrigger.json")
BEAMS = 128


def emulated(path, directory):
    case = case_file.load(path)
    frames = emulate.front_end(case)
    emulate.write_run(directory, frames, emulate.image(frames, case, BEAMS),
                      headers=emulate.header_log(frames, case))
    return directory


@pytest.fixture()
def run(tmp_path):
    return emulated(STUCK, str(tmp_path))


def run_check(directory, capsys, path=STUCK):
    code = check.main(["--beams", str(BEAMS), "--case", path, "--dir", directory])
    return code, capsys.readouterr().out


def headers(directory):
    return open(os.path.join(directory, "headers.txt")).read().splitlines()


def write_headers(directory, lines):
    with open(os.path.join(directory, "headers.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def damaged(directory, capsys, change, path=STUCK):
    """Checker output on the run with its packets changed, which must fail."""
    write(directory, sorted(change(read(directory)), key=lambda record: record[0]))
    code, out = run_check(directory, capsys, path)
    assert code == 1
    return out


def renumber(frame, ping):
    frame = bytearray(frame)
    struct.pack_into(">H", frame, 42 + 4, ping)
    return bytes(frame)


# ---------------------------------------------------------------- emulated run
EXPECTED = ("ping 0 marker 101: ok, flagged at range 24",
            "ping 1 outage 340: ok, empty, started by time after sync 170",
            "ping 3 marker 371: ok, flagged at range 0",
            "lane recovery: lane fault in frames 150 to 319, lane back at 2541.811 us (slot 320), "
            "first frame delivered 20 frames later, first clean ping 4 (marker frame 441)")


def test_emulated_run_passes(run, capsys):
    code, out = run_check(run, capsys)
    assert code == 0, out
    assert all(line in out for line in EXPECTED), out


# ---------------------------------------------------------------- damaged packets
def test_missing_status_of_the_ping_in_progress_fails(run, capsys):
    out = damaged(run, capsys, lambda records: [r for n, r in enumerate(records)
                                                if n not in status_of(records, 0)])
    assert "ping 0 marker 101: FAIL no status packet for a flagged ping" in out


def test_late_status_fails(run, capsys):
    def delay(records):
        [position] = status_of(records, 0)
        time, flags, frame = records[position]
        records[position] = (time + 800_000_000, flags, frame)
        return records

    out = damaged(run, capsys, delay)
    assert "status packet leaves" in out and "after the newest frame of output 23" in out


def test_flagged_ping_after_the_first_clean_one_fails(run, capsys):
    def flag(records):
        beam = [r for r in records if packets.parse_frame(r[2])[0]["ping"] == 5]
        status = records[status_of(records, 3)[0]]
        kept = [r for r in records if packets.parse_frame(r[2])[0]["ping"] != 5]
        return kept + [(beam[0][0], status[1], renumber(status[2], 5))]

    out = damaged(run, capsys, flag)
    assert "ping 5 marker 481: FAIL status packet for a clean ping" in out
    assert "then ping 5 marker 481 not clean" in out


# ---------------------------------------------------------------- damaged header log
def test_missing_header_log_fails(run, capsys):
    os.remove(os.path.join(run, "headers.txt"))
    code, out = run_check(run, capsys)
    assert code == 1 and "headers.txt: missing" in out


def test_link_that_never_recovers_fails(run, capsys):
    lines = headers(run)
    write_headers(run, [line for line in lines if int(line.split()[0]) < 2_400_000_000])
    code, out = run_check(run, capsys)
    assert code == 1
    assert "no frame delivered after the lane fault in frames 150 to 319" in out


def test_frame_delivered_during_the_fault_fails(run, capsys):
    frames = check.load_sent(os.path.join(run, "sent.bin"))
    lines = headers(run)
    extra = "%d %d 0 1" % (int(frames["time"][200]) + emulate.HEADER_PS, frames["counter"][200])
    lines.append(extra)
    write_headers(run, sorted(lines, key=lambda line: int(line.split()[0])))
    code, out = run_check(run, capsys)
    assert code == 1 and "frame 200 delivered during the lane fault" in out


def test_frame_lost_after_recovery_fails(run, capsys):
    frames = check.load_sent(os.path.join(run, "sent.bin"))
    lost = "%d " % (int(frames["time"][400]) + emulate.HEADER_PS)
    write_headers(run, [line for line in headers(run) if not line.startswith(lost)])
    code, out = run_check(run, capsys)
    assert code == 1 and "frame 400 lost after the link recovered from a lane fault" in out


def test_first_frame_after_the_fault_without_loss_bit_fails(run, capsys):
    lines = headers(run)
    first = next(n for n, line in enumerate(lines) if line.endswith(" 1") and n > 100)
    lines[first] = lines[first][:-1] + "0"
    write_headers(run, lines)
    code, out = run_check(run, capsys)
    assert code == 1 and "frame 340, the first delivered after a lane fault, has no loss bit" in out


def test_fault_marks_that_differ_from_the_case_fail(run, capsys):
    path = os.path.join(run, "sent.bin")
    frames = check.load_sent(path)
    frames = frames.copy()
    frames["errors"][149] |= check.LANE_FAULT
    frames.tofile(path)
    code, out = run_check(run, capsys)
    assert code == 1
    assert "sent.bin marks lane faults in slots 149-319, the case in slots 150-319" in out


# ---------------------------------------------------------------- restarted waits
def test_restarted_waits_pass(tmp_path, capsys):
    directory = emulated(RETRIGGER, str(tmp_path))
    code, out = run_check(directory, capsys, RETRIGGER)
    assert code == 0, out
    assert "ping 1 outage 280: ok, empty, started by time after sync 180" in out
    assert "ping 4 missing 534: ok, flagged at range 0" in out


# A design that keeps the first wait gives each of the two triggers its own
# empty ping, so every later ping number is one higher.
@pytest.mark.parametrize("ping, time", [(1, 1_594_000_000), (4, 4_180_000_000)])
def test_wait_kept_through_a_second_trigger_fails(tmp_path, capsys, ping, time):
    def keep(records):
        status = records[status_of(records, ping)[0]]
        number = [packets.parse_frame(frame)[0]["ping"] for _, _, frame in records]
        return [(t, flags, renumber(frame, n + 1) if n >= ping else frame)
                for (t, flags, frame), n in zip(records, number)] + [(time, status[1], status[2])]

    out = damaged(emulated(RETRIGGER, str(tmp_path)), capsys, keep, RETRIGGER)
    assert "packets for ping 7, which the sent frames do not hold" in out
