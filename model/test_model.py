"""Reference model checks"""

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ebe_model as m  # noqa: E402
import gen_cases  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
DEFAULT_THRESHOLDS = [4 * i - 2 for i in range(1, 16)]


def blank(rows, width=64):
    return np.zeros((rows, width), np.uint8)


def width_map(bitmap):
    return m.lane_fields(bitmap)[1]


def header(opcode, count, address, tag, reserved=0):
    return (opcode << 60) | (count << 56) | (address << 48) | (reserved << 16) | tag


def cfg(data):
    return m.Word(1, 0, 0, data)


def bitmap_word(data=0, sof=0, eof=0):
    return m.Word(0, sof, eof, data)


def statuses(engine):
    result = []
    for beat in engine.output():
        if beat.status:
            data = beat.data
            result.append({
                "tag": data & 0xFFFF, "opcode": (data >> 16) & 0xF, "count": (data >> 20) & 0xF,
                "result": (data >> 24) & 0xFF, "frames": (data >> 32) & 0xFFFF,
                "malformed": (data >> 48) & 0xFF, "markers": (data >> 56) & 0xFF,
            })
    return result


# Scalar reference, pixel by pixel

def scalar_gray(bitmap, x, y, config):
    rows, columns = bitmap.shape

    def b(px, py):
        return int(bitmap[py, px]) if 0 <= px < columns and 0 <= py < rows else 0

    c = b(x, y)
    d = {}
    for name, (dx, dy) in m.DIRECTIONS.items():
        d[name] = next((i for i in range(1, 7) if b(x + i * dx, y + i * dy) != c), 7)

    gx = (b(x + 1, y - 1) + 2 * b(x + 1, y) + b(x + 1, y + 1)) - (b(x - 1, y - 1) + 2 * b(x - 1, y) + b(x - 1, y + 1))
    gy = (b(x - 1, y + 1) + 2 * b(x, y + 1) + b(x + 1, y + 1)) - (b(x - 1, y - 1) + 2 * b(x, y - 1) + b(x + 1, y - 1))
    ax, ay = abs(gx), abs(gy)
    if ax == 0 and ay == 0:
        edge = m.FLAT
    elif 4 * ax <= ay:
        edge = m.COL
    elif 2 * ax <= ay < 4 * ax:
        edge = m.COL_SLIGHT
    elif 4 * ay <= ax:
        edge = m.ROW
    elif 2 * ay <= ax < 4 * ay:
        edge = m.ROW_SLIGHT
    else:
        edge = m.DIAG

    if edge == m.FLAT:
        w = 7
    elif edge in (m.ROW, m.ROW_SLIGHT):
        w = min(d["E"] + d["W"] - 1, 7)
    elif edge in (m.COL, m.COL_SLIGHT):
        w = min(d["S"] + d["N"] - 1, 7)
    elif gx * gy > 0:
        w = min(d["SE"] + d["NW"] - 1, 7)
    else:
        w = min(d["NE"] + d["SW"] - 1, 7)

    bias = int(config.bias[16 * c + 8 * int(edge == m.DIAG) + (w - 1)])
    nx = -1 if gx > 0 else 1
    ny = -1 if gy > 0 else 1
    s_x = bias + nx * config.off_x
    s_y = bias + ny * config.off_y

    def axis(normal, forward, backward, shift):
        if c == 1:
            at_edge = (forward if normal == 1 else backward) == 1
            return min(max(16 + shift, 0), 16) if at_edge else 16
        at_edge = (backward if normal == 1 else forward) == 1
        return min(max(shift, 0), 16) if at_edge else 0

    cov_x = axis(nx, d["E"], d["W"], s_x)
    cov_y = axis(ny, d["S"], d["N"], s_y)
    cover = [64 * c, 4 * cov_y, 3 * cov_y + cov_x, 4 * cov_x, 3 * cov_x + cov_y, 2 * cov_x + 2 * cov_y][edge]
    return sum(1 for t in config.thresholds if cover >= t)


def random_config(rng):
    return m.config_from_fields(rng.integers(-16, 16, 32), int(rng.integers(-16, 16)), int(rng.integers(-16, 16)),
                                np.sort(rng.integers(0, 70, 15)))


# Method

def test_identity_with_zero_bias():
    rng = np.random.default_rng(1)
    bitmap = (rng.random((20, 200)) < 0.4).astype(np.uint8)
    assert np.array_equal(m.gray_frame(bitmap, m.Config()), 15 * bitmap)


@pytest.mark.parametrize("seed", [11, 12, 13, 14])
def test_matches_scalar_reference(seed):
    rng = np.random.default_rng(seed)
    bitmap = (rng.random((14, 40)) < 0.2 + 0.15 * (seed % 3)).astype(np.uint8)
    config = random_config(rng)
    grays = m.gray_frame(bitmap, config)
    for y in range(bitmap.shape[0]):
        for x in range(bitmap.shape[1]):
            assert grays[y, x] == scalar_gray(bitmap, x, y, config), (x, y)


def test_tall_bar_edges_read_same_width():
    bitmap = blank(20)
    bitmap[3:13, 20:50] = 1
    w = width_map(bitmap)
    assert w[3, 35] == 7
    assert w[12, 35] == 7

    # feature entry of width 7 pulls both edges in by a quarter pixel
    bias = np.zeros(32, int)
    bias[16 + 6] = -4
    grays = m.gray_frame(bitmap, m.config_from_fields(bias))
    assert grays[3, 35] == 12
    assert grays[12, 35] == 12


def check_bar_widths():
    for width in (5, 6):
        # vertical bar: the two edge columns read the row run
        bitmap = blank(30)
        bitmap[:, 20:20 + width] = 1
        d, w, _, _, edge = m.lane_fields(bitmap)
        assert np.all(m.axis_runs(d)["row"][8:22, 20:20 + width] == width)
        assert np.all(edge[8:22, [20, 19 + width]] == m.ROW)
        assert np.all(w[8:22, [20, 19 + width]] == width)

        # horizontal bar: the top and bottom rows read the column run
        bitmap = blank(30)
        bitmap[10:10 + width, :] = 1
        d, w, _, _, edge = m.lane_fields(bitmap)
        assert np.all(m.axis_runs(d)["col"][10:10 + width, 10:50] == width)
        assert np.all(edge[[10, 9 + width], 10:50] == m.COL)
        assert np.all(w[[10, 9 + width], 10:50] == width)


def test_bar_widths_are_exact():
    check_bar_widths()


def wrong_axis_runs(d):
    return {
        "row": np.minimum(d["E"] + d["W"], 7),
        "col": np.minimum(d["S"] + d["N"], 7),
        "diag": np.minimum(d["SE"] + d["NW"], 7),
        "anti": np.minimum(d["NE"] + d["SW"], 7),
    }


@pytest.mark.xfail(strict=True, raises=AssertionError, reason="width without the shared pixel must be caught")
def test_wrong_width_rule_is_caught(monkeypatch):
    monkeypatch.setattr(m, "axis_runs", wrong_axis_runs)
    check_bar_widths()


def test_width_follows_edge_class():
    # the line end is a horizontal edge, so it reads the run along the column
    bitmap = blank(30)
    bitmap[5:25, 30:33] = 1
    _, w, _, _, edge = m.lane_fields(bitmap)
    assert list(edge[5, 30:33]) == [m.DIAG, m.COL, m.DIAG]
    assert list(w[5, 30:33]) == [3, 7, 3]
    assert list(edge[6, 30:33]) == [m.ROW, m.FLAT, m.ROW]
    assert list(w[6, 30:33]) == [3, 7, 3]
    assert list(w[24, 30:33]) == [3, 7, 3]

    # a single-pixel line reads its full length at the ends
    bitmap = blank(30)
    bitmap[5:25, 30] = 1
    _, w, _, _, edge = m.lane_fields(bitmap)
    assert edge[5, 30] == m.COL and edge[24, 30] == m.COL
    assert w[5, 30] == 7 and w[24, 30] == 7


def test_rectangle_corners_read_diagonal_run():
    bitmap = blank(20)
    bitmap[5:11, 20:24] = 1
    _, w, gx, gy, edge = m.lane_fields(bitmap)
    corners = [(5, 20), (5, 23), (10, 20), (10, 23)]
    assert all(edge[y, x] == m.DIAG for y, x in corners)

    # top left and bottom right run along SE, the other two along NE
    assert [int(np.sign(gx[y, x] * gy[y, x])) for y, x in corners] == [1, -1, -1, 1]
    assert [int(w[y, x]) for y, x in corners] == [4, 4, 4, 4]
    assert list(w[5, 21:23]) == [6, 6]
    assert list(w[7:9, 20]) == [4, 4]

    # a feature entry of width 4 reaches the corners through the diagonal group
    bias = np.zeros(32, int)
    bias[16 + 8 + 3] = -8
    grays = m.gray_frame(bitmap, m.config_from_fields(bias))
    assert [int(grays[y, x]) for y, x in corners] == [8, 8, 8, 8]


def test_default_thresholds():
    config = m.Config()
    assert list(config.thresholds) == DEFAULT_THRESHOLDS
    cover = np.arange(65)
    grays = m.gray(cover, config.thresholds)
    assert [int(grays[4 * k]) for k in range(17)] == [min(k, 15) for k in range(17)]
    assert grays[1] == 0 and grays[2] == 1 and grays[57] == 14 and grays[58] == 15


def test_column_run_saturates():
    bitmap = blank(300, 8)
    bitmap[:, 2] = 1
    bitmap[5:, 4] = 1
    run = m.column_run(bitmap)
    assert run[0, 2] == 1 and run[253, 2] == 254 and run[254, 2] == 255 and run[299, 2] == 255
    assert np.all(run[:, 0] == 255)
    assert run[4, 4] == 255 and run[5, 4] == 1 and run[6, 4] == 2


def test_column_run_matches_window():
    rng = np.random.default_rng(3)
    bitmap = (rng.random((40, 60)) < 0.5).astype(np.uint8)
    window = m.distances(m.padded(bitmap))["N"]
    assert np.array_equal(np.minimum(m.column_run(bitmap), 7), window)


# Stream

def test_status_beat_packing():
    engine = m.Engine().run([cfg(header(2, 0, 0, 0xBEEF))])
    beat = engine.output()[0]
    assert beat.line() == "10" + "0" * 16 + "000000000002beef"

    engine = m.Engine().run([
        cfg(header(0, 5, 0, 0x0001)),
        bitmap_word(sof=1), bitmap_word(sof=1), bitmap_word(eof=1),
        cfg(header(2, 0, 0, 0x1234)),
    ])
    beat = [beat for beat in engine.output() if beat.status][-1]
    assert beat.line() == "10" + "0" * 16 + "0101000100021234"


def test_pixel_beat_packing():
    assert m.beat_words(np.tile(np.arange(16), 512))[0] == int("fedcba9876543210" * 2, 16)


def test_bad_headers():
    words = [
        cfg(header(3, 0, 0, 0x0001)),
        cfg(header(1, 1, 0, 0x0002, reserved=0x100)),
        cfg(header(2, 1, 0, 0x0003)),
        cfg(header(2, 0, 0, 0x0004)),
    ]
    found = statuses(m.Engine().run(words))
    assert [s["result"] for s in found] == [1, 1, 1, 0]
    assert [s["malformed"] for s in found] == [1, 2, 3, 3]
    assert found[1]["opcode"] == 1 and found[1]["count"] == 1


def test_bad_header_next_word_is_header():
    engine = m.Engine().run([cfg(header(7, 1, 0, 0x0001)), cfg(header(2, 0, 0, 0x0002))])
    assert [(s["tag"], s["result"]) for s in statuses(engine)] == [(1, 1), (2, 0)]


def test_bad_range_writes_nothing():
    words = [
        cfg(header(1, 0, 0, 0x0001)),
        cfg(header(1, 2, 6, 0x0002)), cfg(0x0F0F), cfg(0x0F0F),
        cfg(header(1, 1, 4, 0x0003)), cfg(0x0102),
    ]
    engine = m.Engine().run(words)
    assert [s["result"] for s in statuses(engine)] == [2, 2, 0]
    assert engine.shadow.registers[6] == m.default_registers()[6]
    assert engine.shadow.off_x == 2 and engine.shadow.off_y == 1


def test_truncated_packet_keeps_written_registers():
    words = [
        cfg(header(1, 3, 3, 0x0001)), cfg(0x1F), cfg(0x0304),
        bitmap_word(0xFFFF, sof=1, eof=1),
    ]
    engine = m.Engine().run(words)
    found = statuses(engine)
    assert found[0]["result"] == 3 and found[0]["frames"] == 0 and found[0]["malformed"] == 1
    assert engine.active.bias[24] == -1
    assert engine.active.off_x == 4 and engine.active.off_y == 3
    assert len(engine.frames_done) == 1


def test_truncated_out_of_range_packet_writes_nothing():
    words = [
        cfg(header(1, 3, 5, 0x0001)), cfg(0x0F0F), cfg(0x0F0F),
        bitmap_word(0xFFFF, eof=1),
        cfg(header(2, 0, 0, 0x0002)),
    ]
    engine = m.Engine().run(words)
    found = statuses(engine)
    assert [(s["result"], s["malformed"], s["frames"]) for s in found] == [(3, 1, 0), (0, 1, 0)]
    assert engine.shadow.registers == m.default_registers()


def test_sof_inside_frame_is_counted():
    words = [bitmap_word(1, sof=1)] + [bitmap_word(0, sof=1)] * 300 + [bitmap_word(eof=1), cfg(header(2, 0, 0, 9))]
    engine = m.Engine().run(words)
    found = statuses(engine)
    assert found[0]["markers"] == 255 and found[0]["frames"] == 1
    assert engine.frames_done[0][0].shape == (3, m.WIDTH)


def test_frame_assembly_and_shadow():
    words = [
        bitmap_word(0xFF),
        cfg(header(1, 1, 4, 0x0001)), cfg(0x0305),
        bitmap_word(0x0F, sof=1),
        cfg(header(1, 1, 4, 0x0002)), cfg(0x0000),
        bitmap_word(0xF0, eof=1),
        bitmap_word(0xFF),
    ]
    engine = m.Engine().run(words)
    bitmap, config, _ = engine.frames_done[0]
    assert bitmap.shape == (1, m.WIDTH)
    assert bitmap[0, :4].tolist() == [1, 1, 1, 1] and bitmap[0, 64 + 4] == 1 and bitmap[0, 128:].sum() == 0
    assert config.off_x == 5 and config.off_y == 3
    assert engine.shadow.off_x == 0

    pixels = [beat for beat in engine.output() if not beat.status]
    assert len(pixels) == m.BEATS_PER_ROW
    assert (pixels[0].sol, pixels[0].sof, pixels[-1].eol, pixels[-1].eof) == (1, 1, 1, 1)
    assert pixels[0].complete == (1 << 31) | (767 << 20) | 6
    assert pixels[1].complete == (1 << 31) | (768 << 20) | 6
    assert pixels[-1].complete == (1 << 31) | (895 << 20) | 6


def test_completing_words():
    rows = 8
    words = [bitmap_word(sof=int(i == 0), eof=int(i == rows * 128 - 1)) for i in range(rows * 128)]
    pixels = [beat for beat in m.Engine().run(words).output() if not beat.status]
    assert [beat.complete for beat in pixels[:4]] == [768, 769, 769, 770]
    assert pixels[254].complete == 768 + 127
    assert pixels[255].complete == 896
    assert pixels[256 + 255].complete == (1 << 31) | (1 << 20) | 1023
    assert pixels[-1].complete == (1 << 31) | (769 << 20) | 1023


# Generated cases

@pytest.mark.parametrize("name", sorted(path.name for path in CASES.glob("*") if path.is_dir()))
def test_case_files_are_current(name):
    folder = CASES / name
    meta = dict(line.split(" = ") for line in (folder / "meta.txt").read_text().splitlines())
    words = m.read_words(folder / "input.hex")
    assert len(words) == int(meta["words"])
    start = int(meta.get("reset_after_word", -1)) + 1
    engine = m.Engine().run(words[start:], start=start)
    beats = engine.output()
    assert (folder / "expect.hex").read_text().split() == [beat.line() for beat in beats]
    complete = [f"{beat.complete:08x}" for beat in beats if not beat.status]
    assert (folder / "complete.hex").read_text().split() == complete
    assert int(meta["pixel_beats"]) == len(complete) and int(meta["beats"]) == len(beats)
    assert all(value.isdigit() for value in meta.values())

    # interrupted frame of the reset case
    if "frame_a_last_word" in meta:
        before = m.Engine().run(words[:int(meta["frame_a_last_word"]) + 1]).output()
        assert (folder / "expect_pre.hex").read_text().split() == [beat.line() for beat in before]
        assert int(meta["pre_beats"]) == len(before)


@pytest.mark.parametrize("name", ["random1", "random2"])
def test_random_cases_reach_every_lane(name):
    engine = m.Engine().run(m.read_words(CASES / name / "input.hex"))
    seen = gen_cases.Situations()
    for bitmap, config, _ in engine.frames_done:
        seen.add(bitmap, config)
    assert not seen.missing_stuck().any()
    assert not seen.missing_gradients().any()
    assert not seen.missing_flips().any()


def test_reset_interrupts_beats_in_flight():
    meta = dict(line.split(" = ") for line in (CASES / "reset" / "meta.txt").read_text().splitlines())
    complete = [int(line, 16) for line in (CASES / "reset" / "complete_pre.hex").read_text().split()]
    reset_after = int(meta["reset_after_word"])
    left = [word for word in complete if word <= reset_after]
    assert len(left) >= 2 * m.BEATS_PER_ROW and len(left) < len(complete)
    assert sum(1 for word in left if word > reset_after - 8) > 0
