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
    "lane_stuck": ("lane", "level", "frames"),
    "lane_noise": ("lane", "frames"),
    "lane_offset": ("lane", "ps"),
}
LANE_FAULTS = ("lane_stuck", "lane_noise")
DOMAINS = ("proc", "eth", "link")

# What an unlock of the Ethernet PLL can wait for, and for how many frames at
# most: a design state, or a time after the FCS end of the next frame on the
# pins, with the count that the frame must get
UNLOCK_WAITS = {"settings_acknowledged": 2, "fcs_end": 10}
FCS_OUTCOMES = ("cut", "either", "sent")
FCS_OFFSET_LIMIT_NS = 1000
RESET_DOMAINS = ("proc", "link", "eth_tx", "eth_rx", "sdram")

# A frame that a reset cuts under conditioning: its source, the output whose
# newest frame it must be, and the first zero word allowed
CUT_SOURCES = ("link", "replay")
FRAME_LAST_WORD = 128

# Lane skew up to half a frame less one bit, and a data lag at the pins of
# less than one bit
SKEW_LIMIT = 575
BIT_PS = 6782


# Front-end lane frame: last content bit of each lane
FRAME_BITS = 1152
LAST_BIT = (879, 879, 879, 879, 815)


class CaseError(Exception):
    pass


def lane_fault_slots(case):
    """Frame slots whose content bits a lane fault meets on its own lane,
    with the fault counted in bit times on the wire and the lane skew added
    to the frame."""
    result = set()
    for event in case["events"]:
        if event["kind"] not in LANE_FAULTS:
            continue
        lane = int(event["lane"])
        skew = int(case["lane_skew_bits"][lane])
        first = int(event["frame"]) * FRAME_BITS
        end = first + int(event["frames"]) * FRAME_BITS
        for slot in range(int(event["frame"]) - 1, int(event["frame"]) + int(event["frames"])):
            start = slot * FRAME_BITS + skew
            if first <= start + LAST_BIT[lane] and start < end:
                result.add(slot)
    return result


def _require(condition, message):
    if not condition:
        raise CaseError(message)


def load(path, beams=None):
    """A case file, with the host entry fields of one variant when beams is given."""
    with open(path) as handle:
        case = json.load(handle)
    _require(isinstance(case, dict), "%s: not a JSON object" % path)
    known = {"description", "variants", "run_frames", "drain_us", "clocks_ppm",
             "lane_skew_bits", "lane_offset_ps", "sync_frames", "echo", "events", "allow_ambiguous",
             "host", "first_cycle", "mdio", "cut"}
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
        if kind == "lane_stuck":
            _require(int(event["level"]) in (0, 1), "lane_stuck level must be 0 or 1")
        if kind in LANE_FAULTS:
            _require(int(event["frames"]) > 0, "%s must last a positive number of frames" % kind)
        _require("in_scan" not in event or (kind in LANE_FAULTS and isinstance(event["in_scan"], bool)),
                 "in_scan is true or false, on a lane fault only")
        if kind == "lane_offset":
            _require(0 <= int(event["ps"]) < BIT_PS, "lane_offset ps must be 0..%d" % (BIT_PS - 1))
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

    if "mdio" in case:
        _check_mdio(case["mdio"], int(case["run_frames"]))
    if "cut" in case:
        _check_cut(case["cut"])

    entries = case.setdefault("host", [])
    _require(isinstance(entries, list) and all(isinstance(e, dict) for e in entries),
             "host must be a list of objects")

    # Fields that differ between the variants, such as the length of a
    # request that aims a reset behind beam packets of either size
    for entry in entries:
        variant = entry.pop("variant", None)
        if variant is None:
            continue
        _require(isinstance(variant, dict) and set(variant) <= {"128", "256"}
                 and all(isinstance(v, dict) and "variant" not in v for v in variant.values()),
                 "%s: variant maps 128 and 256 to host entry fields" % path)
        if beams is not None:
            entry.update(variant.get(str(beams), {}))
    try:
        items = host.build(case)
    except (host.HostError, KeyError, TypeError) as error:
        raise CaseError("%s: %s" % (path, error))
    for item in items:
        _require(0 <= item.at_frame < int(case["run_frames"]), "%s: at_frame outside the run" % item.label)
        _require(len(item.frame) <= host.MAXIMUM_FRAME, "%s: frame above %d bytes"
                 % (item.label, host.MAXIMUM_FRAME))
        _require(item.mdio_bit is None or 32 <= item.mdio_bit < 64,
                 "%s: mdio_bit must be 32 to 63" % item.label)
        _require(item.mdio_bit is None or (item.release is None and item.commit is None),
                 "%s: a frame aimed at an MDIO bit cannot wait for a reset" % item.label)
    return case


def _check_cut(entry):
    _require(isinstance(entry, dict) and set(entry) == {"source", "output", "words"},
             "cut holds source, output and words")
    _require(entry["source"] in CUT_SOURCES, "cut source must be one of %s" % (CUT_SOURCES,))
    _require(isinstance(entry["output"], int) and entry["output"] >= 0, "cut output must be a range index")
    words = entry["words"]
    _require(isinstance(words, list) and len(words) == 2 and all(isinstance(w, int) for w in words)
             and 1 <= words[0] <= words[1] <= FRAME_LAST_WORD,
             "cut words are the first and last word 1 to %d at which the zero words may start"
             % FRAME_LAST_WORD)


MDIO_KEYS = {"phy_address", "partner", "link", "read_delay_ns", "startup", "registers", "host_reads",
             "resets_in", "meets"}


def _check_mdio(entry, run_frames):
    """The PHY model settings and the expectations of the frame log."""
    _require(isinstance(entry, dict) and set(entry) <= MDIO_KEYS,
             "mdio holds only %s" % ", ".join(sorted(MDIO_KEYS)))
    _require(0 <= int(entry.get("phy_address", 1)) < 32, "mdio phy_address must be 0 to 31")
    partner = entry.get("partner", [1, 1])
    _require(isinstance(partner, list) and len(partner) == 2,
             "mdio partner is [1000BASE-T full duplex, half duplex]")
    _require(0 < float(entry.get("read_delay_ns", 300)) < 1000, "mdio read_delay_ns must be 0 to 1000")
    frames = [int(event["frame"]) for event in entry.get("link", [])]
    _require(all(a < b for a, b in zip(frames, frames[1:])) and all(0 <= f < run_frames for f in frames),
             "mdio link events must rise in frame within the run")
    _require(all(set(event) == {"frame", "up"} for event in entry.get("link", [])),
             "mdio link events hold frame and up")
    for key, width in (("startup", 3), ("registers", 3)):
        _require(all(isinstance(row, list) and len(row) == width for row in entry.get(key, [])),
                 "mdio %s rows are [PHY, register, value]" % key)
    _require(all(kind in ("startup", "host write", "host read", "poll") for kind in entry.get("resets_in", [])),
             "mdio resets_in names startup, host write, host read or poll frames")
    _require(all(kind in (None, "startup", "host write", "host read", "poll") for kind in entry.get("meets", [])),
             "mdio meets names startup, host write, host read, poll or null")
