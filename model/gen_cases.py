#!/usr/bin/env python3
"""Test case generator"""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ebe_model import (  # noqa: E402
    BACKGROUND_ROWS, OPCODE_STATUS, OPCODE_WRITE, REGISTER_COUNT, WIDTH, WORDS_PER_ROW, Engine, Word,
    config_from_fields,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
LANES = 32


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


# Configurations

def random_fields(rng):
    bias = rng.integers(-16, 16, 32)
    off_x, off_y = (int(value) for value in rng.integers(-16, 16, 2))
    thresholds = np.sort(rng.integers(0, 67, 15))
    return config_from_fields(bias, off_x, off_y, thresholds).registers


def random_registers(rng):
    return [int.from_bytes(rng.bytes(8), "little") for _ in range(REGISTER_COUNT)]


# Cases

def case_workload():
    rng = np.random.default_rng(101)
    rows = 24
    y, x = np.mgrid[0:rows, 0:WIDTH]
    bitmap = (((x + y) % 4) < 2).astype(np.uint8)
    bias = rng.integers(-8, 9, 32)
    bias[bias == 0] = 3
    registers = config_from_fields(bias, 3, -2).registers
    stream = Stream()
    stream.write(0, registers[:5], 0x0001)
    stream.frame(bitmap)
    return stream, {}


def case_random(seed, sorted_thresholds):
    rng = np.random.default_rng(seed)
    stream = Stream()
    if sorted_thresholds:
        registers = random_fields(rng)
    else:
        registers = random_registers(rng)
    stream.write(0, registers, 0x0010 + seed % 16)
    stream.frame(random_shapes(rng, 20))
    stream.status(0x0020 + seed % 16)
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
    indices = stream.frame(random_shapes(rng, 5), inserts=inserts)
    reset_after = indices[2 * WORDS_PER_ROW + 40]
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
