#!/usr/bin/env python3
"""Spare cell groups placed by the flow"""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "eco"))
sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare import GROUP, PITCH, PREFIX, TIE_PIN, grid_points, place_groups, report_reach  # noqa: E402
from unit_picture import Design, Library  # noqa: E402

CLOCK_PIN = "CLK"
KINDS = sorted((kind for kind, _, _, _ in GROUP), key=len, reverse=True)


class FreeRows:
    """Rows of a floorplanned DEF and the runs of free sites in them, between taps and row blockages"""

    def __init__(self, path, library, blockages):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.row_height = round(library.size["INVx1_ASAP7_75t_L"][1] * self.units)
        segments = defaultdict(list)
        for name, site, x, y, orient, count, step in re.findall(
                r"^ROW (\S+) (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            segments[int(y)].append((int(x), int(x) + int(count) * int(step), orient, int(step)))
        if not segments:
            sys.exit("spares: FAIL the DEF has no rows")
        self.rows = {}
        for y, parts in segments.items():
            if len({orient for _, _, orient, _ in parts}) != 1:
                sys.exit(f"spares: FAIL the row segments at y {y} differ in orientation")
            self.rows[y] = (min(left for left, _, _, _ in parts), max(right for _, right, _, _ in parts),
                            parts[0][2], parts[0][3])
        self.row_bottoms = sorted(self.rows)
        self.metal1 = {}

        # Sites taken by the taps and the row blockages
        taken = defaultdict(list)
        start = text.index("\nCOMPONENTS ")
        end = text.index("\nEND COMPONENTS", start)
        for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (\d+) "
                                             r"(\d+) \)", text[start:end], re.M):
            if master in library.size and not library.is_block(master):
                taken[int(y)].append((int(x), int(x) + round(library.size[master][0] * self.units)))
        self.taps = sum(len(spans) for spans in taken.values())
        for box in blockages:
            x0, y0, x1, y1 = (round(v * self.units) for v in box)
            for row_y in self.rows:
                if row_y < y1 and row_y + self.row_height > y0:
                    taken[row_y].append((x0, x1))

        # Free runs of each row segment
        self.runs = defaultdict(list)
        for y, parts in segments.items():
            for left, right, _, _ in sorted(parts):
                position = left
                for low, high in sorted(span for span in taken[y] if span[1] > left and span[0] < right):
                    if low > position:
                        self.runs[y].append([position, low, []])
                    position = max(position, high)
                if position < right:
                    self.runs[y].append([position, right, []])

    def row_of(self, y):
        return max((row for row in self.row_bottoms if row <= y), default=self.row_bottoms[0])

    def blocked(self, y, left, right):
        return False


def place(args, library):
    """Groups on the grid, each cell fixed on free sites near its group's point"""
    plan_blockages = []
    if args.blockages:
        plan_blockages = json.loads(Path(args.blockages).read_text())["blockages"]
    print(f"spares: reading {args.def_file}", flush=True)
    design = Design(args.def_file, library, with_nets=False)
    rows = FreeRows(args.def_file, library, plan_blockages)
    rows.cell_width = {master: round(library.size[master][0] * rows.units) for _, master, _, _ in GROUP}
    units = rows.units
    core = (min(left for left, _, _, _ in rows.rows.values()), min(rows.rows),
            max(right for _, right, _, _ in rows.rows.values()), max(rows.rows) + rows.row_height)
    print(f"spares: {len(design.blocks)} macros, {rows.taps} taps, core {(core[2] - core[0]) / units:.3f} x "
          f"{(core[3] - core[1]) / units:.3f} um", flush=True)

    # Grid of groups, and each group's cells on the free sites nearest its point
    points = grid_points(core, design.blocks, units, rows)
    cells_per_group = sum(count for _, _, count, _ in GROUP)
    print(f"spares: {len(points)} groups on a {PITCH:.0f} um grid, {sum(p[5] for p in points)} moved beside a macro, "
          f"{len(points) * cells_per_group} cells", flush=True)
    for name, _, _, x, y, moved, _ in points:
        if moved:
            print(f"spares: group {name} moved beside a macro to {x / units:.3f} {y / units:.3f} um", flush=True)
    spares = place_groups(rows, design.blocks, core, points)
    print(f"spares: {len(spares)} spares placed, each within {max(c['distance'] for c in spares):.2f} um "
          "of its group's point", flush=True)

    # List of the spares
    with open(args.list, "w", newline="") as handle:
        handle.write(f"# Spare cells of {args.design}, generated by flow/spares.py from {Path(args.def_file).name}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["instance", "master", "group", "x_um", "y_um", "orient"])
        for cell in spares:
            writer.writerow([cell["name"], cell["master"], cell["group"], f"{cell['x'] / units:.3f}",
                             f"{cell['y'] / units:.3f}", cell["orient"]])
    print(f"spares: list of {len(spares)} spares written to {args.list}", flush=True)

    # Commands of the placement stage: cells, tie nets, and the flops' clock pins on the register tree's root
    lines = [f"# Generated by flow/spares.py from {Path(args.def_file).name}: spares placed, inputs tied, flops clocked"]
    for cell in spares:
        lines.append(f"spare_cell {cell['name']} {cell['master']} {cell['x']} {cell['y']} {cell['orient']}")
    for name in sorted({cell["group"] for cell in spares}):
        lines.append(f"spare_connect {PREFIX}_{name}_tie {TIE_PIN} {PREFIX}_{name}_tie_lo")
    for cell in spares:
        for pin in cell["pins"]:
            if pin == CLOCK_PIN:
                lines.append(f"spare_clock {cell['name']} {pin}")
            else:
                lines.append(f"spare_connect {cell['name']} {pin} {PREFIX}_{cell['group']}_tie_lo")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"spares: commands written to {args.tcl}", flush=True)


def reach(args, library):
    """Distance from every placed cell to the nearest spare of each kind on a routed layout"""
    print(f"spares: reading {args.def_file}", flush=True)
    design = Design(args.def_file, library)
    units = design.units
    row_height = round(library.size["INVx1_ASAP7_75t_L"][1] * units)
    listed = {}
    with open(args.list, newline="") as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            listed[row["instance"]] = row
    spares = []
    placed_cells = []
    for name, master, box in design.cells:
        if not name.startswith(f"{PREFIX}_"):
            if not master.startswith("TAPCELL"):
                placed_cells.append((name, master, box))
            continue
        if name not in listed:
            sys.exit(f"spares: FAIL {name} is not in {args.list}")
        tail = name.split("_", 2)[2]
        kind = next((kind for kind in KINDS if tail.startswith(kind)), None)
        if kind is None:
            sys.exit(f"spares: FAIL {name} is of no kind of the group")
        spares.append({"name": name, "kind": kind, "x": box[0], "y": box[1], "width": box[2] - box[0],
                       "point": ((box[0] + box[2]) / 2, box[1] + row_height / 2)})
    if len(spares) != len(listed):
        sys.exit(f"spares: FAIL {len(listed)} spares listed, {len(spares)} placed")
    print(f"spares: {len(spares)} spares and {len(placed_cells)} other placed cells", flush=True)

    # Units are labelled over the whole layout, and the spares themselves are not measured
    rows = type("Rows", (), {"units": units, "row_height": row_height})()
    report_reach(design, spares, rows, placed_cells)

    # Farthest placed cell from a spare of each kind
    where = defaultdict(list)
    for cell in spares:
        where[cell["kind"]].append((cell["x"] + cell["width"] / 2, cell["y"] + row_height / 2))
    for kind, _, _, _ in GROUP:
        farthest = max((min(abs((box[0] + box[2]) / 2 - x) + abs((box[1] + box[3]) / 2 - y) for x, y in where[kind]),
                        name) for name, _, box in placed_cells)
        print(f"spares: farthest cell from its nearest {kind}: {farthest[1]} at {farthest[0] / units:.1f} um", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="floorplanned DEF, or the routed one with --reach")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--list", required=True, help="list of the spares, written or, with --reach, read")
    parser.add_argument("--tcl", help="commands of the placement stage to write")
    parser.add_argument("--blockages", help="plan whose row blockages the spares keep out of")
    parser.add_argument("--design", default="ebe", help="name of the design, for the list's title")
    parser.add_argument("--reach", action="store_true", help="measure the reach on a routed layout")
    args = parser.parse_args()
    library = Library(args.lef)
    if args.reach:
        reach(args, library)
    elif args.tcl:
        place(args, library)
    else:
        sys.exit("spares: FAIL give --tcl or --reach")


if __name__ == "__main__":
    main()
