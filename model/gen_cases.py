#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases from the reference model."""

import argparse
import json
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stsr_model as model  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WRITE_LINES = model.FRAMES * 2 * model.BANK_WORDS


# scenes

class Scene:
    """Smooth ramps, waves, edges at several angles, a disk and a textured band."""

    def __init__(self, rng, width, height):
        self.level = rng.uniform(350, 650)
        self.slope_x = rng.uniform(-1.5, 1.5)
        self.slope_y = rng.uniform(-8.0, 8.0)
        self.waves = [(rng.uniform(15, 50), rng.uniform(0.01, 0.06), rng.uniform(0.02, 0.2),
                       rng.uniform(0, 2 * math.pi)) for _ in range(2)]

        self.edges = []
        for angle in rng.sample([0, 30, 45, 60, 90, 120, 135, 150, 165], 5):
            normal_x = math.cos(math.radians(angle))
            normal_y = math.sin(math.radians(angle))
            x = rng.uniform(0, width)
            y = rng.uniform(0, height)
            step = rng.choice([-1, 1]) * rng.uniform(120, 380)
            self.edges.append((normal_x, normal_y, normal_x * x + normal_y * y, step, rng.uniform(0.4, 1.5)))

        self.disk = (rng.uniform(0, width), rng.uniform(0, height), rng.uniform(3, 9), rng.uniform(-300, 300))
        start = rng.uniform(0, width * 0.7)
        self.texture = (start, start + rng.uniform(20, 60), rng.uniform(40, 120),
                        rng.uniform(0.8, 2.0), rng.uniform(0.8, 2.0))

    def value(self, x, y):
        value = self.level + self.slope_x * x + self.slope_y * y
        for amplitude, frequency_x, frequency_y, phase in self.waves:
            value += amplitude * math.sin(frequency_x * x + frequency_y * y + phase)
        for normal_x, normal_y, offset, step, softness in self.edges:
            value += step * sigmoid((normal_x * x + normal_y * y - offset) / softness)
        centre_x, centre_y, radius, step = self.disk
        value += step * sigmoid((radius - math.hypot(x - centre_x, y - centre_y)) / 0.7)
        start, end, amplitude, frequency_x, frequency_y = self.texture
        if start <= x < end:
            value += amplitude * math.sin(frequency_x * x) * math.sin(frequency_y * y)
        return value


def sigmoid(value):
    value = max(-40.0, min(40.0, value))
    return 1.0 / (1.0 + math.exp(-value))


def clamp_pixel(value):
    return max(0, min(model.PIXEL_MAX, int(math.floor(value + 0.5))))


def render(scene, rng, width, height, shift_x=0.0, shift_y=0.0, noise=3.0):
    return [[clamp_pixel(scene.value(x + shift_x, y + shift_y) + rng.gauss(0, noise)) for x in range(width)]
            for y in range(height)]


def natural_frames(rng, width, height, scene=None, move=(0.0, 0.0)):
    """Current frame and two aligned past frames that keep a small residual shift."""
    scene = scene or Scene(rng, width, height)
    images = [render(scene, rng, width, height, move[0], move[1])]
    for _ in range(2):
        images.append(render(scene, rng, width, height, move[0] + rng.uniform(-0.75, 0.75),
                             move[1] + rng.uniform(-0.75, 0.75), noise=6.0))
    return images


def pattern_frames(function, width, height):
    image = [[function(x, y) for x in range(width)] for y in range(height)]
    return [image, [line[:] for line in image], [line[:] for line in image]]


# confidences

def random_confidence(rng):
    def one():
        draw = rng.random()
        if draw < 0.05:
            return 0
        if draw < 0.2:
            return rng.randrange(0, 150)
        return rng.randrange(150, 256)
    return [[[one() for _ in range(model.PATCH_WORDS)] for _ in range(model.PATCH_ROWS)]
            for _ in range(model.FRAMES)]


def column_confidence(values):
    """Confidence by frame and word column, the same in every row."""
    return [[list(values[frame]) for _ in range(model.PATCH_ROWS)] for frame in range(model.FRAMES)]


# cases

class Case:
    def __init__(self, name, test, writes, patch_count, frames, confidence):
        self.name = name
        self.test = test
        self.writes = writes
        self.patch_count = patch_count
        self.frames = frames
        self.confidence = confidence
        self.jobs = []
        self.patches = []
        self.results = []
        self.beats = []


def size_write(width_groups, height, patch=0, after_first=False):
    value = model.frame_size_value(width_groups, height)
    return model.RegisterWrite(patch, after_first, model.REG_FRAME_SIZE, value)


def natural_case(name, test, width_groups, height, patch_count):
    rng = random.Random(name)
    return Case(name, test, [size_write(width_groups, height)], patch_count,
                lambda frame, width, rows: natural_frames(rng, width, rows),
                lambda patch: random_confidence(rng))


def workload_case(geometry):
    rng = random.Random("workload")
    width_groups = 2 * geometry.patch_groups
    scene = Scene(rng, width_groups * geometry.columns, 10)

    # the second frame moves the whole scene, as a slow pan would
    def frames(frame, width, height):
        return natural_frames(rng, width, height, scene, (1.3 * frame, 0.4 * frame))

    return Case("workload", "workload", [size_write(width_groups, 10)], 4, frames, lambda patch: random_confidence(rng))


def registers_case():
    rng = random.Random("registers")

    def frames(frame, width, height):
        images = natural_frames(rng, width, height)
        # flat plateau so that LAMBDA = 0 meets zero tensors
        for line in images[0]:
            line[:14] = [400] * 14
        return images

    table = [rng.randrange(256) for _ in range(16)]
    writes = [size_write(5, 4)]
    settings = [
        (20, 300, [255 - 17 * index for index in range(16)]),
        (200, 0, table),
        (0xABCD_FFFF, 0x1234_FFFF, [0xFFFF_FF00 | (200 + index) for index in range(16)]),
        (0, 5000, [17 * index for index in range(16)]),
    ]
    for patch, (smooth, lam, conf_weight) in enumerate(settings):
        writes.append(model.RegisterWrite(patch, False, model.REG_SMOOTH, smooth))
        writes.append(model.RegisterWrite(patch, False, model.REG_LAMBDA, lam))
        for index, weight in enumerate(conf_weight):
            writes.append(model.RegisterWrite(patch, False, model.REG_CONF_WEIGHT + index, weight))

    # read-only and unused addresses ignore writes
    for address in (model.REG_ID, model.REG_STATUS, 0x05, 0x20, 0xFF):
        writes.append(model.RegisterWrite(3, False, address, 0x0000_0001))

    return Case("registers", "registers", writes, 4, frames, lambda patch: random_confidence(rng))


def frame_size_case():
    rng = random.Random("frame_size")
    writes = [
        size_write(3, 12),
        # mid-frame, so it counts from the next frame
        size_write(4, 3, patch=1),
        # after the first word of that frame's first patch, so one frame later
        size_write(33, 1, patch=3, after_first=True),
        model.RegisterWrite(5, False, model.REG_FRAME_SIZE, 0),
        # bits outside the fields are ignored
        model.RegisterWrite(7, False, model.REG_FRAME_SIZE, 0xF802_FE02),
        # after the first word of a frame that starts well after the close
        # before it, so again one frame later
        size_write(5, 14, patch=7, after_first=True),
    ]
    return Case("frame_size", "frame_size", writes, 8,
                lambda frame, width, height: natural_frames(rng, width, height),
                lambda patch: random_confidence(rng))


# rounding edge of every lane

EDGE_SMOOTH = 100
EDGE_WEIGHTS = (model.FRAME0_WEIGHT, 255, 1)
DIVIDEND_BITS = 12


def edge_level(denominator, below):
    """Result k for which the numerator one below the edge from k to k + 1
    has bits 10:0 all zeros, or the numerator at that edge all ones."""
    wanted = 0 if below else 2047
    offset = (denominator - 1) // 2 if below else (denominator + 1) // 2
    return (wanted - offset) * pow(denominator, -1, 2048) % 2048


def edge_frames(width, height, below):
    """Flat frames 0 and 1 and a frame 2 tuned so that in every band of five
    columns one output of each lane of the band's pair has the numerator
    that edge_level asks for."""
    layouts = [model.spatial_weights((EDGE_SMOOTH, 0, EDGE_SMOOTH), h, 0) for h in (0, 1)]
    total = sum(map(sum, layouts[0]))
    denominator = total * sum(EDGE_WEIGHTS)
    assert denominator % 2 == 1
    level = edge_level(denominator, below)
    numerator = denominator * level + (denominator - 1) // 2 + (0 if below else 1)
    assert level <= model.PIXEL_MAX

    # frame 2 near mid-range, which leaves room to tune it either way
    share = numerator / total
    past = round((share - EDGE_WEIGHTS[0] * level - 512 * EDGE_WEIGHTS[2]) / EDGE_WEIGHTS[1])
    base = round((share - EDGE_WEIGHTS[0] * level - EDGE_WEIGHTS[1] * past) / EDGE_WEIGHTS[2])
    assert 0 <= past <= model.PIXEL_MAX and 100 <= base <= 900
    images = [[[level] * width for _ in range(height)], [[past] * width for _ in range(height)],
              [[base] * width for _ in range(height)]]

    # The output at row 0 of a band is tuned first. The one at the last row
    # then moves only pixels that the first one gives no weight.
    fixed = set()
    targets = []
    for band in range(width // 5):
        column = 5 * band + 2
        for row, h in ((0, band % 2), (height - 1, 1 - band % 2)):
            weights = {}
            for dy in model.TAPS:
                for dx in model.TAPS:
                    pixel = (min(height - 1, max(0, row + dy)), min(width - 1, max(0, column + dx)))
                    weights[pixel] = weights.get(pixel, 0) + EDGE_WEIGHTS[2] * layouts[h][dy + 2][dx + 2]
            remaining = numerator - total * (EDGE_WEIGHTS[0] * level + EDGE_WEIGHTS[1] * past)
            remaining -= sum(weight * images[2][y][x] for (y, x), weight in weights.items())
            for weight, (y, x) in sorted(((weight, pixel) for pixel, weight in weights.items()
                                          if weight and pixel not in fixed), reverse=True):
                value = images[2][y][x]
                step = max(-value, min(model.PIXEL_MAX - value, round(remaining / weight)))
                images[2][y][x] = value + step
                remaining -= step * weight
            assert remaining == 0, "rounding edge numerator out of reach"
            fixed.update(pixel for pixel, weight in weights.items() if weight)
            targets.append((row, column, h))
    return images, targets, numerator


def edges_case(geometry, lane_edges_kept=("below", "at"), numerator_offset=0):
    rng = random.Random("edges")
    width = 5 * geometry.columns
    middle = width // 2
    noise = [[[rng.randrange(1024) for _ in range(width)] for _ in range(4)] for _ in range(model.FRAMES)]
    texture = natural_frames(rng, width, 4)
    # past frames far from frame 0, so that a wrong temporal weight shows
    occluded = [texture[0], [[1023 - pixel for pixel in line] for line in texture[0]],
                [[min(1023, pixel + 300) for pixel in line] for line in texture[2]]]
    full = [[255] * model.PATCH_WORDS] * model.FRAMES

    patterns = []
    confidences = []

    # DR-1: vertical phase, rows 2y and 2y+1 must differ
    patterns.append(pattern_frames(lambda x, y: 880 if x - 3 * y > middle - 6 else 130, width, 4))
    confidences.append(column_confidence(full))

    # DR-7: vertical edge (b = 0, c = 0), horizontal edge, 45-degree edge
    patterns.append(pattern_frames(lambda x, y: 800 if x >= middle else 200, width, 4))
    confidences.append(column_confidence(full))
    patterns.append(pattern_frames(lambda x, y: 880 if y >= 2 else 90, width, 4))
    confidences.append(column_confidence(full))
    patterns.append(pattern_frames(lambda x, y: 700 if x - y >= middle - 2 else 250, width, 4))
    confidences.append(column_confidence(full))

    # DR-7: flat patches at both ends of the range
    patterns.append(pattern_frames(lambda x, y: 0, width, 4))
    confidences.append(random_confidence(rng))
    patterns.append(pattern_frames(lambda x, y: 1023, width, 4))
    confidences.append(random_confidence(rng))

    # random noise
    patterns.append(noise)
    confidences.append(random_confidence(rng))

    # DR-7 rounding case: a shallow ramp at 25 degrees with SMOOTH = 1, where C12
    # rounds above isqrt(C11 * C22) and the limit step must cut it back
    slope_x = math.cos(math.radians(25)) * 4
    slope_y = math.sin(math.radians(25)) * 4
    patterns.append(pattern_frames(lambda x, y: clamp_pixel(512 + slope_x * x + slope_y * y), width, 4))
    confidences.append(column_confidence(full))
    rounding_patch = len(patterns) - 1

    # DR-7: horizontal edge with LAMBDA = 0, where the shifted dn rounds below
    # -tn so that r > tn, l2 must be 0 and the reciprocal saturates
    patterns.append(pattern_frames(lambda x, y: 870 if y >= 2 else 95, width, 4))
    confidences.append(column_confidence(full))

    # DR-11: confidence 0 only in word 3. At 12 tiles no window run touches it,
    # though the last group reads it as the partner of word 2. At 16 tiles every
    # run touches both words it reads, so here the zero must count.
    patterns.append(occluded)
    confidences.append(column_confidence([[255] * 16, [255, 255, 255, 0] + [255] * 12,
                                          [255, 255, 255, 0] + [255] * 12]))

    # DR-11: frame 1 loses word 0 and frame 2 word 2 (at 12 tiles group 2 touches
    # word 1 only and keeps both past frames)
    partial = random_confidence(rng)
    for row in range(model.PATCH_ROWS):
        for frame in (1, 2):
            partial[frame][row] = [rng.randrange(16, 256) for _ in range(model.PATCH_WORDS)]
        partial[1][row][0] = 0
        partial[2][row][2] = 0
    patterns.append(occluded)
    confidences.append(partial)

    # low contrast with LAMBDA = 20: pixel noise of two codes keeps g between
    # 256 and 2047, so the reciprocal normalizes by a shift z of 4 to 7
    faint = [[500 + rng.randrange(-2, 3) for _ in range(width)] for _ in range(4)]
    patterns.append([faint, [line[:] for line in faint], [line[:] for line in faint]])
    confidences.append(column_confidence(full))
    faint_patch = len(patterns) - 1

    # vertical step of two codes with SMOOTH = 1 and LAMBDA = 0: the tensors
    # at the step have rank 1, so g = 0 and z = 15, and u11 is small enough
    # that C11 depends on z (1023 here, 80 with z = 11)
    patterns.append(pattern_frames(lambda x, y: 502 if x >= middle else 500, width, 4))
    confidences.append(column_confidence(full))

    # rounding edge: frames 0 and 1 flat at 500 and 501 with equal weights put
    # every output at 500.5, and a checkerboard in frame 2 with temporal weight
    # 1 pulls many of them down by 5 / den, so that a numerator a few units too
    # large rounds them up
    patterns.append([[[500] * width for _ in range(4)], [[501] * width for _ in range(4)],
                     [[528 if (x + y) % 2 else 500 for x in range(width)] for y in range(4)]])
    confidences.append(column_confidence([[255] * 16, [255] * 16, [0] * 16]))
    edge_patch = len(patterns) - 1

    # one output of every lane one unit below its rounding edge and one at it
    lane_edges = []
    for kind in lane_edges_kept:
        images, targets, numerator = edge_frames(width, 4, kind == "below")
        patterns.append(images)
        confidences.append(column_confidence([[255] * 16, [255] * 16, [0] * 16]))
        lane_edges.append((len(patterns) - 1, targets, numerator + numerator_offset))

    writes = [size_write(5, 4),
              model.RegisterWrite(rounding_patch, False, model.REG_SMOOTH, 1),
              model.RegisterWrite(rounding_patch, False, model.REG_LAMBDA, 100),
              model.RegisterWrite(rounding_patch + 1, False, model.REG_LAMBDA, 0),
              model.RegisterWrite(rounding_patch + 2, False, model.REG_SMOOTH, 64),
              model.RegisterWrite(rounding_patch + 2, False, model.REG_LAMBDA, 1024),
              model.RegisterWrite(faint_patch, False, model.REG_LAMBDA, 20),
              model.RegisterWrite(faint_patch + 1, False, model.REG_SMOOTH, 1),
              model.RegisterWrite(faint_patch + 1, False, model.REG_LAMBDA, 0),
              model.RegisterWrite(edge_patch, False, model.REG_SMOOTH, 600),
              model.RegisterWrite(edge_patch, False, model.REG_LAMBDA, 1024),
              model.RegisterWrite(edge_patch, False, model.REG_CONF_WEIGHT, 1),
              model.RegisterWrite(lane_edges[0][0], False, model.REG_SMOOTH, EDGE_SMOOTH)]
    case = Case("edges", "edges", writes, len(patterns), lambda frame, width, height: patterns[frame],
                lambda patch: confidences[patch])
    case.rounding_patch = rounding_patch
    case.faint_patch = faint_patch
    case.edge_patch = edge_patch
    case.lane_edges = lane_edges
    return case


def all_cases(geometry):
    return [
        workload_case(geometry),
        natural_case("backpressure", "backpressure", 5, 2, 2),
        natural_case("handover", "handover", 8, 4, 4),
        registers_case(),
        frame_size_case(),
        natural_case("resets", "reset_core, reset_reg, reset_both", 5, 2, 3),
        edges_case(geometry),
    ]


# model run

def build(geometry, case):
    case.jobs = model.plan_stream(geometry, case.writes, case.patch_count)
    images = None
    frame = None
    for job in case.jobs:
        if job.frame != frame:
            frame = job.frame
            width, height = model.frame_dimensions(geometry, job.frame_size)
            images = case.frames(frame, width, height)
        patch = model.cut_patch(geometry, images, case.confidence(job.index), job.place)
        result = model.run_patch(geometry, patch, job.place.groups, job.place.rows, job.settings)
        case.patches.append(patch)
        case.results.append(result)
        case.beats.append(model.pack_beats(result.rows, job.frame_end))


def nudged_rows(geometry, case, index, extra):
    """Output rows of one patch of a case with every numerator raised by extra."""
    divide = model.divide
    model.divide = lambda numerator, denominator: divide(numerator + extra, denominator)
    try:
        job = case.jobs[index]
        return model.run_patch(geometry, case.patches[index], job.place.groups, job.place.rows, job.settings).rows
    finally:
        model.divide = divide


def division_inputs(geometry, case, index):
    """Numerator and denominator of every output of one patch, in output order."""
    inputs = []
    divide = model.divide

    def record(numerator, denominator):
        inputs.append((numerator, denominator))
        return divide(numerator, denominator)

    model.divide = record
    try:
        job = case.jobs[index]
        model.run_patch(geometry, case.patches[index], job.place.groups, job.place.rows, job.settings)
    finally:
        model.divide = divide
    return inputs


def forced_result(numerator, denominator, bit, value):
    """Result of a divider whose dividend 2 * numerator has one bit forced."""
    dividend = 2 * numerator
    dividend = dividend | 1 << bit if value else dividend & ~(1 << bit)
    return min(model.PIXEL_MAX, (min(2047, dividend // denominator) + 1) >> 1)


def check_lane_edges(geometry, case):
    lanes = geometry.tiles
    unmoved = {(lane, bit, value) for lane in range(lanes) for bit in range(DIVIDEND_BITS) for value in (0, 1)}
    unmoved -= {(lane, 0, 0) for lane in range(lanes)}
    for index, targets, numerator in case.lane_edges:
        job = case.jobs[index]
        inputs = division_inputs(geometry, case, index)
        outputs = job.place.groups * lanes
        for row, column, h in targets:
            group, pair = divmod(column, geometry.columns)
            position = 2 * row * outputs + group * lanes + 2 * pair + h
            assert inputs[position][0] == numerator, "rounding edge target missed"
        for position, (total, denominator) in enumerate(inputs):
            lane = position % lanes
            result = model.divide(total, denominator)
            unmoved -= {(lane, bit, value) for bit in range(DIVIDEND_BITS) for value in (0, 1)
                        if forced_result(total, denominator, bit, value) != result}
    assert not unmoved, f"dividend bits that move no output: {sorted(unmoved)[:8]}"


def check_content(geometry, case):
    if case.name == "edges":
        rows = case.results[0].rows
        for y in range(len(rows) // 2):
            assert rows[2 * y] != rows[2 * y + 1], "diagonal edge rows do not differ"
        assert all(pixel == 0 for row in case.results[4].rows for pixel in row)
        assert all(pixel == 1023 for row in case.results[5].rows for pixel in row)
        assert case.results[case.rounding_patch].limited > 0, "limit step never taken"
        assert case.results[case.rounding_patch + 1].root_above_trace > 0, "r never above tn"
        job = case.jobs[case.faint_patch]
        shifts = {model.steer_detail(a, b, c, job.settings.smooth, job.settings.lam)["z"]
                  for a, b, c in case.results[case.faint_patch].tensors.values()}
        assert shifts & {4, 5, 6, 7}, "low-contrast patch never normalizes g by a shift of 4 to 7"
        job = case.jobs[case.faint_patch + 1]
        smooth = job.settings.smooth
        details = [model.steer_detail(a, b, c, smooth, job.settings.lam)
                   for a, b, c in case.results[case.faint_patch + 1].tensors.values()]
        assert any(detail["z"] == 15
                   and detail["c11"] != min(1023, (smooth * detail["u11"] * detail["ig"] + (1 << 19)) >> 20)
                   for detail in details), "step patch never has a C11 that a shift of 11 would change"
        assert nudged_rows(geometry, case, case.edge_patch, 8) != case.results[case.edge_patch].rows, \
            "no output of the rounding edge patch moves when its numerator grows by 8"
        check_lane_edges(geometry, case)
    if case.name == "registers":
        assert case.results[1].reciprocal_saturated > 0, "LAMBDA = 0 never saturates the reciprocal"


def lane_check(geometry, path):
    """Lane check of the edges case built with the settings of a JSON file:
    edges, the lane patches kept ("below", "at"), and numerator_offset, added
    to the numerator that the check expects at every target."""
    with open(path) as handle:
        settings = json.load(handle)
    unknown = set(settings) - {"edges", "numerator_offset"}
    if unknown:
        raise ValueError(f"{path}: unknown settings {sorted(unknown)}")
    kept = tuple(settings.get("edges", ("below", "at")))
    if not kept or set(kept) - {"below", "at"}:
        raise ValueError(f"{path}: edges must list below, at or both")
    case = edges_case(geometry, kept, settings.get("numerator_offset", 0))
    build(geometry, case)
    check_lane_edges(geometry, case)


# files

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_case(directory, case):
    os.makedirs(directory, exist_ok=True)
    for name in os.listdir(directory):
        os.remove(os.path.join(directory, name))

    writes = []
    for job, patch in zip(case.jobs, case.patches):
        half = job.index % 2
        for frame in range(model.FRAMES):
            for bank in range(2):
                for address, data in enumerate(patch.bank_words(frame, bank)):
                    writes.append(f"{frame:x}{bank:x}{(half << 7) | address:02x}{data:032x}")
    expect = [f"{model.beat_flags(beat):x}{beat.data:010x}" for beats in case.beats for beat in beats]

    write_lines(os.path.join(directory, "counts.hex"),
                [f"{value:08x}" for value in (len(case.jobs), len(writes), len(expect), len(case.writes))])
    write_lines(os.path.join(directory, "regs.hex"),
                [f"{write.address:02x}{write.data:08x}" for write in case.writes])
    write_lines(os.path.join(directory, "regs_patch.hex"), [f"{write.patch:02x}" for write in case.writes])
    write_lines(os.path.join(directory, "regs_after.hex"),
                [f"{int(write.after_first):x}" for write in case.writes])
    write_lines(os.path.join(directory, "writes.hex"), writes)
    write_lines(os.path.join(directory, "expect.hex"), expect)
    write_lines(os.path.join(directory, "patch_beats.hex"), [f"{len(beats):08x}" for beats in case.beats])


def read_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def verify_case(directory, geometry):
    """Recompute a written case from its own files, through the SRAM word format."""
    counts = [int(line, 16) for line in read_lines(os.path.join(directory, "counts.hex"))]
    registers = read_lines(os.path.join(directory, "regs.hex"))
    patches = [int(line, 16) for line in read_lines(os.path.join(directory, "regs_patch.hex"))]
    after = [int(line, 16) for line in read_lines(os.path.join(directory, "regs_after.hex"))]
    writes = read_lines(os.path.join(directory, "writes.hex"))
    expect = read_lines(os.path.join(directory, "expect.hex"))
    patch_beats = [int(line, 16) for line in read_lines(os.path.join(directory, "patch_beats.hex"))]
    patch_count = counts[0]
    assert counts == [patch_count, len(writes), len(expect), len(registers)]
    assert len(writes) == WRITE_LINES * patch_count and len(patch_beats) == patch_count
    assert len(patches) == len(registers) == len(after) and sum(patch_beats) == len(expect)
    assert all(len(line) == 36 for line in writes) and all(len(line) == 11 for line in expect)

    register_writes = [model.RegisterWrite(patch, bool(flag), int(line[:2], 16), int(line[2:], 16))
                       for line, patch, flag in zip(registers, patches, after)]
    jobs = model.plan_stream(geometry, register_writes, patch_count)
    recomputed = []
    for job in jobs:
        banks = [[[None] * model.BANK_WORDS for _ in range(2)] for _ in range(model.FRAMES)]
        for line in writes[WRITE_LINES * job.index:WRITE_LINES * (job.index + 1)]:
            address = int(line[2:4], 16)
            assert address >> 7 == job.index % 2
            banks[int(line[0], 16)][int(line[1], 16)][address & 0x7F] = int(line[4:], 16)
        patch = model.Patch.from_words(banks)
        result = model.run_patch(geometry, patch, job.place.groups, job.place.rows, job.settings)
        beats = model.pack_beats(result.rows, job.frame_end)
        assert len(beats) == patch_beats[job.index]
        recomputed += [f"{model.beat_flags(beat):x}{beat.data:010x}" for beat in beats]
    assert recomputed == expect, f"{directory}: expected beats differ from the recomputed ones"


README = """\
Testbench cases
===============

This file and the testbench case folders listed under Cases below are
generated by ``model/gen_cases.py`` from the reference model, so do not edit
them by hand. To regenerate them, run

.. code-block:: text

   python3 model/gen_cases.py

from the top of the repository. Generation is deterministic and takes a few
seconds. These cases are for TILES = {tiles}, and another tile count needs
``--tiles 14`` or ``--tiles 16``.

Three points needed a choice:

* A ``FRAME_SIZE`` write that lands after the first word of a frame's first
  patch cannot be placed by a patch index alone, so every register line also
  has a flag in ``regs_after.hex``.
* The DR-7 rounding case, ``C`` = (2, 3, 4) with ``Q`` = -4 at (5, -3), never
  reaches a tile, because the steering limit step cuts ``C12`` to 2 first and
  the limited form is never negative. The ``edges`` case has a patch where
  the limit step is taken instead, and the model's self-test checks the clamp
  of ``Q`` on (2, 3, 4) directly.
* In a full patch every word of a row is touched by the window run of some
  group, so a zero confidence that no output may see only exists in a short
  patch. The DR-11 patches put confidence 0 in word 3, which no group of the
  5-group patch touches, and in words that some groups read as the partner
  word without touching it while other groups do touch them.

Case files
----------

Each case folder holds plain hex files with one item per line and no
comments. The testbench reads them with ``$readmemh`` and computes no
expected pixel itself.

===================  ============================================================
file                 lines
===================  ============================================================
``counts.hex``       patches, write lines, expected beats, register lines
``regs.hex``         register writes as ``{{address[7:0], data[31:0]}}``
``regs_patch.hex``   patch index at whose start each register write is applied
``regs_after.hex``   1 if the register write is applied after the first word
                     of its patch was accepted, 0 if before that word
``writes.hex``       SRAM writes, digit 0 frame, digit 1 bank, digits 2 and 3
                     address (bit 7 the half), digits 4 to 35 the 128-bit word
``expect.hex``       beats, top digit ``{{px_frame, px_line}}``, then
                     ``px_data[39:0]`` with pixel 0 in bits 9:0
``patch_beats.hex``  number of beats of each patch
===================  ============================================================

Patch ``p`` owns write lines ``768*p`` to ``768*p + 767``, in the order frame 0
bank 0 words 0 to 127, frame 0 bank 1, frame 1 bank 0 and so on to frame 2
bank 1, and it is written into half ``p mod 2``. The result does not depend
on the order of the words within a patch, as long as word 127 of each bank
is written last.

Register timing
---------------

The model takes the register snapshot of patch ``p`` after all register lines
of that patch and of earlier patches. A line of patch ``p`` must therefore be
in the register file before patch ``p`` closes, and must not land before the
engine has started patch ``p - 1``. It is safe to wait for the first beat of
patch ``p - 1`` and then write the registers before any word of patch ``p``.
``FRAME_SIZE`` is latched by the first word of a frame's first patch, which
is why ``regs_after.hex`` exists. Only the ``frame_size`` case has a 1 there.

Some register lines set bits outside a field, or write read-only and unused
addresses (``registers`` and ``frame_size``). They have no effect, and a
read-back sees only the field bits.

A core reset returns the registers to their reset values and the frame
position to patch 0. After a core reset the bench writes the register lines
again before it rewrites the lost patches. In the ``resets`` case every patch
is a whole frame, so the rewritten patches keep their expected beats.

Cases
-----

{note}{table}

In the ``frame_size`` case, ``FRAME_SIZE`` is written six times. Before
patch 0 it is set to 3 x 12, which makes frame 0 two patches. Before patch 1,
in mid-frame, it is set to 4 x 3, which counts from frame 1 (patch 2). After
the first word of patch 3 it is set to 33 x 1, which counts from frame 3
(patches 4 and 5) because frame 2 (patch 3) has already latched 4 x 3.
Before patch 5 it is set to 0, which acts as 1 x 1 for frame 4 (patch 6).
Before patch 7 it is set to 2 x 2 with bits outside the fields, for frame 5
(patch 7). After the first word of patch 7 it is set to 5 x 14, which must
not reach patch 7 either. The first word of patch 3 is taken in the cycle in
which patch 2 closes, while the first word of patch 7 only comes once
patch 6 has delivered a beat, so the two writes cover both ways in which a
frame can start.

The patches of the ``edges`` case are these:

=====  ==============================================================  =======
patch  content                                                         finding
=====  ==============================================================  =======
0      diagonal edge, on which output rows ``2y`` and ``2y+1`` differ  DR-1
1      vertical edge, where ``b`` = ``c`` = 0                          DR-7
2      horizontal edge                                                 DR-7
3      45-degree edge                                                  DR-7
4, 5   flat patches at 0 and at 1023                                   DR-7
6      random noise in all three frames
7      shallow ramp at 25 degrees with ``SMOOTH`` = 1 and              DR-7
       ``LAMBDA`` = 100, where the steering limit step is taken
8      horizontal edge with ``LAMBDA`` = 0, where ``r`` exceeds        DR-7
       ``tn`` after the shift and the reciprocal saturates
9, 10  confidence 0 in past-frame words that some groups read          DR-11
       without touching
11     noise of two codes with ``LAMBDA`` = 20, where ``g`` lies
       between 256 and 2047 and the reciprocal shifts it by 4 to 7
12     vertical step of two codes with ``SMOOTH`` = 1 and
       ``LAMBDA`` = 0, where ``g`` = 0 and ``C11`` depends on the
       shift ``z`` = 15
13     frames 0 and 1 flat at 500 and 501, frame 2 a checkerboard of
       500 and 528 with temporal weight 1 and ``SMOOTH`` = 600, where
       many outputs sit 5 / ``den`` below the rounding edge
14     frames 0 and 1 flat, frame 2 with temporal weight 1 and
       ``SMOOTH`` = 100, where two outputs in each band of five
       columns (one for each lane of the band's pair) have ``num``
       one below the smallest numerator that rounds up, with bits
       10:0 of ``num`` all zeros
15     the same with ``num`` the smallest numerator that rounds up,
       with bits 10:0 all ones
=====  ==============================================================  =======

In patches 14 and 15 every output has the same denominator, 4,302,109, which
is odd. The tuned outputs are 666 in patch 14 and 49 in patch 15. These are
the only results for which bits 10:0 of ``num`` come out all zeros and all
ones, so frame 0 is flat at 666 and at 48 and frame 1 is close to it. Every
lane then has an output that changes when any one bit of the divider's
dividend ``2 * num`` (bits 11:0) is forced to its other value, and the
generator checks this for every lane.
"""


PADDING_NOTE = """\
At 14 tiles a patch with an odd number of groups has output rows of
``14 * groups`` pixels, which do not fill their last beat. The model pads
that beat with zero pixels and raises ``px_line`` on it, and the next row
starts a new beat.

"""


def write_readme(path, geometry, cases):
    rows = [("case", "bench run", "WG x H", "patches", "beats")]
    for case in cases:
        sizes = sorted({model.frame_size_fields(job.frame_size) for job in case.jobs})
        frame = "varies" if len(sizes) > 1 else f"{sizes[0][0]} x {sizes[0][1]}"
        bench = ", ".join(f"+test={test.strip()}" for test in case.test.split(","))
        rows.append((case.name, bench, frame, str(len(case.jobs)), str(sum(len(beats) for beats in case.beats))))
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    table = "\n".join([rule, lines[0], rule] + lines[1:] + [rule])
    note = PADDING_NOTE if geometry.tiles == 14 else ""
    with open(path, "w") as handle:
        handle.write(README.format(tiles=geometry.tiles, table=table, note=note))


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("--tiles", type=int, default=16, choices=model.TILE_COUNTS)
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"))
    parser.add_argument("--only", help="write only this case")
    parser.add_argument("--lane-check", metavar="SETTINGS",
                        help="run only the lane check of the edges case, built as the JSON file says")
    arguments = parser.parse_args()

    geometry = model.Geometry(arguments.tiles)
    if arguments.lane_check:
        try:
            lane_check(geometry, arguments.lane_check)
        except (OSError, ValueError) as error:
            print(f"lane check: cannot run: {error}")
            return 2
        except AssertionError as error:
            print(f"lane check: refused: {error}")
            return 1
        print(f"lane check: {arguments.lane_check} passed")
        return 0

    cases = all_cases(geometry)
    started = time.time()
    for case in cases:
        if arguments.only and case.name != arguments.only:
            continue
        build(geometry, case)
        check_content(geometry, case)
        directory = os.path.join(arguments.out, case.name)
        write_case(directory, case)
        verify_case(directory, geometry)
        print(f"{case.name:<14} {len(case.jobs):>3} patches {sum(len(beats) for beats in case.beats):>6} beats")
    if not arguments.only:
        write_readme(os.path.join(arguments.out, "README.rst"), geometry, cases)
    print(f"done in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
