#!/usr/bin/env python3
"""Writes the pyramid images, requests and expected reads and samples for tile_fetch_tb."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.numerics import window_sample  # noqa: E402
from model.pyramid import LEVEL_SIZES, pyramid_words  # noqa: E402

IDLE = 0
CHAIN = 1
LATE = 2
TILE = -1
AFTER_TILE = -2

# mode, delay after the previous accept, reset after this many cycles, level, x, y, set, pass
# IDLE waits until the fetch has drained, CHAIN must follow without a gap, LATE arrives
# after the previous tile's reads have ended. TILE is one tile time: after a tile that
# started at its own accept, the request then arrives on the edge where that tile's reads
# end and bypasses the empty queue.
REQUESTS = [
    (IDLE, 0, 0, 2, 0, 0, 0, 1),
    (IDLE, 0, 0, 1, 0, 0, 1, 2),
    (IDLE, 0, 0, 1, 31, 5, 0, 1),
    (IDLE, 0, 0, 1, 32, 32, 1, 2),
    (IDLE, 0, 0, 1, 1, 17, 0, 2),
    (IDLE, 0, 0, 0, 0, 0, 0, 1),
    (IDLE, 0, 0, 0, 32, 64, 1, 1),
    (IDLE, 0, 0, 0, 96, 96, 1, 2),
    (IDLE, 0, 0, 0, 16, 3, 0, 2),
    (IDLE, 0, 0, 0, 47, 50, 0, 1),
    (IDLE, 0, 0, 0, 95, 96, 0, 1),
    (IDLE, 0, 0, 0, 64, 1, 1, 2),
    (CHAIN, 0, 0, 0, 63, 10, 0, 1),
    (CHAIN, 0, 0, 0, 65, 20, 1, 2),
    (CHAIN, 0, 0, 1, 17, 32, 0, 1),
    (CHAIN, 0, 0, 2, 0, 0, 1, 2),
    (CHAIN, 300, 0, 1, 32, 0, 1, 1),
    (CHAIN, 0, 0, 0, 1, 95, 0, 2),
    (CHAIN, TILE, 0, 1, 30, 31, 1, 1),
    (CHAIN, TILE, 0, 0, 94, 33, 1, 2),
    (IDLE, 0, 0, 2, 0, 0, 1, 1),
    (CHAIN, TILE, 0, 1, 16, 16, 1, 2),
    (IDLE, 0, 0, 0, 33, 0, 0, 1),
    (LATE, AFTER_TILE, 0, 1, 7, 0, 1, 2),
    (IDLE, 0, 200, 1, 9, 9, 0, 1),
    (IDLE, 0, 0, 1, 25, 30, 1, 2),
]


def random_pyramid(generator):
    pyramid = {}
    for level, size in enumerate(LEVEL_SIZES):
        rows = [[generator.randrange(256) for _ in range(size)] for _ in range(size)]
        pyramid[level] = rows
    # extremes of the pixel range at known places
    pyramid[0][16][16] = 255
    pyramid[1][16][16] = 255
    pyramid[2][16][16] = 255
    pyramid[0][1][1] = 0
    return pyramid


def bank_images(generator):
    pyramids = []
    images = []
    for frame_set in range(2):
        pyramid = random_pyramid(generator)
        pyramids.append(pyramid)
        words = pyramid_words(pyramid)
        for bank in range(3):
            image = []
            for address in range(256):
                if address in words[bank]:
                    image.append(words[bank][address])
                else:
                    image.append(generator.getrandbits(256))
            images.append(image)
    return pyramids, images


def tile_reads(lanes, level, x, y, frame_set):
    column = x // 32
    unaligned = x % 32 != 0
    cycles = []
    for group in range(32 // lanes):
        for lane in range(lanes):
            row = y + lanes * group + lane
            if level == 0:
                first = [(column % 2, 2 * row + column // 2)]
                if unaligned:
                    first.append(((column + 1) % 2, 2 * row + (column + 1) // 2))
                cycles.append(sorted(first))
            elif level == 1:
                cycles.append([(2, 2 * row + column)])
                if unaligned:
                    cycles.append([(2, 2 * row + 1)])
            else:
                cycles.append([(2, 128 + row)])
    reads = []
    for cycle in cycles:
        for position, (bank, address) in enumerate(cycle):
            reads.append((position == 0, frame_set, bank, address))
    return reads


def tile_beats(lanes, pyramid, level, x, y, tag):
    beats = []
    groups = 32 // lanes
    for group in range(groups):
        for column in range(32):
            samples = []
            for lane in range(lanes):
                row = lanes * group + lane
                pixel = pyramid[level][y + row][x + column]
                samples.append(window_sample(pixel, column, row))
            last = group == groups - 1 and column == 31
            beats.append((column == 0, last, lanes * group, tag, samples))
    return beats


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, choices=(1, 2), required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    options = parser.parse_args(arguments)
    lanes = options.lanes
    options.output.mkdir(parents=True, exist_ok=True)
    generator = random.Random(20240611)
    pyramids, images = bank_images(generator)

    with open(options.output / "banks.hex", "w") as handle:
        for image in images:
            for word in image:
                handle.write(f"{word:064x}\n")

    requests = []
    reads = []
    beats = []
    for mode, delay, abort, level, x, y, frame_set, tag in REQUESTS:
        width = LEVEL_SIZES[level]
        if x > width - 32 or y > width - 32:
            print(f"request outside level {level}: {x}, {y}", file=sys.stderr)
            return 1
        if delay == TILE:
            delay = 1024 // lanes
        elif delay == AFTER_TILE:
            delay = 1024 // lanes + 1
        requests.append((mode, delay, abort, len(beats), len(reads), level, x, y, frame_set, tag))
        reads += tile_reads(lanes, level, x, y, frame_set)
        beats += tile_beats(lanes, pyramids[frame_set], level, x, y, tag)
    requests.append((0, 0, 0, len(beats), len(reads), 0, 0, 0, 0, 0))

    # request fields from bit 0: pass 3, set 1, y 7, x 7, level 2, first read 20,
    # first beat 20, reset cycle 12, delay 12, mode 4
    with open(options.output / "requests.hex", "w") as handle:
        for mode, delay, abort, first_beat, first_read, level, x, y, frame_set, tag in requests:
            word = tag | frame_set << 3 | y << 4 | x << 11 | level << 18 | first_read << 20
            word |= first_beat << 40 | abort << 60 | delay << 72 | mode << 84
            handle.write(f"{word:022x}\n")

    # read fields from bit 0: address 8, bank 2, set 1, first read of its cycle 1
    with open(options.output / "reads.hex", "w") as handle:
        for first, frame_set, bank, address in reads:
            handle.write(f"{address | bank << 8 | frame_set << 10 | first << 11:03x}\n")

    # beat fields from bit 0: 16 per lane sample, then from bit 32: row 5, pass 3, row start 1, last 1
    with open(options.output / "beats.hex", "w") as handle:
        for row_start, last, row, tag, samples in beats:
            word = 0
            for lane, sample in enumerate(samples):
                word |= sample << (16 * lane)
            word |= (row | tag << 5 | row_start << 8 | last << 9) << 32
            handle.write(f"{word:011x}\n")

    with open(options.output / "counts.txt", "w") as handle:
        handle.write(f"{len(REQUESTS)} {len(reads)} {len(beats)}\n")
    print(f"{len(REQUESTS)} requests, {len(reads)} reads, {len(beats)} beats")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
