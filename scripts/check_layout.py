#!/usr/bin/env python3
"""Threshold mix, utilization and outline of a layout"""

import argparse
import json
import re
import sys
from pathlib import Path

SLVT_SHARE_MAX = 0.32
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01
OUTLINE_TOLERANCE_UM = 0.001
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(name)
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes, blocks


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for found in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, across, up, step_x, step_y = found.groups()
        rows.append((site, int(x) / units, int(y) / units, int(across) * int(step_x) / units))
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M) if section else []
    return die, rows, components


class Checks:
    def __init__(self):
        self.failed = 0

    def expect(self, condition, name, detail):
        print(f"check_layout: {'PASS' if condition else 'FAIL'} {name}: {detail}")
        if not condition:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, once a file")
    parser.add_argument("--plan", help="floorplan record with the synthesized and macro areas")
    parser.add_argument("--frozen", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="frozen die size in um, which replaces the rule of the starting utilization")
    args = parser.parse_args()

    for path in [args.def_file] + args.lef + ([args.plan] if args.plan else []):
        if not Path(path).is_file():
            print(f"check_layout: FAIL missing {path}")
            return 1
    print(f"check_layout: reading {args.def_file}", flush=True)
    sizes, blocks = lef_sizes(args.lef)
    die, rows, components = read_def(args.def_file)
    checks = Checks()
    if not components or not rows:
        print("check_layout: FAIL the DEF has no components or no rows")
        return 1

    # Count cells by threshold flavour
    unknown = sorted({master for _, master in components if master not in sizes})
    checks.expect(not unknown, "masters", f"every master has a LEF size" if not unknown
                  else f"no size for {', '.join(unknown[:5])}")
    logic = [master for _, master in components if master not in blocks and not master.startswith(PHYSICAL)]
    flavours = {}
    for master in logic:
        found = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        flavour = found.group(1) if found else "other"
        flavours[flavour] = flavours.get(flavour, 0) + 1
    share = flavours.get("SL", 0) / max(len(logic), 1)
    mix = ", ".join(f"{flavour}VT {count}" for flavour, count in sorted(flavours.items()))
    checks.expect(share <= SLVT_SHARE_MAX and logic, "SLVT share",
                  f"{share:.1%} of {len(logic)} cells, at most {SLVT_SHARE_MAX:.0%} ({mix}; taps, fill and decap left out)")

    # Outline
    x0, y0, x1, y1 = die
    width, height = x1 - x0, y1 - y0
    if args.frozen:
        frozen_width, frozen_height = args.frozen
        checks.expect(abs(width - frozen_width) <= OUTLINE_TOLERANCE_UM
                      and abs(height - frozen_height) <= OUTLINE_TOLERANCE_UM, "frozen outline",
                      f"die {width:.3f} x {height:.3f} um against {frozen_width:.3f} x {frozen_height:.3f} um")
    checks.expect(width > height and abs(width / height - ASPECT) <= ASPECT_TOLERANCE, "aspect",
                  f"die {width:.2f} x {height:.2f} um, {width / height:.3f} to 1 with the long side horizontal")

    # Utilization of the core, which the rows span
    core_x0 = min(row[1] for row in rows)
    core_y0 = min(row[2] for row in rows)
    core_x1 = max(row[1] + row[3] for row in rows)
    heights = sorted({row[2] for row in rows})
    row_height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0.0)
    core_y1 = heights[-1] + row_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    cell_area = sum(sizes[master][0] * sizes[master][1] for master in logic if master in sizes)
    tap_area = sum(sizes[master][0] * sizes[master][1] for _, master in components
                   if master.startswith("TAPCELL") and master in sizes)
    macro_area = sum(sizes[master][0] * sizes[master][1] for _, master in components if master in blocks)
    placed = (cell_area + tap_area + macro_area) / core_area
    print(f"check_layout: core {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um, {core_area:.0f} um2; "
          f"cells {cell_area:.0f} um2, taps {tap_area:.0f} um2, macros {macro_area:.0f} um2; "
          f"utilization {placed:.1%} with the cells of the layout")
    if args.plan and not args.frozen:
        plan = json.loads(Path(args.plan).read_text())
        planned = (plan["cell_area_scan_um2"] + plan["macro_area_um2"]) / core_area
        checks.expect(abs(planned - UTILIZATION) <= UTILIZATION_TOLERANCE, "starting utilization",
                      f"{planned:.1%} of the core from the synthesized cells with scan flops and the macros, "
                      f"{UTILIZATION:.0%} wanted")

    if checks.failed:
        print(f"check_layout: FAIL {checks.failed} checks of {args.def_file}")
        return 1
    print(f"check_layout: PASS {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
