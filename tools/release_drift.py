#!/usr/bin/env python3
# =============================================================================
# release_drift.py : loss, continuity and model check of a long run
# =============================================================================

import argparse
import contextlib
import io
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from parmacety import check, datapath, packets, tables  # noqa: E402


def scan(frames, received, samples_per_packet):
    """Loss events and gaps seen in the sent frames and packets."""
    problems = []
    injected = int((frames["errors"] != 0).sum())
    if injected:
        problems.append("the front end marked %d frames with errors" % injected)

    pings = {}
    status = []
    sequence = 0
    for index, (time, flags, frame) in enumerate(received):
        fields, error = packets.parse_frame(frame)
        if flags or error:
            problems.append("packet %d: %s" % (index, error or "testbench flags 0x%x" % flags))
            continue
        if fields["sequence"] != sequence:
            problems.append("packet %d: sequence %d, expected %d" % (index, fields["sequence"], sequence))
        sequence = fields["sequence"] + 1
        if fields["type"] == packets.TYPE_STATUS:
            status.append((fields["ping"], time))
            continue
        if fields["flags"] & (packets.FLAG_FLAGGED | packets.FLAG_DROPPED):
            problems.append("packet %d: flags 0x%x" % (index, fields["flags"]))
        if fields["type"] not in packets.BEAM_TYPES:
            problems.append("packet %d: type %d" % (index, fields["type"]))
            continue
        pings.setdefault(fields["ping"], []).append((fields["type"], fields["first"], fields["count"]))

    # The front end stops at the end of the run, and the silent link then
    # flags the ping in progress (specification, section 5.2). Only that ping
    # may send a status packet, and only after the silence time.
    last_frame = int(frames["time"][-1]) if len(frames) else 0
    newest = max([ping for ping, _ in status] + list(pings), default=None)
    ending = [ping for ping, time in status
              if ping == newest and time >= last_frame + check.SILENCE_PS - check.SILENCE_MARGIN_PS]
    unexpected = [ping for ping, time in status if ping not in ending]
    if len(ending) > 1:
        unexpected += ending[1:]
    if unexpected:
        problems.append("%d ping status packets (pings %s)"
                        % (len(unexpected), ", ".join(map(str, unexpected[:8]))))
    # Every group of samples leaves as a type 0 packet and then a type 1
    # packet with the same range and count.
    for ping, sent in sorted(pings.items()):
        if [kind for kind, _, _ in sent] != list(packets.BEAM_TYPES) * (len(sent) // 2) or len(sent) % 2:
            problems.append("ping %d: packet types %s are not pairs of type 0 and type 1"
                            % (ping, "".join(str(kind) for kind, _, _ in sent[:16])))
            continue
        if [packet[1:] for packet in sent[0::2]] != [packet[1:] for packet in sent[1::2]]:
            problems.append("ping %d: a type 1 packet differs in range or count from its type 0 packet" % ping)
            continue
        groups = [(first, count) for _, first, count in sent[0::2]]
        expected = 0
        for number, (first, count) in enumerate(groups):
            last = number == len(groups) - 1
            if first != expected or not 0 < count <= samples_per_packet or (count != samples_per_packet and not last):
                problems.append("ping %d: packet at range %d with %d samples, expected range %d"
                                % (ping, first, count, expected))
                break
            expected = first + count
    numbers = sorted(pings)
    if numbers and numbers != list(range(numbers[0], numbers[0] + len(numbers))):
        problems.append("ping numbers are not consecutive")
    return problems, len(pings)


def run_model_check(case, beams, directory, log):
    """The model check of parmacety.check, with a windowed filter.

    The model filter mixes every frame it is given for each block of outputs,
    which makes a two-second run take hours. The replacement passes only the
    frames in the filter history, which gives the same outputs.
    """
    whole = datapath.filter_outputs

    def windowed(samples, counters, newest, taps):
        newest = np.asarray(newest, dtype=np.int64)
        if not len(newest):
            return whole(samples, counters, newest, taps)
        low = max(0, int(newest.min()) - tables.TAPS + 1)
        high = int(newest.max()) + 1
        return whole(samples[low:high], counters[low:high], newest - low, taps)

    datapath.filter_outputs = windowed
    output = io.StringIO()
    try:
        with contextlib.redirect_stdout(output):
            status = check.main(["--beams", str(beams), "--case", case, "--dir", directory])
    finally:
        datapath.filter_outputs = whole
    with open(log, "w") as handle:
        handle.write(output.getvalue())
    return status, output.getvalue().splitlines()


def main(argv=None):
    parser = argparse.ArgumentParser(prog="release_drift.py")
    parser.add_argument("--case", required=True)
    parser.add_argument("--dir", required=True, help="run directory with sent.bin and packets.bin")
    parser.add_argument("--beams", type=int, required=True, choices=(128, 256))
    parser.add_argument("--pings", type=int, required=True, help="least number of pings with beam packets")
    parser.add_argument("--log", required=True, help="file for the full model check output")
    args = parser.parse_args(argv)
    try:
        frames = check.load_sent(os.path.join(args.dir, "sent.bin"))
        received = check.load_packets(os.path.join(args.dir, "packets.bin"))
        problems, count = scan(frames, received, datapath.packet_samples(args.beams))
    except (OSError, ValueError, check.CheckError) as error:
        print("loss: FAIL %s" % error)
        return 1
    if count < args.pings:
        problems.append("%d pings with beam packets, expected at least %d" % (count, args.pings))
    for problem in problems[:20]:
        print("loss: %s" % problem)
    print("loss: %s, %d frames sent, %d packets, %d pings with beam packets"
          % ("FAIL" if problems else "PASS", len(frames), len(received), count))
    del frames, received

    status, lines = run_model_check(args.case, args.beams, args.dir, args.log)
    failures = [line for line in lines if "FAIL" in line]
    for line in failures[:10]:
        print("model: %s" % line[:200])
    summary = lines[-1] if lines else "no output"
    passed = status == 0 and summary.endswith(" passed, 0 failed") and not summary.startswith("0 ")
    print("model: %s, %s" % ("PASS" if passed else "FAIL", summary))
    return 0 if passed and not problems else 1


if __name__ == "__main__":
    sys.exit(main())
