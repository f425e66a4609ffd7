"""Spare groups over the cells of a layout by unit"""

import argparse
import csv
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from unit_picture import Canvas, Design, Library, assign_units, cell_colour, draw_blocks  # noqa: E402

BLACK = (0, 0, 0)
USED = (215, 30, 30)
LANES = 32


def faded(colour):
    return tuple(round(255 - (255 - value) * 0.45) for value in colour)


def read_list(path):
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(rows))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the spares")
    parser.add_argument("--spares", required=True, help="list of the spares")
    parser.add_argument("--used", help="list of the spares that ECO 2 uses, drawn in red and joined in order")
    parser.add_argument("--used-eco", help="draw only the rows of this ECO, where the list names the ECO of each")
    parser.add_argument("--used-label", default="of ECO 2", help="the caption's words for the spares drawn")
    parser.add_argument("--no-join", action="store_true", help="leave the spares drawn unjoined")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--title", required=True, help="design and run, written into the picture")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    library = Library(args.lef)
    design = Design(args.def_file, library)
    labels, _, _ = assign_units(design)
    boxes = {name: box for name, _, box in design.cells}
    spares = read_list(args.spares)
    missing = [row["instance"] for row in spares if row["instance"] not in boxes]
    if missing:
        sys.exit(f"spare_picture: FAIL {len(missing)} spares of the list are not in the DEF, such as {missing[0]}")
    spare_names = {row["instance"] for row in spares}

    # Cells by unit, faded, and the macros
    canvas = Canvas(design.die, args.width, 10, 40)
    for (name, _, box), label in zip(design.cells, labels):
        if name not in spare_names:
            canvas.fill(box, faded(cell_colour(label, LANES)))
    draw_blocks(canvas, design, 9)

    # Groups, each as the box around its cells
    groups = {}
    for row in spares:
        box = boxes[row["instance"]]
        old = groups.get(row["group"], box)
        groups[row["group"]] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    grow = 0.6 * design.units
    for box in groups.values():
        canvas.fill((box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow), BLACK)

    # Spares that ECO 2 uses, joined in the order of the change
    caption = f"{args.title}: {len(groups)} spare groups (black)"
    if args.used:
        used = read_list(args.used)
        if args.used_eco:
            used = [row for row in used if row.get("eco") == args.used_eco]
            if not used:
                raise SystemExit(f"spare_picture: FAIL no spare of {args.used_eco} in {args.used}")
        points = []
        for row in used:
            box = boxes[row["instance"]]
            points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
            big = 1.4 * design.units
            canvas.fill((box[0] - big, box[1] - big, box[2] + big, box[3] + big), USED)
        for start, end in ([] if args.no_join else zip(points, points[1:])):
            x0, y0 = canvas.to_pixel(*start)
            x1, y1 = canvas.to_pixel(*end)
            steps = int(max(abs(x1 - x0), abs(y1 - y0))) + 1
            for x, y in zip(np.linspace(x0, x1, steps), np.linspace(y0, y1, steps)):
                canvas.pixels[int(y):int(y) + 2, int(x):int(x) + 2] = USED
        caption += f", the {len(used)} spares {args.used_label} (red{'' if args.no_join else ', in order'})"
    canvas.text(caption, 10, canvas.height_layout + 25, 12)
    canvas.save(args.png, args.def_file)
    print(f"spare_picture: wrote {args.png}")


if __name__ == "__main__":
    main()
