import os
import statistics
import sys
from collections import namedtuple

from model.numerics import sat12, window_sample
from model.peak import find_peak
from model.records import Record, pack_record
from model.stream import estimations, frame_events
from model.tiles import LEVEL_WIDTH, TILES, fetch_position, parent_index
from model.transform import correlate

DEFAULT_THRESHOLD = 2048

TileResult = namedtuple("TileResult", "tile fetch_x fetch_y offset_x offset_y peak failed vx vy record")


def windowed_tile(image, x, y):
    return [[window_sample(image[y + row][x + column], column, row) for column in range(32)] for row in range(32)]


def estimate_tile(tile, reference, current, parent_vector, threshold, parity):
    width = LEVEL_WIDTH[tile.level]
    fetch_x = fetch_position(tile.origin_x, parent_vector[0], width)
    fetch_y = fetch_position(tile.origin_y, parent_vector[1], width)
    offset_x = fetch_x - tile.origin_x
    offset_y = fetch_y - tile.origin_y

    reference_tile = windowed_tile(reference[tile.level], fetch_x, fetch_y)
    current_tile = windowed_tile(current[tile.level], tile.origin_x, tile.origin_y)
    peak = find_peak(correlate(reference_tile, current_tile).surface)

    failed = peak.value < threshold
    if failed:
        vx = sat12(2 * parent_vector[0])
        vy = sat12(2 * parent_vector[1])
    else:
        vx = sat12(16 * (offset_x + peak.px) + peak.dx)
        vy = sat12(16 * (offset_y + peak.py) + peak.dy)
    record = pack_record(Record(vx, vy, tile.index, int(failed), parity))
    return TileResult(tile, fetch_x, fetch_y, offset_x, offset_y, peak, failed, vx, vy, record)


def estimate(reference, current, threshold=DEFAULT_THRESHOLD, parity=0):
    vectors = {}
    results = []
    for tile in TILES:
        parent = parent_index(tile)
        parent_vector = (0, 0) if parent is None else vectors[parent]
        result = estimate_tile(tile, reference, current, parent_vector, threshold, parity)
        if tile.level > 0:
            vectors[tile.index] = (result.vx, result.vy)
        results.append(result)
    return results


def estimate_stream(beats, threshold=DEFAULT_THRESHOLD, enable=True):
    runs = estimations(beats, enable)
    if isinstance(threshold, int):
        thresholds = [threshold] * len(runs)
    else:
        thresholds = list(threshold)
    if len(thresholds) != len(runs):
        raise ValueError("%d thresholds for %d estimations" % (len(thresholds), len(runs)))
    return [estimate(run.reference, run.current, limit, run.parity) for run, limit in zip(runs, thresholds)]


# case files

def read_beats(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            flags = int(text[0], 16)
            beats.append((int(text[1:], 16), bool(flags & 2), bool(flags & 1)))
    return beats


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def peak_summary(results):
    heights = [result.peak.value for result in results]
    return min(heights), statistics.median(heights)


def print_tiles(run):
    print("tile level fetch_x fetch_y peak_x peak_y height dx dy vx vy failed record")
    for result in run:
        peak = result.peak
        print("%d %d %d %d %d %d %d %d %d %d %d %d %08x" % (result.tile.index, result.tile.level, result.fetch_x, result.fetch_y,
                                                       peak.x, peak.y, peak.value, peak.dx, peak.dy, result.vx, result.vy,
                                                       int(result.failed), result.record))


def read_thresholds(path):
    return [word - 65536 if word & 0x8000 else word for word in read_words(path)]


def check_case(directory, threshold, verbose):
    beats = read_beats(directory + "/beats.hex")
    if threshold is None and os.path.exists(directory + "/thresholds.hex"):
        threshold = read_thresholds(directory + "/thresholds.hex")
    elif threshold is None:
        threshold = DEFAULT_THRESHOLD
    runs = estimate_stream(beats, threshold)
    computed = [result.record for run in runs for result in run]
    expected = read_words(directory + "/records.hex")
    counts = read_words(directory + "/counts.hex")

    misses = 0
    if counts != [len(beats), len(expected)]:
        print("MISS counts.hex says %s, files hold %d beats and %d records" % (counts, len(beats), len(expected)))
        misses += 1
    if len(computed) != len(expected):
        print("MISS %d records computed, %d expected" % (len(computed), len(expected)))
        misses += 1
    for number, (mine, theirs) in enumerate(zip(computed, expected)):
        if mine != theirs:
            print("MISS record %d: computed %08x, expected %08x" % (number, mine, theirs))
            misses += 1

    kinds = [event.kind for event in frame_events(beats)]
    print("%s: %d beats, frames %s, %d estimations, %d records" % (directory, len(beats), " ".join(kinds), len(runs), len(computed)))
    for number, run in enumerate(runs):
        low, middle = peak_summary(run)
        failed = [result.tile.index for result in run if result.failed]
        print("estimation %d: peak min %d median %d, failed tiles %s" % (number, low, middle, failed or "none"))
        if verbose:
            print_tiles(run)
    print("%s: %d misses" % (directory, misses))
    return 1 if misses else 0


def main(arguments):
    threshold = None
    verbose = False
    directories = []
    words = list(arguments)
    while words:
        word = words.pop(0)
        if word == "--threshold" and words:
            threshold = [int(value, 0) for value in words.pop(0).split(",")]
            if len(threshold) == 1:
                threshold = threshold[0]
        elif word == "--verbose":
            verbose = True
        else:
            directories.append(word)
    if len(directories) != 1 or directories[0].startswith("-"):
        print("usage: python3 -m model.estimator [--threshold N[,N...]] [--verbose] CASE_DIR")
        return 2
    return check_case(directories[0].rstrip("/"), threshold, verbose)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
