#!/usr/bin/env python3
# Pin places of a reference layout

import argparse
import bisect
import json
import math
import re
from pathlib import Path

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", re.S | re.M)
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
TRACKS = re.compile(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", re.M)
# Pins closer than this stand packed at the placer's pitch, and stay packed on a new outline
PACKED_GAP = 0.2
# A macro this close to a core edge casts its shadow on the die edge beyond it
EDGE_REACH = 2.5


def distance_row(plan):
    """Left and right ends of the distance macro rows"""
    boxes = [(m["x"], m["x"] + m["width"]) for m in plan["macros"] if m["kind"] == "distance"]
    return min(left for left, _ in boxes), max(right for _, right in boxes)


def edge_maps(old, new):
    """Piecewise-linear maps of each edge's coordinate from one plan's die onto another's"""
    old_left, old_right = distance_row(old)
    new_left, new_right = distance_row(new)
    across = ([old["die"][0], old_left, old_right, old["die"][2]], [new["die"][0], new_left, new_right, new["die"][2]])
    upward = ([old["die"][1], old["die"][3]], [new["die"][1], new["die"][3]])
    return {"bottom": across, "top": across, "left": upward, "right": upward}


def along(points, value):
    source, target = points
    index = min(max(bisect.bisect_right(source, value) - 1, 0), len(source) - 2)
    share = (value - source[index]) / (source[index + 1] - source[index])
    return target[index] + share * (target[index + 1] - target[index])


def shadows(plan, edge):
    """Spans along an edge that the macros touching that side of the core cover"""
    core = plan["core"]
    spans = []
    for m in plan["macros"]:
        if edge == "bottom" and m["y"] - core[1] <= EDGE_REACH or \
                edge == "top" and core[3] - (m["y"] + m["height"]) <= EDGE_REACH:
            spans.append((m["x"], m["x"] + m["width"]))
        elif edge == "left" and m["x"] - core[0] <= EDGE_REACH or \
                edge == "right" and core[2] - (m["x"] + m["width"]) <= EDGE_REACH:
            spans.append((m["y"], m["y"] + m["height"]))
    return spans


def move_pins(pins, old, new, tracks, clear=False):
    """Each pin onto the new outline, along its own edge, in its order, on a track of its layer"""
    maps = edge_maps(old, new)
    width, height = old["die"][2] - old["die"][0], old["die"][3] - old["die"][1]
    new_width, new_height = new["die"][2] - new["die"][0], new["die"][3] - new["die"][1]
    moved = {}
    for edge in ("left", "right", "bottom", "top"):
        members = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin["along"])
        start, step = tracks[(members[0]["layer"], "Y" if edge in ("left", "right") else "X")] if members else (0, 1)
        placed = []
        for pin in members:
            # A pin packed against the one before keeps its offset, so the pack stays on its tracks
            if placed and pin["along"] - placed[-1][0]["along"] <= PACKED_GAP:
                position = placed[-1][1] + pin["along"] - placed[-1][0]["along"]
            else:
                position = along(maps[edge], pin["along"])
                position = start + round((position - start) / step) * step
                if placed and position <= placed[-1][1]:
                    position = placed[-1][1] + step
            # Move a pin that a macro would newly cover to the first track past that macro's east end
            before = [span for span in shadows(old, edge) if span[0] - 0.5 <= pin["along"] <= span[1] + 0.5]
            covered = [span for span in shadows(new, edge) if span[0] - 0.5 <= position <= span[1] + 0.5]
            if clear and covered and not before:
                position = start + math.ceil((covered[0][1] + 0.5 - start) / step + 1e-9) * step
            placed.append((pin, round(position, 4)))
        for pin, position in placed:
            if edge == "left":
                x, y = pin["x"], position
            elif edge == "right":
                x, y = new_width - (width - pin["x"]), position
            elif edge == "bottom":
                x, y = position, pin["y"]
            else:
                x, y = position, new_height - (height - pin["y"])
            # A pin clear of the macros on the reference layout must stay clear of them
            before = [span for span in shadows(old, edge) if span[0] - 0.5 <= pin["along"] <= span[1] + 0.5]
            covered = [span for span in shadows(new, edge) if span[0] - 0.5 <= position <= span[1] + 0.5]
            if covered and not before:
                raise SystemExit(f"pin_places: FAIL pin {pin['name']} lands at {position:.3f} um on the {edge} edge, "
                                 f"in the shadow of a macro at {covered[0][0]:.3f} to {covered[0][1]:.3f} um")
            moved[pin["name"]] = (round(x, 4), round(y, 4))
    return moved


def main():
    parser = argparse.ArgumentParser(description="Write place_pin commands that put every signal pin where a DEF has it")
    parser.add_argument("--def", dest="def_path", required=True, help="reference layout")
    parser.add_argument("--tcl", required=True, help="commands to write")
    parser.add_argument("--plan", help="plan of the reference layout, with --onto")
    parser.add_argument("--onto", help="plan of a new outline, onto which the pins move in their order")
    parser.add_argument("--clear-shadows", action="store_true",
                        help="move a pin that a macro of the new plan covers past that macro, keeping the order")
    args = parser.parse_args()
    if bool(args.plan) != bool(args.onto):
        raise SystemExit("pin_places: FAIL --plan and --onto go together")

    text = Path(args.def_path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    start = text.index("\nPINS ")
    section = text[start:text.index("\nEND PINS", start)]
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    tracks = {(layer, axis): (int(first) / units, int(step) / units)
              for axis, first, _, step, layer in TRACKS.findall(text)}

    # One command a signal pin, at the middle of its shape
    lines = [f"# Pin places of {args.def_path}" + (f", moved onto the outline of {args.onto}" if args.onto else "")]
    pins = []
    for match in PIN.finditer(section):
        name, body = match.groups()
        if "+ SPECIAL" in body or "USE POWER" in body or "USE GROUND" in body:
            continue
        layers = LAYER.findall(body)
        placed = PLACED.search(body)
        if len(layers) != 1 or placed is None:
            raise SystemExit(f"pin_places: FAIL pin {name} has {len(layers)} shapes or no place in {args.def_path}")
        layer, x1, y1, x2, y2 = layers[0]
        x, y, orient = placed.groups()
        if orient != "N":
            raise SystemExit(f"pin_places: FAIL pin {name} is placed {orient}, only N is read")
        width = (int(x2) - int(x1)) / units
        height = (int(y2) - int(y1)) / units
        middle_x = (int(x) + (int(x1) + int(x2)) / 2) / units
        middle_y = (int(y) + (int(y1) + int(y2)) / 2) / units
        edges = {"left": middle_x - die[0], "right": die[2] - middle_x, "bottom": middle_y - die[1],
                 "top": die[3] - middle_y}
        edge = min(edges, key=edges.get)
        pins.append({"name": name, "layer": layer, "x": middle_x, "y": middle_y, "width": width, "height": height,
                     "edge": edge, "along": middle_y if edge in ("left", "right") else middle_x})

    # Move the pins onto the new outline
    if args.onto:
        moved = move_pins(pins, json.loads(Path(args.plan).read_text()), json.loads(Path(args.onto).read_text()),
                          tracks, args.clear_shadows)
        for pin in pins:
            pin["x"], pin["y"] = moved[pin["name"]]
    for pin in pins:
        lines.append(f"place_pin -pin_name {{{pin['name']}}} -layer {pin['layer']} -location {{{pin['x']:.4f} "
                     f"{pin['y']:.4f}}} -pin_size {{{pin['width']:.4f} {pin['height']:.4f}}}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"pin_places: {len(lines) - 1} signal pins of {args.def_path} in {args.tcl}")


if __name__ == "__main__":
    main()
