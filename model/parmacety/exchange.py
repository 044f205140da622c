# =============================================================================
# exchange.py : register requests, ARP and echo against the image
# =============================================================================

import itertools
import struct

import numpy as np

from . import host, mdio, registers, tables

# A register write takes effect after its request has arrived and before its
# reply has left. Settings reach the transmitter through a handshake, so a
# microsecond is added to the end of that window.
TRANSFER_MARGIN_PS = 1_000_000

# No latency is specified for answers. The checker requires each within 1 ms
# of its request, or of the answer before it when requests queue.
ANSWER_LIMIT_PS = 1_000_000_000

# The request ring stays held for a few cycles after rst_proc ends, so a
# request ending that soon after may be refused.
RING_HOLD_PS = 250_000

# The PHY model logs a frame in the middle of the first idle byte, and TXC
# follows the output cells by a quarter cycle, so the last FCS byte has left
# the output cell at most one byte time before the logged end.
FCS_LOG_LAG_PS = 8_000

# A requested reset follows the return of its reply slot across to clk_proc
RESET_AFTER_REPLY_PS = 1_000_000

# A requested rst_proc empties the request ring before register access can
# take the next request. After a requested rst_eth_rx register access may
# start a waiting request before the ring's handshake clears it, and a
# started request is completed.
RING_RESETS = ("proc",)

# A receive counter may lag a frame by its handshake
COUNTER_LAG_PS = 2_000_000

STATUS_FIXED_MASK = 0x30
STATUS_FIXED = 0x30
STATUS_COMMIT = 0x08
STATUS_SDRAM_READY = 0x40

# SDRAM ready follows each release of rst_sdram after the 200 us power-up
# wait, the precharge, eight refreshes and the mode register, then crosses to
# clk_proc. Until the first release is logged it may be low for this long.
SDRAM_INIT_PS = 250_000_000
SDRAM_POWER_UP_PS = 500_000_000


class Timeline:
    """Register values that change at times known only within a window."""

    def __init__(self):
        self.changes = {name: [] for name in registers.TIMED}
        self.reset = host.reset_settings()
        for name in registers.TIMED:
            self.reset.setdefault(name, registers.SHELL[registers.ADDRESSES[name]][2])
        self.trims = []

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

    # ------------------------------------------------------------ trims
    def add_trim(self, low, high, index, value):
        self.trims.append((low, high, index, value))

    def trims_between(self, low, high, limit=6):
        """Trim words (one per part, real at even index) that conditioning may
        use for a period read within [low, high], as a list of arrays, or None
        when more than `limit` writes fall inside the window."""
        base = np.zeros(2 * tables.ELEMENTS, dtype=np.int64)
        base[0::2] = 65536
        open_writes = []
        for start, end, index, value in self.trims:
            if end < low:
                base[index] = value
            elif start <= high:
                open_writes.append((index, value))
        if len(open_writes) > limit:
            return None
        result = []
        for taken in itertools.product((False, True), repeat=len(open_writes)):
            words = base.copy()
            for use, (index, value) in zip(taken, open_writes):
                if use:
                    words[index] = value
            if not any(np.array_equal(words, other) for other in result):
                result.append(words)
        return result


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
        self.resets = []
        self.window = None
        self.note = ""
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
        self.store = registers.RepeatStore()
        self.executed = []
        self.counters = None
        self.status_fixed = False
        self.sdram_waits = [(0, SDRAM_POWER_UP_PS)]
        self.mdio = None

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

    def processing_reset(self, low, high, keep_store=False):
        """rst_proc: registers to reset values, tables kept. The repeat store is
        kept through a reset that a RESET write requests and cleared otherwise."""
        if self.state.active or self.state.pending or self.due is not None:
            self.problems.append("a clk_proc reset with bank %d active or a commit pending is not "
                                 "modelled" % self.state.active)
        self.file.reset()
        self.state = registers.BankState()
        if not keep_store:
            self.store.clear()
        for name in registers.TIMED:
            value = self.timeline.reset[name]
            if self.timeline.values(name, low) != [value]:
                self.timeline.add(name, low, high, value)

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
        session = registers.session_key(request)
        answer.window = (low, high)
        stored = self.store.lookup(session, request["sequence"])
        if stored is not None:
            answer.repeat_of = stored
            answer.payload = stored.payload
            return
        overlap = self._advance(low, high)
        outcomes = []
        for position, (operation, address, data) in enumerate(request["ops"]):
            seen = None
            if observed is not None and len(observed) >= host.REQUEST_HEADER + 8 * (position + 1):
                offset = host.REQUEST_HEADER + 8 * position
                seen = (observed[offset + 1], struct.unpack(">I", observed[offset + 4:offset + 8])[0])
            outcome = self.file.outcome(operation, address, data, self.state)
            if operation == registers.READ:
                self._predict(outcome, address, low, high, overlap)
            if overlap:
                after = self.file.outcome(operation, address, data, self.state.swapped())
                before_fits = seen is None or outcome.matches(*seen)
                if not before_fits and after.matches(*seen):
                    self._swap(self.due)
                    overlap = False
                    outcome = after
            if self.mdio is not None and operation == registers.WRITE and address == mdio.COMMAND:
                outcome = self._mdio_command(outcome, data, low, high, seen, answer.item.label)
            effect = outcome.effect
            if seen is not None and outcome.verify is not None:
                error = outcome.verify(seen[1])
                if error:
                    answer.errors.append("operation %d at 0x%04x: %s" % (position, address, error))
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
                self.timeline.add_trim(low, high + TRANSFER_MARGIN_PS, effect[1], effect[2])
            if outcome.status is None:
                status = seen[0] if seen is not None and outcome.matches(seen[0], seen[1]) \
                    else registers.DONE
                outcome = registers.Outcome(status, outcome.data, outcome.effect)
            outcomes.append(outcome)
        answer.outcomes = outcomes
        answer.payload = host.reply_payload(request, outcomes, observed)
        answer.resets = registers.reset_domains(request["ops"])
        self.store.store(session, request["sequence"], answer)
        self.executed.append(answer)

    def _mdio_command(self, outcome, data, low, high, seen, label):
        """An MDIO_COMMAND write is refused while a host operation is pending."""
        try:
            status = self.mdio.command(data & registers.SHELL[mdio.COMMAND][3], low, high, seen, label)
        except mdio.MdioError as error:
            self.problems.append(str(error))
            return outcome
        if status is None:
            status = seen[0] if seen is not None and seen[0] in (registers.DONE, registers.REJECTED) \
                else registers.DONE
        return registers.Outcome(status, outcome.data, outcome.effect if status == registers.DONE else None)

    def _predict(self, outcome, address, low, high, overlap):
        """Read data known only within bounds: receive counters and STATUS."""
        name = registers.SHELL.get(address, ("",))[0]
        if name in ("RX_FRAMES_BAD", "RX_FRAMES_DROPPED") and self.counters is not None:
            allowed = self.counters(name, low, high)
            if allowed is not None:
                outcome.typical = min(allowed)
                outcome.verify = lambda data: None if data in allowed else \
                    "%s %d, expected %d to %d" % (name, data, min(allowed), max(allowed))
        elif name == "STATUS":
            pending = None if overlap else self.state.pending
            ready = not any(start <= high and low <= end for start, end in self.sdram_waits)
            outcome.typical = (STATUS_FIXED | (STATUS_COMMIT if pending else 0) | 0x7
                               | (STATUS_SDRAM_READY if ready else 0))

            def verify(data):
                if self.status_fixed and data & STATUS_FIXED_MASK != STATUS_FIXED:
                    return "STATUS 0x%x, bits 5:4 expected 11" % data
                if ready and not data & STATUS_SDRAM_READY:
                    return "STATUS 0x%x, SDRAM ready expected 1" % data
                if pending is not None and bool(data & STATUS_COMMIT) != pending:
                    return "STATUS 0x%x, commit pending expected %d" % (data, pending)
                return None
            outcome.verify = verify
        if self.mdio is not None and name in ("STATUS", "MDIO_RESULT", "PHY_LINK_CHANGES"):
            shell = outcome.verify
            management = self.mdio.predict(name, low, high)
            outcome.verify = lambda data: (shell(data) if shell else None) or management(data)


def formed(item):
    """A register request of legal length and count."""
    payload = host.udp_payload(item.frame[:-4])
    if len(payload) < host.REQUEST_HEADER:
        return False
    count = struct.unpack(">H", payload[8:10])[0]
    return 1 <= count <= registers.MAX_OPERATIONS and len(payload) == host.REQUEST_HEADER + 8 * count


# ---------------------------------------------------------------- checker side
def replies_to(request, frame):
    """Whether a register reply frame carries the session and sequence of a request."""
    payload = host.udp_payload(frame[:-4])
    return (len(payload) >= 8 and host.udp_endpoints(frame)[2] == request["server_port"]
            and struct.unpack(">II", payload[:8]) == (request["session"], request["sequence"]))


def lost_to(item, time, frame, reply, resets):
    """The domain reset that may have lost a host frame or its answer, or None.

    A reset that a request causes itself is part of its execution. A request
    is lost with its answer while it waits, is executed or is replied to when
    the reset starts, and a frame is lost while it is on the wire or, for
    rst_proc, ends just after the reset.
    """
    start_wire = time - host.wire_ps(frame)
    for reset in resets:
        cause = getattr(reset.cause, "item", None)
        if cause is item or reset.domain not in ("proc", "eth_tx", "eth_rx"):
            continue
        end = reset.end if reset.end is not None else float("inf")
        waiting = time < reset.start and (reply is None or reply >= reset.start)
        arriving = start_wire <= end and time >= reset.start
        if reset.domain == "proc" and reset.start <= time <= end + RING_HOLD_PS:
            arriving = True
        if reset.domain == "eth_tx":
            arriving = False
        if waiting or arriving:
            return reset
    return None


def check(items, log, received, swaps, beams, memory, end_time, out, resets=(), status_fixed=False,
          management=None):
    """Compare answers with the model; returns (exchange, problems, lines).

    log holds the host frames as sent (time, flags, frame) and received the
    answers seen, by kind: 'register', 'arp' and 'icmp' lists of (index,
    time, frame). Each line is (passed, text), with passed None for a note.
    resets are the domain resets of the run (domains.Interval), in time order.
    """
    exchange = Exchange(beams, memory, swaps)
    exchange.status_fixed = status_fixed
    exchange.mdio = management
    sdram = [reset for reset in resets if reset.domain == "sdram"]
    if any(reset.start == 0 for reset in sdram):
        exchange.sdram_waits = []
    exchange.sdram_waits += [(reset.start, float("inf") if reset.end is None else reset.end + SDRAM_INIT_PS)
                             for reset in sdram]
    problems = exchange.problems
    queues = {kind: list(frames) for kind, frames in received.items()}
    answers = []
    lines = []
    resets = [reset for reset in resets if reset.start > 0]
    processing = [reset for reset in resets if reset.domain == "proc"]
    applied = set()

    # Bad frames counted since the last clk_proc or clk_eth_rx reset
    bad = [time for item, (time, _, _) in zip(items, log) if item.fcs_bad]

    def counters(name, low, high):
        cleared = max([r.end for r in resets if r.domain in ("proc", "eth_rx") and r.end is not None
                       and r.start <= low] + [0])
        if name == "RX_FRAMES_DROPPED":
            return None if cleared else {0}
        certain = sum(1 for t in bad if cleared < t < low - COUNTER_LAG_PS)
        possible = sum(1 for t in bad if max(cleared, low - COUNTER_LAG_PS) <= t <= high)
        return set(range(certain, certain + possible + 1))
    exchange.counters = counters

    pending = []
    for position, (item, (time, flags, frame)) in enumerate(zip(items, log)):
        # clk_proc resets before this frame, unless its own request applied it
        for reset in processing:
            if reset not in applied and reset.start <= time:
                applied.add(reset)
                if getattr(reset.cause, "item", None) is None:
                    exchange.processing_reset(reset.start, reset.end)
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
        found = next((index for index, (_, _, reply) in enumerate(queue)
                      if replies_to(item.request, reply)), None)

        # A request that arrives before the reset of an earlier RESET write
        # waits for it in the request ring. A reply that ends after a retry
        # of a request that may be lost is the retry's, because the two
        # replies are the same.
        behind = [r for r in pending if time <= r.start]
        emptied = [r for r in behind if r.domain in RING_RESETS]
        if found is not None and queue[found][1] > retried_at(items, log, position) \
                and (emptied or lost_to(item, time, frame, queue[found][1], resets)):
            found = None
        if found is not None and found:
            problems.append("%s: answered after a later request" % item.label)
        answer.received = queue.pop(found) if found is not None else None
        if emptied:
            cause = emptied[0].cause.item.label
            if answer.received is not None:
                problems.append("%s: answered, but it waited for the %s of the RESET write of %s, "
                                "which empties the request ring" % (item.label, emptied[0].label(), cause))
            lines.append((item.index, None, "%s: no answer, lost to %s of the RESET write of %s"
                          % (item.label, emptied[0].label(), cause)))
            continue
        reset = lost_to(item, time, frame, answer.received[1] if answer.received else None, resets)
        if reset is not None and answer.received is None:
            # A clk_eth_tx reset loses the reply of a request already executed,
            # and the resets that the request asks for follow the loss
            if reset.domain == "eth_tx":
                exchange.request(answer, time, reset.end)
                if answer.resets:
                    pending = requested(exchange, answer, resets, applied, reset.start, problems)
            lines.append((item.index, None, "%s: no answer, lost to %s" % (item.label, reset.label())))
            continue
        low = max([time] + [r.start for r in behind])
        if behind and answer.received is not None and answer.received[1] <= low:
            problems.append("%s: answered at %.3f us, before the %s of the RESET write of %s that it "
                            "waited for" % (item.label, answer.received[1] / 1e6, behind[0].label(),
                                            behind[0].cause.item.label))
        high = answer.received[1] if answer.received else float("inf")
        exchange.request(answer, low, high, host.udp_payload(answer.received[2][:-4])
                         if answer.received else None)
        if (answer.repeat_of is None) != item.executed:
            problems.append("%s: %s by the checker, but the host plan takes it as %s, so its resets "
                            "are not known" % (item.label, "executed" if answer.repeat_of is None
                                               else "answered from the repeat store",
                                               "a repeat" if answer.repeat_of is None else "executed"))

        if answer.resets and answer.received is not None:
            pending = requested(exchange, answer, resets, applied, answer.received[1], problems)
        answers.append(answer)
    exchange.finish()

    for answer in answers:
        if answer.kind != "register":
            queue = queues[answer.kind]
            # An ARP or echo answer not sent whole before a clk_eth_tx reset
            # that follows its request is lost with the answer ring, and a
            # request that ends while the ring holds for the reset is refused
            cut = next((r for r in resets if r.domain == "eth_tx" and (
                answer.time < r.start <= answer.time + ANSWER_LIMIT_PS and (not queue or queue[0][1] > r.start)
                or r.end is not None and r.start <= answer.time <= r.end + RING_HOLD_PS)), None)
            if cut is not None:
                answer.received = None
                answer.errors = None
                lines.append((answer.item.index, None, "%s: no answer, lost to %s"
                              % (answer.item.label, cut.label())))
                continue
            answer.received = queue.pop(0) if queue else None

    # Every answer: present, in time, and exactly as the model builds it
    previous = 0
    for answer in answers:
        label = answer.item.label
        if answer.errors is None:
            continue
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
                if answer.repeat_of.resets:
                    what += ", no second reset"
            elif answer.outcomes is not None:
                statuses = [o.status for o in answer.outcomes]
                what = "%d operations, status %s%s" % (len(statuses), summary(statuses), answer.note)
            lines.append((answer.item.index, True, "%s: ok, %s" % (label, what)))
    return exchange, problems, [line[1:] for line in sorted(lines, key=lambda line: line[0])]


def retried_at(items, log, position):
    """When the next frame of the same request as items[position] ended."""
    key = request_key(items[position].request)
    return next((log[later][0] for later in range(position + 1, len(items))
                 if items[later].request is not None and request_key(items[later].request) == key),
                float("inf"))


def request_key(request):
    return registers.session_key(request) + (request["sequence"],)


def requested(exchange, answer, resets, applied, end, problems):
    """The resets of an executed RESET write, which start once its reply has
    left or was lost at end, and soon after. A requested rst_proc keeps the
    repeat store. Returns the resets, for which later requests wait."""
    own = [r for r in resets if getattr(r.cause, "item", None) is answer.item]
    notes = []
    for interval in own:
        delay = interval.start - end
        if delay < -FCS_LOG_LAG_PS:
            problems.append("%s: %s starts %.3f us before its reply has left"
                            % (answer.item.label, interval.label(), -delay / 1e6))
        elif delay > RESET_AFTER_REPLY_PS:
            problems.append("%s: %s starts %.3f us after its reply, more than %.1f us"
                            % (answer.item.label, interval.label(), delay / 1e6,
                               RESET_AFTER_REPLY_PS / 1e6))
        notes.append("rst_%s %.3f us after the reply" % (interval.domain, delay / 1e6))
        if interval.domain == "proc":
            applied.add(interval)
            exchange.processing_reset(interval.start, interval.end or interval.start, keep_store=True)
    answer.note = "".join(", " + note for note in notes)
    return own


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
