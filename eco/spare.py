"""Spare cell groups on a routed layout"""

import argparse
import bisect
import csv
import math
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from unit_picture import Design, Library, assign_units  # noqa: E402

PREFIX = "spare"

# Cells of one group, widest first, with the input pins that the tie cell holds
GROUP = [
    ("flop", "SDFHx1_ASAP7_75t_R", 2, ("D", "SI", "SE", "CLK")),
    ("xor2", "XOR2x1_ASAP7_75t_L", 1, ("A", "B")),
    ("aoi21", "AOI21x1_ASAP7_75t_L", 1, ("A1", "A2", "B")),
    ("oai21", "OAI21x1_ASAP7_75t_L", 1, ("A1", "A2", "B")),
    ("buf4", "BUFx4f_ASAP7_75t_L", 1, ("A",)),
    ("nand2", "NAND2x1_ASAP7_75t_L", 2, ("A", "B")),
    ("nor2", "NOR2x1_ASAP7_75t_L", 2, ("A", "B")),
    ("inv", "INVx1_ASAP7_75t_L", 2, ("A",)),
    ("tie", "TIELOx1_ASAP7_75t_L", 1, ()),
]
TIE_PIN = "L"

# Grid of groups and the reach of a metal-only fix at 666.6 ps, in um
PITCH = 20.0
REACH = 20.8
MACRO_MARGIN = 1.0
SNAP_GAP = 1.5
GROUP_BOUND = 6.0
SHIFT_LIMIT = 24
GROUP_WIDTH = 6.426
SEARCH_ROWS = 40

FILL_PREFIXES = ("FILLER", "DECAP")
FILL_NAME = re.compile(r"^(FILLER|DECAP)")


def run_pnr(args, script, log, env):
    """Run one session of the router's Tcl and stop on failure"""
    command = shlex.split(args.pnr) + ["-log", str(log), script]
    full_env = dict(__import__("os").environ, FLOW_BUILD=str(args.out), **env)
    result = subprocess.run(command, env=full_env, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    text = Path(log).read_text() if Path(log).exists() else ""
    for line in text.splitlines():
        if line.startswith(("spare:", "stage ")):
            print(line, flush=True)
    if result.returncode != 0:
        print("\n".join(text.splitlines()[-25:]))
        sys.exit(f"spare: FAIL {script} stopped with exit {result.returncode}, log in {log}")


class Layout:
    """Rows, fill runs and first-metal shapes of a routed DEF"""

    def __init__(self, path, library):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        # Rows, each of one or more segments between macros, on one site grid
        segments = defaultdict(list)
        for name, site, x, y, orient, count, step in re.findall(
                r"^ROW (\S+) (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            segments[int(y)].append((int(x), int(x) + int(count) * int(step), orient, int(step)))
        if not segments:
            sys.exit("spare: FAIL the DEF has no rows")
        self.rows = {}
        for y, parts in segments.items():
            if len({orient for _, _, orient, _ in parts}) != 1:
                sys.exit(f"spare: FAIL the row segments at y {y} differ in orientation")
            self.rows[y] = (min(left for left, _, _, _ in parts), max(right for _, right, _, _ in parts),
                            parts[0][2], parts[0][3])
        self.site = {step for _, _, _, step in self.rows.values()}
        if len(self.site) != 1:
            sys.exit(f"spare: FAIL rows of several site widths {self.site}")
        self.site = self.site.pop()
        self.row_height = round(library.size["INVx1_ASAP7_75t_L"][1] * self.units)
        self.row_bottoms = sorted(self.rows)

        # Fill cells, merged into runs of adjacent fill in each row
        start = text.index("\nCOMPONENTS ")
        end = text.index("\nEND COMPONENTS", start)
        fills = defaultdict(list)
        for name, master, x, y in re.findall(
                r"^\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", text[start:end], re.M):
            if master.startswith(FILL_PREFIXES):
                if not FILL_NAME.match(name):
                    sys.exit(f"spare: FAIL fill cell {name} ({master}) has a name the refill would not give")
                width = round(library.size[master][0] * self.units)
                fills[int(y)].append((int(x), int(x) + width, name))
        self.fill_count = sum(len(cells) for cells in fills.values())
        self.runs = defaultdict(list)
        for y, cells in fills.items():
            cells.sort()
            current = None
            for left, right, name in cells:
                if current and current[1] == left:
                    current[1] = right
                    current[2].append((left, right, name))
                else:
                    current = [left, right, [(left, right, name)]]
                    self.runs[y].append(current)

        # First-metal wires and first vias of signal routes, which a new cell must not touch
        self.metal1 = defaultdict(list)
        nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
        margin = round(0.05 * self.units)
        for layer, x0, y0, rest in re.findall(r"(?:ROUTED|NEW) (M1|M2) \( (\d+) (\d+) (?:\d+ )?\)([^\n]*)", nets):
            x0, y0 = int(x0), int(y0)
            second = re.match(r"\s*\( (\S+) (\S+) (?:\d+ )?\)", rest)
            x1, y1 = x0, y0
            if second:
                x1 = x0 if second.group(1) == "*" else int(second.group(1))
                y1 = y0 if second.group(2) == "*" else int(second.group(2))
            if layer == "M1" or "VIA12" in rest:
                if layer == "M2" and second:
                    # the via sits at the segment's end
                    x0, y0 = x1, y1
                box = (min(x0, x1) - margin, min(y0, y1) - margin, max(x0, x1) + margin, max(y0, y1) + margin)
                self.metal1[self.row_of(box[1])].append(box)
                self.metal1[self.row_of(box[3])].append(box)

    def row_of(self, y):
        position = bisect.bisect_right(self.row_bottoms, y) - 1
        return self.row_bottoms[max(position, 0)]

    def blocked(self, y, left, right):
        for box in self.metal1.get(y, []):
            middle = (box[1] + box[3]) / 2
            if box[0] < right and box[2] > left and y <= middle < y + self.row_height:
                return True
        return False


def free_near(layout, x, y, radius):
    """Length of fill within a Manhattan radius of a point"""
    total = 0
    for row_y, runs in layout.runs.items():
        dy = abs(row_y + layout.row_height / 2 - y)
        if dy > radius:
            continue
        for left, right, _ in runs:
            reach = radius - dy
            total += max(0, min(right, x + reach) - max(left, x - reach))
    return total


def room_near(layout, x, y, radius, width):
    """Runs of fill that can hold a cell of the given width within a Manhattan radius of a point"""
    count = 0
    for row_y, runs in layout.runs.items():
        dy = abs(row_y + layout.row_height / 2 - y)
        if dy > radius:
            continue
        for left, right, _ in runs:
            if right - left >= width and max(left - x, x - right, 0) + dy <= radius:
                count += 1
    return count


def grid_points(core, blocks, units, layout):
    """A square grid over the core, each point on a macro moved to a side of it that has room for a group"""
    width = core[2] - core[0]
    height = core[3] - core[1]
    columns = math.ceil(width / (PITCH * units))
    rows = math.ceil(height / (PITCH * units))
    x0 = core[0] + (width - (columns - 1) * PITCH * units) / 2
    y0 = core[1] + (height - (rows - 1) * PITCH * units) / 2
    margin = MACRO_MARGIN * units

    def inside(x, y):
        return [box for _, _, box in blocks
                if box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin]

    points = []
    for column in range(columns):
        for row in range(rows):
            x = x0 + column * PITCH * units
            y = y0 + row * PITCH * units
            moved = False
            alternatives = []
            for box in inside(x, y):
                gap = (MACRO_MARGIN + SNAP_GAP) * units
                options = [(box[0] - gap, y), (box[2] + gap, y), (x, box[1] - gap), (x, box[3] + gap)]
                options = [(px, py) for px, py in options
                           if core[0] < px < core[2] and core[1] < py < core[3] and not inside(px, py)]
                if not options:
                    sys.exit(f"spare: FAIL grid point {column},{row} lies on a macro with no free side")
                options.sort(key=lambda point: abs(point[0] - x) + abs(point[1] - y))
                x, y = options[0]
                alternatives = options[1:]
                moved = True
            points.append((f"g{column}{row}", column, row, x, y, moved, alternatives))
    return points


def place_group(layout, name, x, y):
    """Each cell of a group into the nearest fill that holds it, site-aligned, in the row's orientation"""
    placed = []
    for kind, master, count, pins in GROUP:
        for number in range(count):
            width = layout.cell_width[master]
            best = None
            for row_y in sorted(layout.rows, key=lambda row: abs(row + layout.row_height / 2 - y))[:SEARCH_ROWS]:
                row_left, _, orient, step = layout.rows[row_y]
                dy = abs(row_y + layout.row_height / 2 - y)
                if best and dy >= best[0]:
                    break
                for run in layout.runs.get(row_y, []):
                    if run[1] - run[0] < width:
                        continue
                    left = x - width / 2
                    left = min(max(left, run[0]), run[1] - width)
                    left = row_left + round((left - row_left) / step) * step
                    if left < run[0]:
                        left += step
                    if left + width > run[1]:
                        left -= step
                    if left < run[0] or left + width > run[1]:
                        continue
                    if layout.blocked(row_y, left, left + width):
                        continue
                    cost = dy + abs(left + width / 2 - x)
                    if best is None or cost < best[0]:
                        best = (cost, row_y, left, orient, run)
            if best is None:
                sys.exit(f"spare: FAIL no fill holds {master} near group {name}")
            cost, row_y, left, orient, run = best
            cell = f"{PREFIX}_{name}_{kind}{number}" if count > 1 else f"{PREFIX}_{name}_{kind}"
            under = [fill for fill in run[2] if fill[0] < left + width and fill[1] > left]
            placed.append({"name": cell, "kind": kind, "master": master, "pins": pins, "x": left, "y": row_y,
                           "orient": orient, "width": width, "fills": [fill[2] for fill in under],
                           "distance": cost / layout.units})

            # Split the run around the new cell
            index = layout.runs[row_y].index(run)
            pieces = []
            if left > run[0]:
                pieces.append([run[0], left, [fill for fill in run[2] if fill[0] < left]])
            if left + width < run[1]:
                pieces.append([left + width, run[1], [fill for fill in run[2] if fill[1] > left + width]])
            layout.runs[row_y][index:index + 1] = pieces
    return placed


def place_groups(layout, blocks, core, points):
    """Cells of each group into the fill nearest its point"""
    # A point can land in a channel beside a macro too full to hold a group (the channels between the line
    # macro columns hold the capture registers), and then moves on to the nearest place outside the macros,
    # in steps of one micron, where the fill holds the group within the bound.
    units = layout.units
    widest = max(layout.cell_width[master] for _, master, _, _ in GROUP)
    spares = []
    for name, column, row, x, y, moved, _ in points:
        steps = range(-SHIFT_LIMIT, SHIFT_LIMIT + 1)
        nearby = [(x + dx * units, y + dy * units) for dx in steps for dy in steps
                  if 0 < abs(dx) + abs(dy) <= SHIFT_LIMIT]
        options = [(x, y)] + sorted(nearby, key=lambda point: (abs(point[0] - x) + abs(point[1] - y), point))
        for option in options:
            if not core[0] < option[0] < core[2] or not core[1] < option[1] < core[3]:
                continue
            if any(box[0] <= option[0] <= box[2] and box[1] <= option[1] <= box[3] for _, _, box in blocks):
                continue
            if room_near(layout, option[0], option[1], GROUP_BOUND * units, widest) < 2:
                continue
            saved = {row_y: [list(run) for run in runs] for row_y, runs in layout.runs.items()
                     if abs(row_y - option[1]) < (SEARCH_ROWS + 2) * layout.row_height}
            group = place_group(layout, name, *option)
            farthest = max(cell["distance"] for cell in group)
            if farthest <= GROUP_BOUND:
                break
            layout.runs.update(saved)
        else:
            sys.exit(f"spare: FAIL group {name} at {x / units:.3f} {y / units:.3f} um fits within {GROUP_BOUND} um "
                     f"nowhere within {SHIFT_LIMIT} um")
        if option != (x, y):
            print(f"spare: group {name} moved on from {x / units:.3f} {y / units:.3f} to {option[0] / units:.3f} "
                  f"{option[1] / units:.3f} um, where the fill holds it", flush=True)
        for cell in group:
            cell["group"] = name
            cell["point"] = option
        spares += group
    return spares


def report_reach(design, spares, layout, placed_cells):
    """How far each unit's cells are from the nearest spare of each kind"""
    # A unit without a group within the reach fails. Cells farther than the reach from a spare of some kind
    # are counted, since a fix there spends more than its budget on wire.
    units = layout.units
    labels, _, _ = assign_units(design)
    by_kind = defaultdict(list)
    for cell in spares:
        if cell["kind"] != "tie":
            by_kind[cell["kind"]].append((cell["x"] + cell["width"] / 2, cell["y"] + layout.row_height / 2))
    points_at = [cell["point"] for cell in spares if cell["kind"] == "tie"]
    units_seen = defaultdict(lambda: {"cells": 0, "beyond": 0, "worst": (0.0, None, None), "group": math.inf})
    measured = {name for name, _, _ in placed_cells}
    for (name, master, box), label in zip(design.cells, labels):
        if name not in measured:
            continue
        cx = (box[0] + box[2]) / 2
        cy = (box[1] + box[3]) / 2
        unit = units_seen[label[0].replace("_lane", " lanes").replace("_", " ")]
        unit["cells"] += 1
        unit["group"] = min(unit["group"], min(abs(cx - px) + abs(cy - py) for px, py in points_at) / units)
        farthest = (0.0, None)
        for kind, where in by_kind.items():
            distance = min(abs(cx - px) + abs(cy - py) for px, py in where) / units
            farthest = max(farthest, (distance, kind))
        unit["beyond"] += farthest[0] > REACH
        if farthest[0] > unit["worst"][0]:
            unit["worst"] = (farthest[0], farthest[1], name)
    failed = []
    for name, unit in sorted(units_seen.items()):
        distance, kind, cell = unit["worst"]
        print(f"spare: {name}: {unit['cells']} cells, nearest group {unit['group']:.1f} um; "
              f"{unit['cells'] - unit['beyond']} have every kind of spare within {REACH} um, {unit['beyond']} do not; "
              f"farthest {cell} is {distance:.1f} um from the nearest {kind}", flush=True)
        if unit["group"] > REACH:
            failed.append(name)
    beyond = sum(unit["beyond"] for unit in units_seen.values())
    print(f"spare: {beyond} of {len(placed_cells)} placed cells lie farther than {REACH} um from a spare of some kind",
          flush=True)
    if failed:
        sys.exit(f"spare: FAIL {', '.join(failed)} have no group within the reach of {REACH} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="command that runs a script of the router's Tcl")
    parser.add_argument("--start", type=Path, required=True, help="routed database of the released layout")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="DEF of the same database")
    parser.add_argument("--lef", type=Path, action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--out", type=Path, required=True, help="build folder of the spared layout")
    parser.add_argument("--to", default="12_spare_edit", help="stage name of the spared database")
    parser.add_argument("--list", type=Path, required=True, help="list of the spares to write")
    parser.add_argument("--design", required=True, help="name of the released design, for the list's title")
    parser.add_argument("--plan-only", action="store_true", help="place and report, but write no database")
    args = parser.parse_args()
    (args.out / "spare").mkdir(parents=True, exist_ok=True)

    # Read the released layout
    library = Library(args.lef)
    print(f"spare: reading {args.def_file}", flush=True)
    design = Design(args.def_file, library)
    layout = Layout(args.def_file, library)
    layout.cell_width = {master: round(library.size[master][0] * layout.units) for _, master, _, _ in GROUP}
    units = layout.units
    core_x = [(left, right) for left, right, _, _ in layout.rows.values()]
    core = (min(left for left, _ in core_x), min(layout.rows), max(right for _, right in core_x),
            max(layout.rows) + layout.row_height)
    placed_cells = [cell for cell in design.cells if not cell[1].startswith("TAPCELL")]
    print(f"spare: {len(placed_cells)} placed cells, {len(design.blocks)} macros, {layout.fill_count} fill cells "
          f"in {sum(len(runs) for runs in layout.runs.values())} runs, core "
          f"{(core[2] - core[0]) / units:.3f} x {(core[3] - core[1]) / units:.3f} um", flush=True)

    # Grid of groups
    points = grid_points(core, design.blocks, units, layout)
    cells_per_group = sum(count for _, _, count, _ in GROUP)
    print(f"spare: {len(points)} groups on a {PITCH:.0f} um grid, {sum(p[5] for p in points)} moved beside a macro; "
          f"{len(points) * cells_per_group} cells, {100.0 * len(points) * cells_per_group / len(placed_cells):.2f}% "
          "of the placed cells", flush=True)

    # Cells of each group into the fill nearest its point
    spares = place_groups(layout, design.blocks, core, points)
    print(f"spare: {len(spares)} spares placed, each within {max(c['distance'] for c in spares):.2f} um "
          f"of its group's point; {len({f for c in spares for f in c['fills']})} fill cells to be replaced", flush=True)

    # Reach of each unit's cells
    report_reach(design, spares, layout, placed_cells)

    # List of the spares
    args.list.parent.mkdir(parents=True, exist_ok=True)
    with open(args.list, "w", newline="") as handle:
        handle.write(f"# Spare cells of {args.design}, generated by eco/spare.py from {args.def_file.name}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["instance", "master", "group", "x_um", "y_um", "orient"])
        for cell in spares:
            writer.writerow([cell["name"], cell["master"], cell["group"], f"{cell['x'] / units:.3f}",
                             f"{cell['y'] / units:.3f}", cell["orient"]])
    print(f"spare: list of {len(spares)} spares written to {args.list}", flush=True)
    if args.plan_only:
        return

    # Edit script for the router's session
    edit = args.out / "spare" / "edit.tcl"
    lines = ["# Generated by eco/spare.py: fill taken out, spares placed and their inputs tied"]
    # A fill cell wider than a spare can hold two of them, so each goes out once
    for fill in sorted({fill for cell in spares for fill in cell["fills"]}):
        lines.append(f"spare_remove_fill {fill}")
    for cell in spares:
        lines.append(f"spare_cell {cell['name']} {cell['master']} {cell['x']} {cell['y']} {cell['orient']}")
    for name in sorted({cell["group"] for cell in spares}):
        lines.append(f"spare_connect {PREFIX}_{name}_tie {TIE_PIN} {PREFIX}_{name}_tie_lo")
    for cell in spares:
        for pin in cell["pins"]:
            lines.append(f"spare_connect {cell['name']} {pin} {PREFIX}_{cell['group']}_tie_lo")
    edit.write_text("\n".join(lines) + "\n")
    run_pnr(args, "eco/spare_apply.tcl", args.out / f"{args.to}.log",
            {"SPARE_DB": str(args.start), "SPARE_EDIT": str(edit), "SPARE_TO": args.to,
             "SPARE_COUNT": str(len(spares))})
    print(f"spare: {args.out}/{args.to}.odb written", flush=True)


if __name__ == "__main__":
    main()
