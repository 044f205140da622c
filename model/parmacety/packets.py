# =============================================================================
# packets.py : beam packets and Ethernet, IPv4 and UDP framing
# =============================================================================

import struct
import zlib

import numpy as np

VERSION = 1
TYPE_MAGNITUDE = 0
TYPE_PHASE = 1
TYPE_STATUS = 2
BEAM_TYPES = (TYPE_MAGNITUDE, TYPE_PHASE)
RECORD_BITS = 16
HEADER_BYTES = 16
MINIMUM_FRAME = 60
MTU = 1500

FLAG_BANK = 0x01
FLAG_FLAGGED = 0x02
FLAG_DROPPED = 0x04
FLAG_REPLAY = 0x08

# register reset values
RESET_REGISTERS = {
    "SOURCE_MAC_HIGH": 0x00000200,
    "SOURCE_MAC_LOW": 0x00000001,
    "SOURCE_IP": 0xC0A80A02,
    "HOST_MAC_HIGH": 0x0000FFFF,
    "HOST_MAC_LOW": 0xFFFFFFFF,
    "HOST_IP": 0xC0A80A01,
    "BEAM_PORTS": 0x75307530,
    "RANGE_SAMPLES": 4096,
}


def mac_bytes(high, low):
    return struct.pack(">HI", high & 0xFFFF, low & 0xFFFFFFFF)


def beam_payload(kind, beams, ping, first, count, flags, sequence, records=None):
    header = struct.pack(">BBHHHBBHI", VERSION, kind, beams, ping & 0xFFFF, first & 0xFFFF,
                         count, flags, RECORD_BITS, sequence & 0xFFFFFFFF)
    if records is None:
        return header
    return header + np.asarray(records, dtype=">u2").tobytes()


def ip_checksum(header):
    total = sum(struct.unpack(">10H", header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def ethernet_frame(payload, identification, registers=RESET_REGISTERS):
    """Frame bytes from destination MAC through FCS."""
    udp_length = 8 + len(payload)
    total_length = 20 + udp_length
    destination = mac_bytes(registers["HOST_MAC_HIGH"], registers["HOST_MAC_LOW"])
    source = mac_bytes(registers["SOURCE_MAC_HIGH"], registers["SOURCE_MAC_LOW"])
    ethernet = destination + source + struct.pack(">H", 0x0800)
    ip = struct.pack(">BBHHHBBHII", 0x45, 0, total_length, identification & 0xFFFF, 0x4000,
                     64, 17, 0, registers["SOURCE_IP"], registers["HOST_IP"])
    ip = ip[:10] + struct.pack(">H", ip_checksum(ip)) + ip[12:]
    ports = registers["BEAM_PORTS"]
    udp = struct.pack(">HHHH", ports & 0xFFFF, ports >> 16, udp_length, 0)
    frame = ethernet + ip + udp + payload
    if len(frame) < MINIMUM_FRAME:
        frame += bytes(MINIMUM_FRAME - len(frame))
    return frame + struct.pack("<I", zlib.crc32(frame) & 0xFFFFFFFF)


def parse_frame(frame):
    """Header fields of a received beam frame, or a reason it cannot be one."""
    if len(frame) < 64:
        return None, "frame of %d bytes is shorter than 64" % len(frame)
    if struct.unpack("<I", frame[-4:])[0] != zlib.crc32(frame[:-4]) & 0xFFFFFFFF:
        return None, "FCS mismatch"
    if frame[12:14] != b"\x08\x00":
        return None, "Ethernet type %s is not IPv4" % frame[12:14].hex()
    ip = frame[14:34]
    total_length = struct.unpack(">H", ip[2:4])[0]
    if total_length > MTU:
        return None, "IP total length %d above %d" % (total_length, MTU)
    if ip[9] != 17:
        return None, "IP protocol %d is not UDP" % ip[9]
    payload = frame[42:14 + total_length]
    if len(payload) < HEADER_BYTES or 14 + total_length > len(frame) - 4:
        return None, "UDP payload truncated"
    fields = struct.unpack(">BBHHHBBHI", payload[:HEADER_BYTES])
    keys = ("version", "type", "records", "ping", "first", "count", "flags", "width", "sequence")
    result = dict(zip(keys, fields))
    result["identification"] = struct.unpack(">H", ip[4:6])[0]
    result["total_length"] = total_length
    result["payload"] = payload
    return result, None


def group_samples(ranges, samples_per_packet):
    """Split a ping's range indices into packets, a new packet at range 0."""
    groups = []
    for first in range(0, len(ranges), samples_per_packet):
        groups.append((first, min(samples_per_packet, len(ranges) - first)))
    return groups
