#!/usr/bin/env python3
"""Two layouts by unit, side by side at one scale"""

import argparse
import sys
from pathlib import Path

import numpy as np

from unit_picture import (BLACK, LANE_SHADES, UNITS, Canvas, Design, Library, assign_units, cell_colour,
                          draw_blocks, write_png)

MARGIN = 10
TITLE_ROWS = 22
GAP = 24
LEGEND_ROWS = 26


def panel(design, labels, lanes, scale, title):
    """One layout's cells by unit, on a canvas as wide as its die at the given scale"""
    width = round(design.micron(design.die[2] - design.die[0]) * scale) + 2 * MARGIN
    canvas = Canvas(design.die, width, MARGIN, TITLE_ROWS)
    canvas.outline(design.die, BLACK)
    order = {key: place for place, (key, _, _) in enumerate(UNITS)}
    for cell in sorted(range(len(labels)), key=lambda cell: order[labels[cell][0]]):
        canvas.fill(design.cells[cell][2], cell_colour(labels[cell], lanes))
    draw_blocks(canvas, design, 9)
    area = (design.die[2] - design.die[0]) * (design.die[3] - design.die[1]) / design.units ** 2
    size = f"{design.micron(design.die[2] - design.die[0]):.3f} x {design.micron(design.die[3] - design.die[1]):.3f} um"
    canvas.text(f"{title}: {size}, {area:,.0f} um2", MARGIN, canvas.height_layout + 2 * MARGIN + 4, 11)
    return canvas.pixels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", action="append", required=True, help="layout, twice")
    parser.add_argument("--title", action="append", required=True, help="title of each layout, in order")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels a micron")
    args = parser.parse_args()
    if len(args.defs) != 2 or len(args.title) != 2:
        sys.exit("compare_picture: give two layouts, each with its title")
    for path in args.defs + args.lef:
        if not Path(path).is_file():
            sys.exit(f"compare_picture: no file {path}")

    # Draw each layout by unit at the same scale
    library = Library(args.lef)
    panels = []
    for path, title in zip(args.defs, args.title):
        print(f"compare_picture: reading {path}")
        design = Design(path, library)
        labels, _, _ = assign_units(design)
        lanes = 1 + max((lane for _, lane in labels if lane is not None), default=-1)
        if not design.blocks or lanes == 0:
            sys.exit(f"compare_picture: no macros or no lane cells in {path}")
        panels.append(panel(design, labels, lanes, args.scale, title))

    # Put the panels side by side, aligned at the bottom of their dies
    height = max(pixels.shape[0] for pixels in panels)
    width = sum(pixels.shape[1] for pixels in panels) + GAP
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    left = 0
    for pixels in panels:
        image[height - pixels.shape[0]:, left:left + pixels.shape[1]] = pixels
        left += pixels.shape[1] + GAP

    # Legend of the units in one row, the lanes shaded from lane 0 to the last
    legend = Canvas([0, 0, width, 1], width, 0, LEGEND_ROWS)
    x = MARGIN
    for key, text, _ in UNITS[1:] + UNITS[:1]:
        if key in LANE_SHADES:
            for step in range(4):
                legend.pixels[6:18, x + 3 * step:x + 3 * step + 3] = cell_colour((key, round(step * 31 / 3)), 32)
        else:
            legend.pixels[6:18, x:x + 12] = cell_colour((key, None), 32)
        columns, _ = legend.text(text, x + 17, 6, 11)
        x += 17 + columns + 18
    image = np.vstack([image, legend.pixels])
    write_png(args.png, image, {"Software": "flow/compare_picture.py", "Source": " and ".join(args.defs)})
    print(f"compare_picture: wrote {args.png}, {args.scale} pixels a micron")


if __name__ == "__main__":
    main()
