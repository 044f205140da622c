# =============================================================================
# link.py : lane frames and CRC-16/CCITT-FALSE
# =============================================================================

import numpy as np

SYNC_WORD = 0xF628
FRAME_BITS = 1152
LANES = 5
LANE_SAMPLES = (52, 52, 52, 52, 48)
LANE_FIRST = (0, 52, 104, 156, 208)


def crc16_bytes(data, initial=0xFFFF):
    """CRC-16/CCITT-FALSE, polynomial 0x1021, no reflection, no final XOR."""
    crc = initial
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc


def crc16(words, initial=0xFFFF):
    data = bytearray()
    for word in words:
        data += bytes(((int(word) >> 8) & 0xFF, int(word) & 0xFF))
    return crc16_bytes(data, initial)


def header_word(counter, marker, status):
    return ((counter & 0xFF) << 8) | ((1 if marker else 0) << 7) | (status & 0x7F)


def encode_lane(lane, counter, marker, status, samples, crc_error=False, sync_error=False):
    """Bits (array of 0/1, MSB first) of one lane frame for 256 element samples."""
    first = LANE_FIRST[lane]
    words = [header_word(counter, marker, status)]
    words += [int(s) & 0xFFFF for s in samples[first:first + LANE_SAMPLES[lane]]]
    crc = crc16(words)
    if crc_error:
        crc ^= 0xFFFF
    sync = SYNC_WORD ^ (0xFFFF if sync_error else 0)
    stream = [sync] + words + [crc]
    bits = np.zeros(FRAME_BITS, dtype=np.uint8)
    for index, word in enumerate(stream):
        for bit in range(16):
            bits[16 * index + bit] = (word >> (15 - bit)) & 1
    return bits


def decode_lane(lane, bits):
    """Header fields, samples and CRC check of one lane frame."""
    bits = np.asarray(bits, dtype=np.int64)
    count = 3 + LANE_SAMPLES[lane]
    words = [int("".join(str(b) for b in bits[16 * i:16 * i + 16]), 2) for i in range(count)]
    sync, header, payload, crc = words[0], words[1], words[2:-1], words[-1]
    samples = np.array([w - 65536 if w & 0x8000 else w for w in payload], dtype=np.int64)
    return {
        "sync_ok": sync == SYNC_WORD,
        "crc_ok": crc16([header] + payload) == crc,
        "counter": header >> 8,
        "marker": (header >> 7) & 1,
        "status": header & 0x7F,
        "samples": samples,
    }
