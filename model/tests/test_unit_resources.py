# =============================================================================
# test_unit_resources.py : per-unit resource table from Yosys statistics
# =============================================================================

import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tools"))

import unit_resources  # noqa: E402

MODULES = {
    "\\parmacety_top": {"num_cells_by_type": {"shell": 1, "$paramod\\beam_core\\BEAMS=1": 1}},
    "\\shell": {"num_cells_by_type": {"link_rx": 1, "conditioning": 1, "LUT4": 10}},
    "\\link_rx": {"num_cells_by_type": {"LUT4": 1500, "CCU2C": 100, "DP16KD": 4}},
    "\\conditioning": {"num_cells_by_type": {"LUT4": 4000, "DP16KD": 14, "MULT18X18D": 12}},
    "$paramod\\beam_core\\BEAMS=1": {"num_cells_by_type": {"$paramod\\detection\\BEAMS=1": 1}},
    "$paramod\\detection\\BEAMS=1": {"num_cells_by_type": {"LUT4": 9000, "TRELLIS_DPR16X4": 5}},
}


def run(tmp_path, capsys, modules, beams=256):
    path = tmp_path / "stat.json"
    path.write_text("tee -o stat.json stat -json\n" + json.dumps({"modules": modules}))
    code = unit_resources.main(["--beams", str(beams), "--out", str(tmp_path), "--stat", str(path)])
    return code, capsys.readouterr().out


def test_units_are_summed_through_the_hierarchy(tmp_path, capsys):
    code, out = run(tmp_path, capsys, MODULES)
    assert code == 0, out
    link = next(line for line in out.splitlines() if line.startswith("Front-end link"))
    assert " 1700 " in link and " 1800 " in link
    assert "Magnitude, gain, beam reorder" in out and "9010" in out


def test_absent_units_are_not_present_never_zero(tmp_path, capsys):
    code, out = run(tmp_path, capsys, MODULES)
    sdram = next(line for line in out.splitlines() if line.startswith("SDRAM controller"))
    assert "not present (sdram_store)" in sdram


def test_large_differences_are_flagged(tmp_path, capsys):
    code, out = run(tmp_path, capsys, MODULES)
    detection = next(line for line in out.splitlines() if line.startswith("Magnitude"))
    assert "differs by more than half: LUT4" in detection
    conditioning = next(line for line in out.splitlines() if line.startswith("Element"))
    assert "differs" not in conditioning


def test_bad_statistics_fail(tmp_path, capsys):
    code, out = run(tmp_path, capsys, {})
    assert code == 1 and "no modules section" in out
    code, out = run(tmp_path, capsys, {"\\shell": {"num_cells_by_type": {}}})
    assert code == 1 and "top module parmacety_top" in out
    code = unit_resources.main(["--beams", "128", "--out", str(tmp_path), "no_such_file.v"])
    assert code == 1 and "missing RTL files" in capsys.readouterr().out
