#!/usr/bin/env python3
# =============================================================================
# cond_case.py : conditioning unit case generator and reference checker
# =============================================================================

import argparse
import os
import sys

import numpy as np

FRAME_CYCLES = 576
FRAME_SPACING = 564
PACED_GAP = 566
INIT_CYCLES = 512
TRIGGER_CYCLES = 74
SYNC_DELAY = 2
MARKER_FRAMES = 64
CLEAN_FRAMES = 65
INTERVAL_FRAMES = 256
INTERVAL_LOW = 147306
INTERVAL_HIGH = 147606
TRIM_UNITY = 65536
LONGEST_PERIOD = 1127
OUTAGE_CYCLES = 64 * FRAME_CYCLES
SILENCE_CYCLES = 32 * FRAME_CYCLES


def sat16(value):
    return np.clip(value, -32768, 32767)


def rnd16(value):
    return sat16((value + 32768) >> 16)


def read_taps(path):
    taps = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                value = int(line, 16) & 0x3FFFF
                taps.append(value - (1 << 18) if value & 0x20000 else value)
    if len(taps) != 32:
        raise SystemExit(f"{path}: {len(taps)} taps, expected 32")
    return np.array(taps, dtype=np.int64)


# =============================================================================
# Case generation
# =============================================================================

class Case:
    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.frames = []
        self.events = []
        self.registers = []
        self.time = 3000
        self.counter = int(self.rng.integers(0, 256))
        self.phase = 0.0

    def samples(self, kind):
        rng = self.rng
        if kind == "random":
            return rng.integers(-32768, 32768, 256)
        if kind == "low":
            return np.full(256, -32768)
        if kind == "high":
            return np.full(256, 32767)
        amplitude = rng.uniform(100, 32000)
        angle = np.pi / 2 * self.counter + np.arange(256) * 0.37 + self.phase
        noise = rng.normal(0, 300, 256)
        return np.clip(np.round(amplitude * np.cos(angle) + noise), -32768, 32767).astype(np.int64)

    def frame(self, marker=False, loss=False, replay=False, gap=FRAME_CYCLES,
              jitter=8, step=1, kind=None, arrival=None):
        self.time += gap
        self.counter = (self.counter + step) % 256
        if arrival is None:
            arrival = self.time + int(self.rng.integers(-jitter, jitter + 1))
        if kind is None:
            kind = self.rng.choice(["tone", "tone", "random", "low", "high"], p=[.45, .45, .08, .01, .01])
        x = self.samples(kind)
        header = (self.counter << 24) | (int(marker) << 23) | (int(loss) << 15) | (int(replay) << 14)
        words = [header] + [(int(x[2 * i]) & 0xFFFF) | ((int(x[2 * i + 1]) & 0xFFFF) << 16)
                            for i in range(128)]
        self.frames.append((arrival, words))
        return self.time

    def event(self, cycle, text):
        self.events.append((cycle, text))

    def register(self, cycle, text):
        self.registers.append((cycle, text))

    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, "frames.txt"), "w") as handle:
            for arrival, words in self.frames:
                handle.write(f"{arrival}\n")
                handle.write(" ".join(f"{w:08x}" for w in words) + "\n")
        with open(os.path.join(directory, "events.txt"), "w") as handle:
            for cycle, text in sorted(self.events, key=lambda item: item[0]):
                handle.write(f"{text[0]} {cycle} {text[1:].strip()}\n")
        with open(os.path.join(directory, "registers.txt"), "w") as handle:
            for cycle, text in self.registers:
                handle.write(f"{text[0]} {cycle} {text[1:].strip()}\n")


def trim_value(rng):
    pick = rng.random()
    if pick < 0.05:
        return int(rng.choice([-131072, 131071, -131071, 0, TRIM_UNITY]))
    if pick < 0.5:
        return int(rng.integers(-131072, 131072))
    return int(rng.integers(-80000, 80000))


def generate(directory, seed, short=False):
    case = Case(seed)
    rng = case.rng

    # registers after reset, the first one in the first cycle out of reset
    case.event(0, "C 1 0 12800 4096")
    case.register(10, "R 0")
    case.register(0, "R 1")
    case.register(0, "R 511")
    for address in rng.permutation(512):
        case.register(0, f"W {address} {trim_value(rng)}")
    for address in rng.integers(0, 512, 24):
        case.register(0, f"R {address}")

    def frames(count, **options):
        for _ in range(count):
            case.frame(**options)
            if rng.random() < 0.03:
                read_during(case.time + int(rng.integers(0, FRAME_CYCLES)))

    # trim reads while the filter runs, to meet the trim multiplier's reads
    def read_during(cycle):
        for address in rng.integers(0, 512, 6):
            case.register(cycle, f"R {address}")

    # decimation phase: markers on both parities, adjacent markers
    frames(70)
    case.frame(marker=True)                   # 70
    frames(4)
    case.frame(marker=True)                   # 75, three-frame period
    case.frame(marker=True)                   # 76, empty ping
    frames(1)
    case.frame(marker=True)                   # 78, one output
    frames(21)                                # 79..99

    if short:
        start = case.frame()
        case.event(start + 700, "X 2")
        case.register(start + 702, "R 8")
        frames(80)
        case.frame(marker=True)
        frames(10)
        case.event(case.time + 250, "S 20")
        case.time += 40000
        frames(10)
        case.event(case.time + 2000, "E")
        case.write(directory)
        return

    # flagging around a loss
    case.frame(loss=True)                     # 100
    frames(39)
    case.frame(marker=True)                   # 140, flagged
    frames(24)
    case.frame(marker=True)                   # 165, 65 good frames: clean
    frames(34)
    case.frame(loss=True)                     # 200
    frames(63)
    case.frame(marker=True)                   # 264, 64 good frames: flagged
    start = case.frame()                      # 265
    case.event(start + 300, "L 5")            # counts against frame 266
    frames(34)                                # 266..299
    case.frame(step=4)                        # 300, counter gap
    frames(29)                                # 301..329
    case.frame(marker=True)                   # 330, flagged
    frames(19)
    case.frame(step=3)                        # 350, counter gap
    start = case.frame()                      # 351
    case.event(start + 250, "C 1 0 12800 12")
    frames(48)                                # 352..399
    case.frame(marker=True)                   # 400, clean, range limit 12
    frames(19)
    case.frame(loss=True)                     # 420, flags the rest of the ping
    frames(9)
    start = case.frame()                      # 430
    case.event(start + 250, "C 0 0 12800 12")
    frames(4)
    case.frame(marker=True)                   # 435, imaging off
    frames(4)
    for _ in range(21):                       # 440..460 replayed
        case.frame(replay=True)
    case.event(case.time + 250, "C 1 0 12800 4096")
    frames(9)                                 # 461..469

    # external trigger with its marker two frames later
    start = case.frame()                      # 470
    case.event(start + 250, "S 120")
    frames(1)
    case.frame(marker=True)                   # 472
    frames(27)                                # 473..499

    # unanswered trigger, with a backlog of frames inside its window
    start = case.frame()                      # 500
    case.event(start + 250, "S 20")
    case.event(start + 300, "S 10")           # during the pulse: ignored
    frames(19)                                # 501..519
    burst = case.time + FRAME_CYCLES
    for _ in range(11):                       # 520..530 arrive together
        case.frame(arrival=burst)
    frames(69)                                # 531..599, marker missing at 564

    # marker on the 64th frame, then a trigger restarted by a second one
    start = case.frame()                      # 600
    case.event(start + 250, "S 50")
    frames(63)                                # 601..663
    case.frame(marker=True)                   # 664
    frames(35)
    start = case.frame()                      # 700
    case.event(start + 250, "S 50")
    frames(29)
    start = case.frame()                      # 730
    case.event(start + 250, "S 50")
    frames(89)                                # 731..819, missing at 794

    # internal trigger every 70 frames, one marker left out
    start = case.frame()                      # 820
    case.event(start + 250, "C 1 1 70 4096")
    frames(71)                                # 821..891, trigger at 890
    case.frame(marker=True)                   # 892
    frames(138)                               # 893..1030, trigger at 960, missing at 1024
    start = case.frame()                      # 1031, trigger at 1030
    case.event(start + 250, "C 1 0 12800 4096")
    case.frame(marker=True)                   # 1032
    frames(7)                                 # 1033..1039

    # frame interval: slow, fast, then steady with jitter
    case.frame(loss=True)                     # 1040
    frames(270, gap=577, jitter=0)
    frames(270, gap=575, jitter=0)
    frames(300, jitter=20)
    case.frame(marker=True)

    # idle link: trim writes between periods, then the interval overrun
    frames(40)
    quiet = case.time + 2000
    for address in rng.integers(0, 512, 32):
        case.register(quiet, f"W {address} {trim_value(rng)}")
    case.time += 160000
    frames(10)
    case.frame(marker=True)
    frames(60)

    # reset in mid-traffic, an access in its first free cycle
    start = case.frame()
    case.event(start + 60, "X 3")             # inside a frame body and a period
    case.register(start + 63, "W 7 4660")
    case.register(0, "R 7")
    case.register(0, "R 6")
    frames(100)
    case.frame(marker=True)
    frames(40)
    case.frame(marker=True)
    frames(80)

    # link outage: a trigger with no frame after it, answered by time
    case.event(case.time + 250, "S 20")
    case.event(case.time + 300, "L 1")
    case.time += 50000
    frames(20)
    case.frame(marker=True)                   # flagged, outage just before
    frames(70)
    case.frame(marker=True)                   # clean

    # frames stop after 30 headers of the wait, and the outage counts
    # against the first frame after it
    start = case.frame()
    case.event(start + 250, "S 20")
    frames(30)
    case.time += 45000
    frames(40)
    case.frame(marker=True)                   # flagged, 40 good frames
    frames(20)

    # four triggers in one outage: imaging off, then RANGE_SAMPLES 0, at
    # the second and fourth timeouts
    start = case.time
    case.event(start + 250, "S 20")
    case.event(start + 40000, "S 20")
    case.event(start + 60000, "C 0 0 12800 4096")
    case.event(start + 80000, "C 1 0 12800 4096")
    case.event(start + 85000, "S 20")
    case.event(start + 125000, "C 1 0 12800 0")
    case.event(start + 126000, "S 20")
    case.event(start + 170000, "C 1 0 12800 4096")
    case.time += 175000
    frames(70)
    case.frame(marker=True)                   # clean

    # a gap just short of the timeout: the wait counts headers on
    start = case.frame()
    case.event(start + 250, "S 20")
    frames(10)
    case.time += 35000
    frames(70)
    case.frame(marker=True)
    frames(40)

    # pings flagged by their last header before the link falls silent, by a
    # link loss event ahead of it and by the header's loss bit, still hand
    # over their next output
    frames(30)
    case.frame(marker=True)
    frames(20)
    start = case.frame()
    case.event(start + 300, "L 4")
    case.frame()
    case.time += 25000
    frames(70)
    case.frame(marker=True)
    frames(40)
    case.frame(loss=True)
    case.time += 25000
    frames(10)
    case.event(case.time + 2000, "E")

    case.write(directory)


# =============================================================================
# Log reading
# =============================================================================

def read_case(directory):
    frames = []
    with open(os.path.join(directory, "frames.txt")) as handle:
        lines = handle.read().split("\n")
    for index in range(0, len(lines) - 1, 2):
        arrival = int(lines[index])
        words = [int(w, 16) for w in lines[index + 1].split()]
        if len(words) != 129:
            raise SystemExit("frames.txt: bad frame")
        frames.append((arrival, words))
    events = []
    with open(os.path.join(directory, "events.txt")) as handle:
        for line in handle:
            fields = line.split()
            events.append((int(fields[1]), fields[0], [int(f) for f in fields[2:]]))
    registers = []
    with open(os.path.join(directory, "registers.txt")) as handle:
        for line in handle:
            fields = line.split()
            registers.append((fields[0], [int(f) for f in fields[2:]]))
    return frames, events, registers


def read_log(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0] not in "XPBDHGVMTUOYAqaZ!" or len(fields) < 2:
                raise SystemExit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            entries.append((int(fields[1]), fields[0], fields[2:]))
    return entries


# =============================================================================
# Ping timing reference
# =============================================================================

class PingModel:
    def __init__(self):
        self.enable, self.internal, self.period, self.range_samples = 1, 0, 12800, 4096
        self.reset()

    def reset(self):
        self.period_frames = 0
        self.fire_cycle = None
        self.sync_rises = set()
        self.waiting = False
        self.wait_frames = 0
        self.quiet_start = 0
        self.armed = False
        self.last_header = None
        self.silent = False
        self.window_start = 0
        self.window_frames = 0
        self.have_frame = False
        self.frame_odd = False
        self.frame_replay = 0
        self.started = False
        self.flagged = False
        self.flag_sent = False
        self.loss_pending = False
        self.ping_number = 0
        self.range_next = 0
        self.good_frames = 0
        self.ping_count = 0
        self.frame = -1

    def trigger_active(self, cycle):
        return self.fire_cycle is not None and self.fire_cycle + 1 <= cycle <= self.fire_cycle + TRIGGER_CYCLES

    def step(self, cycle, header=None, link_cause=None):
        """One clock cycle with its inputs; returns outputs seen one cycle later."""
        out = {}
        mode_on = self.internal and self.enable
        header_valid = header is not None
        marker = header_valid and bool(header >> 23 & 1)
        header_loss = header_valid and bool(header >> 15 & 1)

        due = header_valid and self.period_frames + 1 >= self.period
        sync_rise = cycle in self.sync_rises
        request = self.enable and (due if self.internal else sync_rise)
        fire = request and not self.trigger_active(cycle)

        missing = header_valid and self.waiting and not marker and self.wait_frames == MARKER_FRAMES - 1
        outage = not header_valid and self.waiting and cycle == self.quiet_start + OUTAGE_CYCLES
        silent_end = (not header_valid and not self.silent and self.last_header is not None
                      and cycle == self.last_header + SILENCE_CYCLES)
        silence = silent_end and self.started

        paced = header_valid and self.last_header is not None and cycle - self.last_header <= PACED_GAP
        window_end = header_valid and self.armed and self.window_frames == INTERVAL_FRAMES - 1
        elapsed = cycle - self.window_start
        overrun = self.armed and elapsed > INTERVAL_HIGH
        interval = overrun or (window_end and not paced and elapsed < INTERVAL_LOW)
        loss_now = link_cause is not None or interval or outage or (header_valid and (header_loss or missing))

        if link_cause is not None or missing or outage or interval:
            out["loss"] = ((int(interval) << 7) | (int(missing or outage) << 6) | (link_cause or 0))
        if fire:
            out["fire"] = True
        if outage and self.enable and self.range_samples != 0:
            out["outage"] = ((self.ping_number + 1) & 0xFFFF if self.started else 0, 0, 1)
        outage_status = outage and self.enable and self.range_samples != 0
        cut = silence and not self.flag_sent
        if cut:
            out["outage"] = (self.ping_number, self.range_next,
                             int(self.enable and self.range_next < self.range_samples))

        # frame state
        if header_valid:
            bad = header_loss or self.loss_pending or link_cause is not None or missing
            good_after = 0 if bad else min(self.good_frames + 1, CLEAN_FRAMES)
            form = self.have_frame and not marker and not self.frame_odd
            in_ping = self.started and self.enable and self.range_next < self.range_samples
            # the loss bit of this header also counts against the frame before it
            form_flag = self.flagged or header_loss
            flag_carried = form and in_ping and form_flag
            if form:
                desc = (self.range_next
                        | self.ping_number << 16
                        | int(self.started and self.enable and self.range_next < self.range_samples) << 32
                        | int(self.started and self.range_next == 0) << 33
                        | int(self.started and form_flag) << 34
                        | self.frame_replay << 35)
                out["form"] = (self.frame, desc)
            if marker or missing:
                self.ping_number = (self.ping_number + 1) & 0xFFFF if self.started else 0
                self.started = True
                self.range_next = 0
                self.flagged = missing or good_after != CLEAN_FRAMES
                self.flag_sent = False
                self.ping_count += 1
            else:
                if form and self.started and self.range_next != 0xFFFF:
                    self.range_next += 1
                self.flagged = self.flagged or bad
                self.flag_sent = self.flag_sent or flag_carried
            self.frame_odd = not marker and self.have_frame and not self.frame_odd
            self.have_frame = True
            self.frame_replay = header >> 14 & 1
            self.good_frames = good_after
            self.frame += 1
            self.loss_pending = interval
        elif outage:
            self.ping_number = (self.ping_number + 1) & 0xFFFF if self.started else 0
            self.started = True
            self.range_next = 0
            self.flagged = True
            self.flag_sent = outage_status
            self.ping_count += 1
            self.loss_pending = True
        elif link_cause is not None or interval or silence:
            self.loss_pending = True
            self.flagged = self.flagged or silence
            self.flag_sent = self.flag_sent or cut

        # trigger and marker wait
        if not mode_on:
            self.period_frames = 0
        elif header_valid:
            self.period_frames = 0 if due else self.period_frames + 1
        if fire:
            self.fire_cycle = cycle
            self.waiting = True
            self.wait_frames = 0
            self.quiet_start = cycle
        elif header_valid and self.waiting:
            if marker or self.wait_frames == MARKER_FRAMES - 1:
                self.waiting = False
            self.wait_frames += 1
            self.quiet_start = cycle
        elif outage:
            self.waiting = False

        # frame interval window
        if loss_now:
            self.armed = False
        elif header_valid:
            if not self.armed or window_end or paced:
                self.window_start = cycle
                self.window_frames = 0
            else:
                self.window_frames += 1
            self.armed = True
        if header_valid:
            self.last_header = cycle
            self.silent = False
        elif silent_end:
            self.silent = True
        return out


# =============================================================================
# Checks
# =============================================================================

class Checker:
    def __init__(self, case_directory, log_path, taps_path):
        self.frames, self.events, self.registers = read_case(case_directory)
        self.log = read_log(log_path)
        self.taps = read_taps(taps_path)
        self.errors = []
        self.figures = {}
        self.clamped = {"filter": 0, "trim": 0}

    def error(self, text):
        if len(self.errors) < 40:
            print("FAIL", text)
        self.errors.append(text)

    # ------------------------------------------------------------ filter
    def expected_snapshot(self, history, trims):
        """history: list of (counter, samples) for frames N-31..N, newest last."""
        acc_i = np.zeros(256, dtype=np.int64)
        acc_q = np.zeros(256, dtype=np.int64)
        for k in range(32):
            counter, x = history[-1 - k]
            term = self.taps[k] * x
            phase = counter % 4
            if phase == 0:
                acc_i += term
            elif phase == 1:
                acc_q -= term
            elif phase == 2:
                acc_i -= term
            else:
                acc_q += term
        zr, zi = rnd16(acc_i), rnd16(acc_q)
        tr, ti = trims[0::2], trims[1::2]
        yr_full = (zr * tr - zi * ti + 32768) >> 16
        yi_full = (zr * ti + zi * tr + 32768) >> 16
        yr, yi = sat16(yr_full), sat16(yi_full)
        self.clamped["filter"] += int(np.sum(np.abs((acc_i + 32768) >> 16) > 32767)
                                      + np.sum(np.abs((acc_q + 32768) >> 16) > 32767))
        self.clamped["trim"] += int(np.sum(yr != yr_full) + np.sum(yi != yi_full))
        return ((yi & 0xFFFF) << 16) | (yr & 0xFFFF)

    def frame_samples(self, index):
        words = self.frames[index][1]
        body = np.array(words[1:], dtype=np.int64)
        x = np.empty(256, dtype=np.int64)
        x[0::2] = body & 0xFFFF
        x[1::2] = body >> 16 & 0xFFFF
        x[x >= 32768] -= 65536
        return words[0] >> 24, x

    # ------------------------------------------------------------ main
    def run(self):
        log = self.log
        if not log or log[-1][1] != "Z":
            self.error("log does not end with the end marker: the run did not finish")
            return
        for cycle, kind, fields in log:
            if kind == "!":
                self.error(f"cycle {cycle}: testbench: {' '.join(fields)}")

        resets = self.reset_intervals()
        self.check_pacing(resets)
        self.check_registers(resets)
        self.check_ping(resets)

    def reset_intervals(self):
        intervals = []
        start = None
        for cycle, kind, fields in self.log:
            if kind == "X":
                if fields[0] == "1":
                    start = cycle
                else:
                    intervals.append((start, cycle))
        return intervals

    def check_pacing(self, resets):
        offered = {}
        last_body = {}
        previous = None
        gaps = []
        for cycle, kind, fields in self.log:
            if kind == "P":
                offered[int(fields[0])] = cycle
            elif kind == "B":
                last_body[int(fields[0])] = cycle
            elif kind == "X" and fields[0] == "0":
                previous = None
                init_ready = cycle + INIT_CYCLES
            elif kind == "H":
                index = int(fields[0])
                accepted = cycle - 1
                arrival = self.frames[index][0]
                earliest = max(offered[index], arrival, init_ready)
                if previous is not None:
                    earliest = max(earliest, previous + FRAME_SPACING)
                    gaps.append(accepted - previous)
                if accepted != earliest:
                    self.error(f"cycle {cycle}: frame {index} header taken at {accepted}, expected {earliest}")
                if int(fields[1], 16) != self.frames[index][1][0]:
                    self.error(f"cycle {cycle}: frame {index} header {fields[1]} differs")
                previous = accepted
        self.figures["header spacing"] = min(gaps) if gaps else None
        if not gaps:
            self.error("no frames were taken")

    def check_registers(self, resets):
        trims = np.tile([TRIM_UNITY, 0], 256).astype(np.int64)
        self.trim_history = [(0, trims.copy())]
        pending = None
        count = 0
        register_iter = iter(self.registers)
        for cycle, kind, fields in self.log:
            if kind == "X" and fields[0] == "1":
                trims = np.tile([TRIM_UNITY, 0], 256).astype(np.int64)
                self.trim_history.append((cycle, trims.copy()))
            elif kind == "q":
                request = next(register_iter)
                if request[0] != fields[0] or request[1][0] != int(fields[1]):
                    self.error(f"cycle {cycle}: request order differs from the case")
                pending = (cycle, request)
            elif kind == "a":
                pending = None
            elif kind == "A":
                if pending is None:
                    self.error(f"cycle {cycle}: acknowledge without request")
                    continue
                issued, (operation, values) = pending
                address = values[0]
                latency = cycle - issued
                if operation == "W":
                    value = values[1] & 0x3FFFF
                    trims[address] = value - (1 << 18) if value & 0x20000 else value
                    self.trim_history.append((cycle, trims.copy()))
                    if latency != 2 and not self.after_reset(issued, resets):
                        self.error(f"cycle {cycle}: write latency {latency}")
                else:
                    expected = int(trims[address]) & 0xFFFFFFFF
                    if int(fields[0], 16) != expected:
                        self.error(f"cycle {cycle}: trim {address} read {fields[0]}, expected {expected:08x}")
                    if not 3 <= latency <= 5 and not self.after_reset(issued, resets):
                        self.error(f"cycle {cycle}: read latency {latency}")
                self.figures["longest trim latency"] = max(self.figures.get("longest trim latency", 0), latency)
                count += 1
                pending = None
        self.figures["trim accesses"] = count
        if pending is not None:
            self.error("a trim request was never acknowledged")

    def after_reset(self, cycle, resets):
        return any(release <= cycle < release + INIT_CYCLES for _, release in resets)

    def trims_at(self, cycle):
        chosen = self.trim_history[0][1]
        for changed, trims in self.trim_history:
            if changed <= cycle:
                chosen = trims
        return chosen

    def trims_changed(self, start, end):
        return any(start < changed <= end for changed, _ in self.trim_history)

    # ------------------------------------------------------------ ping timing
    def check_ping(self, resets):
        model = PingModel()
        inputs = {}
        for cycle, kind, values in self.events:
            inputs.setdefault(cycle, []).append((kind, values))
        for cycle, kind, fields in self.log:
            if kind in "HX":
                inputs.setdefault(cycle, []).append((kind, fields))

        expected_forms, expected_loss, expected_fires, expected_outages = [], [], [], []
        epoch_frames = []
        epoch = -1
        sync_level_until = -1
        cycles = sorted(inputs)
        position = 0
        in_reset = True
        end_cycle = self.log[-1][0]
        while True:
            next_input = cycles[position] if position < len(cycles) else None
            # cycles at which the model acts on its own: interval overrun and outage
            timed = []
            if model.armed and not in_reset:
                timed.append(model.window_start + INTERVAL_HIGH + 1)
            if model.waiting and not in_reset:
                timed.append(model.quiet_start + OUTAGE_CYCLES)
            if model.last_header is not None and not model.silent and not in_reset:
                timed.append(model.last_header + SILENCE_CYCLES)
            own = min(timed) if timed else None
            if next_input is None and own is None:
                break
            if own is not None and (next_input is None or own < next_input):
                if own > end_cycle:
                    break
                cycle, items = own, []
            else:
                cycle, items = next_input, inputs[next_input]
                position += 1

            for kind, values in items:
                if kind == "X":
                    in_reset = values[0] == "1"
                    if in_reset:
                        model.reset()
                        epoch += 1
            header = None
            link_cause = None
            for kind, values in items:
                if kind == "C":
                    model.enable, model.internal, model.period, model.range_samples = values
                elif kind == "S":
                    if cycle > sync_level_until and not in_reset:
                        model.sync_rises.add(cycle + SYNC_DELAY)
                        if cycle + SYNC_DELAY not in inputs:
                            inputs[cycle + SYNC_DELAY] = []
                            cycles = sorted(inputs)
                    sync_level_until = cycle + values[0] - 1
                elif in_reset:
                    continue
                elif kind == "H":
                    header = int(values[1], 16)
                    epoch_frames.append((epoch, model.frame + 1, int(values[0])))
                elif kind == "L":
                    link_cause = values[0]
            if in_reset:
                continue
            out = model.step(cycle, header, link_cause)
            if "form" in out:
                expected_forms.append((cycle + 1, epoch, out["form"][0], out["form"][1]))
            if "loss" in out:
                expected_loss.append((cycle + 1, out["loss"]))
            if "fire" in out:
                expected_fires.append(cycle + 1)
            if "outage" in out:
                expected_outages.append((cycle + 1, out["outage"]))

        self.compare_ping(expected_forms, expected_loss, expected_fires, expected_outages, model)
        self.check_snapshots(expected_forms, epoch_frames, resets)

    def compare_ping(self, forms, losses, fires, outages, model):
        seen_forms = [(c, int(f[0], 16)) for c, k, f in self.log if k == "G"]
        seen_loss = [(c, int(f[0])) for c, k, f in self.log if k == "O"]
        seen_outages = [(c, tuple(int(v) for v in f[:3])) for c, k, f in self.log if k == "Y"]
        rises = [c for c, k, _ in self.log if k == "T"]
        falls = [c for c, k, _ in self.log if k == "U"]
        if [(c, d) for c, _, _, d in forms] != seen_forms:
            self.first_difference("period decision", [(c, f"{d:012x}") for c, _, _, d in forms],
                                  [(c, f"{d:012x}") for c, d in seen_forms])
        if losses != seen_loss:
            self.first_difference("loss event", losses, seen_loss)
        if fires != rises:
            self.first_difference("trigger", fires, rises)
        if outages != seen_outages:
            self.first_difference("outage status", outages, seen_outages)
        for rise, fall in zip(rises, falls):
            if fall - rise != TRIGGER_CYCLES:
                self.error(f"cycle {rise}: trigger pulse of {fall - rise} cycles")
        final = self.log[-1]
        if int(final[2][0]) != model.ping_count:
            self.error(f"ping count {final[2][0]}, expected {model.ping_count}")
        self.figures["periods"] = len(forms)
        self.figures["loss events"] = len(losses)
        self.figures["triggers"] = len(fires)
        self.figures["outage statuses"] = len(outages)
        self.figures["pings"] = model.ping_count
        flagged = sum(1 for _, _, _, d in forms if d >> 34 & 1 and d >> 32 & 1)
        self.figures["flagged outputs in ping"] = flagged
        self.figures["three-frame periods"] = sum(
            1 for a, b in zip(forms, forms[1:]) if a[1] == b[1] and b[2] - a[2] == 3)

    def first_difference(self, what, expected, seen):
        for number, (a, b) in enumerate(zip(expected, seen)):
            if a != b:
                self.error(f"{what} {number}: expected {a}, seen {b}")
                return
        self.error(f"{what}: {len(expected)} expected, {len(seen)} seen")

    # ------------------------------------------------------------ snapshots
    def check_snapshots(self, forms, epoch_frames, resets):
        frame_of = {(epoch, number): index for epoch, number, index in epoch_frames}
        commits = []
        writes = []
        for cycle, kind, fields in self.log:
            if kind == "V":
                writes.append((cycle, int(fields[0]), int(fields[1], 16)))
            elif kind == "M":
                commits.append((cycle, int(fields[0], 16), writes))
                writes = []
            elif kind == "X" and fields[0] == "1":
                writes = [w for w in writes if w[0] <= cycle]
                if writes:
                    commits.append((None, None, writes))
                writes = []
        # a reset drops the period in progress
        complete = []
        dropped = 0
        for commit in commits:
            if commit[0] is None:
                dropped += 1
            else:
                complete.append(commit)
        reset_cycles = [start for start, _ in resets[1:]]
        commit_cycles = [commit[0] for commit in complete]
        expected = []
        for form in forms:
            decided = form[0]
            following = [c for c in commit_cycles if c > decided]
            end = following[0] if following else self.log[-1][0]
            if not any(decided <= start < end for start in reset_cycles):
                expected.append(form)
        if len(expected) != len(complete):
            self.error(f"{len(expected)} commits expected, {len(complete)} seen")
        compared = 0
        longest = 0
        for (decided, epoch, newest, desc), (cycle, seen_desc, period_writes) in zip(expected, complete):
            if seen_desc != desc:
                self.error(f"cycle {cycle}: commit descriptor {seen_desc:012x}, expected {desc:012x}")
            longest = max(longest, cycle - decided)
            if cycle - decided > LONGEST_PERIOD:
                self.error(f"cycle {cycle}: commit {cycle - decided} cycles after the decision")
            elements = [w[1] for w in period_writes]
            if sorted(elements) != list(range(256)):
                self.error(f"cycle {cycle}: {len(elements)} writes, not every element once")
                continue
            if any(w[0] <= decided for w in period_writes):
                self.error(f"cycle {cycle}: write before the period was decided")
            if newest < 31:
                continue
            history = [self.frame_samples(frame_of[(epoch, newest - k)]) for k in range(31, -1, -1)]
            if self.trims_changed(decided, cycle):
                self.error(f"cycle {cycle}: trims changed during the period, case is ambiguous")
            trims = self.trims_at(decided)
            want = self.expected_snapshot(history, trims)
            got = np.zeros(256, dtype=np.int64)
            for _, element, data in period_writes:
                got[element] = data
            wrong = np.nonzero(want != got)[0]
            if len(wrong):
                e = wrong[0]
                self.error(f"cycle {cycle}: frame {newest}: {len(wrong)} elements differ, "
                           f"element {e} {got[e]:08x}, expected {want[e]:08x}")
            compared += 1
        self.figures["snapshots compared"] = compared
        self.figures["filter outputs clamped"] = self.clamped["filter"]
        self.figures["trimmed outputs clamped"] = self.clamped["trim"]
        self.figures["periods cut by reset"] = dropped
        self.figures["longest decision to commit"] = longest
        if compared == 0:
            self.error("no snapshot was compared")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    make = sub.add_parser("generate")
    make.add_argument("directory")
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("--taps", help="also write random taps to this file")
    make.add_argument("--short", action="store_true", help="first pings and one reset only")
    check = sub.add_parser("check")
    check.add_argument("directory")
    check.add_argument("log")
    check.add_argument("taps")
    arguments = parser.parse_args()

    if arguments.command == "generate":
        generate(arguments.directory, arguments.seed, arguments.short)
        if arguments.taps:
            rng = np.random.default_rng(arguments.seed + 1000)
            taps = rng.integers(-20000, 20000, 32)
            taps[rng.integers(0, 32, 3)] = [131071, -131071, 98304]
            with open(arguments.taps, "w") as handle:
                handle.write("// generated by cond_case.py, random taps\n")
                for tap in taps:
                    handle.write(f"{int(tap) & 0x3FFFF:05x}\n")
        return 0

    checker = Checker(arguments.directory, arguments.log, arguments.taps)
    checker.run()
    for name, value in checker.figures.items():
        print(f"{name:32s} {value}")
    if checker.errors:
        print(f"FAIL {len(checker.errors)} errors")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
