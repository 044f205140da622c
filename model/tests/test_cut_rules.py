# =============================================================================
# test_cut_rules.py : frames cut by a reset, aim and flag window
# =============================================================================

import numpy as np
import pytest

from parmacety import check

CASE = {"drain_us": 600, "cut": {"source": "link", "output": 7, "words": [97, 128]}}


def sent(count=300, markers=(101, 201)):
    record = np.dtype([("time", "<u8"), ("counter", "u1"), ("marker", "u1"), ("status", "u1"),
                       ("errors", "u1"), ("reserved", "<u4"), ("samples", "<i2", (256,))])
    frames = np.zeros(count, dtype=record)
    frames["time"] = (np.arange(count) + 1) * check.FRAME_PS
    frames["counter"] = np.arange(count) & 0xFF
    frames["marker"][list(markers)] = 1
    return frames


def link_cut(frame, word, frames):
    cut = check.Cut("link", int(frames["time"][frame]) + 2_000_000, word, None)
    cut.frame = frame
    cut.interval = object()
    return cut


def test_aim_met():
    frames = sent()
    lines = check.cut_aim_lines(CASE, 256, [link_cut(115, 110, frames)], frames)
    assert [ok for ok, _ in lines] == [True], lines
    lines = check.cut_aim_lines(CASE, 128, [link_cut(115, 97, frames)], frames)
    assert [ok for ok, _ in lines] == [True], lines


@pytest.mark.parametrize("frame, word, count", [(115, 96, 1), (113, 110, 1), (116, 110, 1),
                                                (115, 110, 2), (115, 110, 0)])
def test_aim_missed(frame, word, count):
    frames = sent()
    cuts = [link_cut(frame, word, frames) for _ in range(count)]
    lines = check.cut_aim_lines(CASE, 256, cuts, frames)
    assert len(lines) == 1 and not lines[0][0] and "FAIL" in lines[0][1]


def test_aim_needs_the_log_and_a_packet_end():
    frames = sent()
    with pytest.raises(check.CheckError):
        check.cut_aim_lines(CASE, 256, None, frames)
    with pytest.raises(check.CheckError):
        check.cut_aim_lines(dict(CASE, cut=dict(CASE["cut"], output=5)), 128,
                            [link_cut(111, 110, frames)], frames)


@pytest.mark.parametrize("cut, flagged", [(115, 7), (114, 7), (113, 6), (None, None)])
def test_flag_window_of_a_cut_frame(cut, flagged):
    frames = sent()
    reset = check.Loss(115, 125, 116, 125, "link reset")
    reset.cut = cut
    sources = [check.Loss(0, 24, 0, 24, "startup"), reset]
    ping = check.plan_pings(frames, CASE, sources, [])[0]
    assert ping.state == "flagged"
    low, high = ping.flag_window
    if flagged is None:
        assert low < 7 < high
    else:
        assert (low, high) == (flagged, flagged)
