#!/usr/bin/env python3
# =============================================================================
# core_reference.py : beam core stimulus and reference check
# =============================================================================
"""Writes a random event file for tb_beam_core.v and checks its log against a
direct computation of the beam sums, magnitude, gain, bearing phase and bank
rules."""

import argparse
import random
import sys

import numpy as np

MASK16 = 0xFFFF
PERIOD_MIN = 1128
WEIGHT_LIMIT = 32767
STEP_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)


def signed16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


def wrap24(value):
    return ((value + (1 << 23)) & 0xFFFFFF) - (1 << 23)


def write_hex(path, words, digits):
    with open(path, 'w') as handle:
        handle.write('// unit test memory\n')
        for word in words:
            handle.write('%0*x\n' % (digits, word))


def read_hex(path):
    words = []
    for line in open(path):
        line = line.split('//')[0].strip()
        if line:
            words.append(int(line, 16))
    return words


# -----------------------------------------------------------------------------
# Reference
# -----------------------------------------------------------------------------

def angle(x, y):
    """CORDIC angle of (x, y) in units of 2 pi / 65536."""
    if x == 0 and y == 0:
        return 0
    length = max(x if x >= 0 else -x - 1, y if y >= 0 else -y - 1).bit_length()
    if length >= 12:
        x, y = x >> (length - 12), y >> (length - 12)
    else:
        x, y = x << (12 - length), y << (12 - length)
    z = 0
    if x < 0:
        x, y, z = -x, -y, 0x8000
    for step, turn in enumerate(STEP_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + turn
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - turn
    return z & MASK16


def bearing_phase(first_real, first_imag, whole_real, whole_imag):
    """Phase record of the first half sum A' against B' = S' - A'."""
    return (angle(first_real, first_imag) - angle(whole_real - first_real, whole_imag - first_imag)) & MASK16


def expected_period(beams, snapshot, weights, gains, edges, bank, desc):
    sample_range = desc & MASK16
    zone = 0
    for index in range(16):
        if edges[bank * 16 + index] <= sample_range:
            zone = index
    gain = gains[bank * 512 + min(sample_range >> 4, 511)]

    real = np.array([signed16(word) for word in snapshot], dtype=np.int64)
    imag = np.array([signed16(word >> 16) for word in snapshot], dtype=np.int64)
    values = []
    phases = []
    corners = 0
    scaled_up = 0
    for beam in range(beams):
        start, phase = (beam // 2, beam % 2) if beams == 256 else (beam, 0)
        base = (bank << 12) | (zone << 8) | (phase << 7)
        words = weights[base:base + 128]
        weight_real = np.array([signed16(word) for word in words], dtype=np.int64)
        weight_imag = np.array([signed16(word >> 16) for word in words], dtype=np.int64)
        a = real[start:start + 128]
        b = imag[start:start + 128]
        products_real = a * weight_real - b * weight_imag
        products_imag = a * weight_imag + b * weight_real
        sum_real = wrap24(int(np.sum(products_real)) >> 15)
        sum_imag = wrap24(int(np.sum(products_imag)) >> 15)
        half_real = int(np.sum(products_real[:64])) >> 15
        half_imag = int(np.sum(products_imag[:64])) >> 15
        phases.append(bearing_phase(half_real, half_imag, sum_real, sum_imag))
        for part in ((half_real, half_imag), (sum_real - half_real, sum_imag - half_imag)):
            corners += part != (0, 0) and set(part) <= {0, -1}
            scaled_up += part != (0, 0) and all(-2048 <= value < 2048 for value in part)
        major = max(abs(sum_real), abs(sum_imag))
        minor = min(abs(sum_real), abs(sum_imag))
        magnitude = max(major, major - (major >> 3) + (minor >> 1))
        values.append(min(65535, (magnitude * gain) >> 16))
    return (values, phases), (corners, scaled_up)


def bank_of(address):
    if address < 0x2000:
        return (address >> 12) & 1
    if address < 0x2400:
        return (address >> 9) & 1
    return (address >> 4) & 1


def mapped(address):
    return address < 0x2420 or address in (0x2800, 0x2801)


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------

def random_weight(rng):
    scale = rng.choice([WEIGHT_LIMIT, 23170, 4000, 300])
    while True:
        real = rng.randint(-scale, scale)
        imag = rng.randint(-scale, scale)
        if real * real + imag * imag <= WEIGHT_LIMIT * WEIGHT_LIMIT:
            return ((imag & MASK16) << 16) | (real & MASK16)


def generate(args):
    rng = random.Random(args.seed)

    weights = [random_weight(rng) for _ in range(8192)]
    gains = [rng.choice([rng.randint(0, 65535), rng.randint(0, 4000), 65535, 1 << 15, 0])
             for _ in range(1024)]
    edges = []
    for _ in range(2):
        used = rng.randint(3, 16)
        edges += [0] + sorted(rng.sample(range(1, 3000), used - 1)) + [0xFFFF] * (16 - used)
    write_hex(f'{args.dir}/weights.hex', weights, 8)
    write_hex(f'{args.dir}/gain.hex', gains, 4)
    write_hex(f'{args.dir}/zone_edges.hex', edges, 4)

    events = []

    def add(cycle, kind, first=0, second=0):
        events.append((cycle, kind, first, second))

    add(1, 'X', 1)
    add(6, 'X', 0)
    add(6, 'R', 0x2800)

    # Periods
    cycle = 20
    commits = []
    resets = []
    ping_starts = set(rng.sample(range(args.periods), args.periods // 3)) | {3, 7}
    for period in range(args.periods):
        length = PERIOD_MIN if period % 4 == 0 else rng.randint(PERIOD_MIN, 1400)
        elements = list(range(256))
        rng.shuffle(elements)
        style = period % 6
        offsets = sorted(rng.sample(range(1, length - 1), 256))
        if resets and cycle == resets[-1] + 2:
            offsets[0] = 1
        # style 5 leaves a few small elements, so half sums of 0 and -1 occur
        sparse = set(rng.sample(range(256), 12))
        for element, offset in zip(elements, offsets):
            if style == 0:
                real, imag = -32768, -32768
            elif style == 5:
                real, imag = (rng.randint(-3, 3), rng.randint(-3, 3)) if element in sparse else (0, 0)
            else:
                amplitude = [0, 32767, 3000, 200, 30][style]
                real = rng.randint(-amplitude - 1, amplitude)
                imag = rng.randint(-amplitude - 1, amplitude)
            add(cycle + offset, 'S', element, ((imag & MASK16) << 16) | (real & MASK16))
        cycle += length

        sample_range = rng.choice([rng.randint(0, 3000), rng.randint(0, 12000), 0xFFFF, 0])
        desc = sample_range | (rng.randint(0, MASK16) << 16) | (rng.randint(0, 1) << 32)
        desc |= (period in ping_starts) << 33
        desc |= rng.randint(0, 3) << 34
        add(cycle, 'C', desc)
        commits.append(cycle)

        if period == args.reset_period:
            reset = cycle + rng.randint(200, 1000)
            # the first cycle out of reset carries a register read and a write
            add(reset, 'X', 1)
            add(reset + 3, 'X', 0)
            add(reset + 3, 'R', 0x2801)
            resets.append(reset)
            cycle = reset + 2
    end = cycle + 3000

    # Register traffic, kept a few cycles clear of commits and resets
    busy = set()
    for commit in commits:
        busy.update(range(commit - 4, commit + 5))
    for reset in resets:
        busy.update(range(reset - 20, reset + 25))

    operations = []
    for _ in range(args.operations):
        choice = rng.random()
        bank = rng.randint(0, 1)
        if choice < 0.2:
            operations.append(('W', (bank << 12) | rng.randint(0, 4095), rng.getrandbits(32)))
        elif choice < 0.3:
            # one weight set aligned, so the sums reach their bound
            zone = rng.randint(0, 15)
            phase = rng.randint(0, 1)
            for element in range(128):
                real, imag = rng.choice([(23170, 23170), (-23170, -23170), (32767, 0), (0, -32767)])
                operations.append(('W', (bank << 12) | (zone << 8) | (phase << 7) | element,
                                   ((imag & MASK16) << 16) | (real & MASK16)))
        elif choice < 0.4:
            operations.append(('W', 0x2000 | (bank << 9) | rng.randint(0, 511), rng.getrandbits(32)))
        elif choice < 0.45:
            operations.append(('W', 0x2400 | (bank << 4) | rng.randint(1, 15),
                               rng.choice([rng.randint(0, 3000), 0xFFFF])))
        elif choice < 0.6:
            operations.append(('W', 0x2800, rng.choice([0x100, 0x100, 0x0, 0xFFFFFFFF])))
        elif choice < 0.9:
            address = rng.choice([(bank << 12) | rng.randint(0, 4095),
                                  0x2000 | (bank << 9) | rng.randint(0, 511),
                                  0x2400 | (bank << 4) | rng.randint(0, 15),
                                  0x2800, 0x2801])
            operations.append(('R', address, 0))
        else:
            address = rng.choice([0x2420, 0x27FF, 0x2802, 0x3000, 0x7FFF, 0x2600])
            operations.append((rng.choice('RW'), address, rng.getrandbits(32)))

    cycle = 30
    for kind, address, data in operations:
        cycle += rng.choice([16, 16, 17, 25, 60])
        while cycle in busy:
            cycle += 1
        if cycle >= end - 100:
            break
        add(cycle, kind, address, data)

    events.sort(key=lambda item: item[0])
    add(end, 'E')
    with open(f'{args.dir}/stimulus.txt', 'w') as handle:
        for cycle, kind, first, second in events:
            handle.write('%d %s %x %x\n' % (cycle, kind, first, second))


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def check(args):
    beams = args.beams
    errors = []

    def fail(message):
        errors.append(message)

    def number(text, base=10):
        try:
            return int(text, base)
        except ValueError:
            fail('unknown value %s in the log' % text)
            return -1

    weights = read_hex(f'{args.dir}/weights.hex')
    gains = read_hex(f'{args.dir}/gain.hex')
    edges = read_hex(f'{args.dir}/zone_edges.hex')
    if (len(weights), len(gains), len(edges)) != (8192, 1024, 32):
        sys.exit('FAIL memory files have the wrong size')
    events = []
    for line in open(f'{args.dir}/stimulus.txt'):
        cycle, kind, first, second = line.split()
        events.append((int(cycle), kind, int(first, 16), int(second, 16)))
    log = [line.split() for line in open(f'{args.dir}/log.txt')]

    if not log or log[-1][0] != 'E':
        fail('log does not end with the end marker')
    for fields in log:
        if fields[0] not in 'LBAUQXE':
            fail('unparsed log line %s' % ' '.join(fields))
        if fields[0] == 'U':
            fail('unknown value on a control output in cycle %s' % fields[1])
    layout = [fields[1:] for fields in log if fields[0] == 'L']
    wanted = [str(beams), '2' if beams == 256 else '4', '2']
    if layout[:1] != [wanted]:
        fail('layout %s, expected %s' % (layout[:1], wanted))

    # Walk the events in cycle order. A register request sees the bank state
    # after any commit in the same cycle.
    active, pending, rejects, half = 0, 0, 0, 0
    halves = [[0] * 256, [0] * 256]
    periods = []
    replies = []
    resets = []
    in_reset = False
    for cycle, kind, first, second in sorted(events, key=lambda item: (item[0], item[1] not in 'XC')):
        if kind == 'X':
            in_reset = bool(first)
            if in_reset:
                resets.append(cycle)
                active, pending, rejects, half = 0, 0, 0, 0
        elif in_reset or kind == 'E':
            continue
        elif kind == 'S':
            halves[half][first] = second
        elif kind == 'C':
            if (first >> 33) & 1 and pending:
                active, pending = active ^ 1, 0
            values, corners = expected_period(beams, halves[half], weights, gains, edges, active, first)
            periods.append((cycle, (first & ~(1 << 36)) | (active << 36), values, corners))
            half ^= 1
        elif not mapped(first):
            replies.append((1, 0))
        elif kind == 'W':
            if first < 0x2420:
                if pending or bank_of(first) == active:
                    rejects += 1
                    replies.append((1, 0))
                    continue
                if first < 0x2000:
                    weights[first] = second
                elif first < 0x2400:
                    gains[first - 0x2000] = second & MASK16
                else:
                    edges[first - 0x2400] = second & MASK16
            elif first == 0x2800 and (second >> 8) & 1:
                pending = 1
            replies.append((0, 0))
        else:
            if first < 0x2000:
                value = weights[first]
            elif first < 0x2400:
                value = gains[first - 0x2000]
            elif first < 0x2420:
                value = edges[first - 0x2400]
            elif first == 0x2800:
                value = active | (pending << 1)
            else:
                value = rejects
            replies.append((0, value))

    # Register replies
    requests = [(int(fields[1]), fields[3]) for fields in log if fields[0] == 'Q']
    acks = [(int(fields[1]), int(fields[2]), number(fields[3], 16)) for fields in log if fields[0] == 'A']
    if len(acks) != len(replies):
        fail('%d register replies, expected %d' % (len(acks), len(replies)))
    for (request, address), (ack, error, data), (want_error, want_data) in zip(requests, acks, replies):
        if not 1 <= ack - request <= 15:
            fail('request in cycle %d acknowledged after %d cycles' % (request, ack - request))
        if error != want_error:
            fail('request in cycle %d to %s: error %d, expected %d' % (request, address, error, want_error))
        elif data != want_data:
            fail('read in cycle %d of %s gave %08x, expected %08x' % (request, address, data, want_data))

    # Beam records, grouped by beam_last. A reset drops a group in progress.
    records = [(number(fields[1]), number(fields[2]), number(fields[3], 16), number(fields[4]),
                number(fields[5], 16)) for fields in log if fields[0] == 'B']
    # A record logged in the cycle of a reset event was formed before the
    # reset, which the core samples at that edge.
    groups, current = [], []
    for record in records:
        if current and any(current[-1][0] <= reset < record[0] for reset in resets):
            current = []
        current.append(record)
        if record[3]:
            groups.append(current)
            current = []
    if current:
        fail('%d records after the last beam_last' % len(current))

    def cut_by_reset(commit):
        return any(commit < reset < commit + 2 * PERIOD_MIN for reset in resets)

    # Each period gives a group of type 0 records and then, in the next
    # cycle, a group of type 1 records with the same descriptor.
    checked = 0
    latency = 0
    index = 0
    counts = [0, 0]
    for commit, desc, values, _ in periods:
        previous = None
        for kind in (0, 1):
            expected = values[kind]
            if (index >= len(groups) or groups[index][0][1] != kind
                    or groups[index][0][0] > commit + PERIOD_MIN + 300 + kind * beams):
                if not cut_by_reset(commit):
                    fail('no records of type %d for the period committed in cycle %d' % (kind, commit))
                break
            group = groups[index]
            index += 1
            if group[0][0] <= commit:
                fail('records in cycle %d before their commit in cycle %d' % (group[0][0], commit))
                break
            if len(group) != beams:
                fail('period committed in cycle %d has %d records of type %d' % (commit, len(group), kind))
                break
            if group[-1][0] - group[0][0] != beams - 1:
                fail('period committed in cycle %d has gaps between records of type %d' % (commit, kind))
            if previous is not None and group[0][0] != previous + 1:
                fail('period committed in cycle %d: type 1 records start %d cycles after type 0'
                     % (commit, group[0][0] - previous))
            previous = group[-1][0]
            latency = max(latency, group[-1][0] - commit)
            for position, (_, record_kind, _, last, record_desc) in enumerate(group):
                if record_kind != kind or record_desc != desc or last != (position == beams - 1):
                    fail('period committed in cycle %d, record %d: type %d, last %d, desc %012x, '
                         'expected type %d, desc %012x'
                         % (commit, position, record_kind, last, record_desc, kind, desc))
                    break
            got = [record[2] for record in group]
            wrong = [beam for beam in range(beams) if got[beam] != expected[beam]]
            if wrong:
                fail('period committed in cycle %d: %d beams of type %d differ, first %d gave %04x, '
                     'expected %04x' % (commit, len(wrong), kind, wrong[0], got[wrong[0]],
                                        expected[wrong[0]]))
            counts[kind] += 1
        else:
            checked += 1
        if args.verbose:
            print('period %6d bank %d: %3d saturated, %3d zero, %3d phases zero'
                  % (commit, (desc >> 36) & 1, values[0].count(65535), values[0].count(0),
                     values[1].count(0)))
    if index != len(groups):
        fail('%d record groups belong to no period' % (len(groups) - index))
    if checked == 0:
        fail('no period was checked')
    if counts[1] == 0:
        fail('no type 1 records were checked')

    swaps = sum(1 for a, b in zip(periods, periods[1:]) if (a[1] ^ b[1]) >> 36 & 1)
    print('%d periods checked (%d groups of type 0, %d of type 1), %d bank swaps, '
          '%d register replies (%d rejected), last record %d cycles after commit'
          % (checked, counts[0], counts[1], swaps, len(acks), sum(error for error, _ in replies), latency))
    print('%d nonzero half sums shifted left, %d of them with parts of 0 and -1 only'
          % (sum(p[3][1] for p in periods), sum(p[3][0] for p in periods)))
    for message in errors[:40]:
        print('FAIL', message)
    if errors:
        print('FAIL %d errors' % len(errors))
        sys.exit(1)
    print('PASS')


if __name__ == '__main__':
    parser = argparse.ArgumentParser()
    parser.add_argument('mode', choices=['generate', 'check'])
    parser.add_argument('--beams', type=int, choices=[128, 256], default=256)
    parser.add_argument('--dir', default='.')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--periods', type=int, default=12)
    parser.add_argument('--operations', type=int, default=200)
    parser.add_argument('--reset-period', type=int, default=9)
    parser.add_argument('--verbose', action='store_true')
    arguments = parser.parse_args()
    if arguments.mode == 'generate':
        generate(arguments)
    else:
        check(arguments)
