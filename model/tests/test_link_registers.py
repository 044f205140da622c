# =============================================================================
# test_link_registers.py : link delay registers in the checker
# =============================================================================

import json
import struct

import pytest

from parmacety import case as case_file
from parmacety import host, registers


def read(file, address):
    return file.outcome(registers.READ, address, 0, registers.BankState())


def write(file, address, data):
    outcome = file.outcome(registers.WRITE, address, data, registers.BankState())
    file.apply(outcome, registers.BankState())
    return outcome


# ---------------------------------------------------------------- outcomes
def test_written_field_predicted_beside_link_state():
    file = registers.RegisterFile(256)
    write(file, 0x0012, 0x1F5)
    lane = read(file, 0x0012)
    assert (lane.data, lane.mask) == (0x75, 0x7F)

    # taps in use and an eye map beside the written field
    assert lane.matches(registers.DONE, 0xE7FF4875)
    assert not lane.matches(registers.DONE, 0xE7FF4874)

    write(file, 0x0015, 0xFFFFFFFF)
    assert read(file, 0x0015).data == 0x3F
    assert read(file, 0x0016).data == 68
    write(file, 0x0017, 3)
    assert (read(file, 0x0017).data, read(file, 0x0017).mask) == (1, 1)


def test_reply_takes_link_state_from_the_observed_reply():
    file = registers.RegisterFile(256)
    request = {"session": 1, "sequence": 2, "ops": [(registers.READ, 0x0010, 0)]}
    observed = struct.pack(">IIHH", 1, 2, 1, 0) + struct.pack(">BBHI", 1, 0, 0x0010, 0xABCD4800)
    payload = host.reply_payload(request, [read(file, 0x0010)], observed)
    assert payload == observed

    # a written field that differs is not taken from the reply
    wrong = struct.pack(">IIHH", 1, 2, 1, 0) + struct.pack(">BBHI", 1, 0, 0x0010, 0xABCD4801)
    assert host.reply_payload(request, [read(file, 0x0010)], wrong) != wrong


# ---------------------------------------------------------------- case file
def test_case_limits_of_skew_and_offset(tmp_path):
    base = {"description": "x", "variants": [128], "run_frames": 10, "drain_us": 0,
            "echo": {"frames": 0, "seed": 1, "noise_rms": 0.0, "targets": []}}
    for key, value, good in (("lane_skew_bits", [575, 0, 0, 0, 0], True),
                             ("lane_skew_bits", [576, 0, 0, 0, 0], False),
                             ("lane_offset_ps", [6781, 0, 0, 0, 0], True),
                             ("lane_offset_ps", [6782, 0, 0, 0, 0], False),
                             ("lane_offset_ps", [-1, 0, 0, 0, 0], False)):
        path = tmp_path / "case.json"
        path.write_text(json.dumps(dict(base, **{key: value})))
        if good:
            case_file.load(str(path))
        else:
            with pytest.raises(case_file.CaseError):
                case_file.load(str(path))
