# =============================================================================
# domains.py : domain resets seen by the testbench and their causes
# =============================================================================

import os

from . import case as case_file
from . import registers

# A RESET write holds a domain in reset for 64 clk_proc cycles (868 ns), and
# release takes two cycles of the domain clock and one of clk_proc.
PULSE_LOW_PS = 860_000
PULSE_HIGH_PS = 930_000

# From the end of a request frame to the reset that it requests, which
# follows its reply. The reply waits behind beam packets and the reply pause
# (under 40 us), and the exchange check holds the reset to the reply itself.
REQUEST_TO_RESET_PS = 100_000_000

# A PLL or clock event resets its domains within this time of its start
EVENT_MARGIN_PS = 20_000_000

EVENT_DOMAINS = {
    ("pll_unlock", "proc"): ("proc",),
    ("pll_unlock", "link"): ("link",),
    ("pll_unlock", "eth"): ("eth_tx", "sdram"),
    ("clock_stop", None): ("link",),
    ("rxc_stop", None): ("eth_rx",),
}


class DomainError(Exception):
    pass


class Interval:
    """One assertion of a domain reset, end None while still asserted."""

    def __init__(self, domain, start, end=None):
        self.domain = domain
        self.start, self.end = start, end
        self.cause = None

    def label(self):
        return "rst_%s at %.3f us" % (self.domain, self.start / 1e6)


class Cause:
    """Something that must reset one domain with its assertion in [low, high]."""

    def __init__(self, domain, low, high, label, item=None):
        self.domain = domain
        self.low, self.high = low, high
        self.label = label
        self.item = item
        self.intervals = []


def load(directory):
    """Reset intervals of resets.txt; the assertions at power-up start at 0."""
    path = os.path.join(directory, "resets.txt")
    if not os.path.isfile(path):
        raise DomainError("%s: missing" % path)
    state = {name: Interval(name, 0) for name in registers.DOMAINS}
    intervals = []
    previous = 0
    for number, line in enumerate(open(path), 1):
        words = line.split()
        try:
            time, name, value = int(words[0]), words[1], int(words[2])
        except (IndexError, ValueError):
            raise DomainError("%s line %d: cannot parse %r" % (path, number, line))
        if len(words) != 3 or name not in state or value not in (0, 1) or time < previous:
            raise DomainError("%s line %d: cannot parse %r" % (path, number, line))
        previous = time
        open_interval = state[name]
        if (open_interval is not None) == bool(value):
            raise DomainError("%s line %d: rst_%s changes to %d twice" % (path, number, name, value))
        if value:
            state[name] = Interval(name, time)
        else:
            open_interval.end = time
            intervals.append(open_interval)
            state[name] = None
    intervals += [interval for interval in state.values() if interval is not None]
    return sorted(intervals, key=lambda interval: interval.start)


def causes(case, items, log, slot_time, frame_ps):
    """Expected resets from the case events and the RESET writes sent."""
    result = []
    for event in case["events"]:
        key = (event["kind"], event.get("domain"))
        if key not in EVENT_DOMAINS:
            continue
        start = slot_time(int(event["frame"]))
        length = int(round(float(event["us"]) * 1e6))
        if "on" in event:
            length += case_file.UNLOCK_WAITS[event["on"]] * frame_ps
        for domain in EVENT_DOMAINS[key]:
            result.append(Cause(domain, start - frame_ps, start + frame_ps + length + EVENT_MARGIN_PS,
                                "%s at frame %d" % (event["kind"], int(event["frame"]))))
    for item, (time, _, _) in zip(items, log):
        if item.fcs_bad or not item.formed:
            continue
        for domain in item.resets:
            result.append(Cause(domain, time, time + REQUEST_TO_RESET_PS,
                                "RESET write of %s" % item.label, item))
    return result


def match(intervals, expected):
    """Ties every reset to its cause; returns the problems found."""
    problems = []
    for interval in intervals:
        if interval.start == 0:
            interval.cause = "power-up"
            continue
        found = [cause for cause in expected
                 if cause.domain == interval.domain and cause.low <= interval.start <= cause.high]
        if not found:
            problems.append("%s has no cause in the case" % interval.label())
            continue
        # Requests that reset one domain close together take their resets in order
        cause = next((c for c in found if not c.intervals), found[0])
        interval.cause = cause
        cause.intervals.append(interval)
    for cause in expected:
        if not cause.intervals:
            problems.append("rst_%s not asserted for the %s" % (cause.domain, cause.label))
        if cause.item is None:
            continue
        if len(cause.intervals) > 1:
            problems.append("rst_%s asserted %d times for the %s"
                            % (cause.domain, len(cause.intervals), cause.label))
        for interval in cause.intervals:
            length = None if interval.end is None else interval.end - interval.start
            if length is None or not PULSE_LOW_PS <= length <= PULSE_HIGH_PS:
                problems.append("%s lasts %s for the %s, expected %.2f to %.2f us"
                                % (interval.label(), "to the end" if length is None else
                                   "%.3f us" % (length / 1e6), cause.label,
                                   PULSE_LOW_PS / 1e6, PULSE_HIGH_PS / 1e6))
    return problems
