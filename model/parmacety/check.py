# =============================================================================
# check.py : compare the testbench packets with the model
# =============================================================================

import argparse
import itertools
import math
import os
import struct
import sys

import numpy as np

from . import sdram
from . import case as case_file
from . import datapath, domains, exchange, host, mdio, packets, registers, timing

SENT_RECORD = 8 + 4 + 4 + 512
FRAME_TIME_US = 1e6 / 128e3
LATENCY_LIMIT_PS = 1_000_000_000
STARTUP_FRAMES = 24
RELOCK_FRAMES = 3
CLOCK_RELOCK_FRAMES = 8
OUTPUT_BLOCK = 24

# front-end link and frame interval
LINK_BIT_HZ = 147.456e6
FRAME_BITS = 1152
LAST_BIT = (879, 879, 879, 879, 815)
FRAME_CYCLES = 576
INTERVAL_FRAMES = 256
INTERVAL_LOW = 147_306
INTERVAL_HIGH = 147_606
INTERVAL_MARGIN = 4

# Ping timing flags the ping in progress after 18,432 cycles of clk_proc
# without a frame header, also at the end of a run.
SILENCE_PS = 250_000_000
SILENCE_MARGIN_PS = 30_000_000

# A full outage ends the wait for a marker 36,864 cycles of clk_proc after
# the trigger or the latest header after it. The trigger follows the sync
# edge within three cycles (two-stage synchronizer and edge), and a header
# reaches ping timing within one frame time of its send time, because frames
# leave the link FIFO as they arrive.
PROC_HZ = 73.728e6
OUTAGE_CYCLES = 36_864
TRIGGER_CYCLES = 3

# A lane fault with the forwarded clock running. No frame is delivered from
# the first frame that it corrupts until the link has trained again, which
# the header log of the testbench shows. A header reaches ping timing after
# the last bit of its frame and less than four frame times after it.
LANE_FAULT = 0x10
HEADER_LATE_PS = 4 * 7_812_500
END_SILENCE = "link silent after the last frame"

# clk_proc and clk_eth_tx resets
RESET_GUARD_PS = 1_000_000

# Packet counts. The PHY model logs a frame half a byte time after its last
# FCS byte has left the pins. A frame whose last FCS byte leaves within three
# clk_proc cycles before rst_eth_tx asserts may count as sent or dropped, and
# so may one that still leaves whole after it, because the transmitter sees
# the reset a cycle late. One byte time is added for the skew of TXC against
# the output cells. The sent count follows the FCS end by its crossing.
COUNTED = ("PACKETS_SENT", "PACKETS_DROPPED")
PHY_LOG_AFTER_FCS_PS = 4_000
EITHER_PS = int(3 * 1e12 / 73.728e6) + 8_000
COUNT_LAG_PS = 250_000
RESET_LEAD_FRAMES = 3
PHY_TX_ERROR = 0x08

# When an output or a bank swap is decided, against the end of the frame
# after its newest one: the link delivers a frame after its last bit, and
# conditioning commits the snapshot about 15 us after the decision.
FRAME_PS = int(FRAME_TIME_US * 1e6)
DECISION_EARLY_PS = FRAME_PS
DECISION_LATE_PS = 3 * FRAME_PS
SWAP_LATE_PS = 4 * FRAME_PS


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- input files
def load_sent(path):
    if not os.path.isfile(path):
        raise CheckError("%s: missing" % path)
    data = open(path, "rb").read()
    if len(data) == 0:
        raise CheckError("%s: empty" % path)
    if len(data) % SENT_RECORD:
        raise CheckError("%s: truncated (%d bytes, records of %d)" % (path, len(data), SENT_RECORD))
    record = np.dtype([("time", "<u8"), ("counter", "u1"), ("marker", "u1"), ("status", "u1"),
                       ("errors", "u1"), ("reserved", "<u4"), ("samples", "<i2", (256,))])
    frames = np.frombuffer(data, dtype=record)
    if np.any(frames["reserved"]):
        raise CheckError("%s: reserved field not zero" % path)
    if np.any(np.diff(frames["time"].astype(np.int64)) <= 0):
        raise CheckError("%s: frame times do not rise" % path)
    return frames


def load_packets(path):
    if not os.path.isfile(path):
        raise CheckError("%s: missing" % path)
    data = open(path, "rb").read()
    result = []
    offset = 0
    while offset < len(data):
        if offset + 16 > len(data):
            raise CheckError("%s: truncated record header at byte %d" % (path, offset))
        time, length, flags = struct.unpack_from("<QII", data, offset)
        offset += 16
        if offset + length > len(data):
            raise CheckError("%s: truncated frame at byte %d" % (path, offset))
        result.append((time, flags, data[offset:offset + length]))
        offset += length
    return result


# ---------------------------------------------------------------- lane faults
class LaneFault:
    """Sent frames [first, last] that a lane fault corrupted, the first frame
    delivered after them, and the frame slot at which the lane returns. The
    view index of that frame and the return time follow from the view."""

    def __init__(self, first, last, delivered, slot):
        self.first, self.last = first, last
        self.delivered = delivered
        self.slot = slot
        self.index = None
        self.time = None


def load_headers(path):
    """Frame headers that reached ping timing: time in ps, counter, marker
    and loss bit."""
    if not os.path.isfile(path):
        raise CheckError("%s: missing" % path)
    rows = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 4 or not all(w.isdigit() for w in words):
            raise CheckError("%s line %d: cannot parse '%s'" % (path, number, line.strip()))
        rows.append(tuple(int(w) for w in words))
    if not rows:
        raise CheckError("%s: empty" % path)
    return rows


def delivered_frames(frames, headers):
    """Which sent frames reached ping timing, each matched to the header
    with its counter that arrives from its send time to HEADER_LATE_PS
    after it, and whether that header carries the loss bit."""
    times = frames["time"].astype(np.int64)
    delivered = np.zeros(len(frames), dtype=bool)
    loss = np.zeros(len(frames), dtype=bool)
    index = 0
    for time, counter, marker, lost in headers:
        while index < len(frames) and times[index] + HEADER_LATE_PS < time:
            index += 1
        match = index
        while match < len(frames) and times[match] <= time and frames["counter"][match] != counter:
            match += 1
        if match >= len(frames) or times[match] > time or bool(frames["marker"][match]) != bool(marker):
            raise CheckError("header of counter %d at %.3f us matches no frame sent" % (counter, time / 1e6))
        delivered[match] = True
        loss[match] = bool(lost)
        index = match + 1
    return delivered, loss


def lane_view(frames, case, directory):
    """The sent frames without those that the link did not deliver around
    lane faults, from the first frame that a fault corrupts to the first one
    delivered after it, with LANE_FAULT set on that one. Returns the view,
    the faults in order, the sent index of every frame kept, and what the
    header log shows wrong."""
    faulty = (frames["errors"] & LANE_FAULT) != 0
    events = [e for e in case["events"] if e["kind"] in case_file.LANE_FAULTS]
    if not faulty.any():
        if events:
            raise CheckError("the case has lane faults and sent.bin marks no frame")
        return frames, [], np.arange(len(frames)), []
    if case.get("host"):
        raise CheckError("lane fault cases send no host frame, so the link recovers without a register write")
    slots = frame_slots(frames)
    marked = set(slots[faulty].tolist())
    if marked != case_file.lane_fault_slots(case):
        raise CheckError("sent.bin marks lane faults in slots %s, the case in slots %s"
                         % (compact(marked), compact(case_file.lane_fault_slots(case))))
    delivered, loss = delivered_frames(frames, load_headers(os.path.join(directory, "headers.txt")))
    edges = np.flatnonzero(np.diff(np.concatenate([[0], faulty.astype(np.int8), [0]])))
    runs = [(int(first), int(end) - 1) for first, end in zip(edges[::2], edges[1::2])]
    problems = []
    faults = []
    kept = np.ones(len(frames), dtype=bool)
    for position, (first, last) in enumerate(runs):
        until = runs[position + 1][0] if position + 1 < len(runs) else len(frames)
        returns = [int(e["frame"]) + int(e["frames"]) for e in events
                   if int(e["frame"]) <= slots[last] + 1 and int(e["frame"]) + int(e["frames"]) >= slots[first]]
        if not returns:
            raise CheckError("no lane fault of the case covers frames %d to %d" % (first, last))
        if delivered[first:last + 1].any():
            problems.append("frame %d delivered during the lane fault"
                            % (first + int(np.argmax(delivered[first:last + 1]))))
        following = np.flatnonzero(delivered[last + 1:until])
        if not len(following):
            problems.append("no frame delivered after the lane fault in frames %d to %d" % (first, last))
            continue
        back = last + 1 + int(following[0])
        if not loss[back]:
            problems.append("frame %d, the first delivered after a lane fault, has no loss bit" % back)
        gaps = np.flatnonzero(~delivered[back:until])
        if len(gaps):
            problems.append("frame %d lost after the link recovered from a lane fault" % (back + int(gaps[0])))
        kept[first:back] = False
        faults.append(LaneFault(first, last, back, max(returns)))

    view = frames[kept].copy()
    sent = np.flatnonzero(kept)
    view_slots = frame_slots(view)
    for fault in faults:
        fault.index = int(np.searchsorted(sent, fault.delivered))
        view["errors"][fault.index] |= LANE_FAULT
        fault.time = slot_start(view, view_slots, fault.slot, case)
    for event in case["events"]:
        if event["kind"] == "lane_offset" and int(event["frame"]) not in {f.slot for f in faults}:
            raise CheckError("the lane_offset at frame %d does not come with the return of a lane"
                             % int(event["frame"]))
    return view, faults, sent, problems


def compact(numbers):
    """Sorted numbers as runs, 'a-b c'."""
    runs = []
    for number in sorted(numbers):
        if runs and runs[-1][1] == number - 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return " ".join("%d-%d" % (a, b) if a != b else "%d" % a for a, b in runs) or "none"


def lane_recovery_lines(faults, pings, frames):
    """From the ping after a lane returns, once a ping is clean no later ping
    may fail or be flagged by the fault. Returns (passed, text) lines, one per
    fault, with the time from the return to the marker of the first clean
    ping."""
    times = frames["time"].astype(np.int64)
    lines = []
    for position, fault in enumerate(faults):
        # pings that the next fault flags are left to it
        until = faults[position + 1].index - 1 if position + 1 < len(faults) else len(frames) + 4
        after = [p for p in pings if fault.index <= p.start
                 and (p.end if p.end is not None else p.start) < until - 3]
        label = "lane fault in frames %d to %d, lane back at %.3f us (slot %d), first frame " \
                "delivered %d frames later" % (fault.first, fault.last, fault.time / 1e6, fault.slot,
                                               fault.delivered - fault.last - 1)
        after = [p for p in after if p.reason != END_SILENCE and getattr(p, "outcome", None)]
        clean = [p for p in after if p.outcome == "clean"]
        if not clean:
            lines.append((False, "lane recovery: FAIL %s, no clean ping after it" % label))
            continue
        first = clean[0]
        late = [p for p in after[after.index(first) + 1:]
                if p.outcome == "failed" or (p.outcome == "flagged" and p.reason.startswith("lane fault"))]
        text = "%s, first clean ping %d (marker frame %d) %.1f us after it" % (
            label, first.number, getattr(first, "shown", first.start),
            (int(times[first.start]) - fault.time) / 1e6)
        if late:
            lines.append((False, "lane recovery: FAIL %s, then %s not clean" % (text, late[0].label())))
        else:
            lines.append((True, "lane recovery: %s, none of the %d pings after it flagged by the fault"
                          % (text, len(after) - after.index(first) - 1)))
    return lines


# ---------------------------------------------------------------- expectations
def frame_slots(frames):
    """Frame slot of every sent frame, counted from the first, from the send times.

    Case files count sync and event frames in slots, and frames due during a
    clock stop are not logged, so the sent index lags the slot after a stop.
    """
    step = np.diff(frames["time"].astype(np.int64)) / (FRAME_TIME_US * 1e6)
    slots = np.concatenate([[0], np.cumsum(np.maximum(np.round(step), 1))]).astype(np.int64)
    return slots


def slot_start(frames, slots, slot, case):
    """Time in ps at which the front end starts frame slot `slot`.

    A send time marks the last content bit of the most skewed lane, so the
    slot started that many bit times earlier. A slot that was not sent is
    counted on from the last frame sent before it.
    """
    bit = 1e12 / (LINK_BIT_HZ * (1 + case["clocks_ppm"]["link"] * 1e-6))
    last_bit = max(b + int(s) for b, s in zip(LAST_BIT, case["lane_skew_bits"]))
    index = max(0, int(np.searchsorted(slots, slot, side="right")) - 1)
    sent = float(frames["time"][index]) + (slot - int(slots[index])) * FRAME_BITS * bit
    return int(round(sent - (last_bit + 1) * bit))


class Reset:
    """A PLL unlock or RESET write that resets clk_proc or clk_eth_tx alone."""

    def __init__(self, domain, index, after, start, end, cause=None):
        self.domain = domain
        self.index, self.after = index, after
        self.start, self.end = start, end
        self.label = "%s reset %s" % ("clk_proc" if domain == "proc" else "clk_eth_tx",
                                      cause or "at frame %d" % index)
        self.cut = None
        self.lost = 0
        self.first_packet = None
        self.event = None
        self.either = []


def reset_events(frames, case, slots=None, intervals=None):
    """Resets of clk_proc and clk_eth_tx in start order.

    index is the first frame sent in or after the unlock slot, after the first
    frame sent once the PLL has locked again. An unlock that waits for a
    design state or an FCS end starts within its wait after its slot, at the
    clk_eth_tx reset of intervals, the reset log (an emulated run has none).
    """
    slots = frame_slots(frames) if slots is None else slots
    times = frames["time"].astype(np.int64)
    resets = []
    for event in case["events"]:
        if event["kind"] != "pll_unlock" or event["domain"] == "link":
            continue
        slot = int(event["frame"])
        start = slot_start(frames, slots, slot, case)
        if "on" in event and intervals is not None:
            wait = case_file.UNLOCK_WAITS[event["on"]]
            logged = [i.start for i in intervals if i.domain == "eth_tx"
                      and start <= i.start <= start + wait * FRAME_PS + domains.EVENT_MARGIN_PS]
            if not logged:
                raise CheckError("no clk_eth_tx reset logged within %d frames of the unlock at frame %d"
                                 % (wait, slot))
            start = logged[0]
        end = start + int(round(float(event["us"]) * 1e6))
        resets.append(Reset(event["domain"], int(np.searchsorted(slots, slot)),
                            int(np.searchsorted(times, end, side="right")), start, end))
        resets[-1].event = event
    resets.sort(key=lambda reset: reset.start)
    for first, second in zip(resets, resets[1:]):
        if second.start <= first.end + LATENCY_LIMIT_PS:
            raise CheckError("the %s and the %s are less than 1 ms apart" % (first.label, second.label))
    return resets


class Loss:
    """A loss event known only to lie within sent frames [low, high].

    An uncertain loss may not happen at all. A restart is the clk_proc reset
    that begins a new ping epoch.
    """

    def __init__(self, low, high, lost_low, lost_high, cause, certain=True, restart=None):
        self.low, self.high = low, high
        self.lost_low, self.lost_high = lost_low, lost_high
        self.cause = cause
        self.certain = certain
        self.restart = restart


def register_resets(frames, intervals):
    """clk_proc and clk_eth_tx resets of RESET writes, from the reset log."""
    times = frames["time"].astype(np.int64)
    resets = []
    for interval in intervals:
        cause = interval.cause
        if not isinstance(cause, domains.Cause) or cause.item is None or interval.end is None:
            continue
        if interval.domain not in ("proc", "eth_tx"):
            continue
        resets.append(Reset("proc" if interval.domain == "proc" else "eth",
                            int(np.searchsorted(times, interval.start)),
                            int(np.searchsorted(times, interval.end, side="right")),
                            interval.start, interval.end, "by %s" % cause.item.label))
    return resets


def link_windows(intervals, cuts=()):
    """(start, end, cause, cut) of the link resets of RESET writes, cut being
    the sent frame that the reset completed with zero words, or None."""
    result = []
    for i in intervals:
        if i.domain != "link" or not isinstance(i.cause, domains.Cause) or i.cause.item is None:
            continue
        frame = next((cut.frame for cut in cuts if cut.interval is i), None)
        result.append((i.start, i.end, i.cause.label, frame))
    return result


# ---------------------------------------------------------------- cut frames
CUTS_FILE = "cuts.txt"

# A reset empties the link FIFO under the reader a few clk_proc cycles after
# rst_link asserts (specification, section 9.1)
CUT_LAG_PS = 1_000_000


class Cut:
    """A frame that the link receiver or replay completed with zero words from
    `word` on, at `time` ps, after the header logged before it."""

    def __init__(self, source, time, word, header):
        self.source, self.time, self.word = source, time, word
        self.header = header
        self.frame = None
        self.interval = None


def load_cuts(directory):
    """Headers and cut frames of cuts.txt, or None when the run has no log."""
    path = os.path.join(directory, CUTS_FILE)
    if not os.path.isfile(path):
        return None
    cuts = []
    header = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        try:
            if len(words) != 3 or words[0] not in ("header",) + case_file.CUT_SOURCES:
                raise ValueError
            time = int(words[1])
            if words[0] == "header":
                header = (time, int(words[2], 16))
            else:
                cuts.append(Cut(words[0], time, int(words[2]), header))
        except ValueError:
            raise CheckError("%s line %d: cannot parse '%s'" % (path, number, line.strip()))
    return cuts


def place_link_cuts(cuts, frames, intervals):
    """The sent frame of every link cut, found by the counter of the header
    before it, and the rst_link assertion that made it."""
    times = frames["time"].astype(np.int64)
    counters = frames["counter"].astype(np.int64)
    for cut in cuts:
        if cut.source != "link":
            continue
        if cut.header is None:
            raise CheckError("frame cut at %.3f us before any header" % (cut.time / 1e6))
        time, header = cut.header
        candidates = np.flatnonzero((counters == header >> 24) & (times <= time) &
                                    (times + HEADER_LATE_PS >= time))
        if len(candidates) != 1:
            raise CheckError("the header of counter %d at %.3f us before the cut matches %d frames sent"
                             % (header >> 24, time / 1e6, len(candidates)))
        cut.frame = int(candidates[0])
        cut.interval = next((i for i in intervals if i.domain == "link" and i.start <= cut.time
                             and (i.end is None or cut.time <= i.end + CUT_LAG_PS)), None)


def cut_aim_lines(case, beams, cuts, frames):
    """The frame that the case aims a reset at is cut in the last words of
    conditioning's read, and it is the newest frame of the output named, which
    closes a packet. Returns (passed, text) lines."""
    aim = case.get("cut")
    if aim is None:
        return []
    if cuts is None:
        raise CheckError("the case aims a reset at a frame, and the run has no %s" % CUTS_FILE)
    per_packet = datapath.packet_samples(beams)
    if (aim["output"] + 1) % per_packet:
        raise CheckError("cut output %d does not close a packet of %d outputs" % (aim["output"], per_packet))
    mine = [cut for cut in cuts if cut.source == aim["source"]]
    label = "aim: %s cut" % aim["source"]
    if len(mine) != 1:
        return [(False, "%s: FAIL %d frames cut, expected one" % (label, len(mine)))]
    cut = mine[0]
    problems = []
    if not aim["words"][0] <= cut.word <= aim["words"][1]:
        problems.append("zero words from word %d, outside %d..%d" % ((cut.word,) + tuple(aim["words"])))
    if aim["source"] == "link":
        if cut.interval is None:
            problems.append("no rst_link assertion before it")
        markers = np.flatnonzero(frames["marker"][:cut.frame + 1])
        if not len(markers):
            return [(False, "%s: FAIL frame %d before any marker" % (label, cut.frame))]
        marker = int(markers[-1])
        where = "frame %d" % cut.frame
    else:
        marker, where = getattr(cut, "marker", None), "replayed record %s" % getattr(cut, "record", None)
        if marker is None:
            return [(False, "%s: FAIL the cut lies in no replayed ping" % label)]
        cut.frame = cut.record
    if cut.frame != marker + 2 * aim["output"]:
        problems.append("%s is not the newest frame of output %d of the ping of marker %d"
                        % (where, aim["output"], marker))
    text = "%s at %.3f us from word %d, %s, marker %d" % (label, cut.time / 1e6, cut.word, where, marker)
    if problems:
        return [(False, "%s: FAIL %s" % (text, "; ".join(problems)))]
    return [(True, "%s: ok, newest frame of output %d, the last of its packet" % (text, aim["output"]))]


def inside_proc_reset(frames, index, resets, case):
    """True when the slot of frame index lies wholly within a clk_proc reset.

    Its lane error waits on the link side of the loss event handshake and is
    taken after the release, together with the loss of the reset itself, so
    it flags nothing that the reset does not.
    """
    bit = 1e12 / (LINK_BIT_HZ * (1 + case["clocks_ppm"]["link"] * 1e-6))
    last_bit = max(b + int(s) for b, s in zip(LAST_BIT, case["lane_skew_bits"]))
    start = float(frames["time"][index]) - (last_bit + 1) * bit
    finished = start + FRAME_TIME_US * 1e6
    return any(reset.domain == "proc" and reset.start <= start and finished <= reset.end
               for reset in resets)


def loss_sources(frames, case, resets=(), slots=None, control=None, windows=()):
    count = len(frames)
    sources = [Loss(0, STARTUP_FRAMES, 0, STARTUP_FRAMES, "startup")]
    errors = frames["errors"]
    for index in np.nonzero(errors & 0x07)[0]:
        if inside_proc_reset(frames, int(index), resets, case):
            continue
        sources.append(Loss(index - 1, index + RELOCK_FRAMES, index, index + RELOCK_FRAMES,
                            "error 0x%x at frame %d" % (errors[index], index)))
    for index in np.nonzero(errors & 0x08)[0]:
        sources.append(Loss(index - 1, index + CLOCK_RELOCK_FRAMES, index,
                            index + CLOCK_RELOCK_FRAMES, "clock stop before frame %d" % index))
    for index in np.nonzero(errors & LANE_FAULT)[0]:
        loss = Loss(index - 1, index, -1, -2, "lane fault before frame %d" % index)
        loss.exact = True
        sources.append(loss)
    slots = frame_slots(frames) if slots is None else slots
    for event in case["events"]:
        if event["kind"] != "pll_unlock" or event["domain"] != "link":
            continue
        frame = int(np.searchsorted(slots, int(event["frame"])))
        length = int(math.ceil(float(event["us"]) / FRAME_TIME_US)) + CLOCK_RELOCK_FRAMES
        sources.append(Loss(frame - 1, frame + length, frame, frame + length,
                            "link PLL unlock at frame %d" % frame))
    times = frames["time"].astype(np.int64)
    for start, end, cause, cut in windows:
        frame = int(np.searchsorted(times, start))
        length = int(math.ceil((end - start) / 1e6 / FRAME_TIME_US)) + CLOCK_RELOCK_FRAMES
        sources.append(Loss(frame - 1, frame + length, frame, frame + length, cause))
        sources[-1].cut = cut

    # A clk_proc reset restarts ping timing, which then counts its good
    # frames from zero, and the link FIFO refills.
    proc = [reset for reset in resets if reset.domain == "proc"]
    for reset in proc:
        low = reset.index - RESET_LEAD_FRAMES
        high = reset.after + STARTUP_FRAMES
        sources.append(Loss(low, high, low, high, reset.label, restart=reset))

    # A clk_proc reset between a trigger and its 64th frame clears the wait
    # for the marker, so such a trigger may never report a missing marker.
    markers = np.nonzero(frames["marker"])[0]
    missing = []
    uncertain = []
    triggers = [(int(sync), sync_trigger(frames, slots, int(sync), case, control))
                for sync in case["sync_frames"]]
    triggers = [(slot, triggered) for slot, triggered in triggers if triggered != "none"]
    for position, (slot, triggered) in enumerate(triggers):
        sync = int(np.searchsorted(slots, slot))
        following = triggers[position + 1][0] if position + 1 < len(triggers) else None
        if sync + 4 >= count or np.any((markers >= sync - 1) & (markers <= sync + 4)):
            continue
        if triggered == "uncertain" or any(r.index - timing.MARKER_TIMEOUT - 6 <= sync <= r.after + 2
                                           for r in proc):
            uncertain.append(sync)
            continue
        outage = outage_wait(frames, slots, slot, case)
        if outage is not None:
            restart = restarted_by_time(frames, slots, outage, following, case)
            if restart == "restarted":
                continue
            if restart == "near" and outage.problem is None:
                outage.problem = "sync %d comes near the end of the wait after sync %d" % (following, slot)
            sources.append(outage_loss(outage, sources))
            # the header log places the next frame delivered after a lane fault
            if outage.frame < count and errors[outage.frame] & LANE_FAULT:
                sources[-1].exact = True
            continue
        low = sync + timing.MARKER_TIMEOUT - 2
        if following is not None:
            next_sync = int(np.searchsorted(slots, following))
            if next_sync < low:
                continue
            if next_sync <= low + 4:
                uncertain.append(sync)
                continue
        sources.append(Loss(low, low + 6, -1, -2, "marker missing after sync %d" % sync))
        missing.append(low + 2)

    # The frames a replay replaces are lost to the live pings
    for first, last in sdram.replay_windows(case, slots):
        sources.append(Loss(first - 1, last + 3, first, last + 3,
                            "replay in place of frames %d to %d" % (first, last)))

    sources += interval_sources(case, sources, count)
    return sources, missing, uncertain


class Outage:
    """An empty ping that a full outage starts by time, between the sent
    frames before `frame` and from it, at a time in [low, high] ps."""

    def __init__(self, slot, low, high, frame, problem=None):
        self.slot = slot
        self.low, self.high = low, high
        self.frame = frame
        self.problem = problem


def outage_wait(frames, slots, slot, case):
    """The wait for a marker after the sync at a frame slot, when 36,864
    cycles of clk_proc pass in it without a frame header. Returns an Outage,
    or None when a marker, the 64th header or the end of the run ends it."""
    times = frames["time"].astype(np.int64)
    cycle = 1e12 / (PROC_HZ * (1 + case["clocks_ppm"]["osc24"] * 1e-6))
    wait = int(round(OUTAGE_CYCLES * cycle))
    low = slot_start(frames, slots, slot, case)
    high = low + int(round(TRIGGER_CYCLES * cycle))
    index = int(np.searchsorted(times + FRAME_PS, low, side="right"))
    headers = 0

    # The latest header after the trigger restarts the count
    while index < len(times) and headers < timing.MARKER_TIMEOUT:
        sent = int(times[index])
        if sent > high + wait:
            break
        if sent + (CLOCK_RELOCK_FRAMES + 1) * FRAME_PS >= low + wait:
            return Outage(slot, low + wait, high + wait, index,
                          "the link returns near the marker time-out after sync %d" % slot)
        if frames["marker"][index]:
            return None
        headers += sent > high
        low, high = max(low, sent), max(high, sent + FRAME_PS)
        index += 1
    else:
        end_time = int(times[-1]) + int(case["drain_us"]) * 1_000_000
        if headers >= timing.MARKER_TIMEOUT or low + wait > end_time:
            return None
    return Outage(slot, low + wait, high + wait, index)


def restarted_by_time(frames, slots, outage, following, case):
    """Whether the trigger of the next sync comes during a wait that ends by
    time, which starts the wait again (specification, section 5.2), so the
    earlier trigger gets no ping: 'restarted', 'after' or 'near'."""
    if following is None:
        return "after"
    cycle = 1e12 / (PROC_HZ * (1 + case["clocks_ppm"]["osc24"] * 1e-6))
    low = slot_start(frames, slots, following, case)
    high = low + int(round(TRIGGER_CYCLES * cycle))
    if high < outage.low:
        return "restarted"
    if low > outage.high:
        return "after"
    return "near"


def outage_loss(outage, sources):
    """The marker-missing event of an empty ping started by time, which
    counts against the next frame delivered."""
    last = max([outage.frame] + [s.lost_high for s in sources
                                 if s.lost_low <= outage.frame <= s.lost_high])
    loss = Loss(outage.frame, last, -1, -2, "marker wait ended by time after sync %d" % outage.slot)
    loss.outage = outage
    return loss


def interval_sources(case, sources, count):
    """Frame-interval loss events of a link running off its nominal rate.

    A measurement starts at the first frame after a loss event and covers 256
    frame intervals. A slow link overruns it and charges the frame after the
    overrun, a fast one is charged at the frame after the 256th. Either way
    the charged frame starts the next measurement, so the events repeat every
    `length` frames until another loss event restarts the chain.
    """
    ppm = case["clocks_ppm"]
    period = FRAME_CYCLES * (1 + ppm["osc24"] * 1e-6) / (1 + ppm["link"] * 1e-6)
    window = INTERVAL_FRAMES * period
    if INTERVAL_LOW + INTERVAL_MARGIN < window < INTERVAL_HIGH - INTERVAL_MARGIN:
        return []
    if min(abs(window - INTERVAL_LOW), abs(window - INTERVAL_HIGH)) <= INTERVAL_MARGIN:
        raise CheckError("256 frames take %.1f cycles, too close to a frame-interval limit" % window)
    if window > INTERVAL_HIGH:
        frames_to_overrun = INTERVAL_HIGH / period
        fraction = frames_to_overrun - math.floor(frames_to_overrun)
        if min(fraction, 1 - fraction) * period <= INTERVAL_MARGIN:
            raise CheckError("frame-interval overrun too close to a frame arrival")
        length = int(frames_to_overrun) + 1
    else:
        length = INTERVAL_FRAMES + 1

    ordered = sorted(sources, key=lambda source: source.low)
    result = []
    for position, source in enumerate(ordered):
        if not source.certain:
            continue
        following = next((s for s in ordered[position + 1:] if s.low > source.high), None)
        low, high = source.low, source.high + 1
        while True:
            low += length
            high += length
            event_low, event_high = low - 1, high + 1
            if event_low >= count:
                break
            cause = "frame interval after %s" % source.cause
            if following is not None and event_high >= following.low:
                if event_low <= following.high + 1:
                    result.append(Loss(event_low, event_high, -1, -2, cause, certain=False))
                break
            result.append(Loss(event_low, event_high, -1, -2, cause))
    return result


class Ping:
    def __init__(self, number, kind, start, epoch=0):
        self.number = number
        self.kind = kind
        self.start = start
        self.epoch = epoch
        self.end = None
        self.outputs = 0
        self.state = "clean"
        self.flag_window = None
        self.end_window = None
        self.reason = ""
        self.interrupted = None
        self.open = False
        self.ended = True
        self.finish_limit = -1
        self.limited = False
        self.bank = 0
        self.memory = None
        self.outage = None
        self.cut = None
        self.tail_low = None

    def label(self):
        text = "ping %d %s %d" % (self.number, self.kind, getattr(self, "shown", self.start))
        return text + (" epoch %d" % self.epoch if self.epoch else "")


def plan_pings(frames, case, sources, missing, uncertain=()):
    count = len(frames)
    times = frames["time"].astype(np.int64)
    end_time = int(times[-1]) + int(case["drain_us"]) * 1_000_000
    finish_limit = int(np.searchsorted(times + LATENCY_LIMIT_PS, end_time, side="right")) - 1

    def finished(frame):
        return frame <= finish_limit

    markers = [int(m) for m in np.nonzero(frames["marker"])[0]]
    outages = [s.outage for s in sources if getattr(s, "outage", None) is not None]
    starts = sorted([(m, 0, "marker", None) for m in markers] + [(m, 0, "missing", None) for m in missing]
                    + [(m, 0, "uncertain", None) for m in uncertain]
                    + [(o.frame - 0.5, o.low, "outage", o) for o in outages], key=lambda s: s[:3])
    restarts = sorted((s for s in sources if s.restart is not None), key=lambda s: s.low)
    pings = []
    numbers = {}
    for start, _, kind, outage in starts:
        epoch = sum(1 for restart in restarts if restart.low <= start)
        pings.append(Ping(numbers.get(epoch, 0), kind, int(math.ceil(start)), epoch))
        pings[-1].outage = outage
        numbers[epoch] = numbers.get(epoch, 0) + 1
    ambiguous_from = None
    range_samples = packets.RESET_REGISTERS["RANGE_SAMPLES"]

    for ping in pings:
        ping.finish_limit = finish_limit
        if ambiguous_from is not None:
            ping.state = "ambiguous"
            ping.reason = "follows ambiguous %s" % ambiguous_from
            continue
        if ping.kind == "uncertain":
            ping.state = "ambiguous"
            ping.reason = "trigger near a clk_proc reset"
            ambiguous_from = ping.label()
            continue
        if ping.kind == "missing":
            ping.state = "flagged" if finished(ping.start + 6) else "open"
            continue
        if ping.kind == "outage":
            if ping.outage.problem:
                ping.state = "ambiguous"
                ping.reason = ping.outage.problem
                ambiguous_from = ping.label()
            else:
                ping.state = "flagged" if ping.outage.high + LATENCY_LIMIT_PS <= end_time else "open"
            continue

        # restarts of later epochs do not reach back into this ping
        applicable = [s for s in sources if s.restart is None or s.low <= ping.start]
        lost = [s for s in applicable if s.lost_low <= ping.start <= s.lost_high]
        if lost:
            ping.state = "ambiguous"
            ping.reason = "marker frame may be lost (%s)" % lost[0].cause
            ambiguous_from = ping.label()
            continue
        following = [m for m in markers if m > ping.start]
        later = [s for s in restarts if s.low > ping.start]
        open_ping = False
        if later and (not following or following[0] >= later[0].low):
            ping.interrupted = later[0].restart
            ping.end = ping.interrupted.index - 1
        elif following:
            ping.end = following[0] - 1
        else:
            ping.end = count - 1
            ping.ended = False
            open_ping = True
        cut = min((o for o in outages if o.frame > ping.start), key=lambda o: o.frame, default=None)
        if cut is not None and ping.interrupted is None and cut.frame <= ping.end + 1:
            ping.end, ping.cut, ping.ended, open_ping = cut.frame - 1, cut, False, False
        ping.outputs = min((ping.end + 1 - ping.start) // 2, range_samples)
        marker = ping.start
        cuts = []
        for source in applicable:
            high = max(source.high, source.lost_high)
            exact = getattr(source, "exact", False)
            if high < marker - (timing.GOOD_FRAMES if exact else 70) or source.low > ping.end + 3:
                continue
            if ping.cut is not None and high >= ping.end - 3 and source.low >= marker - 62:
                if source.low <= ping.end:
                    low_c = max(0, int(math.ceil((source.low - 2 - marker) / 2)))
                    ping.tail_low = min(low_c, ping.tail_low if ping.tail_low is not None else low_c)
                continue
            within = high >= marker - timing.GOOD_FRAMES if exact else source.low >= marker - 62
            if source.certain and within and high <= ping.end - 3:
                low_c = max(0, int(math.ceil((source.low - 2 - marker) / 2)))
                high_c = max(0, (high + 2 - marker) // 2)
                # The first output holding a frame cut by the reset is the
                # one flagged, because the reset comes after that frame's
                # header and bit 15 of the next header counts against it
                # (specification, sections 5.3 and 9.1).
                cut = getattr(source, "cut", None)
                if cut is not None and marker <= cut <= ping.end:
                    low_c = high_c = (cut - marker + 1) // 2
                    cuts.append(low_c)
                window = (low_c, high_c)
                if ping.flag_window is None or window[0] < ping.flag_window[0]:
                    ping.flag_window = window
                    ping.reason = source.cause
                    ping.end_window = window if source.cause.startswith("marker missing") else None
                ping.state = "flagged"
                continue
            ping.state = "ambiguous"
            ping.reason = "%s near the ping edges (%s)" % (
                "loss" if source.certain else "possible loss", source.cause)
            break
        if ping.state == "flagged" and cuts:
            ping.flag_window = tuple(min(bound, min(cuts)) for bound in ping.flag_window)

        # An open ping is checked as far as its packets must have left, and
        # only while nothing can have flagged it.
        if open_ping or (ping.state != "ambiguous" and ping.interrupted is None
                         and not finished(ping.end + 1)):
            ping.open = True
            if ping.state == "ambiguous":
                ping.state = "open"
            continue
        if ping.state == "ambiguous":
            ambiguous_from = ping.label()
    return pings


def model_records(frames, ping, outputs, beams, memory, bank=0):
    """Records [outputs, type, beams] of types 0 and 1 of the first outputs of a ping."""
    samples = frames["samples"].astype(np.int64)
    counters = frames["counter"].astype(np.int64)
    blocks = []
    for first in range(0, outputs, OUTPUT_BLOCK):
        ranges = np.arange(first, min(outputs, first + OUTPUT_BLOCK), dtype=np.int64)
        newest = ping.start + 2 * ranges
        outputs_block = datapath.beam_outputs(samples, counters, newest, ranges, beams, memory, bank)
        blocks.append(outputs_block.transpose(1, 0, 2))
    if not blocks:
        return np.zeros((0, len(packets.BEAM_TYPES), beams), dtype=np.int64)
    return np.concatenate(blocks)


# ---------------------------------------------------------------- comparison
def check(case, beams, directory, out=None, memory=None):
    """Returns (passed, failed); raises CheckError on unusable input."""
    out = out or sys.stdout
    frames, lane_faults, sent_index, lane_problems = lane_view(load_sent(os.path.join(directory, "sent.bin")),
                                                               case, directory)
    received = load_packets(os.path.join(directory, "packets.bin"))
    if len(frames) > int(case["run_frames"]):
        raise CheckError("sent.bin holds %d frames, more than run_frames" % len(frames))
    memory = memory or datapath.Memory()
    per_sample = datapath.packet_samples(beams)
    slots = frame_slots(frames)
    items, log, unsent = host_traffic(case, directory, frames, slots)

    # Every domain reset in the log needs a cause, and every cause its reset.
    # The log is required once the case resets a domain by register or RXC.
    intervals = []
    if (os.path.isfile(os.path.join(directory, "resets.txt"))
            or any(item.resets for item in items) or any(e["kind"] == "rxc_stop" for e in case["events"])):
        try:
            intervals = domains.load(directory)
        except domains.DomainError as error:
            raise CheckError(str(error))
        expected = domains.causes(case, items, log, lambda slot: slot_start(frames, slots, slot, case),
                                  FRAME_PS)
        reset_problems = domains.match(intervals, expected)
        for interval in intervals:
            if interval.start:
                print("resets: %s for %s, %s" % (interval.label(), getattr(interval.cause, "label", "-"),
                                                 "to the end" if interval.end is None else
                                                 "%.3f us" % ((interval.end - interval.start) / 1e6)),
                      file=out)
    else:
        reset_problems = []
    resets = reset_events(frames, case, slots, intervals) + register_resets(frames, intervals)
    resets.sort(key=lambda reset: reset.start)
    for first, second in zip(resets, resets[1:]):
        if second.start <= first.end + LATENCY_LIMIT_PS:
            raise CheckError("the %s and the %s are less than 1 ms apart" % (first.label, second.label))
    clients = {(i.request["client_ip"], i.request["client_port"]) for i in items if i.request}
    servers = {i.request["server_port"] for i in items if i.request}

    # A reset cuts the frame on the wire short with an error symbol, so one
    # such frame is accepted per reset within the guard time after it starts.
    problems = ["%s not sent by the testbench" % item.label for item in unsent] + reset_problems
    problems += lane_problems
    parsed = []
    answers = {"register": [], "arp": [], "icmp": []}
    readout = []
    readout_port = sdram.readout_port(case)
    ip_position = 0
    ip_run = 0
    ip_broken = False
    for index, (time, flags, frame) in enumerate(received):
        during = [r for r in resets if r.start <= time <= r.end]
        if flags:
            reset = during[0] if during else None
            if (flags & PHY_TX_ERROR and reset is not None and reset.cut is None
                    and time <= reset.start + RESET_GUARD_PS):
                reset.cut = index
                reset.cut_readout = cut_readout(frame, readout_port) or cut_answer(frame)
                print("stream: packet %d cut short by the %s" % (index, reset.label), file=out)
                continue
            problems.append("packet %d: testbench flags 0x%x" % (index, flags))
            continue
        if during and time > during[0].start + RESET_GUARD_PS:
            problems.append("packet %d ends %.1f us into the %s"
                            % (index, (time - during[0].start) / 1e6, during[0].label))
            continue
        # Answers to the host, and the IP identification of every IPv4 frame
        if items:
            kind = host.classify(frame)
            run = sum(1 for r in resets if time > r.start + RESET_GUARD_PS)
            if run != ip_run:
                ip_run, ip_position = run, 0
            if kind in ("udp", "icmp"):
                if struct.unpack(">H", frame[18:20])[0] != ip_position & 0xFFFF and not ip_broken:
                    ip_broken = True
                    problems.append("packet %d: IP identification %d, expected %d (every IPv4 "
                                    "frame sent counts)" % (index, struct.unpack(">H", frame[18:20])[0],
                                                            ip_position & 0xFFFF))
                ip_position += 1
            if kind == "udp":
                destination, port, source = host.udp_endpoints(frame)
                if source == readout_port:
                    readout.append((index, time, frame))
                    continue
                if (destination, port) in clients and source in servers:
                    kind = "register"
            if kind in answers:
                answers[kind].append((index, time, frame))
                continue
        fields, error = packets.parse_frame(frame)
        if error:
            problems.append("packet %d: %s" % (index, error))
            continue
        fields["time"] = time
        fields["frame"] = frame
        fields["index"] = index
        fields["run"] = sum(1 for r in resets if time > r.start + RESET_GUARD_PS)
        fields["epoch"] = sum(1 for r in resets if r.domain == "proc" and time > r.start + RESET_GUARD_PS)
        parsed.append(fields)

    # Beam frames that end so close to a clk_eth_tx reset that they may be
    # counted as sent or dropped
    for reset in resets:
        if reset.domain == "eth":
            reset.either = either_frames(reset, parsed)

    # pings, with the triggers that CONTROL allowed
    end_time = int(frames["time"][-1]) + int(case["drain_us"]) * 1_000_000
    fixed = not any(e["kind"] == "rxc_stop" or (e["kind"] == "pll_unlock" and e["domain"] == "eth")
                    for e in case["events"])
    control = host_settings(items, log, answers, beams, memory, end_time, intervals, fixed)
    cuts = load_cuts(directory)
    if cuts is not None:
        place_link_cuts(cuts, frames, intervals)
    sources, missing, uncertain = loss_sources(frames, case, resets, slots, control,
                                               link_windows(intervals, cuts or ()))
    pings = plan_pings(frames, case, sources, missing, uncertain)
    by_key = {(p.epoch, p.number): p for p in pings}
    if lane_faults:
        for ping in pings:
            ping.shown = int(sent_index[min(ping.start, len(frames) - 1)])

    # sequence numbers and IP identification restart at 0 after every reset
    positions = {}
    for fields in parsed:
        position = positions.get(fields["run"], 0)
        positions[fields["run"]] = position + 1
        if fields["sequence"] != position:
            problems.append("packet %d: sequence %d, expected %d"
                            % (fields["index"], fields["sequence"], position))
            break
        if not items and fields["identification"] != position & 0xFFFF:
            problems.append("packet %d: IP identification %d, expected %d"
                            % (fields["index"], fields["identification"], position & 0xFFFF))
            break

    # The first packet after a clk_eth_tx reset reports the packets it lost
    # (flags bit 2). Its bit is judged once every ping has been aligned.
    loose = set()
    for run, reset in enumerate(resets, 1):
        following = [f for f in parsed if f["run"] == run]
        if following:
            reset.first_packet = following[0]
            if reset.domain == "eth":
                loose.add(following[0]["index"])

    # Ping numbers rise in each epoch, separately for type 1 packets, which a
    # ping status packet of a later ping may overtake at a silent link
    last_ping = {}
    for fields in parsed:
        key = (fields["epoch"], fields["type"] == packets.TYPE_PHASE)
        if fields["ping"] < last_ping.get(key, -1):
            problems.append("packet %d: ping %d after ping %d"
                            % (fields["index"], fields["ping"], last_ping[key]))
            break
        last_ping[key] = fields["ping"]

    # Replayed pings are checked against the replayed records, below
    live, replayed, replay_pings = sdram.split_replayed(parsed, case)
    if replay_pings:
        print("stream: %d replayed pings, %d packets" % (replay_pings, len(replayed)), file=out)
    grouped = {}
    for fields in live:
        grouped.setdefault((fields["epoch"], fields["ping"]), []).append(fields)
    for epoch, number in sorted(grouped):
        if (epoch, number) not in by_key:
            problems.append("packets for ping %d%s, which the sent frames do not hold"
                            % (number, " epoch %d" % epoch if epoch else ""))

    passed = failed = in_window = 0
    checked_packets = 0
    checked_types = dict.fromkeys(packets.BEAM_TYPES, 0)
    worst = (0, "", 0)
    unchecked_windows = set()

    # PHY management frames, which the register reads below are judged by
    management = management_tracker(case, directory, intervals, frames, slots)

    # Host frames and their answers, then the bank and range limit of every ping
    settings = None
    if items:
        end_time = int(frames["time"][-1]) + int(case["drain_us"]) * 1_000_000
        swaps = [exchange.Swap(ping.label(), *swap_window(ping, frames)) for ping in pings]
        traffic, host_problems, lines = exchange.check(items, log, answers, swaps, beams, memory,
                                                       end_time, out, intervals, fixed, management)
        problems += host_problems
        for ok, line in lines:
            print(line, file=out)
            if ok is not None:
                passed += ok
                failed += not ok
                checked_packets += 1
        settings = traffic.timeline
        for position, ping in enumerate(pings):
            ping.bank, ping.memory = traffic.bank_of(position)
            if traffic.ambiguous_swap is not None and position >= traffic.ambiguous_swap:
                ping.state = "ambiguous"
                ping.reason = "bank swap ping not known"
            apply_range_limit(ping, frames, settings)
            apply_imaging_limit(ping, frames, settings)
        for ok, line in internal_trigger_lines(pings, frames, settings, sources):
            print(line, file=out)
            passed += ok
            failed += not ok

    apply_outage_cut(pings)
    apply_end_silence(pings, frames, case)

    for ping in pings:
        found = grouped.get((ping.epoch, ping.number), [])
        status = [f for f in found if f["type"] == packets.TYPE_STATUS]
        beam = [f for f in found if f["type"] != packets.TYPE_STATUS]
        label = ping.label()
        if ping.state in ("ambiguous", "open"):
            note = "not checked (%s%s)" % (ping.state, ", " + ping.reason if ping.reason else "")
            if ping.state == "ambiguous" and not case["allow_ambiguous"]:
                failed += 1
                print("%s: FAIL ambiguous, %s" % (label, ping.reason), file=out)
            else:
                print("%s: %s, %d packets" % (label, note, len(found)), file=out)
            for reset in resets:
                if ping_meets_reset(ping, reset, frames):
                    unchecked_windows.add(reset)
            continue
        if ping.kind == "outage":
            cut = [f for p in pings if p.cut is ping.outage
                   for f in grouped.get((p.epoch, p.number), []) if f["type"] == packets.TYPE_STATUS]
            result = check_outage_ping(ping, status, beam, cut, beams, loose, settings)
        else:
            result = check_ping(ping, status, beam, frames, beams, per_sample, memory, resets, loose,
                                settings)
        checked_packets += result.checked
        for kind, count in result.types.items():
            checked_types[kind] += count
        worst = max(worst, result.latency)
        if not hasattr(ping, "outcome"):
            unflagged = ping.state == "clean" or (ping.state == "flagged" and ping.end_window is not None)
            ping.outcome = "clean" if unflagged and not status else "flagged"
        if result.errors:
            ping.outcome = "failed"
            failed += 1
            print("%s: FAIL %s" % (label, "; ".join(result.errors[:4])), file=out)
        elif result.lost or ping.interrupted is not None:
            in_window += 1
            print("%s: not checked (reset window, %s), %d packets exact, %d lost"
                  % (label, ", ".join(r.label for r in result.windows), result.checked,
                     result.lost), file=out)
        elif ping.open and result.required == 0 and not status:
            ping.outcome = None
            print("%s: not checked (open), %d packets" % (label, len(found)), file=out)
        else:
            passed += 1
            summary = ping.state
            if ping.state == "flagged":
                summary += " at range %s" % (status[0]["first"] if status else "-")
            if ping.kind == "outage":
                summary = "empty, started by time after sync %d, %s" % (ping.outage.slot, result.note)
            if ping.open:
                summary += ", open" + (", checked to range %d" % result.reach if beam else "")
            if result.windows:
                summary += ", none lost to the %s" % ", ".join(r.label for r in result.windows)
            if items:
                summary += ", bank %d" % ping.bank
            print("%s: ok, %s, %d outputs, %d packets" % (label, summary, ping.outputs, len(found)),
                  file=out)

    for ok, line in lane_recovery_lines(lane_faults, pings, frames):
        print(line, file=out)
        passed += ok
        failed += not ok

    for reset in resets:
        if reset.domain != "eth" or reset.first_packet is None:
            continue
        if reset in unchecked_windows:
            print("stream: dropped flag after the %s not checked (unchecked ping in its window)"
                  % reset.label, file=out)
            continue
        dropped = reset.lost > 0 or (reset.cut is not None and not getattr(reset, "cut_readout", False))
        flag = bool(reset.first_packet["flags"] & packets.FLAG_DROPPED)
        if flag != dropped and not reset.either:
            problems.append("packet %d: dropped flag %d after the %s, expected %d (%d packets lost%s)"
                            % (reset.first_packet["index"], flag, reset.label, dropped, reset.lost,
                               ", one cut" if reset.cut is not None else ""))

    # Packet counts read by the host, and the frames that the aimed resets met
    count_lines, judged = packet_count_lines(traffic if items else None, parsed, resets,
                                             unchecked_windows)
    for ok, line in count_lines + aim_lines(resets, received, judged):
        print(line, file=out)
        if ok is not None:
            passed += ok
            failed += not ok

    try:
        more_passed, more_failed = sdram.check_jobs(case, beams, directory, frames, items, log,
                                                    answers["register"], readout, replayed,
                                                    memory, out, cuts)
    except sdram.SdramError as error:
        raise CheckError(str(error))
    passed += more_passed
    failed += more_failed
    for ok, line in cut_aim_lines(case, beams, cuts, frames):
        print(line, file=out)
        passed += ok
        failed += not ok
    checked_packets += len(readout) + len(replayed)
    if management is not None:
        more_passed, more_failed = management_lines(management, case, frames, slots, intervals, out)
        passed += more_passed
        failed += more_failed

    if resets:
        print("reset window: %d pings not checked" % in_window, file=out)
    print("records: %d packets of type 0 and %d of type 1 exact against the model"
          % (checked_types[packets.TYPE_MAGNITUDE], checked_types[packets.TYPE_PHASE]), file=out)
    if checked_types[packets.TYPE_MAGNITUDE] and not checked_types[packets.TYPE_PHASE]:
        problems.append("no packet of type 1 checked")
    print_latency(worst, out)
    for problem in problems:
        print("stream: FAIL %s" % problem, file=out)
    failed += len(problems)
    if checked_packets == 0:
        print("stream: FAIL no packet was checked", file=out)
        failed += 1
    return passed, failed


# ---------------------------------------------------------------- packet counts
def fcs_end(logged):
    """When the last FCS byte of a frame left the pins, from its logged end."""
    return logged - PHY_LOG_AFTER_FCS_PS


def either_frames(reset, parsed):
    """Whole frames that end so close to a clk_eth_tx reset that they may
    count as sent or dropped."""
    return [f for f in parsed if reset.start - EITHER_PS <= fcs_end(f["time"])
            <= reset.start + RESET_GUARD_PS]


def packet_count_lines(traffic, parsed, resets, unchecked):
    """PACKETS_SENT and PACKETS_DROPPED of every register reply against the
    beam and ping status frames seen and the packets lost to resets.

    Both count from the last clk_proc reset. A frame counts as sent once its
    last FCS byte has left, so frames that end in the window of a request
    may or may not be counted, and a frame in the either-way window of a
    clk_eth_tx reset may be counted as dropped instead. Every packet counts
    once, so where both are read, their sum is the frames seen and lost.
    Returns the lines and the clk_eth_tx resets that a judged read follows.
    """
    lines = []
    judged = set()
    if traffic is None:
        return lines, judged
    ends = np.array(sorted(fcs_end(f["time"]) for f in parsed), dtype=np.int64)
    proc = [r for r in resets if r.domain == "proc"]
    eth = [r for r in resets if r.domain == "eth"]
    names = {registers.ADDRESSES[name]: name for name in COUNTED}
    for answer in traffic.executed:
        if answer.received is None:
            continue
        reply = host.udp_payload(answer.received[2][:-4])
        read = {}
        for position, (operation, address, _) in enumerate(answer.request["ops"]):
            offset = host.REQUEST_HEADER + 8 * position
            if operation == registers.READ and address in names and len(reply) >= offset + 8:
                read[names[address]] = struct.unpack(">I", reply[offset + 4:offset + 8])[0]
        if not read:
            continue
        label = answer.item.label
        low, high = answer.window
        if any(low < r.start <= high or r.start <= low <= r.end for r in proc):
            lines.append((None, "counts: %s not checked (read across a clk_proc reset)" % label))
            continue
        epoch = max([r.end for r in proc if r.end < low] + [0])
        within = [r for r in eth if epoch < r.start <= high]
        open_windows = [r for r in within if r in unchecked]
        if open_windows:
            lines.append((None, "counts: %s not checked (unchecked ping in the window of the %s)"
                          % (label, open_windows[0].label)))
            continue
        either = sum(len(r.either) for r in within)
        sent_low = int(np.count_nonzero((ends > epoch) & (ends <= low - COUNT_LAG_PS)))
        sent_high = int(np.count_nonzero((ends > epoch) & (ends <= high)))
        lost_low = sum(r.lost for r in within if r.end < low)
        lost_high = sum(r.lost for r in within)
        bounds = {"PACKETS_SENT": (sent_low - either, sent_high),
                  "PACKETS_DROPPED": (lost_low, lost_high + either)}
        errors = ["%s %d, expected %s" % (name, value, span(*bounds[name]))
                  for name, value in sorted(read.items())
                  if not bounds[name][0] <= value <= bounds[name][1]]
        if len(read) == 2 and not errors:
            total = read["PACKETS_SENT"] + read["PACKETS_DROPPED"]
            if not sent_low + lost_low <= total <= sent_high + lost_high:
                errors.append("sent and dropped add up to %d, expected %s (every packet counts "
                              "once)" % (total, span(sent_low + lost_low, sent_high + lost_high)))
        text = ", ".join("%s %d" % item for item in sorted(read.items()))
        judged.update(r for r in within if r.end < low)
        if errors:
            lines.append((False, "counts: %s: FAIL %s" % (label, "; ".join(errors))))
            continue
        lines.append((True, "counts: %s: ok, %s, frames seen %s, lost %s" % (
            label, text, span(sent_low, sent_high), span(lost_low, lost_high))))
    return lines, judged


def span(low, high):
    return "%d" % low if low == high else "%d to %d" % (low, high)


def aim_lines(resets, received, judged):
    """Each clk_eth_tx reset aimed at an FCS end meets the frame as the case
    says (cut, counted either way, or sent), and a count read follows that
    is judged."""
    lines = []
    for reset in resets:
        event = reset.event
        if event is None or event.get("on") != "fcs_end":
            continue
        # A frame that the transmitter starts as the reset arrives is cut as
        # well, but the aim was at the frame before it
        whole = [(time, index) for index, (time, flags, _) in enumerate(received)
                 if not flags and time <= reset.start + RESET_GUARD_PS]
        cut_start = None
        if reset.cut is not None:
            time, _, frame = received[reset.cut]
            cut_start = time - host.wire_ps(frame)
        if cut_start is not None and cut_start < reset.start:
            outcome, text = "cut", "packet %d cut short" % reset.cut
        elif whole:
            before = reset.start - fcs_end(whole[-1][0])
            outcome = "either" if before <= EITHER_PS else "sent"
            text = "packet %d ends %.1f ns before it" % (whole[-1][1], before / 1e3)
        else:
            outcome, text = "none", "no frame before it"
        problems = []
        if outcome != event["outcome"]:
            problems.append("%s, which makes it %s, not %s" % (text, outcome, event["outcome"]))
        if reset not in judged:
            problems.append("no packet count read judged after it")
        if problems:
            lines.append((False, "aim: %s: FAIL %s" % (reset.label, "; ".join(problems))))
        else:
            lines.append((True, "aim: %s: ok, %s, %s" % (reset.label, text, outcome)))
    return lines


def cut_readout(frame, port):
    """A frame cut by a reset was a readout packet, which the beam queue never held."""
    return (len(frame) >= 36 and frame[12:14] == b"\x08\x00" and frame[23] == 17
            and struct.unpack(">H", frame[34:36])[0] == port)


def cut_answer(frame):
    """A frame cut by a reset was an ARP or echo answer, which the beam queue never held."""
    return len(frame) >= 24 and (frame[12:14] == b"\x08\x06" or
                                 (frame[12:14] == b"\x08\x00" and frame[23] == 1))


# ---------------------------------------------------------------- PHY management
def proc_intervals(intervals):
    return [(i.start, float("inf") if i.end is None else i.end) for i in intervals
            if i.domain == "proc" and i.start > 0]


def pll_windows(case, frames, slots):
    """Windows of the clk_proc and of the Ethernet PLL unlocks of the case."""
    unlocks, ethernet = [], []
    for event in case["events"]:
        if event["kind"] != "pll_unlock" or event["domain"] == "link":
            continue
        start = slot_start(frames, slots, int(event["frame"]), case)
        # An unlock that waits for an acknowledge or a frame end comes up to
        # ten frames after its slot
        wait = 10 * FRAME_PS if "on" in event else 0
        window = (start - FRAME_PS, start + 3 * FRAME_PS + wait + int(round(float(event["us"]) * 1e6)))
        (unlocks if event["domain"] == "proc" else ethernet).append(window)
    return unlocks, ethernet


def management_tracker(case, directory, intervals, frames, slots):
    """The MDIO frame log of the run, required once the case names it."""
    if "mdio" not in case and not os.path.isfile(os.path.join(directory, "mdio.txt")):
        return None
    try:
        return mdio.Tracker(mdio.load(directory), case, proc_intervals(intervals),
                            pll_windows(case, frames, slots)[0])
    except mdio.MdioError as error:
        raise CheckError(str(error))


def management_lines(tracker, case, frames, slots, intervals, out):
    """Frame log checks; returns (passed, failed)."""
    unlocks, ethernet = pll_windows(case, frames, slots)
    end_time = tracker.log.end
    passed = failed = 0
    for ok, line in mdio.check_frames(tracker, case, proc_intervals(intervals), unlocks, ethernet,
                                      end_time) + [(False, "mdio: FAIL %s" % p) for p in tracker.problems]:
        print(line, file=out)
        if ok is not None:
            passed += ok
            failed += not ok
    return passed, failed


# ---------------------------------------------------------------- host traffic
def host_traffic(case, directory, frames, slots):
    """Host items sent and host.bin, checked against each other, and the items not sent."""
    if not case.get("host"):
        return [], [], []
    try:
        items = host.build(case)
    except host.HostError as error:
        raise CheckError(str(error))
    log = load_packets(os.path.join(directory, "host.bin"))
    if len(log) > len(items):
        raise CheckError("host.bin holds %d frames, the case sends %d" % (len(log), len(items)))
    unsent = items[len(log):]
    items = items[:len(log)]
    previous = 0
    for item, (time, flags, frame) in zip(items, log):
        if frame != item.frame or flags != (1 if item.fcs_bad else 0):
            raise CheckError("host.bin: %s differs from the frame planned" % item.label)
        earliest = slot_start(frames, slots, item.at_frame, case) + host.wire_ps(frame)
        if time <= previous or time < earliest - RESET_GUARD_PS:
            raise CheckError("host.bin: %s ends at %.3f us, before frame %d or its predecessor"
                             % (item.label, time / 1e6, item.at_frame))
        previous = time
    return items, log, unsent


def frame_time(frames, index):
    """End time of sent frame index, counted on past the last frame sent."""
    times = frames["time"]
    if index < len(times):
        return int(times[index])
    return int(times[-1]) + (index - len(times) + 1) * FRAME_PS


def swap_window(ping, frames):
    """When output 0 of a ping reaches the beam core, which swaps a committed bank."""
    decided = frame_time(frames, ping.start + 1)
    return decided - DECISION_EARLY_PS, decided + SWAP_LATE_PS


def apply_range_limit(ping, frames, timeline):
    """Outputs sent from RANGE_SAMPLES in force when each output is formed."""
    if not timeline.changes["RANGE_SAMPLES"] or ping.kind != "marker" or ping.end is None:
        return
    if ping.state == "ambiguous":
        return
    natural = (ping.end + 1 - ping.start) // 2
    outputs = None
    for c in range(natural):
        decided = frame_time(frames, ping.start + 2 * c + 1)
        values = timeline.values("RANGE_SAMPLES", decided - DECISION_EARLY_PS, decided + DECISION_LATE_PS)
        sent = {c < value for value in values}
        if len(sent) > 1:
            ping.state = "ambiguous"
            ping.reason = "RANGE_SAMPLES changes when output %d is formed" % c
            return
        if outputs is None and not sent.pop():
            outputs = c
        elif outputs is not None and c < max(values):
            ping.state = "ambiguous"
            ping.reason = "RANGE_SAMPLES raised again within the ping, which is not modelled"
            return
    ping.outputs = natural if outputs is None else outputs
    ping.limited = ping.outputs < natural


def expected_frames(payload, fields, settings):
    """Frames a packet may be, with the network settings in force when it started."""
    if settings is None:
        return [packets.ethernet_frame(payload, fields["identification"])]
    start = fields["time"] - host.wire_ps(fields["frame"])
    return [packets.ethernet_frame(payload, fields["identification"], dict(packets.RESET_REGISTERS, **values))
            for values in settings.settings(start)]


def loss_window(resets, times, first, last):
    """The reset that may have lost a packet formed from frames first..last.

    A packet formed more than 1 ms before a reset has left before it, and one
    whose first frame arrives after the reset has ended opens after it.
    """
    for reset in resets:
        if (int(times[last]) + LATENCY_LIMIT_PS >= reset.start
                and int(times[first]) <= reset.end + RESET_GUARD_PS):
            return reset
    return None


def ping_meets_reset(ping, reset, frames):
    times = frames["time"].astype(np.int64)
    last = min(len(times) - 1, ping.end if ping.end is not None else ping.start + 6)
    return loss_window([reset], times, min(ping.start, last), last) is not None


class PingResult:
    def __init__(self):
        self.errors = []
        self.checked = 0
        self.windows = []
        self.lost = 0
        self.required = 0
        self.reach = 0
        self.latency = (0, "", 0)
        self.types = dict.fromkeys(packets.BEAM_TYPES, 0)
        self.note = ""


class Expected:
    def __init__(self, first, count, required, reset, kind=packets.TYPE_MAGNITUDE):
        self.first, self.count = first, count
        self.required = required
        self.reset = reset
        self.kind = kind


def check_ping(ping, status, beam, frames, beams, per_sample, memory, resets=(), loose=frozenset(),
               settings=None):
    result = PingResult()
    errors = result.errors
    times = frames["time"].astype(np.int64)

    def touch(reset):
        if reset is not None and reset not in result.windows:
            result.windows.append(reset)
        return reset

    def lose(reset):
        reset.lost += 1
        result.lost += 1

    if ping.kind == "missing":
        last = min(len(times) - 1, ping.start + 6)
        reset = touch(loss_window(resets, times, ping.start, last))
        if len(status) > 1 or (not status and reset is None):
            errors.append("%d status packets for a missing marker" % len(status))
        elif not status:
            lose(reset)
        if beam:
            errors.append("%d beam packets for a missing marker" % len(beam))
        for fields in status:
            errors += check_status(fields, ping, beams, loose, settings)
            result.checked += 1
        return result

    # Sample count reached before the flag, or the early end of a ping cut by
    # a missing marker. A status packet lost to a reset leaves the flag
    # somewhere in its window, so the packets beyond its start are optional.
    limit = ping.outputs
    optional_from = min(limit, getattr(ping, "stop_window", (limit,))[0])
    if ping.state == "flagged":
        low, high = ping.flag_window
        if status:
            first = status[0]["first"]
            if not low <= first <= high:
                errors.append("status range %d outside %d..%d" % (first, low, high))
            limit = optional_from = first
            touch(loss_window(resets, times, ping.start + 2 * min(first, ping.outputs - 1),
                              ping.start + 2 * min(first, ping.outputs - 1)))
        elif ping.end_window is not None and beam:
            limit = optional_from = beam[-1]["first"] + beam[-1]["count"]
            low, high = ping.end_window
            if not low <= limit <= high + 1:
                errors.append("unflagged end at range %d outside %d..%d" % (limit, low, high))
        else:
            top = min(high, ping.outputs - 1)
            reset = touch(loss_window(resets, times, ping.start + 2 * min(low, top), ping.start + 2 * top))
            pending = ping.open and (high >= ping.outputs or ping.start + 2 * high > ping.finish_limit)
            if reset is None and not pending:
                errors.append("no status packet for a flagged ping")
                limit = optional_from = 0
            else:
                if reset is not None:
                    lose(reset)
                limit, optional_from = min(high, ping.outputs), low
    elif status:
        errors.append("status packet for a clean ping")
    if len(status) > 1:
        errors.append("%d status packets" % len(status))
    if status and beam and beam[-1]["index"] > status[0]["index"]:
        errors.append("beam packet after the status packet")

    # expected packets, each required unless a reset or the end of the run
    # may have kept it
    groups = packets.group_samples(np.arange(ping.outputs), per_sample)
    if ping.state == "flagged" and ping.end_window is not None and not status:
        groups = [g for g in groups if g[0] < limit]
        if groups:
            groups[-1] = (groups[-1][0], limit - groups[-1][0])
    elif ping.state == "flagged":
        groups = [g for g in groups if g[0] + g[1] <= limit]
    # only full packets close before the ping ends, or a short one at the range limit
    closed = ping.limited and ping.start + 2 * ping.outputs + 1 <= ping.finish_limit
    if ping.interrupted is not None or not ping.ended:
        groups = [g for g in groups if g[1] == per_sample or (closed and g[0] + g[1] == ping.outputs)]
    plan = []
    for first, count in groups:
        last = ping.start + 2 * (first + count - 1)
        reset = touch(loss_window(resets, times, ping.start + 2 * first, last))
        required = reset is None and first + count <= optional_from
        if ping.open:
            required = required and (count == per_sample or closed) and last <= ping.finish_limit
        for kind in packets.BEAM_TYPES:
            plan.append(Expected(first, count, required, reset, kind))
    result.required = sum(1 for e in plan if e.required)

    # Received packets against the plan, by record type and range index. The
    # type 1 packet of a group follows its type 0 packet and comes before the
    # type 0 packet of the next group.
    by_key = {(e.kind, e.first): position for position, e in enumerate(plan)}
    matched = []
    previous = -1
    for fields in beam:
        key = (fields["type"], fields["first"])
        if key not in by_key:
            errors.append("packet of type %d at range %d not expected" % key)
            continue
        if by_key[key] <= previous:
            errors.append("packet of type %d at range %d out of order" % key)
            continue
        previous = by_key[key]
        matched.append((fields, plan[previous]))
    received = {(e.kind, e.first) for _, e in matched}
    absent = [position for position, e in enumerate(plan) if (e.kind, e.first) not in received]
    for position in absent:
        expected = plan[position]
        if expected.required:
            errors.append("packet of type %d at range %d missing" % (expected.kind, expected.first))
        elif expected.reset is not None and expected.first + expected.count <= optional_from:
            lose(expected.reset)

    # A clk_eth_tx reset loses one run of packets of each type, a clk_proc
    # reset the tail of the ping it interrupts. Each type has its own open
    # packet, so the type 1 run can start and end a group later than the
    # type 0 run.
    for reset in result.windows:
        run = [p for p in absent if plan[p].reset is reset and plan[p].first + plan[p].count <= optional_from]
        for kind in packets.BEAM_TYPES:
            order = [p for p, e in enumerate(plan) if e.kind == kind]
            ranks = [order.index(p) for p in run if plan[p].kind == kind]
            if ranks and ranks[-1] - ranks[0] + 1 != len(ranks):
                errors.append("packets of type %d lost around the %s are not one run" % (kind, reset.label))
        if run and reset.domain == "proc" and any(e.first > plan[run[0]].first for _, e in matched):
            errors.append("packet sent after one lost to the %s" % reset.label)

    needed = max([e.first + e.count for _, e in matched] + [0])
    choices, trim_problem = trim_choices(frames, ping, needed, beams, ping.memory or memory,
                                         ping.bank, settings)
    if trim_problem:
        errors.append(trim_problem)
        matched = []
    records = None if choices is not None else \
        model_records(frames, ping, needed, beams, ping.memory or memory, ping.bank)
    for fields, expected in matched:
        first, count = expected.first, stop_count(ping, fields, expected)
        flags = fields["flags"] & packets.FLAG_DROPPED if fields["index"] in loose else 0
        flags |= ping.bank * packets.FLAG_BANK
        frames_allowed = []
        for rows in record_candidates(records, choices, first, count):
            payload = packets.beam_payload(expected.kind, beams, ping.number, first, count, flags,
                                           fields["sequence"], rows[:, expected.kind])
            frames_allowed += expected_frames(payload, fields, settings)
        result.checked += 1
        result.types[expected.kind] += 1
        result.reach = max(result.reach, first + count - 1)
        if fields["frame"] not in frames_allowed:
            errors.append("packet of type %d at range %d differs from the model (%s)"
                          % (expected.kind, first, describe(fields, first, count)))
        delay = sample_latency(fields, ping, first, times)
        result.latency = max(result.latency, (delay, ping.label(), first))
        if delay > LATENCY_LIMIT_PS or delay <= 0:
            errors.append("packet of type %d at range %d leaves %.1f us after the newest frame of "
                          "its first sample" % (expected.kind, first, delay / 1e6))
    for fields in status:
        errors += check_status(fields, ping, beams, loose, settings)
        errors += status_latency_errors(fields, ping, times)
        result.checked += 1
    return result


# ---------------------------------------------------------------- full outage
def apply_outage_cut(pings):
    """The silent link flags a ping cut by a full outage from the output
    after the last one formed, before the outage starts the empty ping. A
    ping that is no longer sent has its open packet closed short instead."""
    for ping in pings:
        if ping.cut is None or ping.state not in ("clean", "flagged"):
            continue
        following = (ping.end + 1 - ping.start) // 2
        tail = following if ping.tail_low is None else min(ping.tail_low, following)
        if ping.outputs < following:
            if ping.state == "clean" and tail < ping.outputs:
                ping.state = "ambiguous"
                ping.reason = "loss before the outage within the range limit"
            elif ping.state == "clean":
                ping.ended = True
            continue
        if ping.state == "clean":
            ping.flag_window = (tail, following)
            ping.reason = "link silent before the empty ping of sync %d" % ping.cut.slot
        else:
            ping.flag_window = (min(ping.flag_window[0], tail), min(ping.flag_window[1], following))
        ping.state = "flagged"
        ping.end_window = None


def check_outage_ping(ping, status, beam, cut, beams, loose=frozenset(), settings=None):
    """One status packet at range 0 with flag bits 0 and 3 clear, queued
    when the empty ping starts and sent after that of the ping it cut."""
    result = PingResult()
    errors = result.errors
    outage = ping.outage
    if beam:
        errors.append("%d beam packets for an empty ping" % len(beam))
    if len(status) != 1:
        errors.append("%d status packets for an empty ping started by time" % len(status))
    for fields in status:
        flags = packets.FLAG_FLAGGED
        if fields["index"] in loose:
            flags |= fields["flags"] & packets.FLAG_DROPPED
        payload = packets.beam_payload(packets.TYPE_STATUS, beams, ping.number, 0, 0, flags,
                                       fields["sequence"])
        if fields["frame"] not in expected_frames(payload, fields, settings):
            errors.append("status packet differs from the model (%s)" % describe(fields, 0, 0))
        start = fields["time"] - host.wire_ps(fields["frame"])
        if start < outage.low:
            errors.append("status packet starts %.1f us before the empty ping"
                          % ((outage.low - start) / 1e6))
        if fields["time"] > outage.high + LATENCY_LIMIT_PS:
            errors.append("status packet leaves %.1f us after the empty ping starts"
                          % ((fields["time"] - outage.high) / 1e6))
        result.note = "status %.1f us after the wait ended" % ((fields["time"] - outage.low) / 1e6)
        if cut and cut[0]["index"] > fields["index"]:
            errors.append("status packet ahead of that of ping %d, which the silent link flags first"
                          % cut[0]["ping"])
        result.checked += 1
    return result


# ---------------------------------------------------------------- trims and CONTROL
def apply_end_silence(pings, frames, case):
    """The link falls silent after the last frame sent, and once the drain
    time passes 32 frame times the ping in progress is flagged from its next
    output. A ping that is no longer sent (range limit or imaging disabled)
    has its open packet closed short instead."""
    times = frames["time"].astype(np.int64)
    gap = int(case["drain_us"]) * 1_000_000
    if gap < SILENCE_PS - SILENCE_MARGIN_PS:
        return
    last = [p for p in pings if p.kind == "marker" and not p.ended and p.interrupted is None
            and p.cut is None]
    if not last or last[-1].state not in ("clean", "open"):
        return
    ping = last[-1]
    if gap <= SILENCE_PS + SILENCE_MARGIN_PS:
        ping.state = "ambiguous"
        ping.reason = "the drain ends near the silence time-out"
        return
    if ping.state == "open" or ping.start + 2 * ping.outputs > len(times):
        return
    if ping.limited:
        ping.ended = True
        ping.open = False
        return
    ping.state = "flagged"
    ping.flag_window = (ping.outputs, ping.outputs)
    ping.reason = END_SILENCE
    ping.open = False


def host_settings(items, log, answers, beams, memory, end_time, resets=(), status_fixed=False):
    """Register values in time from a first pass over the host frames.

    The pings are planned from it before their bank swaps are known. A CONTROL
    or trim write has the same outcome whichever bank is active, so the swaps
    can be left out of this pass.
    """
    if not items:
        return None
    traffic, _, _ = exchange.check(items, log, answers, [], beams, memory, end_time, None, resets,
                                   status_fixed)
    return traffic.timeline


def sync_trigger(frames, slots, slot, case, control):
    """Whether an external sync pulse at a frame slot triggers: 'trigger',
    'none' while imaging is disabled or the internal period is selected, or
    'uncertain' while CONTROL changes."""
    if control is None or not control.changes["CONTROL"]:
        return "trigger"
    start = slot_start(frames, slots, slot, case)
    values = control.values("CONTROL", start - 1_000_000, start + 2_000_000)
    fires = {value & 3 == registers.IMAGING_ENABLE for value in values}
    if len(fires) > 1:
        return "uncertain"
    return "trigger" if fires.pop() else "none"


def apply_imaging_limit(ping, frames, timeline):
    """Outputs sent while imaging is enabled (CONTROL bit 0), judged at each
    output. Imaging that stops in a ping closes its packet short, like the
    range limit."""
    if (timeline is None or not timeline.changes["CONTROL"] or ping.kind != "marker"
            or ping.end is None or ping.state == "ambiguous"):
        return
    outputs = None
    first_open = None
    for c in range(ping.outputs):
        decided = frame_time(frames, ping.start + 2 * c + 1)
        values = timeline.values("CONTROL", decided - DECISION_EARLY_PS, decided + DECISION_LATE_PS)
        enabled = {bool(value & registers.IMAGING_ENABLE) for value in values}
        if outputs is not None:
            if True in enabled:
                ping.state = "ambiguous"
                ping.reason = "imaging enabled again within the ping, which is not modelled"
                return
            continue
        if len(enabled) > 1:
            first_open = c if first_open is None else first_open
        elif not enabled.pop():
            outputs = c
        elif first_open is not None:
            ping.state = "ambiguous"
            ping.reason = "imaging enabled again within the ping, which is not modelled"
            return
    if first_open is not None and outputs is None:
        outputs = ping.outputs
    if outputs is not None:
        ping.outputs = outputs
        ping.limited = True
        ping.stop_window = (outputs if first_open is None else first_open, outputs)


def stop_count(ping, fields, expected):
    """Sample count of the packet that imaging stopped, which closes short at
    any output of the window in which CONTROL changed."""
    window = getattr(ping, "stop_window", None)
    if (window is not None and fields["count"] < expected.count
            and window[0] <= expected.first + fields["count"] <= window[1]):
        return fields["count"]
    return expected.count


def internal_trigger_lines(pings, frames, timeline, sources):
    """Markers of the internal period lie exactly PING_PERIOD frames apart.

    Only pairs of markers with CONTROL bits 0 and 1 set and one PING_PERIOD
    in force from the frame before the first to the second, and no loss
    event between them, are judged. Returns (passed, text) lines.
    """
    if timeline is None or not timeline.changes["CONTROL"]:
        return []
    times = frames["time"].astype(np.int64)
    markers = [p for p in pings if p.kind == "marker"]
    judged = []
    for first, second in zip(markers, markers[1:]):
        if first.epoch != second.epoch:
            continue
        low = int(times[max(0, first.start - 2)])
        high = int(times[second.start])
        control = timeline.values("CONTROL", low, high)
        period = timeline.values("PING_PERIOD", low, high)
        if len(control) != 1 or control[0] & 3 != 3 or len(period) != 1:
            continue
        if any(s.low <= second.start + 1 and max(s.high, s.lost_high) >= first.start - 1
               for s in sources):
            continue
        judged.append((first, second, period[0]))
    lines = []
    for first, second, period in judged:
        spacing = second.start - first.start
        if spacing == period:
            lines.append((True, "internal trigger: %s to %s, %d frames as PING_PERIOD"
                          % (first.label(), second.label(), spacing)))
        else:
            lines.append((False, "internal trigger: FAIL %s to %s, %d frames, PING_PERIOD %d"
                          % (first.label(), second.label(), spacing, period)))
    return lines


def trim_choices(frames, ping, outputs, beams, memory, bank, timeline):
    """Records of the first outputs of a ping under the trims in force.

    Returns (choices, problem), with choices None when no trim was written,
    and otherwise a list per output of the record rows that the trim writes
    around it allow (a write during a period takes effect in that period or
    the next, separately for each part).
    """
    if timeline is None or not timeline.trims or outputs == 0:
        return None, None
    per_output = []
    for c in range(outputs):
        decided = frame_time(frames, ping.start + 2 * c + 1)
        candidates = timeline.trims_between(decided - DECISION_EARLY_PS, decided + DECISION_LATE_PS)
        if candidates is None:
            return None, "more trim writes than modelled around output %d" % c
        per_output.append(candidates)
    samples = frames["samples"].astype(np.int64)
    counters = frames["counter"].astype(np.int64)
    choices = [None] * outputs
    c = 0
    while c < outputs:
        candidates = per_output[c]
        if len(candidates) == 1:
            end = c + 1
            while (end < outputs and end - c < OUTPUT_BLOCK and len(per_output[end]) == 1
                   and np.array_equal(per_output[end][0], candidates[0])):
                end += 1
            ranges = np.arange(c, end, dtype=np.int64)
            rows = datapath.beam_outputs(samples, counters, ping.start + 2 * ranges, ranges, beams,
                                         memory, bank, candidates[0])
            for position, row in zip(range(c, end), rows.transpose(1, 0, 2)):
                choices[position] = [row]
            c = end
            continue
        choices[c] = [datapath.beam_outputs(samples, counters, np.array([ping.start + 2 * c]),
                                            np.array([c]), beams, memory, bank, words)[:, 0]
                      for words in candidates]
        c += 1
    return choices, None


def record_candidates(records, choices, first, count):
    """Record arrays [count, type, beams] that a packet from output `first` may hold."""
    if choices is None:
        return [records[first:first + count]]
    return [np.array(rows) for rows in itertools.product(*choices[first:first + count])]


# ---------------------------------------------------------------- latency
def sample_latency(fields, ping, first, times):
    """Time in ps from the end of the newest frame of a packet's first sample
    to the end of the packet on the wire, the longest of its samples."""
    return int(fields["time"]) - int(times[ping.start + 2 * first])


def status_latency_errors(fields, ping, times):
    """The status packet of a flagged ping replaces the open packet, so it
    must leave within 1 ms of the newest frame of the last output before the
    flag. The frames are taken by their send times, so a link outage between
    that frame and the next one counts in full."""
    reference = min(ping.start + 2 * max(fields["first"] - 1, 0), len(times) - 1)
    delay = int(fields["time"]) - int(times[reference])
    if delay > LATENCY_LIMIT_PS:
        return ["status packet leaves %.1f us after the newest frame of output %d"
                % (delay / 1e6, max(fields["first"] - 1, 0))]
    return []


def print_latency(worst, out):
    if worst[1]:
        print("latency: worst beam sample %.1f us (%s, range %d), limit %.0f us"
              % (worst[0] / 1e6, worst[1], worst[2], LATENCY_LIMIT_PS / 1e6), file=out)
    else:
        print("latency: no beam packet checked", file=out)


def check_status(fields, ping, beams, loose=frozenset(), settings=None):
    flags = packets.FLAG_FLAGGED | ping.bank * packets.FLAG_BANK
    if fields["index"] in loose:
        flags |= fields["flags"] & packets.FLAG_DROPPED
    payload = packets.beam_payload(packets.TYPE_STATUS, beams, ping.number, fields["first"], 0,
                                   flags, fields["sequence"])
    if fields["frame"] not in expected_frames(payload, fields, settings):
        return ["status packet differs from the model"]
    return []


def describe(fields, first, count):
    header = fields["payload"][:16]
    parts = []
    if fields["first"] != first:
        parts.append("range %d" % fields["first"])
    if fields["count"] != count:
        parts.append("count %d" % fields["count"])
    if fields["flags"]:
        parts.append("flags 0x%x" % fields["flags"])
    if not parts:
        parts.append("header %s" % header.hex())
    return ", ".join(parts)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m parmacety.check")
    parser.add_argument("--beams", type=int, required=True, choices=(128, 256))
    parser.add_argument("--case", required=True)
    parser.add_argument("--dir", required=True)
    args = parser.parse_args(argv)
    try:
        case = case_file.load(args.case, args.beams)
        if args.beams not in case["variants"]:
            raise CheckError("case does not run with %d beams" % args.beams)
        passed, failed = check(case, args.beams, args.dir)
    except (OSError, ValueError, case_file.CaseError, CheckError) as error:
        print("check: FAIL %s" % error)
        print("0 passed, 1 failed")
        return 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
