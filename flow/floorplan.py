#!/usr/bin/env python3
"""Outline and macro plan"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

ROW = 0.27
SITE = 0.054
# Macros sit on the common grid of cell rows and M4 tracks, so that every macro pin lies on a track
MACRO_GRID_Y = 2.16
# Stacked line macros keep two M4 tracks apart. The lowest pin of a macro lies 0.048 um above its lower edge,
# and the wide M4 obstruction of the macro below wants 0.072 um, both from that pin and from its own neighbour.
STACK_GAP = 0.096
UTILIZATION = 0.62
ASPECT = 1.6
MACRO_AREA = 6580.0
DIE_MARGIN = 40 * SITE
FRONT_STRIP = 280 * SITE
CHANNEL = 75 * SITE
M5_OFFSET = 12
M5_PITCH = 48
PIN_TRACK_GAP = (16, 22)
# Shortest row piece kept beside a macro: its two end taps and a few cells
ROW_PIECE_MIN = 2.0
TWO_COLUMN_HEIGHT = 131.0
DISTANCE_SPLIT = 0.53
# Bottom row first, each from west to east
DISTANCE_ORDER = (0, 1, 4, 5, 2, 3, 6, 7)
LINE_MACRO = "fakeram7_128x64"
DISTANCE_MACRO = "fakeregfile_128x64"

# Scan twins of the flops that synthesis maps
SCAN_TWINS = {
    r"DFFHQNx(\d)_ASAP7_75t_(\w+)": r"SDFHx\1_ASAP7_75t_\2",
    r"DFFLQNx(\d)_ASAP7_75t_(\w+)": r"SDFLx\1_ASAP7_75t_\2",
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def netlist_masters(path):
    counts = {}
    macros = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(\s*$")
    for line in Path(path).read_text().splitlines():
        found = pattern.match(line)
        if found and found.group(1) not in ("module", "input", "output", "wire", "inout"):
            counts[found.group(1)] = counts.get(found.group(1), 0) + 1
            if found.group(1) in (LINE_MACRO, DISTANCE_MACRO):
                macros.append((found.group(1), found.group(2).lstrip("\\")))
    return counts, macros


def macro_kinds(macros, by_name):
    """Line and distance macros as (master, index), by master or, where one master serves both, by name"""
    kinds = {"line": [], "distance": []}
    for master, name in macros:
        found = re.search(r"(line|dist)(?:\\?\[)?(\d+)", name)
        if by_name:
            if not found:
                sys.exit(f"floorplan: macro {name} has no line or distance index in its name")
            kind = "line" if found.group(1) == "line" else "distance"
        else:
            kind = "line" if master == LINE_MACRO else "distance"
        kinds[kind].append((master, int(found.group(2)) if found else None))
    return kinds


def scan_master(master):
    for pattern, twin in SCAN_TWINS.items():
        if re.fullmatch(pattern, master):
            return re.sub(pattern, twin, master)
    return master


def snap(value, step):
    return math.floor(value / step + 1e-9) * step


def cell_area(counts, sizes):
    logic = 0.0
    scan = 0.0
    macros = 0.0
    missing = []
    for master, count in counts.items():
        if master in (LINE_MACRO, DISTANCE_MACRO):
            width, height = sizes[master]
            macros += count * width * height
            continue
        if master not in sizes:
            missing.append(master)
            continue
        width, height = sizes[master]
        logic += count * width * height
        twin = scan_master(master)
        width, height = sizes[twin]
        scan += count * width * height
    if missing:
        sys.exit(f"floorplan: no LEF size for {', '.join(sorted(missing))}")
    return logic, scan, macros


def free_segments(left, right, taken):
    segments = []
    start = left
    for low, high in sorted(taken):
        if low > start:
            segments.append((start, min(low, right)))
        start = max(start, high)
    if start < right:
        segments.append((start, right))
    return segments


def short_row_blockages(core, macros, halo):
    """Row pieces beside macros that are too short to hold their taps and some cells"""
    x0, y0, x1, y1 = core
    rects = [(m["x"] - halo, m["y"] - halo, m["x"] + m["width"] + halo, m["y"] + m["height"] + halo) for m in macros]
    cuts = sorted({y0, y1} | {max(y0, min(y1, r[1])) for r in rects} | {max(y0, min(y1, r[3])) for r in rects})
    blockages = []
    for low, high in zip(cuts, cuts[1:]):
        if high - low < 1e-6:
            continue
        middle = (low + high) / 2
        taken = [(r[0], r[2]) for r in rects if r[1] <= middle <= r[3]]
        if not taken:
            continue
        for left, right in free_segments(x0, x1, taken):
            if right - left < ROW_PIECE_MIN:
                blockages.append([round(left, 3), round(low, 3), round(right, 3), round(high, 3)])

    return join_blockages(blockages)


def join_blockages(blockages):
    """Join boxes stacked in one column, across gaps too thin for a row"""
    joined = []
    for box in sorted(blockages):
        last = joined[-1] if joined else None
        if last and last[0] == box[0] and last[2] == box[2] and box[1] - last[3] < ROW:
            last[3] = box[3]
        else:
            joined.append(list(box))
    return joined


def on_pin_grid(x, width, west=False, pins_west=False):
    """First place from x on (or back from x, going west), on the site grid, whose east pin edge lies 16 to 22 nm inside an M5 track

    The kit's abstracts end their M4 supply rails 0.048 um inside the pin edge. With a track 4 to 8 nm inside
    the pins, the router lands a via on each pin whose M4 enclosure breaks spacing to the rail ends. With the
    nearest track 16 to 22 nm outside the edge, every pin is left by a short M4 wire or a via that clears them.
    """
    site = round(SITE * 1000)
    if west:
        position = math.floor(round(x * 1000) / site) * site
    else:
        position = math.ceil(round(x * 1000) / site) * site
    for _ in range(M5_PITCH):
        if pins_west:
            gap = (position - M5_OFFSET) % M5_PITCH
        else:
            gap = (M5_OFFSET - position - round(width * 1000)) % M5_PITCH
        if PIN_TRACK_GAP[0] <= gap <= PIN_TRACK_GAP[1]:
            return position / 1000
        position += -site if west else site
    sys.exit(f"floorplan: no place on the site grid puts a track beside the pins of a macro {width} um wide")


def grid_pitch(length):
    """Nearest multiple of the macro grid, the common multiple of the site width and the M5 pitch"""
    step = math.lcm(round(SITE * 1000), M5_PITCH) / 1000
    return round(round(length / step) * step, 3)


def plan(netlist, lefs, lanes, frozen=None, front_strip=FRONT_STRIP, lane_gap=None, utilization=UTILIZATION,
         by_name=False, distance_order=DISTANCE_ORDER, row_east=False, netlist_macro_area=False,
         distance_pins_west=False):
    sizes = lef_sizes(lefs)
    counts, macro_list = netlist_masters(netlist)
    logic, scan, macro_cells = cell_area(counts, sizes)
    # One master for all twenty macros leaves only the instance names to tell the kinds apart
    by_name = by_name or (counts.get(LINE_MACRO, 0) == 20 and not counts.get(DISTANCE_MACRO))
    kinds = macro_kinds(macro_list, by_name)
    line_count = len(kinds["line"])
    distance_count = len(kinds["distance"])
    if (line_count, distance_count) != (12, 8):
        sys.exit(f"floorplan: expected 12 line and 8 distance macros, found {line_count} and {distance_count}")
    line_master = kinds["line"][0][0]
    distance_master = kinds["distance"][0][0]

    # Size the core from the cells with scan flops and the macros, and give the die the aspect
    # Once the outline is frozen, the die is given and the utilization follows from it.
    margin = 2 * DIE_MARGIN
    if frozen:
        width = round(frozen[0] - margin, 3)
        height = round(frozen[1] - margin, 3)
        if abs(snap(width, SITE) - width) > 1e-6 or abs(snap(height, ROW) - height) > 1e-6:
            sys.exit(f"floorplan: frozen die {frozen[0]} x {frozen[1]} um is off the site and row grid")
    else:
        core_area = (scan + (macro_cells if netlist_macro_area else MACRO_AREA)) / utilization
        die_height = (margin * (ASPECT + 1) + math.sqrt((margin * (ASPECT + 1)) ** 2
                      - 4 * ASPECT * (margin ** 2 - core_area))) / (2 * ASPECT)
        height = snap(die_height - margin, ROW)
        width = snap(ASPECT * (height + margin) - margin, SITE)
    x0 = DIE_MARGIN
    y0 = DIE_MARGIN
    core = [x0, y0, x0 + width, y0 + height]
    die = [0.0, 0.0, width + 2 * DIE_MARGIN, height + 2 * DIE_MARGIN]

    # Stack the line macros beside the window spine
    line_width, line_height = sizes[line_master]
    columns = 2 if height >= TWO_COLUMN_HEIGHT else 3
    per_column = 12 // columns
    stack = per_column * line_height + (per_column - 1) * STACK_GAP
    stack_y = y0 + snap((height - stack) / 2, MACRO_GRID_Y)
    pitch = grid_pitch(line_width + CHANNEL)
    first_x = on_pin_grid(x0 + front_strip, line_width)
    macros = []
    for index in range(12):
        column = index // per_column
        place = index % per_column
        if column % 2 == 0:
            place = per_column - 1 - place
        macros.append({"kind": "line", "index": index, "master": line_master,
                       "x": round(first_x + column * pitch, 3),
                       "y": round(stack_y + place * (line_height + STACK_GAP), 3),
                       "width": line_width, "height": line_height, "orient": "MY"})
    spine_x = first_x + columns * pitch

    # Distance macros in rows at the bottom and top of the lane field
    distance_width, distance_height = sizes[distance_master]
    distance_pitch = grid_pitch(distance_width + CHANNEL)
    row_width = 4 * distance_pitch
    # A derivative on a smaller outline gives the gap between the line macros and the distance macros instead
    if row_east:
        row_x = on_pin_grid(x0 + width - 3 * distance_pitch - distance_width, distance_width, west=True,
                            pins_west=distance_pins_west)
    elif lane_gap is None:
        split = spine_x + DISTANCE_SPLIT * (x0 + width - spine_x)
        row_x = on_pin_grid(split - row_width / 2, distance_width)
    else:
        line_right = max(macro["x"] + macro["width"] for macro in macros)
        row_x = on_pin_grid(line_right + lane_gap, distance_width)
    top_y = y0 + snap(height - distance_height, MACRO_GRID_Y)
    for slot, index in enumerate(distance_order):
        macros.append({"kind": "distance", "index": index, "master": distance_master,
                       "x": round(row_x + (slot % 4) * distance_pitch, 3),
                       "y": round(y0 if slot < 4 else top_y, 3),
                       "width": distance_width, "height": distance_height,
                       "orient": "R0" if distance_pins_west else "MY"})
    tagged = line_master == distance_master

    blockages = short_row_blockages(core, macros, 0.0)

    result = {
        "lanes": lanes,
        "cells": sum(count for master, count in counts.items() if master not in (LINE_MACRO, DISTANCE_MACRO)),
        "cell_area_um2": round(logic, 1),
        "cell_area_scan_um2": round(scan, 1),
        "macro_area_um2": round(macro_cells, 1),
        "utilization": utilization,
        "frozen": bool(frozen),
        "aspect": round((width + margin) / (height + margin), 3),
        "die": [round(v, 3) for v in die],
        "core": [round(v, 3) for v in core],
        "line_columns": columns,
        "spine_x": round(spine_x, 3),
        "macros": macros,
        "blockages": blockages,
    }
    if tagged:
        result["macros_by_name"] = True
    return result


def write_tcl(result, path):
    lines = [
        f"set die_area {{{' '.join(str(v) for v in result['die'])}}}",
        f"set core_area {{{' '.join(str(v) for v in result['core'])}}}",
        "set macro_plan {",
    ]
    for macro in result["macros"]:
        kind = f" {macro['kind']}" if result.get("macros_by_name") else ""
        lines.append(f"  {{{macro['master']} {macro['index']} {macro['x']} {macro['y']} {macro['orient']}{kind}}}")
    lines.append("}")
    lines.append("set row_blockages {")
    for box in result["blockages"]:
        lines.append(f"  {{{' '.join(str(v) for v in box)}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lanes", type=int, default=32)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--frozen-die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um fixed at RTL freeze, in place of the starting utilization")
    parser.add_argument("--front-strip", type=float, default=FRONT_STRIP,
                        help="width in um of the strip left of the line macros")
    parser.add_argument("--lane-gap", type=float,
                        help="gap in um from the line macros to the distance macros, in place of the split")
    parser.add_argument("--utilization", type=float, default=UTILIZATION,
                        help="starting utilization of the synthesized cells with scan flops and the macros")
    parser.add_argument("--macros-by-name", action="store_true",
                        help="tell line and distance macros apart by instance name (u_line, u_dist), not by master")
    parser.add_argument("--distance-order", default=",".join(str(i) for i in DISTANCE_ORDER),
                        help="distance macros along the bottom row and then the top row, west to east")
    parser.add_argument("--distance-east", action="store_true",
                        help="end both distance rows at the core's east edge")
    parser.add_argument("--distance-pins-west", action="store_true",
                        help="turn the distance macros so that their pins face west (R0)")
    parser.add_argument("--netlist-macro-area", action="store_true",
                        help="size an unfrozen core with the netlist's macro area, not the plan's 6,580 um2")
    args = parser.parse_args()

    order = tuple(int(v) for v in args.distance_order.split(","))
    if sorted(order) != list(range(8)):
        sys.exit(f"floorplan: distance order {args.distance_order} is not the eight macros once each")
    result = plan(args.netlist, args.lef, args.lanes, args.frozen_die, args.front_strip, args.lane_gap,
                  args.utilization, args.macros_by_name, order, args.distance_east, args.netlist_macro_area,
                  args.distance_pins_west)
    Path(args.json).write_text(json.dumps(result, indent=2) + "\n")
    write_tcl(result, args.tcl)
    x0, y0, x1, y1 = result["core"]
    print(f"floorplan: {result['cells']} cells, {result['cell_area_um2']} um2, "
          f"{result['cell_area_scan_um2']} um2 with scan flops")
    core_area = (x1 - x0) * (y1 - y0)
    share = (result["cell_area_scan_um2"] + result["macro_area_um2"]) / core_area
    print(f"floorplan: {'frozen' if result['frozen'] else 'derived'} die {result['die'][2]:.3f} x "
          f"{result['die'][3]:.3f} um, {share:.3f} of the core taken by the synthesized cells and the macros")
    print(f"floorplan: core {x1 - x0:.3f} x {y1 - y0:.3f} um, aspect {result['aspect']}, "
          f"{result['line_columns']} line macro columns, {len(result['blockages'])} row blockages")


if __name__ == "__main__":
    main()
