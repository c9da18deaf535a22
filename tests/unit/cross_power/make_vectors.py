#!/usr/bin/env python3
"""Writes the bins and expected results for cross_power_tb, and the full root table sweep."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.numerics import cross_power_detail, rsqrt14  # noqa: E402

LOW = -32768
HIGH = 32767
EDGES = (LOW, LOW + 1, -16384, -1, 0, 1, 2, 16384, HIGH - 1, HIGH)


def tie(value, shift):
    return shift > 0 and value % (1 << shift) == 1 << (shift - 1)


def features(detail):
    found = set()
    if detail.pr == 0 and detail.pi == 0:
        return {"zero"}
    found.add("e%d" % detail.e)
    found.add("index%d" % detail.index)
    found.add("shift%d" % max(-15, min(detail.sh, 17)))
    if tie(detail.pr, detail.sh) or tie(detail.pi, detail.sh):
        found.add("tie normalize")
    if detail.xr == HIGH or detail.xi == HIGH:
        found.add("saturate normalize")
    if tie(detail.m2, 2 * detail.e - 15):
        found.add("tie argument")
    final = 13 + detail.e - 14
    if tie(detail.xr * detail.y14, final) or tie(detail.xi * detail.y14, final):
        found.add("tie output")
    if detail.u in (0, 4095):
        found.add("u edge")
    return found


def scaled(generator):
    scale = 1 << generator.randint(0, 15)
    return generator.randint(-scale, scale - 1)


def candidate(generator):
    kind = generator.randrange(5)
    if kind == 0:
        return tuple(generator.randint(LOW, HIGH) for n in range(4))
    if kind == 1:
        return tuple(scaled(generator) for n in range(4))
    if kind == 2:
        return tuple(generator.choice(EDGES) for n in range(4))
    if kind == 3:
        odd = generator.randrange(1, 256, 2) * generator.choice((1, -1))
        first = odd << generator.randint(0, 7)
        second = generator.randrange(1, 128, 2) << generator.randint(0, 8)
        return (first, 0, second, 0) if generator.randrange(2) else (0, first, second, 0)
    return (scaled(generator), scaled(generator), generator.randint(LOW, HIGH), generator.randint(LOW, HIGH))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bins", type=int, default=30000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="flip one bit of this expected bin, to see the bench fail")
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    chosen = []
    seen = {}
    for r_re in EDGES:
        for c_re in EDGES:
            chosen.append((r_re, generator.choice(EDGES), c_re, generator.choice(EDGES)))
    for r_re, r_im, c_re, c_im in ((LOW, LOW, LOW, HIGH), (LOW, LOW, LOW, LOW), (1000, 0, 0, 1000), (0, 0, 5, 7)):
        chosen.append((r_re, r_im, c_re, c_im))

    # rare cases first, from a larger pool, then plain random bins
    for trial in range(20 * arguments.bins):
        if len(chosen) >= arguments.bins // 2:
            break
        values = candidate(generator)
        found = features(cross_power_detail(values[:2], values[2:]))
        rare = [name for name in found if seen.get(name, 0) < 200]
        for name in found:
            seen[name] = seen.get(name, 0) + 1
        if rare:
            chosen.append(values)
    while len(chosen) < arguments.bins:
        chosen.append(candidate(generator))

    counts = {}
    lines_in = []
    lines_out = []
    for index, (r_re, r_im, c_re, c_im) in enumerate(chosen):
        detail = cross_power_detail((r_re, r_im), (c_re, c_im))
        for name in features(detail):
            counts[name] = counts.get(name, 0) + 1
        tag = generator.randrange(256)
        gap = 0 if generator.randrange(8) else generator.choice((1, 2, 5, 30))
        lines_in.append("%02x%02x%04x%04x%04x%04x" % (gap, tag, r_re & 0xFFFF, r_im & 0xFFFF,
                                                     c_re & 0xFFFF, c_im & 0xFFFF))
        result = ((detail.out_re & 0xFFFF) << 16) | (detail.out_im & 0xFFFF)
        if index == arguments.corrupt:
            result ^= 1
        lines_out.append("%08x" % result)

    roots = []
    for uq in range(1 << 15, (1 << 17) + 1):
        root = rsqrt14(uq)
        roots.append("%05x" % ((root.index << 12 | root.u) << 14 | root.y14))

    arguments.output.mkdir(parents=True, exist_ok=True)
    (arguments.output / "bins.hex").write_text("%08x\n" % len(chosen) + "".join(line + "\n" for line in lines_in))
    (arguments.output / "expected.hex").write_text("".join(line + "\n" for line in lines_out))
    (arguments.output / "roots.hex").write_text("%08x\n" % len(roots) + "".join(line + "\n" for line in roots))
    summary = ", ".join("%s %d" % (name, counts[name]) for name in sorted(counts))
    (arguments.output / "coverage.txt").write_text(summary + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
