#!/usr/bin/env python3
"""Cell density and routing use by region and by unit"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from congestion_picture import LAYERS, capacities, gcell_edges, layer_directions, read_guides  # noqa: E402
from unit_picture import UNITS, Design, Library, assign_units  # noqa: E402

CLOCK = re.compile(r"^(clkbuf|clkinv|clkload|cts)|clock_(root|delay)")
KINDS = [
    ("hold", re.compile(r"^hold\d+$")),
    ("repair", re.compile(r"^(rebuffer|remap|load_slew|input|output|split|wire|max_cap|max_length|place)\d+$")),
    ("scan stitching", re.compile(r"^scan_out_(buffer|gate)_\d+$")),
    ("spare", re.compile(r"^spare_")),
]


def regions_of(plan):
    """Regions of the macro field and the logic around it, from the floorplan's plan"""
    x0, y0, x1, y1 = plan["core"]
    lines = [m for m in plan["macros"] if m["kind"] == "line"]
    distance = [m for m in plan["macros"] if m["kind"] == "distance"]
    line_left = min(m["x"] for m in lines)
    line_right = max(m["x"] + m["width"] for m in lines)
    row_left = min(m["x"] for m in distance)
    row_right = max(m["x"] + m["width"] for m in distance)
    bottom_top = max(m["y"] + m["height"] for m in distance if m["y"] < (y0 + y1) / 2)
    top_bottom = min(m["y"] for m in distance if m["y"] > (y0 + y1) / 2)
    return [
        ("front strip", (x0, y0, line_left, y1)),
        ("line macro field", (line_left, y0, line_right, y1)),
        ("spine and distance lanes", (line_right, y0, row_left, y1)),
        ("distance macros, bottom row", (row_left, y0, row_right, bottom_top)),
        ("bias lane band", (row_left, bottom_top, row_right, top_bottom)),
        ("distance macros, top row", (row_left, top_bottom, row_right, y1)),
        ("framer strip", (row_right, y0, x1, y1)),
    ]


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def kind_of(name):
    if CLOCK.search(name):
        return "clock tree"
    for kind, pattern in KINDS:
        if pattern.match(name):
            return kind
    return "synthesized"


def taps(path, library, units):
    """Outlines of the tap cells, which the unit reader leaves out"""
    text = Path(path).read_text()
    boxes = []
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(TAPCELL\S*)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+"
                                         r"(-?\d+)", text, re.M):
        width, height = library.size[master]
        boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--plan", required=True, help="floorplan plan of that layout")
    parser.add_argument("--route-def", required=True, help="layout at global route, for its gcell grid")
    parser.add_argument("--guide", required=True, help="route guides of that layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--json", help="figures to write")
    args = parser.parse_args()
    for path in [args.def_file, args.plan, args.route_def, args.guide] + args.lef:
        if not Path(path).is_file():
            sys.exit(f"region_use: no file {path}")

    # Read the layout, the plan and the units
    library = Library(args.lef)
    plan = json.loads(Path(args.plan).read_text())
    print(f"region_use: reading {args.def_file}")
    design = Design(args.def_file, library)
    labels, _, _ = assign_units(design)
    regions = regions_of(plan)
    macros = [(m["x"], m["y"], m["x"] + m["width"], m["y"] + m["height"]) for m in plan["macros"]]
    blockages = [tuple(box) for box in plan["blockages"]]
    tap_boxes = taps(args.def_file, library, design.units)
    cells = [(name, tuple(v / design.units for v in box)) for name, _, box in design.cells]

    # Sum the cell area by kind
    by_kind = defaultdict(lambda: [0, 0.0])
    for (name, box) in cells:
        entry = by_kind[kind_of(name)]
        entry[0] += 1
        entry[1] += (box[2] - box[0]) * (box[3] - box[1])
    by_kind["taps"] = [len(tap_boxes), sum((b[2] - b[0]) * (b[3] - b[1]) for b in tap_boxes)]
    total_area = sum(area for _, area in by_kind.values())
    print(f"\n{'cells by kind':<24} {'count':>7} {'area um2':>9}")
    for kind, (count, area) in sorted(by_kind.items(), key=lambda item: -item[1][1]):
        print(f"{kind:<24} {count:>7} {area:>9.1f}")
    print(f"{'all placed cells':<24} {sum(c for c, _ in by_kind.values()):>7} {total_area:>9.1f}")

    # Count the global routes against the tracks of every gcell
    route = Design(args.route_def, library, with_nets=False)
    x_edges, y_edges = gcell_edges(route, "X"), gcell_edges(route, "Y")
    capacity = capacities(route, layer_directions(args.lef), x_edges, y_edges)
    print(f"region_use: reading {args.guide}")
    (demand, _), _, _, _ = read_guides(args.guide, x_edges, y_edges, route.blocks)
    ratio = np.where(capacity > 0, demand / np.maximum(capacity, 1), 0.0)
    centres_x = (x_edges[:-1] + x_edges[1:]) / 2 / route.units
    centres_y = (y_edges[:-1] + y_edges[1:]) / 2 / route.units

    # Report density and routing use by region
    figures = {"kinds": {k: {"cells": c, "area_um2": round(a, 1)} for k, (c, a) in by_kind.items()}, "regions": {}}
    print(f"\n{'region':<28} {'free um2':>8} {'cells um2':>9} {'density':>7} " +
          " ".join(f"{layer + ' mean/p95':>13}" for layer in LAYERS))
    for title, box in regions:
        free = (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, m) for m in macros + blockages)
        used = sum(overlap(box, b) for _, b in cells) + sum(overlap(box, b) for b in tap_boxes)
        inside = ((centres_x[:, None] >= box[0]) & (centres_x[:, None] < box[2])
                  & (centres_y[None, :] >= box[1]) & (centres_y[None, :] < box[3]))
        uses = []
        for number in range(len(LAYERS)):
            values = ratio[number][inside]
            uses.append((float(values.mean()), float(np.percentile(values, 95))) if values.size else (0.0, 0.0))
        print(f"{title:<28} {free:>8.0f} {used:>9.0f} {used / free:>7.1%} " +
              " ".join(f"{mean:>6.2f}/{p95:<6.2f}" for mean, p95 in uses))
        figures["regions"][title] = {"box": [round(v, 3) for v in box], "free_um2": round(free, 1),
                                     "cells_um2": round(used, 1), "density": round(used / free, 4),
                                     "use": {layer: [round(m, 3), round(p, 3)] for layer, (m, p) in zip(LAYERS, uses)}}
    core = plan["core"]
    free = (core[2] - core[0]) * (core[3] - core[1]) - sum(overlap(core, m) for m in macros + blockages)
    print(f"{'core':<28} {free:>8.0f} {total_area:>9.0f} {total_area / free:>7.1%}")
    figures["core"] = {"free_um2": round(free, 1), "cells_um2": round(total_area, 1)}

    # Report each unit's area and the density inside the box that holds most of its cells
    print(f"\n{'unit':<24} {'cells':>6} {'area um2':>8} {'x 10-90% um':>13} {'y 10-90% um':>13} {'local density':>13}")
    figures["units"] = {}
    for key, title, _ in UNITS:
        members = [cells[i] for i, label in enumerate(labels) if label[0] == key]
        if not members:
            continue
        xs = np.array([(b[0] + b[2]) / 2 for _, b in members])
        ys = np.array([(b[1] + b[3]) / 2 for _, b in members])
        box = (np.percentile(xs, 10), np.percentile(ys, 10), np.percentile(xs, 90), np.percentile(ys, 90))
        area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, b in members)
        room = (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, m) for m in macros + blockages)
        inside = sum(overlap(box, b) for _, b in cells) + sum(overlap(box, b) for b in tap_boxes)
        local = inside / room if room > 0 else 0.0
        print(f"{title:<24} {len(members):>6} {area:>8.0f} {box[0]:>6.1f}-{box[2]:<6.1f} {box[1]:>6.1f}-{box[3]:<6.1f} "
              f"{local:>13.1%}")
        figures["units"][key] = {"cells": len(members), "area_um2": round(area, 1),
                                 "box": [round(float(v), 2) for v in box], "local_density": round(local, 4)}
    if args.json:
        Path(args.json).write_text(json.dumps(figures, indent=2) + "\n")
        print(f"\nregion_use: wrote {args.json}")


if __name__ == "__main__":
    main()
