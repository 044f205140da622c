# =============================================================================
# datapath.py : conditioning, beam sums, magnitude and gain
# =============================================================================

import os

import numpy as np

from . import bearing, tables

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MEMORY = os.path.join(ROOT, "rtl", "mem")

MIX_REAL = np.array([1, 0, -1, 0], dtype=np.int64)
MIX_IMAG = np.array([0, -1, 0, 1], dtype=np.int64)


# ---------------------------------------------------------------- memory files
def read_hex(name, bits, signed=False, directory=MEMORY):
    values = []
    with open(os.path.join(directory, name)) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    values = np.array(values, dtype=np.int64)
    if len(values) and values.max() >= 1 << bits:
        raise ValueError("%s: value wider than %d bits" % (name, bits))
    if signed:
        values = np.where(values >= 1 << (bits - 1), values - (1 << bits), values)
    return values


class Memory:
    """Contents of the generated initialization files, both banks."""

    def __init__(self, directory=MEMORY):
        self.taps = read_hex("filter_taps.hex", 18, True, directory)
        words = read_hex("weights.hex", 32, False, directory)
        real = words & 0xFFFF
        imag = (words >> 16) & 0xFFFF
        real = np.where(real >= 32768, real - 65536, real)
        imag = np.where(imag >= 32768, imag - 65536, imag)
        self.weight_real = real.reshape(2, tables.ZONES, 2, tables.ARC)
        self.weight_imag = imag.reshape(2, tables.ZONES, 2, tables.ARC)
        self.edges = read_hex("zone_edges.hex", 16, False, directory).reshape(2, tables.ZONES)
        self.gain = read_hex("gain.hex", 16, False, directory).reshape(2, 512)
        try:
            tables.validate_taps(self.taps)
        except ValueError as error:
            raise ValueError("filter_taps.hex: %s" % error)


# ---------------------------------------------------------------- arithmetic
def sat16(value):
    return np.clip(value, -32768, 32767)


def rnd16(value):
    return sat16((np.asarray(value, dtype=np.int64) + (1 << 15)) >> 16)


def mix(samples, counters):
    """fs/4 mix by (-j)^n with n the frame counter: samples [frames, elements]."""
    phase = np.asarray(counters, dtype=np.int64) % 4
    samples = np.asarray(samples, dtype=np.int64)
    return samples * MIX_REAL[phase][:, None], samples * MIX_IMAG[phase][:, None]


def filter_outputs(samples, counters, newest, taps):
    """Filter output z for each newest frame index: arrays [outputs, elements]."""
    real, imag = mix(samples, counters)
    newest = np.asarray(newest, dtype=np.int64)
    if len(newest) and newest.min() < tables.TAPS - 1:
        raise ValueError("filter history before the first frame")
    history = newest[:, None] - np.arange(tables.TAPS)[None, :]
    taps = np.asarray(taps, dtype=np.int64)
    sum_real = np.einsum("oke,k->oe", real[history], taps)
    sum_imag = np.einsum("oke,k->oe", imag[history], taps)
    return rnd16(sum_real), rnd16(sum_imag)


def trim(z_real, z_imag, trim_real=None, trim_imag=None):
    if trim_real is None:
        trim_real = np.full(tables.ELEMENTS, 65536, dtype=np.int64)
        trim_imag = np.zeros(tables.ELEMENTS, dtype=np.int64)
    y_real = sat16((z_real * trim_real - z_imag * trim_imag + (1 << 15)) >> 16)
    y_imag = sat16((z_real * trim_imag + z_imag * trim_real + (1 << 15)) >> 16)
    return y_real, y_imag


# ---------------------------------------------------------------- beam core
def beam_layout(beams):
    index = np.arange(beams)
    if beams == 256:
        return index // 2, index % 2
    if beams == 128:
        return index, np.zeros(beams, dtype=np.int64)
    raise ValueError("BEAMS must be 128 or 256")


def packet_samples(beams):
    return {256: 2, 128: 4}[beams]


def zone_of(ranges, edges):
    """Largest zone z with edge[z] <= c."""
    ranges = np.asarray(ranges, dtype=np.int64)
    return (np.asarray(edges)[None, :] <= ranges[:, None]).sum(axis=1) - 1


def beam_sums(y_real, y_imag, zones, weight_real, weight_imag, beams, elements=tables.ARC):
    """S per output and beam (exact), [outputs, beams] for each part, over
    the first `elements` of each arc."""
    start, phase = beam_layout(beams)
    arc = start[:, None] + np.arange(elements)[None, :]
    a = y_real[:, arc]
    b = y_imag[:, arc]
    c = weight_real[zones][:, phase][..., :elements]
    d = weight_imag[zones][:, phase][..., :elements]
    s_real = np.einsum("obk,obk->ob", a, c) - np.einsum("obk,obk->ob", b, d)
    s_imag = np.einsum("obk,obk->ob", a, d) + np.einsum("obk,obk->ob", b, c)
    return s_real, s_imag


def magnitude(b_real, b_imag):
    a = np.maximum(np.abs(b_real), np.abs(b_imag))
    b = np.minimum(np.abs(b_real), np.abs(b_imag))
    return np.maximum(a, a - (a >> 3) + (b >> 1))


MAGNITUDE_LOW = 0.970
MAGNITUDE_HIGH = 1.008
TRUNCATION_BELOW = 0.5
TRUNCATION_ABOVE = 0.875


def magnitude_within_bound(b_real, b_imag, m):
    """Magnitude error bound, with the shift truncation in LSBs either side."""
    exact = np.hypot(b_real, b_imag)
    return bool(np.all(m >= MAGNITUDE_LOW * exact - TRUNCATION_BELOW)
                and np.all(m <= MAGNITUDE_HIGH * exact + TRUNCATION_ABOVE))


def detect(s_real, s_imag, ranges, gain):
    b_real = s_real >> 15
    b_imag = s_imag >> 15
    m = magnitude(b_real, b_imag)
    index = np.minimum(np.asarray(ranges, dtype=np.int64) >> 4, 511)
    return np.minimum(65535, (m * gain[index][:, None]) >> 16)


def conditioned(samples, counters, newest, memory, trims=None):
    """Trimmed snapshots y [outputs, elements] for the given newest frames.

    trims holds the 512 trim words, real part at even index, or None for the
    reset values.
    """
    z_real, z_imag = filter_outputs(samples, counters, newest, memory.taps)
    if trims is None:
        return trim(z_real, z_imag)
    return trim(z_real, z_imag, np.asarray(trims[0::2]), np.asarray(trims[1::2]))


def beam_records(samples, counters, newest, ranges, beams, memory, bank=0, trims=None):
    """Type 0 records [outputs, beams] for outputs with the given newest frames."""
    y_real, y_imag = conditioned(samples, counters, newest, memory, trims)
    zones = zone_of(ranges, memory.edges[bank])
    s_real, s_imag = beam_sums(y_real, y_imag, zones, memory.weight_real[bank],
                               memory.weight_imag[bank], beams)
    return detect(s_real, s_imag, ranges, memory.gain[bank])


# ---------------------------------------------------------------- bearing phase
HALF_ARC = tables.ARC // 2


def phase_records(s_real, s_imag, a_real, a_imag):
    """Type 1 records from the whole sums S and the first half sums A."""
    return bearing.phase(*bearing.half_outputs(s_real, s_imag, a_real, a_imag))


def beam_outputs(samples, counters, newest, ranges, beams, memory, bank=0, trims=None):
    """Type 0 and type 1 records, [2, outputs, beams]."""
    y_real, y_imag = conditioned(samples, counters, newest, memory, trims)
    zones = zone_of(ranges, memory.edges[bank])
    weights = (memory.weight_real[bank], memory.weight_imag[bank])
    s_real, s_imag = beam_sums(y_real, y_imag, zones, *weights, beams)
    a_real, a_imag = beam_sums(y_real, y_imag, zones, *weights, beams, HALF_ARC)
    return np.stack([detect(s_real, s_imag, ranges, memory.gain[bank]),
                     phase_records(s_real, s_imag, a_real, a_imag)])
