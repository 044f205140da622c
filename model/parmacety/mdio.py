# =============================================================================
# mdio.py : PHY management frames and registers against the case
# =============================================================================

import os

from . import registers

# ---------------------------------------------------------------- timing
PROC_HZ = 73.728e6
MDC_PS = 32 * 1e12 / PROC_HZ
FRAME_PS = int(64 * MDC_PS)

# Parameters of the top-level testbench builds
PHY_READY_LOG2 = 10
PHY_RESET_LOG2 = 10
MDIO_POLL_LOG2 = 16
READY_PS = int((1 << PHY_READY_LOG2) * 1e12 / PROC_HZ)
RESET_LOW_PS = int((1 << PHY_RESET_LOG2) * 1e12 / 125e6)
POLL_PS = int((1 << MDIO_POLL_LOG2) * 1e12 / PROC_HZ)

# The unit acts on a frame end, a command or a crossing within a few cycles,
# and a frame may start up to one MDC period after the moment it is due.
MARGIN_PS = 1_000_000
START_LATE_PS = 2_000_000
TABLE_GAP_PS = 5_000_000

# A poll group may be pushed back by the start-up table or host frames
POLL_SLACK_PS = 4 * FRAME_PS

# A PLL unlock or Ethernet reset drops phy_reset_n within this time
RESET_CAUSE_PS = 20_000_000

POLLED = (1, 9, 10)
KINDS = ("startup", "host write", "host read", "poll")

# ---------------------------------------------------------------- registers
COMMAND = registers.ADDRESSES["MDIO_COMMAND"]
RESULT = registers.ADDRESSES["MDIO_RESULT"]
CHANGES = registers.ADDRESSES["PHY_LINK_CHANGES"]
PHY_ADDRESS = registers.ADDRESSES["PHY_ADDRESS"]
COMMAND_WRITE = 1 << 28

STATUS_LINK = 7
STATUS_TABLE = 10

# What a read of an address with no PHY returns
ABSENT = 0xFFFF

DEFAULT_TABLE = ((1, 9, 0x0200), (1, 0, 0x1340))


class MdioError(Exception):
    pass


def command_fields(data):
    """(op, phy, reg, data) of an MDIO_COMMAND value."""
    return ("write" if data & COMMAND_WRITE else "read", data >> 21 & 0x1F, data >> 16 & 0x1F,
            data & 0xFFFF)


# ---------------------------------------------------------------- log
class Frame:
    def __init__(self, end, start, op, phy, reg, data, state):
        self.end, self.start = end, start
        self.op, self.phy, self.reg, self.data = op, phy, reg, data
        self.state = state
        self.kind = None
        self.command = None

    def label(self):
        return "%s of PHY %d register %d at %.3f us" % (self.op, self.phy, self.reg, self.start / 1e6)

    def bit(self, time):
        return int((time - self.start) // MDC_PS)


class Log:
    """Frames, PHY resets, link changes and final registers of mdio.txt."""

    def __init__(self, frames, resets, links, final, end):
        self.frames = frames
        self.resets = resets
        self.links = links
        self.final = final
        self.end = end

    def rises(self):
        return [time for time, level in self.resets if level]

    def falls(self):
        return [time for time, level in self.resets if not level]


def load(directory):
    path = os.path.join(directory, "mdio.txt")
    if not os.path.isfile(path):
        raise MdioError("%s: missing" % path)
    frames, resets, links, final = [], [], [], {}
    end = None
    previous = 0
    for number, line in enumerate(open(path), 1):
        words = line.split()
        try:
            time, key = int(words[0]), words[1]
            if time < previous or end is not None:
                raise ValueError
            previous = time
            if key == "frame" and len(words) == 8 and words[3] in ("read", "write", "bad") \
                    and words[7] in ("whole", "absent", "broken", "cut"):
                frames.append(Frame(time, int(words[2]), words[3], int(words[4]), int(words[5]),
                                    int(words[6], 16), words[7]))
            elif key in ("reset", "link") and len(words) == 3 and words[2] in ("0", "1"):
                (resets if key == "reset" else links).append((time, int(words[2])))
            elif key == "rst_proc" and len(words) == 3:
                int(words[2])
            elif key == "register" and len(words) == 5:
                final[(int(words[2]), int(words[3]))] = int(words[4], 16)
            elif key == "end" and len(words) == 2:
                end = time
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise MdioError("%s line %d: cannot parse %r" % (path, number, line.strip()))
    if end is None:
        raise MdioError("%s: no end line, the run did not finish" % path)
    return Log(frames, resets, links, final, end)


# ---------------------------------------------------------------- case
def settings(case):
    """The mdio entry of a case with its defaults."""
    entry = dict(case.get("mdio") or {})
    entry.setdefault("phy_address", 1)
    entry.setdefault("partner", [1, 1])
    entry.setdefault("link", [])
    entry.setdefault("read_delay_ns", 300)
    entry["startup"] = [tuple(registers_number(value) for value in row)
                        for row in entry.get("startup", DEFAULT_TABLE)]
    entry.setdefault("registers", [])
    entry.setdefault("host_reads", [])
    entry.setdefault("resets_in", [])
    entry.setdefault("meets", [])
    return entry


def written_addresses(case):
    """PHY addresses that the host writes to PHY_ADDRESS, which the polls then use."""
    found = set()
    for entry in case.get("host", []):
        for op in entry.get("ops", []):
            if len(op) == 3 and op[0] == "write" and registers_number(op[1]) == PHY_ADDRESS:
                found.add(registers_number(op[2]) & registers.SHELL[PHY_ADDRESS][3])
    return found


def registers_number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


def plan_lines(case):
    """Lines of plan.txt for the PHY model."""
    if "mdio" not in case:
        return []
    entry = settings(case)
    lines = ["mdio_phy %d" % entry["phy_address"],
             "mdio_partner %d %d" % tuple(int(bool(value)) for value in entry["partner"]),
             "mdio_read_delay_ns %g" % float(entry["read_delay_ns"])]
    for event in entry["link"]:
        lines.append("mdio_link %d %d" % (int(event["frame"]), int(bool(event["up"]))))
    return lines


# ---------------------------------------------------------------- classes
def classify(log, table, polled):
    """Sets each frame's kind: startup, poll or host (matched later).

    After every release of phy_reset_n the first frames must be the table's
    writes in order; a PHY reset may cut that run short.
    """
    problems = []
    runs = []
    falls = log.falls()
    for rise in log.rises():
        fall = min([time for time in falls if time > rise], default=float("inf"))
        after = [f for f in log.frames if rise < f.start and f.end <= fall or
                 (f.state == "cut" and rise < f.start and f.end == fall)]
        written = []
        for frame, row in zip(after, table):
            if frame.op != "write":
                break
            frame.kind = "startup"
            written.append(frame)
        runs.append((rise, fall, written))
    for frame in log.frames:
        if frame.kind is None and frame.op == "read" and frame.reg in POLLED and frame.phy in polled:
            frame.kind = "poll"
    return runs, problems


def table_ends(runs, table):
    """End time of every complete start-up run."""
    return [written[-1].end for _, _, written in runs
            if len(written) == len(table) and all(f.state == "whole" for f in written)]


# ---------------------------------------------------------------- tracks
class Track:
    """A value whose changes are known to fall within time windows.

    A value of None stands for any value.
    """

    def __init__(self, initial):
        self.initial = initial
        self.changes = []

    def add(self, low, high, value):
        self.changes.append((low, high, value))

    def values(self, low, high):
        current = {self.initial}
        for start, end, value in sorted(self.changes, key=lambda change: change[0]):
            if end < low:
                current = {value}
            elif start <= high:
                current.add(value)
        return current


class Poller:
    """Poll results as STATUS and PHY_LINK_CHANGES show them.

    A state is (link changes, link, auto-negotiation complete, register 9
    bit 9, register 10 bit 11, resets applied). A clk_proc reset clears the
    counter and keeps the poll results, because the PHY is not reset. A
    clk_proc PLL unlock clears both. The old and the new state are followed
    until the unit has taken the reset.
    """

    def __init__(self):
        self.events = []

    def poll(self, frame):
        self.events.append((frame.end, "poll", frame))

    def reset(self, low, high, clear):
        self.events.append((low, "clear" if clear else "reset", None))
        self.events.append((high, "settle", None))

    def states(self, low, high):
        states = {(0, 0, 0, 0, 0, 0)}
        seen = set()
        resets = 0
        for time, kind, frame in sorted(self.events, key=lambda event: event[0]):
            if time > high:
                break
            if kind == "poll":
                if time >= low:
                    seen |= states
                next_states = set()
                for count, link, autoneg, advertised, partner, epoch in states:
                    if frame.reg == 1:
                        present = frame.data != ABSENT
                        up = frame.data >> 2 & present
                        next_states.add((count + (up != link), up, frame.data >> 5 & present, advertised,
                                         partner, epoch))
                    elif frame.reg == 9:
                        next_states.add((count, link, autoneg, frame.data >> 9 & 1, partner, epoch))
                    else:
                        next_states.add((count, link, autoneg, advertised, frame.data >> 11 & 1, epoch))
                states = next_states
            elif kind in ("reset", "clear"):
                resets += 1
                if time >= low:
                    seen |= states
                if kind == "clear":
                    states = states | {(0, 0, 0, 0, 0, resets)}
                else:
                    states = states | {(0,) + state[1:5] + (resets,) for state in states}
            else:
                if time >= low:
                    seen |= states
                states = {state for state in states if state[5] >= resets}
        return seen | states

    def status_bits(self, low, high):
        return {(link, autoneg, link & advertised & partner)
                for _, link, autoneg, advertised, partner, _ in self.states(low - MARGIN_PS, high + MARGIN_PS)}

    def counts(self, low, high):
        return {state[0] for state in self.states(low - MARGIN_PS, high + MARGIN_PS)}


# ---------------------------------------------------------------- tracker
class Command:
    def __init__(self, low, high, value, item):
        self.low, self.high = low, high
        self.op, self.phy, self.reg, self.data = command_fields(value)
        self.item = item
        self.frame = None
        self.meets = None

    def label(self):
        return "MDIO_COMMAND %s of PHY %d register %d by %s" % (self.op, self.phy, self.reg, self.item)


class Tracker:
    """What the MDIO registers and STATUS may read, from the frame log.

    The exchange calls command() for every MDIO_COMMAND write, in request
    order, and predict() for every read of STATUS, MDIO_RESULT and
    PHY_LINK_CHANGES.
    """

    def __init__(self, log, case, proc_resets, unlocks=()):
        self.log = log
        self.entry = settings(case)
        self.table = self.entry["startup"]
        self.polled = {self.entry["phy_address"], registers.SHELL[PHY_ADDRESS][2]} | written_addresses(case)
        self.runs, self.problems = classify(log, self.table, self.polled)
        self.commands = []
        self.refused = 0

        # clk_proc resets: the unit takes one when the frame in progress
        # ends, and at once at a PLL unlock
        self.proc_resets = []
        self.unlocked = set()
        for start, end in proc_resets:
            running = [f for f in log.frames if f.start <= start <= f.end]
            unlock = any(low <= start <= high for low, high in unlocks)
            finish = max([end] + ([] if unlock else [f.end for f in running]))
            self.proc_resets.append((start, end, finish))
            if unlock:
                self.unlocked.add(start)

        self.poller = Poller()
        for frame in log.frames:
            if frame.kind == "poll" and frame.state in ("whole", "absent"):
                self.poller.poll(frame)
        for start, _, finish in self.proc_resets:
            self.poller.reset(start, finish + MARGIN_PS, start in self.unlocked)

        # Start-up table written since the last PHY reset
        self.table_written = Track(0)
        for end in table_ends(self.runs, self.table):
            self.table_written.add(end, end + MARGIN_PS, 1)
        for fall in log.falls():
            late = max([finish for start, _, finish in self.proc_resets if start <= fall <= finish] + [fall])
            self.table_written.add(fall, late + MARGIN_PS, 0)

    # ------------------------------------------------------------ context
    def cut(self, frame):
        """Whether a clk_proc reset started during the frame, which loses its result."""
        return any(frame.start <= start <= frame.end for start, _, _ in self.proc_resets)

    def running(self, low, high):
        """Frames in progress at some time within [low, high]."""
        return [f for f in self.log.frames if f.start <= high and f.end >= low]

    def finishing(self, time):
        """Whether the unit may still finish a frame across a clk_proc reset."""
        return [(start, end, finish) for start, end, finish in self.proc_resets if start <= time <= finish + MARGIN_PS]

    def pending(self, low, high):
        """Values of 'host operation pending' within [low, high]."""
        values = set()
        for command in self.commands:
            first, last = self.ends(command)
            if command.low <= high and last + MARGIN_PS >= low:
                values.add(1)
                if not (command.high <= low and first - MARGIN_PS >= high):
                    values.add(0)
        return values or {0}

    def ends(self, command):
        """Earliest and latest end of a host operation.

        A clk_proc reset ends one that has no frame or whose frame it cut. A
        frame cut by a PHY reset ends at the reset, which the log gives as its
        end.
        """
        frame = command.frame
        for start, _, finish in self.proc_resets:
            if start >= command.low and (frame is None or frame.start <= start <= frame.end):
                return finish, finish
        if frame is None:
            return float("inf"), float("inf")
        return frame.end, frame.end

    # ------------------------------------------------------------ commands
    def command(self, value, low, high, seen, label):
        """Status of an MDIO_COMMAND write: 0, 1 or None when either may be seen."""
        busy, certain = self.unit_busy(low, high)
        if certain:
            status = registers.REJECTED
        elif busy == {0}:
            status = registers.DONE
        else:
            status = None
        taken = status if status is not None else (seen[0] if seen is not None else registers.DONE)
        if taken == registers.DONE:
            self.accept(Command(low, high, value, label))
        else:
            self.refused += 1
        return status

    def accept(self, command):
        if command.op == "read" and command.reg in POLLED and command.phy in self.polled:
            raise MdioError("%s cannot be told apart from a poll" % command.label())
        taken = {id(c.frame) for c in self.commands if c.frame is not None}
        for frame in self.log.frames:
            if (frame.kind is None and id(frame) not in taken and frame.start >= command.low - MARGIN_PS
                    and (frame.op, frame.phy, frame.reg) == (command.op, command.phy, command.reg)
                    and (command.op == "read" or frame.state == "cut" or frame.data == command.data)):
                command.frame = frame
                frame.kind = "host " + command.op
                frame.command = command
                break
        kinds = {f.kind for f in self.running(command.low, command.high) if f is not command.frame}
        command.meets = sorted(kind for kind in kinds if kind)
        self.commands.append(command)

    # ------------------------------------------------------------ reads
    def predict(self, name, low, high):
        """Checker of a read of STATUS, MDIO_RESULT or PHY_LINK_CHANGES: data -> error or None."""
        if name == "STATUS":
            bits = self.poller.status_bits(low, high)
            table = self.table_written.values(low - MARGIN_PS, high + MARGIN_PS)

            def verify(data):
                found = (data >> STATUS_LINK & 1, data >> 8 & 1, data >> 9 & 1)
                if found not in bits:
                    return "STATUS 0x%x, bits 9:7 expected one of %s" % (
                        data, ", ".join("%d%d%d" % (b[2], b[1], b[0]) for b in sorted(bits)))
                if data >> STATUS_TABLE & 1 not in table:
                    return "STATUS 0x%x, start-up table bit expected %s" % (data, sorted(table))
                return None
            return verify
        if name == "PHY_LINK_CHANGES":
            counts = self.poller.counts(low, high)
            return lambda data: None if data in counts else \
                "PHY_LINK_CHANGES %d, expected one of %s" % (data, sorted(counts))
        if name == "MDIO_RESULT":
            return self._result(low, high)
        return None

    def unit_busy(self, low, high):
        """(values of busy, refusal certain) within [low, high]."""
        busy = self.pending(low, high)
        finishing = self.finishing(low) or self.finishing(high)
        if busy == {1} or any(end <= low and high < finish - MARGIN_PS for _, end, finish in finishing):
            return {1}, True
        if finishing:
            busy = busy | {1}
        return busy, False

    def _result(self, low, high):
        busy, certain = self.unit_busy(low, high)
        if not certain and self.not_ready(low, high):
            busy = {0, 1}
        done = Track(0)
        cut = Track(0)
        data = Track(0)
        for command in self.commands:
            done.add(command.low, command.high, 0)
            cut.add(command.low, command.high, 0)
            frame = command.frame
            if frame is None or self.cut(frame):
                continue
            done.add(frame.end, frame.end + MARGIN_PS, 1)
            # a frame cut by a PHY reset is marked and keeps the read data
            if frame.state == "cut":
                cut.add(frame.end, frame.end + MARGIN_PS, 1)
            elif command.op == "read":
                data.add(frame.end, frame.end + MARGIN_PS, frame.data)
        for start, _, finish in self.proc_resets:
            for track in (done, cut, data):
                track.add(start, finish + MARGIN_PS, 0)
        done_values = done.values(low - MARGIN_PS, high)
        cut_values = cut.values(low - MARGIN_PS, high)
        data_values = data.values(low - MARGIN_PS, high)
        table = self.table_written.values(low - MARGIN_PS, high + MARGIN_PS)

        def verify(value):
            fields = ((value >> 31 & 1, busy, "busy"), (value >> 30 & 1, done_values, "done"),
                      (value >> 29 & 1, table, "start-up table written"),
                      (value >> 28 & 1, cut_values, "cut by a PHY reset"),
                      (value & 0xFFFF, data_values, "read data"))
            for found, allowed, what in fields:
                if found not in allowed and None not in allowed:
                    return "MDIO_RESULT 0x%08x, %s expected %s" % (
                        value, what, " or ".join("0x%x" % v for v in sorted(allowed, key=str)))
            if value & 0x0FFF0000:
                return "MDIO_RESULT 0x%08x, bits 27:16 expected 0" % value
            return None
        return verify

    def not_ready(self, low, high):
        """Within a PHY reset or before its start-up table ends, busy is not specified."""
        for rise, fall, written in self.runs:
            ends = [f.end for f in written]
            done = ends[-1] if len(written) == len(self.table) else fall
            if low <= done + MARGIN_PS and high >= rise:
                return True
        for fall in self.log.falls():
            rise = min([r for r in self.log.rises() if r > fall], default=float("inf"))
            if low <= rise and high >= fall:
                return True
        return False


# ---------------------------------------------------------------- frame checks
def check_frames(tracker, case, proc_resets, unlocks, eth_resets, end_time):
    """Lines (passed, text) for the frame log against the case."""
    log = tracker.log
    entry = tracker.entry
    table = tracker.table
    lines = []

    def result(ok, text):
        lines.append((ok, text))

    # Start-up table after every PHY reset release
    falls = log.falls()
    for rise, fall, written in tracker.runs:
        label = "start-up after phy_reset_n rose at %.3f us" % (rise / 1e6)
        problems = []
        due = rise + READY_PS
        if written and not due - MARGIN_PS <= written[0].start <= due + START_LATE_PS:
            problems.append("first write starts %.3f us after the release, expected %.3f to %.3f"
                            % ((written[0].start - rise) / 1e6, READY_PS / 1e6,
                               (READY_PS + START_LATE_PS) / 1e6))
        early = [f for f in log.frames if rise < f.start < (written[0].start if written else fall)
                 and f.kind != "startup"]
        if early:
            problems.append("%s before the table" % early[0].label())
        for position, (frame, row) in enumerate(zip(written, table)):
            expected = ("write",) + tuple(row)
            got = (frame.op, frame.phy, frame.reg, frame.data)
            if frame.state == "cut" and fall != float("inf") and position == len(written) - 1:
                if got[:3] != expected[:3]:
                    problems.append("entry %d cut by the PHY reset is %s, expected %s" % (position, got, expected))
                continue
            if got != expected or frame.state != "whole":
                problems.append("entry %d is %s %d %d 0x%04x (%s), expected write %d %d 0x%04x"
                                % ((position,) + got + (frame.state,) + tuple(row)))
            if position and frame.start - written[position - 1].end > TABLE_GAP_PS:
                problems.append("entry %d starts %.3f us after entry %d"
                                % (position, (frame.start - written[position - 1].end) / 1e6, position - 1))
        complete = len(written) == len(table)
        needed = rise + READY_PS + START_LATE_PS + len(table) * (FRAME_PS + TABLE_GAP_PS)
        if not complete and fall == float("inf") and needed < end_time:
            problems.append("%d of %d table writes" % (len(written), len(table)))
        if fall != float("inf") and not complete:
            label += ", cut by the PHY reset at %.3f us after %d writes" % (fall / 1e6, len(written))
        if problems:
            result(False, "mdio: %s: FAIL %s" % (label, "; ".join(problems[:3])))
        elif complete:
            result(True, "mdio: %s: ok, %d writes, the first %.3f us after the release"
                   % (label, len(table), (written[0].start - rise) / 1e6))
        else:
            result(None, "mdio: %s" % label)

    # Every PHY reset after power-up has a cause and lasts long enough
    first_rise = min(log.rises(), default=float("inf"))
    for fall in [time for time in falls if time > first_rise]:
        rise = min([r for r in log.rises() if r > fall], default=None)
        causes = [low for low, high in unlocks + eth_resets if low - MARGIN_PS <= fall <= high + RESET_CAUSE_PS]
        label = "phy_reset_n fell at %.3f us" % (fall / 1e6)
        if not causes:
            result(False, "mdio: %s: FAIL no PLL unlock or Ethernet reset before it" % label)
        elif rise is not None and rise - fall < RESET_LOW_PS:
            result(False, "mdio: %s: FAIL low for %.3f us, %.3f us required"
                   % (label, (rise - fall) / 1e6, RESET_LOW_PS / 1e6))
        else:
            result(True, "mdio: %s: ok, %s" % (label, "low to the end" if rise is None else
                                                "low for %.3f us" % ((rise - fall) / 1e6)))
    for low, high in unlocks:
        if not [fall for fall in falls if low - MARGIN_PS <= fall <= high + RESET_CAUSE_PS]:
            result(False, "mdio: clk_proc PLL unlock at %.3f us: FAIL phy_reset_n did not fall" % (low / 1e6))

    # Host commands and their frames
    for command in tracker.commands:
        frame = command.frame
        if frame is None:
            if command.high + 2 * FRAME_PS < end_time and not any(
                    start >= command.low for start, _, _ in tracker.proc_resets):
                result(False, "mdio: %s: FAIL no frame" % command.label())
            continue
        # behind the frame in progress, and behind a start-up table that is
        # running or waits for the PHY reset and ready time
        latest = max([command.high] + [f.end for f in tracker.running(command.low, command.high)
                                       if f is not frame])
        for rise, _, written in tracker.runs:
            begin = max([fall for fall in falls if fall < rise], default=0)
            if written and begin <= command.high <= written[-1].end:
                latest = max(latest, written[-1].end)
        if frame.start > latest + START_LATE_PS:
            result(False, "mdio: %s: FAIL frame starts %.3f us after the command"
                   % (command.label(), (frame.start - command.high) / 1e6))
        elif frame.state not in ("whole", "absent", "cut"):
            result(False, "mdio: %s: FAIL frame %s" % (command.label(), frame.state))
        else:
            result(True, "mdio: %s: ok, frame at %.3f us %s%s" % (
                command.label(), frame.start / 1e6, frame.state,
                ", met " + " and ".join(command.meets) if command.meets else ""))
    meets = [command.meets for command in tracker.commands]
    for position, expected in enumerate(entry["meets"]):
        found = meets[position] if position < len(meets) else None
        wanted = [] if expected is None else [expected]
        result(found == wanted, "mdio: accepted command %d meets %s%s" % (
            position, expected or "nothing", "" if found == wanted else ": FAIL it meets %s" % (found,)))

    # Host reads return what the case expects
    reads = [c.frame for c in tracker.commands if c.op == "read" and c.frame is not None]
    for position, expected in enumerate(entry["host_reads"]):
        value = registers_number(expected)
        if position >= len(reads):
            result(False, "mdio: host read %d: FAIL not made" % position)
        else:
            result(reads[position].data == value, "mdio: host read %d (%s): %s" % (
                position, reads[position].label(), "ok, 0x%04x" % value if reads[position].data == value
                else "FAIL 0x%04x, expected 0x%04x" % (reads[position].data, value)))

    # Polls: registers 1, 9 and 10 in turn, about every 2^16 cycles
    lines += check_polls(tracker, end_time)

    # Every frame has its place
    for frame in log.frames:
        if frame.kind is None:
            result(False, "mdio: %s: FAIL no start-up entry, host command or poll made it" % frame.label())
        elif frame.state == "broken" or (frame.state == "absent" and frame.kind == "startup"):
            result(False, "mdio: %s: FAIL %s" % (frame.label(), frame.state))

    # Where each clk_proc reset landed
    for position, expected in enumerate(entry["resets_in"]):
        if position >= len(proc_resets):
            result(False, "mdio: clk_proc reset %d: FAIL none" % position)
            continue
        start = proc_resets[position][0]
        inside = [f for f in log.frames if f.start <= start <= f.end]
        found = inside[0] if inside else None
        where = "between frames" if found is None else "at bit %d of the %s frame to PHY %d register %d " \
            "from %.3f us (%s)" % (found.bit(start), found.kind or "unplanned", found.phy, found.reg,
                                  found.start / 1e6, found.state)
        ok = found is not None and found.kind == expected
        result(ok, "mdio: clk_proc reset at %.3f us %s%s" % (start / 1e6, where,
                                                            "" if ok else ": FAIL expected in a %s frame" % expected))

    # Final PHY registers
    for phy, reg, value in entry["registers"]:
        found = log.final.get((int(phy), int(reg)))
        value = registers_number(value)
        result(found == value, "mdio: PHY %d register %d at the end: %s" % (
            phy, reg, "ok, 0x%04x" % value if found == value else
            "FAIL %s, expected 0x%04x" % ("missing" if found is None else "0x%04x" % found, value)))
    return lines


def check_polls(tracker, end_time):
    lines = []
    polls = [f for f in tracker.log.frames if f.kind == "poll"]
    groups = []
    for frame in polls:
        if frame.reg == POLLED[0] or not groups:
            groups.append([frame])
        else:
            groups[-1].append(frame)
    # A group cut short by a reset starts again with register 1
    stops = [start for start, _, _ in tracker.proc_resets] + tracker.log.falls()
    order = [g for g in groups if [f.reg for f in g] != list(POLLED) and g[-1].end + 3 * FRAME_PS < end_time]
    for group in order:
        if not any(group[0].start <= stop <= group[-1].end + MARGIN_PS for stop in stops):
            lines.append((False, "mdio: poll at %.3f us: FAIL registers %s, expected 1, 9, 10"
                          % (group[0].start / 1e6, [f.reg for f in group])))
    interrupts = [r for r in tracker.log.resets] + [(start, 0) for start, _, _ in tracker.proc_resets]
    checked = 0
    for first, second in zip(groups, groups[1:]):
        if any(first[0].start < time < second[0].start for time, _ in interrupts):
            continue
        gap = second[0].start - first[0].start
        if not POLL_PS - POLL_SLACK_PS <= gap <= POLL_PS + POLL_SLACK_PS:
            lines.append((False, "mdio: poll at %.3f us: FAIL %.1f us after the one before, expected %.1f"
                          % (second[0].start / 1e6, gap / 1e6, POLL_PS / 1e6)))
        checked += 1
    # the first poll after a table or a clk_proc reset
    starts = table_ends(tracker.runs, tracker.table) + [finish for _, _, finish in tracker.proc_resets]
    for start in starts:
        following = [g[0].start for g in groups if g[0].start > start]
        limit = start + POLL_PS + POLL_SLACK_PS
        if (not following or following[0] > limit) and limit < end_time and not any(
                start < time < limit for time in stops):
            lines.append((False, "mdio: FAIL no poll within %.1f us of %.3f us" % ((limit - start) / 1e6, start / 1e6)))
    if groups:
        lines.append((True, "mdio: %d polls, %d intervals checked" % (len(groups), checked)))
    return lines
