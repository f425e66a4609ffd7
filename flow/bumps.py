#!/usr/bin/env python3
"""Bump map and top straps"""

import argparse
import csv
import json
import math
from pathlib import Path

BUMP_PITCH = 50.0
PAD = 25.0
# M8 and M9 carry power only. Between the bumps, 50 um apart, their mesh made over half of the median node's drop
# and 40% of the worst node's, so each strap is as wide as the pair pitch allows: the 1 um spacing that the
# technology asks between straps over 1 um wide on both sides of a strap, under the 2 um widest M8, in steps of
# the 0.08 um track pitch. The mesh's drop falls by the ratio of widths (1.6 um before).
STRAP_WIDTH = 1.92
STRAP_SPACING = 1.08
STRAP_PITCH = 6.25


def axis(low, high, overhang=0.0):
    """Bump centres along one side, centred on the outline"""
    length = high - low
    count = int(math.floor((length - PAD + 2 * overhang) / BUMP_PITCH + 1e-9)) + 1
    start = low + (length - (count - 1) * BUMP_PITCH) / 2
    return [round(start + step * BUMP_PITCH, 3) for step in range(count)]


def strap_offset(centre, core_low):
    """Offset of the first power strap so that a pair is centred on a bump line"""
    # The grid generator places a strap by its centre line, so the pair's middle lies half a pair pitch beyond it
    pair_middle = (STRAP_WIDTH + STRAP_SPACING) / 2
    return round((centre - core_low - pair_middle) % STRAP_PITCH, 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--pad-overhang", type=float, default=0.0,
                        help="how far in um a pad may reach past the outline, over the pin margin that holds no strap")
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    x0, y0, x1, y1 = plan["die"]
    core = plan["core"]
    columns = axis(x0, x1, args.pad_overhang)
    rows = axis(y0, y1, args.pad_overhang)

    # Alternate VDD and VSS in a checkerboard
    bumps = []
    for row, y in enumerate(rows):
        for column, x in enumerate(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            bumps.append({"name": f"bump_{row}_{column}", "net": net, "x": x, "y": y})
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["name", "net", "x", "y"])
        writer.writeheader()
        writer.writerows(bumps)

    lines = [
        f"set bump_pad {PAD}",
        f"set top_strap_width {STRAP_WIDTH}",
        f"set top_strap_spacing {STRAP_SPACING}",
        f"set top_strap_pitch {STRAP_PITCH}",
        f"set m9_offset {strap_offset(columns[0], core[0])}",
        f"set m8_offset {strap_offset(rows[0], core[1])}",
        "set bumps {",
    ]
    for bump in bumps:
        lines.append(f"  {{{bump['name']} {bump['net']} {bump['x']} {bump['y']}}}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"bumps: {len(columns)} x {len(rows)} at {BUMP_PITCH} um, "
          f"{sum(b['net'] == 'VDD' for b in bumps)} VDD and {sum(b['net'] == 'VSS' for b in bumps)} VSS")


if __name__ == "__main__":
    main()
