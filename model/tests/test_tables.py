# =============================================================================
# test_tables.py : filter, weights, zone edges and gain tables
# =============================================================================

import os
import subprocess
import sys

import numpy as np
import pytest

from parmacety import datapath, tables

MODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


@pytest.fixture(scope="module")
def memory():
    return datapath.Memory()


def test_filter_taps(memory):
    taps = memory.taps
    assert len(taps) == 32 and taps.sum() == 131072
    assert np.array_equal(taps, taps[::-1])
    assert taps.min() >= -(1 << 17) and taps.max() < (1 << 17)
    ripple, attenuation = tables.filter_figures(taps)
    assert ripple <= 0.1
    assert attenuation >= 70.0


def test_filter_check_rejects_short_filter():
    short = np.zeros(32, dtype=np.int64)
    short[15] = short[16] = 65536
    ripple, attenuation = tables.filter_figures(short)
    assert attenuation < 70.0


def test_weights(memory):
    magnitude = np.hypot(memory.weight_real, memory.weight_imag)
    assert magnitude.max() <= 32767
    assert np.array_equal(memory.weight_real[0], memory.weight_real[1])
    assert np.array_equal(memory.weight_imag[0], memory.weight_imag[1])


def test_zone_edges(memory):
    edges = memory.edges[0]
    assert np.array_equal(edges, memory.edges[1])
    used = edges[edges != 0xFFFF]
    assert used[0] == 0 and np.all(np.diff(used) > 0)
    assert np.all(edges[len(used):] == 0xFFFF)
    first_in_rule = np.ceil(tables.NEAR_LIMIT / tables.RANGE_STEP + tables.RANGE_OFFSET)
    widths = np.diff(np.concatenate([[first_in_rule], used[1:]]))
    assert np.all(np.diff(widths) > 0), "zones must widen outward beyond the near limit"

    # unused zones repeat the far-field set
    far = len(used) - 1
    for zone in range(far + 1, tables.ZONES):
        assert np.array_equal(memory.weight_real[0, zone], memory.weight_real[0, far])


def test_zone_loss_rule(memory):
    for bank in (0, 1):
        loss = tables.table_losses(memory.edges[bank], memory.weight_real[bank],
                                   memory.weight_imag[bank])
        assert loss.max() <= tables.LOSS_LIMIT


def test_zone_loss_rule_rejects_coarse_table(memory):
    edges = np.full(tables.ZONES, 0xFFFF)
    edges[:2] = (0, 124)
    real = memory.weight_real[0].copy()
    imag = memory.weight_imag[0].copy()
    real[1], imag[1] = memory.weight_real[0, 4], memory.weight_imag[0, 4]
    loss = tables.table_losses(edges, real, imag)
    assert loss.max() > tables.LOSS_LIMIT


def test_gain_table(memory):
    gain = memory.gain[0]
    assert np.array_equal(gain, memory.gain[1])
    assert np.all(np.diff(gain) >= 0) and gain.max() <= 65535


def test_read_hex_rejects_wide_value(tmp_path):
    path = tmp_path / "taps.hex"
    path.write_text("// test\n" + "ffff4\n" * 32)
    with pytest.raises(ValueError):
        datapath.read_hex("taps.hex", 18, True, str(tmp_path))


def test_memory_files_match_generator(tmp_path):
    subprocess.run([sys.executable, os.path.join(MODEL, "generate_mem.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    for name in ("filter_taps.hex", "weights.hex", "zone_edges.hex", "gain.hex"):
        fresh = (tmp_path / name).read_text()
        committed = open(os.path.join(datapath.MEMORY, name)).read()
        assert fresh == committed, name


# ---------------------------------------------------------------- tap limits
def test_taps_refuse_the_unnegatable_value():
    taps = np.zeros(tables.TAPS, dtype=np.int64)
    taps[5] = -131071
    tables.validate_taps(taps)
    taps[5] = -131072
    with pytest.raises(ValueError, match="tap 5 is -131072"):
        tables.validate_taps(taps)


def test_memory_refuses_a_tap_file_with_the_unnegatable_value(tmp_path):
    for name in ("weights.hex", "zone_edges.hex", "gain.hex"):
        (tmp_path / name).write_text(open(os.path.join(datapath.MEMORY, name)).read())
    lines = open(os.path.join(datapath.MEMORY, "filter_taps.hex")).read().splitlines()
    lines[3] = "20000"
    (tmp_path / "filter_taps.hex").write_text("\n".join(lines) + "\n")
    with pytest.raises(ValueError, match="-131072"):
        datapath.Memory(str(tmp_path))
