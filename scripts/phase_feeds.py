#!/usr/bin/env python3
"""Feed points of the grid under the chip's bumps at another phase of the bump grid"""

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

NETS = ("VDD", "VSS")
STRIPE = re.compile(r"(?:ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")


def straps(path):
    """M8 and M9 straps of each supply net: layer, centre line and span, in um"""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nSPECIALNETS "):text.index("\nEND SPECIALNETS")]
    found = {net: [] for net in NETS}
    for entry in re.split(r";\s*\n", section):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head or head.group(1) not in NETS:
            continue
        for layer, _, x1, y1, x2, y2 in STRIPE.findall(entry):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = (int(v) / units for v in (x1, y1, x2, y2))
            found[head.group(1)].append((layer, x1, y1, x2, y2))
    if not all(found.values()):
        sys.exit(f"phase_feeds: FAIL no M8 or M9 straps of {', '.join(n for n in NETS if not found[n])} in {path}")
    return die, found


def bump_map(die, first_x, first_y, pitch, pad, overhang):
    """Bumps of the chip's grid whose pads lie on the die, less the overhang, VDD at the first one"""
    reach = pad / 2 - overhang

    def axis(low, high, first):
        start = first - math.floor((first - low - reach) / pitch) * pitch
        return [round(start + k * pitch, 3) for k in range(int((high - reach - start) // pitch) + 1)]

    columns = axis(die[0], die[2], first_x)
    rows = axis(die[1], die[3], first_y)
    first_column = round((columns[0] - first_x) / pitch)
    first_row = round((rows[0] - first_y) / pitch)
    bumps = []
    for row, y in enumerate(rows):
        for column, x in enumerate(columns):
            parity = (row + first_row + column + first_column) % 2
            bumps.append((f"bump_{row}_{column}", NETS[parity], x, y))
    return bumps


def feed_points(bumps, found, pad):
    """Where each M9 strap under a pad crosses an M8 strap of the same net under it, as the grid stage puts them"""
    half = pad / 2
    points = {net: [] for net in NETS}
    for name, net, bx, by in bumps:
        columns = sorted({(x1 + x2) / 2 for layer, x1, y1, x2, y2 in found[net]
                          if layer == "M9" and abs((x1 + x2) / 2 - bx) <= half and y1 <= by <= y2})
        rows = sorted({(y1 + y2) / 2 for layer, x1, y1, x2, y2 in found[net]
                       if layer == "M8" and abs((y1 + y2) / 2 - by) <= half and x1 <= bx <= x2}) or [by]
        points[net] += [(round(x, 3), round(y, 3)) for x in columns for y in rows]
        print(f"phase_feeds: {name} {net} at ({bx:.3f}, {by:.3f}) um, {len(columns) * len(rows)} feed points")
    return points


def sources_lines(points):
    return [f"sources.{net} = [" + ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net]) + "]"
            for net in NETS]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="layout with the grid")
    parser.add_argument("--first", nargs=2, type=float, required=True, metavar=("X", "Y"),
                        help="centre of a VDD bump of the chip's grid, in um from the die's origin")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=25.0)
    parser.add_argument("--pad-overhang", type=float, default=0.0)
    parser.add_argument("--config", required=True, help="sign-off configuration whose sources are replaced")
    parser.add_argument("--out", required=True, help="configuration to write")
    parser.add_argument("--expect", help="feed points of the grid stage, which this phase must give exactly")
    args = parser.parse_args()

    # Bumps at the phase, and the feed points under them
    die, found = straps(args.def_file)
    bumps = bump_map(die, *args.first, args.pitch, args.pad, args.pad_overhang)
    columns = sorted({x for _, _, x, _ in bumps})
    rows = sorted({y for _, _, _, y in bumps})
    print(f"phase_feeds: {len(columns)} columns at x = {', '.join(f'{x:.3f}' for x in columns)} um, {len(rows)} rows "
          f"at y = {', '.join(f'{y:.3f}' for y in rows)} um")
    points = feed_points(bumps, found, args.pad)
    for net in NETS:
        print(f"phase_feeds: {len(points[net])} feed points on {net}")
        if not points[net]:
            sys.exit(f"phase_feeds: FAIL no feed point on {net}")

    # The grid stage's own phase must come out exactly as the grid stage wrote it
    if args.expect:
        expected = tomllib.loads(Path(args.expect).read_text())["power"]["sources"]
        for net in NETS:
            if sorted((round(x, 3), round(y, 3)) for _, x, y in expected[net]) != sorted(points[net]):
                sys.exit(f"phase_feeds: FAIL the points of {net} differ from {args.expect}")
        print(f"phase_feeds: PASS the points equal those of {args.expect}")

    # Configuration with these sources in place of the configured ones
    lines = Path(args.config).read_text().splitlines()
    replaced = [line for line in lines if line.startswith("sources.")]
    if len(replaced) != 2:
        sys.exit(f"phase_feeds: FAIL {args.config} has {len(replaced)} sources lines, not 2")
    new = iter(sources_lines(points))
    text = "\n".join(next(new) if line.startswith("sources.") else line for line in lines) + "\n"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(f"# Generated by scripts/phase_feeds.py from {args.config}, bumps from "
                              f"({args.first[0]}, {args.first[1]}) um at {args.pitch} um\n" + text)
    print(f"phase_feeds: wrote {args.out}")


if __name__ == "__main__":
    main()
