"""Edge-shift bias engine reference model"""

from dataclasses import dataclass

import numpy as np

WIDTH = 8192
PIXELS_PER_WORD = 64
WORDS_PER_ROW = WIDTH // PIXELS_PER_WORD
PIXELS_PER_BEAT = 32
BEATS_PER_ROW = WIDTH // PIXELS_PER_BEAT
BACKGROUND_ROWS = 6
REACH = 6
RUN_LIMIT = 255

FLAT, COL, COL_SLIGHT, ROW, ROW_SLIGHT, DIAG = range(6)

DIRECTIONS = {
    "E": (1, 0),
    "W": (-1, 0),
    "S": (0, 1),
    "N": (0, -1),
    "SE": (1, 1),
    "NW": (-1, -1),
    "NE": (1, -1),
    "SW": (-1, 1),
}

OPCODE_WRITE = 1
OPCODE_STATUS = 2
REGISTER_COUNT = 7

WELL_FORMED, BAD_HEADER, BAD_RANGE, TRUNCATED = range(4)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Configuration registers

def default_registers():
    registers = [0] * REGISTER_COUNT
    for k in range(8):
        registers[5] |= (4 * (k + 1) - 2) << (8 * k)
    for k in range(7):
        registers[6] |= (4 * (k + 9) - 2) << (8 * k)
    return registers


class Config:
    def __init__(self, registers=None):
        self.registers = list(default_registers() if registers is None else registers)

    def copy(self):
        return Config(self.registers)

    @property
    def bias(self):
        return np.array([signed(self.registers[a] >> (8 * k), 5) for a in range(4) for k in range(8)], np.int16)

    @property
    def off_x(self):
        return signed(self.registers[4], 5)

    @property
    def off_y(self):
        return signed(self.registers[4] >> 8, 5)

    @property
    def thresholds(self):
        low = [(self.registers[5] >> (8 * k)) & 0x7F for k in range(8)]
        high = [(self.registers[6] >> (8 * k)) & 0x7F for k in range(7)]
        return np.array(low + high, np.int16)


def config_from_fields(bias=None, off_x=0, off_y=0, thresholds=None):
    registers = default_registers()
    if bias is not None:
        for a in range(4):
            registers[a] = sum((int(bias[8 * a + k]) & 0x1F) << (8 * k) for k in range(8))
    registers[4] = (off_x & 0x1F) | ((off_y & 0x1F) << 8)
    if thresholds is not None:
        registers[5] = sum((int(thresholds[k]) & 0x7F) << (8 * k) for k in range(8))
        registers[6] = sum((int(thresholds[k + 8]) & 0x7F) << (8 * k) for k in range(7))
    return Config(registers)


# Method, one function a step

def padded(bitmap):
    return np.pad(np.asarray(bitmap, np.int16), REACH)


def neighbour(frame, dx, dy):
    height = frame.shape[0] - 2 * REACH
    width = frame.shape[1] - 2 * REACH
    return frame[REACH + dy:REACH + dy + height, REACH + dx:REACH + dx + width]


def distances(frame):
    c = neighbour(frame, 0, 0)
    result = {}
    for name, (dx, dy) in DIRECTIONS.items():
        distance = np.full(c.shape, REACH + 1, np.int16)
        for i in range(REACH, 0, -1):
            distance[neighbour(frame, i * dx, i * dy) != c] = i
        result[name] = distance
    return result


def column_run(bitmap):
    bitmap = np.asarray(bitmap, np.int16)
    run = np.empty(bitmap.shape, np.int16)
    run[0] = np.where(bitmap[0] == 1, 1, RUN_LIMIT)
    for y in range(1, bitmap.shape[0]):
        same = bitmap[y - 1] == bitmap[y]
        run[y] = np.where(same, np.minimum(run[y - 1] + 1, RUN_LIMIT), 1)
    return run


def axis_runs(d):
    return {
        "row": np.minimum(d["E"] + d["W"] - 1, 7),
        "col": np.minimum(d["S"] + d["N"] - 1, 7),
        "diag": np.minimum(d["SE"] + d["NW"] - 1, 7),
        "anti": np.minimum(d["NE"] + d["SW"] - 1, 7),
    }


def gradients(frame):
    def b(dx, dy):
        return neighbour(frame, dx, dy)

    gx = (b(1, -1) + 2 * b(1, 0) + b(1, 1)) - (b(-1, -1) + 2 * b(-1, 0) + b(-1, 1))
    gy = (b(-1, 1) + 2 * b(0, 1) + b(1, 1)) - (b(-1, -1) + 2 * b(0, -1) + b(1, -1))
    return gx, gy


def edge_class(gx, gy):
    ax = np.abs(gx)
    ay = np.abs(gy)
    conditions = [
        (ax == 0) & (ay == 0),
        4 * ax <= ay,
        2 * ax <= ay,
        4 * ay <= ax,
        2 * ay <= ax,
    ]
    return np.select(conditions, [FLAT, COL, COL_SLIGHT, ROW, ROW_SLIGHT], DIAG).astype(np.int16)


def widths(runs, edge, gx, gy):
    # Comparing the signs equals gx * gy > 0 in class DIAG and matches the lanes when a class is forced.
    diagonal = np.where((gx > 0) == (gy > 0), runs["diag"], runs["anti"])
    choices = [np.full(edge.shape, 7), runs["col"], runs["col"], runs["row"], runs["row"], diagonal]
    return np.choose(edge, choices).astype(np.int16)


def bias_index(c, edge, w):
    g = (edge == DIAG).astype(np.int16)
    return 16 * c + 8 * g + (w - 1)


def normals(gx, gy):
    nx = np.where(gx > 0, -1, 1)
    ny = np.where(gy > 0, -1, 1)
    return nx, ny


def shifts(bias, nx, ny, off_x, off_y):
    s_x = bias + nx * off_x
    s_y = bias + ny * off_y
    return s_x, s_y


def axis_coverage(c, at_edge, shift):
    feature = np.where(at_edge, np.clip(16 + shift, 0, 16), 16)
    space = np.where(at_edge, np.clip(shift, 0, 16), 0)
    return np.where(c == 1, feature, space)


def coverage(c, d, edge, nx, ny, s_x, s_y):
    # feature pixels look along the normal, background pixels against it
    toward = np.where(c == 1, 1, -1)
    edge_x = np.where(nx * toward == 1, d["E"] == 1, d["W"] == 1)
    edge_y = np.where(ny * toward == 1, d["S"] == 1, d["N"] == 1)
    cov_x = axis_coverage(c, edge_x, s_x)
    cov_y = axis_coverage(c, edge_y, s_y)
    choices = [64 * c, 4 * cov_y, 3 * cov_y + cov_x, 4 * cov_x, 3 * cov_x + cov_y, 2 * cov_x + 2 * cov_y]
    return np.choose(edge, choices)


def gray(cover, thresholds):
    return sum((cover >= t).astype(np.int16) for t in thresholds)


def lane_fields(bitmap):
    """Distances, width, gradients and class of every pixel of a frame."""
    bitmap = np.asarray(bitmap, np.int16)
    frame = padded(bitmap)
    d = distances(frame)
    d["N"] = np.minimum(column_run(bitmap), REACH + 1)
    gx, gy = gradients(frame)
    edge = edge_class(gx, gy)
    w = widths(axis_runs(d), edge, gx, gy)
    return d, w, gx, gy, edge


def coverage_frame(bitmap, config, edge=None):
    """Coverage of every pixel, optionally with the edge class given."""
    c = np.asarray(bitmap, np.int16)
    d, w, gx, gy, own = lane_fields(c)
    if edge is None:
        edge = own
    else:
        edge = np.broadcast_to(np.asarray(edge, np.int16), c.shape)
        w = widths(axis_runs(d), edge, gx, gy)
    bias = config.bias[bias_index(c, edge, w)]
    nx, ny = normals(gx, gy)
    s_x, s_y = shifts(bias, nx, ny, config.off_x, config.off_y)
    return coverage(c, d, edge, nx, ny, s_x, s_y)


def gray_frame(bitmap, config):
    return gray(coverage_frame(bitmap, config), config.thresholds)


# Stream model

@dataclass
class Word:
    cfg: int
    sof: int
    eof: int
    data: int

    def line(self):
        return f"{(self.cfg << 2) | (self.sof << 1) | self.eof:x}{self.data:016x}"


@dataclass
class Beat:
    status: int
    sol: int
    eol: int
    sof: int
    eof: int
    data: int
    key: tuple
    complete: int | None = None

    def line(self):
        flags = (self.status << 4) | (self.sol << 3) | (self.eol << 2) | (self.sof << 1) | self.eof
        return f"{flags:02x}{self.data:032x}"


def status_data(tag, opcode, count, result, frames, malformed, markers):
    return (tag | (opcode << 16) | (count << 20) | (result << 24)
            | (frames << 32) | (malformed << 48) | (markers << 56))


def beat_words(gray_row):
    nibbles = np.asarray(gray_row, np.uint8).reshape(BEATS_PER_ROW, PIXELS_PER_BEAT)
    packed = nibbles[:, 0::2] | (nibbles[:, 1::2] << 4)
    return [int.from_bytes(packed[j].tobytes(), "little") for j in range(BEATS_PER_ROW)]


def completing_position(y, j):
    """Word position (row * 128 + word) whose arrival lets beat j of row y leave."""
    if j == BEATS_PER_ROW - 1:
        # slot 0 of the next row's word 0 (or the flush word) finishes the row
        return (y + BACKGROUND_ROWS + 1) * WORDS_PER_ROW
    last = PIXELS_PER_BEAT * j + PIXELS_PER_BEAT - 1
    return (y + BACKGROUND_ROWS) * WORDS_PER_ROW + (last + REACH) // PIXELS_PER_WORD


class Engine:
    def __init__(self):
        self.beats = []
        self.frames_done = []
        self.reset()

    def reset(self):
        self.shadow = Config()
        self.active = Config()
        self.frames = 0
        self.malformed = 0
        self.markers = 0
        self.packet = None
        self.frame_words = None
        self.sequence = 0

    def run(self, words, start=0):
        for offset, word in enumerate(words):
            self.accept(start + offset, word)
        return self

    def output(self):
        return sorted(self.beats, key=lambda beat: beat.key)

    def queue(self, beat):
        beat.key = beat.key + (self.sequence,)
        self.sequence += 1
        self.beats.append(beat)

    # Packets

    def send_status(self, header, result, key):
        if result != WELL_FORMED:
            self.malformed = min(self.malformed + 1, 255)
        data = status_data(header["tag"], header["opcode"], header["count"], result,
                           self.frames, self.malformed, self.markers)
        self.queue(Beat(1, 0, 0, 0, 0, data, key))

    def header(self, index, data):
        header = {
            "opcode": (data >> 60) & 0xF,
            "count": (data >> 56) & 0xF,
            "address": (data >> 48) & 0xFF,
            "reserved": (data >> 16) & 0xFFFFFFFF,
            "tag": data & 0xFFFF,
        }
        opcode, count = header["opcode"], header["count"]
        if opcode not in (OPCODE_WRITE, OPCODE_STATUS) or header["reserved"] or (opcode == OPCODE_STATUS and count):
            self.send_status(header, BAD_HEADER, (index, 0))
        elif opcode == OPCODE_STATUS:
            self.send_status(header, WELL_FORMED, (index, 0))
        elif count == 0:
            self.send_status(header, BAD_RANGE, (index, 0))
        else:
            header["taken"] = 0
            header["writes"] = header["address"] + count <= REGISTER_COUNT
            self.packet = header

    def data_word(self, index, data):
        packet = self.packet
        if packet["writes"]:
            self.shadow.registers[packet["address"] + packet["taken"]] = data
        packet["taken"] += 1
        if packet["taken"] == packet["count"]:
            self.packet = None
            self.send_status(packet, WELL_FORMED if packet["writes"] else BAD_RANGE, (index, 0))

    # Frames

    def bitmap_word(self, index, word):
        if self.frame_words is None:
            if not word.sof:
                return
            self.active = self.shadow.copy()
            self.frame_words = []
        elif word.sof:
            self.markers = min(self.markers + 1, 255)
        self.frame_words.append((index, word.data))
        if word.eof:
            self.finish_frame()

    def finish_frame(self):
        words = self.frame_words
        self.frame_words = None
        self.frames = (self.frames + 1) % 65536
        rows = -(-len(words) // WORDS_PER_ROW)
        packed = np.zeros((rows * WORDS_PER_ROW, 8), np.uint8)
        for position, (_, data) in enumerate(words):
            packed[position] = np.frombuffer(data.to_bytes(8, "little"), np.uint8)
        bitmap = np.unpackbits(packed, axis=1, bitorder="little").reshape(rows, WIDTH)
        grays = gray_frame(bitmap, self.active)
        self.frames_done.append((bitmap, self.active.copy(), grays))

        eof_position = len(words) - 1
        eof_index = words[-1][0]
        for y in range(rows):
            data = beat_words(grays[y])
            for j in range(BEATS_PER_ROW):
                position = completing_position(y, j)
                if position <= eof_position:
                    index = words[position][0]
                    key, complete = (index, 0), index
                else:
                    generated = position - eof_position
                    key = (eof_index, generated)
                    complete = (1 << 31) | (generated << 20) | eof_index
                first, last = j == 0, j == BEATS_PER_ROW - 1
                beat = Beat(0, int(first), int(last), int(first and y == 0), int(last and y == rows - 1),
                            data[j], key, complete)
                self.queue(beat)

    # Input words

    def accept(self, index, word):
        if word.cfg:
            if self.packet is None:
                self.header(index, word.data)
            else:
                self.data_word(index, word.data)
            return
        if self.packet is not None:
            # the truncated packet is closed before the bitmap word's own markers count
            packet, self.packet = self.packet, None
            self.send_status(packet, TRUNCATED, (index, -1))
        self.bitmap_word(index, word)


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line:
                flags = int(line[0], 16)
                words.append(Word((flags >> 2) & 1, (flags >> 1) & 1, flags & 1, int(line[1:], 16)))
    return words
