# =============================================================================
# test_mdio.py : PHY management frame log checks
# =============================================================================

import pytest

from parmacety import mdio, registers

US = 1_000_000
RISE = 10 * US
FRAME = mdio.FRAME_PS


def table_frames(start, rows=mdio.DEFAULT_TABLE):
    frames = []
    for phy, reg, data in rows:
        frames.append((start, "write", phy, reg, data, "whole"))
        start += FRAME + int(mdio.MDC_PS)
    return frames


def poll_frames(start, link=1):
    values = {1: 0x7909 | link << 2 | 0x20, 9: 0x0200, 10: 0x3C00}
    frames = []
    for reg in mdio.POLLED:
        frames.append((start, "read", 1, reg, values[reg], "whole"))
        start += FRAME + int(mdio.MDC_PS)
    return frames


def clean_frames(polls=2, link=1):
    frames = table_frames(RISE + mdio.READY_PS + US // 2)
    first = frames[-1][0] + FRAME + 100 * US
    for index in range(polls):
        frames += poll_frames(first + index * mdio.POLL_PS, link)
    return frames


def write_log(directory, frames, resets=((0, 0), (RISE, 1)), extra=(), end=None):
    lines = [(time, "reset %d" % level) for time, level in resets]
    for start, op, phy, reg, data, state in frames:
        lines.append((start + FRAME, "frame %d %s %d %d 0x%04x %s" % (start, op, phy, reg, data, state)))
    lines += list(extra)
    lines.sort(key=lambda line: line[0])
    end = end if end is not None else (lines[-1][0] + 500 * US)
    text = "".join("%d %s\n" % line for line in lines) + "%d register 1 4 0x0de1\n%d end\n" % (end, end)
    (directory / "mdio.txt").write_text(text)
    return end


def run(directory, frames, case=None, proc_resets=(), unlocks=(), ethernet=(), **options):
    case = case or {"mdio": {}}
    end = write_log(directory, frames, **options)
    tracker = mdio.Tracker(mdio.load(str(directory)), case, list(proc_resets))
    return tracker, mdio.check_frames(tracker, case, list(proc_resets), list(unlocks), list(ethernet), end)


def failures(lines):
    return [text for ok, text in lines if ok is False]


# ---------------------------------------------------------------- frame log
def test_clean_log_passes(tmp_path):
    _, lines = run(tmp_path, clean_frames())
    assert not failures(lines)
    assert any("start-up" in text and "ok, 2 writes" in text for ok, text in lines)


def test_missing_startup_write_fails(tmp_path):
    frames = clean_frames()
    del frames[1]
    _, lines = run(tmp_path, frames)
    assert any("start-up" in text for text in failures(lines))


def test_startup_writes_out_of_order_fail(tmp_path):
    frames = clean_frames()
    frames[0], frames[1] = (frames[0][0],) + frames[1][1:], (frames[1][0],) + frames[0][1:]
    _, lines = run(tmp_path, frames)
    assert any("entry 0" in text for text in failures(lines))


def test_startup_before_the_ready_time_fails(tmp_path):
    frames = clean_frames()
    early = [(start - mdio.READY_PS // 2,) + tuple(rest) for start, *rest in frames[:2]] + frames[2:]
    _, lines = run(tmp_path, early)
    assert any("after the release" in text for text in failures(lines))


def test_frame_without_a_cause_fails(tmp_path):
    frames = clean_frames()
    frames.append((frames[-1][0] + 200 * US, "write", 1, 4, 0x0DE1, "whole"))
    _, lines = run(tmp_path, frames)
    assert any("no start-up entry, host command or poll" in text for text in failures(lines))


def test_poll_interval_is_checked(tmp_path):
    frames = clean_frames(polls=1)
    frames += poll_frames(frames[-3][0] + mdio.POLL_PS // 2)
    _, lines = run(tmp_path, frames)
    assert any("after the one before" in text for text in failures(lines))


def test_poll_order_is_checked(tmp_path):
    frames = clean_frames(polls=2)
    frames[2], frames[3] = (frames[2][0],) + frames[3][1:], (frames[3][0],) + frames[2][1:]
    _, lines = run(tmp_path, frames)
    assert any("expected 1, 9, 10" in text for text in failures(lines))


def test_phy_reset_needs_a_cause_and_its_length(tmp_path):
    frames = clean_frames(polls=0)
    fall = frames[-1][0] + 200 * US
    resets = ((0, 0), (RISE, 1), (fall, 0), (fall + mdio.RESET_LOW_PS // 2, 1))
    _, lines = run(tmp_path, frames, resets=resets)
    assert any("no PLL unlock" in text for text in failures(lines))
    _, lines = run(tmp_path, frames, resets=resets, unlocks=[(fall - 2 * US, fall + 8 * US)])
    assert any("low for" in text for text in failures(lines))


def test_unlock_must_reset_the_phy_and_repeat_the_table(tmp_path):
    frames = clean_frames(polls=0)
    fall = frames[-1][0] + 200 * US
    rise = fall + 2 * mdio.RESET_LOW_PS
    unlock = [(fall - 2 * US, fall + 8 * US)]
    _, lines = run(tmp_path, frames, resets=((0, 0), (RISE, 1)), unlocks=unlock)
    assert any("did not fall" in text for text in failures(lines))
    resets = ((0, 0), (RISE, 1), (fall, 0), (rise, 1))
    _, lines = run(tmp_path, frames, resets=resets, unlocks=unlock)
    assert any("1 of 2" in text or "0 of 2" in text for text in failures(lines))
    again = frames + table_frames(rise + mdio.READY_PS + US // 2)
    _, lines = run(tmp_path, again, resets=resets, unlocks=unlock)
    assert not failures(lines)


def test_reset_landing_is_checked(tmp_path):
    frames = clean_frames(polls=1)
    poll = frames[2][0]
    case = {"mdio": {"resets_in": ["poll"]}}
    inside = [(poll + int(50.5 * mdio.MDC_PS), poll + int(52.5 * mdio.MDC_PS))]
    _, lines = run(tmp_path, frames, case=case, proc_resets=inside)
    assert any("at bit 50 of the poll" in text for ok, text in lines if ok)
    between = [(poll - 5 * US, poll - 4 * US)]
    _, lines = run(tmp_path, frames, case=case, proc_resets=between)
    assert any("between frames" in text for text in failures(lines))


def test_final_registers_and_host_reads(tmp_path):
    case = {"mdio": {"registers": [[1, 4, "0x0DE1"]]}}
    _, lines = run(tmp_path, clean_frames(), case=case)
    assert not failures(lines)
    case = {"mdio": {"registers": [[1, 4, "0x01E1"]], "host_reads": ["0x0D5E"]}}
    _, lines = run(tmp_path, clean_frames(), case=case)
    assert any("register 4 at the end" in text for text in failures(lines))
    assert any("host read 0" in text for text in failures(lines))


@pytest.mark.parametrize("text", ["5 frame 1 write 1 0 0x1340\n6 end\n", "5 bogus\n6 end\n",
                                  "5 reset 1\n", "9 reset 1\n5 reset 0\n10 end\n"])
def test_bad_logs_fail(tmp_path, text):
    (tmp_path / "mdio.txt").write_text(text)
    with pytest.raises(mdio.MdioError):
        mdio.load(str(tmp_path))


def test_missing_log_fails(tmp_path):
    with pytest.raises(mdio.MdioError):
        mdio.load(str(tmp_path))


# ---------------------------------------------------------------- host commands
def command(value, phy=1, write=False, data=0):
    return (write << 28) | phy << 21 | value << 16 | data


def test_command_refused_while_pending(tmp_path):
    frames = clean_frames(polls=0)
    start = frames[-1][0] + 100 * US
    frames.append((start + US, "read", 1, 2, 0x0D5E, "whole"))
    tracker, _ = run(tmp_path, frames)
    assert tracker.command(command(2), start, start + US, None, "host 0") == registers.DONE
    assert tracker.command(command(3), start + 3 * US, start + 4 * US, None, "host 1") == registers.REJECTED
    assert tracker.command(command(3), start + US + FRAME - US // 2, start + US + FRAME + US // 2,
                           (1, 0), "host 2") is None
    late = start + 2 * FRAME
    assert tracker.command(command(3), late, late + US, None, "host 3") == registers.DONE
    assert tracker.commands[0].frame is not None and tracker.commands[0].frame.kind == "host read"


def test_command_refused_while_a_frame_finishes_across_rst_proc(tmp_path):
    frames = clean_frames(polls=1)
    poll = frames[2][0]
    reset = (poll + int(50.5 * mdio.MDC_PS), poll + int(50.5 * mdio.MDC_PS) + US)
    tracker, _ = run(tmp_path, frames, proc_resets=[reset])
    assert tracker.command(command(2), reset[1] + US // 10, reset[1] + US, None, "host 0") == registers.REJECTED
    verify = tracker.predict("MDIO_RESULT", reset[1] + US // 10, reset[1] + US)
    assert verify(0xA0000000) is None
    assert verify(0x20000000) is not None


def test_result_follows_the_host_read(tmp_path):
    frames = clean_frames(polls=0)
    start = frames[-1][0] + 100 * US
    frames.append((start + US, "read", 1, 2, 0x0D5E, "whole"))
    tracker, _ = run(tmp_path, frames)
    tracker.command(command(2), start, start + US, None, "host 0")
    busy = tracker.predict("MDIO_RESULT", start + 5 * US, start + 6 * US)
    assert busy(0xA0000000) is None
    assert busy(0x20000000) is not None
    done = tracker.predict("MDIO_RESULT", start + 2 * FRAME, start + 2 * FRAME + US)
    assert done(0x60000D5E) is None
    assert "read data" in done(0x60000D5F)
    assert "busy" in done(0xE0000D5E)


def test_polled_register_cannot_be_a_host_read(tmp_path):
    tracker, _ = run(tmp_path, clean_frames(polls=0))
    with pytest.raises(mdio.MdioError):
        tracker.command(command(1), 200 * US, 201 * US, None, "host 0")


# ---------------------------------------------------------------- status
def test_status_and_link_changes_follow_the_polls(tmp_path):
    frames = clean_frames(polls=1, link=0) + poll_frames(
        clean_frames(polls=1)[-3][0] + mdio.POLL_PS, link=1)
    tracker, lines = run(tmp_path, frames)
    assert not failures(lines)
    first, second = frames[2][0] + FRAME * 4, frames[5][0] + FRAME * 4
    status = tracker.predict("STATUS", first, first + US)
    assert status(0x1 << 8 | 1 << 10) is None
    assert "bits 9:7" in status(0x7 << 7 | 1 << 10)
    assert "start-up table" in status(0x1 << 8)
    status = tracker.predict("STATUS", second, second + US)
    assert status(0x7 << 7 | 1 << 10) is None
    changes = tracker.predict("PHY_LINK_CHANGES", first, first + US)
    assert changes(0) is None and changes(1) is not None
    changes = tracker.predict("PHY_LINK_CHANGES", second, second + US)
    assert changes(1) is None and changes(0) is not None


def test_absent_phy_shows_no_link(tmp_path):
    frames = clean_frames(polls=1)
    later = frames[-3][0] + mdio.POLL_PS
    frames += [(later + index * (FRAME + int(mdio.MDC_PS)), "read", 1, reg, mdio.ABSENT, "absent")
               for index, reg in enumerate(mdio.POLLED)]
    tracker, lines = run(tmp_path, frames)
    assert not failures(lines)
    after = frames[-1][0] + 2 * FRAME
    status = tracker.predict("STATUS", after, after + US)
    assert status(1 << 10) is None
    assert "bits 9:7" in status(0x7 << 7 | 1 << 10)
    assert "bits 9:7" in status(0x1 << 8 | 1 << 10)
    changes = tracker.predict("PHY_LINK_CHANGES", after, after + US)
    assert changes(2) is None and changes(1) is not None


def test_processing_reset_clears_the_link_count(tmp_path):
    frames = clean_frames(polls=2)
    between = frames[5][0] + FRAME * 4
    reset = (between, between + US)
    tracker, _ = run(tmp_path, frames, proc_resets=[reset])
    changes = tracker.predict("PHY_LINK_CHANGES", between + 10 * US, between + 11 * US)
    assert changes(0) is None and changes(1) is not None


def test_pll_unlock_clears_the_held_poll_results(tmp_path):
    frames = clean_frames(polls=2)
    between = frames[5][0] + FRAME * 4
    reset = (between, between + 10 * US)
    log = write_log(tmp_path, frames)
    kept = mdio.Tracker(mdio.load(str(tmp_path)), {"mdio": {}}, [reset])
    cleared = mdio.Tracker(mdio.load(str(tmp_path)), {"mdio": {}}, [reset], [(between - US, between + US)])
    assert log
    later = between + 20 * US
    assert kept.predict("STATUS", later, later + US)(0x7 << 7 | 1 << 10) is None
    assert cleared.predict("STATUS", later, later + US)(0x7 << 7 | 1 << 10) is not None
    assert cleared.predict("STATUS", later, later + US)(1 << 10) is None


def test_host_result_cut_by_rst_proc_is_lost(tmp_path):
    frames = clean_frames(polls=0)
    start = frames[-1][0] + 100 * US
    frames.append((start + US, "read", 1, 2, 0x0D5E, "whole"))
    reset = (start + US + 50 * int(mdio.MDC_PS), start + US + 50 * int(mdio.MDC_PS) + US)
    tracker, _ = run(tmp_path, frames, proc_resets=[reset])
    tracker.command(command(2), start, start + US, None, "host 0")
    after = start + 2 * FRAME
    verify = tracker.predict("MDIO_RESULT", after, after + US)
    assert verify(0x20000000) is None
    assert verify(0x60000D5E) is not None


def test_host_frame_cut_by_a_phy_reset_ends_at_the_reset(tmp_path):
    frames = clean_frames(polls=0)
    start = frames[-1][0] + 100 * US
    fall = start + FRAME // 2
    frames.append((start - 50 * US, "read", 1, 2, 0x0D5E, "whole"))
    write_log(tmp_path, frames, resets=((0, 0), (RISE, 1), (fall, 0)),
              extra=[(fall, "frame %d write 1 0 0x0013 cut" % (start + US))])
    tracker = mdio.Tracker(mdio.load(str(tmp_path)), {"mdio": {}}, [])
    tracker.command(command(2), start - 51 * US, start - 50 * US, None, "host 0")
    tracker.command(command(0, write=True, data=0x1340), start, start + US, None, "host 1")
    assert tracker.commands[1].frame.state == "cut"
    verify = tracker.predict("MDIO_RESULT", fall + 3 * US, fall + 4 * US)
    assert verify(0x50000D5E) is None
    assert "cut by a PHY reset" in verify(0x40000D5E)
    assert "read data" in verify(0x50000000)
    assert tracker.command(command(2), fall + 5 * US, fall + 6 * US, None, "host 2") == registers.DONE
    verify = tracker.predict("MDIO_RESULT", fall + 8 * US, fall + 9 * US)
    assert verify(0x80000D5E) is None
    assert "cut by a PHY reset" in verify(0x90000D5E)


def test_host_command_in_the_ready_time_runs_after_the_table(tmp_path):
    table = table_frames(RISE + mdio.READY_PS + US // 2)
    after = table[-1][0] + FRAME + int(mdio.MDC_PS)
    for start, ok in ((after, True), (after + 20 * US, False)):
        frames = table + [(start, "read", 1, 2, 0x0D5E, "whole")]
        write_log(tmp_path, frames)
        tracker = mdio.Tracker(mdio.load(str(tmp_path)), {"mdio": {}}, [])
        tracker.command(command(2), RISE + US, RISE + 2 * US, None, "host 0")
        lines = mdio.check_frames(tracker, {"mdio": {}}, [], [], [], start + 2 * FRAME)
        assert bool(failures(lines)) != ok
