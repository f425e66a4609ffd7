"""Cells of ECO 1 over the layout of release 1.1"""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from unit_picture import Canvas, Design, Library  # noqa: E402

GREY = (205, 205, 205)
FRAMER = (190, 170, 215)
NEW_GATE = (215, 40, 30)
NEW_FLOP = (0, 90, 200)
SCAN = (0, 150, 220)
MACRO = (120, 120, 120)


def line(canvas, start, end, colour):
    x0, y0 = canvas.to_pixel(*start)
    x1, y1 = canvas.to_pixel(*end)
    steps = int(max(abs(x1 - x0), abs(y1 - y0))) + 1
    for x, y in zip(np.linspace(x0, x1, steps), np.linspace(y0, y1, steps)):
        canvas.pixels[int(y):int(y) + 2, int(x):int(x) + 2] = colour


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="final DEF of release 1.1")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the ECO")
    parser.add_argument("--chains", required=True, help="scan chain order of the ECO")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--run", required=True, help="name of the run, written into the picture")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    library = Library(args.lef)
    base = Design(args.base, library, with_nets=False)
    design = Design(args.def_file, library, with_nets=False)
    old = {name for name, _, _ in base.cells}
    boxes = {name: box for name, _, box in design.cells}
    added = [name for name in boxes if name not in old]
    removed = [name for name in old if name not in boxes]
    flops = [name for name in added if "held_count" in name]
    print(f"eco1_picture: {len(added)} cells added ({len(flops)} flops), {len(removed)} removed, "
          f"{sum(1 for name, _, box in base.cells if name in boxes and boxes[name] != box)} moved")

    # Layout, framer and new cells
    canvas = Canvas(design.die, args.width, 10, 40)
    for name, _, box in design.cells:
        colour = FRAMER if name.startswith("u_framer.") else GREY
        canvas.fill(box, colour)
    for _, _, box in design.blocks:
        canvas.outline(box, MACRO)

    # Scan neighbours of each new flop
    chains = {}
    for text in Path(args.chains).read_text().splitlines():
        chain, position, name = text.split()
        chains.setdefault(int(chain), []).append((int(position), name))
    for entries in chains.values():
        order = [name for _, name in sorted(entries)]
        for index, name in enumerate(order):
            if name not in flops:
                continue
            for other in order[max(index - 1, 0):index] + order[index + 1:index + 2]:
                line(canvas, centre(boxes[name]), centre(boxes[other]), SCAN)

    # New cells on top, enlarged to be seen
    grow = 2.0 * design.units
    for name in added:
        box = boxes[name]
        grown = (box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow)
        canvas.fill(grown, NEW_FLOP if name in flops else NEW_GATE)

    canvas.text(f"ECO 1 in run {args.run}: red new gates, blue new flops and their scan neighbours, "
                f"lilac framer", 10, canvas.height_layout + 25, 14)
    canvas.save(args.png, args.def_file)
    print(f"eco1_picture: wrote {args.png}")


if __name__ == "__main__":
    main()
