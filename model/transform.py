import random
import sys
from collections import namedtuple

from model.layout import empty_memory, load, store
from model.numerics import bitrev5, cross_power_bin, fft32, fft32_natural

TilePasses = namedtuple("TilePasses", "pass1 pass2 pass3 pass4 pass5 pass6 surface")


def rows_pass(tile):
    memory = empty_memory()
    for y in range(32):
        output = fft32([(value, 0) for value in tile[y]])
        for p in range(32):
            store(memory, y, p, output[p])
    return memory


def columns_pass(memory):
    result = empty_memory()
    for p in range(32):
        output = fft32([load(memory, y, p) for y in range(32)])
        for q in range(32):
            store(result, p, q, output[q])
    return result


def columns_cross_power_pass(memory, reference_spectrum):
    result = empty_memory()
    for p in range(32):
        output = fft32([load(memory, y, p) for y in range(32)])
        for q in range(32):
            store(result, p, q, cross_power_bin(load(reference_spectrum, p, q), output[q]))
    return result


def inverse_rows_pass(memory):
    result = empty_memory()
    for q in range(32):
        output = fft32([load(memory, bitrev5(f), q) for f in range(32)], True)
        for t in range(32):
            store(result, q, t, output[t])
    return result


def inverse_columns_pass(memory):
    result = empty_memory()
    for t in range(32):
        output = fft32([load(memory, bitrev5(g), t) for g in range(32)], True)
        for s in range(32):
            store(result, t, s, output[s])
    return result


def surface_of(memory):
    surface = [[0] * 32 for y in range(32)]
    for t in range(32):
        for s in range(32):
            surface[bitrev5(s)][bitrev5(t)] = load(memory, t, s)[0]
    return surface


def correlate(reference_tile, current_tile):
    pass1 = rows_pass(reference_tile)
    pass2 = rows_pass(current_tile)
    pass3 = columns_pass(pass1)
    pass4 = columns_cross_power_pass(pass2, pass3)
    pass5 = inverse_rows_pass(pass4)
    pass6 = inverse_columns_pass(pass5)
    return TilePasses(pass1, pass2, pass3, pass4, pass5, pass6, surface_of(pass6))


# plain natural-order computation, rows then columns

def transform_2d(samples, inverse):
    rows = [fft32_natural(row, inverse) for row in samples]
    columns = [fft32_natural([rows[y][x] for y in range(32)], inverse) for x in range(32)]
    return [[columns[x][y] for x in range(32)] for y in range(32)]


def correlate_direct(reference_tile, current_tile):
    reference = transform_2d([[(value, 0) for value in row] for row in reference_tile], False)
    current = transform_2d([[(value, 0) for value in row] for row in current_tile], False)
    product = [[cross_power_bin(reference[v][u], current[v][u]) for u in range(32)] for v in range(32)]
    result = transform_2d(product, True)
    return [[result[y][x][0] for x in range(32)] for y in range(32)]


def selftest():
    generator = random.Random(7)
    misses = 0
    for trial in range(3):
        reference = [[generator.randint(0, 32000) for x in range(32)] for y in range(32)]
        current = [[generator.randint(0, 32000) for x in range(32)] for y in range(32)]
        if correlate(reference, current).surface != correlate_direct(reference, current):
            misses += 1
    print("transform selftest: %d misses" % misses)
    return 1 if misses else 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--selftest"]:
        sys.exit(selftest())
    print("usage: python3 -m model.transform --selftest")
    sys.exit(2)
