#!/usr/bin/env python3
import math
import os
import random
import sys

import rast_model
from rast_model import BATCH_END, BODY, BODY_ENTRIES, HEADER, LIST_WORDS, RECORD, TILE

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


class Splat:
    def __init__(self, x, y, conic, radius, opacity, color):
        self.x = x
        self.y = y
        self.conic = conic
        self.radius = radius
        self.opacity = opacity
        self.color = color

    def touches(self, column, row):
        left = column * TILE
        top = row * TILE
        return (self.x + self.radius >= left and self.x - self.radius <= left + TILE - 1
                and self.y + self.radius >= top and self.y - self.radius <= top + TILE - 1)


def covariance(rng, smallest, largest):
    scale_x = math.exp(rng.uniform(math.log(smallest), math.log(largest)))
    scale_y = math.exp(rng.uniform(math.log(smallest), math.log(largest)))
    angle = rng.uniform(0, math.pi)
    cos = math.cos(angle)
    sin = math.sin(angle)
    xx = cos * cos * scale_x ** 2 + sin * sin * scale_y ** 2 + 0.3
    yy = sin * sin * scale_x ** 2 + cos * cos * scale_y ** 2 + 0.3
    xy = cos * sin * (scale_x ** 2 - scale_y ** 2)
    return xx, xy, yy


def isotropic(scale):
    return scale * scale + 0.3, 0.0, scale * scale + 0.3


def gaussian(x, y, covariance, opacity, color):
    xx, xy, yy = covariance
    determinant = xx * yy - xy * xy
    middle = (xx + yy) / 2
    largest = middle + math.sqrt(middle * middle - determinant)
    conic = (yy / determinant, -xy / determinant, xx / determinant)
    return Splat(x, y, conic, 3 * math.sqrt(largest), opacity, color)


def random_splat(rng, x, y, smallest, largest, opacity):
    color = tuple(rng.randrange(256) for _ in range(3))
    return gaussian(x, y, covariance(rng, smallest, largest), opacity, color)


class BatchBuilder:
    def __init__(self, stream):
        self.stream = stream
        self.records = []
        self.parts = []
        self.words = 0

    def add(self, splat):
        index = self.stream.next_index
        self.stream.next_index += 1
        self.records.append(rast_model.record_bits(splat.x, splat.y, splat.conic, splat.opacity, splat.color, index))
        return len(self.records) - 1

    def part(self, column, row, entries, continued=False):
        beats = [(HEADER, rast_model.header_bits(column, row, len(entries), continued))]
        for start in range(0, len(entries), BODY_ENTRIES):
            beats.append((BODY, rast_model.body_bits(entries[start:start + BODY_ENTRIES])))
        self.parts.append(beats)
        self.words += 1 + (len(entries) + 1) // 2

    def close(self, rng=None, checked=True):
        if checked:
            assert self.words <= LIST_WORDS and len(self.records) <= rast_model.BATCH_RECORDS, "batch over its limits"
        records = [[(RECORD, bits)] for bits in self.records]
        if rng is None:
            groups = records + self.parts
        else:
            slots = sorted(rng.randrange(len(records) + 1) for _ in self.parts)
            groups = list(records)
            for part, slot in reversed(list(zip(self.parts, slots))):
                groups.insert(slot, part)
        self.stream.beats += [beat for group in groups for beat in group]
        self.stream.beats.append((BATCH_END, 0))


class Stream:
    def __init__(self):
        self.beats = []
        self.next_index = 0

    def batch(self):
        return BatchBuilder(self)


def covering(splats, positions, column, row):
    return [position for position, splat in zip(positions, splats) if splat.touches(column, row)]


def case_random():
    rng = random.Random(1)
    stream = Stream()
    region = [(column, row) for row in range(1, 5) for column in range(2, 10)]
    rng.shuffle(region)
    tile_sets = [region[0:11], region[11:22], region[22:32]]
    carried = tile_sets[0][3]
    empty_tiles = [[(12, 1), (13, 4)], [(12, 2)], [(12, 3), (0, 6)]]

    for number, tiles in enumerate(tile_sets):
        batch = stream.batch()
        splats = []
        for _ in range(150):
            opacity = rng.randrange(230, 256) if rng.random() < 0.3 else rng.randrange(8, 256)
            splats.append(random_splat(rng, rng.uniform(16, 176), rng.uniform(0, 96), 0.4, 8.0, opacity))
        cluster = tiles[0]
        for _ in range(100):
            x = cluster[0] * TILE + rng.uniform(0, 16)
            y = cluster[1] * TILE + rng.uniform(0, 16)
            splats.append(random_splat(rng, x, y, 0.5, 3.0, rng.randrange(180, 256)))
        if number == 0:
            pixel_x = tiles[1][0] * TILE + 5
            pixel_y = tiles[1][1] * TILE + 9
            splats.append(Splat(pixel_x + 3, pixel_y, (0.5, 1.0, 0.5), 8, 200, (250, 10, 10)))
            splats.append(Splat(pixel_x, pixel_y + 3, (-0.2, 0.0, 0.3), 8, 200, (10, 250, 10)))
            splats.append(Splat(pixel_x, pixel_y, (20.0, 0.0, 20.0), 2, 200, (10, 10, 250)))
            splats.append(Splat(pixel_x - 700, pixel_y + 300, (2.0 ** -20, 0.0, 2.0 ** -18), 4000, 60, (200, 200, 40)))
        depth = [rng.random() for _ in splats]
        arrival = list(range(len(splats)))
        rng.shuffle(arrival)
        positions = [0] * len(splats)
        for i in arrival:
            positions[i] = batch.add(splats[i])
        by_depth = sorted(range(len(splats)), key=lambda i: depth[i])
        ordered_splats = [splats[i] for i in by_depth]
        ordered_positions = [positions[i] for i in by_depth]

        if number == 1:
            entries = covering(ordered_splats, ordered_positions, *carried)
            batch.part(*carried, entries)
        for tile in tiles:
            entries = covering(ordered_splats, ordered_positions, *tile)
            batch.part(*tile, entries, continued=(number == 0 and tile == carried))
        for tile in empty_tiles[number]:
            far = [position for position, splat in zip(ordered_positions, ordered_splats)
                   if splat.radius < 100 and abs(splat.x - tile[0] * TILE) > 40 and abs(splat.y - tile[1] * TILE) > 40]
            batch.part(*tile, far[:3])
        batch.close(rng)
    return stream.beats


def case_split():
    rng = random.Random(2)
    stream = Stream()
    target = (5, 3)
    neighbours = [[(2, 3), (8, 3)], [(5, 0), (5, 6)]]
    for number in range(2):
        batch = stream.batch()
        entries = []
        for i in range(300):
            if number == 0 and i < 40:
                x = target[0] * TILE + rng.uniform(0, 6)
                y = target[1] * TILE + rng.uniform(0, 6)
                opacity = rng.randrange(200, 256)
            else:
                x = target[0] * TILE + rng.uniform(-3, 19)
                y = target[1] * TILE + rng.uniform(-3, 19)
                opacity = rng.randrange(4, 48)
            entries.append(batch.add(random_splat(rng, x, y, 0.5, 3.0, opacity)))
        lists = []
        for tile in neighbours[number]:
            positions = []
            for _ in range(24):
                x = tile[0] * TILE + rng.uniform(0, 16)
                y = tile[1] * TILE + rng.uniform(0, 16)
                positions.append(batch.add(random_splat(rng, x, y, 0.5, 6.0, rng.randrange(30, 256))))
            lists.append((tile, positions))
        batch.part(*lists[0][0], lists[0][1])
        batch.part(*target, entries, continued=(number == 0))
        batch.part(*lists[1][0], lists[1][1])
        batch.close(rng)
    return stream.beats


def case_offscreen():
    rng = random.Random(3)
    stream = Stream()
    batch = stream.batch()
    splats = [
        gaussian(-3.0, 5.0, isotropic(4), 255, (255, 128, 0)),
        gaussian(6.0, -3.0, isotropic(3), 230, (0, 200, 255)),
        gaussian(-3.0, -3.0, covariance(rng, 3, 6), 200, (200, 0, 200)),
        gaussian(-0.5, -0.5, isotropic(1), 255, (255, 255, 255)),
        gaussian(-40.0, 12.0, isotropic(20), 180, (40, 220, 40)),
        gaussian(20.0, -30.0, covariance(rng, 4, 14), 170, (220, 220, 0)),
        gaussian(-8.0, 24.0, covariance(rng, 2, 8), 210, (90, 30, 200)),
        Splat(-1024.0, -200.0, (2.0 ** -20, 0.0, 2.0 ** -16), 5000, 128, (30, 60, 250)),
        Splat(-1024.0, -1024.0, (2.0 ** -20, 0.0, 2.0 ** -20), 5000, 90, (250, 250, 250)),
        gaussian(-1.0, 40.0, covariance(rng, 1, 4), 255, (255, 0, 0)),
        gaussian(40.0, -1.0, covariance(rng, 1, 4), 255, (0, 255, 0)),
        gaussian(-16.0, -16.0, isotropic(8), 255, (0, 0, 255)),
    ]
    for _ in range(40):
        splats.append(random_splat(rng, rng.uniform(-30, 4), rng.uniform(-30, 50), 0.5, 8.0, rng.randrange(60, 256)))
    positions = [batch.add(splat) for splat in splats]
    rng.shuffle(positions)
    ordered_splats = [splats[position] for position in positions]
    tiles = [(0, 0), (1, 0), (2, 0), (0, 1), (1, 1), (0, 2), (64, 0)]
    for tile in tiles:
        batch.part(*tile, covering(ordered_splats, positions, *tile))
    batch.close()
    return stream.beats


def case_loop():
    rng = random.Random(4)
    stream = Stream()
    batch = stream.batch()
    row = 5
    for column in range(8):
        entries = []
        for _ in range(24):
            x = column * TILE + 8 + rng.uniform(-4, 4)
            y = row * TILE + 8 + rng.uniform(-4, 4)
            entries.append(batch.add(random_splat(rng, x, y, 10.0, 16.0, rng.randrange(20, 60))))
        corner = gaussian(column * TILE + 1.5, row * TILE + 1.5, isotropic(0.4), 255, (255, 255, 255))
        entries.append(batch.add(corner))
        batch.part(column, row, entries)
    batch.close()
    return stream.beats


def case_cutoff():
    rng = random.Random(5)
    stream = Stream()
    batch = stream.batch()

    stack_x = 1 * TILE + 5
    stack_y = 1 * TILE + 7
    stack = []
    for opacity in (255, 153, 255, 200, 255):
        stack.append(batch.add(gaussian(stack_x, stack_y, isotropic(0.6), opacity, (255, 200, 100))))
    batch.part(1, 1, stack)

    entries = []
    for _ in range(8):
        x = 2 * TILE + 8 + rng.uniform(-2, 2)
        y = 1 * TILE + 8 + rng.uniform(-2, 2)
        entries.append(batch.add(random_splat(rng, x, y, 30.0, 40.0, 255)))
    for _ in range(40):
        x = 2 * TILE + rng.uniform(0, 16)
        y = 1 * TILE + rng.uniform(0, 16)
        entries.append(batch.add(random_splat(rng, x, y, 1.0, 6.0, rng.randrange(50, 256))))
    batch.part(2, 1, entries)

    entries = []
    for _ in range(80):
        x = 3 * TILE + rng.uniform(-2, 18)
        y = 1 * TILE + rng.uniform(-2, 18)
        entries.append(batch.add(random_splat(rng, x, y, 1.0, 5.0, rng.randrange(200, 256))))
    batch.part(3, 1, entries)
    batch.close()
    return stream.beats


def case_errors():
    rng = random.Random(6)
    stream = Stream()

    # record overflow and bad entries
    batch = stream.batch()
    for _ in range(520):
        batch.add(random_splat(rng, rng.uniform(0, 64), rng.uniform(0, 16), 0.5, 4.0, rng.randrange(30, 256)))
    batch.part(0, 0, [511, 3, 7, 510, 0x0205, 500, 12, 40])
    batch.part(1, 0, rng.sample(range(512), 40))
    batch.part(2, 0, [0x0200])
    batch.close(checked=False)

    # bad entries and a stray body beat
    batch = stream.batch()
    for _ in range(100):
        batch.add(random_splat(rng, 64 + rng.uniform(0, 16), rng.uniform(0, 16), 0.5, 4.0, rng.randrange(30, 256)))
    stray = (BODY, rast_model.body_bits([1, 2, 3, 4, 5, 6, 7, 8]))
    batch.part(4, 0, [5, 99, 100, 150, 12, 60])
    batch.close()
    stream.beats.insert(-1, stray)

    # list overflow in a body, in a first body beat and on a header
    batch = stream.batch()
    positions = []
    for _ in range(140):
        positions.append(batch.add(random_splat(rng, rng.uniform(0, 96), 32 + rng.uniform(0, 16), 4.0, 20.0, rng.randrange(10, 40))))
    for column in range(3):
        batch.part(column, 2, positions[:126])
    batch.part(3, 2, positions)
    batch.part(4, 2, positions[:10])
    batch.part(5, 2, positions[10:12])
    batch.part(7, 2, positions[12:15])
    assert batch.words == 3 * 64 + 71 + 6 + 2 + 3
    batch.close(checked=False)

    # clean batch after the errors
    batch = stream.batch()
    positions = [batch.add(random_splat(rng, 96 + rng.uniform(0, 16), 32 + rng.uniform(0, 16), 1.0, 6.0, 200)) for _ in range(10)]
    batch.part(6, 2, positions)
    batch.close()
    return stream.beats


def case_workload():
    rng = random.Random(7)
    stream = Stream()
    for rows in (range(4, 8), range(8, 12)):
        batch = stream.batch()
        for row in rows:
            for column in range(4, 12):
                entries = []
                for _ in range(8):
                    x = column * TILE + 7.5 + rng.uniform(-3, 3)
                    y = row * TILE + 7.5 + rng.uniform(-3, 3)
                    entries.append(batch.add(random_splat(rng, x, y, 9.0, 14.0, rng.randrange(24, 49))))
                batch.part(column, row, entries)
        batch.close()
    return stream.beats


def decoded(splat):
    return rast_model.Gaussian(rast_model.record_bits(splat.x, splat.y, splat.conic, splat.opacity, splat.color))


def blended_pixels(gaussian, column, row):
    return {pixel for pixel, px, py in rast_model.Tile(column, row).centers()
            if gaussian.alpha_at(px, py) >= rast_model.ALPHA_FLOOR}


# a Gaussian that blends exactly the pixels of a block two rows tall, clipped to the tile
def block_splat(rng, column, row, left, top, width):
    wanted = {y * TILE + x for y in range(top, top + 2) for x in range(left, left + width)
              if 0 <= x < TILE and 0 <= y < TILE}
    while True:
        x = column * TILE + left + (width - 1) / 2 + rng.uniform(-0.1, 0.1)
        y = row * TILE + top + 0.5 + rng.uniform(-0.1, 0.1)
        a = rng.uniform(4.0, 6.0) if width == 2 else rng.uniform(1.3, 1.8)
        conic = (a, rng.uniform(-0.3, 0.3), rng.uniform(4.0, 6.0))
        color = tuple(rng.randrange(256) for _ in range(3))
        splat = Splat(x, y, conic, width, rng.randrange(120, 256), color)
        if blended_pixels(decoded(splat), column, row) == wanted:
            return splat


def case_stacks():
    rng = random.Random(8)
    stream = Stream()
    tiles = [(column, 9) for column in range(16, 24)]
    for pair in range(4):
        batch = stream.batch()
        for number in (2 * pair, 2 * pair + 1):
            column, row = tiles[number]
            width = 2 if number < 4 else 4
            left_offset = (number % 2) * (width // 2)
            top_offset = (number // 2) % 2
            entries = []
            for top in range(-top_offset, TILE, 2):
                for left in range(-left_offset, TILE, width):
                    for _ in range(3):
                        entries.append(batch.add(block_splat(rng, column, row, left, top, width)))
            batch.part(column, row, entries)
        batch.close()
    return stream.beats


def reaches(gaussian, u, dy):
    v = min(rast_model.TERM_MAX, (gaussian.sa * abs(u)) >> 12)
    w = min(rast_model.TERM_MAX, (gaussian.sd * abs(dy)) >> 8)
    return rast_model.alpha_of(gaussian.opacity, (v * v + w * w) >> 14) >= rast_model.ALPHA_FLOOR


# blended pixels whose sheared offset u is within two codes (2/256 px) of the
# last u that still blends, with the side of the row on which they lie
def edge_pixels(gaussian, column, row):
    found = []
    if gaussian.culled:
        return found
    for pixel, px, py in rast_model.Tile(column, row).centers():
        dx = rast_model.sat(px - gaussian.cx, -rast_model.OFFSET_MAX, rast_model.OFFSET_MAX)
        dy = rast_model.sat(py - gaussian.cy, -rast_model.OFFSET_MAX, rast_model.OFFSET_MAX)
        u = rast_model.sat((dx << 4) + ((gaussian.k * dy) >> 10), -rast_model.SHEARED_MAX, rast_model.SHEARED_MAX)
        if u == 0 or not reaches(gaussian, u, dy):
            continue
        side = 1 if u > 0 else -1
        if not reaches(gaussian, u + side, dy) or not reaches(gaussian, u + 2 * side, dy):
            found.append((pixel, side))
    return found


def case_edges():
    rng = random.Random(9)
    stream = Stream()
    for row in (12, 13):
        batch = stream.batch()
        for column in range(16, 24):
            middle_x = column * TILE + 7.5
            middle_y = row * TILE + 7.5
            entries = [batch.add(Splat(middle_x, middle_y, (1.0, 1.0, 1.0), 8, 255, (255, 255, 255))),
                       batch.add(Splat(middle_x, middle_y, (0.5, 1.0, 0.5), 8, 255, (255, 255, 255)))]
            missing = {(row_class, side) for row_class in range(4) for side in (-1, 1)}
            for number in range(32):
                subtile = number % 16
                while True:
                    x = column * TILE + (subtile % 4) * 4 + rng.uniform(0.5, 3.5)
                    y = row * TILE + (subtile // 4) * 4 + rng.uniform(0.5, 3.5)
                    splat = random_splat(rng, x, y, 0.3, 1.5, rng.randrange(16, 256))
                    splat.color = tuple(rng.randrange(192, 256) for _ in range(3))
                    sides = {(pixel // TILE % 4, side) for pixel, side in edge_pixels(decoded(splat), column, row)}
                    if sides & missing or (len(sides) >= 2 and len(missing) < 32 - number):
                        break
                missing -= sides
                entries.append(batch.add(splat))
            batch.part(column, row, entries)
        batch.close()
    return stream.beats


# each later part opens its batch, so that it waits for a credit of the engine
# that is still taking the first part's records
def case_parts():
    rng = random.Random(10)
    stream = Stream()
    tiles = [(2, 14), (3, 14)]
    plans = [[(tiles[0], 20, True)], [(tiles[0], 12, False), (tiles[1], 20, True)], [(tiles[1], 12, False)]]
    for plan in plans:
        batch = stream.batch()
        for (column, row), count, continued in plan:
            entries = []
            for _ in range(count):
                x = column * TILE + 7.5 + rng.uniform(-2, 2)
                y = row * TILE + 7.5 + rng.uniform(-2, 2)
                entries.append(batch.add(random_splat(rng, x, y, 9.0, 14.0, rng.randrange(8, 25))))
            batch.part(column, row, entries, continued)
        batch.close()
    return stream.beats


# a broad Gaussian whose alpha is nearly the same on every pixel of the tile;
# at opacity 255 it takes the 0.99 clamp everywhere
def covering_splat(rng, column, row, opacity):
    x = column * TILE + 7.5 + rng.uniform(-0.5, 0.5)
    y = row * TILE + 7.5 + rng.uniform(-0.5, 0.5)
    color = tuple(rng.randrange(256) for _ in range(3))
    return Splat(x, y, (1e-4, 0.0, 1e-4), 200, opacity, color)


# The case opens with eight continued tiles of row 10 while every engine is
# idle, so that tiles i and i + 4 share an engine. Their last parts come in
# pairs in the next batch: tile i is done after two records and its other 40
# entries are skipped, and tile i + 4 follows at once on the same engine. In
# rows 6 to 8 every tile ends with two opaque covering Gaussians, so that all
# its pixels reach the cutoff at its last record, and tile i + 4 again follows
# tile i on its engine. In row 9 the first four tiles are done early.
def case_last_done():
    rng = random.Random(11)
    stream = Stream()

    batch = stream.batch()
    for column in range(8):
        entries = [batch.add(covering_splat(rng, column, 10, rng.randrange(20, 61))) for _ in range(3)]
        batch.part(column, 10, entries, continued=True)
    batch.close()
    batch = stream.batch()
    for column in range(4):
        entries = [batch.add(covering_splat(rng, column, 10, 255)) for _ in range(2)]
        entries += [batch.add(covering_splat(rng, column, 10, rng.randrange(20, 61))) for _ in range(40)]
        batch.part(column, 10, entries)
        entries = [batch.add(covering_splat(rng, column + 4, 10, rng.randrange(20, 61))) for _ in range(8)]
        entries += [batch.add(covering_splat(rng, column + 4, 10, 255)) for _ in range(2)]
        batch.part(column + 4, 10, entries)
    batch.close()

    plans = [
        (6, [0, 1, 2, 3, 12, 9, 14, 8], 0),
        (7, [3, 2, 1, 0, 10, 13, 7, 11], 0),
        (8, [0, 1, 0, 2, 1, 0, 2, 0, 1, 2, 0, 0, 2, 1, 1, 0], 0),
        (9, [0, 0, 0, 0, 6, 9, 4, 12], 40),
    ]
    for row, moderate_counts, skipped in plans:
        batch = stream.batch()
        for column, moderate in enumerate(moderate_counts):
            entries = [batch.add(covering_splat(rng, column, row, rng.randrange(20, 61))) for _ in range(moderate)]
            entries += [batch.add(covering_splat(rng, column, row, 255)) for _ in range(2)]
            if column < 4:
                entries += [batch.add(covering_splat(rng, column, row, rng.randrange(20, 61))) for _ in range(skipped)]
            batch.part(column, row, entries)
        batch.close()
    return stream.beats


# tiles that leave different pixels uncovered, and every third one ends with
# a stack that takes a few pixels of subtile 5, which every tile shows, to the
# cutoff as the tile ends
def case_halves():
    rng = random.Random(12)
    stream = Stream()
    for row in (15, 16):
        batch = stream.batch()
        for column in range(16):
            entries = []
            subtiles = [5] + rng.sample([number for number in range(16) if number != 5], rng.randrange(4, 11))
            for subtile in subtiles:
                for _ in range(rng.randrange(1, 3)):
                    x = column * TILE + (subtile % 4) * 4 + 1.5 + rng.uniform(-1, 1)
                    y = row * TILE + (subtile // 4) * 4 + 1.5 + rng.uniform(-1, 1)
                    color = tuple(rng.randrange(64, 256) for _ in range(3))
                    a = rng.uniform(2.5, 4.0)
                    entries.append(batch.add(Splat(x, y, (a, 0.0, a), 3, rng.randrange(120, 256), color)))
            if column % 3 == 0:
                for _ in range(10):
                    entries.append(batch.add(Splat(column * TILE + 5, row * TILE + 5, (0.6, 0.0, 0.6), 6, 255,
                                                   (255, 255, 255))))
            batch.part(column, row, entries)
        batch.close()
    return stream.beats


def tile_entries(rng, batch, column, row, count, largest=6.0):
    entries = []
    for _ in range(count):
        x = column * TILE + rng.uniform(0, 16)
        y = row * TILE + rng.uniform(0, 16)
        entries.append(batch.add(random_splat(rng, x, y, 0.5, largest, rng.randrange(30, 256))))
    return entries


# five tiles open at once, which the engines' two slots each hold with room
# for new tiles beside them
def case_five_open():
    rng = random.Random(13)
    stream = Stream()
    row = 25
    batch = stream.batch()
    for column in range(5):
        batch.part(column, row, tile_entries(rng, batch, column, row, 6), continued=True)
    for column in (5, 6):
        batch.part(column, row, tile_entries(rng, batch, column, row, 6))
    batch.close()
    batch = stream.batch()
    for column in (7, 8):
        batch.part(column, row, tile_entries(rng, batch, column, row, 6))
    for column in range(5):
        batch.part(column, row, tile_entries(rng, batch, column, row, 6))
    batch.part(9, row, tile_entries(rng, batch, 9, row, 6))
    batch.close()
    batch = stream.batch()
    for column in (10, 11):
        batch.part(column, row, tile_entries(rng, batch, column, row, 6))
    batch.close()
    return stream.beats


# eight tiles open fill every slot, so the ninth new tile is dropped
def case_tile_limit():
    rng = random.Random(14)
    stream = Stream()
    row = 24
    batch = stream.batch()
    for column in range(8):
        batch.part(column, row, tile_entries(rng, batch, column, row, 6), continued=True)
    batch.close()
    batch = stream.batch()
    batch.part(8, row, tile_entries(rng, batch, 8, row, 6))
    for column in range(8):
        batch.part(column, row, tile_entries(rng, batch, column, row, 6))
    batch.close()
    batch = stream.batch()
    for column in range(9, 13):
        batch.part(column, row, tile_entries(rng, batch, column, row, 6))
    batch.close()
    return stream.beats


# Tiles A to D and F of row 26 are open when a batch fills its list memory with
# the last parts of A, B and C and a new tile E, so that the headers of D's
# last part and F's middle part are dropped. The close-out drains all five,
# and F's last part and a new list for D render as new tiles.
def case_close_out():
    rng = random.Random(15)
    stream = Stream()
    row = 26
    tile_a, tile_b, tile_c, tile_d, tile_e, tile_f = ((column, row) for column in range(6))
    batch = stream.batch()
    for tile in (tile_a, tile_b, tile_c, tile_d, tile_f):
        batch.part(*tile, tile_entries(rng, batch, *tile, 8), continued=True)
    batch.close()

    batch = stream.batch()
    for tile in (tile_a, tile_b, tile_c):
        batch.part(*tile, tile_entries(rng, batch, *tile, 128, 2.0))
    batch.part(*tile_e, tile_entries(rng, batch, *tile_e, 120, 2.0))
    assert batch.words == LIST_WORDS
    batch.part(*tile_d, tile_entries(rng, batch, *tile_d, 4))
    batch.part(*tile_f, tile_entries(rng, batch, *tile_f, 4), continued=True)
    batch.close(checked=False)

    batch = stream.batch()
    batch.part(*tile_f, tile_entries(rng, batch, *tile_f, 8))
    batch.part(*tile_d, tile_entries(rng, batch, *tile_d, 8))
    for column in (6, 7):
        batch.part(column, row, tile_entries(rng, batch, column, row, 8))
    batch.close()

    batch = stream.batch()
    for column in range(8, 12):
        batch.part(column, row, tile_entries(rng, batch, column, row, 8))
    batch.close()
    return stream.beats


# Tiles 0 to 3 of row 27 are rendered in batch 0 and open again in batch 1 as
# first parts of new lists. Each new list goes to the engine that still holds
# the earlier copy of its tile waiting for its drain, so it takes the other
# half. Batch 2 holds 400 records that no list uses ahead of the last parts, so
# that the earlier copies have drained when the last parts arrive, and a last
# part must find the half of its own copy.
def case_reopen():
    rng = random.Random(16)
    stream = Stream()
    row = 27
    batch = stream.batch()
    for column in range(4):
        batch.part(column, row, [batch.add(covering_splat(rng, column, row, rng.randrange(20, 61))) for _ in range(2)])
    batch.close()
    batch = stream.batch()
    for column in range(4):
        batch.part(column, row, [batch.add(covering_splat(rng, column, row, rng.randrange(60, 121)))], continued=True)
    batch.close()
    batch = stream.batch()
    for _ in range(400):
        batch.add(random_splat(rng, rng.uniform(0, 64), row * TILE + rng.uniform(0, 16), 0.5, 6.0, 128))
    for column in range(4):
        batch.part(column, row, tile_entries(rng, batch, column, row, 4))
    batch.close()
    return stream.beats


def lane_of(pixel):
    x = pixel % TILE
    y = pixel // TILE
    return (x + 2 * (y % 2)) % 4


# a Gaussian that blends the one pixel given and no other
def pixel_splat(rng, column, row, pixel, opacity):
    while True:
        x = column * TILE + pixel % TILE + rng.uniform(-0.1, 0.1)
        y = row * TILE + pixel // TILE + rng.uniform(-0.1, 0.1)
        color = tuple(rng.randrange(256) for _ in range(3))
        splat = Splat(x, y, (20.0, 0.0, 20.0), 2, opacity, color)
        if blended_pixels(decoded(splat), column, row) == {pixel}:
            return splat


# Every group starts with a broad Gaussian that keeps each lane busy for a
# whole pass over its pixels, so the window fills behind it. Three Gaussians
# of one pixel outside lane 0 follow and then one of a pixel in lane 0, so
# lane 0 leaves the broad one past three entries that hold nothing for it and
# must stop at the fourth. Groups of five put the broad one at both parities
# of the window's head.
def case_skips():
    rng = random.Random(17)
    stream = Stream()
    batch = stream.batch()
    row = 11
    for column in range(4):
        entries = []
        for _ in range(8):
            entries.append(batch.add(covering_splat(rng, column, row, rng.randrange(8, 16))))
            others = rng.sample([pixel for pixel in range(TILE * TILE) if lane_of(pixel) != 0], 3)
            for pixel in others:
                entries.append(batch.add(pixel_splat(rng, column, row, pixel, rng.randrange(120, 256))))
            pixel = rng.choice([pixel for pixel in range(TILE * TILE) if lane_of(pixel) == 0])
            entries.append(batch.add(pixel_splat(rng, column, row, pixel, 255)))
        batch.part(column, row, entries)
    batch.close()
    return stream.beats


# Tiles of two small Gaussians render faster than the pixel port drains them,
# so every engine's drain holds a second tile while it sends the first. The
# columns and rows step by odd amounts over the whole display, so a tile and
# the one queued behind it differ in most coordinate bits.
def case_queued():
    rng = random.Random(18)
    stream = Stream()
    batch = stream.batch()
    for number in range(40):
        column = (number * 37 + 5) % 128
        row = (number * 53 + 3) % 128
        batch.part(column, row, tile_entries(rng, batch, column, row, 2, 2.0))
    batch.close()
    return stream.beats


# A tile of one broad Gaussian takes an engine about 64 cycles, so the four
# engines render twice as fast as the pixel port drains, and from the ninth
# tile on rendered tiles wait.
def case_port_rate():
    rng = random.Random(19)
    stream = Stream()
    batch = stream.batch()
    for row in range(28, 32):
        for column in range(16):
            x = column * TILE + 7.5 + rng.uniform(-1, 1)
            y = row * TILE + 7.5 + rng.uniform(-1, 1)
            batch.part(column, row, [batch.add(random_splat(rng, x, y, 9.0, 14.0, rng.randrange(24, 49)))])
    batch.close()
    return stream.beats


# The workload's tiles with two covering Gaussians each. The lanes render such
# a tile in 128 cycles, so four engines need the pixel port's full rate of 32
# cycles a tile.
def case_port_pairs():
    rng = random.Random(20)
    stream = Stream()
    for rows in (range(4, 8), range(8, 12)):
        batch = stream.batch()
        for row in rows:
            for column in range(4, 12):
                entries = []
                for _ in range(2):
                    x = column * TILE + 7.5 + rng.uniform(-3, 3)
                    y = row * TILE + 7.5 + rng.uniform(-3, 3)
                    entries.append(batch.add(random_splat(rng, x, y, 9.0, 14.0, rng.randrange(24, 49))))
                batch.part(column, row, entries)
        batch.close()
    return stream.beats


# a body beat with no header, then an empty batch
def case_stray_body():
    stream = Stream()
    stream.batch().close()
    stream.beats.insert(0, (BODY, rast_model.body_bits([1, 2, 3, 4, 5, 6, 7, 8])))
    return stream.beats


def check_loop(result):
    for tile, job in zip(result.tiles, result.jobs):
        last = job.gaussians[-1]
        for pixel, px, py in tile.centers():
            blended = last.alpha_at(px, py) >= rast_model.ALPHA_FLOOR
            assert blended == (pixel % TILE < 4 and pixel // TILE < 4), "last Gaussian must cover subtile 0 only"


def check_cutoff(result):
    stack = result.tiles[0]
    pixel = 7 * TILE + 5
    assert stack.done[pixel] and stack.transmittance[pixel] == 262, "stack pixel must stop at T = 262"
    assert all(result.tiles[1].done), "tile (2, 1) must be fully done"


def check_stacks(result):
    for tile, job in zip(result.tiles, result.jobs):
        assert tile.blends == TILE * TILE * 3 and tile.cutoffs == 0, "stack tile must blend every pixel three times"
        for gaussian in job.gaussians:
            assert len(blended_pixels(gaussian, tile.column, tile.row)) <= 8, "stack Gaussian larger than its block"


def check_edges(result):
    for tile, job in zip(result.tiles, result.jobs):
        sides = {(pixel // TILE % 4, side) for gaussian in job.gaussians
                 for pixel, side in edge_pixels(gaussian, tile.column, tile.row)}
        assert len(sides) == 8, f"tile ({tile.column}, {tile.row}) has edge pixels on {len(sides)} of 8 row classes and sides"


def check_parts(result):
    for tile in result.tiles:
        assert tile.blends == TILE * TILE * 32 and tile.cutoffs == 0, "parts tile not fully covered"


def check_last_done(result):
    for tile, job in zip(result.tiles, result.jobs):
        if tile.row in (9, 10) and tile.column < 4:
            finishing = 5 if tile.row == 10 else 2
        else:
            finishing = len(job.gaussians)
        before = rast_model.Tile(tile.column, tile.row)
        for gaussian in job.gaussians[:finishing - 1]:
            before.blend(gaussian)
        assert not any(before.done), f"tile ({tile.column}, {tile.row}) is done before record {finishing}"
        before.blend(job.gaussians[finishing - 1])
        assert all(before.done), f"tile ({tile.column}, {tile.row}) is not done at record {finishing}"


def check_reopen(result):
    for earlier, tile, job in zip(result.tiles[:4], result.tiles[4:], result.jobs[4:]):
        assert (earlier.column, earlier.row) == (tile.column, tile.row), "reopened tiles out of order"
        last_part = rast_model.Tile(tile.column, tile.row)
        for gaussian in job.gaussians[1:]:
            last_part.blend(gaussian)
        assert tile.pixels() != earlier.pixels(), "a reopened tile matches its earlier copy"
        assert tile.pixels() != last_part.pixels(), "a reopened tile's first part changes no pixel"


def check_skips(result):
    for tile, job in zip(result.tiles, result.jobs):
        assert tile.cutoffs == 0, "skips tile reaches the cutoff"
        for number, gaussian in enumerate(job.gaussians):
            if number % 5 == 0:
                continue
            pixels = blended_pixels(gaussian, tile.column, tile.row)
            lanes = {lane_of(pixel) for pixel in pixels}
            wanted = {0} if number % 5 == 4 else {1, 2, 3}
            assert len(pixels) == 1 and lanes <= wanted, "skips Gaussian on the wrong lane"


def visible(tile):
    return {pixel for pixel, value in enumerate(tile.pixels()) if any(value)}


def check_halves(result):
    shown = [visible(tile) for tile in result.tiles]
    for i, first in enumerate(shown):
        assert 0 < len(first) < TILE * TILE, "a halves tile must leave some pixels uncovered"
        for j, second in enumerate(shown):
            assert i == j or first - second, f"halves tiles {i} and {j}: no pixel of {i} is uncovered in {j}"
    finished = 0
    for i, tile in enumerate(result.tiles):
        done = {pixel for pixel in range(TILE * TILE) if tile.done[pixel]}
        if done:
            finished += 1
            assert all(done & second for j, second in enumerate(shown) if j != i), "a done pixel that another tile leaves out"
    assert finished >= 8, "too few halves tiles reach the cutoff"


def check_port_rate(result):
    for tile in result.tiles:
        assert tile.blends == TILE * TILE and tile.cutoffs == 0, "port rate tile not fully covered"


def check_port_pairs(result):
    assert len(result.tiles) == 64, "port pairs case must hold 64 tiles"
    for tile in result.tiles:
        assert tile.blends == TILE * TILE * 2 and tile.cutoffs == 0, "port pairs tile not fully covered"


def check_workload(result):
    for tile in result.tiles:
        assert tile.blends == TILE * TILE * 8 and tile.cutoffs == 0, "workload tile not fully covered"


CASE_BUILDERS = [
    ("random", case_random, None, 0),
    ("split", case_split, None, 0),
    ("offscreen", case_offscreen, None, 0),
    ("loop", case_loop, check_loop, 0),
    ("cutoff", case_cutoff, check_cutoff, 0),
    ("errors", case_errors, None, rast_model.RECORD_OVERFLOW | rast_model.LIST_OVERFLOW | rast_model.BAD_ENTRY),
    ("workload", case_workload, check_workload, 0),
    ("stacks", case_stacks, check_stacks, 0),
    ("edges", case_edges, check_edges, 0),
    ("parts", case_parts, check_parts, 0),
    ("last_done", case_last_done, check_last_done, 0),
    ("halves", case_halves, check_halves, 0),
    ("five_open", case_five_open, None, 0),
    ("tile_limit", case_tile_limit, None, rast_model.TILE_LIMIT),
    ("close_out", case_close_out, None, rast_model.LIST_OVERFLOW),
    ("reopen", case_reopen, check_reopen, 0),
    ("skips", case_skips, check_skips, 0),
    ("queued", case_queued, None, 0),
    ("port_rate", case_port_rate, check_port_rate, 0),
    ("port_pairs", case_port_pairs, check_port_pairs, 0),
    ("stray_body", case_stray_body, None, rast_model.LIST_OVERFLOW),
]


def main():
    wanted = set(sys.argv[1:])
    unknown = wanted - {name for name, _, _, _ in CASE_BUILDERS}
    assert not unknown, f"unknown cases: {sorted(unknown)}"
    os.makedirs(CASES, exist_ok=True)
    print(f"{'case':<10} {'beats':>6} {'batches':>7} {'tiles':>5} {'pixel beats':>11} {'blends':>7} {'cutoffs':>7}  errors")
    for name, build, check, errors in CASE_BUILDERS:
        if wanted and name not in wanted:
            continue
        beats = build()
        result = rast_model.Result(beats)
        assert result.errors == errors, f"{name}: error bits {result.errors:#x}"
        if check:
            check(result)
        rast_model.write_beats(os.path.join(CASES, name + ".beats.hex"), beats)
        rast_model.write_pixels(os.path.join(CASES, name + ".pixels.hex"), result.pixel_beats)
        blends = sum(tile.blends for tile in result.tiles)
        cutoffs = sum(tile.cutoffs for tile in result.tiles)
        print(f"{name:<10} {len(beats):>6} {result.batches:>7} {len(result.tiles):>5} {len(result.pixel_beats):>11} "
              f"{blends:>7} {cutoffs:>7}  {' '.join(result.error_names())}")


if __name__ == "__main__":
    main()
