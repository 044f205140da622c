# =============================================================================
# tables.py : filter taps, weights, zone edges and gain table
# =============================================================================

import functools

import numpy as np

# ---------------------------------------------------------------- constants
SAMPLE_RATE = 128e3
OUTPUT_RATE = 64e3
CARRIER = 800e3
SOUND_SPEED = 1500.0
RADIUS = 0.0764
ELEMENTS = 256
ARC = 128
TAPS = 32
ZONES = 16
WAVENUMBER = 2 * np.pi * CARRIER / SOUND_SPEED
RANGE_STEP = SOUND_SPEED / (2 * OUTPUT_RATE)
RANGE_OFFSET = 7.75

PASS_EDGE = 20e3
STOP_EDGE = 44e3
STOP_WEIGHT = 10.0

WEIGHT_SCALE = 32766
TAPER_PEDESTAL = 0.7

NEAR_LIMIT = 0.5
LOSS_LIMIT = 1.0
LOSS_DESIGN = 0.75

GAIN_REFERENCE = 1024
GAIN_ABSORPTION = 0.2


def sample_range(c):
    return (np.asarray(c, dtype=float) - RANGE_OFFSET) * RANGE_STEP


# ---------------------------------------------------------------- filter
def design_filter():
    """Symmetric 32-tap low-pass, gain 2, 18-bit taps summing to 131072."""
    grid = np.linspace(0.0, SAMPLE_RATE / 2, 4097)
    passband = grid <= PASS_EDGE
    stopband = grid >= STOP_EDGE
    use = passband | stopband
    offsets = np.arange(TAPS // 2) + 0.5
    basis = 2 * np.cos(2 * np.pi * np.outer(grid[use], offsets) / SAMPLE_RATE)
    target = np.where(passband, 2.0, 0.0)[use]
    weight = np.sqrt(np.where(passband, 1.0, STOP_WEIGHT)[use])
    half, *_ = np.linalg.lstsq(basis * weight[:, None], target * weight, rcond=None)

    # quantize half, then fix the sum by nudging the worst-rounded taps
    exact = half[::-1] * 65536
    quantized = np.round(exact).astype(np.int64)
    residual = 65536 - int(quantized.sum())
    if residual:
        step = 1 if residual > 0 else -1
        order = np.argsort(-(exact - quantized) * step)
        quantized[order[:abs(residual)]] += step
    taps = np.concatenate([quantized, quantized[::-1]])
    assert taps.sum() == 131072
    return taps


def validate_taps(taps):
    """Refuse a tap table that conditioning cannot use: 32 taps of 18 bits,
    none of them -131072, whose negation by the mix sign does not fit."""
    taps = np.asarray(taps, dtype=np.int64)
    if taps.shape != (TAPS,):
        raise ValueError("%d taps, expected %d" % (taps.size, TAPS))
    if taps.min() < -131071 or taps.max() > 131071:
        position = int(np.argmax((taps < -131071) | (taps > 131071)))
        raise ValueError("tap %d is %d, outside -131071..131071" % (position, taps[position]))
    return taps


def filter_response(taps, frequencies):
    phase = np.exp(-2j * np.pi * np.outer(frequencies, np.arange(len(taps))) / SAMPLE_RATE)
    return np.abs(phase @ np.asarray(taps, dtype=float)) / 131072.0


def filter_figures(taps):
    grid = np.linspace(0.0, SAMPLE_RATE / 2, 8193)
    response = filter_response(taps, grid)
    passband = response[grid <= PASS_EDGE]
    stopband = response[grid >= STOP_EDGE]
    ripple = 20 * np.log10(passband.max() / passband.min())
    attenuation = -20 * np.log10(stopband.max())
    return ripple, attenuation


# ---------------------------------------------------------------- array
ARC_INDEX = np.arange(ARC)
ARC_ANGLE = (ARC_INDEX + 0.5) * np.pi / ELEMENTS
TAPER = TAPER_PEDESTAL + (1 - TAPER_PEDESTAL) * np.cos(2 * np.pi * (ARC_INDEX - 63.5) / ARC)


def look_angle(phase):
    """Look direction of the beam whose arc starts at element 0."""
    return (64 + phase / 2) * np.pi / ELEMENTS


def element_distance(ranges, phase):
    ranges = np.atleast_1d(np.asarray(ranges, dtype=float))[:, None]
    cosine = np.cos(look_angle(phase) - ARC_ANGLE)[None, :]
    return np.sqrt(ranges * ranges + RADIUS * RADIUS - 2 * ranges * RADIUS * cosine)


def focus_weights(focus, phase):
    """Quantized weight set focused at a range, or the plane-wave set for None."""
    if focus is None:
        delay = -RADIUS * np.cos(look_angle(phase) - ARC_ANGLE)
    else:
        delay = element_distance(focus, phase)[0] - focus
    exact = WEIGHT_SCALE * TAPER * np.exp(1j * WAVENUMBER * delay)
    quantized = np.round(exact.real) + 1j * np.round(exact.imag)
    assert np.all(np.abs(quantized) <= 32767)
    return quantized


def focus_loss(weights, ranges, phase):
    """Peak loss in dB against exact focus for a point target on the beam axis."""
    steering = np.exp(-1j * WAVENUMBER * element_distance(ranges, phase))
    exact = WEIGHT_SCALE * TAPER.sum()
    response = np.abs(steering @ np.asarray(weights).T)
    return 20 * np.log10(exact / response)


# ---------------------------------------------------------------- zones
POINTS_PER_SAMPLE = 5


def sample_window(c):
    """Ranges at which a target is seen by output c, clipped to the near limit."""
    offsets = np.linspace(-0.5, 0.5, POINTS_PER_SAMPLE)
    ranges = sample_range(np.asarray(c)[:, None] + offsets[None, :])
    return np.maximum(ranges, NEAR_LIMIT)


def zone_losses(edges, focuses, last_sample):
    """Worst loss per output c (both step phases), for c from 0 to last_sample."""
    samples = np.arange(last_sample + 1)
    zone = np.searchsorted(np.asarray(edges), samples, side="right") - 1
    worst = np.zeros(len(samples))
    for phase in (0, 1):
        sets = np.array([focus_weights(f, phase) for f in focuses])
        for z in np.unique(zone):
            pick = samples[zone == z]
            ranges = sample_window(pick)
            loss = focus_loss(sets[z], ranges.ravel(), phase).reshape(ranges.shape)
            worst[pick] = np.maximum(worst[pick], loss.max(axis=1))
    near = sample_range(samples + 0.5) < NEAR_LIMIT
    worst[near] = 0.0
    return worst


DESIGN_SAMPLES = 1024


@functools.lru_cache(maxsize=None)
def _steering(phase):
    """Point-target steering vectors over the design span, [c, point, element]."""
    ranges = sample_window(np.arange(DESIGN_SAMPLES))
    distance = element_distance(ranges.ravel(), phase)
    return np.exp(-1j * WAVENUMBER * distance).reshape(ranges.shape + (ARC,))


def _design_loss(weights, samples, phase):
    exact = WEIGHT_SCALE * TAPER.sum()
    response = np.abs(_steering(phase)[samples] @ weights)
    return (20 * np.log10(exact / response)).max(axis=1)


def _first_covered(focus, upper, limit):
    """Lowest c such that every output from it to upper loses at most limit."""
    first = int(np.ceil(NEAR_LIMIT / RANGE_STEP + RANGE_OFFSET - 0.5))
    samples = np.arange(upper, first - 1, -1)
    loss = np.zeros(len(samples))
    for phase in (0, 1):
        loss = np.maximum(loss, _design_loss(focus_weights(focus, phase), samples, phase))
    loss[sample_range(samples + 0.5) < NEAR_LIMIT] = 0.0
    bad = np.nonzero(loss > limit)[0]
    return int(samples[bad[0]]) + 1 if len(bad) else 0


def _best_focus(inverses, upper, limit):
    """Focus among the candidates (1/range) whose coverage reaches lowest."""
    best = None
    for inverse in inverses:
        lowest = _first_covered(1.0 / inverse, upper, limit)
        if lowest > upper:
            break
        if best is None or lowest < best[0]:
            best = (lowest, inverse)
    return best


def design_zones(limit=LOSS_DESIGN):
    """Zone edges (in output samples) and focus ranges, far-field set last."""
    focuses = [None]
    # far-field zone start: last failing output plus one
    probe = np.arange(DESIGN_SAMPLES)
    loss = np.zeros(len(probe))
    for phase in (0, 1):
        loss = np.maximum(loss, _design_loss(focus_weights(None, phase), probe, phase))
    loss[sample_range(probe + 0.5) < NEAR_LIMIT] = 0.0
    failing = np.nonzero(loss > limit)[0]
    starts = [int(failing[-1]) + 1 if len(failing) else 0]

    # nearer zones: pick the focus reaching lowest while covering up to the next edge
    first = int(np.ceil(NEAR_LIMIT / RANGE_STEP + RANGE_OFFSET - 0.5))
    while starts[0] > 0:
        upper = starts[0] - 1
        inverse_far = 1.0 / max(sample_range(upper + 0.5), 1e-3)
        coarse = _best_focus(inverse_far + np.arange(0.0, 2.5, 0.04), upper, limit)
        if coarse is None:
            raise RuntimeError("no focus covers output %d" % upper)
        fine = _best_focus(coarse[1] + np.arange(-0.036, 0.04, 0.004), upper, limit)
        best = fine if fine is not None and fine[0] <= coarse[0] else coarse
        starts.insert(0, int(best[0]) if best[0] > first else 0)
        focuses.insert(0, float(1.0 / best[1]))
        if len(starts) > ZONES:
            raise RuntimeError("more than %d zones needed" % ZONES)
    return starts, focuses


def balanced_zones(limit=LOSS_DESIGN, tolerance=0.01):
    """Fewest zones within limit, then the lowest limit that keeps that count."""
    starts, focuses = design_zones(limit)
    count = len(starts)
    low, high = 0.0, limit
    best = (starts, focuses)
    while high - low > tolerance:
        middle = (low + high) / 2
        try:
            trial = design_zones(middle)
        except RuntimeError:
            trial = None
        if trial is not None and len(trial[0]) <= count:
            best, high = trial, middle
        else:
            low = middle
    return best


# ---------------------------------------------------------------- gain
GAIN_ENTRIES = 512


def design_gain():
    """Spreading (20 log r) and two-way absorption above a flat 1 m level."""
    centre = np.arange(GAIN_ENTRIES) * 16 + 7.5
    distance = np.maximum(sample_range(centre), 1.0)
    decibels = 20 * np.log10(distance) + 2 * GAIN_ABSORPTION * (distance - 1.0)
    gain = np.round(GAIN_REFERENCE * 10 ** (decibels / 20))
    return np.minimum(gain, 65535).astype(np.int64)


# ---------------------------------------------------------------- weight store
def weight_table(starts, focuses):
    """Complex weights [zone][phase][k], unused zones holding the far-field set."""
    table = np.zeros((ZONES, 2, ARC), dtype=complex)
    for zone in range(ZONES):
        focus = focuses[min(zone, len(focuses) - 1)]
        for phase in (0, 1):
            table[zone, phase] = focus_weights(focus, phase)
    return table


def edge_table(starts):
    edges = np.full(ZONES, 0xFFFF, dtype=np.int64)
    edges[:len(starts)] = starts
    return edges


# ---------------------------------------------------------------- table check
def table_losses(edges, weight_real, weight_imag, last_sample=8191):
    """Worst loss per output c of stored tables [zone][phase][k], both phases."""
    edges = np.asarray(edges, dtype=np.int64)
    samples = np.arange(last_sample + 1)
    zone = (edges[None, :] <= samples[:, None]).sum(axis=1) - 1
    worst = np.zeros(len(samples))
    for phase in (0, 1):
        for z in np.unique(zone):
            pick = samples[zone == z]
            ranges = sample_window(pick)
            weights = weight_real[z, phase] + 1j * weight_imag[z, phase]
            loss = focus_loss(weights, ranges.ravel(), phase).reshape(ranges.shape)
            worst[pick] = np.maximum(worst[pick], loss.max(axis=1))
    worst[sample_range(samples + 0.5) < NEAR_LIMIT] = 0.0
    return worst
