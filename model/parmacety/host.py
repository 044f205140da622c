# =============================================================================
# host.py : host frames and the answers of the image
# =============================================================================

import struct
import zlib

from . import packets, registers, weightset

CLIENT_MAC = 0x020000000010
CLIENT_IP = 0xC0A80A01
CLIENT_PORT = 40000
BROADCAST_MAC = 0xFFFFFFFFFFFF

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_ARP = 0x0806
PROTOCOL_ICMP = 1
PROTOCOL_UDP = 17

MAXIMUM_FRAME = 1518
REQUEST_HEADER = 12
OPERATION_BYTES = 8
PING_SIZE = 32
PREAMBLE_BYTES = 8
BYTE_PS = 8000

KINDS = ("register", "repeat", "weight_load", "arp", "ping", "sdram_job", "host_write")
SDRAM_SESSION = 0x53440000
OPERATIONS = {"read": registers.READ, "write": registers.WRITE}


class HostError(Exception):
    pass


# ---------------------------------------------------------------- fields
def number(value, what):
    if isinstance(value, str):
        try:
            return int(value, 0)
        except ValueError:
            raise HostError("%s: cannot read %r" % (what, value))
    if isinstance(value, bool) or not isinstance(value, int):
        raise HostError("%s: %r is not an integer" % (what, value))
    return value


def address_ip(value, what):
    if isinstance(value, str) and value.count(".") == 3:
        parts = [int(part) for part in value.split(".")]
        if all(0 <= part <= 255 for part in parts):
            return parts[0] << 24 | parts[1] << 16 | parts[2] << 8 | parts[3]
    raise HostError("%s: %r is not a dotted IPv4 address" % (what, value))


def mac_bytes(value):
    return value.to_bytes(6, "big")


def device_mac(settings):
    return (settings["SOURCE_MAC_HIGH"] & 0xFFFF) << 32 | (settings["SOURCE_MAC_LOW"] & 0xFFFFFFFF)


def host_mac(settings):
    return (settings["HOST_MAC_HIGH"] & 0xFFFF) << 32 | (settings["HOST_MAC_LOW"] & 0xFFFFFFFF)


def reset_settings():
    return {name: registers.SHELL[registers.ADDRESSES[name]][2] for name in registers.NETWORK}


# ---------------------------------------------------------------- framing
def with_fcs(frame, bad=False):
    if len(frame) < packets.MINIMUM_FRAME:
        frame += bytes(packets.MINIMUM_FRAME - len(frame))
    fcs = zlib.crc32(frame) & 0xFFFFFFFF
    return frame + struct.pack("<I", fcs ^ (1 if bad else 0))


def fcs_good(frame):
    return len(frame) >= 4 and struct.unpack("<I", frame[-4:])[0] == zlib.crc32(frame[:-4]) & 0xFFFFFFFF


def ones_complement(data):
    if len(data) & 1:
        data += b"\0"
    total = sum(struct.unpack(">%dH" % (len(data) // 2), data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def ipv4(source_ip, destination_ip, protocol, identification, payload):
    header = struct.pack(">BBHHHBBHII", 0x45, 0, 20 + len(payload), identification & 0xFFFF,
                         0x4000, 64, protocol, 0, source_ip, destination_ip)
    return header[:10] + struct.pack(">H", packets.ip_checksum(header)) + header[12:] + payload


def ethernet(destination, source, ethertype, payload):
    return mac_bytes(destination) + mac_bytes(source) + struct.pack(">H", ethertype) + payload


def udp(source_ip, destination_ip, source_port, destination_port, payload, checksum=True):
    length = 8 + len(payload)
    header = struct.pack(">HHHH", source_port, destination_port, length, 0)
    if not checksum:
        return header + payload
    pseudo = struct.pack(">IIBBH", source_ip, destination_ip, 0, PROTOCOL_UDP, length)
    value = ones_complement(pseudo + header + payload) or 0xFFFF
    return header[:6] + struct.pack(">H", value) + payload


def wire_ps(frame):
    """Time on the wire of a frame with its preamble, in ps at the nominal rate."""
    return (PREAMBLE_BYTES + len(frame)) * BYTE_PS


# ---------------------------------------------------------------- items
class Item:
    """One host frame in sending order."""

    def __init__(self, index, kind, at_frame, frame, fcs_bad, reply):
        self.index = index
        self.kind = kind
        self.at_frame = at_frame
        self.frame = frame
        self.fcs_bad = fcs_bad
        self.reply = reply
        self.after = -1
        self.request = None
        self.formed = False
        self.release = None
        self.commit = None
        self.mdio_bit = None
        self.resets = []
        self.executed = False
        self.original = None
        self.label = "host %d %s" % (index, kind)


def operations(entries, what):
    result = []
    for entry in entries:
        if not isinstance(entry, list) or len(entry) not in (2, 3):
            raise HostError("%s: an operation is [op, address, data]" % what)
        operation = entry[0]
        operation = OPERATIONS[operation] if operation in OPERATIONS else number(operation, what)
        address = number(entry[1], what)
        data = number(entry[2], what) if len(entry) == 3 else 0
        if not 0 <= operation <= 255 or not 0 <= address <= 0xFFFF or not 0 <= data <= 0xFFFFFFFF:
            raise HostError("%s: operation %r out of range" % (what, entry))
        result.append((operation, address, data))
    return result


def request_payload(session, sequence, ops, count=None):
    count = len(ops) if count is None else count
    payload = struct.pack(">IIHH", session & 0xFFFFFFFF, sequence & 0xFFFFFFFF, count & 0xFFFF, 0)
    for operation, address, data in ops:
        payload += struct.pack(">BBHI", operation, 0, address, data)
    return payload


def register_frame(request, bad):
    payload = request_payload(request["session"], request["sequence"], request["ops"], request["count"])
    datagram = udp(request["client_ip"], request["server_ip"], request["client_port"],
                   request["server_port"], payload)
    packet = ipv4(request["client_ip"], request["server_ip"], PROTOCOL_UDP, request["ip_id"], datagram)
    return with_fcs(ethernet(request["server_mac"], request["client_mac"], ETHERTYPE_IPV4, packet), bad)


def arp_frame(target_ip, client_mac, client_ip, bad):
    body = struct.pack(">HHBBH", 1, ETHERTYPE_IPV4, 6, 4, 1) + mac_bytes(client_mac)
    body += struct.pack(">I", client_ip) + bytes(6) + struct.pack(">I", target_ip)
    return with_fcs(ethernet(BROADCAST_MAC, client_mac, ETHERTYPE_ARP, body), bad)


def ping_frame(destination_mac, target_ip, identifier, sequence, size, client_mac, client_ip,
               ip_id, bad):
    data = bytes((7 * i + sequence) & 0xFF for i in range(size))
    message = struct.pack(">BBHHH", 8, 0, 0, identifier, sequence) + data
    checksum = ones_complement(message)
    message = message[:2] + struct.pack(">H", checksum) + message[4:]
    packet = ipv4(client_ip, target_ip, PROTOCOL_ICMP, ip_id, message)
    return with_fcs(ethernet(destination_mac, client_mac, ETHERTYPE_IPV4, packet), bad)


def build(case):
    """Host items of a case in sending order, with the replies a correct image sends.

    Device addresses follow the earlier writes of the case, as a client that
    changed them would address the image afterwards.
    """
    items = []
    device = reset_settings()
    last_request = None
    store = registers.RepeatStore()
    unlocks = sorted(int(event["frame"]) for event in case.get("events", [])
                     if event.get("kind") == "pll_unlock" and event.get("domain") == "proc")
    for position, entry in enumerate(case.get("host", [])):
        what = "host entry %d" % position
        kind = entry.get("kind")
        if kind not in KINDS:
            raise HostError("%s: kind must be one of %s" % (what, ", ".join(KINDS)))
        at_frame = number(entry.get("at_frame"), what + " at_frame")

        # A clk_proc PLL unlock clears the repeat store
        while unlocks and unlocks[0] < at_frame:
            unlocks.pop(0)
            store.clear()
        bad = bool(entry.get("fcs_bad", False))
        wait = bool(entry.get("wait", True))
        client_mac = number(entry.get("from_mac", CLIENT_MAC), what)
        client_ip = address_ip(entry["from_ip"], what) if "from_ip" in entry else CLIENT_IP
        release = entry.get("release")
        if release is not None and release not in registers.DOMAINS:
            raise HostError("%s: release must be one of %s" % (what, ", ".join(registers.DOMAINS)))
        commit = entry.get("commit")
        if commit is not None and commit not in ("proc", "eth_tx"):
            raise HostError("%s: commit must be proc or eth_tx" % what)
        if commit is not None and release is not None:
            raise HostError("%s: a frame cannot both start at a release and commit at one" % what)
        new = []

        if kind in ("register", "weight_load", "sdram_job"):
            if kind == "sdram_job":
                from . import sdram
                try:
                    groups = [sdram.job_operations(entry, what)]
                except sdram.SdramError as error:
                    raise HostError(str(error))
                # the job's record count is not the request's operation count
                entry = {key: value for key, value in entry.items() if key != "count"}
                entry.update(session=entry.get("session", SDRAM_SESSION),
                             sequence=entry.get("sequence", position))
            elif kind == "register":
                group = operations(entry.get("ops", []), what)
                if "read_block" in entry:
                    first, count = (number(value, what) for value in entry["read_block"])
                    group += [(registers.READ, first + i, 0) for i in range(count)]
                groups = [group] * number(entry.get("requests", 1), what + " requests")
            else:
                writes = weightset.load_writes(entry.get("set", "alternate"),
                                               number(entry.get("bank", 1), what))
                size = number(entry.get("ops_per_request", registers.MAX_OPERATIONS), what)
                groups = [operations(writes[i:i + size], what) for i in range(0, len(writes), size)]
            session = number(entry.get("session"), what + " session")
            sequence = number(entry.get("sequence"), what + " sequence")
            for group in groups:
                request = dict(session=session, sequence=sequence, ops=group,
                               count=number(entry["count"], what) if "count" in entry else None,
                               client_mac=client_mac, client_ip=client_ip,
                               client_port=number(entry.get("port", CLIENT_PORT), what),
                               server_mac=device_mac(device), server_ip=device["SOURCE_IP"],
                               server_port=number(entry.get("to_port", device["REGISTER_PORT"]), what),
                               ip_id=len(items) + len(new))
                count = len(group) if request["count"] is None else request["count"]
                formed = count == len(group) and 1 <= count <= registers.MAX_OPERATIONS
                addressed = request["server_port"] == device["REGISTER_PORT"]
                item = Item(len(items) + len(new), kind, at_frame, register_frame(request, bad), bad,
                            formed and addressed and not bad)
                item.request = request
                item.formed = formed and addressed
                new.append(item)
                last_request = item
                device = execute(item, store, device)
                sequence += 1
        elif kind == "repeat":
            original = retried(entry, items, last_request, what)
            frame = with_fcs(original.frame[:-4], bad)
            item = Item(len(items), kind, at_frame, frame, bad, not bad and original.formed)
            item.request = original.request
            item.formed = original.formed
            item.original = original
            new.append(item)
            device = execute(item, store, device)
        elif kind == "host_write":
            from . import sdram
            # a run of packets carries the records that follow each other
            for packet in range(number(entry.get("packets", 1), what + " packets")):
                try:
                    payload, record, address, words = sdram.host_write_payload(entry, what, packet)
                    port = sdram.readout_port(case)
                except sdram.SdramError as error:
                    raise HostError(str(error))
                frame = sdram.host_write_frame(payload, device, port, client_mac, client_ip,
                                               len(items) + len(new), bad)
                item = Item(len(items) + len(new), kind, at_frame, frame, bad, False)
                item.write = (record, address, words, bool(entry.get("accepted", True)) and not bad)
                new.append(item)
        elif kind == "arp":
            target = address_ip(entry["target_ip"], what) if "target_ip" in entry else device["SOURCE_IP"]
            new.append(Item(len(items), kind, at_frame, arp_frame(target, client_mac, client_ip, bad),
                            bad, not bad and target == device["SOURCE_IP"]))
        else:
            target = address_ip(entry["target_ip"], what) if "target_ip" in entry else device["SOURCE_IP"]
            frame = ping_frame(device_mac(device), target, number(entry.get("identifier", 0x5053), what),
                               number(entry.get("sequence", len(items)), what),
                               number(entry.get("size", PING_SIZE), what), client_mac, client_ip,
                               len(items), bad)
            new.append(Item(len(items), kind, at_frame, frame, bad,
                            not bad and target == device["SOURCE_IP"]))

        if release is not None:
            if len(new) != 1:
                raise HostError("%s: only a single frame can start at a reset release" % what)
            new[0].release = release
        if commit is not None:
            if len(new) != 1:
                raise HostError("%s: only a single frame can commit at a reset release" % what)
            new[0].commit = commit
        if "mdio_bit" in entry:
            if len(new) != 1:
                raise HostError("%s: only a single frame can be aimed at an MDIO bit" % what)
            new[0].mdio_bit = number(entry["mdio_bit"], what + " mdio_bit")

        # Every frame waits for the last answer due, unless told not to, or
        # for the answer that many requests back when it runs ahead
        ahead = number(entry.get("ahead", 1), what + " ahead")
        for item in new:
            item.entry = position
            if wait:
                due = [earlier for earlier in items if earlier.reply]
                item.after = due[-ahead].index if len(due) >= ahead else -1
            items.append(item)
            wait = True if kind == "weight_load" else wait
    for first, second in zip(items, items[1:]):
        if second.at_frame < first.at_frame:
            raise HostError("host items must not go back in at_frame (%s)" % second.label)
    return items


def retried(entry, items, last_request, what):
    """The earlier request that a repeat sends again: the last one, or the
    last one of the session, sequence and port that the entry names."""
    wanted = {name: number(entry[name], what) for name in ("session", "sequence", "port")
              if name in entry}
    if not wanted:
        if last_request is None:
            raise HostError("%s: repeat without an earlier register request" % what)
        return last_request
    for item in reversed(items):
        request = item.request
        if request is not None and item.kind != "repeat" and all(
                request["client_port" if name == "port" else name] == value
                for name, value in wanted.items()):
            return item
    raise HostError("%s: repeat of a request that was not sent" % what)


def execute(item, store, device):
    """Follows the repeat store and the device address through one request.

    An executed request gets the domain resets of its RESET writes and may
    change the address to which later frames are sent. A repeat answered
    from the store changes neither. Requests lost to a reset are not known
    here, so they count as executed.
    """
    if not item.reply:
        return device
    request = item.request
    session = registers.session_key(request)
    item.executed = store.lookup(session, request["sequence"]) is None
    if not item.executed:
        return device
    store.store(session, request["sequence"], item.index)
    item.resets = registers.reset_domains(request["ops"])
    for operation, address, data in request["ops"]:
        if operation == registers.WRITE and address in registers.SHELL:
            name, access, _, mask = registers.SHELL[address]
            if access == "rw" and name in device:
                device[name] = data & mask
    if "proc" in item.resets:
        device = reset_settings()
    return device


# ---------------------------------------------------------------- device answers
def arp_reply(request, settings):
    """The ARP reply of the image to an ARP request frame."""
    client_mac = int.from_bytes(request[22:28], "big")
    client_ip = struct.unpack(">I", request[28:32])[0]
    body = struct.pack(">HHBBH", 1, ETHERTYPE_IPV4, 6, 4, 2) + mac_bytes(device_mac(settings))
    body += struct.pack(">I", settings["SOURCE_IP"]) + mac_bytes(client_mac) + struct.pack(">I", client_ip)
    return with_fcs(ethernet(int.from_bytes(request[6:12], "big"), device_mac(settings),
                             ETHERTYPE_ARP, body))


def echo_reply(request, settings, identification):
    total = struct.unpack(">H", request[16:18])[0]
    message = bytearray(request[34:14 + total])
    message[0] = 0
    message[2:4] = b"\0\0"
    message[2:4] = struct.pack(">H", ones_complement(bytes(message)))
    client_ip = struct.unpack(">I", request[26:30])[0]
    packet = ipv4(settings["SOURCE_IP"], client_ip, PROTOCOL_ICMP, identification, bytes(message))
    return with_fcs(ethernet(int.from_bytes(request[6:12], "big"), device_mac(settings),
                             ETHERTYPE_IPV4, packet))


def register_reply(request, settings, payload, identification):
    """Reply frame to a register request (a dict of build) with a given payload."""
    datagram = udp(settings["SOURCE_IP"], request["client_ip"], request["server_port"],
                   request["client_port"], payload, checksum=False)
    packet = ipv4(settings["SOURCE_IP"], request["client_ip"], PROTOCOL_UDP, identification, datagram)
    return with_fcs(ethernet(request["client_mac"], device_mac(settings), ETHERTYPE_IPV4, packet))


def reply_payload(request, outcomes, observed=None):
    """Reply payload from outcomes; unpredicted read data are taken from observed."""
    payload = bytearray(struct.pack(">IIHH", request["session"], request["sequence"],
                                    len(request["ops"]), 0))
    for position, ((operation, address, _), outcome) in enumerate(zip(request["ops"], outcomes)):
        data = outcome.data
        mask = outcome.mask
        if data is None or mask != 0xFFFFFFFF:
            offset = REQUEST_HEADER + OPERATION_BYTES * position + 4
            seen = struct.unpack(">I", observed[offset:offset + 4])[0] \
                if observed is not None and len(observed) >= offset + 4 else outcome.typical
            data = seen if data is None else (seen & ~mask & 0xFFFFFFFF) | data
        payload += struct.pack(">BBHI", operation, outcome.status, address, data)
    return bytes(payload)


# ---------------------------------------------------------------- received frames
def classify(frame):
    """'arp', 'icmp', 'udp' or None for a received frame (FCS included)."""
    if len(frame) < 18:
        return None
    ethertype = struct.unpack(">H", frame[12:14])[0]
    if ethertype == ETHERTYPE_ARP:
        return "arp"
    if ethertype != ETHERTYPE_IPV4 or len(frame) < 38:
        return None
    return {PROTOCOL_ICMP: "icmp", PROTOCOL_UDP: "udp"}.get(frame[23])


def udp_endpoints(frame):
    """(destination IP, destination port, source port) of a UDP frame."""
    destination = struct.unpack(">I", frame[30:34])[0]
    source_port, destination_port = struct.unpack(">HH", frame[34:38])
    return destination, destination_port, source_port


def udp_payload(frame):
    total = struct.unpack(">H", frame[16:18])[0]
    return frame[42:14 + total]
