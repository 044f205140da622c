# =============================================================================
# test_host.py : checker rules for register access, ARP, echo and banks
# =============================================================================

import json
import os
import struct
import zlib

import numpy as np
import pytest

from parmacety import case as case_file
from parmacety import check, datapath, emulate, exchange, host, packets, registers, stimulus
from parmacety import weightset

CASES = os.path.join(os.path.dirname(datapath.MEMORY), "..", "tests", "cases")


@pytest.fixture(scope="module")
def memory():
    return datapath.Memory()


# ---------------------------------------------------------------- helpers
def committed(name):
    return case_file.load(os.path.join(CASES, name + ".json"))


def emulated(directory, content, beams, memory):
    path = os.path.join(directory, "case.json")
    with open(path, "w") as handle:
        json.dump(content, handle)
    case = case_file.load(path)
    frames = emulate.front_end(case)
    emulate.write_run(directory, frames, emulate.image(frames, case, beams, memory),
                      emulate.host_log(case))
    return path


def committed_run(directory, name, beams, memory):
    with open(os.path.join(CASES, name + ".json")) as handle:
        return emulated(directory, json.load(handle), beams, memory)


def run_check(path, beams, directory, capsys):
    code = check.main(["--beams", str(beams), "--case", path, "--dir", directory])
    return code, capsys.readouterr().out


def read(directory, name="packets.bin"):
    return check.load_packets(os.path.join(directory, name))


def write(directory, records, name="packets.bin"):
    with open(os.path.join(directory, name), "wb") as handle:
        for time, flags, frame in records:
            handle.write(struct.pack("<QII", time, len(frame), flags) + frame)


def refresh(frame):
    """New IP header checksum and FCS after an edit."""
    frame = bytearray(frame[:-4])
    if frame[12:14] == b"\x08\x00":
        frame[24:26] = b"\0\0"
        frame[24:26] = struct.pack(">H", packets.ip_checksum(bytes(frame[14:34])))
    return bytes(frame) + struct.pack("<I", zlib.crc32(bytes(frame)) & 0xFFFFFFFF)


def answers(records, kind):
    return [i for i, (_, _, frame) in enumerate(records) if host.classify(frame) == kind]


def replies(records):
    return [i for i, (_, _, frame) in enumerate(records)
            if host.classify(frame) == "udp" and host.udp_endpoints(frame)[1] >= host.CLIENT_PORT]


def operation(frame, position):
    offset = 42 + host.REQUEST_HEADER + 8 * position
    return frame[offset + 1], struct.unpack(">I", frame[offset + 4:offset + 8])[0]


def set_operation(frame, position, status=None, data=None):
    frame = bytearray(frame)
    offset = 42 + host.REQUEST_HEADER + 8 * position
    if status is not None:
        frame[offset + 1] = status
    if data is not None:
        frame[offset + 4:offset + 8] = struct.pack(">I", data)
    return refresh(bytes(frame))


# ---------------------------------------------------------------- register map
def outcome(file, operation, address, data=0, state=None):
    return file.outcome(operation, address, data, state or registers.BankState())


def test_identification_and_layout():
    for beams, layout in ((256, 0x8900), (128, 0x9080)):
        file = registers.RegisterFile(beams)
        assert outcome(file, registers.READ, 0x0000).data == 0x504D4253
        assert outcome(file, registers.READ, 0x0001).data == 0x00010002
        assert outcome(file, registers.READ, 0x0002).data == layout
    # records per sample, samples per packet and record types of the layout
    assert (0x8900 & 0x3FF, 0x8900 >> 10 & 0xF, 0x8900 >> 14) == (256, 2, 2)
    assert (0x9080 & 0x3FF, 0x9080 >> 10 & 0xF, 0x9080 >> 14) == (128, 4, 2)


def test_shell_outcomes():
    file = registers.RegisterFile(256)
    read_only = outcome(file, registers.WRITE, 0x0001, 0x1234)
    assert (read_only.status, read_only.data, read_only.effect) == (registers.REJECTED, 0x1234, None)
    assert outcome(file, registers.WRITE, 0x000B, 5).status == registers.REJECTED
    bad = outcome(file, registers.READ, 0x0007)
    assert (bad.status, bad.data) == (registers.BAD, 0)
    assert outcome(file, registers.READ, 0x0006).data == 0
    reset = outcome(file, registers.WRITE, 0x0006, 0x22)
    assert (reset.status, reset.data, reset.effect) == (registers.DONE, 0x22, ("reset", 0x02))
    assert registers.reset_domains([(registers.WRITE, 0x0006, 0x19)]) == ["proc", "eth_rx", "sdram"]
    assert outcome(file, registers.WRITE, 0x0100, 9).data == 9
    assert outcome(file, registers.READ, 0x0038).status == registers.BAD
    assert outcome(file, registers.READ, 0x0037).data is None
    assert outcome(file, registers.WRITE, 0x0037, 3).status == registers.REJECTED
    assert outcome(file, registers.READ, 0x0031).data == 0
    assert outcome(file, registers.READ, 0x0036).data == 30002
    command = outcome(file, registers.WRITE, 0x0030, 1)
    assert command.status is None and command.matches(registers.REJECTED, 1)
    assert not command.matches(registers.BAD, 1)
    assert outcome(file, registers.WRITE, 0x0030, 5).status == registers.REJECTED
    assert outcome(file, 3, 0x0000).status == registers.BAD
    assert outcome(file, registers.READ, 0x000D).data is None
    assert outcome(file, registers.WRITE, 0x0009, 0xFF).status == registers.DONE

    # unused bits read as zero, and the reply returns the data written
    written = outcome(file, registers.WRITE, 0x0005, 0x12345)
    assert written.data == 0x12345
    file.apply(written, registers.BankState())
    assert outcome(file, registers.READ, 0x0005).data == 0x2345
    assert outcome(file, registers.READ, 0x0027).data == 30001
    assert outcome(file, registers.READ, 0x0026).data == 0x75307530


def test_sdram_registers():
    file = registers.RegisterFile(256)
    command = outcome(file, registers.READ, 0x0030)
    assert (command.status, command.data) == (registers.DONE, 0)
    assert outcome(file, registers.READ, 0x0036).data == 30002
    assert outcome(file, registers.READ, 0x0033).data is None
    assert outcome(file, registers.WRITE, 0x0034, 1).status == registers.REJECTED
    assert outcome(file, registers.WRITE, 0x0030, 7).status == registers.DONE
    assert outcome(file, registers.WRITE, 0x0030, 5).status == registers.REJECTED
    assert outcome(file, registers.READ, 0x003F).status == registers.BAD


def test_trims_read_sign_extended():
    file = registers.RegisterFile(256)
    assert outcome(file, registers.READ, 0x0400).data == 65536
    assert outcome(file, registers.READ, 0x05FF).data == 0
    file.apply(outcome(file, registers.WRITE, 0x0401, 0x3FFFF), registers.BankState())
    assert outcome(file, registers.READ, 0x0401).data == 0xFFFFFFFF
    assert outcome(file, registers.READ, 0x0600).status == registers.BAD


def test_bank_outcomes():
    file = registers.RegisterFile(256)
    idle = registers.BankState(0, False)
    pending = registers.BankState(0, True)
    address = registers.weight_address(1, 3, 1, 5)
    assert registers.decode_table(address) == ("weight", 1, (3, 1, 5))
    assert outcome(file, registers.WRITE, address, 1, idle).status == registers.DONE
    for bank in (0, 1):
        for table in (registers.weight_address(bank, 0, 0, 0), registers.gain_address(bank, 7),
                      registers.edge_address(bank, 2)):
            assert outcome(file, registers.WRITE, table, 1, pending).status == registers.REJECTED
    assert outcome(file, registers.WRITE, registers.gain_address(0, 1), 1, idle).status == registers.REJECTED
    assert outcome(file, registers.READ, registers.BANK_CONTROL, 0, pending).data == 2
    assert outcome(file, registers.READ, registers.BANK_CONTROL, 0, idle.swapped()).data == 1
    assert outcome(file, registers.READ, 0xA802).status == registers.BAD
    assert outcome(file, registers.WRITE, registers.BANK_REJECTS, 3).status == registers.DONE
    assert outcome(file, registers.WRITE, registers.BANK_CONTROL, 0xFF).effect is None

    # a stored word reads back from either bank, gains and edges in 16 bits
    state = idle
    for data in (0x80017FFF, 0xFFFF8000):
        state = file.apply(outcome(file, registers.WRITE, address, data, state), state)
        assert outcome(file, registers.READ, address, 0, pending).data == data
    state = file.apply(outcome(file, registers.WRITE, registers.gain_address(1, 9), 0x1ABCD, state), state)
    assert outcome(file, registers.READ, registers.gain_address(1, 9)).data == 0xABCD
    file.apply(outcome(file, registers.WRITE, 0x8000, 0, idle), idle)
    assert file.rejects == 1


def test_alternate_set_differs_in_every_zone(memory):
    real, imag, edges, gain = weightset.alternate_set()
    assert list(edges) == list(range(16))
    assert np.all(np.hypot(real, imag) <= 32767)
    for zone in range(16):
        assert not np.array_equal(real[zone], memory.weight_real[0, min(zone, 4)])
    assert np.all(gain[:2] != memory.gain[0, :2])
    writes = weightset.load_writes("alternate", 1)
    assert len(writes) == 4096 + 512 + 16
    assert len({address for _, address, _ in writes}) == len(writes)
    assert all(address & 0x1000 if address < 0xA000 else True for _, address, _ in writes)


# ---------------------------------------------------------------- host frames
def test_host_frames_are_well_formed():
    case = committed("registers")
    items = host.build(case)
    for item in items:
        frame = item.frame
        assert len(frame) >= 64 and host.fcs_good(frame) != item.fcs_bad
        assert packets.ip_checksum(frame[14:24] + b"\0\0" + frame[26:34]) == \
            struct.unpack(">H", frame[24:26])[0]
        pseudo = frame[26:34] + struct.pack(">BBH", 0, 17, struct.unpack(">H", frame[38:40])[0])
        assert host.ones_complement(pseudo + frame[34:42] + host.udp_payload(frame[:-4])) == 0
    repeat = [item for item in items if item.kind == "repeat"][0]
    assert repeat.frame == items[repeat.index - 1].frame
    assert [item.after for item in items[:5]] == [-1, 0, 0, 2, -1]
    assert not items[1].reply and items[2].reply


def test_weight_load_expands_to_requests():
    items = host.build(committed("weight_load"))
    load = [item for item in items if item.kind == "weight_load"]
    assert len(load) == 37
    assert [item.request["sequence"] for item in load] == list(range(2, 39))
    assert all(item.after == item.index - 1 for item in load)
    assert sum(len(item.request["ops"]) for item in load) == 4624


def test_malformed_requests_get_no_reply():
    items = host.build(committed("register_status"))
    assert [item.reply for item in items[1:5]] == [False] * 4
    assert [exchange.formed(item) for item in items[1:4]] == [False] * 3
    assert len(host.udp_payload(items[6].frame[:-4])) == 12 + 8 * 128


def test_stimulus_writes_host_lines(tmp_path):
    path = os.path.join(CASES, "arp_ping.json")
    assert stimulus.main([path, "--beams", "256", "--out", str(tmp_path)]) == 0
    lines = [line.split("#")[0].split() for line in (tmp_path / "plan.txt").read_text().splitlines()
             if line.startswith("host")]
    items = host.build(committed("arp_ping"))
    assert [[int(word) for word in line[1:]] for line in lines] == \
        [[item.at_frame, len(item.frame), item.after, item.reply] for item in items]
    assert (tmp_path / "host_frames.bin").read_bytes() == b"".join(item.frame for item in items)


def test_case_rejects_bad_host_items(tmp_path):
    content = json.load(open(os.path.join(CASES, "arp_ping.json")))
    for entry in ({"at_frame": 50, "kind": "reboot"}, {"at_frame": 50, "kind": "repeat"},
                  {"at_frame": 9999, "kind": "arp"},
                  {"at_frame": 50, "kind": "register", "session": 1, "sequence": 1,
                   "ops": [["read", "0x10000"]]}):
        path = tmp_path / "bad.json"
        path.write_text(json.dumps(dict(content, host=[entry])))
        with pytest.raises(case_file.CaseError):
            case_file.load(str(path))


# ---------------------------------------------------------------- checker passes
@pytest.mark.parametrize("name,beams", [("registers", 256), ("weight_load", 128),
                                        ("arp_ping", 256), ("register_status", 128)])
def test_checker_passes_committed_case(tmp_path, memory, capsys, name, beams):
    path = committed_run(str(tmp_path), name, beams, memory)
    code, out = run_check(path, beams, str(tmp_path), capsys)
    assert code == 0, out
    assert "FAIL" not in out


def test_weight_load_pings_use_one_bank_each(tmp_path, memory, capsys):
    path = committed_run(str(tmp_path), "weight_load", 256, memory)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code == 0, out
    banks = [line.split(", bank ")[1][0] for line in out.splitlines() if line.startswith("ping ")]
    assert banks[:13] == ["0"] * 13 and banks[13:18] == ["1"] * 5 and banks[18:] == ["0"] * 3
    assert "host 38 register: ok, 10 operations, status 0 x6, 1 x4" in out


# ---------------------------------------------------------------- checker fails
def test_fails_on_reexecuted_repeat(tmp_path, memory, capsys):
    path = committed_run(str(tmp_path), "registers", 256, memory)
    records = read(str(tmp_path))
    found = replies(records)
    first_repeat = found[3]
    time, flags, frame = records[first_repeat]
    assert operation(frame, 0) == (0, 4096)
    records[first_repeat] = (time, flags, set_operation(frame, 0, data=37))
    write(str(tmp_path), records)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "host 4 repeat: FAIL" in out and "operation 0" in out


def test_fails_on_missing_and_extra_answers(tmp_path, memory, capsys):
    path = committed_run(str(tmp_path), "arp_ping", 256, memory)
    records = read(str(tmp_path))
    echo = answers(records, "icmp")[1]
    write(str(tmp_path), records[:echo] + records[echo + 1:])
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "no answer" in out

    # an ARP answer for another address
    arp = answers(records, "arp")[0]
    extra = (records[arp][0] + 5_000_000, 0, records[arp][2])
    write(str(tmp_path), records[:arp + 1] + [extra] + records[arp + 1:])
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "that no host frame asked for" in out


def test_fails_on_wrong_answer_content(tmp_path, memory, capsys):
    path = committed_run(str(tmp_path), "arp_ping", 256, memory)
    original = read(str(tmp_path))
    for kind, offset in (("arp", 31), ("icmp", 50), ("icmp", 34)):
        records = list(original)
        index = answers(records, kind)[0]
        time, flags, frame = records[index]
        frame = bytearray(frame)
        frame[offset] ^= 0x01
        records[index] = (time, flags, refresh(bytes(frame)))
        write(str(tmp_path), records)
        code, out = run_check(path, 256, str(tmp_path), capsys)
        assert code != 0 and "FAIL" in out, (kind, offset)


def test_fails_on_wrong_status(tmp_path, memory, capsys):
    path = committed_run(str(tmp_path), "register_status", 128, memory)
    records = read(str(tmp_path))
    index = replies(records)[0]
    time, flags, frame = records[index]
    assert operation(frame, 5) == (registers.BAD, 0)
    records[index] = (time, flags, set_operation(frame, 5, status=registers.REJECTED))
    write(str(tmp_path), records)
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code != 0 and "operation 5 at 0xa802" in out


def test_fails_on_late_answer(tmp_path, memory, capsys):
    path = committed_run(str(tmp_path), "arp_ping", 256, memory)
    records = read(str(tmp_path))
    index = answers(records, "arp")[0]
    time, flags, frame = records[index]
    records[index] = (time + 1_200_000_000, flags, frame)
    write(str(tmp_path), records)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "request ended at" in out


def test_fails_when_answers_skip_the_ip_identification(tmp_path, memory, capsys):
    path = committed_run(str(tmp_path), "arp_ping", 256, memory)
    records = read(str(tmp_path))
    renumbered = []
    beam = 0
    for time, flags, frame in records:
        if host.classify(frame) == "udp":
            frame = bytearray(frame)
            frame[18:20] = struct.pack(">H", beam)
            frame = refresh(bytes(frame))
            beam += 1
        renumbered.append((time, flags, frame))
    write(str(tmp_path), renumbered)
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "every IPv4 frame sent counts" in out


def test_fails_when_settings_are_ignored(tmp_path, memory, capsys, monkeypatch):
    content = json.load(open(os.path.join(CASES, "registers.json")))
    monkeypatch.setattr(exchange.Timeline, "settings",
                        lambda self, low, high=None, names=registers.NETWORK: [host.reset_settings()])
    path = emulated(str(tmp_path), content, 256, memory)
    monkeypatch.undo()
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "differs from the model" in out


def test_fails_when_range_limit_is_ignored(tmp_path, memory, capsys, monkeypatch):
    content = json.load(open(os.path.join(CASES, "registers.json")))
    original = exchange.Timeline.values

    def values(self, name, low, high=None):
        return [4096] if name == "RANGE_SAMPLES" else original(self, name, low, high)

    monkeypatch.setattr(exchange.Timeline, "values", values)
    path = emulated(str(tmp_path), content, 128, memory)
    monkeypatch.undo()
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code != 0 and "ping 2 marker 381: FAIL" in out


def test_fails_when_bank_swap_is_ignored(tmp_path, memory, capsys, monkeypatch):
    content = json.load(open(os.path.join(CASES, "weight_load.json")))
    monkeypatch.setattr(exchange.Exchange, "bank_of", lambda self, index: (0, self.banks[0][2]))
    path = emulated(str(tmp_path), content, 128, memory)
    monkeypatch.undo()
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code != 0 and "ping 13 marker 536: FAIL" in out


def test_fails_on_a_partly_loaded_bank(tmp_path, memory, capsys, monkeypatch):
    content = json.load(open(os.path.join(CASES, "weight_load.json")))
    original = registers.RegisterFile.apply
    skipped = registers.weight_address(1, 5, 0, 100)

    def apply(self, outcome, state):
        effect = outcome.effect
        if effect and effect[:2] == ("table", "weight") and \
                registers.weight_address(effect[2], *effect[3]) == skipped:
            return state
        return original(self, outcome, state)

    monkeypatch.setattr(registers.RegisterFile, "apply", apply)
    path = emulated(str(tmp_path), content, 128, memory)
    monkeypatch.undo()
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code != 0 and "differs from the model" in out


def test_fails_on_wrong_bank_bit(tmp_path, memory, capsys):
    path = committed_run(str(tmp_path), "weight_load", 128, memory)
    records = read(str(tmp_path))
    for index, (time, flags, frame) in enumerate(records):
        fields, error = packets.parse_frame(frame)
        if error is None and fields["ping"] == 14 and host.udp_endpoints(frame)[1] == 30000:
            frame = bytearray(frame)
            frame[42 + 9] ^= packets.FLAG_BANK
            records[index] = (time, flags, refresh(bytes(frame)))
            break
    write(str(tmp_path), records)
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code != 0 and "ping 14 marker 570: FAIL" in out


def test_fails_when_locked_bank_takes_a_write(tmp_path, memory, capsys):
    path = committed_run(str(tmp_path), "weight_load", 128, memory)
    records = read(str(tmp_path))
    index = replies(records)[38]
    time, flags, frame = records[index]
    assert operation(frame, 3)[0] == registers.REJECTED
    records[index] = (time, flags, set_operation(frame, 3, status=registers.DONE))
    write(str(tmp_path), records)
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code != 0 and "host 38 register: FAIL" in out


def test_fails_on_host_log_problems(tmp_path, memory, capsys):
    path = committed_run(str(tmp_path), "arp_ping", 256, memory)
    log = read(str(tmp_path), "host.bin")
    time, flags, frame = log[3]
    write(str(tmp_path), log[:3] + [(time, flags, frame[:-1] + bytes([frame[-1] ^ 1]))] + log[4:],
          "host.bin")
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "differs from the frame planned" in out

    write(str(tmp_path), log[:-1], "host.bin")
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "host 12 arp not sent by the testbench" in out

    write(str(tmp_path), log + log[-1:], "host.bin")
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "host.bin holds" in out

    os.remove(os.path.join(str(tmp_path), "host.bin"))
    code, out = run_check(path, 256, str(tmp_path), capsys)
    assert code != 0 and "missing" in out


def test_ambiguous_commit_fails(tmp_path, memory, capsys):
    content = json.load(open(os.path.join(CASES, "weight_load.json")))
    commit = [entry for entry in content["host"] if entry.get("sequence") == 40][0]
    commit["at_frame"] = 534
    path = emulated(str(tmp_path), content, 128, memory)
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code != 0 and "swap ping is not known" in out


# ---------------------------------------------------------------- trims and CONTROL
def test_fails_when_trims_and_control_are_ignored(tmp_path, memory, capsys):
    # The emulated image keeps the reset trims, imaging on and the external
    # sync, so every effect of the trim_control writes is missing from it.
    path = committed_run(str(tmp_path), "trim_control", 128, memory)
    code, out = run_check(path, 128, str(tmp_path), capsys)
    assert code != 0
    assert "ping 0 marker 101: FAIL packet of type 0 at range 32 differs from the model" in out
    assert "ping 1 marker 231: FAIL packet of type 0 at range 24 not expected" in out
    assert "ping 2 marker 331: FAIL" in out


def test_trim_candidates_cover_both_parts(memory):
    timeline = exchange.Timeline()
    timeline.add_trim(100, 200, 10, 5)
    timeline.add_trim(100, 200, 11, 7)
    assert len(timeline.trims_between(0, 50)) == 1
    assert len(timeline.trims_between(150, 300)) == 4
    settled = timeline.trims_between(300, 400)
    assert len(settled) == 1 and settled[0][10] == 5 and settled[0][11] == 7
