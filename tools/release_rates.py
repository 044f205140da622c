#!/usr/bin/env python3
# =============================================================================
# release_rates.py : measured rates of the release runs
# =============================================================================
"""Rates of a release run against the requirements' figures."""

import argparse
import json
import os
import re
import sys
import textwrap

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from parmacety import check, host, packets  # noqa: E402

# -----------------------------------------------------------------------------
# Requirements' figures
# -----------------------------------------------------------------------------

ELEMENTS = 256
SAMPLE_BITS = 16
FRAME_RATE = 128e3
OUTPUT_RATE = 64e3
ARC = 128
LINK_BITS = ELEMENTS * SAMPLE_BITS
RECORD_WORDS = 130
RECORD_SAMPLE_BYTES = ELEMENTS * 2
SDRAM_PERIOD_US = 0.010
LATENCY_LIMIT_US = 1000.0

# Ethernet bytes around a frame that the capture does not log
PREAMBLE_BYTES = 8
GAP_BYTES = 12
UDP_HEADERS = 28

# Nominal clocks give the figures exactly, so the tolerance only covers the
# rounding of the testbench's frame times.
TOLERANCE = 10e-6


class RateError(Exception):
    pass


def requirement_text(beams):
    """Figures of the requirements, the 128-beam ones derived alike."""
    return {
        "link": (LINK_BITS * FRAME_RATE, "256 x 16 bit x 128 kHz (524 Mb/s)"),
        "samples": (beams * OUTPUT_RATE, "%d beams x 64 kS/s" % beams),
        "cmac": (beams * ARC * OUTPUT_RATE, "%d x 128 x 64 kS/s%s" % (
            beams, " (2.1 G)" if beams == 256 else ", derived")),
        "records": (beams * SAMPLE_BITS * OUTPUT_RATE, "%d x 16 bit x 64 kS/s%s" % (
            beams, " (262 Mb/s)" if beams == 256 else ", derived")),
        "sdram": (RECORD_SAMPLE_BYTES * FRAME_RATE, "256 x 2 byte x 128 kHz (65.5 MB/s)"),
    }


# -----------------------------------------------------------------------------
# Logs
# -----------------------------------------------------------------------------

# Lines of the testbench and model check logs
LINES = {
    "run":      r"^tb: beams (\d+), seed \d+, ([0-9.]+) us simulated in ([0-9.]+) s",
    "speed":    r"^tb: speed ([0-9.]+) frames/s, ([0-9.]+) ms of simulated time per second$",
    "result":   r"^tb: (PASS|FAIL), (\d+) errors$",
    "commands": r"^tb: sdram \d+ initializations, CAS latency \d, \d+ ACTIVE, (\d+) READ, (\d+) WRITE, ",
    "span":     r"^tb: sdram (READ|WRITE) from ([0-9.]+) to ([0-9.]+) us$",
    "ping":     r"^ping (\d+) marker (\d+): ok, clean, bank \d, (\d+) outputs, (\d+) packets$",
    "latency":  r"^latency: worst beam sample ([0-9.]+) us \((.+)\), limit ([0-9]+) us$",
    "summary":  r"^([0-9]+) passed, 0 failed$",
    "capture":  r"^sdram job \d+ capture: ok, (\d+) records, frames (\d+) to (\d+)$",
    "replay":   r"^sdram job \d+ replay: ok, (\d+) packets exact over (\d+) replayed pings",
}


def matches(kind, lines):
    pattern = re.compile(LINES[kind])
    return [match for match in map(pattern.match, lines) if match]


def read_lines(path):
    if not os.path.isfile(path):
        raise RateError("%s: missing" % path)
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle]


def testbench_run(lines, beams):
    """Simulated time, wall time and speed from the testbench log."""
    run = matches("run", lines)
    speed = matches("speed", lines)
    result = matches("result", lines)
    if len(run) != 1 or len(speed) != 1 or len(result) != 1:
        raise RateError("testbench log lacks its run, speed or result line")
    if int(run[0].group(1)) != beams:
        raise RateError("testbench ran %s beams, not %d" % (run[0].group(1), beams))
    if result[0].group(1) != "PASS":
        raise RateError("testbench reports %s errors" % result[0].group(2))
    return {"simulated_us": float(run[0].group(2)), "wall_s": float(run[0].group(3)),
            "frames_per_s": float(speed[0].group(1)), "ms_per_s": float(speed[0].group(2))}


def model_check(lines):
    """Passed checks, clean closed pings and the worst latency of the model check."""
    summary = matches("summary", lines)
    if not summary or int(summary[-1].group(1)) == 0:
        raise RateError("model check did not pass")
    latency = matches("latency", lines)
    if len(latency) != 1:
        raise RateError("model check gives no worst latency")
    pings = {int(match.group(2)): (int(match.group(1)), int(match.group(3)))
             for match in matches("ping", lines)}
    return {"passed": int(summary[-1].group(1)), "pings": pings,
            "latency_us": float(latency[0].group(1)), "latency_at": latency[0].group(2),
            "latency_limit_us": float(latency[0].group(3))}


def written_registers(case):
    """Last value written to each register address by the case's host."""
    values = {}
    for item in case.get("host", []):
        for op in item.get("ops", []):
            if op[0] == "write":
                values[int(op[1], 16)] = int(op[2], 0) if isinstance(op[2], str) else int(op[2])
    return values


# -----------------------------------------------------------------------------
# Rate run
# -----------------------------------------------------------------------------

def formed_outputs(markers, start, end):
    """Outputs that ping timing forms for frames start to end - 1 of a ping
    with marker frame start (specification, section 4.3)."""
    return sum(1 for frame in range(start, end)
               if (frame - start) % 2 == 0 and frame + 1 not in markers)


def live_rates(frames, received, pings, beams):
    """Rates over the clean pings of the run, from the first of them to the
    marker after the last."""
    if np.any(frames["errors"]):
        raise RateError("the front end marked %d frames with errors" % int((frames["errors"] != 0).sum()))
    marker_frames = [int(index) for index in np.flatnonzero(frames["marker"])]
    markers = set(marker_frames)
    clean = sorted(pings)
    if len(clean) < 2:
        raise RateError("fewer than two clean pings in the model check")
    numbers = [pings[marker][0] for marker in clean]
    if numbers != list(range(numbers[0], numbers[0] + len(numbers))) or len(numbers) >= 65536:
        raise RateError("the clean pings are not one unbroken run (pings %d to %d, %d of them)"
                        % (numbers[0], numbers[-1], len(numbers)))
    following = [marker for marker in marker_frames if marker > clean[-1]]
    if not following:
        raise RateError("no marker after the last clean ping")
    bounds = clean + [following[0]]
    if [marker for marker in marker_frames if bounds[0] <= marker <= bounds[-1]] != bounds:
        raise RateError("a ping inside the window is not clean")

    # every output period of every ping formed
    expected = {}
    for marker, end in zip(bounds, bounds[1:]):
        expected[pings[marker][0]] = formed_outputs(markers, marker, end)
        if pings[marker][1] != expected[pings[marker][0]]:
            raise RateError("ping %d: the model check gives %d outputs, the schedule %d"
                            % (pings[marker][0], pings[marker][1], expected[pings[marker][0]]))

    totals = {kind: {"records": 0, "payload": 0, "wire": 0, "packets": 0} for kind in packets.BEAM_TYPES}
    per_ping = {number: {kind: 0 for kind in packets.BEAM_TYPES} for number in expected}
    beam_port = packets.RESET_REGISTERS["BEAM_PORTS"] & 0xFFFF
    for index, (time, flags, frame) in enumerate(received):
        if host.classify(frame) != "udp" or host.udp_endpoints(frame)[2] != beam_port:
            continue
        fields, error = packets.parse_frame(frame)
        if error or flags:
            raise RateError("packet %d: %s" % (index, error or "testbench flags 0x%x" % flags))
        if fields["ping"] not in per_ping:
            continue
        if fields["type"] not in packets.BEAM_TYPES:
            raise RateError("packet %d: type %d in clean ping %d" % (index, fields["type"], fields["ping"]))
        if fields["flags"] & (packets.FLAG_FLAGGED | packets.FLAG_DROPPED):
            raise RateError("packet %d: flags 0x%x in clean ping %d" % (index, fields["flags"], fields["ping"]))
        total = totals[fields["type"]]
        total["records"] += fields["count"] * fields["records"]
        total["payload"] += fields["total_length"] - UDP_HEADERS
        total["wire"] += len(frame) + PREAMBLE_BYTES + GAP_BYTES
        total["packets"] += 1
        per_ping[fields["ping"]][fields["type"]] += fields["count"]
    for number, outputs in expected.items():
        for kind in packets.BEAM_TYPES:
            if per_ping[number][kind] != outputs:
                raise RateError("ping %d: %d outputs sent as type %d, %d formed"
                                % (number, per_ping[number][kind], kind, outputs))

    times = frames["time"].astype(np.int64)
    seconds = (int(times[bounds[-1]]) - int(times[bounds[0]])) * 1e-12
    outputs = sum(expected.values())
    result = {
        "first": numbers[0], "last": numbers[-1], "pings": len(numbers),
        "frame_first": bounds[0], "frame_end": bounds[-1], "seconds": seconds,
        "outputs": outputs, "outputs_per_ping": sorted(set(expected.values())),
        "link": (bounds[-1] - bounds[0]) * LINK_BITS / seconds,
        "samples": outputs * beams / seconds,
        "cmac": outputs * beams * ARC / seconds,
    }
    for kind in packets.BEAM_TYPES:
        for item in ("records", "payload", "wire"):
            scale = SAMPLE_BITS if item == "records" else 8
            result["%s%d" % (item, kind)] = totals[kind][item] * scale / seconds
        result["packets%d" % kind] = totals[kind]["packets"]
    return result


def verdict(measured, required):
    return "met" if measured >= required * (1.0 - TOLERANCE) else "BELOW"


def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    return "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
                     for row in rows)


def live_record(case, beams, run, checked, rates):
    required = requirement_text(beams)
    registers = written_registers(case)
    lines = [
        "Rate run, %d beams: %d frames, PING_PERIOD %s, RANGE_SAMPLES %s, internal trigger"
        % (beams, int(case["run_frames"]), registers.get(0x0004, "-"), registers.get(0x0005, "-")),
        "",
        textwrap.fill(case["description"], 100),
        "",
        "Testbench: %.1f us simulated in %.1f s (%.1f min), %.1f frames/s, %.3f ms of simulated time per second"
        % (run["simulated_us"], run["wall_s"], run["wall_s"] / 60.0, run["frames_per_s"], run["ms_per_s"]),
        "Model check: %d passed, 0 failed" % checked["passed"],
        "Window: pings %d to %d (%d clean pings), frames %d to %d, %.6f s, %d outputs (%s per ping)"
        % (rates["first"], rates["last"], rates["pings"], rates["frame_first"], rates["frame_end"] - 1,
           rates["seconds"], rates["outputs"], ", ".join(map(str, rates["outputs_per_ping"]))),
        "",
    ]
    rows = [("Figure", "Measured", "Requirement", "Basis", "Result")]
    failed = []

    def add(name, value, unit, scale, key):
        target = required[key][0]
        result = verdict(value, target)
        if result != "met":
            failed.append(name)
        rows.append((name, "%.3f %s" % (value / scale, unit), "%.3f %s" % (target / scale, unit),
                     required[key][1], result))

    add("Link input, frames delivered", rates["link"], "Mb/s", 1e6, "link")
    add("Beam samples formed", rates["samples"], "M/s", 1e6, "samples")
    add("Complex multiply-accumulates", rates["cmac"], "G/s", 1e9, "cmac")
    for kind, name in ((0, "magnitude"), (1, "bearing phase")):
        add("Type %d records (%s)" % (kind, name), rates["records%d" % kind], "Mb/s", 1e6, "records")
    for kind in packets.BEAM_TYPES:
        rows.append(("Type %d UDP payload" % kind, "%.3f Mb/s" % (rates["payload%d" % kind] / 1e6),
                     "-", "%d packets, headers included" % rates["packets%d" % kind], "-"))
        rows.append(("Type %d on the wire" % kind, "%.3f Mb/s" % (rates["wire%d" % kind] / 1e6),
                     "-", "preamble, FCS and gap included", "-"))
    wire = rates["wire0"] + rates["wire1"]
    rows.append(("Both types on the wire", "%.3f Mb/s" % (wire / 1e6), "1000.000 Mb/s",
                 "gigabit Ethernet", "%.1f %%" % (wire / 1e7)))
    latency = "met" if checked["latency_us"] <= LATENCY_LIMIT_US else "ABOVE"
    if latency != "met":
        failed.append("latency")
    rows.append(("Worst beam sample latency", "%.1f us" % checked["latency_us"], "%.1f us" % LATENCY_LIMIT_US,
                 checked["latency_at"], latency))
    lines.append(table(rows))
    lines.append("")
    lines.append("Every frame of the window was delivered, because every output of a clean ping matched the model")
    lines.append("and its filter reads the 32 frames up to its own. Each beam sample takes 128 complex")
    lines.append("multiply-accumulates. The two half-aperture sums add none: the first is the accumulator after")
    lines.append("element 63 and the second its difference from the whole sum.")
    lines.append("rates: %s" % ("PASS" if not failed else "FAIL, " + ", ".join(failed)))
    return "\n".join(lines), not failed


# -----------------------------------------------------------------------------
# SDRAM run
# -----------------------------------------------------------------------------

def sdram_rates(tb_lines, check_lines):
    commands = matches("commands", tb_lines)
    spans = {match.group(1): (float(match.group(2)), float(match.group(3)))
             for match in matches("span", tb_lines)}
    capture = matches("capture", check_lines)
    replay = matches("replay", check_lines)
    if len(commands) != 1:
        raise RateError("testbench log lacks the SDRAM command counts")
    if set(spans) != {"READ", "WRITE"}:
        raise RateError("testbench log lacks the first and last %s"
                        % " and ".join(sorted({"READ", "WRITE"} - set(spans))))
    if len(capture) != 1 or len(replay) != 1:
        raise RateError("model check lacks one passed capture and one passed replay job")
    records = int(capture[0].group(1))
    reads, writes = int(commands[0].group(1)), int(commands[0].group(2))
    result = {"records": records, "frames": (int(capture[0].group(2)), int(capture[0].group(3))),
              "replayed_packets": int(replay[0].group(1)), "replayed_pings": int(replay[0].group(2))}
    for name, count in (("WRITE", writes), ("READ", reads)):
        if count != records * RECORD_WORDS:
            raise RateError("%d %s commands, not %d records of %d words"
                            % (count, name, records, RECORD_WORDS))
        first, last = spans[name]
        # the span runs from the first command to the last, so one more cycle
        # holds every word
        seconds = (last - first + SDRAM_PERIOD_US) * 1e-6
        result[name] = {"first_us": first, "last_us": last, "seconds": seconds,
                        "device": count * 4 / seconds, "samples": records * RECORD_SAMPLE_BYTES / seconds}
    return result


def sdram_record(run, rates):
    target, derivation = requirement_text(128)["sdram"]
    lines = [
        "Full SDRAM capture and replay: %d records of %d words, frames %d to %d"
        % (rates["records"], RECORD_WORDS, rates["frames"][0], rates["frames"][1]),
        "Testbench: %.1f us simulated in %.1f s (%.1f min), %.1f frames/s, %.3f ms of simulated time per second"
        % (run["simulated_us"], run["wall_s"], run["wall_s"] / 60.0, run["frames_per_s"], run["ms_per_s"]),
        "Replay: %d packets exact over %d replayed pings" % (rates["replayed_packets"], rates["replayed_pings"]),
        "",
    ]
    rows = [("Job", "Commands", "From", "To", "Device", "Samples", "Requirement", "Result")]
    failed = []
    for job, name in (("capture", "WRITE"), ("replay", "READ")):
        span = rates[name]
        result = verdict(span["samples"], target)
        if result != "met":
            failed.append(job)
        rows.append((job, "%d %s" % (rates["records"] * RECORD_WORDS, name), "%.3f us" % span["first_us"],
                     "%.3f us" % span["last_us"], "%.3f MB/s" % (span["device"] / 1e6),
                     "%.3f MB/s" % (span["samples"] / 1e6), "%.3f MB/s" % (target / 1e6), result))
    lines.append(table(rows))
    lines.append("")
    lines.append("Device counts every word of the 130-word records, Samples the 512 sample bytes of each,")
    lines.append("against %s." % derivation)
    lines.append("sdram rates: %s" % ("PASS" if not failed else "FAIL, " + ", ".join(failed)))
    return "\n".join(lines), not failed


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

def self_test(frames, received, checked, beams):
    """Plant faults in copies of the inputs and return those not caught."""
    missed = []

    # one type 1 packet lost
    lost = None
    beam_port = packets.RESET_REGISTERS["BEAM_PORTS"] & 0xFFFF
    for index, (_, _, frame) in enumerate(received):
        if host.classify(frame) != "udp" or host.udp_endpoints(frame)[2] != beam_port:
            continue
        fields, _ = packets.parse_frame(frame)
        if fields and fields["type"] == packets.TYPE_PHASE and fields["ping"] in {
                number for number, _ in checked["pings"].values()}:
            lost = index
            break
    if lost is None:
        raise RateError("self-test found no type 1 packet of a clean ping")
    try:
        live_rates(frames, received[:lost] + received[lost + 1:], checked["pings"], beams)
        missed.append("a type 1 packet removed")
    except RateError:
        pass

    # a link 1 % slow
    slow = frames.copy()
    slow["time"] = (slow["time"].astype(np.float64) * 1.01).astype(np.uint64)
    figures = live_rates(slow, received, checked["pings"], beams)
    if verdict(figures["link"], requirement_text(beams)["link"][0]) == "met":
        missed.append("link 1 % slow")

    # a ping that forms one output fewer than its schedule
    short = dict(checked["pings"])
    marker = sorted(short)[1]
    short[marker] = (short[marker][0], short[marker][1] - 1)
    try:
        live_rates(frames, received, short, beams)
        missed.append("a ping with one output missing")
    except RateError:
        pass

    # a model check without its latency line
    try:
        model_check(["1 passed, 0 failed"])
        missed.append("no latency line")
    except RateError:
        pass
    return 4, missed


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=("live", "sdram"), help="rate run or full SDRAM run")
    parser.add_argument("--case", required=True, help="case file of the run")
    parser.add_argument("--beams", type=int, required=True, choices=(128, 256))
    parser.add_argument("--dir", required=True, help="run folder with tb.log, check.log and the logs")
    parser.add_argument("--self-test", action="store_true", help="plant four faults and require each caught")
    args = parser.parse_args()

    try:
        with open(args.case) as handle:
            case = json.load(handle)
        run = testbench_run(read_lines(os.path.join(args.dir, "tb.log")), args.beams)
        check_lines = read_lines(os.path.join(args.dir, "check.log"))
        if args.kind == "sdram":
            model_check(check_lines)
            text, passed = sdram_record(run, sdram_rates(read_lines(os.path.join(args.dir, "tb.log")),
                                                         check_lines))
            print(text)
            return 0 if passed else 1

        checked = model_check(check_lines)
        frames = check.load_sent(os.path.join(args.dir, "sent.bin"))
        received = check.load_packets(os.path.join(args.dir, "packets.bin"))
        rates = live_rates(frames, received, checked["pings"], args.beams)
        text, passed = live_record(case, args.beams, run, checked, rates)
        print(text)
        if args.self_test:
            count, missed = self_test(frames, received, checked, args.beams)
            for item in missed:
                print("rates: FAIL, planted fault not caught: %s" % item)
            print("Self-test: %d of %d planted faults caught" % (count - len(missed), count))
            passed = passed and not missed
    except (RateError, check.CheckError, OSError, ValueError, KeyError) as error:
        print("rates: FAIL, %s" % error)
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
