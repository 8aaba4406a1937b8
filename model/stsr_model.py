#!/usr/bin/env python3
"""Bit-exact reference model of the STSR up-converter."""

import argparse
import math
import sys
from collections import namedtuple

PATCH_ROWS = 16
PATCH_WORDS = 16
WORD_PIXELS = 12
PATCH_WIDTH = PATCH_WORDS * WORD_PIXELS
FRAMES = 3
BANK_WORDS = 128
FIRST = 3
VALID_ROWS = 10
TAPS = (-2, -1, 0, 1, 2)
PIXEL_MAX = 1023
FRAME0_WEIGHT = 255
BEAT_PIXELS = 4
TILE_COUNTS = (12, 14, 16)

REG_ID = 0x00
REG_STATUS = 0x01
REG_FRAME_SIZE = 0x02
REG_SMOOTH = 0x03
REG_LAMBDA = 0x04
REG_CONF_WEIGHT = 0x10
ID_VALUE = 0x53545352
FRAME_SIZE_RESET = 0x0438_00F0


def frame_size_value(width_groups, height):
    return ((height & 0x7FF) << 16) | (width_groups & 0x1FF)


def frame_size_fields(value):
    width_groups = value & 0x1FF
    height = (value >> 16) & 0x7FF
    return max(1, width_groups), max(1, height)


# weight table

def make_weight_table():
    return [min(4095, math.floor(4096 * math.exp(-index / 16) + 0.5)) for index in range(256)]


WEIGHTS = make_weight_table()


class Geometry:
    """Sizes that follow from the tile count."""

    def __init__(self, tiles):
        if tiles not in TILE_COUNTS:
            raise ValueError(f"TILES must be one of {TILE_COUNTS}, not {tiles}")
        self.tiles = tiles
        self.columns = tiles // 2
        self.run_width = self.columns + 4
        self.patch_groups = (PATCH_WIDTH - 2 * FIRST) // self.columns
        self.valid_width = self.patch_groups * self.columns

    def group_start(self, group):
        return FIRST + self.columns * group


# registers

Settings = namedtuple("Settings", "smooth lam conf_weight")


class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.frame_size = FRAME_SIZE_RESET
        self.smooth = 64
        self.lam = 1024
        self.conf_weight = [17 * index for index in range(16)]

    def write(self, address, data):
        address &= 0xFF
        data &= 0xFFFF_FFFF
        if address == REG_FRAME_SIZE:
            self.frame_size = data & 0x07FF_01FF
        elif address == REG_SMOOTH:
            self.smooth = data & 0x3FF
        elif address == REG_LAMBDA:
            self.lam = data & 0xFFFF
        elif REG_CONF_WEIGHT <= address < REG_CONF_WEIGHT + 16:
            self.conf_weight[address - REG_CONF_WEIGHT] = data & 0xFF

    def read(self, address):
        """Read value of every address but STATUS, which the model does not track."""
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return None
        if address == REG_FRAME_SIZE:
            return self.frame_size
        if address == REG_SMOOTH:
            return self.smooth
        if address == REG_LAMBDA:
            return self.lam
        if REG_CONF_WEIGHT <= address < REG_CONF_WEIGHT + 16:
            return self.conf_weight[address - REG_CONF_WEIGHT]
        return 0

    def snapshot(self):
        return Settings(self.smooth, self.lam, tuple(self.conf_weight))


# steering arithmetic

def rsqrt(value):
    root = math.isqrt(value)
    if value - root * root > root:
        return root + 1
    return root


def reciprocal(g):
    if g == 0:
        return 65535, 15
    assert g < 1 << 16
    shift = 0
    while (g << shift) < 1 << 15:
        shift += 1
    scaled = g << shift
    return min(65535, ((1 << 32) + scaled) // (2 * scaled)), shift


def steer_detail(a, b, c, smooth, lam):
    """Every intermediate value of the steering steps, for tracing the RTL."""
    ap = a + lam
    cp = c + lam
    t = ap + cp
    d = ap - cp
    e = 2 * b

    n = 0
    while (t >> n) >= 1 << 15:
        n += 1
    tn = t >> n
    dn = d >> n
    en = e >> n

    r = rsqrt(dn * dn + en * en)
    assert r < 1 << 16
    l1 = tn + r
    l2 = tn - r if r <= tn else 0

    g = rsqrt(l1 * l2)
    assert g < 1 << 16
    ig, z = reciprocal(g)

    shift = 31 - z
    u11 = max(0, tn + dn)
    u22 = max(0, tn - dn)
    c11 = min(PIXEL_MAX, (smooth * u11 * ig + (1 << (30 - z))) >> shift)
    c22 = min(PIXEL_MAX, (smooth * u22 * ig + (1 << (30 - z))) >> shift)

    v = smooth * en * ig
    c12 = abs(v) >> shift
    if v < 0:
        c12 = -c12
    c12 = max(-PIXEL_MAX, min(PIXEL_MAX, c12))

    # limit keeps the rounded form positive semidefinite
    m = math.isqrt(c11 * c22)
    limited = abs(c12) > m
    if limited:
        c12 = m if c12 > 0 else -m

    return dict(n=n, tn=tn, dn=dn, en=en, r=r, l1=l1, l2=l2, g=g, ig=ig, z=z,
                u11=u11, u22=u22, v=v, m=m, limited=limited,
                c11=c11, c12=c12, c22=c22)


def steer(a, b, c, smooth, lam):
    detail = steer_detail(a, b, c, smooth, lam)
    return detail["c11"], detail["c12"], detail["c22"]


# tap arithmetic

def tap_offset(tap, phase):
    return 4 * tap + 1 - 2 * phase


def tap_form(c11, c12, c22, ox, oy):
    q = c11 * ox * ox + 2 * c12 * ox * oy + c22 * oy * oy
    assert -(1 << 19) <= q < 1 << 19
    return q


def tap_index(q):
    return min(255, max(0, q) >> 6)


def spatial_weights(coefficients, h, phase):
    c11, c12, c22 = coefficients
    rows = []
    for dy in TAPS:
        oy = tap_offset(dy, phase)
        rows.append([WEIGHTS[tap_index(tap_form(c11, c12, c22, tap_offset(dx, h), oy))]
                     for dx in TAPS])
    return rows


def divide(numerator, denominator):
    if denominator == 0:
        twice = 2047
    else:
        twice = min(2047, (2 * numerator) // denominator)
    return min(PIXEL_MAX, (twice + 1) >> 1)


# temporal weight

def run_words(start, width):
    return range(start // WORD_PIXELS, (start + width - 1) // WORD_PIXELS + 1)


def temporal_weight(frame, row_confidence, start, width, conf_weight):
    if frame == 0:
        return FRAME0_WEIGHT
    lowest = min(row_confidence[word] for word in run_words(start, width))
    return conf_weight[lowest >> 4]


# patch and SRAM words

def word_location(bank, address):
    """Patch row and word column of bank word address[6:0]."""
    return address >> 3, 2 * (address & 7) + bank


class Patch:
    """Pixels [frame][row][column] and confidences [frame][row][word] of one patch."""

    def __init__(self, pixels, confidence):
        self.pixels = pixels
        self.confidence = confidence

    def word(self, frame, row, column):
        data = self.confidence[frame][row][column] << 120
        line = self.pixels[frame][row]
        base = column * WORD_PIXELS
        for index in range(WORD_PIXELS):
            data |= line[base + index] << (10 * index)
        return data

    def bank_words(self, frame, bank):
        return [self.word(frame, *word_location(bank, address)) for address in range(BANK_WORDS)]

    @classmethod
    def from_words(cls, banks):
        """Inverse of bank_words, from banks[frame][bank][address]."""
        pixels = [[[0] * PATCH_WIDTH for _ in range(PATCH_ROWS)] for _ in range(FRAMES)]
        confidence = [[[0] * PATCH_WORDS for _ in range(PATCH_ROWS)] for _ in range(FRAMES)]
        for frame in range(FRAMES):
            for bank in range(2):
                for address in range(BANK_WORDS):
                    data = banks[frame][bank][address]
                    row, column = word_location(bank, address)
                    confidence[frame][row][column] = data >> 120
                    for index in range(WORD_PIXELS):
                        pixels[frame][row][column * WORD_PIXELS + index] = (data >> (10 * index)) & 0x3FF
        return cls(pixels, confidence)


# frame tiling

Place = namedtuple("Place", "column row groups rows")


def frame_tiling(geometry, frame_size):
    width_groups, height = frame_size_fields(frame_size)
    columns = -(-width_groups // geometry.patch_groups)
    rows = -(-height // VALID_ROWS)
    places = []
    for row in range(rows):
        for column in range(columns):
            groups = min(geometry.patch_groups, width_groups - geometry.patch_groups * column)
            places.append(Place(column, row, groups, min(VALID_ROWS, height - VALID_ROWS * row)))
    return places


def frame_dimensions(geometry, frame_size):
    width_groups, height = frame_size_fields(frame_size)
    return width_groups * geometry.columns, height


def cut_patch(geometry, images, confidence, place):
    """Patch of frame images [frame][row][column], replicating the nearest edge pixel."""
    height = len(images[0])
    width = len(images[0][0])
    left = geometry.valid_width * place.column - FIRST
    top = VALID_ROWS * place.row - FIRST
    columns = [min(width - 1, max(0, left + index)) for index in range(PATCH_WIDTH)]
    pixels = []
    for image in images:
        rows = []
        for index in range(PATCH_ROWS):
            line = image[min(height - 1, max(0, top + index))]
            rows.append([line[column] for column in columns])
        pixels.append(rows)
    return Patch(pixels, confidence)


# patch stream and frame size latch

RegisterWrite = namedtuple("RegisterWrite", "patch after_first address data")
Job = namedtuple("Job", "index frame place frame_size settings frame_end")


def plan_stream(geometry, writes, patch_count):
    """Patches in write order, each with its frame, place and register snapshot.

    A write with after_first set lands after the first word of its patch was
    accepted, so FRAME_SIZE written then at a frame's first patch only counts
    from the next frame.
    """
    registers = Registers()
    jobs = []
    tiling = []
    position = 0
    frame = -1
    frame_size = None
    for index in range(patch_count):
        for write in writes:
            if write.patch == index and not write.after_first:
                registers.write(write.address, write.data)

        if position == 0:
            frame += 1
            frame_size = registers.frame_size
            tiling = frame_tiling(geometry, frame_size)
        place = tiling[position]

        for write in writes:
            if write.patch == index and write.after_first:
                registers.write(write.address, write.data)

        frame_end = position == len(tiling) - 1
        jobs.append(Job(index, frame, place, frame_size, registers.snapshot(), frame_end))
        position = 0 if frame_end else position + 1
    return jobs


# patch arithmetic

def gradients(image):
    gx = [[0] * PATCH_WIDTH for _ in range(PATCH_ROWS)]
    gy = [[0] * PATCH_WIDTH for _ in range(PATCH_ROWS)]
    for y in range(1, PATCH_ROWS - 1):
        above = image[y - 1]
        line = image[y]
        below = image[y + 1]
        for x in range(1, PATCH_WIDTH - 1):
            gx[y][x] = (above[x + 1] + 2 * line[x + 1] + below[x + 1]
                        - above[x - 1] - 2 * line[x - 1] - below[x - 1])
            gy[y][x] = (below[x - 1] + 2 * below[x] + below[x + 1]
                        - above[x - 1] - 2 * above[x] - above[x + 1])
    return gx, gy


def tensors(image, columns, rows):
    """Structure tensors (a, b, c) at every (x, y) of the given columns and rows."""
    gx, gy = gradients(image)
    result = {}
    for y in rows:
        for x in columns:
            a = 0
            b = 0
            c = 0
            for j in range(y - 2, y + 3):
                gx_line = gx[j]
                gy_line = gy[j]
                for i in range(x - 2, x + 3):
                    a += gx_line[i] * gx_line[i]
                    b += gx_line[i] * gy_line[i]
                    c += gy_line[i] * gy_line[i]
            assert a < 1 << 29 and c < 1 << 29 and abs(b) < 1 << 29
            result[(x, y)] = (a, b, c)
    return result


class PatchResult:
    def __init__(self):
        self.rows = []
        self.tensors = {}
        self.records = {}
        self.limited = 0
        self.reciprocal_saturated = 0
        self.root_above_trace = 0


def run_patch(geometry, patch, groups, rows, settings):
    """Output rows of one patch, each a list of pixels in lane order."""
    result = PatchResult()
    last_row = FIRST + rows
    columns = range(FIRST, FIRST + groups * geometry.columns)
    result.tensors = tensors(patch.pixels[0], columns, range(FIRST, last_row))

    for key, (a, b, c) in result.tensors.items():
        detail = steer_detail(a, b, c, settings.smooth, settings.lam)
        result.records[key] = (detail["c11"], detail["c12"], detail["c22"])
        result.limited += detail["limited"]
        result.reciprocal_saturated += detail["g"] <= 1
        result.root_above_trace += detail["r"] > detail["tn"]

    spatial_cache = {}
    temporal_cache = {}

    def row_weight(frame, row, group):
        key = (frame, row, group)
        if key not in temporal_cache:
            start = geometry.group_start(group) - 2
            temporal_cache[key] = temporal_weight(frame, patch.confidence[frame][row],
                                                  start, geometry.run_width, settings.conf_weight)
        return temporal_cache[key]

    for y in range(FIRST, last_row):
        for phase in (0, 1):
            output = []
            for group in range(groups):
                x0 = geometry.group_start(group)
                weights = [[row_weight(frame, y + dy, group) for dy in TAPS] for frame in range(FRAMES)]
                for pair in range(geometry.columns):
                    xc = x0 + pair
                    coefficients = result.records[(xc, y)]
                    for h in (0, 1):
                        key = (coefficients, h, phase)
                        if key not in spatial_cache:
                            spatial = spatial_weights(coefficients, h, phase)
                            spatial_cache[key] = (spatial, [sum(line) for line in spatial])
                        spatial, sums = spatial_cache[key]
                        numerator = 0
                        denominator = 0
                        for frame in range(FRAMES):
                            image = patch.pixels[frame]
                            for j in range(5):
                                weight = weights[frame][j]
                                line = image[y - 2 + j]
                                taps = spatial[j]
                                numerator += weight * (taps[0] * line[xc - 2] + taps[1] * line[xc - 1]
                                                       + taps[2] * line[xc] + taps[3] * line[xc + 1]
                                                       + taps[4] * line[xc + 2])
                                denominator += weight * sums[j]
                        assert numerator < 1 << 37 and denominator < 1 << 27
                        output.append(divide(numerator, denominator))
            result.rows.append(output)
    return result


# output beats

Beat = namedtuple("Beat", "data line frame")


def pack_beats(rows, frame_end):
    """Beats of one patch. A row that does not fill its last beat (14 tiles, odd group
    count) has that beat padded with zero pixels."""
    beats = []
    for row_index, row in enumerate(rows):
        pixels = list(row) + [0] * (-len(row) % BEAT_PIXELS)
        for start in range(0, len(pixels), BEAT_PIXELS):
            data = 0
            for index in range(BEAT_PIXELS):
                data |= pixels[start + index] << (10 * index)
            line = start + BEAT_PIXELS == len(pixels)
            frame = frame_end and line and row_index == len(rows) - 1
            beats.append(Beat(data, line, frame))
    return beats


def beat_flags(beat):
    return 2 * beat.frame + beat.line


# self-test

class SelfTest:
    def __init__(self):
        self.failures = 0

    def check(self, name, condition, detail=""):
        if condition:
            print(f"ok    {name}")
            return
        self.failures += 1
        print(f"FAIL  {name}")
        if detail:
            print(f"      {detail}")


def constant_images(width, height, value):
    return [[[value] * width for _ in range(height)] for _ in range(FRAMES)]


def diagonal_images(width, height, slope=3, offset=4):
    image = [[900 if x - slope * y > offset else 120 for x in range(width)] for y in range(height)]
    return [image, [line[:] for line in image], [line[:] for line in image]]


def full_confidence(value=255):
    return [[[value] * PATCH_WORDS for _ in range(PATCH_ROWS)] for _ in range(FRAMES)]


def run_frame(geometry, frame_size, images, confidence, settings):
    tiling = frame_tiling(geometry, frame_size)
    results = []
    for position, place in enumerate(tiling):
        patch = cut_patch(geometry, images, confidence, place)
        result = run_patch(geometry, patch, place.groups, place.rows, settings)
        results.append((place, result, pack_beats(result.rows, position == len(tiling) - 1)))
    return results


def selftest_arithmetic(test):
    default = Registers().snapshot()

    test.check("steering, vertical edge example", steer(4000, 0, 0, 64, 1000) == (143, 0, 29),
               str(steer(4000, 0, 0, 64, 1000)))
    test.check("steering, horizontal edge mirrors it", steer(0, 0, 4000, 64, 1000) == (29, 0, 143),
               str(steer(0, 0, 4000, 64, 1000)))
    flat = [steer(0, 0, 0, smooth, lam) for smooth in (1, 64, 1023) for lam in (1, 1024, 65535)]
    test.check("steering, flat gives (K, 0, K)",
               flat == [(smooth, 0, smooth) for smooth in (1, 64, 1023) for _ in range(3)], str(flat))
    diagonal = steer(3000, 3000, 3000, 64, 1024)
    test.check("steering, 45-degree edge", diagonal[0] == diagonal[2] and diagonal[1] > 0, str(diagonal))
    test.check("steering, 135-degree edge", steer(3000, -3000, 3000, 64, 1024)
               == (diagonal[0], -diagonal[1], diagonal[2]))

    # zero tensor without regularization takes the saturated reciprocal
    detail = steer_detail(0, 0, 0, 64, 0)
    test.check("steering, g = 0 saturates", (detail["g"], detail["ig"], detail["z"], steer(0, 0, 0, 64, 0))
               == (0, 65535, 15, (0, 0, 0)))
    test.check("steering, one-dimensional tensor", steer(4000, 0, 0, 64, 0) == (1023, 0, 0),
               str(steer(4000, 0, 0, 64, 0)))
    # after the shift, r exceeds tn and tn + dn is negative
    detail = steer_detail(0, 0, 32769, 64, 0)
    test.check("steering, r above tn", (detail["dn"], detail["r"], detail["l2"], detail["g"], detail["u11"])
               == (-16385, 16385, 0, 0, 0) and steer(0, 0, 32769, 64, 0) == (0, 0, 1023), str(detail))
    # C12 rounds to 4 and is limited to isqrt(2 * 7)
    detail = steer_detail(3500, 6000, 10500, 1, 100)
    test.check("steering, limit step", detail["limited"]
               and (detail["c11"], detail["c12"], detail["c22"]) == (2, 3, 7), str(detail))
    detail = steer_detail(3500, -6000, 10500, 1, 100)
    test.check("steering, limit step keeps the sign", (detail["c11"], detail["c12"], detail["c22"]) == (2, -3, 7))
    big = 25 * 4092 * 4092
    detail = steer_detail(big, big, big, 1023, 65535)
    test.check("steering, largest tensor normalizes", detail["n"] == 15 and detail["tn"] < 1 << 15, str(detail))

    test.check("rsqrt rounds to nearest",
               [rsqrt(value) for value in (0, 1, 2, 3, 6, 7, 12, 13, 2 ** 30)] == [0, 1, 1, 2, 2, 3, 3, 4, 32768])
    test.check("reciprocal", [reciprocal(g) for g in (0, 1, 2, 3, 40000, 65535)]
               == [(65535, 15), (65535, 15), (65535, 14), (43691, 14), (53687, 0), (32769, 0)],
               str([reciprocal(g) for g in (0, 1, 2, 3, 40000, 65535)]))

    q = tap_form(2, 3, 4, 5, -3)
    test.check("form (2, 3, 4) at (5, -3) reads W[0]", (q, tap_index(q)) == (-4, 0), str(q))
    indices = [tap_index(q) for q in (63, 64, 16383, 16384, 331452)]
    test.check("form index saturates", indices == [0, 1, 255, 255, 255], str(indices))
    test.check("tap offsets", [tap_offset(tap, 0) for tap in TAPS] == [-7, -3, 1, 5, 9]
               and [tap_offset(tap, 1) for tap in TAPS] == [-9, -5, -1, 3, 7])

    test.check("weight table", WEIGHTS[0] == 4095 and WEIGHTS[16] == 1507 and WEIGHTS[144] == 1
               and all(value == 0 for value in WEIGHTS[145:])
               and all(WEIGHTS[index] >= WEIGHTS[index + 1] for index in range(255)),
               str(WEIGHTS[:20]))

    test.check("divider rounds half up", [divide(num, den) for num, den in
                                          ((3, 2), (5, 4), (7, 4), (1, 3), (2, 3), (5, 2), (0, 9))]
               == [2, 1, 2, 0, 1, 3, 0])
    test.check("divider clamps", [divide(num, den) for num, den in
                                  ((2047, 2), (1023, 1), (2046, 2), (100000, 3), (5, 0), (0, 0))]
               == [1023, 1023, 1023, 1023, 1023, 1023])
    test.check("divider, 1022.5 rounds to 1023", divide(2045, 2) == 1023)

    words = [list(run_words(1 + 6 * group, 10)) for group in range(4)]
    test.check("window run words", words == [[0], [0, 1], [1], [1, 2]], str(words))
    row = [0, 200, 255, 0] + [255] * 12
    weights = [temporal_weight(frame, row, 13, 10, default.conf_weight) for frame in range(3)]
    test.check("confidence 0 in the untouched words", weights == [255, 204, 204], str(weights))
    weights = [temporal_weight(1, row, start, 10, default.conf_weight) for start in (1, 7, 13, 19, 25, 31)]
    test.check("confidence of the touched words", weights == [0, 0, 204, 204, 255, 0]
               and temporal_weight(0, row, 7, 10, default.conf_weight) == 255, str(weights))

    ramp = [[x * 3 for x in range(PATCH_WIDTH)] for _ in range(PATCH_ROWS)]
    test.check("Sobel tensor of a ramp", tensors(ramp, [10], [5])[(10, 5)] == (25 * 24 * 24, 0, 0))

    registers = Registers()
    registers.write(REG_SMOOTH, 0xFFFF_FC05)
    registers.write(REG_FRAME_SIZE, 0xFFFF_FFFF)
    registers.write(REG_ID, 0)
    registers.write(0x20, 5)
    test.check("register fields", (registers.read(REG_SMOOTH), registers.read(REG_FRAME_SIZE),
                                   registers.read(REG_ID), registers.read(0x20), registers.read(0x1F))
               == (5, 0x07FF_01FF, ID_VALUE, 0, 255))


def selftest_format(test):
    geometry = Geometry(12)
    image = [[(7 * x + 31 * y) % 1024 for x in range(40)] for y in range(6)]
    images = [image, image, image]
    confidence = [[[(7 * frame + 3 * row + word) & 0xFF for word in range(PATCH_WORDS)]
                   for row in range(PATCH_ROWS)] for frame in range(FRAMES)]
    patch = cut_patch(geometry, images, confidence, Place(0, 0, 1, 1))
    banks = [[patch.bank_words(frame, bank) for bank in range(2)] for frame in range(FRAMES)]
    copy = Patch.from_words(banks)
    test.check("word format round trip", copy.pixels == patch.pixels and copy.confidence == patch.confidence)
    test.check("word 127 is patch row 15, words 14 and 15", word_location(0, 127) == (15, 14)
               and word_location(1, 127) == (15, 15) and word_location(1, 8) == (1, 1))
    word = patch.word(0, 3, 2)
    test.check("word bit layout", word >> 120 == confidence[0][3][2]
               and word & 0x3FF == patch.pixels[0][3][24] and (word >> 110) & 0x3FF == patch.pixels[0][3][35])
    test.check("edge replication", patch.pixels[0][0][0] == image[0][0] and patch.pixels[0][3][3] == image[0][0]
               and patch.pixels[0][4][5] == image[1][2] and patch.pixels[0][15][191] == image[5][39])


def selftest_tiling(test):
    geometry = Geometry(16)
    tiling = frame_tiling(geometry, FRAME_SIZE_RESET)
    widths = sorted(set(place.groups for place in tiling))
    test.check("1920x1080 tiling", len(tiling) == 1188 and tiling[-1] == Place(10, 107, 10, 10)
               and widths == [10, 23] and sum(1 for place in tiling if place.groups == 10) == 108)
    test.check("zero size acts as 1x1", frame_tiling(geometry, 0) == [Place(0, 0, 1, 1)])

    size_a = frame_size_value(3, 12)
    size_b = frame_size_value(4, 3)
    size_c = frame_size_value(33, 1)
    writes = [RegisterWrite(0, False, REG_FRAME_SIZE, size_a),
              RegisterWrite(1, False, REG_FRAME_SIZE, size_b),
              RegisterWrite(3, True, REG_FRAME_SIZE, size_c),
              RegisterWrite(4, False, REG_SMOOTH, 9),
              RegisterWrite(5, True, REG_SMOOTH, 10)]
    jobs = plan_stream(geometry, writes, 7)
    summary = [(job.frame, job.place.groups, job.place.rows, job.frame_end, job.settings.smooth) for job in jobs]
    test.check("frame size latch", summary == [(0, 3, 10, False, 64), (0, 3, 2, True, 64),
                                               (1, 4, 3, True, 64), (2, 4, 3, True, 64),
                                               (3, 23, 1, False, 9), (3, 10, 1, True, 10),
                                               (4, 23, 1, False, 10)], str(summary))


def selftest_pipeline(test, tiles):
    geometry = Geometry(tiles)
    expected = {12: (186, 31), 14: (182, 26), 16: (184, 23)}[tiles]
    test.check(f"{tiles} tiles, valid width", (geometry.valid_width, geometry.patch_groups) == expected,
               str((geometry.valid_width, geometry.patch_groups)))
    settings = Registers().snapshot()

    # two patch columns and two patch rows, the second of each short
    frame_size = frame_size_value(geometry.patch_groups + 2, 12)
    width, height = frame_dimensions(geometry, frame_size)
    results = run_frame(geometry, frame_size, diagonal_images(width, height, slope=2, offset=150),
                        full_confidence(), settings)
    shapes = [(place.groups, place.rows, len(result.rows)) for place, result, _ in results]
    test.check(f"{tiles} tiles, patches of the frame",
               shapes == [(geometry.patch_groups, 10, 20), (2, 10, 20), (geometry.patch_groups, 2, 4), (2, 2, 4)],
               str(shapes))

    whole = True
    markers = True
    for index, (place, result, beats) in enumerate(results):
        row_beats = place.groups * tiles // BEAT_PIXELS
        whole &= all(len(row) == place.groups * tiles for row in result.rows)
        whole &= (place.groups * tiles) % BEAT_PIXELS == 0 and len(beats) == row_beats * len(result.rows)
        markers &= [beat.line for beat in beats] == ([False] * (row_beats - 1) + [True]) * len(result.rows)
        markers &= [beat.frame for beat in beats] == [False] * (len(beats) - 1) + [index == len(results) - 1]
    test.check(f"{tiles} tiles, rows end on whole beats", whole)
    test.check(f"{tiles} tiles, line and frame markers", markers)

    first = results[0][1].rows
    differing = [sum(even != odd for even, odd in zip(first[2 * y], first[2 * y + 1])) for y in range(10)]
    test.check(f"{tiles} tiles, rows 2y and 2y+1 differ on a diagonal edge", min(differing) > 0, str(differing))
    levels = [run_frame(geometry, frame_size_value(2, 3), constant_images(2 * geometry.columns, 3, level),
                        full_confidence(), settings)[0][1].rows for level in (0, 1023)]
    test.check(f"{tiles} tiles, flat patches", all(pixel == 0 for row in levels[0] for pixel in row)
               and all(pixel == PIXEL_MAX for row in levels[1] for pixel in row))

    # frames 1 and 2 are ignored where every confidence is below 16
    images = diagonal_images(3 * geometry.columns, 4)
    moved = [images[0], [[1023 - pixel for pixel in line] for line in images[0]],
             [[0] * len(line) for line in images[0]]]
    size = frame_size_value(3, 4)
    results = [run_frame(geometry, size, frames, full_confidence(15), settings)[0][1].rows
               for frames in (images, moved)]
    test.check(f"{tiles} tiles, frame 0 only at confidence below 16", results[0] == results[1])


def selftest_padding(test):
    geometry = Geometry(14)
    images = diagonal_images(5 * geometry.columns, 1)
    results = run_frame(geometry, frame_size_value(5, 1), images, full_confidence(), Registers().snapshot())
    beats = results[0][2]
    test.check("14 tiles, odd group count pads the last beat", len(beats) == 36
               and beats[17].line and beats[17].data >> 20 == 0 and not beats[16].line)


def selftest():
    test = SelfTest()
    selftest_arithmetic(test)
    selftest_format(test)
    selftest_tiling(test)
    for tiles in TILE_COUNTS:
        selftest_pipeline(test, tiles)
    selftest_padding(test)
    print(f"{test.failures} failures")
    return 1 if test.failures else 0


def main():
    parser = argparse.ArgumentParser(description="STSR reference model")
    parser.add_argument("--selftest", action="store_true", help="run the unit checks of the model")
    parser.add_argument("--weights", action="store_true", help="print the weight table, one hex entry a line")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    if arguments.weights:
        print("\n".join(f"{weight:03x}" for weight in WEIGHTS))
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
