# =============================================================================
# test_reset_rules.py : reset excuses of the checker, seen to fail
# =============================================================================

import json
import os
import struct
import zlib

import pytest

from parmacety import case as case_file
from parmacety import check, datapath, emulate, host, packets

from test_resets import BASE, ETH, edit, emulated, read, reset_of, run_check, split, write

# The PLL loses lock for 17 us from the start of slot 303, so slots 303 and
# 304 lie wholly inside the clk_proc reset and slot 305 ends after it.
PROC_LONG = dict(BASE, sync_frames=[100, 250, 340, 460],
                 events=[{"frame": 303, "kind": "pll_unlock", "domain": "proc", "us": 17}])


@pytest.fixture(scope="module")
def memory():
    return datapath.Memory()


def saved(directory, content):
    path = os.path.join(directory, "case.json")
    with open(path, "w") as handle:
        json.dump(content, handle)
    return path, case_file.load(path)


# ---------------------------------------------------------------- lane error inside a processing reset
def lane_error_run(directory, frame, memory):
    """A CRC error at frame in the sent stream, with packets of a run that never saw it."""
    content = dict(PROC_LONG, events=PROC_LONG["events"] + [{"frame": frame, "kind": "crc_error", "lane": 2}])
    path, case = saved(directory, content)
    clean = dict(case, events=PROC_LONG["events"])
    emulate.write_run(directory, emulate.front_end(case),
                      emulate.image(emulate.front_end(clean), clean, 128, memory))
    return path


def test_lane_error_inside_proc_reset_is_excused(tmp_path, memory, capsys):
    path = lane_error_run(str(tmp_path), 304, memory)
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code == 0, out


@pytest.mark.parametrize("frame", [302, 305, 200])
def test_lane_error_outside_proc_reset_fails(tmp_path, memory, capsys, frame):
    path = lane_error_run(str(tmp_path), frame, memory)
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code != 0 and "FAIL" in out


def test_inside_proc_reset_needs_the_whole_slot(tmp_path):
    path, case = saved(str(tmp_path), PROC_LONG)
    frames = emulate.front_end(case)
    emulate.write_run(str(tmp_path), frames, [])
    resets = check.reset_events(frames, case)
    assert [check.inside_proc_reset(frames, index, resets, case) for index in range(300, 308)] == \
        [False] * 3 + [True] * 2 + [False] * 3
    assert not check.inside_proc_reset(frames, 304, [], case)


# ---------------------------------------------------------------- cut answer
def cut_run(directory, memory, cut_kind):
    """A clk_eth_tx reset between pings, with one frame cut short at its start.

    No beam packet is queued when the reset starts, so nothing is lost and
    the first packet after it carries no dropped flag. The cut frame is an
    echo answer, which the beam queue never held, or part of a beam packet,
    whose loss that flag must report.
    """
    content = dict(ETH, events=[{"frame": 230, "kind": "pll_unlock", "domain": "eth", "us": 5}],
                   host=[{"at_frame": 300, "kind": "ping", "size": 64, "sequence": 1}])
    path, case = saved(directory, content)
    frames = emulate.front_end(case)
    emulate.write_run(directory, frames, emulate.image(frames, case, 128, memory), emulate.host_log(case))
    records = read(directory)
    reset = reset_of(path, directory)
    first = split(records, reset)
    assert packets.parse_frame(records[first][2])[0]["flags"] == 0
    if cut_kind == "answer":
        cut = next(frame for _, _, frame in records if host.classify(frame) == "icmp")[:40]
    else:
        cut = records[first - 1][2][:200]
    records.insert(first, (reset.start + 100_000, check.PHY_TX_ERROR, cut))
    write(directory, records)
    return path


def test_cut_answer_takes_no_beam_packet(tmp_path, memory, capsys):
    path = cut_run(str(tmp_path), memory, "answer")
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code == 0, out
    assert "cut short by the clk_eth_tx reset" in out


def test_cut_beam_packet_is_no_answer(tmp_path, memory, capsys):
    path = cut_run(str(tmp_path), memory, "beam")
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code != 0
    assert "dropped flag 0 after the clk_eth_tx reset at frame 230, expected 1 (0 packets lost, one cut)" in out


def test_cut_answer_kinds():
    beam = bytes(12) + b"\x08\x00" + bytes(9) + b"\x11" + bytes(20)
    echo = bytes(12) + b"\x08\x00" + bytes(9) + b"\x01" + bytes(20)
    arp = bytes(12) + b"\x08\x06" + bytes(30)
    assert not check.cut_answer(beam)
    assert check.cut_answer(echo) and check.cut_answer(arp)
    assert not check.cut_answer(echo[:20])


# ---------------------------------------------------------------- echo answer lost to clk_eth_tx
# The Ethernet PLL loses lock for 30 us from the start of slot 318, so a ping
# sent in that slot ends inside the clk_eth_tx reset
ETH_LONG = dict(ETH, events=[{"frame": 318, "kind": "pll_unlock", "domain": "eth", "us": 30}])


def ping_run(directory, memory, at_frame, content=ETH):
    """A clk_eth_tx reset case with a ping at at_frame, its resets logged as the testbench does."""
    content = dict(content, host=[{"at_frame": at_frame, "kind": "ping", "size": 64, "sequence": 1}])
    path, case = saved(directory, content)
    frames = emulate.front_end(case)
    emulate.write_run(directory, frames, emulate.image(frames, case, 256, memory), emulate.host_log(case))
    reset = reset_of(path, directory)
    with open(os.path.join(directory, "resets.txt"), "w") as handle:
        for time, domain in enumerate(("eth_rx", "eth_tx", "sdram", "proc", "link")):
            handle.write("%d %s 0\n" % (2_000_000 + time * 1_000, domain))
        for time, value in ((reset.start, 1), (reset.end, 0)):
            for domain in ("eth_tx", "sdram"):
                handle.write("%d %s %d\n" % (time, domain, value))
    return path, reset


def without_answer(directory, reset):
    """Takes the echo answer out, with the IP identification of the frames after it up to the reset."""
    records = read(directory)
    answer = next(i for i, (_, _, frame) in enumerate(records) if host.classify(frame) == "icmp")
    kept = records[:answer] + records[answer + 1:]
    stop = reset.start if records[answer][0] < reset.start else float("inf")
    for position in range(answer, len(kept)):
        time, flags, frame = kept[position]
        identification = int.from_bytes(frame[18:20], "big")
        if time > stop or (not flags and identification == 0):
            break
        if not flags and host.classify(frame) in ("udp", "icmp"):
            kept[position] = (time, flags, edit(frame, identification=identification - 1))
    write(directory, kept)


def test_answer_lost_to_the_reset_is_excused(tmp_path, memory, capsys):
    path, reset = ping_run(str(tmp_path), memory, 300)
    without_answer(str(tmp_path), reset)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code == 0, out
    assert "host 0 ping: no answer, lost to rst_eth_tx" in out


@pytest.mark.parametrize("at_frame", [150, 340])
def test_missing_answer_away_from_the_reset_fails(tmp_path, memory, capsys, at_frame):
    # At frame 150 the request lies more than 1 ms before the reset, and at
    # frame 340 after it, so the answer must have been sent
    path, reset = ping_run(str(tmp_path), memory, at_frame)
    without_answer(str(tmp_path), reset)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "host 0 ping: FAIL no answer" in out
    assert "IP identification" not in out


def test_request_ending_inside_the_reset_is_excused(tmp_path, memory, capsys):
    path, reset = ping_run(str(tmp_path), memory, 318, ETH_LONG)
    without_answer(str(tmp_path), reset)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code == 0, out
    assert "host 0 ping: no answer, lost to rst_eth_tx" in out


def test_request_ending_after_the_reset_fails(tmp_path, memory, capsys):
    # A ping sent in slot 323 ends 10 us after the reset, and the ring takes it
    path, reset = ping_run(str(tmp_path), memory, 323, ETH_LONG)
    without_answer(str(tmp_path), reset)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "host 0 ping: FAIL no answer" in out
    assert "IP identification" not in out


def test_answer_sent_before_the_reset_is_checked(tmp_path, memory, capsys):
    # The answer left before the reset, so a wrong answer is not excused
    path, reset = ping_run(str(tmp_path), memory, 300)
    records = read(str(tmp_path))
    answer = next(i for i, (_, _, frame) in enumerate(records) if host.classify(frame) == "icmp")
    time, flags, frame = records[answer]
    assert time < reset.start
    body = bytearray(frame[:-4])
    body[-4] ^= 0x01
    records[answer] = (time, flags, bytes(body) + struct.pack("<I", zlib.crc32(bytes(body)) & 0xFFFFFFFF))
    write(str(tmp_path), records)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "host 0 ping: FAIL byte" in out


# ---------------------------------------------------------------- runs lost to clk_eth_tx
def without_packet(directory, memory, offset):
    """The clk_eth_tx reset case with one more beam packet lost, offset packets after the reset."""
    path = emulated(directory, ETH, 256, memory)
    records = read(directory)
    first = split(records, reset_of(path, directory))
    position = first + offset
    lost = packets.parse_frame(records[position][2])[0]
    kept = records[:position] + records[position + 1:]
    for index in range(position, len(kept)):
        time, flags, frame = kept[index]
        kept[index] = (time, flags, edit(frame, sequence=index - first, identification=index - first))
    write(directory, kept)
    return path, lost


def test_type_1_run_may_end_a_group_later(tmp_path, memory, capsys):
    # The type 1 packet of the first group after the reset is lost as well,
    # after the type 0 packet of that group was sent
    path, lost = without_packet(str(tmp_path), memory, 1)
    assert lost["type"] == packets.TYPE_PHASE
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code == 0, out
    assert "3 lost" in out


def test_gap_in_one_type_fails(tmp_path, memory, capsys):
    path, lost = without_packet(str(tmp_path), memory, 2)
    assert lost["type"] == packets.TYPE_MAGNITUDE
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "packets of type 0 lost around the clk_eth_tx reset at frame 318 are not one run" in out
