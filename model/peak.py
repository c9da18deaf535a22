from collections import namedtuple

from model.numerics import subpixel

Peak = namedtuple("Peak", "x y value px py dx dy")


def find_peak(surface):
    best_x = 0
    best_y = 0
    best = surface[0][0]
    for y in range(32):
        for x in range(32):
            if surface[y][x] > best:
                best = surface[y][x]
                best_x = x
                best_y = y

    row = surface[best_y]
    dx = subpixel(row[(best_x - 1) % 32], best, row[(best_x + 1) % 32])
    dy = subpixel(surface[(best_y - 1) % 32][best_x], best, surface[(best_y + 1) % 32][best_x])

    px = best_x if best_x < 16 else best_x - 32
    py = best_y if best_y < 16 else best_y - 32
    return Peak(best_x, best_y, best, px, py, dx, dy)
