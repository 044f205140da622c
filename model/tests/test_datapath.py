# =============================================================================
# test_datapath.py : conditioning, magnitude and period rule
# =============================================================================

import numpy as np
import pytest

from parmacety import datapath, stimulus, timing


@pytest.fixture(scope="module")
def memory():
    return datapath.Memory()


def test_rounding():
    assert datapath.rnd16(np.array([32767, 32768, -32768, -32769]) ).tolist() == [0, 1, 0, -1]
    assert datapath.rnd16(np.array([1 << 40, -(1 << 40)])).tolist() == [32767, -32768]


def test_mix_sequence():
    real, imag = datapath.mix(np.array([[5]] * 4), np.array([0, 1, 2, 3]))
    assert real[:, 0].tolist() == [5, 0, -5, 0]
    assert imag[:, 0].tolist() == [0, -5, 0, 5]


def test_reset_trim_is_identity():
    z = np.tile(np.array([-32767, -1, 0, 1, 32767] * 52)[:256], (2, 1))
    y_real, y_imag = datapath.trim(z, -z)
    assert np.array_equal(y_real, z) and np.array_equal(y_imag, -z)


def test_magnitude_bound_before_truncation():
    angle = np.linspace(0.0, np.pi / 4, 200001)
    a, b = np.cos(angle), np.sin(angle)
    ratio = np.maximum(a, a - a / 8 + b / 2)
    assert ratio.min() >= datapath.MAGNITUDE_LOW and ratio.max() <= datapath.MAGNITUDE_HIGH


def test_magnitude_bound_over_angles():
    angle = np.linspace(0.0, 2 * np.pi, 200001)
    for radius in (4.0e3, 6.5e5, 8.0e6):
        b_real = np.round(radius * np.cos(angle)).astype(np.int64)
        b_imag = np.round(radius * np.sin(angle)).astype(np.int64)
        assert datapath.magnitude_within_bound(b_real, b_imag, datapath.magnitude(b_real, b_imag))


def test_magnitude_bound_exhaustive_small():
    grid = np.arange(-512, 513)
    b_real, b_imag = np.meshgrid(grid, grid)
    assert datapath.magnitude_within_bound(b_real, b_imag, datapath.magnitude(b_real, b_imag))


def test_magnitude_bound_rejects_coarser_formula():
    grid = np.arange(-512, 513)
    b_real, b_imag = np.meshgrid(grid, grid)
    a = np.maximum(np.abs(b_real), np.abs(b_imag))
    b = np.minimum(np.abs(b_real), np.abs(b_imag))
    assert not datapath.magnitude_within_bound(b_real, b_imag, a + (b >> 1))


def test_period_rule_three_frame_period():
    markers = np.zeros(40, dtype=bool)
    markers[[4, 11, 20]] = True
    newest, latest, ranges = timing.output_periods(markers)
    steps = np.diff(newest)
    assert set(steps.tolist()) <= {2, 3}
    assert 1 not in steps
    for marker in (4, 11, 20):
        assert marker in newest.tolist()
        assert ranges[newest.tolist().index(marker)] == 0
    # the period ending at marker 11 (odd after even) lasts three frames
    assert 11 - newest[newest < 11].max() == 3


def test_period_rule_before_first_marker():
    markers = np.zeros(12, dtype=bool)
    newest, latest, ranges = timing.output_periods(markers)
    assert np.all(newest % 2 == 0) and np.all(latest == -1)


def _ping_image(marker, memory):
    echo = {"frames": 140, "seed": 9, "noise_rms": 0.0,
            "targets": [{"range_m": 0.6, "angle_deg": 90.0, "amplitude": 12000.0}]}
    samples = np.zeros((marker + 160, 256), dtype=np.int64)
    samples[marker:marker + 140] = stimulus.echo_samples(echo)
    counters = np.arange(len(samples)) % 256
    ranges = np.arange(70)
    records = datapath.beam_records(samples, counters, marker + 2 * ranges, ranges, 256, memory)
    return records


def test_both_marker_parities_report_same_range(memory):
    even = _ping_image(100, memory)
    odd = _ping_image(101, memory)
    assert np.unravel_index(even.argmax(), even.shape) == np.unravel_index(odd.argmax(), odd.shape)
    peak = even.max()
    assert np.abs(even - odd).max() <= 0.01 * peak
    c = np.unravel_index(even.argmax(), even.shape)[0]
    assert abs((c - 7.75) * 0.01172 - 0.6) < 0.05


def test_flag_rule_64_good_frames():
    def flagged_at(loss_frame):
        markers = np.zeros(300, dtype=bool)
        markers[[150, 250]] = True
        loss = np.zeros(300, dtype=bool)
        loss[loss_frame] = True
        result = timing.descriptors(markers, loss)
        return [d["flagged"] for d in result if d["ping_start"]][0]

    assert not flagged_at(150 - 65)
    assert flagged_at(150 - 64)
    assert flagged_at(150)
    # output of frame n is decided at frame n + 1, so losses before 180 or 181 flag output 180
    for loss_frame in (180, 181):
        markers = np.zeros(300, dtype=bool)
        markers[[150, 250]] = True
        loss = np.zeros(300, dtype=bool)
        loss[loss_frame] = True
        first = [d for d in timing.descriptors(markers, loss) if d["in_ping"] and d["flagged"]][0]
        assert first["frame"] == 180 and first["range"] == 15
