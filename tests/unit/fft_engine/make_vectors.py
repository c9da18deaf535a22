#!/usr/bin/env python3
"""Writes the row schedule, input samples and expected outputs for fft_engine_tb."""

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.numerics import fft32  # noqa: E402

LOW = -32768
HIGH = 32767


def corner_rows():
    rows = []
    rows.append([(0, 0)] * 32)
    rows.append([(HIGH, HIGH)] * 32)
    rows.append([(LOW, LOW)] * 32)
    rows.append([(HIGH, LOW)] * 16 + [(LOW, HIGH)] * 16)
    rows.append([(LOW, HIGH)] * 16 + [(HIGH, LOW)] * 16)
    rows.append([(HIGH, LOW) if n % 2 else (LOW, HIGH) for n in range(32)])
    rows.append([(HIGH, HIGH) if n % 4 < 2 else (LOW, LOW) for n in range(32)])
    rows.append([(LOW, HIGH) if (n >> 3) % 2 else (HIGH, LOW) for n in range(32)])
    for position in (0, 1, 5, 16, 17, 31):
        for value in ((HIGH, 0), (LOW, LOW), (32000, -16000), (1, -1)):
            row = [(0, 0)] * 32
            row[position] = value
            rows.append(row)
    for frequency in (1, 3, 8, 15, 16):
        rows.append([(round(32767 * math.cos(2 * math.pi * frequency * n / 32)),
                      round(32767 * math.sin(2 * math.pi * frequency * n / 32))) for n in range(32)])
    return rows


def random_row(generator):
    kind = generator.randrange(4)
    if kind == 0:
        return [(generator.randint(LOW, HIGH), generator.randint(LOW, HIGH)) for n in range(32)]
    if kind == 1:
        return [(generator.choice((LOW, HIGH, 0, -1, 1)), generator.choice((LOW, HIGH, 0, -1, 1))) for n in range(32)]
    if kind == 2:
        scale = 1 << generator.randint(0, 15)
        return [(generator.randint(-scale, scale - 1), generator.randint(-scale, scale - 1)) for n in range(32)]
    return [(generator.randint(0, 32640), 0) for n in range(32)]


def gap_choice(generator, index):
    if index == 0:
        return 3
    choice = generator.randrange(10)
    if choice < 6:
        return 0
    return generator.choice((16, 17, 19, 31, 32, 50, 70))


def word(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=1)
    parser.add_argument("--rows", type=int, default=240)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="flip one bit of this expected sample, to see the bench fail")
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    pool = corner_rows()
    schedule = []
    inputs = []
    expected = []
    for index in range(arguments.rows):
        inverse = index % 2 if index < arguments.rows // 2 else generator.randrange(2)
        tag = generator.randrange(256)
        gap = gap_choice(generator, index)
        lanes = []
        for lane in range(arguments.lanes):
            slot = index * arguments.lanes + lane
            lanes.append(pool[slot] if slot < len(pool) else random_row(generator))
        schedule.append((gap << 16) | (inverse << 8) | tag)
        outputs = [fft32(samples, bool(inverse)) for samples in lanes]
        for position in range(32):
            for lane in range(arguments.lanes):
                inputs.append(word(*lanes[lane][position]))
                expected.append(word(*outputs[lane][position]))

    if 0 <= arguments.corrupt < len(expected):
        expected[arguments.corrupt] ^= 1 << 16

    arguments.output.mkdir(parents=True, exist_ok=True)
    (arguments.output / "schedule.hex").write_text(
        "%08x\n" % len(schedule) + "".join("%08x\n" % value for value in schedule))
    (arguments.output / "input.hex").write_text("".join("%08x\n" % value for value in inputs))
    (arguments.output / "expected.hex").write_text("".join("%08x\n" % value for value in expected))
    return 0


if __name__ == "__main__":
    sys.exit(main())
