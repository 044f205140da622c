#!/usr/bin/env python3
# =============================================================================
# bearing_unit.py : bearing angle vectors and model check
# =============================================================================

import argparse
import os
import subprocess
import sys
import time

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))
from parmacety import bearing  # noqa: E402

PART_LOW = -(1 << 24)
PART_HIGH = (1 << 24) - 1
SCALED_COUNT = 3 << 24
ROWS_PER_BLOCK = 256
PER_LENGTH = 20_000
REPORT_LIMIT = 10


# -----------------------------------------------------------------------------
# Vector sets
# -----------------------------------------------------------------------------

def scaled_blocks():
    """Every vector in -4,096..4,095 with the larger part 12 bits long, in
    the order that the driver feeds them."""
    grid = np.arange(-(1 << bearing.ANGLE_BITS), 1 << bearing.ANGLE_BITS, dtype=np.int64)
    long_parts = grid[bearing.unsigned(grid) >= 1 << (bearing.ANGLE_BITS - 1)]
    for row in range(0, grid.size, ROWS_PER_BLOCK):
        rows = grid[row:row + ROWS_PER_BLOCK]
        columns = long_parts if bearing.unsigned(rows[0]) < 1 << (bearing.ANGLE_BITS - 1) else grid
        yield np.repeat(rows, columns.size), np.tile(columns, rows.size)


def near_zero():
    return np.array([(0, 0), (0, 1), (-2, 1), (-1, 0), (0, -1), (-1, -1), (100, -1)]).T


def length_edges():
    """Every pair of 0, -1, the 25-bit extremes and the values on both sides
    of each change of L from 0 to 24."""
    values = {0, -1, PART_LOW, PART_HIGH}
    for length in range(25):
        edge = 1 << length
        values.update((edge - 1, edge, edge + 1, -edge - 1, -edge, -edge + 1))
    values = np.array(sorted(v for v in values if PART_LOW <= v <= PART_HIGH))
    real, imag = np.meshgrid(values, values, indexing='ij')
    return real.ravel(), imag.ravel()


def small_grid():
    """Every vector with parts in -256..255, L of 0 to 8."""
    grid = np.arange(-256, 256)
    real, imag = np.meshgrid(grid, grid, indexing='ij')
    return real.ravel(), imag.ravel()


def each_length(rng):
    """PER_LENGTH random vectors for each L from 1 to 24."""
    parts = []
    for length in range(1, 25):
        limit = 1 << length
        low = 1 << (length - 1)
        real = rng.integers(-limit, limit, PER_LENGTH)
        imag = rng.integers(-limit, limit, PER_LENGTH)
        # force the larger part to exactly L bits
        long_part = rng.integers(low, limit, PER_LENGTH)
        long_part = np.where(rng.integers(0, 2, PER_LENGTH) == 1, long_part, -long_part - 1)
        first = rng.integers(0, 2, PER_LENGTH) == 1
        real = np.where(first, long_part, real)
        imag = np.where(first, imag, long_part)
        parts.append((real, imag))
    return np.concatenate([p[0] for p in parts]), np.concatenate([p[1] for p in parts])


def random_long(rng, count):
    return rng.integers(PART_LOW, PART_HIGH + 1, (2, count))


def vector_sets(seed, count):
    rng = np.random.default_rng(seed)
    return [
        ('near zero', *near_zero()),
        ('length edges', *length_edges()),
        ('parts -256..255', *small_grid()),
        ('random per length', *each_length(rng)),
        ('random 25-bit', *random_long(rng, count)),
    ]


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

class Checker:
    def __init__(self, stream):
        self.stream = stream
        self.read = 0
        self.failed = 0
        self.ended = False

    def block(self, real, imag):
        want = real.size * 2
        data = self.stream.read(want)
        self.read += len(data) // 2
        if len(data) < want:
            self.ended = True
            return None
        angles = np.frombuffer(data, dtype='<u2').astype(np.int64)
        expected = bearing.angle(real, imag)
        wrong = np.flatnonzero(angles != expected)
        for index in wrong[:max(0, REPORT_LIMIT - self.failed)]:
            print('ERROR: angle of (%d, %d) is %d, model %d'
                  % (real[index], imag[index], angles[index], expected[index]))
        self.failed += wrong.size
        return wrong.size


def run(args):
    os.makedirs(args.dir, exist_ok=True)
    sets = vector_sets(args.seed, args.random)
    vectors = os.path.join(args.dir, 'vectors.bin')
    pairs = np.stack([np.concatenate([s[1] for s in sets]), np.concatenate([s[2] for s in sets])], axis=1)
    if pairs.min() < PART_LOW or pairs.max() > PART_HIGH:
        raise SystemExit('vector outside 25 bits signed')
    pairs.astype('<i4').tofile(vectors)

    expected = pairs.shape[0] + (SCALED_COUNT if args.scaled else 0)
    command = [args.sim, '--vectors', vectors] + (['--scaled'] if args.scaled else [])
    start = time.monotonic()
    process = subprocess.Popen(command, stdout=subprocess.PIPE)
    checker = Checker(process.stdout)

    results = []
    if args.scaled:
        count = failed = 0
        for real, imag in scaled_blocks():
            wrong = checker.block(real, imag)
            if wrong is None:
                break
            count += real.size
            failed += wrong
        results.append(('12-bit scaled', count, failed))
    for name, real, imag in sets:
        if checker.ended:
            break
        wrong = checker.block(np.asarray(real, dtype=np.int64), np.asarray(imag, dtype=np.int64))
        if wrong is not None:
            results.append((name, real.size, wrong))

    extra = len(process.stdout.read())
    status = process.wait()
    elapsed = time.monotonic() - start

    for name, count, failed in results:
        print('%-20s %10d vectors %8d differ' % (name, count, failed))
    print('%d angles read of %d, driver exit status %d, %.1f s' % (checker.read, expected, status, elapsed))
    problems = []
    if checker.read != expected or extra:
        problems.append('angle count %d, expected %d' % (checker.read + extra // 2, expected))
    if status != 0:
        problems.append('driver exit status %d' % status)
    for problem in problems:
        print('ERROR: ' + problem)
    passed = checker.read - checker.failed
    print('%d passed, %d failed' % (passed, checker.failed + len(problems)))
    return 0 if not problems and checker.failed == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--sim', required=True)
    parser.add_argument('--dir', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--random', type=int, default=1_000_000)
    parser.add_argument('--scaled', action='store_true')
    return run(parser.parse_args())


if __name__ == '__main__':
    sys.exit(main())
