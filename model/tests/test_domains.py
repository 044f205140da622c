# =============================================================================
# test_domains.py : reset log, reset causes and predicted register reads
# =============================================================================

import pytest

from parmacety import domains, exchange, host, registers

CASE = {"events": [{"frame": 100, "kind": "pll_unlock", "domain": "eth", "us": 5},
                   {"frame": 300, "kind": "rxc_stop", "us": 20}]}
FRAME_PS = 7_812_500


def slot_time(slot):
    return slot * FRAME_PS


class Item:
    def __init__(self, resets):
        self.resets = resets
        self.fcs_bad = False
        self.formed = True
        self.label = "host 0 register"


def write_log(directory, lines):
    lines = sorted(lines, key=lambda line: int(line.split()[0]) if line.split()[0].isdigit() else 0)
    (directory / "resets.txt").write_text("".join(line + "\n" for line in lines))


STARTUP = ["96700 eth_rx 0", "2010900 eth_tx 0", "2012900 sdram 0", "2022042 proc 0",
           "2028242 link 0"]
REQUEST_END = 1_000_000_000


def matched(tmp_path, lines, items=(), case=CASE):
    write_log(tmp_path, STARTUP + lines)
    intervals = domains.load(str(tmp_path))
    log = [(REQUEST_END, 0, b"")] * len(items)
    expected = domains.causes(case, list(items), log, slot_time, FRAME_PS)
    return intervals, domains.match(intervals, expected)


# ---------------------------------------------------------------- reset log
def test_clean_log_matches(tmp_path):
    eth = slot_time(100)
    rxc = slot_time(300) + 7_000_000
    request = REQUEST_END + 1_500_000
    intervals, problems = matched(tmp_path, [
        "%d link 1" % request, "%d link 0" % (request + 888_000),
        "%d eth_tx 1" % eth, "%d sdram 1" % eth, "%d eth_tx 0" % (eth + 5_013_000),
        "%d sdram 0" % (eth + 5_019_000), "%d eth_rx 1" % rxc, "%d eth_rx 0" % (rxc + 13_000_000)],
        [Item(["link"])])
    assert problems == []
    assert [i.cause for i in intervals if i.start == 0] == ["power-up"] * 5


def test_reset_without_cause_fails(tmp_path):
    _, problems = matched(tmp_path, ["5000000000 proc 1", "5000900000 proc 0"], case={"events": []})
    assert problems == ["rst_proc at 5000.000 us has no cause in the case"]


def test_missing_and_extra_resets_fail(tmp_path):
    request = REQUEST_END + 1_000_000
    _, problems = matched(tmp_path, ["%d eth_tx 1" % request, "%d eth_tx 0" % (request + 880_000),
                                     "%d sdram 1" % request, "%d sdram 0" % (request + 880_000)],
                          [Item(["eth_tx"])], case={"events": []})
    assert problems == ["rst_sdram at 1001.000 us has no cause in the case"]
    _, problems = matched(tmp_path, [], [Item(["eth_rx"])], case={"events": []})
    assert problems == ["rst_eth_rx not asserted for the RESET write of host 0 register"]


def test_requests_take_their_resets_in_order(tmp_path):
    first, second = REQUEST_END + 1_000_000, REQUEST_END + 20_000_000
    _, problems = matched(tmp_path, ["%d sdram 1" % first, "%d sdram 0" % (first + 880_000),
                                     "%d sdram 1" % second, "%d sdram 0" % (second + 880_000)],
                          [Item(["sdram"]), Item(["sdram"])], case={"events": []})
    assert problems == []


def test_pulse_length_is_checked(tmp_path):
    request = REQUEST_END + 1_000_000
    _, problems = matched(tmp_path, ["%d sdram 1" % request, "%d sdram 0" % (request + 500_000)],
                          [Item(["sdram"])], case={"events": []})
    assert len(problems) == 1 and "lasts 0.500 us" in problems[0]


@pytest.mark.parametrize("line", ["12 proc", "x proc 1", "12 core 1", "12 proc 2", "12 proc 0"])
def test_bad_log_lines_fail(tmp_path, line):
    write_log(tmp_path, STARTUP + [line])
    with pytest.raises(domains.DomainError):
        domains.load(str(tmp_path))


def test_missing_log_fails(tmp_path):
    with pytest.raises(domains.DomainError):
        domains.load(str(tmp_path))


# ---------------------------------------------------------------- predicted reads
def read_outcome(traffic, address, low=10_000_000, high=11_000_000):
    traffic.store.clear()
    answer = exchange.Answer(host.Item(0, "register", 0, b"", False, True), low, "register")
    request = dict(session=1, sequence=1, ops=[(registers.READ, address, 0)], count=None,
                   client_ip=1, client_port=2, server_port=3)
    answer.request = request
    traffic.request(answer, low, high)
    return answer.outcomes[0]


def test_receive_counter_window():
    traffic = exchange.Exchange(256, None, [])
    traffic.counters = lambda name, low, high: {2, 3} if name == "RX_FRAMES_BAD" else {0}
    bad = read_outcome(traffic, registers.ADDRESSES["RX_FRAMES_BAD"])
    assert bad.verify(2) is None and bad.verify(3) is None and bad.verify(4)
    dropped = read_outcome(traffic, registers.ADDRESSES["RX_FRAMES_DROPPED"])
    assert dropped.verify(0) is None and dropped.verify(1)


def test_status_commit_pending_and_fixed_bits():
    traffic = exchange.Exchange(256, None, [])
    traffic.status_fixed = True
    status = read_outcome(traffic, registers.ADDRESSES["STATUS"])
    assert status.verify(0x37) is None
    assert status.verify(0x77) is None
    assert status.verify(0x3F)
    assert status.verify(0x27)
    traffic.state = registers.BankState(0, True)
    assert read_outcome(traffic, registers.ADDRESSES["STATUS"]).verify(0x3F) is None


def test_status_sdram_ready_after_initialization():
    traffic = exchange.Exchange(256, None, [])
    late = dict(low=1_000_000_000, high=1_001_000_000)
    status = read_outcome(traffic, registers.ADDRESSES["STATUS"], **late)
    assert status.verify(0x77) is None
    assert status.verify(0x37)
    traffic.sdram_waits.append((990_000_000, 1_240_000_000))
    assert read_outcome(traffic, registers.ADDRESSES["STATUS"], **late).verify(0x37) is None


def test_processing_reset_restores_registers():
    traffic = exchange.Exchange(256, None, [])
    traffic.file.values[registers.ADDRESSES["LANE_DELAY_0"]] = 5
    traffic.store.store((1, 2, 3), 4, "reply")
    traffic.processing_reset(1, 2, keep_store=True)
    assert traffic.file.value("LANE_DELAY_0") == 0 and traffic.store.lookup((1, 2, 3), 4) == "reply"
    traffic.processing_reset(3, 4)
    assert traffic.store.lookup((1, 2, 3), 4) is None
    assert traffic.problems == []
