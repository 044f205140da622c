# =============================================================================
# test_replies.py : repeat store, answered RESET writes and packet counts
# =============================================================================

import json
import os
import struct

import pytest

from parmacety import case as case_file
from parmacety import check, datapath, emulate, exchange, host, registers

from test_host import CASES, emulated, read, replies, run_check, set_operation, write
from test_resets import BASE, ETH, edit

STARTUP = ["96700 eth_rx 0", "2010900 eth_tx 0", "2012900 sdram 0", "2022042 proc 0",
           "2028242 link 0"]
PULSE_PS = 880_000


@pytest.fixture(scope="module")
def memory():
    return datapath.Memory()


# ---------------------------------------------------------------- helpers
def reset_log(directory, intervals):
    """resets.txt with the power-up releases and (domain, start) pulses."""
    lines = [(int(line.split()[0]), line) for line in STARTUP]
    for domain, start in intervals:
        lines += [(start, "%d %s 1" % (start, domain)), (start + PULSE_PS, "%d %s 0" % (start + PULSE_PS, domain))]
    with open(os.path.join(directory, "resets.txt"), "w") as handle:
        handle.write("".join(line + "\n" for _, line in sorted(lines)))


def without(records, position):
    """The records with one frame taken out and the IP identification of the
    IPv4 frames after it counted on without it."""
    kept = records[:position] + records[position + 1:]
    for index in range(position, len(kept)):
        time, flags, frame = kept[index]
        if not flags and host.classify(frame) in ("udp", "icmp"):
            identification = struct.unpack(">H", frame[18:20])[0]
            kept[index] = (time, flags, edit(frame, identification=identification - 1))
    return kept


def reset_write(directory, bit, memory, syncs=(100, 250)):
    """A RESET write of one bit at frame 150 with a request of another session
    right behind it, a retry of the write and a later request, emulated."""
    content = dict(BASE, sync_frames=list(syncs), host=[
        {"at_frame": 150, "kind": "register", "session": 11, "sequence": 1,
         "ops": [["write", "0x0006", bit], ["read", "0x0000"]]},
        {"at_frame": 150, "kind": "register", "session": 12, "sequence": 1, "wait": False,
         "ops": [["read", "0x0001"]]},
        {"at_frame": 160, "kind": "repeat", "session": 11, "sequence": 1},
        {"at_frame": 170, "kind": "register", "session": 11, "sequence": 2, "ops": [["read", "0x0000"]]}])
    path = emulated(directory, content, 256, memory)
    records = read(directory)
    return path, records, [records[i][0] for i in replies(records)]


def reset_checked(tmp_path, memory, capsys, bit, domain, reply=0, delay=100_000):
    """The check of reset_write with the reset a delay after one of the replies."""
    path, _, answered = reset_write(str(tmp_path), bit, memory)
    reset_log(str(tmp_path), [(domain, answered[reply] + delay)])
    return run_check(path, 256, str(tmp_path), capsys)


# ---------------------------------------------------------------- RESET writes
def test_reset_after_the_reply_passes(tmp_path, memory, capsys):
    code, out = reset_checked(tmp_path, memory, capsys, 0x10, "sdram")
    assert code == 0, out
    assert "host 0 register: ok, 2 operations, status 0 x2, rst_sdram 0.100 us after the reply" in out
    assert "host 2 repeat: ok, repeat answered from the reply to host 0 register, no second reset" in out


@pytest.mark.parametrize("delay,message", [
    (-300_000, "host 0 register: rst_sdram at 1246.076 us starts 0.300 us before its reply has left"),
    (2_000_000, "host 0 register: rst_sdram at 1248.376 us starts 2.000 us after its reply")])
def test_reset_away_from_the_reply_fails(tmp_path, memory, capsys, delay, message):
    code, out = reset_checked(tmp_path, memory, capsys, 0x10, "sdram", delay=delay)
    assert code != 0 and message in out


def test_reset_write_without_reply_fails(tmp_path, memory, capsys):
    # Neither the write nor its retry is answered
    path, records, answered = reset_write(str(tmp_path), 0x10, memory)
    reset_log(str(tmp_path), [("sdram", answered[0] + 100_000)])
    found = replies(records)
    write(str(tmp_path), without(without(records, found[2]), found[0]))
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "host 0 register: FAIL no answer" in out


def test_retry_that_resets_again_fails(tmp_path, memory, capsys):
    path, _, answered = reset_write(str(tmp_path), 0x10, memory)
    reset_log(str(tmp_path), [("sdram", answered[0] + 100_000), ("sdram", answered[2] + 100_000)])
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0
    assert "rst_sdram asserted 2 times for the RESET write of host 0 register" in out


def restarted(records, start):
    """The records with the IP identification counted from 0 after start."""
    identification = 0
    for index, (time, flags, frame) in enumerate(records):
        if time > start and not flags and host.classify(frame) in ("udp", "icmp"):
            records[index] = (time, flags, edit(frame, identification=identification))
            identification += 1
    return records


def test_request_behind_a_requested_proc_reset_must_be_lost(tmp_path, memory, capsys):
    # No ping runs, so the emulated image differs from one that resets
    # clk_proc only in the IP identification, which is restarted here. It
    # answers the request of session 12, which arrived before the rst_proc
    # that empties the request ring.
    path, records, answered = reset_write(str(tmp_path), 0x01, memory, syncs=())
    start = answered[0] + 100_000
    reset_log(str(tmp_path), [("proc", start)])
    write(str(tmp_path), restarted(records, start))
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0
    assert "host 1 register: answered, but it waited for the rst_proc at 1246.476 us of the RESET " \
           "write of host 0 register, which empties the request ring" in out

    write(str(tmp_path), restarted(without(records, replies(records)[1]), start))
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code == 0, out
    assert "host 1 register: no answer, lost to rst_proc at 1246.476 us of the RESET write" in out
    assert "host 2 repeat: ok, repeat answered from the reply to host 0 register, no second reset" in out


def test_request_behind_a_requested_eth_rx_reset_may_be_executed(tmp_path, memory, capsys):
    # Register access may start it before the ring's handshake clears it
    code, out = reset_checked(tmp_path, memory, capsys, 0x08, "eth_rx")
    assert code == 0, out
    assert "host 1 register: ok, 1 operations" in out


def test_request_behind_a_reset_is_executed_after_it(tmp_path, memory, capsys):
    # The reset comes after the reply to the request that waited for it
    code, out = reset_checked(tmp_path, memory, capsys, 0x10, "sdram", reply=1)
    assert code != 0
    assert "host 1 register: answered at 1258.376 us, before the rst_sdram at 1258.476 us of the " \
           "RESET write of host 0 register that it waited for" in out


def test_answered_bit_0_keeps_the_store():
    traffic = exchange.Exchange(256, None, [])
    item = host.Item(0, "register", 0, b"", False, True)
    answer = exchange.Answer(item, 10, "register")
    answer.request = dict(session=1, sequence=1, count=None, client_ip=1, client_port=2,
                          server_port=3, ops=[(registers.WRITE, 0x0006, 1), (registers.READ, 0x0006, 0)])
    traffic.request(answer, 10, 20)
    assert answer.resets == ["proc"] and len(answer.outcomes) == 2
    traffic.processing_reset(30, 40, keep_store=True)
    retry = exchange.Answer(item, 50, "register")
    retry.request = answer.request
    traffic.request(retry, 50, 60)
    assert retry.repeat_of is answer


# ---------------------------------------------------------------- repeat store
def test_store_replaces_the_session_used_least_recently():
    store = registers.RepeatStore()
    for session in range(4):
        store.store(session, 1, "reply %d" % session)
    assert store.lookup(0, 1) == "reply 0"
    assert store.lookup(0, 2) is None
    assert store.store(4, 1, "reply 4") == 1
    assert store.lookup(1, 1) is None and store.lookup(2, 1) == "reply 2"
    store.store(0, 2, "reply 0 again")
    assert store.lookup(0, 1) is None and store.lookup(0, 2) == "reply 0 again"


def sessions_run(directory, memory):
    """Case register_sessions emulated up to its clk_proc unlock, because the
    emulator does not restart the IP identification of answers at a reset."""
    content = json.load(open(os.path.join(CASES, "register_sessions.json")))
    content.update(events=[], host=content["host"][:-1])
    return emulated(directory, content, 128, memory)


def test_sessions_case_passes(tmp_path, memory, capsys):
    path = sessions_run(str(tmp_path), memory)
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code == 0, out
    for index, original in ((4, 0), (7, 0), (8, 3), (13, 11)):
        assert "host %d repeat: ok, repeat answered from the reply to host %d register" % (index, original) in out
    for index in (6, 9, 10):
        assert "host %d repeat: ok, 2 operations" % index in out


def emulated_with_store(directory, memory, monkeypatch, **changes):
    """The sessions case from an image whose repeat store differs."""
    for name, value in changes.items():
        monkeypatch.setattr(*((registers, name, value) if name == "STORE_SESSIONS"
                              else (registers.RepeatStore, name, value)))
    path = sessions_run(directory, memory)
    monkeypatch.undo()
    return path


def test_retry_of_a_kept_session_executed_again_fails(tmp_path, memory, capsys, monkeypatch):
    path = emulated_with_store(str(tmp_path), memory, monkeypatch, STORE_SESSIONS=1)
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code != 0 and "host 4 repeat: FAIL operation 0 at 0x0004" in out


def test_retry_of_a_replaced_session_answered_from_the_store_fails(tmp_path, memory, capsys,
                                                                 monkeypatch):
    path = emulated_with_store(str(tmp_path), memory, monkeypatch, STORE_SESSIONS=16)
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code != 0 and "host 6 repeat: FAIL operation 0 at 0x0004" in out


def test_store_where_a_repeat_is_no_use_fails(tmp_path, memory, capsys, monkeypatch):
    def lookup(self, session, sequence):
        found = [reply for key, stored, reply in self.entries if key == session and stored == sequence]
        return found[0] if found else None

    path = emulated_with_store(str(tmp_path), memory, monkeypatch, lookup=lookup)
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code != 0 and "host 6 repeat: FAIL" in out


def test_repeat_names_its_original(tmp_path):
    content = json.load(open(os.path.join(CASES, "register_sessions.json")))
    items = host.build(content)
    assert items[7].original is items[0] and items[10].original is items[5]
    content["host"].append({"at_frame": 160, "kind": "repeat", "session": 5109, "sequence": 1})
    path = tmp_path / "bad.json"
    path.write_text(json.dumps(content))
    with pytest.raises(case_file.CaseError):
        case_file.load(str(path))


# ---------------------------------------------------------------- packet counts
def counts_run(directory, memory):
    """The clk_eth_tx reset case with PACKETS_SENT and PACKETS_DROPPED read
    before and after the reset."""
    reads = [["read", "0x000B"], ["read", "0x000C"]]
    content = dict(ETH, host=[{"at_frame": frame, "kind": "register", "session": 9, "sequence": number,
                               "ops": reads} for number, frame in enumerate((200, 340, 500), 1)])
    path = emulated(directory, content, 256, memory)
    return path, read(directory)


def test_counts_pass(tmp_path, memory, capsys):
    path, _ = counts_run(str(tmp_path), memory)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code == 0, out
    assert "counts: host 1 register: ok, PACKETS_DROPPED 2, PACKETS_SENT 114, frames seen 112 to 114, " \
           "lost 2" in out


@pytest.mark.parametrize("sent,dropped,message", [
    (1, 0, "PACKETS_SENT 115, expected 112 to 114"),
    (0, -1, "PACKETS_DROPPED 1, expected 2"),
    (0, 1, "PACKETS_DROPPED 3, expected 2"),
    (1, -1, "PACKETS_SENT 115, expected 112 to 114")])
def test_wrong_counts_fail(tmp_path, memory, capsys, sent, dropped, message):
    # The last row is the cut frame counted as sent
    path, records = counts_run(str(tmp_path), memory)
    index = replies(records)[1]
    time, flags, frame = records[index]
    values = [struct.unpack(">I", frame[58 + 8 * i:62 + 8 * i])[0] for i in range(2)]
    frame = set_operation(frame, 0, data=values[0] + sent)
    records[index] = (time, flags, set_operation(frame, 1, data=values[1] + dropped))
    write(str(tmp_path), records)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "counts: host 1 register: FAIL " in out and message in out


class Counted:
    """A reply to a request that reads both packet counts."""

    def __init__(self, low, high, sent, dropped):
        request = dict(session=1, sequence=1, count=None, client_ip=host.CLIENT_IP, client_port=40000,
                       server_port=30001, client_mac=host.CLIENT_MAC,
                       ops=[(registers.READ, 0x000B, 0), (registers.READ, 0x000C, 0)])
        payload = struct.pack(">IIHHBBHIBBHI", 1, 1, 2, 0, 1, 0, 0x000B, sent, 1, 0, 0x000C, dropped)
        self.request = request
        self.window = (low, high)
        self.received = (0, high, host.register_reply(request, host.reset_settings(), payload, 0))
        self.item = host.Item(0, "register", 0, b"", False, True)


class Traffic:
    def __init__(self, *answers):
        self.executed = list(answers)


def window_reset(ends, start):
    """A clk_eth_tx reset at start after whole frames that end at ends."""
    reset = check.Reset("eth", 0, 0, start, start + 5_000_000)
    parsed = [{"time": end + check.PHY_LOG_AFTER_FCS_PS} for end in ends]
    reset.either = check.either_frames(reset, parsed)
    return reset, parsed


@pytest.mark.parametrize("before,dropped_allowed", [(20_000, True), (40_000, True), (60_000, False)])
def test_frame_before_a_reset_counts_either_way_within_three_cycles(before, dropped_allowed):
    start = 1_000_000_000
    reset, parsed = window_reset([start - 10_000_000, start - before], start)
    reset.lost = 3
    late = (start + 20_000_000, start + 30_000_000)
    lines, judged = check.packet_count_lines(Traffic(Counted(*late, 2, 3)), parsed, [reset], set())
    assert lines[0][0] is True and judged == {reset}
    lines, _ = check.packet_count_lines(Traffic(Counted(*late, 1, 4)), parsed, [reset], set())
    assert lines[0][0] is dropped_allowed, lines

    # Counted as both
    lines, _ = check.packet_count_lines(Traffic(Counted(*late, 2, 4)), parsed, [reset], set())
    assert lines[0][0] is False
    assert "add up to 6, expected 5" in lines[0][1] if dropped_allowed else "PACKETS_DROPPED 4" in lines[0][1]


def test_counts_are_not_judged_across_an_unchecked_window():
    start = 1_000_000_000
    reset, parsed = window_reset([start - 10_000_000], start)
    lines, judged = check.packet_count_lines(
        Traffic(Counted(start + 20_000_000, start + 30_000_000, 1, 0)), parsed, [reset], {reset})
    assert lines[0][0] is None and "not checked" in lines[0][1] and not judged


# ---------------------------------------------------------------- aims
def aimed_reset(outcome, start=1_000_000_000):
    reset = check.Reset("eth", 0, 0, start, start + 5_000_000)
    reset.event = {"on": "fcs_end", "outcome": outcome}
    return reset


@pytest.mark.parametrize("before,outcome", [(20_000, "either"), (44_000, "either"), (70_000, "sent")])
def test_aim_names_the_frame_it_met(before, outcome):
    reset = aimed_reset(outcome)
    received = [(reset.start - before + check.PHY_LOG_AFTER_FCS_PS, 0, b"\0" * 64)]
    lines = check.aim_lines([reset], received, {reset})
    assert lines[0][0] is True, lines
    other = "sent" if outcome == "either" else "either"
    reset.event["outcome"] = other
    lines = check.aim_lines([reset], received, {reset})
    assert lines[0][0] is False and "not %s" % other in lines[0][1]


def test_aim_at_a_cut_frame_needs_a_count():
    reset = aimed_reset("cut")
    received = [(reset.start + 100_000, check.PHY_TX_ERROR, b"\0" * 200)]
    reset.cut = 0
    assert check.aim_lines([reset], received, {reset})[0][0] is True
    lines = check.aim_lines([reset], received, set())
    assert lines[0][0] is False and "no packet count read judged after it" in lines[0][1]

    # A frame that starts as the reset arrives is cut, but was not the aim
    late = [(reset.start - 70_000, 0, b"\0" * 64), (reset.start + 400_000, check.PHY_TX_ERROR, b"\0" * 20)]
    reset.cut = 1
    lines = check.aim_lines([reset], late, {reset})
    assert lines[0][0] is False and "not cut" in lines[0][1]
