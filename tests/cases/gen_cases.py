import os
import statistics
import sys

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model.estimator import DEFAULT_THRESHOLD, estimate, estimate_stream, windowed_tile
from model.layout import load
from model.numerics import cross_power_detail, fft32
from model.pyramid import build_pyramid, frame_beats
from model.transform import columns_pass, rows_pass

CASES = os.path.dirname(os.path.abspath(__file__))
SCENE_SIZE = 256
CROP = 64
FAINT_LEVELS = 3
FAINT_THRESHOLD = 0
TIE_SEED = 5


# scene

def blur(image, passes):
    result = image.astype(numpy.int64)
    for step in range(passes):
        for axis in (0, 1):
            result = (numpy.roll(result, 2, axis) + 4 * numpy.roll(result, 1, axis) + 6 * result
                      + 4 * numpy.roll(result, -1, axis) + numpy.roll(result, -2, axis)) // 16
    return result


def scene(seed):
    generator = numpy.random.default_rng(seed)
    fine = blur(generator.integers(-2048, 2048, (SCENE_SIZE, SCENE_SIZE)), 1)
    coarse = blur(generator.integers(-2048, 2048, (SCENE_SIZE, SCENE_SIZE)), 6)
    texture = fine // 24 + coarse // 3

    rows, columns = numpy.mgrid[0:SCENE_SIZE, 0:SCENE_SIZE]
    for shape in range(10):
        top, left = generator.integers(0, SCENE_SIZE - 40, 2)
        height, width = generator.integers(12, 48, 2)
        step = int(generator.integers(-60, 61))
        inside = (rows >= top) & (rows < top + height) & (columns >= left) & (columns < left + width)
        texture = texture + step * inside
    for line in range(3):
        a, b = generator.integers(-3, 4, 2)
        offset = int(generator.integers(0, 3 * SCENE_SIZE))
        texture = texture + 30 * ((a * columns + b * rows) % 512 < offset % 512)
    return numpy.clip(128 + texture, 0, 255)


def crop(image, x, y):
    return [[int(value) for value in row] for row in image[y:y + 128, x:x + 128]]


def frame_at(image, pan_x, pan_y):
    return build_pyramid(crop(image, CROP + pan_x, CROP + pan_y))


# case files

def write_case(name, beats, summary, thresholds=None):
    directory = os.path.join(CASES, name)
    os.makedirs(directory, exist_ok=True)
    runs = estimate_stream(beats, DEFAULT_THRESHOLD if thresholds is None else thresholds)
    records = [result.record for run in runs for result in run]
    with open(os.path.join(directory, "beats.hex"), "w") as handle:
        for data, tuser, tlast in beats:
            handle.write("%x%016x\n" % (2 * int(tuser) + int(tlast), data))
    with open(os.path.join(directory, "records.hex"), "w") as handle:
        for record in records:
            handle.write("%08x\n" % record)
    with open(os.path.join(directory, "counts.hex"), "w") as handle:
        handle.write("%08x\n%08x\n" % (len(beats), len(records)))
    if thresholds is not None:
        with open(os.path.join(directory, "thresholds.hex"), "w") as handle:
            for threshold in thresholds:
                handle.write("%04x\n" % (threshold & 0xFFFF))
    with open(os.path.join(directory, "README.txt"), "w") as handle:
        handle.write(summary.strip() + "\n")

    print("%s: %d beats, %d records" % (name, len(beats), len(records)))
    for number, run in enumerate(runs):
        heights = [result.peak.value for result in run]
        failed = [result.tile.index for result in run if result.failed]
        print("  estimation %d: peak min %d median %.0f max %d, failed %s"
              % (number, min(heights), statistics.median(heights), max(heights), failed or "none"))
    return runs


def report_truth(run, pan_x, pan_y):
    for level in (2, 1, 0):
        errors = []
        for result in run:
            if result.tile.level == level:
                errors.append(max(abs(result.vx - 16 * pan_x / 2 ** level), abs(result.vy - 16 * pan_y / 2 ** level)))
        close = sum(1 for error in errors if error <= 4)
        print("  level %d: true shift (%g, %g) px, worst error %.2f/16 px, %d of %d tiles within 4/16 px"
              % (level, pan_x / 2 ** level, pan_y / 2 ** level, max(errors), close, len(errors)))


# cases

def pan_case(image):
    reference = frame_at(image, 0, 0)
    current = frame_at(image, 6, -4)
    runs = write_case("pan", frame_beats(reference) + frame_beats(current), """
Two frames of a textured scene, the second panned by (+6, -4) pixels at level 0, (+3, -2) at level 1 and (+1.5, -1) at level 2.
Every vector should give that shift (vx, vy in 1/16 pixel: 96, -64 at level 0). Peak threshold 2048.
""")
    report_truth(runs[0], 6, -4)


def straddle_case(image):
    reference = frame_at(image, 0, 0)
    current = frame_at(image, 5, 3)
    runs = write_case("straddle", frame_beats(reference) + frame_beats(current), """
Two frames panned by (+5, +3) pixels at level 0. The level-2 vector (18, 14) places the reference fetch of tile 1
(level 1, tile 0) at x = 2, y = 2, so each of its rows spans two words of bank 2. Peak threshold 2048.
""")
    report_truth(runs[0], 5, 3)
    tile = runs[0][1]
    print("  tile 0 vector (%d, %d), tile 1 reference fetch at x %d, y %d" % (runs[0][0].vx, runs[0][0].vy, tile.fetch_x, tile.fetch_y))


def flatten(image, left, top, width, height, value):
    result = image.copy()
    result[top:top + height, left:left + width] = value
    return result


def flat_case(image):
    pan_x, pan_y = 4, 2
    flat = flatten(image, CROP + pan_x - 8, CROP + pan_y - 8, 80, 80, 100)
    flat = flatten(flat, CROP + pan_x + 92, CROP + pan_y + 60, 44, 76, 180)
    reference = frame_at(flat, 0, 0)
    current = frame_at(flat, pan_x, pan_y)
    runs = write_case("flat", frame_beats(reference) + frame_beats(current), """
Two frames panned by (+4, +2) pixels at level 0, with two constant regions that move with the scene (the top-left 64x64
and the right 32 columns of the lower half at level 0). Tiles 1, 10 to 12, 17 to 19, 24 to 26, 44, 51 and 58 fail the
peak threshold of 2048 and take twice their parent's vector.
""")
    report_truth(runs[0], pan_x, pan_y)


def with_patch(image, pan_x, pan_y, patch, patch_x, patch_y):
    pyramid = frame_at(image, pan_x, pan_y)
    level0 = [list(row) for row in pyramid[0]]
    for row in range(patch.shape[0]):
        for column in range(patch.shape[1]):
            level0[patch_y + row][patch_x + column] = int(patch[row, column])
    return build_pyramid(level0)


def workload_case(image):
    patch = scene(2)[100:132, 100:132]
    positions = [(0, 0), (3, -2), (-2, 2)]
    patches = [(40, 60), (46, 64), (50, 58)]
    frames = [with_patch(image, x, y, patch, px, py) for (x, y), (px, py) in zip(positions, patches)]
    beats = []
    for frame in frames:
        beats += frame_beats(frame)
    runs = write_case("workload", beats, """
Three frames of a textured scene panned by (+3, -2) and then (-5, +4) pixels at level 0, with a 32x32 patch of other texture
that moves by (+6, +4) and then (+4, -6) pixels inside the frame. Two estimations (parity 1, then 0), 118 records. Peak threshold 2048.
""")
    report_truth(runs[0], 3, -2)
    report_truth(runs[1], -5, 4)


def malformed_case(image):
    frame_a = frame_beats(frame_at(image, 0, 0))
    damaged = frame_beats(frame_at(image, 7, 7))
    frame_c = frame_beats(frame_at(image, -3, 5))

    short_line = damaged[:20 * 16] + damaged[20 * 16:20 * 16 + 14]
    data, tuser, tlast = short_line[-1]
    short_line[-1] = (data, tuser, True)
    short_line += damaged[21 * 16:]

    restarted = list(damaged)
    data, tuser, tlast = restarted[100 * 16]
    restarted[100 * 16] = (data, True, tlast)

    stray = [(0x0123456789ABCDEF * (n + 1) & (2 ** 64 - 1), False, n % 4 == 3) for n in range(6)]

    beats = frame_a + short_line + restarted + stray + frame_c
    write_case("malformed", beats, """
Good frame A, a frame whose level-0 line 20 ends after 15 beats, a frame with a second start of frame on line 100
(the restarted frame then fails on line 28), six stray beats without start of frame, and good frame C panned by (-3, +5) from A.
The only estimation is C against A (parity 1). Good frames 2, line errors 3. Peak threshold 2048.
""")


def faint(image, levels):
    steps = (image - image.min()) * levels // (image.max() - image.min() + 1)
    return 128 - levels // 2 + steps


def faint_case(image):
    low = faint(image, FAINT_LEVELS)
    reference = frame_at(low, 0, 0)
    current = frame_at(low, 6, -4)
    runs = write_case("faint", frame_beats(reference) + frame_beats(current), """
The scene of the pan case reduced to %d grey levels (%d to %d), the second frame panned by (+6, -4) pixels at level 0.
Away from DC the spectra are a few LSB, so every rounding of the transform and the normalizer moves the phases and
with them the vectors. Peak threshold %d, so that no tile fails.
""" % (FAINT_LEVELS, 128 - FAINT_LEVELS // 2, 127 + FAINT_LEVELS - FAINT_LEVELS // 2, FAINT_THRESHOLD), [FAINT_THRESHOLD])
    if any(result.failed for result in runs[0]):
        raise ValueError("a faint tile fails the threshold")
    report_truth(runs[0], 6, -4)


def centre_pixels():
    level0 = [[0] * 128 for row in range(128)]
    for tile in range(49):
        magnitude = tile % 32 + 1
        level0[16 * (tile // 7) + 16][16 * (tile % 7) + 16] = min(255, 8 * magnitude)
    return build_pyramid(level0)


def tie_frame(frame):
    generator = numpy.random.default_rng(TIE_SEED)
    level2 = numpy.clip(numpy.array(frame[2]) + generator.integers(-3, 4, (32, 32)), 0, 255)
    return build_pyramid([[int(level2[row // 4][column // 4]) for column in range(128)] for row in range(128)])


# bins of tile 0 whose real part the normalizer rounds from exactly half an LSB, at e = 15
def rounding_ties(reference, current):
    reference_spectrum = columns_pass(rows_pass(windowed_tile(reference[2], 0, 0)))
    current_rows = rows_pass(windowed_tile(current[2], 0, 0))
    ties = 0
    for p in range(32):
        column = fft32([load(current_rows, y, p) for y in range(32)])
        for q in range(32):
            detail = cross_power_detail(load(reference_spectrum, p, q), column[q])
            if detail.e == 15 and (detail.xr * detail.y14) % (1 << 14) == 1 << 13:
                ties += 1
    return ties


def threshold_edge_case():
    frame = centre_pixels()
    results = estimate(frame, frame)
    heights = sorted(result.peak.value for result in results)
    fine = [result.peak.value for result in results if result.tile.level == 0]
    median = heights[len(heights) // 2]

    tie = tie_frame(frame)
    ties = rounding_ties(frame, tie)
    tie_peak = estimate(frame, tie)[0].peak.value
    if ties == 0:
        raise ValueError("no rounding tie in the cross power of tile 0")

    thresholds = [median, median + 1, tie_peak + 1]
    runs = write_case("threshold_edge", 3 * frame_beats(frame) + frame_beats(tie), """
Three identical frames (zero motion), then a fourth. Each level-0 tile of the first three holds one bright pixel at its
centre on black, of brightness 8c (255 for c = 32) with c = 1 to 32 in tile order, then 1 to 17. Its spectrum is then +-c
in every bin, the cross power c * c, and the peak height is exactly that one normalized magnitude (%d to %d), so every
level-0 peak rests on the reciprocal root to the last LSB. The first estimation runs with the peak threshold at the
median peak height, %d, the second at %d. Their vectors are all zero.
The fourth frame is the level-2 image of the third plus noise of -3 to +3 (seed %d), drawn in 4x4 blocks at level 0.
In the third estimation, %d bins of tile 0's cross power have a real part that the normalizer rounds from exactly half
an LSB (e = 15), and the peak height of tile 0 is %d. The threshold is %d, so tile 0 fails by one LSB, as do the others.
""" % (min(fine), max(fine), thresholds[0], thresholds[1], TIE_SEED, ties, tie_peak, thresholds[2]), thresholds)
    if [result.failed for result in runs[0]] == [result.failed for result in runs[1]]:
        raise ValueError("the two thresholds fail the same tiles")
    if not runs[2][0].failed:
        raise ValueError("tile 0 of the fourth frame passes its threshold")


def main():
    image = scene(1)
    workload_case(image)
    pan_case(image)
    straddle_case(image)
    flat_case(image)
    malformed_case(image)
    faint_case(image)
    threshold_edge_case()


if __name__ == "__main__":
    main()
