from model.numerics import rne_shift

LEVEL_SIZES = (128, 64, 32)


def downscale(image):
    size = len(image) // 2
    result = []
    for y in range(size):
        top = image[2 * y]
        bottom = image[2 * y + 1]
        result.append([rne_shift(top[2 * x] + top[2 * x + 1] + bottom[2 * x] + bottom[2 * x + 1], 2) for x in range(size)])
    return result


def build_pyramid(level0):
    level1 = downscale(level0)
    level2 = downscale(level1)
    return {0: level0, 1: level1, 2: level2}


def line_lengths():
    lengths = []
    for size in LEVEL_SIZES:
        lengths.extend([size // 8] * size)
    return lengths


def frame_beats(pyramid):
    beats = []
    for level, size in enumerate(LEVEL_SIZES):
        for line in pyramid[level]:
            for beat in range(size // 8):
                data = 0
                for i in range(8):
                    data |= line[8 * beat + i] << (8 * i)
                beats.append((data, len(beats) == 0, beat == size // 8 - 1))
    return beats


def pyramid_of_lines(lines):
    pyramid = {}
    first = 0
    for level, size in enumerate(LEVEL_SIZES):
        pyramid[level] = [lines[first + row] for row in range(size)]
        first += size
    return pyramid


# bank map of one frame set

def pack_pixels(pixels):
    word = 0
    for position, pixel in enumerate(pixels):
        word |= pixel << (8 * position)
    return word


def pyramid_words(pyramid):
    banks = {0: {}, 1: {}, 2: {}}
    for row in range(128):
        for column in range(4):
            banks[column % 2][2 * row + column // 2] = pack_pixels(pyramid[0][row][32 * column:32 * column + 32])
    for row in range(64):
        for column in range(2):
            banks[2][2 * row + column] = pack_pixels(pyramid[1][row][32 * column:32 * column + 32])
    for row in range(32):
        banks[2][128 + row] = pack_pixels(pyramid[2][row])
    return banks
