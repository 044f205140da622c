# =============================================================================
# exchange.py : register requests, ARP and echo against the image
# =============================================================================

import itertools
import struct

from . import host, registers

# A register write takes effect after its request has arrived and before its
# reply has left. Settings reach the transmitter through a handshake, so a
# microsecond is added to the end of that window.
TRANSFER_MARGIN_PS = 1_000_000

# No latency is specified for answers. The checker requires each within 1 ms
# of its request, or of the answer before it when requests queue.
ANSWER_LIMIT_PS = 1_000_000_000


class Timeline:
    """Register values that change at times known only within a window."""

    def __init__(self):
        self.changes = {name: [] for name in registers.TIMED}
        self.reset = host.reset_settings()
        self.reset["RANGE_SAMPLES"] = registers.SHELL[registers.ADDRESSES["RANGE_SAMPLES"]][2]

    def add(self, name, low, high, value):
        self.changes[name].append((low, high, value))

    def values(self, name, low, high=None):
        """Values that may be in force at some time within [low, high]."""
        high = low if high is None else high
        values = {self.reset[name]}
        for start, end, value in self.changes[name]:
            if end < low:
                values = {value}
            elif start <= high:
                values.add(value)
        return sorted(values)

    def settings(self, low, high=None, names=registers.NETWORK):
        """Every combination of the network registers that may be in force."""
        choices = [self.values(name, low, high) for name in names]
        return [dict(zip(names, combination)) for combination in itertools.product(*choices)]

    def changed(self):
        return any(self.changes.values())


class Swap:
    """The start of a ping, at which a pending commit swaps the banks."""

    def __init__(self, key, low, high):
        self.key = key
        self.low, self.high = low, high


class Answer:
    """An answer the image owes to one host frame."""

    def __init__(self, item, time, kind):
        self.item = item
        self.time = time
        self.kind = kind
        self.request = item.request
        self.payload = None
        self.outcomes = None
        self.repeat_of = None
        self.frame = None
        self.received = None
        self.errors = []


class Exchange:
    """Executes the host frames in arrival order against a register file.

    The checker passes the answers it received, so the window of every
    request ends at its reply and an outcome that depends on when a bank
    swap fell is taken from the reply. The emulator passes exact times.
    """

    def __init__(self, beams, memory, swaps):
        self.file = registers.RegisterFile(beams, memory)
        self.state = registers.BankState()
        self.swaps = swaps
        self.due = None
        self.banks = [(None, 0, self.file.snapshot())]
        self.timeline = Timeline()
        self.problems = []
        self.ambiguous_swap = None
        self.last = None

    # ------------------------------------------------------------ bank swaps
    def _swap(self, index):
        self.state = self.state.swapped()
        self.due = None
        self.banks.append((index, self.state.active, self.file.snapshot()))

    def _commit(self, low, high):
        if self.state.pending:
            return
        self.state = registers.BankState(self.state.active, True)
        for index, swap in enumerate(self.swaps):
            if swap.high < low:
                continue
            if swap.low <= high:
                self.ambiguous_swap = index if self.ambiguous_swap is None else self.ambiguous_swap
                self.problems.append("commit executes near the start of %s, so the swap ping "
                                     "is not known" % (swap.key,))
            self.due = index
            return

    def _advance(self, low, high):
        """Swaps due before the window; True when one may fall inside it."""
        if self.due is None:
            return False
        swap = self.swaps[self.due]
        if swap.high < low:
            self._swap(self.due)
            return False
        return swap.low <= high

    def finish(self):
        if self.due is not None:
            self._swap(self.due)

    def bank_of(self, swap_index):
        """(active bank, memory) for the ping of a swap index."""
        bank, memory = 0, self.banks[0][2]
        for index, active, snapshot in self.banks[1:]:
            if index <= swap_index:
                bank, memory = active, snapshot
        return bank, memory

    # ------------------------------------------------------------ addressing
    def addressed(self, item, time):
        """Whether the image takes the frame, from the settings at its arrival."""
        frame = item.frame
        answers = set()
        for settings in self.timeline.settings(time):
            mac = int.from_bytes(frame[0:6], "big")
            kind = host.classify(frame)
            if item.kind == "arp":
                target = struct.unpack(">I", frame[38:42])[0]
                answers.add(kind == "arp" and target == settings["SOURCE_IP"])
                continue
            to_device = mac == host.device_mac(settings) and \
                struct.unpack(">I", frame[30:34])[0] == settings["SOURCE_IP"]
            if item.kind == "ping":
                answers.add(to_device and kind == "icmp" and frame[34] == 8)
            else:
                port = struct.unpack(">H", frame[36:38])[0]
                answers.add(to_device and kind == "udp" and port == settings["REGISTER_PORT"])
        if len(answers) > 1:
            self.problems.append("%s arrives while the device address changes" % item.label)
        return True in answers

    # ------------------------------------------------------------ requests
    def request(self, answer, low, high, observed=None):
        """Execute a register request within [low, high]; observed is its reply payload."""
        request = answer.request
        key = (request["client_ip"], request["client_port"], request["session"], request["sequence"])
        if self.last is not None and self.last[0] == key:
            answer.repeat_of = self.last[1]
            answer.payload = self.last[1].payload
            return
        overlap = self._advance(low, high)
        outcomes = []
        for position, (operation, address, data) in enumerate(request["ops"]):
            seen = None
            if observed is not None and len(observed) >= host.REQUEST_HEADER + 8 * (position + 1):
                offset = host.REQUEST_HEADER + 8 * position
                seen = (observed[offset + 1], struct.unpack(">I", observed[offset + 4:offset + 8])[0])
            outcome = self.file.outcome(operation, address, data, self.state)
            if overlap:
                after = self.file.outcome(operation, address, data, self.state.swapped())
                before_fits = seen is None or outcome.matches(*seen)
                if not before_fits and after.matches(*seen):
                    self._swap(self.due)
                    overlap = False
                    outcome = after
            effect = outcome.effect
            if effect is not None and effect[0] == "commit":
                if overlap:
                    self.problems.append("%s commits while the bank swap may be in progress"
                                         % answer.item.label)
                self._commit(low, high)
            else:
                self.state = self.file.apply(outcome, self.state)
            if effect is not None and effect[0] == "shell":
                name = registers.SHELL[effect[1]][0]
                if name in registers.TIMED:
                    self.timeline.add(name, low, high + TRANSFER_MARGIN_PS, effect[2])
                elif name in registers.UNMODELLED and effect[2] != registers.SHELL[effect[1]][2]:
                    self.problems.append("%s writes %s, whose effect on the beams is not modelled"
                                         % (answer.item.label, name))
            if effect is not None and effect[0] == "trim":
                index = effect[1]
                reset = 65536 if index % 2 == 0 else 0
                if effect[2] != reset:
                    self.problems.append("%s writes a trim, whose effect on the beams is not "
                                         "modelled" % answer.item.label)
            if outcome.status is None:
                status = seen[0] if seen is not None and outcome.matches(seen[0], seen[1]) \
                    else registers.DONE
                outcome = registers.Outcome(status, outcome.data, outcome.effect)
            outcomes.append(outcome)
        answer.outcomes = outcomes
        answer.payload = host.reply_payload(request, outcomes, observed)
        self.last = (key, answer)


def formed(item):
    """A register request of legal length and count."""
    payload = host.udp_payload(item.frame[:-4])
    if len(payload) < host.REQUEST_HEADER:
        return False
    count = struct.unpack(">H", payload[8:10])[0]
    return 1 <= count <= registers.MAX_OPERATIONS and len(payload) == host.REQUEST_HEADER + 8 * count


# ---------------------------------------------------------------- checker side
def check(items, log, received, swaps, beams, memory, end_time, out):
    """Compare answers with the model; returns (exchange, problems, lines).

    log holds the host frames as sent (time, flags, frame) and received the
    answers seen, by kind: 'register', 'arp' and 'icmp' lists of (index,
    time, frame). Each line is (passed, text), with passed None for a note.
    """
    exchange = Exchange(beams, memory, swaps)
    problems = exchange.problems
    queues = {kind: list(frames) for kind, frames in received.items()}
    answers = []
    lines = []
    for item, (time, flags, frame) in zip(items, log):
        if item.fcs_bad:
            lines.append((item.index, None, "%s: no answer due (bad FCS)" % item.label))
            continue
        if not exchange.addressed(item, time):
            lines.append((item.index, None, "%s: no answer due (another address or port)"
                          % item.label))
            continue
        if item.kind in ("arp", "ping"):
            answers.append(Answer(item, time, "arp" if item.kind == "arp" else "icmp"))
            continue
        if not formed(item):
            lines.append((item.index, None, "%s: no answer due (length or operation count)"
                          % item.label))
            continue
        answer = Answer(item, time, "register")
        queue = queues["register"]
        answer.received = queue.pop(0) if queue else None
        high = answer.received[1] if answer.received else float("inf")
        exchange.request(answer, time, high, host.udp_payload(answer.received[2][:-4])
                         if answer.received else None)
        answers.append(answer)
    exchange.finish()

    for answer in answers:
        if answer.kind != "register":
            queue = queues[answer.kind]
            answer.received = queue.pop(0) if queue else None

    # Every answer: present, in time, and exactly as the model builds it
    previous = 0
    for answer in answers:
        label = answer.item.label
        if answer.received is None:
            if answer.time + ANSWER_LIMIT_PS <= end_time:
                answer.errors.append("no answer")
            else:
                lines.append((answer.item.index, None, "%s: not checked (run ends within 1 ms)"
                              % label))
                answer.errors = None
            continue
        index, time, frame = answer.received
        start = max(answer.time, previous)
        if not answer.time < time <= start + ANSWER_LIMIT_PS:
            answer.errors.append("answer at %.1f us, request ended at %.1f us"
                                 % (time / 1e6, answer.time / 1e6))
        previous = time
        frame_start = time - host.wire_ps(frame)
        candidates = exchange.timeline.settings(frame_start)
        identification = struct.unpack(">H", frame[18:20])[0] if len(frame) >= 20 else 0
        expected = []
        for settings in candidates:
            if answer.kind == "arp":
                expected.append(host.arp_reply(answer.item.frame, settings))
            elif answer.kind == "icmp":
                expected.append(host.echo_reply(answer.item.frame, settings, identification))
            else:
                expected.append(host.register_reply(answer.request, settings, answer.payload,
                                                    identification))
        if frame not in expected:
            answer.errors.append(describe(answer, frame, expected[0]))
    for kind, queue in queues.items():
        for index, time, _ in queue:
            problems.append("packet %d: %s answer that no host frame asked for" % (index, kind))

    for answer in answers:
        if answer.errors is None:
            continue
        label = answer.item.label
        if answer.errors:
            lines.append((answer.item.index, False, "%s: FAIL %s"
                          % (label, "; ".join(answer.errors[:3]))))
        else:
            what = answer.kind
            if answer.repeat_of is not None:
                what = "repeat answered from the reply to %s" % answer.repeat_of.item.label
            elif answer.outcomes is not None:
                statuses = [o.status for o in answer.outcomes]
                what = "%d operations, status %s" % (len(statuses), summary(statuses))
            lines.append((answer.item.index, True, "%s: ok, %s" % (label, what)))
    return exchange, problems, [line[1:] for line in sorted(lines, key=lambda line: line[0])]


def summary(statuses):
    counts = {}
    for status in statuses:
        counts[status] = counts.get(status, 0) + 1
    return ", ".join("%d x%d" % (status, count) for status, count in sorted(counts.items()))


def describe(answer, frame, expected):
    if len(frame) != len(expected):
        return "answer of %d bytes, expected %d" % (len(frame), len(expected))
    if answer.kind == "register":
        payload = host.udp_payload(frame[:-4])
        wanted = host.udp_payload(expected[:-4])
        if payload[:12] != wanted[:12]:
            return "reply header %s, expected %s" % (payload[:12].hex(), wanted[:12].hex())
        for position in range((len(wanted) - 12) // 8):
            got = payload[12 + 8 * position:20 + 8 * position]
            want = wanted[12 + 8 * position:20 + 8 * position]
            if got != want:
                return ("operation %d at 0x%04x: status %d data 0x%08x, expected status %d "
                        "data 0x%08x" % (position, struct.unpack(">H", want[2:4])[0], got[1],
                                         struct.unpack(">I", got[4:])[0], want[1],
                                         struct.unpack(">I", want[4:])[0]))
    first = next(i for i, (a, b) in enumerate(zip(frame, expected)) if a != b)
    return "byte %d is 0x%02x, expected 0x%02x" % (first, frame[first], expected[first])
