#!/usr/bin/env python3
"""Static IR drop of a sign-off run and maps of the drop on each rail"""

import argparse
import csv
import json
import re
import sys
import zlib
from pathlib import Path

import numpy as np

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
NETS = ("VDD", "VSS")
LIMIT_PERCENT = 3.0
PHYSICAL = ("FILLER", "TAP", "DECAP", "PHY_")
COLOURS = [
    (0.00, (48, 18, 59)),
    (0.15, (65, 105, 225)),
    (0.35, (30, 190, 220)),
    (0.55, (120, 235, 90)),
    (0.72, (240, 210, 50)),
    (0.86, (245, 120, 30)),
    (1.00, (150, 15, 10)),
]
BACKGROUND = (255, 255, 255)
NO_CELLS = (200, 200, 200)
MACRO_EDGE = (90, 90, 90)
TEXT = (0, 0, 0)
WORST = (255, 0, 255)


class MapError(Exception):
    pass


def read_voltages(path, net):
    """Node voltages of one rail, as arrays of x, y and volts, with the layer and instance of each node"""
    if not path.is_file():
        raise MapError(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise MapError(f"{path}: columns {header}, expected {', '.join(COLUMNS)}")
        names, layers, values = [], [], []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS) or row[1] != net:
                raise MapError(f"{path}:{number}: unreadable row {row}")
            try:
                values.append((float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise MapError(f"{path}:{number}: unreadable row {row}") from None
            names.append(row[0])
            layers.append(row[2])
    if not values:
        raise MapError(f"{path}: no nodes")
    table = np.array(values)
    if not np.all(np.isfinite(table)):
        raise MapError(f"{path}: a coordinate or voltage is not finite")
    return table[:, 0], table[:, 1], table[:, 2], names, layers


def read_log(path):
    """Supply voltage and worst drop that the solver printed"""
    if not path.is_file():
        raise MapError(f"{path} is missing")
    text = path.read_text()
    supply = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", text, re.M)
    worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+)\s*V", text, re.M)
    if not supply or not worst:
        raise MapError(f"{path}: no supply voltage or worst drop")
    try:
        return float(supply.group(1)), float(worst.group(1))
    except ValueError:
        raise MapError(f"{path}: unreadable supply voltage or worst drop") from None


def read_bumps(path):
    if not path.is_file():
        raise MapError(f"{path} is missing")
    bumps = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["name", "net", "x", "y"]:
            raise MapError(f"{path}: columns {reader.fieldnames}, expected name, net, x, y")
        for row in reader:
            try:
                bumps.append((row["name"], row["net"], float(row["x"]), float(row["y"])))
            except (TypeError, ValueError):
                raise MapError(f"{path}: unreadable row {row}") from None
            if row["net"] not in NETS:
                raise MapError(f"{path}: unknown net in {row}")
    if not bumps:
        raise MapError(f"{path}: no bumps")
    return bumps


def read_pad(path):
    if not path.is_file():
        raise MapError(f"{path} is missing")
    match = re.search(r"^set bump_pad\s+(\S+)", path.read_text(), re.M)
    try:
        return float(match.group(1))
    except (AttributeError, ValueError):
        raise MapError(f"{path}: no bump_pad") from None


def read_plan(path):
    """Core box and macro boxes of the floorplan"""
    if not path.is_file():
        raise MapError(f"{path} is missing")
    try:
        plan = json.loads(path.read_text())
        core = [float(value) for value in plan["core"]]
        macros = [(macro["x"], macro["y"], macro["width"], macro["height"]) for macro in plan["macros"]]
    except (ValueError, KeyError, TypeError) as error:
        raise MapError(f"{path}: unreadable core or macro list ({error})") from None
    if len(core) != 4 or not macros:
        raise MapError(f"{path}: no core box or no macros")
    return core, macros


def colour_of(fraction):
    """Colour scale from 0 to 1"""
    fraction = np.clip(fraction, 0.0, 1.0)
    stops = np.array([stop for stop, _ in COLOURS])
    table = np.array([colour for _, colour in COLOURS], dtype=float)
    channels = [np.interp(fraction, stops, table[:, channel]) for channel in range(3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


FONT = {
    "0": "0e 11 13 15 19 11 0e", "1": "04 0c 04 04 04 04 0e", "2": "0e 11 01 02 04 08 1f",
    "3": "1f 02 04 02 01 11 0e", "4": "02 06 0a 12 1f 02 02", "5": "1f 10 1e 01 01 11 0e",
    "6": "06 08 10 1e 11 11 0e", "7": "1f 01 02 04 08 08 08", "8": "0e 11 11 0e 11 11 0e",
    "9": "0e 11 11 0f 01 02 0c",
    "A": "0e 11 11 11 1f 11 11", "B": "1e 11 11 1e 11 11 1e", "C": "0e 11 10 10 10 11 0e",
    "D": "1c 12 11 11 11 12 1c", "E": "1f 10 10 1e 10 10 1f", "F": "1f 10 10 1e 10 10 10",
    "G": "0e 11 10 17 11 11 0f", "H": "11 11 11 1f 11 11 11", "I": "0e 04 04 04 04 04 0e",
    "J": "07 02 02 02 02 12 0c", "K": "11 12 14 18 14 12 11", "L": "10 10 10 10 10 10 1f",
    "M": "11 1b 15 15 11 11 11", "N": "11 11 19 15 13 11 11", "O": "0e 11 11 11 11 11 0e",
    "P": "1e 11 11 1e 10 10 10", "Q": "0e 11 11 11 15 12 0d", "R": "1e 11 11 1e 14 12 11",
    "S": "0f 10 10 0e 01 01 1e", "T": "1f 04 04 04 04 04 04", "U": "11 11 11 11 11 11 0e",
    "V": "11 11 11 11 11 0a 04", "W": "11 11 11 15 15 15 0a", "X": "11 11 0a 04 0a 11 11",
    "Y": "11 11 11 0a 04 04 04", "Z": "1f 01 02 04 08 10 1f",
    "a": "00 00 0e 01 0f 11 0f", "b": "10 10 16 19 11 11 1e", "c": "00 00 0e 10 10 11 0e",
    "d": "01 01 0d 13 11 11 0f", "e": "00 00 0e 11 1f 10 0e", "f": "06 09 08 1c 08 08 08",
    "g": "00 0f 11 11 0f 01 0e", "h": "10 10 16 19 11 11 11", "i": "04 00 0c 04 04 04 0e",
    "j": "02 00 06 02 02 12 0c", "k": "10 10 12 14 18 14 12", "l": "0c 04 04 04 04 04 0e",
    "m": "00 00 1a 15 15 11 11", "n": "00 00 16 19 11 11 11", "o": "00 00 0e 11 11 11 0e",
    "p": "00 00 1e 11 1e 10 10", "q": "00 00 0d 13 0f 01 01", "r": "00 00 16 19 10 10 10",
    "s": "00 00 0e 10 0e 01 1e", "t": "08 08 1c 08 08 09 06", "u": "00 00 11 11 11 13 0d",
    "v": "00 00 11 11 11 0a 04", "w": "00 00 11 11 15 15 0a", "x": "00 00 11 0a 04 0a 11",
    "y": "00 00 11 11 0f 01 0e", "z": "00 00 1f 02 04 08 1f",
    " ": "00 00 00 00 00 00 00", ".": "00 00 00 00 00 0c 0c", ",": "00 00 00 00 0c 04 08",
    "%": "18 19 02 04 08 13 03", ":": "00 0c 0c 00 0c 0c 00", "(": "02 04 08 08 08 04 02",
    ")": "08 04 02 02 02 04 08", "_": "00 00 00 00 00 00 1f", "-": "00 00 00 1f 00 00 00",
    "+": "00 04 04 1f 04 04 00", "/": "00 01 02 04 08 10 00", "=": "00 00 1f 00 1f 00 00",
}


def text_mask(text, size):
    """Text in a 5 by 7 font, each dot size pixels square, one column of space between characters"""
    columns = []
    for character in text:
        if character not in FONT:
            raise MapError(f"no glyph for '{character}' in '{text}'")
        rows = [int(value, 16) for value in FONT[character].split()]
        glyph = np.array([[(row >> (4 - bit)) & 1 for bit in range(5)] for row in rows], dtype=bool)
        columns.append(np.pad(glyph, ((0, 0), (0, 1))))
    mask = np.concatenate(columns, axis=1)
    return np.kron(mask, np.ones((size, size), dtype=bool))


def put_text(image, text, left, top, size=2, colour=TEXT):
    mask = text_mask(text, size)
    rows = min(mask.shape[0], image.shape[0] - top)
    columns = min(mask.shape[1], image.shape[1] - left)
    if rows <= 0 or columns <= 0:
        raise MapError(f"'{text}' falls outside the picture")
    area = image[top:top + rows, left:left + columns]
    area[mask[:rows, :columns]] = colour
    return mask.shape[1]


def rectangle(image, left, top, right, bottom, colour, thickness=1):
    for offset in range(thickness):
        image[top + offset, left:right + 1] = colour
        image[bottom - offset, left:right + 1] = colour
        image[top:bottom + 1, left + offset] = colour
        image[top:bottom + 1, right - offset] = colour


def write_png(path, image):
    """RGB image as PNG, one filter byte a row"""
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return len(data).to_bytes(4, "big") + body + zlib.crc32(body).to_bytes(4, "big")

    header = width.to_bytes(4, "big") + height.to_bytes(4, "big") + bytes([8, 2, 0, 0, 0])
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def pixel_box(box, die, scale):
    """Rows and columns of a box given as x0, y0, x1, y1 in um"""
    x0, y0, x1, y1 = box
    return (int(round((die[1] - y1) * scale)), int(round((die[1] - y0) * scale)),
            int(round(x0 * scale)), int(round(x1 * scale)))


def drop_map(x, y, drop, die, scale, core, macros):
    """Worst drop in each pixel of the core, gaps between nodes closed from their neighbours, macros left out"""
    width = int(round(die[0] * scale))
    height = int(round(die[1] * scale))
    grid = np.full((height, width), np.nan)
    columns = np.clip((x * scale).astype(int), 0, width - 1)
    rows = np.clip(((die[1] - y) * scale).astype(int), 0, height - 1)
    order = np.argsort(drop)
    grid[rows[order], columns[order]] = drop[order]

    # Close gaps of a few pixels between nodes
    # Each cell gives one node on one rail, so a rail's nodes stand a cell apart, on every other row.
    for _ in range(4):
        empty = np.isnan(grid)
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=np.nan)
        neighbours = np.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                               for dy in (-1, 0, 1) for dx in (-1, 0, 1) if dy or dx])
        counts = np.sum(~np.isnan(neighbours), axis=0)
        means = np.nansum(neighbours, axis=0) / np.maximum(counts, 1)
        fill = empty & (counts > 0)
        grid[fill] = means[fill]

    # Blank the margin outside the core and the macros, whose inside the solver does not report
    top, bottom, left, right = pixel_box(core, die, scale)
    inside = np.zeros_like(grid, dtype=bool)
    inside[top:bottom, left:right] = True
    for mx, my, mw, mh in macros:
        top, bottom, left, right = pixel_box((mx, my, mx + mw, my + mh), die, scale)
        inside[top:bottom + 1, left:right + 1] = False
    grid[~inside] = np.nan
    return grid


def panel(net, run, factor, grid, scale, die, limit_mv, supply, bumps, pad, macros, worst):
    margin = 12
    title_height = 30
    bar_width = 16
    label_width = 8 + 6 * 2 * len("18.90 mV 3.0%") + margin
    key_height = 50
    map_height, map_width = grid.shape
    width = margin + map_width + 2 * margin + bar_width + label_width
    height = title_height + map_height + key_height
    image = np.full((height, width, 3), BACKGROUND, dtype=np.uint8)
    top = title_height
    left = margin

    # Drop map
    body = np.empty((map_height, map_width, 3), dtype=np.uint8)
    body[:] = NO_CELLS
    known = ~np.isnan(grid)
    body[known] = colour_of(grid[known] / limit_mv)
    image[top:top + map_height, left:left + map_width] = body
    rectangle(image, left - 1, top - 1, left + map_width, top + map_height, TEXT)

    # Macro outlines
    for mx, my, mw, mh in macros:
        row0, row1, column0, column1 = pixel_box((mx, my, mx + mw, my + mh), die, scale)
        rectangle(image, left + column0, top + row0, left + column1, top + row1, MACRO_EDGE)

    # Bump pads and centres
    half = pad / 2
    for name, bump_net, bx, by in bumps:
        colour = (255, 255, 255) if bump_net == "VDD" else (0, 0, 0)
        row0, row1, column0, column1 = pixel_box((bx - half, by - half, bx + half, by + half), die, scale)
        rectangle(image, left + column0, top + row0, left + column1, top + row1, colour, thickness=2)
        centre_x = left + int(round(bx * scale))
        centre_y = top + int(round((die[1] - by) * scale))
        image[centre_y - 4:centre_y + 5, centre_x - 1:centre_x + 2] = colour
        image[centre_y - 1:centre_y + 2, centre_x - 4:centre_x + 5] = colour
        put_text(image, bump_net, left + column0 + 5, top + row0 + 5, colour=colour)

    # Worst node
    worst_x = left + int(round(worst[0] * scale))
    worst_y = top + int(round((die[1] - worst[1]) * scale))
    rectangle(image, worst_x - 5, max(worst_y - 5, 0), worst_x + 5, worst_y + 5, WORST, thickness=2)

    # Colour scale from 0 to the limit
    bar_left = left + map_width + 2 * margin
    levels = np.linspace(1.0, 0.0, map_height)
    image[top:top + map_height, bar_left:bar_left + bar_width] = colour_of(levels)[:, None, :]
    rectangle(image, bar_left - 1, top - 1, bar_left + bar_width, top + map_height, TEXT)
    for percent in np.arange(0.0, LIMIT_PERCENT + 0.001, 0.5):
        millivolts = percent / 100 * supply * 1000
        row = top + int(round((1 - millivolts / limit_mv) * (map_height - 1)))
        image[row, bar_left + bar_width:bar_left + bar_width + 5] = TEXT
        put_text(image, f"{millivolts:5.2f} mV {percent:.1f}%", bar_left + bar_width + 8, row - 7)

    # Title and key
    put_text(image, f"{net} drop at {factor:g} x peak power of {supply:.2f} V, run {run}", left, 8)
    key_top = top + map_height + 12
    put_text(image, "white/black square: VDD/VSS bump pad", left, key_top)
    put_text(image, "magenta: worst node, grey: macros", left, key_top + 20)
    return image


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", nargs="?", default="build/signoff/ebe", help="folder of a sign-off run")
    parser.add_argument("--run", required=True, help="name of the run, printed and written into the picture")
    parser.add_argument("--bumps", default="build/flow/bumps.csv")
    parser.add_argument("--bump-settings", default="build/flow/bumps.tcl")
    parser.add_argument("--plan", default="build/flow/plan.json")
    parser.add_argument("--factor", type=float, default=1.25, help="workload power against the peak")
    parser.add_argument("--png", default="doc/ebe_ir_rails.png")
    parser.add_argument("--nets", nargs="+", choices=NETS, default=["VDD"],
                        help="rails to draw, one map each, stacked in this order")
    parser.add_argument("--width", type=int, default=480, help="width of the map in pixels")
    args = parser.parse_args()
    folder = Path(args.signoff)

    try:
        # Run figures
        report_path = folder / "report.json"
        if not report_path.is_file():
            raise MapError(f"{report_path} is missing")
        try:
            figures = json.loads(report_path.read_text())["figures"]
        except (ValueError, KeyError, TypeError) as error:
            raise MapError(f"{report_path}: no figures ({error})") from None
        # A run of some checks alone gives no die size: the floorplan's is taken then
        try:
            if "die_width_um" in figures:
                die = (float(figures["die_width_um"]), float(figures["die_height_um"]))
            else:
                plan_die = json.loads(Path(args.plan).read_text())["die"]
                die = (float(plan_die[2]) - float(plan_die[0]), float(plan_die[3]) - float(plan_die[1]))
                print(f"ir_map: the run gives no die size; {args.plan} gives {die[0]:.3f} x {die[1]:.3f} um")
            reported_mv = float(figures["ir_drop_mv"]) if "ir_drop_mv" in figures else None
        except (ValueError, KeyError, TypeError, OSError) as error:
            raise MapError(f"{report_path}: no die size ({error})") from None
        print(f"ir_map: run {args.run}, {folder}, die {die[0]:.3f} x {die[1]:.3f} um")

        # Node voltages of each rail
        results = {}
        for net in NETS:
            supply, logged = read_log(folder / "ir" / f"{net}.log")
            x, y, volts, names, layers = read_voltages(folder / "ir" / f"{net}.voltage.csv", net)
            drop = volts if net == "VSS" else supply - volts
            if net == "VSS" and supply != 0.0:
                raise MapError(f"{net}.log: supply {supply} V, expected 0")
            # Name a logic cell where fill cells share the worst voltage
            tied = np.flatnonzero(drop >= drop.max() - 1e-9)
            logic = [index for index in tied if not names[index].startswith(PHYSICAL)]
            worst = int(logic[0] if logic else tied[0])
            ties = len(tied)
            results[net] = {"supply": supply, "x": x, "y": y, "drop": drop, "worst": worst, "ties": ties,
                            "name": names[worst], "layer": layers[worst], "logged": logged}
            print(f"ir_map: {net}: {len(drop)} nodes from {net}.voltage.csv")

        # Supply of the VDD solve
        supply = results["VDD"]["supply"]
        if not 0.3 < supply < 1.5:
            raise MapError(f"VDD.log: supply {supply} V is out of range")
        limit_mv = LIMIT_PERCENT / 100 * supply * 1000
        for net, result in results.items():
            worst_mv = result["drop"][result["worst"]] * 1000
            if abs(worst_mv - result["logged"] * 1000) > 0.006 * result["logged"] * 1000 + 0.05:
                raise MapError(f"{net}: worst drop {worst_mv:.2f} mV from the nodes, {result['logged'] * 1000:.2f} "
                               f"mV in {net}.log")
        if reported_mv is None:
            print("ir_map: report.json gives no drop figure; the rails' logs alone were compared with the nodes")
        elif abs(results["VDD"]["drop"][results["VDD"]["worst"]] * 1000 - reported_mv) > 0.01 and \
                abs(results["VSS"]["drop"][results["VSS"]["worst"]] * 1000 - reported_mv) > 0.01:
            raise MapError(f"report.json gives {reported_mv:.3f} mV, which neither rail's nodes give")

        # Worst drop at the peak and scaled
        # The static solve is linear in the sink currents, so every node's drop scales with the power.
        print(f"ir_map: supply {supply:.3f} V, limit {LIMIT_PERCENT:.1f}% = {limit_mv:.2f} mV at {args.factor:g} x peak")
        for net, result in results.items():
            worst = result["worst"]
            peak_mv = result["drop"][worst] * 1000
            scaled_mv = peak_mv * args.factor
            left_mv = limit_mv - scaled_mv
            where = f"({result['x'][worst]:.3f}, {result['y'][worst]:.3f}) um on {result['layer']}"
            print(f"ir_map: {net} worst {peak_mv:.2f} mV ({peak_mv / supply / 10:.3f}%) at 1 x, "
                  f"{scaled_mv:.2f} mV ({scaled_mv / supply / 10:.3f}%) at {args.factor:g} x, {where}, "
                  f"{result['name']}" + (f" ({result['ties'] - 1} more as low)" if result["ties"] > 1 else ""))
            print(f"ir_map: {net} left of {LIMIT_PERCENT:.1f}% at {args.factor:g} x: {left_mv:.2f} mV "
                  f"({left_mv / supply / 10:.3f}%)")

        # Pictures of the scaled drop of each rail, on one colour scale
        bumps = read_bumps(Path(args.bumps))
        pad = read_pad(Path(args.bump_settings))
        core, macros = read_plan(Path(args.plan))
        scale = args.width / die[0]
        panels = []
        for net in args.nets:
            result = results[net]
            grid = drop_map(result["x"], result["y"], result["drop"] * 1000 * args.factor, die, scale, core, macros)
            panels.append(panel(net, args.run, args.factor, grid, scale, die, limit_mv, supply, bumps, pad, macros,
                                (result["x"][result["worst"]], result["y"][result["worst"]])))
        image = np.vstack(panels)
        write_png(args.png, image)
        print(f"ir_map: wrote {args.png} ({image.shape[1]} x {image.shape[0]} pixels, {' and '.join(args.nets)})")
    except (MapError, OSError) as error:
        print(f"ir_map: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
