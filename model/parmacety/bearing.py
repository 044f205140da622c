# =============================================================================
# bearing.py : split-aperture phase and its CORDIC angle
# =============================================================================

import numpy as np

FULL_TURN = 65536
HALF_TURN = 0x8000
ANGLE_BITS = 12
STEPS = 12
STEP_ANGLES = np.array([8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5], dtype=np.int64)
UNIT_RAD = 2 * np.pi / FULL_TURN

# Angle error of theta in binary angle units, ANGLE_FLOOR + ANGLE_SCALE / r
# with r the length of the scaled vector of step 1, and SCALE_LOSS / r more
# when step 1 drops bits. Every nonzero vector scales to r >= 2,048.
ANGLE_FLOOR = 6.0
ANGLE_SCALE = 40100.0
SCALE_LOSS = 14752.0


def step_angles():
    """T[i] = round(65536 atan(2^-i) / 2 pi)."""
    return np.round(FULL_TURN * np.arctan(2.0 ** -np.arange(STEPS)) / (2 * np.pi)).astype(np.int64)


def bit_length(values):
    values = np.asarray(values, dtype=np.int64)
    if np.any(values < 0) or np.any(values >= 1 << 52):
        raise ValueError("bit length of a value outside 0..2^52")
    return np.frexp(values.astype(np.float64))[1].astype(np.int64)


def unsigned(values):
    return np.where(values >= 0, values, -values - 1)


# ---------------------------------------------------------------- angle
def scale(x, y):
    """Step 1: both parts shifted until the larger is 12 bits long; shift is
    positive to the right and negative to the left."""
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    length = bit_length(unsigned(x) | unsigned(y))
    shift = length - ANGLE_BITS
    right = np.maximum(shift, 0)
    left = np.maximum(-shift, 0)
    return (x >> right) << left, (y >> right) << left, length, shift


def rotate(x0, y0, table=STEP_ANGLES, turn=True, peak=False):
    """Steps 2 and 3 on scaled parts: z, or (z, largest |x| or |y| held).

    The parts stay within 16 bits signed after scaling and z is kept modulo
    65,536, so the steps run in int16.
    """
    x0 = np.asarray(x0)
    y0 = np.asarray(y0)
    if x0.size and (min(x0.min(), y0.min()) < -(1 << ANGLE_BITS) or max(x0.max(), y0.max()) >= 1 << ANGLE_BITS):
        raise ValueError("scaled parts outside 13 bits signed")
    x = x0.astype(np.int16)
    y = y0.astype(np.int16)
    z = np.zeros(x.shape, dtype=np.int16)
    if turn:
        left = x0 < 0
        x[left] = -x[left]
        y[left] = -y[left]
        z[left] = -HALF_TURN
    largest = np.maximum(np.abs(x), np.abs(y))
    for i, step in enumerate(np.asarray(table, dtype=np.int16)):
        sign = (y >> 15) | 1
        along = y >> i
        along *= sign
        across = x >> i
        across *= sign
        x += along
        y -= across
        sign *= step
        z += sign
        if peak:
            np.maximum(largest, np.abs(x), out=largest)
            np.maximum(largest, np.abs(y), out=largest)
    z = z.astype(np.int64) & (FULL_TURN - 1)
    return (z, largest.astype(np.int64)) if peak else z


def angle(x, y, table=STEP_ANGLES, turn=True):
    """theta(x, y) in binary angle units, 0 to 65,535."""
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    x0, y0, _, _ = scale(x, y)
    z = rotate(x0, y0, table, turn)
    return np.where((x == 0) & (y == 0), 0, z)


def half_outputs(s_real, s_imag, a_real, a_imag):
    """A' and B' per part from the whole sum S and the first half sum A."""
    first_real = np.asarray(a_real, dtype=np.int64) >> 15
    first_imag = np.asarray(a_imag, dtype=np.int64) >> 15
    second_real = (np.asarray(s_real, dtype=np.int64) >> 15) - first_real
    second_imag = (np.asarray(s_imag, dtype=np.int64) >> 15) - first_imag
    return first_real, first_imag, second_real, second_imag


def phase(first_real, first_imag, second_real, second_imag, table=STEP_ANGLES, turn=True):
    """Bearing phase record p = (theta(A') - theta(B')) mod 65536."""
    return (angle(first_real, first_imag, table, turn)
            - angle(second_real, second_imag, table, turn)) & (FULL_TURN - 1)


# ---------------------------------------------------------------- error bound
def wrapped(units):
    """Binary angle units folded into -32,768 to 32,767."""
    return (np.asarray(units) + HALF_TURN) % FULL_TURN - HALF_TURN


def nonzero(x, y):
    return (np.asarray(x) != 0) | (np.asarray(y) != 0)


def angle_bound(x, y):
    """Largest angle error of theta(x, y), in binary angle units."""
    x0, y0, _, shift = scale(x, y)
    length = np.maximum(np.hypot(x0, y0), 1.0)
    return ANGLE_FLOOR + (ANGLE_SCALE + np.where(shift > 0, SCALE_LOSS, 0.0)) / length


def exact_angle(x, y):
    return np.arctan2(np.asarray(y, dtype=np.float64), np.asarray(x, dtype=np.float64)) / UNIT_RAD


def phase_error(first_real, first_imag, second_real, second_imag, p):
    """Error of p against the phase of A' x conj(B'), in binary angle units."""
    exact = exact_angle(first_real, first_imag) - exact_angle(second_real, second_imag)
    return wrapped(np.asarray(p, dtype=np.float64) - exact)


def phase_within_bound(first_real, first_imag, second_real, second_imag, p):
    """p against the exact phase for every pair of nonzero vectors.

    The zero vector gets theta 0 and has no phase, so pairs holding one are
    left out.
    """
    defined = nonzero(first_real, first_imag) & nonzero(second_real, second_imag)
    error = np.abs(phase_error(first_real, first_imag, second_real, second_imag, p))
    bound = angle_bound(first_real, first_imag) + angle_bound(second_real, second_imag)
    return bool(np.all(error[defined] <= bound[defined]))
