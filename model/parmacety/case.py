# =============================================================================
# case.py : test case files
# =============================================================================

import json

from . import host

CLOCKS = ("osc24", "osc25", "link", "phy_rx")

# A front end that has lost its sample reference free-runs far from the
# nominal link rate, so the link clock may be set well beyond the drift budget.
PPM_LIMITS = {"osc24": 200, "osc25": 200, "link": 20000, "phy_rx": 200}

EVENT_FIELDS = {
    "crc_error": ("lane",),
    "sync_error": ("lane",),
    "counter_skip": (),
    "clock_stop": ("us",),
    "trigger_open": ("frames",),
    "pll_unlock": ("domain", "us"),
    "rxc_stop": ("us",),
}
DOMAINS = ("proc", "eth", "link")

# What an unlock of the Ethernet PLL can wait for, and for how many frames at
# most: a design state, or a time after the FCS end of the next frame on the
# pins, with the count that the frame must get
UNLOCK_WAITS = {"settings_acknowledged": 2, "fcs_end": 10}
FCS_OUTCOMES = ("cut", "either", "sent")
FCS_OFFSET_LIMIT_NS = 1000
RESET_DOMAINS = ("proc", "link", "eth_tx", "eth_rx", "sdram")

# Lane skew up to half a frame less one bit, and a data lag at the pins of
# less than one bit
SKEW_LIMIT = 575
BIT_PS = 6782


class CaseError(Exception):
    pass


def _require(condition, message):
    if not condition:
        raise CaseError(message)


def load(path):
    with open(path) as handle:
        case = json.load(handle)
    _require(isinstance(case, dict), "%s: not a JSON object" % path)
    known = {"description", "variants", "run_frames", "drain_us", "clocks_ppm",
             "lane_skew_bits", "lane_offset_ps", "sync_frames", "echo", "events", "allow_ambiguous",
             "host", "first_cycle"}
    unknown = set(case) - known
    _require(not unknown, "%s: unknown keys %s" % (path, sorted(unknown)))
    for key in ("description", "variants", "run_frames", "drain_us", "echo"):
        _require(key in case, "%s: missing key %s" % (path, key))

    _require(set(case["variants"]) <= {128, 256} and case["variants"], "variants must be 128 and/or 256")
    _require(int(case["run_frames"]) > 0, "run_frames must be positive")
    _require(int(case["drain_us"]) >= 0, "drain_us must not be negative")

    ppm = case.setdefault("clocks_ppm", {})
    _require(set(ppm) <= set(CLOCKS), "clocks_ppm keys must be %s" % (CLOCKS,))
    for name in CLOCKS:
        ppm[name] = float(ppm.get(name, 0.0))
        _require(abs(ppm[name]) <= PPM_LIMITS[name],
                 "clock %s drift above %d ppm" % (name, PPM_LIMITS[name]))

    skew = case.setdefault("lane_skew_bits", [0] * 5)
    _require(len(skew) == 5 and all(0 <= int(s) <= SKEW_LIMIT for s in skew),
             "lane_skew_bits: five values 0..%d" % SKEW_LIMIT)
    offset = case.setdefault("lane_offset_ps", [0] * 5)
    _require(len(offset) == 5 and all(0 <= int(o) < BIT_PS for o in offset),
             "lane_offset_ps: five values 0..%d" % (BIT_PS - 1))

    syncs = case.setdefault("sync_frames", [])
    _require(all(int(a) < int(b) for a, b in zip(syncs, syncs[1:])), "sync_frames must rise")

    echo = case["echo"]
    for key in ("frames", "seed", "noise_rms", "targets"):
        _require(key in echo, "echo: missing key %s" % key)
    _require(int(echo["frames"]) >= 0, "echo frames must not be negative")
    for target in echo["targets"]:
        for key in ("range_m", "angle_deg", "amplitude"):
            _require(key in target, "echo target: missing key %s" % key)

    events = case.setdefault("events", [])
    for event in events:
        kind = event.get("kind")
        _require(kind in EVENT_FIELDS, "unknown event kind %r" % kind)
        _require("frame" in event, "event without frame")
        for field in EVENT_FIELDS[kind]:
            _require(field in event, "event %s: missing %s" % (kind, field))
        if "lane" in event:
            _require(0 <= int(event["lane"]) <= 4, "event lane must be 0..4")
        if kind == "pll_unlock":
            _require(event["domain"] in DOMAINS, "pll_unlock domain must be one of %s" % (DOMAINS,))
            _require(float(event["us"]) > 0, "pll_unlock must last a positive time")
            _require(event.get("on", "settings_acknowledged") in UNLOCK_WAITS
                     and ("on" not in event or event["domain"] == "eth"),
                     "pll_unlock can wait only for %s, on the eth domain" % " or ".join(UNLOCK_WAITS))
            if event.get("on") == "fcs_end":
                _require(isinstance(event.get("offset_ns"), (int, float))
                         and abs(event["offset_ns"]) <= FCS_OFFSET_LIMIT_NS,
                         "an unlock on fcs_end needs offset_ns within %d ns" % FCS_OFFSET_LIMIT_NS)
                _require(event.get("outcome") in FCS_OUTCOMES,
                         "an unlock on fcs_end needs outcome %s" % " or ".join(FCS_OUTCOMES))
        if kind == "rxc_stop":
            _require(float(event["us"]) > 0, "rxc_stop must last a positive time")
    case["allow_ambiguous"] = bool(case.get("allow_ambiguous", False))

    # crossing ports offered a transfer in the first cycle after a release
    for demand in case.setdefault("first_cycle", []):
        _require(isinstance(demand, dict) and set(demand) <= {"domain", "ports", "release"},
                 "first_cycle entries hold domain, ports and release")
        _require(demand.get("domain") in RESET_DOMAINS,
                 "first_cycle domain must be one of %s" % (RESET_DOMAINS,))
        _require(isinstance(demand.get("ports"), list) and demand["ports"],
                 "first_cycle entries name their ports")
        _require(int(demand.setdefault("release", 0)) >= 0, "first_cycle release must not be negative")

    entries = case.setdefault("host", [])
    _require(isinstance(entries, list) and all(isinstance(e, dict) for e in entries),
             "host must be a list of objects")
    try:
        items = host.build(case)
    except (host.HostError, KeyError, TypeError) as error:
        raise CaseError("%s: %s" % (path, error))
    for item in items:
        _require(0 <= item.at_frame < int(case["run_frames"]), "%s: at_frame outside the run" % item.label)
        _require(len(item.frame) <= host.MAXIMUM_FRAME, "%s: frame above %d bytes"
                 % (item.label, host.MAXIMUM_FRAME))
    return case
