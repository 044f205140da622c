# =============================================================================
# test_link.py : CRC and lane frame tests
# =============================================================================

import numpy as np

from parmacety import link


def test_crc_known_answer():
    assert link.crc16_bytes(b"123456789") == 0x29B1
    assert link.crc16([0x3132, 0x3334]) == link.crc16_bytes(b"1234")


def test_lane_round_trip():
    samples = (np.arange(256) * 251 % 65536 - 32768).astype(np.int64)
    for lane in range(link.LANES):
        bits = link.encode_lane(lane, 0xA5, 1, 0x33, samples)
        assert bits[:16].tolist() == [int(b) for b in format(link.SYNC_WORD, "016b")]
        frame = link.decode_lane(lane, bits)
        assert frame["sync_ok"] and frame["crc_ok"]
        assert (frame["counter"], frame["marker"], frame["status"]) == (0xA5, 1, 0x33)
        first = link.LANE_FIRST[lane]
        assert np.array_equal(frame["samples"], samples[first:first + link.LANE_SAMPLES[lane]])


def test_lane_crc_position_and_idle():
    bits = link.encode_lane(4, 1, 0, 0, np.zeros(256))
    assert bits[816:].sum() == 0
    bits = link.encode_lane(0, 1, 0, 0, np.full(256, -1))
    assert bits[880:].sum() == 0


def test_lane_errors_detected():
    samples = np.arange(256)
    assert not link.decode_lane(2, link.encode_lane(2, 7, 0, 0, samples, crc_error=True))["crc_ok"]
    assert not link.decode_lane(2, link.encode_lane(2, 7, 0, 0, samples, sync_error=True))["sync_ok"]
    bits = link.encode_lane(3, 7, 0, 0, samples)
    bits[100] ^= 1
    assert not link.decode_lane(3, bits)["crc_ok"]
