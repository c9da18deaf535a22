import math
import random
import sys
from collections import namedtuple


def rne_shift(value, shift):
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def rne_divide(numerator, denominator):
    if denominator < 0:
        numerator = -numerator
        denominator = -denominator
    quotient = numerator // denominator
    twice_remainder = 2 * (numerator - quotient * denominator)
    if twice_remainder > denominator or (twice_remainder == denominator and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(high, max(low, value))


def sat16(value):
    return saturate(value, 16)


def sat12(value):
    return saturate(value, 12)


def bitrev5(position):
    result = 0
    for bit in range(5):
        result |= ((position >> bit) & 1) << (4 - bit)
    return result


# hann window rom

def window_table():
    table = []
    for n in range(32):
        exact = 65536 * 0.5 * (1 - math.cos(2 * math.pi * n / 32))
        table.append(min(65535, round(exact)))
    return table


WINDOW = window_table()


def window_sample(pixel, column, row):
    across = sat16(rne_shift(pixel * WINDOW[column], 9))
    return sat16(rne_shift(across * WINDOW[row], 16))


# twiddles in q15, entry k at angle 2 pi k / 32

def twiddle_table(inverse):
    sign = 1 if inverse else -1
    table = []
    for k in range(16):
        real = sat16(round(32768 * math.cos(2 * math.pi * k / 32)))
        imaginary = sat16(round(sign * 32768 * math.sin(2 * math.pi * k / 32)))
        table.append((real, imaginary))
    return table


TWIDDLE_FORWARD = twiddle_table(False)
TWIDDLE_INVERSE = twiddle_table(True)


# 32-point radix-2 decimation in frequency

def butterfly_stage(samples, stage, inverse):
    twiddles = TWIDDLE_INVERSE if inverse else TWIDDLE_FORWARD
    span = 32 >> stage
    result = list(samples)
    for block in range(0, 32, 2 * span):
        for j in range(span):
            a_re, a_im = samples[block + j]
            b_re, b_im = samples[block + j + span]
            sum_re = a_re + b_re
            sum_im = a_im + b_im
            difference_re = a_re - b_re
            difference_im = a_im - b_im
            result[block + j] = (sat16(rne_shift(sum_re, 1)), sat16(rne_shift(sum_im, 1)))
            exponent = j * (16 // span)
            if exponent == 0:
                lower = (sat16(rne_shift(difference_re, 1)), sat16(rne_shift(difference_im, 1)))
            else:
                w_re, w_im = twiddles[exponent]
                product_re = difference_re * w_re - difference_im * w_im
                product_im = difference_re * w_im + difference_im * w_re
                lower = (sat16(rne_shift(product_re, 16)), sat16(rne_shift(product_im, 16)))
            result[block + j + span] = lower
    return result


def fft32_stages(samples, inverse=False):
    if len(samples) != 32:
        raise ValueError("fft32 takes 32 samples")
    stages = []
    current = [(int(re), int(im)) for re, im in samples]
    for stage in range(1, 6):
        current = butterfly_stage(current, stage, inverse)
        stages.append(current)
    return stages


def fft32(samples, inverse=False):
    return fft32_stages(samples, inverse)[-1]


def to_natural(engine_order):
    return [engine_order[bitrev5(frequency)] for frequency in range(32)]


def fft32_natural(samples, inverse=False):
    return to_natural(fft32(samples, inverse))


# reciprocal square root table

def chebyshev_quadratic(function):
    nodes = [0.5 - 0.5 * math.cos((2 * k + 1) * math.pi / 6) for k in range(3)]
    a0 = 0.0
    a1 = 0.0
    a2 = 0.0
    for k in range(3):
        others = [nodes[j] for j in range(3) if j != k]
        denominator = (nodes[k] - others[0]) * (nodes[k] - others[1])
        weight = function(nodes[k]) / denominator
        a2 += weight
        a1 -= weight * (others[0] + others[1])
        a0 += weight * others[0] * others[1]
    return a0, a1, a2


def rsqrt_table():
    table = []
    for index in range(25):
        start = 1 + index / 8
        a0, a1, a2 = chebyshev_quadratic(lambda t: 1 / math.sqrt(start + t / 8))
        table.append((round(a0 * 65536), round(a1 * 65536), round(a2 * 65536)))
    return table


RSQRT_TABLE = rsqrt_table()

Rsqrt = namedtuple("Rsqrt", "index u t1 y y14")


def rsqrt14(uq):
    if uq < 1 << 15 or uq > 1 << 17:
        raise ValueError("uq out of range")
    index = (uq >> 12) - 8
    u = uq & 4095
    c0, c1, c2 = RSQRT_TABLE[index]
    t1 = c1 + rne_shift(c2 * u, 12)
    y = c0 + rne_shift(t1 * u, 12)
    y14 = min(16383, max(0, rne_shift(y, 3)))
    return Rsqrt(index, u, t1, y, y14)


# cross-power, reference times conjugate current

CrossPower = namedtuple("CrossPower", "pr pi sh xr xi m2 e uq index u y14 out_re out_im")


def cross_power_detail(reference, current):
    r_re, r_im = reference
    c_re, c_im = current
    pr = r_re * c_re + r_im * c_im
    pi = r_im * c_re - r_re * c_im
    if pr == 0 and pi == 0:
        return CrossPower(0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0)
    largest = max(abs(pr), abs(pi))
    sh = largest.bit_length() - 1 - 14
    if sh > 0:
        xr = sat16(rne_shift(pr, sh))
        xi = sat16(rne_shift(pi, sh))
    else:
        xr = pr << -sh
        xi = pi << -sh
    m2 = xr * xr + xi * xi
    e = 15 if m2 >= 1 << 30 else 14
    uq = rne_shift(m2, 2 * e - 15)
    root = rsqrt14(uq)
    out_re = sat16(rne_shift(xr * root.y14, 13 + e - 14))
    out_im = sat16(rne_shift(xi * root.y14, 13 + e - 14))
    return CrossPower(pr, pi, sh, xr, xi, m2, e, uq, root.index, root.u, root.y14, out_re, out_im)


def cross_power_bin(reference, current):
    detail = cross_power_detail(reference, current)
    return detail.out_re, detail.out_im


# parabola vertex in 1/16 pixel

def subpixel(left, middle, right):
    numerator = right - left
    denominator = 2 * middle - left - right
    if denominator == 0:
        return 0
    return min(8, max(-8, rne_divide(8 * numerator, denominator)))


# self-test

def selftest():
    misses = []

    def check(name, condition):
        if not condition:
            misses.append(name)

    check("rne ties", [rne_shift(v, 1) for v in (5, 7, -5, -7, 3, -3)] == [2, 4, -2, -4, 2, -2])
    check("rne quarter", [rne_shift(v, 2) for v in (6, 10, -6, -10, 5, -5, 7)] == [2, 2, -2, -2, 1, -1, 2])
    check("rne left", rne_shift(-3, -2) == -12)
    check("rne divide", [rne_divide(n, 4) for n in (2, 6, -2, -6, 3)] == [0, 2, 0, -2, 1])
    check("saturation", (sat16(40000), sat16(-40000), sat12(2048), sat12(-2049)) == (32767, -32768, 2047, -2048))
    check("bitrev", [bitrev5(p) for p in (0, 1, 2, 3, 16, 31)] == [0, 16, 8, 24, 1, 31])

    check("window ends", WINDOW[0] == 0 and WINDOW[16] == 65535 and WINDOW[8] == 32768)
    check("window symmetry", all(WINDOW[n] == WINDOW[32 - n] for n in range(1, 32)))
    check("window sample", window_sample(255, 16, 16) == 32640 and window_sample(200, 0, 5) == 0)

    check("twiddle unity", TWIDDLE_FORWARD[0] == (32767, 0) and TWIDDLE_INVERSE[0] == (32767, 0))
    check("twiddle quarter", TWIDDLE_FORWARD[8] == (0, -32768) and TWIDDLE_INVERSE[8] == (0, 32767))
    check("twiddle conjugate", all(TWIDDLE_FORWARD[k][1] == -TWIDDLE_INVERSE[k][1] for k in range(1, 8)))

    impulse = [(32000, -16000)] + [(0, 0)] * 31
    check("impulse", all(value == (1000, -500) for value in fft32(impulse)))
    constant = [(1000, 0)] * 32
    natural = fft32_natural(constant)
    check("constant", natural[0] == (1000, 0) and all(value == (0, 0) for value in natural[1:]))
    shifted = [(0, 0)] * 32
    shifted[1] = (32000, 0)
    for inverse in (False, True):
        spectrum = fft32_natural(shifted, inverse)
        sign = 1 if inverse else -1
        close = True
        for frequency, (re, im) in enumerate(spectrum):
            angle = sign * 2 * math.pi * frequency / 32
            close = close and abs(re - 1000 * math.cos(angle)) <= 3 and abs(im - 1000 * math.sin(angle)) <= 3
        check("delayed impulse inverse=%d" % inverse, close)

    generator = random.Random(1)
    signal = [(generator.randint(-20000, 20000), generator.randint(-20000, 20000)) for n in range(32)]
    round_trip = fft32_natural(fft32_natural(signal), True)
    check("round trip", all(abs(32 * re - sr) <= 32 * 3 and abs(32 * im - si) <= 32 * 3
                            for (re, im), (sr, si) in zip(round_trip, signal)))
    extreme = [(32767, -32768)] * 16 + [(-32768, 32767)] * 16
    check("no overflow", all(-32768 <= c <= 32767 for value in fft32(extreme) for c in value))

    worst = 0.0
    for uq in range(1 << 15, (1 << 17) + 1):
        exact = 8192 / math.sqrt(uq / 32768)
        worst = max(worst, abs(rsqrt14(uq).y14 - exact))
    check("rsqrt14 within 1 lsb (worst %.3f)" % worst, worst <= 1.0)
    check("rsqrt14 ends", rsqrt14(1 << 15).y14 == 8192 and rsqrt14(1 << 17).y14 == 4096)

    check("cross zero", cross_power_bin((0, 0), (5, 7)) == (0, 0))
    magnitude_error = 0.0
    for trial in range(20000):
        scale = 1 << generator.randint(0, 15)
        reference = (generator.randint(-scale, scale), generator.randint(-scale, scale))
        current = (generator.randint(-32768, 32767), generator.randint(-32768, 32767))
        out_re, out_im = cross_power_bin(reference, current)
        if reference != (0, 0):
            magnitude_error = max(magnitude_error, abs(math.hypot(out_re, out_im) - 16384))
    check("cross unit magnitude (worst %.2f)" % magnitude_error, magnitude_error <= 4.0)
    check("cross conjugate", cross_power_bin((1000, 0), (0, 1000)) == (0, -16384))
    check("cross saturated shift", cross_power_detail((-32768, -32768), (-32768, 32767)).xi == 32767)
    check("cross extremes", cross_power_bin((-32768, -32768), (-32768, 32767)) == (0, 16384))

    check("subpixel", [subpixel(50, 100, 50), subpixel(100, 100, 0), subpixel(0, 100, 100), subpixel(0, 0, 0),
                       subpixel(60, 100, 80), subpixel(40, 100, 55)] == [0, -8, 8, 0, 3, 1])

    for name in misses:
        print("MISS", name)
    print("numerics selftest: %d misses" % len(misses))
    return 1 if misses else 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--selftest"]:
        sys.exit(selftest())
    print("usage: python3 -m model.numerics --selftest")
    sys.exit(2)
