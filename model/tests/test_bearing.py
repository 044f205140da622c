# =============================================================================
# test_bearing.py : bearing phase, CORDIC angle and error bound
# =============================================================================

import numpy as np
import pytest

from parmacety import bearing, datapath, tables

SHIFTED_TABLE = np.append(bearing.STEP_ANGLES[1:], 0)
ONE_OFF_TABLE = bearing.STEP_ANGLES + np.eye(bearing.STEPS, dtype=np.int64)[11]


@pytest.fixture(scope="module")
def memory():
    return datapath.Memory()


def scaled_grid():
    """Every vector of step 1 with the larger part 12 bits long, in blocks.

    Rows whose first part is 12 bits long take every value of the second
    part, and the other rows only the second parts that are 12 bits long.
    """
    grid = np.arange(-(1 << bearing.ANGLE_BITS), 1 << bearing.ANGLE_BITS, dtype=np.int16)
    long_parts = grid[bearing.unsigned(grid) >= 1 << (bearing.ANGLE_BITS - 1)]
    for row in range(0, grid.size, 512):
        rows = grid[row:row + 512]
        columns = long_parts if bearing.unsigned(rows[0]) < 1 << (bearing.ANGLE_BITS - 1) else grid
        yield np.repeat(rows, columns.size), np.tile(columns, rows.size)


def old_angle(x, y, scale_up=True, zero_on_length=False):
    """theta with the step 1 and step 4 of the first issue of the
    specification: parts only shifted right, and theta 0 for L = 0."""
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    length = bearing.bit_length(bearing.unsigned(x) | bearing.unsigned(y))
    if scale_up:
        x0, y0, _, _ = bearing.scale(x, y)
    else:
        shift = np.maximum(0, length - bearing.ANGLE_BITS)
        x0, y0 = x >> shift, y >> shift
    z = bearing.rotate(x0, y0)
    zero = length == 0 if zero_on_length else (x == 0) & (y == 0)
    return np.where(zero, 0, z)


def old_phase(vectors, **variant):
    return (old_angle(*vectors[:2], **variant) - old_angle(*vectors[2:], **variant)) & 0xFFFF


NEAR_ZERO = np.array([(0, 1), (-2, 1), (-1, 0), (0, -1), (-1, -1), (100, -1), (0, 0)]).T
NEAR_ZERO_ANGLES = [16384, 27930, 32768, 49152, 40960, 65432, 0]


def sweep(radii, angles, rng):
    """Pairs of vectors on circles of the given radii at the given angles,
    first half rounded to 24 and second half to 25 bits signed."""
    first_angle = rng.choice(angles, 200_000)
    second_angle = rng.choice(angles, 200_000)
    first_radius = rng.choice(radii, 200_000)
    second_radius = rng.choice(radii, 200_000)
    first = [np.clip(np.round(first_radius * f(first_angle)), -(1 << 23), (1 << 23) - 1).astype(np.int64)
             for f in (np.cos, np.sin)]
    second = [np.clip(np.round(second_radius * f(second_angle)), -(1 << 24), (1 << 24) - 1).astype(np.int64)
              for f in (np.cos, np.sin)]
    return first + second


# ---------------------------------------------------------------- step angles
def test_step_angles_follow_their_formula():
    assert bearing.step_angles().tolist() == bearing.STEP_ANGLES.tolist()
    assert int(bearing.STEP_ANGLES.sum()) == 18177


def test_scaling_keeps_13_bits():
    values = np.array([0, -1, 1, -2, 2, 100, -2049, 2047, 2048, 4095, -4096, 4096, -4097,
                       (1 << 24) - 1, -(1 << 24), 12345678])
    x, y = np.meshgrid(values, values)
    x0, y0, length, shift = bearing.scale(x, y)
    assert x0.min() >= -4096 and x0.max() <= 4095 and y0.min() >= -4096 and y0.max() <= 4095
    right, left = np.maximum(shift, 0), np.maximum(-shift, 0)
    assert np.array_equal(x0, (x >> right) * (1 << left)) and np.array_equal(y0, (y >> right) * (1 << left))
    larger = np.maximum(bearing.unsigned(x0), bearing.unsigned(y0))
    assert np.all(larger[bearing.nonzero(x, y)] >= 2048) and np.all(larger <= 4095)
    assert bearing.bit_length(np.array([0, 1, 4095, 4096, (1 << 24) - 1])).tolist() == [0, 1, 12, 13, 24]
    # a part of -4,097 is 13 bits long as u(v) = 4,096, so it is shifted once
    assert bearing.scale(np.array([-4097]), np.array([0]))[3].tolist() == [1]
    # the parts 0 and -1 are 0 bits long and move up by 12 bits
    x0, y0, _, _ = bearing.scale(np.array([-1, 0, 0, -2, 100]), np.array([-1, -1, 0, 1, -1]))
    assert x0.tolist() == [-4096, 0, 0, -4096, 3200] and y0.tolist() == [-4096, -4096, 0, 2048, -32]


def test_small_vectors_keep_their_angle():
    """Every vector with parts in -64..63 scales by an exact power of two and
    its theta is that of the scaled vector."""
    grid = np.arange(-64, 64)
    x, y = [v.ravel() for v in np.meshgrid(grid, grid)]
    x0, y0, length, shift = bearing.scale(x, y)
    assert np.all(shift <= -5)
    assert np.array_equal(x0 >> -shift, x) and np.array_equal(y0 >> -shift, y)
    angles = bearing.angle(x, y)
    assert np.array_equal(angles, np.where(bearing.nonzero(x, y), bearing.rotate(x0, y0), 0))


# ---------------------------------------------------------------- angle
def test_angle_bound_and_range_exhaustive():
    """Every vector that step 1 can give, which is the image of every nonzero
    input: angle error within ANGLE_FLOOR + ANGLE_SCALE / r, and |x|, |y|
    within 15 bits signed through the steps."""
    largest = 0
    worst_scaled = 0.0
    worst = 0.0
    worst_at = None
    count = 0
    for x, y in scaled_grid():
        z, peak = bearing.rotate(x, y, peak=True)
        largest = max(largest, int(peak.max()))
        xf, yf = x.astype(np.float32), y.astype(np.float32)
        error = np.abs(bearing.wrapped(z - np.arctan2(yf, xf).astype(np.float64) / bearing.UNIT_RAD))
        worst_scaled = max(worst_scaled, float(((error - bearing.ANGLE_FLOOR) * np.hypot(xf, yf)).max()))
        index = int(np.argmax(error))
        if error[index] > worst:
            worst, worst_at = float(error[index]), (int(x[index]), int(y[index]))
        count += x.size
    assert count == 3 << 24
    assert worst_scaled <= bearing.ANGLE_SCALE
    assert 40000 < worst_scaled < 40050
    assert largest == 9540
    assert round(worst, 2) == 24.39 and worst_at == (-172, -2169)


def test_angle_of_random_long_inputs():
    """2 x 10^6 inputs with parts of 25 bits signed, which step 1 shifts right."""
    rng = np.random.default_rng(5)
    x, y = rng.integers(-(1 << 24), 1 << 24, (2, 2_000_000))
    error = np.abs(bearing.wrapped(bearing.angle(x, y) - bearing.exact_angle(x, y)))
    assert np.all(error <= bearing.angle_bound(x, y))
    assert round(float(error.max()), 1) == 23.1
    assert round(float(np.sqrt(np.mean(error ** 2))), 1) == 4.3


def test_angle_of_the_axes_and_diagonals():
    x = np.array([4095, 0, -4096, 0, 3000, -3000, -3000, 3000])
    y = np.array([0, 4095, 0, -4096, 3000, 3000, -3000, -3000])
    expected = np.array([0, 16384, 32768, 49152, 8192, 24576, 40960, 57344])
    error = bearing.wrapped(bearing.angle(x, y) - expected)
    assert np.all(np.abs(error) <= bearing.angle_bound(x, y))


def test_turn_by_pi_exact():
    """For every scaled x0 < 0 whose turn fits 13 bits, steps 2 and 3 give
    the angle of (-x0, -y0) plus 0x8000."""
    grid = np.arange(-4095, 4096)
    x, y = np.meshgrid(np.arange(-4095, 0), grid[::7])
    assert np.array_equal(bearing.rotate(x, y), (bearing.rotate(-x, -y) + bearing.HALF_TURN) & 0xFFFF)
    # x0 = -4,096 turns to 4,096, one more than a scaled part can hold
    assert bearing.angle(np.array([-4096]), np.array([0]))[0] == \
        (bearing.rotate(np.array([4095]), np.array([0]))[0] + bearing.HALF_TURN) & 0xFFFF


def test_near_zero_vectors():
    """Vectors with parts of 0, -1 and a few LSB get their angle within the
    bound, and only the zero vector gets theta 0."""
    x, y = NEAR_ZERO
    angles = bearing.angle(x, y)
    error = bearing.wrapped(angles - np.array(NEAR_ZERO_ANGLES))
    assert np.all(np.abs(error) <= bearing.angle_bound(x, y))
    assert angles[-1] == 0 and np.all(angles[:-1] != 0)
    # (-1, 0) enters the steps as (-4,096, 0), the same as (-2^24, 0)
    assert bearing.angle(np.array([-1]), np.array([0]))[0] == \
        bearing.angle(np.array([-(1 << 24)]), np.array([0]))[0]
    zero = np.zeros(1, dtype=np.int64)
    assert bearing.phase(zero, zero, zero, zero).tolist() == [0]
    second = np.array([1000]), np.array([1000])
    assert bearing.phase(zero, zero, *second).tolist() == [(-bearing.angle(*second)[0]) & 0xFFFF]


def test_bound_fails_on_the_old_normalization():
    """The near-zero vectors against a far vector, both ways round: the
    bound check fails on parts only shifted right and on theta 0 for L = 0,
    and holds on the steps as amended."""
    far = np.full(NEAR_ZERO.shape[1], 3_000_000), np.full(NEAR_ZERO.shape[1], -1_234_567)
    for vectors in ([*NEAR_ZERO, *far], [*far, *NEAR_ZERO]):
        assert np.array_equal(old_phase(vectors), bearing.phase(*vectors))
        assert bearing.phase_within_bound(*vectors, bearing.phase(*vectors))
        assert not bearing.phase_within_bound(*vectors, old_phase(vectors, scale_up=False))
        assert not bearing.phase_within_bound(*vectors, old_phase(vectors, zero_on_length=True))
    x, y = NEAR_ZERO
    down_only = np.abs(bearing.wrapped(old_angle(x, y, scale_up=False) - np.array(NEAR_ZERO_ANGLES)))
    assert np.round(down_only[:2] * bearing.UNIT_RAD * 180 / np.pi, 2).tolist() == [9.85, 36.43]


# ---------------------------------------------------------------- phase
def test_half_outputs():
    s_real = np.array([(1 << 38) - 1, -(1 << 38), -1, 40000])
    s_imag = np.array([-(1 << 38), (1 << 38) - 1, 32767, -40000])
    a_real = np.array([-(1 << 37), (1 << 37) - 1, 1, -32769])
    a_imag = np.array([(1 << 37) - 1, -(1 << 37), -32768, 32768])
    first_real, first_imag, second_real, second_imag = bearing.half_outputs(s_real, s_imag, a_real, a_imag)
    assert np.array_equal(first_real, a_real >> 15) and np.array_equal(first_imag, a_imag >> 15)
    assert np.array_equal(second_real, (s_real >> 15) - (a_real >> 15))
    assert first_real.min() >= -(1 << 23) and first_real.max() < 1 << 23
    assert second_real.min() >= -(1 << 24) and second_real.max() < 1 << 24
    assert first_real[3] == -2 and first_imag[2] == -1 and second_real[3] == 1 - (-2)


def test_phase_sweep_of_angle_and_magnitude():
    rng = np.random.default_rng(7)
    radii = np.concatenate([np.arange(1, 64), np.geomspace(64, 1.6e7, 200)])
    angles = np.linspace(0, 2 * np.pi, 65536, endpoint=False)
    vectors = sweep(radii, angles, rng)
    p = bearing.phase(*vectors)
    assert bearing.phase_within_bound(*vectors, p)
    error = np.abs(bearing.phase_error(*vectors, p))
    bound = bearing.angle_bound(*vectors[:2]) + bearing.angle_bound(*vectors[2:])
    assert np.all(bearing.nonzero(*vectors[:2]) & bearing.nonzero(*vectors[2:]))
    assert round(float((error / bound).max()), 2) == 0.70
    # every nonzero pair is held to the floor and the scaling loss at r = 2,048
    limit = 2 * (bearing.ANGLE_FLOOR + (bearing.ANGLE_SCALE + bearing.SCALE_LOSS) / 2048)
    assert round(limit, 1) == 65.6 and bound.max() <= limit
    assert 27.9 < error.max() < 28.1 and round(float(np.sqrt(np.mean(error ** 2))), 1) == 5.9
    large = (np.hypot(*vectors[:2]) >= 1 << 20) & (np.hypot(*vectors[2:]) >= 1 << 20)
    assert large.sum() > 5000 and round(float(np.sqrt(np.mean(error[large] ** 2))), 1) == 6.2


def test_phase_near_zero():
    grid = np.arange(-8, 9)
    x, y = [v.ravel() for v in np.meshgrid(grid, grid)]
    others = [(np.array([1, -1, 3]), np.array([0, 0, -4])), (np.array([4000]), np.array([-1])),
              (np.array([-(1 << 24)]), np.array([(1 << 24) - 1]))]
    for other_x, other_y in others:
        first = np.repeat(x, other_x.size), np.repeat(y, other_x.size)
        second = np.tile(other_x, x.size), np.tile(other_y, x.size)
        for a, b in ((first, second), (second, first)):
            assert bearing.phase_within_bound(*a, *b, bearing.phase(*a, *b))


def test_phase_at_the_extremes_of_the_parts():
    first_values = np.array([-(1 << 23), (1 << 23) - 1, -(1 << 23) + 1, 0, -1, 1, 4096, -4097])
    second_values = np.array([-(1 << 24), (1 << 24) - 1, -(1 << 24) + 1, 0, -1, 1, 8191, -8193])
    grid = [v.ravel() for v in np.meshgrid(first_values, first_values, second_values, second_values)]
    p = bearing.phase(*grid)
    assert p.min() >= 0 and p.max() <= 0xFFFF
    assert bearing.phase_within_bound(*grid, p)
    # (-2^24, 0) scales to x0 = -4,096 and is turned by pi
    assert abs(int(bearing.wrapped(bearing.angle(np.array([-(1 << 24)]), np.array([0]))[0] - 0x8000))) <= 7


def test_bound_fails_on_wrong_variants():
    """The bound check is seen to fail on a shifted step table and on a
    missing turn by pi. A table one LSB off stays inside the bound, and only
    the bit-exact comparison with the model finds it."""
    rng = np.random.default_rng(11)
    vectors = sweep(np.geomspace(100, 1.6e7, 60), np.linspace(0, 2 * np.pi, 4096, endpoint=False), rng)
    assert bearing.phase_within_bound(*vectors, bearing.phase(*vectors))
    assert not bearing.phase_within_bound(*vectors, bearing.phase(*vectors, table=SHIFTED_TABLE))
    assert not bearing.phase_within_bound(*vectors, bearing.phase(*vectors, turn=False))
    one_off = bearing.phase(*vectors, table=ONE_OFF_TABLE)
    assert bearing.phase_within_bound(*vectors, one_off)
    assert not np.array_equal(one_off, bearing.phase(*vectors))


# ---------------------------------------------------------------- beam path
def test_phase_records_of_the_beam_path(memory):
    rng = np.random.default_rng(3)
    frames = 40
    samples = rng.integers(-20000, 20000, (frames, tables.ELEMENTS))
    counters = np.arange(frames) & 0xFF
    newest = np.array([31, 33, 35, 37])
    ranges = np.array([0, 100, 200, 400])
    for beams in (128, 256):
        outputs = datapath.beam_outputs(samples, counters, newest, ranges, beams, memory)
        assert outputs.shape == (2, 4, beams)
        assert np.array_equal(outputs[0], datapath.beam_records(samples, counters, newest, ranges,
                                                                beams, memory))
        # the half sums directly from the snapshot, beam by beam
        y_real, y_imag = datapath.conditioned(samples, counters, newest, memory)
        zones = datapath.zone_of(ranges, memory.edges[0])
        start, step_phase = datapath.beam_layout(beams)
        for beam in (0, beams // 2 + 1, beams - 1):
            for output in range(4):
                weights = (memory.weight_real[0][zones[output], step_phase[beam]]
                           + 1j * memory.weight_imag[0][zones[output], step_phase[beam]]).astype(complex)
                arc = y_real[output, start[beam]:start[beam] + 128] \
                    + 1j * y_imag[output, start[beam]:start[beam] + 128]
                whole = [int(v) for v in np.round([np.sum(arc * weights).real, np.sum(arc * weights).imag])]
                half = [int(v) for v in np.round([np.sum(arc[:64] * weights[:64]).real,
                                                  np.sum(arc[:64] * weights[:64]).imag])]
                first = (half[0] >> 15, half[1] >> 15)
                second = ((whole[0] >> 15) - first[0], (whole[1] >> 15) - first[1])
                expected = bearing.phase(np.array([first[0]]), np.array([first[1]]),
                                         np.array([second[0]]), np.array([second[1]]))[0]
                assert outputs[1, output, beam] == expected


def far_field_snapshot(direction, amplitude=8000.0, distance=100.0):
    """Trimmed snapshot of a point target far out along `direction` (rad)."""
    element = (np.arange(tables.ELEMENTS) + 0.5) * np.pi / tables.ELEMENTS
    x = distance * np.cos(direction) - tables.RADIUS * np.cos(element)
    y = distance * np.sin(direction) - tables.RADIUS * np.sin(element)
    value = amplitude * np.exp(-1j * tables.WAVENUMBER * np.hypot(x, y))
    return np.round(value.real).astype(np.int64)[None, :], np.round(value.imag).astype(np.int64)[None, :]


def bearing_curve(memory, beam, offsets):
    """p (rad) and magnitude of one beam of the 256-beam variant against the
    target offset from its axis (degrees), far-field weights."""
    start, step_phase = beam // 2, beam % 2
    axis = (start + 64 + step_phase / 2) * np.pi / tables.ELEMENTS
    zone = datapath.zone_of([2000], memory.edges[0])
    weights = memory.weight_real[0], memory.weight_imag[0]
    phases, magnitudes = [], []
    for offset in offsets:
        y_real, y_imag = far_field_snapshot(axis + np.radians(offset))
        s_real, s_imag = datapath.beam_sums(y_real, y_imag, zone, *weights, 256)
        a_real, a_imag = datapath.beam_sums(y_real, y_imag, zone, *weights, 256, datapath.HALF_ARC)
        p = datapath.phase_records(s_real, s_imag, a_real, a_imag)[0, beam]
        phases.append(float(bearing.wrapped(p)) * bearing.UNIT_RAD)
        magnitudes.append(int(datapath.magnitude(s_real >> 15, s_imag >> 15)[0, beam]))
    return np.array(phases), np.array(magnitudes)


def test_bearing_slope(memory):
    """A far-field target at a larger angle than the beam axis gives a
    negative p, about -2.78 rad per degree within +-0.2 degrees, at both
    step phases and for beams across the sector."""
    offsets = np.round(np.arange(-0.6, 0.6001, 0.05), 2)
    small = np.abs(offsets) <= 0.2
    slopes = {}
    for beam in (0, 1, 128, 129, 255):
        phases, magnitudes = bearing_curve(memory, beam, offsets)
        slope = np.polyfit(offsets[small], phases[small], 1)[0]
        slopes[beam] = slope
        assert round(slope, 2) == -2.78
        assert int(np.argmax(magnitudes)) == int(np.argmin(np.abs(offsets)))
        assert abs(phases[offsets == 0][0]) < 0.005
        assert np.all(np.diff(phases) < 0)
        # p at half the one-element beam step (0.35 degrees) either side
        half_step = phases[np.isclose(np.abs(offsets), 0.35)]
        assert np.allclose(np.abs(half_step), 0.97, atol=0.01)
    assert abs(slopes[0] - slopes[1]) < 0.005


def test_bearing_wraps_at_the_first_null(memory):
    """p reaches -pi at the first null of the beam and wraps there, so a
    target in the first sidelobe reads as one on the other side of the axis.
    Both step phases, both sides of the axis."""
    offsets = np.round(np.concatenate([np.arange(1.0, 1.3001, 0.01), [1.4, 1.5, 1.6]]), 2)
    for beam in (128, 129):
        _, peak = bearing_curve(memory, beam, [0.0])
        for side in (1, -1):
            phases, magnitudes = bearing_curve(memory, beam, side * offsets)
            null = offsets[int(np.argmin(magnitudes[offsets <= 1.3]))]
            assert null in (1.18, 1.19)
            assert 20 * np.log10(magnitudes.min() / peak[0]) < -40
            lobe = offsets <= 1.18
            assert np.all(side * phases[lobe] < 0) and np.all(np.diff(side * phases[lobe]) < 0)
            assert np.all(side * phases[~lobe] > 0)
            assert np.abs(phases[offsets == 1.18][0]) > 3.12 and np.abs(phases[offsets == 1.19][0]) > 3.12
