#!/usr/bin/env python3
"""Test case generator"""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ebe_model import (  # noqa: E402
    BACKGROUND_ROWS, COL, COL_SLIGHT, DIAG, FLAT, OPCODE_STATUS, OPCODE_WRITE, REGISTER_COUNT, ROW, ROW_SLIGHT,
    WIDTH, WORDS_PER_ROW, Config, Engine, Word, config_from_fields, coverage_frame, gray, lane_fields,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
LANES = 32
LEVELS = 15
THRESHOLD_BITS = 7
FULL = 64


# Input stream

def header(opcode, count, address, tag, reserved=0):
    return (opcode << 60) | (count << 56) | (address << 48) | (reserved << 16) | tag


def row_words(bitmap):
    packed = np.packbits(np.asarray(bitmap, np.uint8), axis=1, bitorder="little")
    return [int.from_bytes(packed[y, 8 * w:8 * w + 8].tobytes(), "little")
            for y in range(bitmap.shape[0]) for w in range(WORDS_PER_ROW)]


class Stream:
    def __init__(self):
        self.words = []

    def add(self, cfg=0, sof=0, eof=0, data=0):
        self.words.append(Word(cfg, sof, eof, data))
        return len(self.words) - 1

    def packet(self, opcode, count, address, tag, data=(), reserved=0, sof=0, eof=0):
        self.add(1, sof, eof, header(opcode, count, address, tag, reserved))
        for value in data:
            self.add(1, 0, 0, value)

    def write(self, address, values, tag):
        self.packet(OPCODE_WRITE, len(values), address, tag, values)

    def status(self, tag, sof=0, eof=0):
        self.packet(OPCODE_STATUS, 0, 0, tag, sof=sof, eof=eof)

    def frame(self, bitmap, eof_word=WORDS_PER_ROW - 1, inserts=None, sof_positions=()):
        """Bitmap words of one frame; inserts[p] runs just before word position p."""
        inserts = inserts or {}
        words = row_words(bitmap)
        last = (bitmap.shape[0] - 1) * WORDS_PER_ROW + eof_word
        indices = []
        for position in range(last + 1):
            if position in inserts:
                inserts[position](self)
            sof = int(position == 0 or position in sof_positions)
            indices.append(self.add(0, sof, int(position == last), words[position]))
        return indices


# Shapes

def rect(bitmap, x, y, width, height):
    bitmap[max(y, 0):max(y + height, 0), max(x, 0):max(x + width, 0)] = 1


def diagonal(bitmap, x, y, size, thickness, anti=False):
    for t in range(size):
        left = x - t if anti else x + t
        rect(bitmap, left, y + t, thickness, 1)


def random_shapes(rng, rows, gap=40):
    bitmap = np.zeros((rows, WIDTH), np.uint8)
    x = int(rng.integers(0, 8))
    while x < WIDTH:
        kind = rng.integers(0, 7)
        y = int(rng.integers(-3, rows))
        if kind == 0:
            width, height = int(rng.integers(1, 30)), int(rng.integers(1, rows + 4))
            rect(bitmap, x, y, width, height)
        elif kind == 1:
            width = int(rng.integers(8, 120))
            rect(bitmap, x, y, width, int(rng.integers(1, 8)))
        elif kind == 2:
            width = int(rng.integers(1, 9))
            top = -1 if rng.random() < 0.5 else y
            rect(bitmap, x, top, width, rows + 2)
        elif kind in (3, 4):
            width = int(rng.integers(4, rows + 8))
            diagonal(bitmap, x + (width if kind == 4 else 0), y - 4, width, int(rng.integers(1, 8)), kind == 4)
        elif kind == 5:
            width = 1
            bitmap[int(rng.integers(0, rows)), x] = 1
        else:
            width = int(rng.integers(2, 4))
            rect(bitmap, x, y, width, width)
        x += width + int(rng.integers(1, gap))
    return bitmap


SLOPES = ((1, 1), (1, 2), (2, 1), (1, 3), (3, 1), (2, 3), (3, 2), (1, 4), (4, 1))


def staircase(bitmap, x, y, run, rise, steps, anti=False, thickness=None):
    """Steps of run columns by rise rows, filled downward unless a thickness is given."""
    for step in range(steps):
        left = x - (step + 1) * run if anti else x + step * run
        height = bitmap.shape[0] + 8 if thickness is None else rise + thickness
        rect(bitmap, left, y + step * rise, run, height)


def notched_rect(bitmap, rng, x, y, width, height):
    rect(bitmap, x, y, width, height)
    rows, columns = bitmap.shape
    for _ in range(int(rng.integers(1, 4))):
        # set a pixel just outside an edge, or clear one on it
        bump = rng.random() < 0.5
        outward = int(bump)
        side = int(rng.integers(0, 4))
        if side == 0:
            px, py = x + int(rng.integers(0, width)), y - outward
        elif side == 1:
            px, py = x + int(rng.integers(0, width)), y + height - 1 + outward
        elif side == 2:
            px, py = x - outward, y + int(rng.integers(0, height))
        else:
            px, py = x + width - 1 + outward, y + int(rng.integers(0, height))
        if 0 <= px < columns and 0 <= py < rows:
            bitmap[py, px] = outward


def blob(bitmap, rng, x, y, size):
    patch = (rng.random((size, size)) < 0.5).astype(np.uint8)
    rows, columns = bitmap.shape
    top, left = max(y, 0), max(x, 0)
    bottom, right = min(y + size, rows), min(x + size, columns)
    if bottom > top and right > left:
        bitmap[top:bottom, left:right] |= patch[top - y:bottom - y, left - x:right - x]


def small_shapes(rng, rows, width, gap=8, blobs_only=False):
    bitmap = np.zeros((rows, width), np.uint8)
    x = int(rng.integers(0, 3))
    while x < width:
        kind = 3 if blobs_only else int(rng.integers(0, 6))
        y = int(rng.integers(-2, rows))
        if kind < 2:
            run, rise = SLOPES[int(rng.integers(0, len(SLOPES)))]
            steps = int(rng.integers(2, 6))
            span = run * steps
            thickness = None if rng.random() < 0.5 else int(rng.integers(1, 4))
            anti = kind == 1
            staircase(bitmap, x + span if anti else x, y - rise * steps // 2, run, rise, steps, anti, thickness)
        elif kind == 2:
            span = int(rng.integers(3, 16))
            notched_rect(bitmap, rng, x, y, span, int(rng.integers(2, rows + 2)))
        elif kind == 3:
            span = int(rng.integers(2, 6))
            blob(bitmap, rng, x, y, span)
        elif kind == 4:
            span = int(rng.integers(1, 4))
            rect(bitmap, x, -1 if rng.random() < 0.5 else y, span, int(rng.integers(1, rows + 2)))
        else:
            span = 1
            bitmap[int(rng.integers(0, rows)), x] = 1
        x += span + int(rng.integers(1, gap))
    return bitmap


def gradient_variety(tile):
    _, _, gx, gy, _ = lane_fields(np.tile(tile, (1, 3)))
    c = np.tile(tile, (1, 3))
    return len(set(zip(gx.ravel(), gy.ravel(), c.ravel())))


def tiled_shapes(rng, rows, tiles=4):
    """Random shapes, most columns covered by tiles of odd width repeated once for every lane."""
    bitmap = random_shapes(rng, rows)
    periods = rng.choice(np.arange(33, 62, 2), tiles, replace=False)
    x = int(rng.integers(0, WIDTH - LANES * int(periods.sum())))
    for index, period in enumerate(periods):
        # an odd period moves every tile pixel through all lanes
        if index == 0:
            tile = max((small_shapes(rng, rows, int(period), gap=4, blobs_only=True) for _ in range(8)),
                       key=gradient_variety)
        else:
            tile = small_shapes(rng, rows, int(period))
        band = np.tile(tile, (1, LANES))
        bitmap[:, x:x + band.shape[1]] = band
        x += band.shape[1]
    return bitmap


# Configurations

def random_fields(rng):
    bias = rng.integers(-16, 16, 32)
    off_x, off_y = (int(value) for value in rng.integers(-16, 16, 2))
    thresholds = np.sort(rng.integers(0, 67, 15))
    return config_from_fields(bias, off_x, off_y, thresholds).registers


def random_registers(rng):
    return [int.from_bytes(rng.bytes(8), "little") for _ in range(REGISTER_COUNT)]


def spread_fields(rng):
    """Bias entries that keep many edge pixels off the clipping limits."""
    bias = np.concatenate([rng.integers(-4, 16, 16), rng.integers(-16, 4, 16)])
    off_x, off_y = (int(value) for value in rng.integers(-8, 8, 2))
    return config_from_fields(bias, off_x, off_y).registers


def with_thresholds(registers, thresholds):
    registers = list(registers)
    for level, value in enumerate(thresholds):
        address, shift = 5 + level // 8, 8 * (level % 8)
        registers[address] = (registers[address] & ~(0x7F << shift)) | (int(value) << shift)
    return registers


# Lane situations

CLASS_TESTS = (
    lambda ax, ay: (ax == 0) & (ay == 0),
    lambda ax, ay: 4 * ax <= ay,
    lambda ax, ay: 2 * ax <= ay,
    lambda ax, ay: 4 * ay <= ax,
    lambda ax, ay: 2 * ay <= ax,
)

# one gradient bit inverted inside one class test
CLASS_FLIPS = [(test, operand, bit) for test in range(len(CLASS_TESTS)) for operand in range(2) for bit in range(3)]


def pixel_lanes(shape):
    return np.broadcast_to(np.arange(shape[1]) % LANES, shape)


def lane_values(cover):
    """present[lane, v] when coverage v occurs in that lane; prefix counts for range queries."""
    present = np.zeros((LANES, FULL + 1), bool)
    present[pixel_lanes(cover.shape).ravel(), cover.ravel()] = True
    prefix = np.zeros((LANES, FULL + 2), np.int32)
    prefix[:, 1:] = np.cumsum(present, axis=1)
    return present, prefix


def lanes_with_value_in(prefix, low, high):
    low, high = min(max(low, 0), FULL + 1), min(max(high, 0), FULL + 1)
    return prefix[:, high] - prefix[:, low] > 0


def straddled(present, value):
    """Coverage just below and at the threshold occurs in every lane."""
    if value > FULL:
        return False
    below = value == 0 or present[:, value - 1].all()
    return below and present[:, value].all()


def stuck_bits_caught(prefix, value):
    """caught[bit, stuck value, lane] for a threshold with one bit stuck."""
    caught = np.zeros((THRESHOLD_BITS, 2, LANES), bool)
    for bit in range(THRESHOLD_BITS):
        step = 1 << bit
        if value >> bit & 1:
            caught[bit, 0] = lanes_with_value_in(prefix, value - step, value)
        else:
            caught[bit, 1] = lanes_with_value_in(prefix, value, value + step)
    return caught


def classify(ax, ay, flip=None):
    conditions = []
    for test, condition in enumerate(CLASS_TESTS):
        x, y = ax, ay
        if flip is not None and flip[0] == test:
            if flip[1] == 0:
                x = ax ^ (1 << flip[2])
            else:
                y = ay ^ (1 << flip[2])
        conditions.append(condition(x, y))
    return np.select(conditions, [FLAT, COL, COL_SLIGHT, ROW, ROW_SLIGHT], DIAG).astype(np.int16)


class Situations:
    """Lane situations reached by the frames of one case"""

    def __init__(self):
        self.stuck = np.zeros((LEVELS, THRESHOLD_BITS, 2, LANES), bool)
        self.flips = np.zeros((len(CLASS_FLIPS), LANES), bool)
        self.gradients = np.zeros((9, 9, 2, LANES), bool)
        self.thresholds = 0
        self.straddled = 0
        self.above = 0

    def add(self, bitmap, config):
        c = np.asarray(bitmap, np.int16)
        lanes = pixel_lanes(c.shape)
        thresholds = config.thresholds

        # thresholds against the coverage in every lane
        present, prefix = lane_values(coverage_frame(c, config))
        for level, value in enumerate(thresholds):
            value = int(value)
            self.stuck[level] |= stuck_bits_caught(prefix, value)
            self.thresholds += 1
            if value > FULL:
                self.above += 1
            elif straddled(present, value):
                self.straddled += 1
            else:
                raise RuntimeError(f"threshold {value} of level {level} is not straddled in every lane")

        # gradients and class tests
        _, _, gx, gy, edge = lane_fields(c)
        self.gradients[gx.ravel() + 4, gy.ravel() + 4, c.ravel(), lanes.ravel()] = True
        grays = np.stack([gray(coverage_frame(c, config, forced), thresholds) for forced in range(6)])
        ax, ay = np.abs(gx), np.abs(gy)
        own = np.take_along_axis(grays, edge[None], 0)[0]
        for index, flip in enumerate(CLASS_FLIPS):
            changed = np.take_along_axis(grays, classify(ax, ay, flip)[None], 0)[0] != own
            self.flips[index, np.unique(lanes[changed])] = True

    def missing_stuck(self):
        return ~self.stuck

    def missing_gradients(self):
        gx, gy = reachable_gradients()
        return ~self.gradients[gx + 4, gy + 4].all(axis=2)

    def missing_flips(self):
        return ~self.flips[[CLASS_FLIPS.index(flip) for flip in reachable_flips()]]

    def summary(self):
        gx, _ = reachable_gradients()
        flips = len(reachable_flips())
        return (f"thresholds {self.thresholds} ({self.straddled} straddled in every lane, {self.above} above {FULL}), "
                f"stuck threshold bits {self.stuck.sum()} of {self.stuck.size}, "
                f"gradient and pixel pairs {(~self.missing_gradients()).sum()} of {2 * len(gx)} in every lane, "
                f"class flips {flips * LANES - self.missing_flips().sum()} of {flips * LANES} "
                f"({len(CLASS_FLIPS) - flips} flips can never change the class)")


def window_gradients():
    for window in range(256):
        n = [(window >> i) & 1 for i in range(8)]
        gx = (n[2] + 2 * n[4] + n[7]) - (n[0] + 2 * n[3] + n[5])
        gy = (n[5] + 2 * n[6] + n[7]) - (n[0] + 2 * n[1] + n[2])
        yield gx, gy


def reachable_gradients():
    return (np.array(values) for values in zip(*sorted(set(window_gradients()))))


def reachable_flips():
    """Class flips that change the class for some gradient pair of a 3 by 3 window."""
    pairs = {(abs(gx), abs(gy)) for gx, gy in window_gradients()}
    ax, ay = (np.array(values) for values in zip(*sorted(pairs)))
    own = classify(ax, ay)
    return [flip for flip in CLASS_FLIPS if (classify(ax, ay, flip) != own).any()]


# Threshold sets

def straddled_values(present):
    return [value for value in range(FULL + 1) if straddled(present, value)]


def wide_thresholds(rng, present):
    """Each level drawn from 0 to 127, moved to the nearest straddled value when 64 or below."""
    candidates = np.array(straddled_values(present))
    result = []
    for value in rng.integers(0, 128, LEVELS):
        if value <= FULL and value not in candidates:
            value = candidates[np.argmin(np.abs(candidates - value))]
        result.append(int(value))
    return result


def straddled_thresholds(rng, present):
    return [int(value) for value in rng.choice(straddled_values(present), LEVELS)]


def filling_thresholds(rng, present, prefix, missing):
    """For each level the value that completes the most stuck bits not yet caught, and the total gain."""
    candidates = straddled_values(present) + list(range(FULL + 1, 128))
    caught = np.stack([stuck_bits_caught(prefix, value) for value in candidates])
    result, score = [], 0
    for level in range(LEVELS):
        wanted = missing[level]
        covered = caught & wanted
        completed = ((covered == wanted).all(axis=3) & wanted.any(axis=2)).sum(axis=(1, 2))
        gain = 1000 * completed + covered.sum(axis=(1, 2, 3))
        best = np.flatnonzero(gain == gain.max())
        result.append(int(candidates[int(rng.choice(best))]))
        score += int(gain.max())
    return result, score


# Cases

def case_workload(width=3):
    rng = np.random.default_rng(101)
    rows = 24
    y, x = np.mgrid[0:rows, 0:WIDTH]
    bitmap = (((x + y) % (2 * width)) < width).astype(np.uint8)
    bias = rng.integers(-8, 9, 32)
    bias[bias == 0] = 3
    registers = config_from_fields(bias, 3, -2).registers
    stream = Stream()
    stream.write(0, registers[:5], 0x0001)
    stream.frame(bitmap)
    return stream, {}


def draw_configuration(rng, bitmap, fields):
    registers = spread_fields(rng) if fields else random_registers(rng)
    return registers, lane_values(coverage_frame(bitmap, Config(registers)))


def case_random(seed, sorted_thresholds, rows=(12, 4, 4, 4), trials=12):
    rng = np.random.default_rng(seed)
    stream = Stream()
    seen = Situations()
    tag = 0x0010 + 0x100 * (seed % 16)
    for frame, height in enumerate(rows):
        # the first frame is tall enough for input words to complete beats
        bitmap = tiled_shapes(rng, height)

        # first set wide, then straddled, then sets that fill the stuck bits still missed
        if frame < 2:
            registers, (present, _) = draw_configuration(rng, bitmap, sorted_thresholds)
            choose = wide_thresholds if frame == 0 else straddled_thresholds
            thresholds = choose(rng, present)
            if sorted_thresholds:
                thresholds = sorted(thresholds)
        else:
            # keep the configuration whose coverage values fill the most
            missing = seen.missing_stuck()
            best = None
            for _ in range(trials):
                registers, (present, prefix) = draw_configuration(rng, bitmap, sorted_thresholds)
                thresholds, score = filling_thresholds(rng, present, prefix, missing)
                if best is None or score > best[0]:
                    best = (score, registers, thresholds)
            _, registers, thresholds = best
        registers = with_thresholds(registers, thresholds)

        if sorted_thresholds:
            stream.write(0, registers[:4], tag + 2 * frame)
            stream.write(4, registers[4:], tag + 2 * frame + 1)
        else:
            stream.write(0, registers, tag + 2 * frame)
        stream.frame(bitmap)
        stream.status(tag + 0x80 + frame)
        seen.add(bitmap, Config(registers))

    for what, missing in (("stuck threshold bits", seen.missing_stuck()),
                          ("gradient and pixel pairs", seen.missing_gradients()),
                          ("class flips", seen.missing_flips())):
        if missing.any():
            raise RuntimeError(f"random case {seed}: {missing.sum()} lane cases of {what} not reached")
    print(f"  seed {seed}: {seen.summary()}", flush=True)
    return stream, {}


def case_midrow_config():
    rng = np.random.default_rng(301)
    stream = Stream()
    first = random_fields(rng)
    stream.write(0, first, 0x0100)
    stream.status(0x0101)

    # change every group inside frame 1, seen only from frame 2
    bias = random_fields(rng)[:4]
    offsets = random_fields(rng)[4]
    thresholds = random_fields(rng)[5:7]
    inserts = {
        11: lambda s: (s.write(0, bias, 0x0110), s.status(0x0111)),
        WORDS_PER_ROW + 127: lambda s: s.status(0x0113),
        2 * WORDS_PER_ROW: lambda s: s.write(4, [offsets], 0x0112),
        7 * WORDS_PER_ROW: lambda s: s.status(0x0114),
        7 * WORDS_PER_ROW + 21: lambda s: (s.write(5, thresholds, 0x0115), s.status(0x0116)),
    }
    stream.frame(random_shapes(rng, 8), inserts=inserts)
    stream.status(0x0120)
    stream.write(5, thresholds, 0x0121)

    # frame 2 changes bias entries and offsets for frame 3
    table = random_fields(rng)[0]
    offsets = random_fields(rng)[4]
    inserts = {
        1: lambda s: s.write(4, [offsets], 0x0132),
        WORDS_PER_ROW + 64: lambda s: (s.write(0, [table], 0x0130), s.status(0x0131)),
    }
    stream.frame(random_shapes(rng, 2), inserts=inserts)
    stream.status(0x0140)
    stream.frame(random_shapes(rng, 2))
    stream.status(0x0150)
    return stream, {}


def case_malformed():
    rng = np.random.default_rng(401)
    stream = Stream()

    # bad headers
    stream.packet(0, 0, 0, 0x0200)
    stream.packet(3, 2, 0, 0x0201)
    stream.add(1, 0, 0, header(OPCODE_STATUS, 0, 0, 0x0202))
    stream.add(1, 0, 0, header(OPCODE_WRITE, 1, 0, 0x0203, reserved=1 << 24))
    stream.packet(15, 0, 0, 0x0204)
    stream.packet(OPCODE_STATUS, 3, 0, 0x0205)
    stream.packet(OPCODE_WRITE, 1, 4, 0x0206, data=[0x0F0F], reserved=1)

    # bad ranges
    stream.packet(OPCODE_WRITE, 0, 0, 0x0207)
    stream.packet(OPCODE_WRITE, 3, 5, 0x0208, data=[0x7F7F7F7F7F7F7F7F] * 3)
    stream.packet(OPCODE_WRITE, 1, 200, 0x0209, data=[0x0F0F])

    # good write, markers on configuration words
    stream.write(0, random_fields(rng), 0x020A)
    stream.status(0x020B, sof=1, eof=1)

    # truncated by a discarded word, then by the frame's first word
    stream.packet(OPCODE_WRITE, 4, 0, 0x020C, data=[0x0909090909090909, 0x1717171717171717])
    stream.add(0, 0, 1, int(rng.integers(0, 1 << 63)))
    stream.packet(OPCODE_WRITE, 3, 2, 0x020D, data=[0x0303030303030303, 0x1D1D1D1D1D1D1D1D])

    last = 3 * WORDS_PER_ROW - 1
    inserts = {
        5: lambda s: s.status(0x0210),
        100: lambda s: s.status(0x0211),
        300: lambda s: s.status(0x0212),
        320: lambda s: s.packet(OPCODE_WRITE, 2, 4, 0x0213, data=[0x0000000000000405]),
        last: lambda s: s.packet(OPCODE_WRITE, 1, 5, 0x0214),
    }
    stream.frame(random_shapes(rng, 3), inserts=inserts, sof_positions=set(range(10, 270)))

    # malformed count saturates
    for count in range(260):
        stream.packet(0, 0, 0, 0x0300 + count)
    stream.status(0x0220)

    stream.frame(random_shapes(rng, 2))
    stream.status(0x0230)
    return stream, {}


def case_edges():
    rng = np.random.default_rng(501)
    stream = Stream()
    stream.write(0, random_fields(rng)[:5], 0x0400)

    # words before the first frame
    for _ in range(3):
        stream.add(0, 0, 0, int(rng.integers(0, 1 << 63)))
    stream.add(0, 0, 1, int(rng.integers(0, 1 << 63)))
    stream.status(0x0401)

    rows = 8
    bitmap = np.zeros((rows, WIDTH), np.uint8)
    rect(bitmap, 0, 0, 1, rows)
    rect(bitmap, 2, 1, 3, 3)
    bitmap[5, 6] = 1
    rect(bitmap, 0, 7, 7, 1)
    rect(bitmap, 8191, 2, 1, 6)
    rect(bitmap, 8185, 0, 3, 2)
    bitmap[4, 8189] = 1
    rect(bitmap, 8186, 6, 6, 2)
    rect(bitmap, 100, 0, 200, 1)
    rect(bitmap, 400, 6, 300, 2)
    for x in (62, 127, 4095, 8127):
        rect(bitmap, x, 0, 3, rows)
    diagonal(bitmap, 180, 0, rows, 3)
    diagonal(bitmap, 260, 0, rows, 2, anti=True)
    rect(bitmap, 1000, 0, 100, rows)
    rect(bitmap, 2000, 0, 300, rows)
    stream.frame(bitmap)

    stream.add(0, 0, 0, int(rng.integers(0, 1 << 63)))
    stream.add(0, 0, 0, (1 << 64) - 1)

    # frame ends on word 60 of its last row
    bitmap = random_shapes(rng, 3, gap=20)
    bitmap[2, 61 * 64:] = 0
    rect(bitmap, 60 * 64 - 4, 1, 8, 2)
    rect(bitmap, 0, 2, 3, 1)
    stream.frame(bitmap, eof_word=60)

    # one word, both markers
    bitmap = np.zeros((1, WIDTH), np.uint8)
    rect(bitmap, 0, 0, 7, 1)
    rect(bitmap, 20, 0, 30, 1)
    rect(bitmap, 60, 0, 4, 1)
    stream.frame(bitmap, eof_word=0)

    # full one-row frame
    bitmap = random_shapes(rng, 1, gap=30)
    rect(bitmap, 0, 0, 7, 1)
    rect(bitmap, 8185, 0, 7, 1)
    stream.frame(bitmap)
    stream.status(0x0402)
    return stream, {}


def case_reset():
    rng = np.random.default_rng(601)
    stream = Stream()
    stream.write(0, random_fields(rng)[:5], 0x0500)
    stream.status(0x0501)
    inserts = {
        WORDS_PER_ROW + 3: lambda s: s.status(0x0502),
        3 * WORDS_PER_ROW + 10: lambda s: s.status(0x0503),
    }
    # reset in row 8 while beats of rows 0 to 2 are leaving
    inserts[8 * WORDS_PER_ROW + 30] = lambda s: s.status(0x0504)
    indices = stream.frame(random_shapes(rng, 9), inserts=inserts)
    reset_after = indices[8 * WORDS_PER_ROW + 40]
    frame_end = indices[-1]

    stream.write(0, random_fields(rng), 0x0510)
    stream.status(0x0511)
    stream.frame(random_shapes(rng, 3))
    stream.status(0x0512)
    return stream, {"reset_after_word": reset_after, "frame_a_last_word": frame_end}


def case_bist():
    rng = np.random.default_rng(701)
    stream = Stream()
    stream.write(0, random_fields(rng), 0x0600)
    indices = stream.frame(random_shapes(rng, 4))
    stream.write(0, random_fields(rng)[:5], 0x0610)
    stream.status(0x0611)
    stream.frame(random_shapes(rng, 3))
    stream.status(0x0612)
    return stream, {"bist_request_after_word": indices[2 * WORDS_PER_ROW]}


CASE_BUILDERS = {
    "workload": case_workload,
    "workload_w1": lambda: case_workload(1),
    "workload_w2": lambda: case_workload(2),
    "random1": lambda: case_random(201, True),
    "random2": lambda: case_random(202, False),
    "midrow_config": case_midrow_config,
    "malformed": case_malformed,
    "edges": case_edges,
    "reset": case_reset,
    "bist": case_bist,
}


# Files

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def check_order(beats):
    sequence = [beat.key[-1] for beat in beats if not beat.status]
    if sequence != sorted(sequence):
        raise RuntimeError("pixel beats out of order")


def write_beats(folder, suffix, beats):
    check_order(beats)
    write_lines(folder / f"expect{suffix}.hex", [beat.line() for beat in beats])
    write_lines(folder / f"complete{suffix}.hex", [f"{beat.complete:08x}" for beat in beats if not beat.status])
    pixel = sum(1 for beat in beats if not beat.status)
    return {"beats": len(beats), "pixel_beats": pixel, "status_beats": len(beats) - pixel}


def build(name):
    stream, events = CASE_BUILDERS[name]()
    words = stream.words
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "input.hex", [word.line() for word in words])

    meta = {"words": len(words)}
    if "reset_after_word" in events:
        split = events["reset_after_word"] + 1
        engine = Engine().run(words[split:], start=split)
        before = Engine().run(words[:events["frame_a_last_word"] + 1])
        counts = write_beats(folder, "_pre", before.output())
        meta.update({f"pre_{key}": value for key, value in counts.items()})
    else:
        engine = Engine().run(words)
    meta.update(write_beats(folder, "", engine.output()))
    rows = sum(len(frame[0]) for frame in engine.frames_done)
    meta.update({"lanes": LANES, "frames": len(engine.frames_done), "rows": rows})
    meta.update(events)

    # estimate the bench time: two cycles a word, generated rows included
    cycles = 2 * (len(words) + len(engine.frames_done) * BACKGROUND_ROWS * WORDS_PER_ROW)
    write_lines(folder / "meta.txt", [f"{key} = {value}" for key, value in meta.items()])
    print(f"case {name:14s} words {len(words):5d}  frames {meta['frames']}  rows {rows:3d}  "
          f"pixel beats {meta['pixel_beats']:5d}  status beats {meta['status_beats']:3d}  "
          f"about {cycles} cycles", flush=True)
    return cycles


def main(names):
    total = 0
    for name in names or CASE_BUILDERS:
        total += build(name)
    print(f"all cases written to {CASES}, about {total} cycles at full rate")


if __name__ == "__main__":
    main(sys.argv[1:])
