from collections import namedtuple

from model.numerics import rne_shift

LEVEL_WIDTH = {2: 32, 1: 64, 0: 128}
LEVEL_TILES = {2: 1, 1: 3, 0: 7}

Tile = namedtuple("Tile", "index level row column origin_x origin_y")


def tile_list():
    tiles = []
    for level in (2, 1, 0):
        count = LEVEL_TILES[level]
        for i in range(count):
            for j in range(count):
                tiles.append(Tile(len(tiles), level, i, j, 16 * j, 16 * i))
    return tiles


TILES = tile_list()


def parent_index(tile):
    if tile.level == 2:
        return None
    if tile.level == 1:
        return 0
    return 1 + 3 * min(tile.row // 2, 2) + min(tile.column // 2, 2)


def fetch_position(origin, parent_component, width):
    return min(width - 32, max(0, origin + rne_shift(parent_component, 3)))
