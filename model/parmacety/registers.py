# =============================================================================
# registers.py : register map and request outcomes
# =============================================================================

import copy

import numpy as np

from . import datapath, tables

READ = 1
WRITE = 2

DONE = 0
REJECTED = 1
BAD = 2

MAX_OPERATIONS = 128

# ---------------------------------------------------------------- shell map
# access: ro (write answers 1), rw, rw1c, wo (reads zero); volatile values are
# not predicted
SHELL = {
    0x0000: ("ID", "ro", 0x504D4253, 0xFFFFFFFF),
    0x0001: ("VERSION", "ro", 0x00010002, 0xFFFFFFFF),
    0x0002: ("LAYOUT", "ro", None, 0xFFFF),
    0x0003: ("CONTROL", "rw", 0x00000001, 0x3),
    0x0004: ("PING_PERIOD", "rw", 12800, 0xFFFFFFFF),
    0x0005: ("RANGE_SAMPLES", "rw", 4096, 0xFFFF),
    0x0006: ("RESET", "wo", 0, 0x1F),
    0x0008: ("STATUS", "ro", None, 0x7FF),
    0x0009: ("LOSS_CAUSE", "rw1c", None, 0xFF),
    0x000A: ("LOSS_COUNT", "ro", None, 0xFFFFFFFF),
    0x000B: ("PACKETS_SENT", "ro", None, 0xFFFFFFFF),
    0x000C: ("PACKETS_DROPPED", "ro", None, 0xFFFFFFFF),
    0x000D: ("PING_COUNT", "ro", None, 0xFFFFFFFF),
    0x000E: ("RX_FRAMES_BAD", "ro", None, 0xFFFFFFFF),
    0x000F: ("RX_FRAMES_DROPPED", "ro", None, 0xFFFFFFFF),
    0x0010: ("LANE_DELAY_0", "rw", 0, 0x7F),
    0x0011: ("LANE_DELAY_1", "rw", 0, 0x7F),
    0x0012: ("LANE_DELAY_2", "rw", 0, 0x7F),
    0x0013: ("LANE_DELAY_3", "rw", 0, 0x7F),
    0x0014: ("LANE_DELAY_4", "rw", 0, 0x7F),
    0x0015: ("LINK_PHASE", "rw", 0, 0x3F),
    0x0016: ("RX_DELAY", "rw", 68, 0x7F),
    0x0017: ("LINK_TRAINING", "rw", 0, 0x1),
    0x0018: ("MDIO_COMMAND", "rw", 0, 0x13FFFFFF),
    0x0019: ("MDIO_RESULT", "ro", None, 0xF000FFFF),
    0x001A: ("PHY_ADDRESS", "rw", 1, 0x1F),
    0x001B: ("PHY_LINK_CHANGES", "ro", None, 0xFFFFFFFF),
    0x0020: ("SOURCE_MAC_HIGH", "rw", 0x00000200, 0xFFFF),
    0x0021: ("SOURCE_MAC_LOW", "rw", 0x00000001, 0xFFFFFFFF),
    0x0022: ("SOURCE_IP", "rw", 0xC0A80A02, 0xFFFFFFFF),
    0x0023: ("HOST_MAC_HIGH", "rw", 0x0000FFFF, 0xFFFF),
    0x0024: ("HOST_MAC_LOW", "rw", 0xFFFFFFFF, 0xFFFFFFFF),
    0x0025: ("HOST_IP", "rw", 0xC0A80A01, 0xFFFFFFFF),
    0x0026: ("BEAM_PORTS", "rw", 0x75307530, 0xFFFFFFFF),
    0x0027: ("REGISTER_PORT", "rw", 30001, 0xFFFF),
    0x0030: ("SDRAM_COMMAND", "wo", 0, 0x7),
    0x0031: ("SDRAM_START", "rw", 0, 0xFFFFFF),
    0x0032: ("SDRAM_COUNT", "rw", 0, 0x1FFFF),
    0x0033: ("SDRAM_STATUS", "ro", None, 0xFFF),
    0x0034: ("SDRAM_RECORDS", "ro", None, 0xFFFFFFFF),
    0x0035: ("SDRAM_MISSED", "ro", None, 0xFFFFFFFF),
    0x0036: ("READOUT_PORT", "rw", 30002, 0xFFFF),
    0x0037: ("SDRAM_LAST_WHOLE", "ro", None, 0xFFFFFFFF),
}

# SDRAM command codes: 1 to 4 start a job, 7 aborts, others are refused
SDRAM_ABORT = 7
SDRAM_JOBS = (1, 2, 3, 4)
ADDRESSES = {name: address for address, (name, _, _, _) in SHELL.items()}

# RESET bits, in the domain names of the testbench
DOMAINS = ("proc", "link", "eth_tx", "eth_rx", "sdram")
RESET_PROC = 1


def reset_domains(ops):
    """Domains that the RESET writes of a request reset, in bit order."""
    bits = 0
    for operation, address, data in ops:
        if operation == WRITE and address == ADDRESSES["RESET"]:
            bits |= data & SHELL[address][3]
    return [name for bit, name in enumerate(DOMAINS) if bits >> bit & 1]

# ---------------------------------------------------------------- repeat store
STORE_SESSIONS = 4


class RepeatStore:
    """Last request and its reply per session, least recently used replaced.

    A session is (source address, source port, session number). Every request
    of a session uses its entry, a repeat answered from the store included.
    """

    def __init__(self, sessions=None):
        self.sessions = STORE_SESSIONS if sessions is None else sessions
        self.entries = []

    def lookup(self, session, sequence):
        """The stored reply of a repeat, or None when the request is executed."""
        for position, (key, stored_sequence, reply) in enumerate(self.entries):
            if key == session:
                if stored_sequence != sequence:
                    return None
                self.entries.append(self.entries.pop(position))
                return reply
        return None

    def store(self, session, sequence, reply):
        """Keeps an executed request; returns the session it replaced, if any."""
        self.entries = [entry for entry in self.entries if entry[0] != session]
        self.entries.append((session, sequence, reply))
        if self.sessions is not None and len(self.entries) > self.sessions:
            return self.entries.pop(0)[0]
        return None

    def clear(self):
        self.entries = []


def session_key(request):
    return request["client_ip"], request["client_port"], request["session"]


# Registers that read back the written field beside link state, which is
# not predicted
STATUS_BESIDE = {address: SHELL[address][3] for address in range(0x0010, 0x0018)}

# Registers whose value the checker follows in time
NETWORK = ("SOURCE_MAC_HIGH", "SOURCE_MAC_LOW", "SOURCE_IP", "HOST_MAC_HIGH", "HOST_MAC_LOW",
           "HOST_IP", "BEAM_PORTS", "REGISTER_PORT")
TIMED = NETWORK + ("RANGE_SAMPLES", "CONTROL", "PING_PERIOD")

# Writes whose effect on the beams the model does not follow
UNMODELLED = ()

IMAGING_ENABLE = 0x1
INTERNAL_TRIGGER = 0x2

TRIM_FIRST = 0x0400
TRIM_LAST = 0x05FF
TRIM_MASK = 0x3FFFF

# ---------------------------------------------------------------- core window
WEIGHT_FIRST = 0x8000
WEIGHT_LAST = 0x9FFF
GAIN_FIRST = 0xA000
GAIN_LAST = 0xA3FF
EDGE_FIRST = 0xA400
EDGE_LAST = 0xA41F
BANK_CONTROL = 0xA800
BANK_REJECTS = 0xA801
COMMIT_BIT = 0x100


def layout(beams):
    return {256: 0x8900, 128: 0x9080}[beams]


def weight_address(bank, zone, phase, k):
    return WEIGHT_FIRST | bank << 12 | zone << 8 | phase << 7 | k


def gain_address(bank, index):
    return GAIN_FIRST | bank << 9 | index


def edge_address(bank, zone):
    return EDGE_FIRST | bank << 4 | zone


def weight_word(real, imag):
    return (int(imag) & 0xFFFF) << 16 | (int(real) & 0xFFFF)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def decode_table(address):
    """(table, bank, index) of a weight, gain or zone-edge address, else None."""
    if WEIGHT_FIRST <= address <= WEIGHT_LAST:
        offset = address - WEIGHT_FIRST
        return "weight", offset >> 12, (offset >> 8 & 0xF, offset >> 7 & 1, offset & 0x7F)
    if GAIN_FIRST <= address <= GAIN_LAST:
        offset = address - GAIN_FIRST
        return "gain", offset >> 9, offset & 0x1FF
    if EDGE_FIRST <= address <= EDGE_LAST:
        offset = address - EDGE_FIRST
        return "edge", offset >> 4, offset & 0xF
    return None


# ---------------------------------------------------------------- bank state
class BankState:
    """Active bank and commit pending, as the core judges a write."""

    def __init__(self, active=0, pending=False):
        self.active = active
        self.pending = pending

    def key(self):
        return self.active, self.pending

    def swapped(self):
        return BankState(self.active ^ 1, False)

    def __repr__(self):
        return "bank %d%s" % (self.active, ", commit pending" if self.pending else "")


class Outcome:
    """Reply status and data of one operation; data None is not predicted."""

    def __init__(self, status, data, effect=None, mask=0xFFFFFFFF):
        self.status = status
        self.data = data
        self.effect = effect
        self.verify = None
        self.typical = 0
        self.mask = mask

    def matches(self, status, data):
        if self.status is None:
            return status in (DONE, REJECTED) and (self.data is None or data & self.mask == self.data)
        return status == self.status and (self.data is None or data & self.mask == self.data)


# ---------------------------------------------------------------- register file
class RegisterFile:
    """Stored values of every register that a request can change."""

    def __init__(self, beams, memory=None):
        self.beams = beams
        self.values = {}
        self.memory = copy.deepcopy(memory or datapath.Memory())
        self.reset()

    def reset(self):
        """Values after rst_proc; the weight, gain and zone-edge tables are kept."""
        for address, (name, access, reset, _) in SHELL.items():
            if access == "rw":
                self.values[address] = reset
        self.trims = np.zeros(2 * tables.ELEMENTS, dtype=np.int64)
        self.trims[0::2] = 65536
        self.rejects = 0

    def value(self, name):
        return self.values[ADDRESSES[name]]

    def network(self):
        return {name: self.value(name) for name in NETWORK}

    # ------------------------------------------------------------ outcomes
    def outcome(self, operation, address, data, state):
        """Outcome of one operation against the bank state, without applying it."""
        data &= 0xFFFFFFFF
        if operation not in (READ, WRITE):
            return Outcome(BAD, None)
        write = operation == WRITE
        echo = data if write else 0
        if address & 0x8000:
            return self._core(write, address, data, state)
        if address in SHELL:
            name, access, reset, mask = SHELL[address]
            if not write:
                if name == "LAYOUT":
                    return Outcome(DONE, layout(self.beams))
                if access == "rw":
                    return Outcome(DONE, self.values[address],
                                   mask=STATUS_BESIDE.get(address, 0xFFFFFFFF))
                if access == "wo":
                    return Outcome(DONE, 0)
                return Outcome(DONE, reset)
            if access == "ro":
                return Outcome(REJECTED, echo)
            if access == "rw1c":
                return Outcome(DONE, echo)
            if access == "wo":
                if name == "RESET":
                    return Outcome(DONE, echo, ("reset", data & mask) if data & mask else None)
                return self._sdram_command(data & mask, echo)
            return Outcome(DONE, echo, ("shell", address, data & mask))
        if TRIM_FIRST <= address <= TRIM_LAST:
            index = address - TRIM_FIRST
            if not write:
                value = int(self.trims[index])
                return Outcome(DONE, value & 0xFFFFFFFF)
            value = data & TRIM_MASK
            value = value - (1 << 18) if value & (1 << 17) else value
            return Outcome(DONE, echo, ("trim", index, value))
        return Outcome(BAD, 0 if not write else echo)

    def _sdram_command(self, code, echo):
        # A start is done or rejected by the state of the SDRAM job, which
        # is not followed here, so its status is taken from the reply and
        # judged by the SDRAM job check against the case.
        if code == SDRAM_ABORT:
            return Outcome(DONE, echo)
        if code in SDRAM_JOBS:
            return Outcome(None, echo)
        return Outcome(REJECTED, echo)

    def _core(self, write, address, data, state):
        echo = data if write else 0
        table = decode_table(address)
        if table is not None:
            kind, bank, index = table
            if not write:
                return Outcome(DONE, self._table_word(kind, bank, index))
            if state.pending or bank == state.active:
                return Outcome(REJECTED, echo, ("reject",))
            return Outcome(DONE, echo, ("table", kind, bank, index, data))
        if address == BANK_CONTROL:
            if not write:
                return Outcome(DONE, state.active | (2 if state.pending else 0))
            if data & COMMIT_BIT:
                return Outcome(DONE, echo, ("commit",))
            return Outcome(DONE, echo)
        if address == BANK_REJECTS:
            if not write:
                return Outcome(DONE, self.rejects & 0xFFFFFFFF)
            return Outcome(DONE, echo)
        return Outcome(BAD, echo)

    def _table_word(self, kind, bank, index):
        memory = self.memory
        if kind == "weight":
            zone, phase, k = index
            return weight_word(memory.weight_real[bank, zone, phase, k],
                               memory.weight_imag[bank, zone, phase, k])
        if kind == "gain":
            return int(memory.gain[bank, index]) & 0xFFFF
        return int(memory.edges[bank, index]) & 0xFFFF

    # ------------------------------------------------------------ effects
    def apply(self, outcome, state):
        """Apply an outcome; returns the bank state after it."""
        effect = outcome.effect
        if effect is None:
            return state
        kind = effect[0]
        if kind == "shell":
            self.values[effect[1]] = effect[2]
        elif kind == "trim":
            self.trims[effect[1]] = effect[2]
        elif kind == "reject":
            self.rejects += 1
        elif kind == "table":
            _, table, bank, index, data = effect
            memory = self.memory
            if table == "weight":
                zone, phase, k = index
                memory.weight_real[bank, zone, phase, k] = signed16(data)
                memory.weight_imag[bank, zone, phase, k] = signed16(data >> 16)
            elif table == "gain":
                memory.gain[bank, index] = data & 0xFFFF
            else:
                memory.edges[bank, index] = data & 0xFFFF
        elif kind == "commit":
            return BankState(state.active, True)
        return state

    def snapshot(self):
        return copy.deepcopy(self.memory)
