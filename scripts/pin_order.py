#!/usr/bin/env python3
"""Ports and pin order of one layout against another"""

import argparse
import re
import sys
from pathlib import Path


def pins(path):
    text = Path(path).read_text()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        sys.exit(f"pin_order: FAIL no DIEAREA in {path}")
    x0, y0, x1, y1 = map(int, die.groups())
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"pin_order: FAIL no PINS section in {path}")
    edges = {"left": [], "right": [], "bottom": [], "top": []}
    for block in re.split(r"\n\s*- ", section.group(1)):
        name = re.match(r"\s*-?\s*(\S+)", block)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if not name or not place or "+ NET" not in block:
            continue
        x, y = map(int, place.groups())
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        gaps = {"left": x - x0, "right": x1 - x, "bottom": y - y0, "top": y1 - y}
        edge = min(gaps, key=gaps.get)
        edges[edge].append((y if edge in ("left", "right") else x, name.group(1)))
    return {edge: [name for _, name in sorted(found)] for edge, found in edges.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    args = parser.parse_args()

    reference = pins(args.reference)
    layout = pins(args.layout)
    status = 0
    for edge in reference:
        same = reference[edge] == layout[edge]
        print(f"pin_order: {'pass' if same else 'FAIL'} {edge} edge, {len(layout[edge])} pins against "
              f"{len(reference[edge])}")
        status |= not same
    if sum(map(len, layout.values())) == 0:
        print("pin_order: FAIL no signal pins read")
        status = 1
    print(f"pin_order: {'PASS' if not status else 'FAIL'} {args.layout} against {args.reference}")
    return status


if __name__ == "__main__":
    sys.exit(main())
