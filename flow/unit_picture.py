#!/usr/bin/env python3
"""Placement by unit"""

import argparse
import re
import statistics
import sys
import zlib
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import numpy as np

SKIPPED_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}
SKIPPED_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
LANES_PER_GROUP = 8
BLACK = (0, 0, 0)

# Units, in drawing order, with their colours
UNITS = [
    ("other", "other cells", (178, 178, 178)),
    ("front", "front end", (230, 159, 0)),
    ("window", "window and spine", (0, 114, 178)),
    ("distance_row", "distance row", (204, 121, 167)),
    ("distance_lane", "distance lanes", None),
    ("bias_lane", "bias lanes", None),
    ("framer", "framer", (148, 103, 189)),
    ("test", "BIST and TAP", (140, 86, 75)),
    ("clock", "clock tree and gates", BLACK),
]
# Lanes shade from light at lane 0 to dark at the last lane
LANE_SHADES = {
    "distance_lane": ((168, 222, 168), (0, 100, 50)),
    "bias_lane": ((250, 196, 168), (165, 30, 20)),
}

NAME_RULES = [
    (re.compile(r"^u_front\."), "front"),
    (re.compile(r"^u_window\."), "window"),
    (re.compile(r"^u_distance_row\."), "distance_row"),
    (re.compile(r"^u_framer\."), "framer"),
    (re.compile(r"^u_(mbist|tap)\."), "test"),
]
LANE_NAME = re.compile(r"^g_group\\?\[(\d+)\\?\]\.g_lane\\?\[(\d+)\\?\]\.u_(distance|bias)_lane\.")
CLOCK_NAME = re.compile(r"^(clkbuf|clkinv|clkload|cts)|clock_(root|delay)|u_clock_(mux|gate)\.")
# Cells that the flow adds after synthesis, as the repair and stitching steps name them
ADDED_NAME = re.compile(r"^(hold|rebuffer|remap|load_slew|input|output|split|wire|max_cap|max_length|place|"
                        r"scan_out_buffer_|scan_out_gate_)\d+$")


class Library:
    """Sizes, classes and output pins of the LEF masters"""

    def __init__(self, paths):
        self.size = {}
        self.kind = {}
        self.outputs = defaultdict(set)
        for path in paths:
            master = None
            pin = None
            for line in Path(path).read_text().splitlines():
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1]
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4:
                    self.size[master] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    self.kind[master] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    self.outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None

    def is_block(self, master):
        return self.kind.get(master, "").startswith("BLOCK")

    def is_skipped(self, master):
        kind = self.kind.get(master, "").split()
        return master.startswith(SKIPPED_PREFIXES) or bool(SKIPPED_CLASSES.intersection(kind[1:]))


class Design:
    """Outline, tracks, cells and connections of a DEF"""

    def __init__(self, path, library, with_nets=True):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(v) for v in die.groups()]
        rows = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)]
        self.core_y = (min(y for _, y in rows), max(y for _, y in rows)) if rows else None
        self.tracks = re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M)
        gcells = re.findall(r"^GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+) ;", text, re.M)
        self.gcells = {axis: (int(start), int(count), int(step)) for axis, start, count, step in gcells}

        # Read the placed cells with their outlines
        self.cells = []
        self.index = {}
        self.blocks = []
        for entry in section(text, "COMPONENTS"):
            found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                             r"\s+(\S+)", entry, re.S)
            if not found:
                continue
            name, master, x, y, orient = found.groups()
            if master not in library.size:
                sys.exit(f"{Path(sys.argv[0]).stem}: master {master} of {name} is in no LEF")
            width, height = (round(v * self.units) for v in library.size[master])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (int(x), int(y), int(x) + width, int(y) + height)
            if library.is_block(master):
                self.blocks.append((name, master, box))
            elif not library.is_skipped(master):
                self.index[name] = len(self.cells)
                self.cells.append((name, master, box))

        # Read the connections, split into the driver and the loads of each net
        # The macros follow the cells in the numbering, so that their pins join the nets too.
        self.nets = []
        self.net_names = []
        masters = [master for _, master, _ in self.cells + self.blocks]
        for number, (name, _, _) in enumerate(self.blocks):
            self.index[name] = len(self.cells) + number
        if with_nets:
            for entry in section(text, "NETS"):
                head = entry.split("+", 1)[0]
                clock = bool(re.search(r"\+\s+USE\s+CLOCK\b", entry))
                driver = None
                loads = []
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if instance == "PIN" or instance not in self.index:
                        continue
                    cell = self.index[instance]
                    if pin in library.outputs[masters[cell]]:
                        driver = cell
                    else:
                        loads.append(cell)
                self.nets.append((driver, loads, clock))
                self.net_names.append(head.split()[1])

    def micron(self, value):
        return value / self.units


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        sys.exit(f"{Path(sys.argv[0]).stem}: no {name} section")
    body = text[text.find("\n", start + 1):end]
    return [entry.strip() for entry in re.split(r";\s*\n", body) if entry.strip().startswith("-")]


class Canvas:
    """An RGB picture of the die, with the die's y axis upward"""

    def __init__(self, die, width, margin, footer):
        self.die = die
        self.margin = margin
        self.scale = (width - 2 * margin) / (die[2] - die[0])
        self.height_layout = round((die[3] - die[1]) * self.scale)
        self.pixels = np.full((self.height_layout + 2 * margin + footer, width, 3), 255, dtype=np.uint8)

    def to_pixel(self, x, y):
        return (self.margin + (x - self.die[0]) * self.scale,
                self.margin + (self.die[3] - y) * self.scale)

    def box_pixels(self, box):
        left, top = self.to_pixel(box[0], box[3])
        right, bottom = self.to_pixel(box[2], box[1])
        x0, y0 = int(round(left)), int(top)
        x1, y1 = max(int(round(right)), x0 + 1), max(int(np.ceil(bottom)), y0 + 1)
        return x0, y0, x1, y1

    def fill(self, box, colour):
        x0, y0, x1, y1 = self.box_pixels(box)
        self.pixels[y0:y1, x0:x1] = colour

    def outline(self, box, colour, thickness=1):
        x0, y0, x1, y1 = self.box_pixels(box)
        self.rectangle(x0, y0, x1, y1, colour, thickness)

    def rectangle(self, x0, y0, x1, y1, colour, thickness=1):
        self.pixels[y0:y0 + thickness, x0:x1] = colour
        self.pixels[y1 - thickness:y1, x0:x1] = colour
        self.pixels[y0:y1, x0:x0 + thickness] = colour
        self.pixels[y0:y1, x1 - thickness:x1] = colour

    def text(self, string, x, y, height, colour=BLACK, upright=False):
        mask = text_mask(string, height)
        if upright:
            mask = np.rot90(mask)
        rows, columns = mask.shape
        x, y = int(round(x)), int(round(y))
        target = self.pixels[y:y + rows, x:x + columns]
        mask = mask[:target.shape[0], :target.shape[1], None]
        target[...] = (target * (1 - mask) + np.array(colour) * mask).round().astype(np.uint8)
        return columns, rows

    def label_block(self, name, box, height):
        x0, y0, x1, y1 = self.box_pixels(box)
        mask = text_mask(name, height)
        upright = mask.shape[1] > (x1 - x0) - 4
        columns, rows = (mask.shape[0], mask.shape[1]) if upright else mask.shape[::-1]
        self.text(name, (x0 + x1 - columns) / 2, (y0 + y1 - rows) / 2, height, upright=upright)

    def save(self, path, source):
        write_png(path, self.pixels, {"Software": f"flow/{Path(sys.argv[0]).name}", "Source": source})


def text_mask(string, height):
    """Coverage of a text in KLayout's own stroke font, `height` pixels to a character cell"""
    generator = db.TextGenerator.default_generator()
    pixel = 100
    magnification = height * pixel / (generator.dheight() * 1000)
    region = generator.text(string, 0.001, magnification)
    box = region.bbox()
    columns = max(1, (box.right + pixel - 1) // pixel + 1)
    rows = height + 1
    below = round(0.15 * height) * pixel
    area = region.rasterize(db.Point(0, -below), db.Vector(pixel, pixel), columns, rows)
    return np.clip(np.array(area, dtype=float)[::-1] / (pixel * pixel), 0.0, 1.0)


def write_png(path, pixels, notes=None):
    """Write an RGB array as PNG, with a palette where the colours allow, and text notes"""
    height, width, _ = pixels.shape
    flat = pixels.reshape(-1, 3)
    colours, indices = np.unique(flat, axis=0, return_inverse=True)
    chunks = []
    if len(colours) <= 256:
        header = (width, height, 8, 3)
        chunks.append((b"PLTE", colours.astype(np.uint8).tobytes()))
        rows = indices.reshape(height, width).astype(np.uint8)
    else:
        header = (width, height, 8, 2)
        rows = pixels.reshape(height, width * 3)
    raw = np.hstack([np.zeros((height, 1), dtype=np.uint8), rows]).tobytes()
    chunks.insert(0, (b"IHDR", np.array(header[:2], dtype=">u4").tobytes() + bytes([header[2], header[3], 0, 0, 0])))
    for keyword, text in (notes or {}).items():
        chunks.append((b"tEXt", keyword.encode("latin-1") + b"\0" + text.encode("latin-1")))
    chunks.append((b"IDAT", zlib.compress(raw, 9)))
    chunks.append((b"IEND", b""))
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            stream.write(len(data).to_bytes(4, "big") + kind + data)
            stream.write(zlib.crc32(kind + data).to_bytes(4, "big"))


def block_label(name):
    """Short name of a macro: the wrapper's instance name"""
    parts = name.replace("\\", "").split(".")
    return parts[-2] if len(parts) > 1 else parts[-1]


def draw_blocks(canvas, design, height):
    for name, _, box in design.blocks:
        canvas.outline(box, (40, 40, 40), 2)
        canvas.label_block(block_label(name), box, height)


def name_label(name, master):
    found = LANE_NAME.match(name)
    if found:
        return (found.group(3) + "_lane", LANES_PER_GROUP * int(found.group(1)) + int(found.group(2)))
    if CLOCK_NAME.search(name) or master.startswith("ICG"):
        return ("clock", None)
    for pattern, key in NAME_RULES:
        if pattern.match(name):
            return (key, None)
    return None


def majority(votes):
    """The unit with most votes, and a lane only where most of that unit's votes name the same lane"""
    units = Counter()
    for (key, _), count in votes.items():
        units[key] += count
    key = max(units.items(), key=lambda item: (item[1], item[0]))[0]
    lanes = Counter({lane: count for (unit, lane), count in votes.items() if unit == key and lane is not None})
    if lanes:
        lane, count = max(lanes.items(), key=lambda item: (item[1], -item[0]))
        if 2 * count > units[key]:
            return (key, lane)
    return (key, None)


def assign_units(design):
    """Label every cell by its name, else by the cells it drives, else by the cells that drive it"""
    labels = [name_label(name, master) for name, master, _ in design.cells + design.blocks]
    how = ["name" if label else None for label in labels]

    # Take the clock cells from the nets they drive
    for driver, _, clock in design.nets:
        if clock and driver is not None and labels[driver] != ("clock", None):
            labels[driver] = ("clock", None)
            how[driver] = "clock net"

    # Collect the loads and the drivers of each cell, leaving the clock nets out
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for driver, sinks, clock in design.nets:
        if clock or driver is None:
            continue
        for sink in sinks:
            loads[driver].append(sink)
            drivers[sink].append(driver)

    # Spread the labels backward from the loads, then forward from the drivers, one level a pass
    for neighbours, method in ((loads, "loads"), (drivers, "drivers")):
        while True:
            found = {}
            for cell, label in enumerate(labels):
                if label is not None:
                    continue
                votes = Counter(labels[other] for other in neighbours[cell]
                                if labels[other] is not None and labels[other][0] != "clock")
                if votes:
                    found[cell] = majority(votes)
            if not found:
                break
            for cell, label in found.items():
                labels[cell] = label
                how[cell] = method
    for cell, label in enumerate(labels):
        if label is None:
            labels[cell] = ("other", None)
    return labels[:len(design.cells)], how[:len(design.cells)], labels[len(design.cells):]


def report_units(design, labels, how):
    added = [bool(ADDED_NAME.match(name)) for name, _, _ in design.cells]
    print(f"{'unit':<38} {'cells':>7} {'by name':>8} {'by loads':>9} {'by drivers':>11} {'added':>6}")
    for key, title, _ in UNITS:
        members = [cell for cell, label in enumerate(labels) if label[0] == key]
        methods = Counter(how[cell] for cell in members)
        count_added = sum(added[cell] for cell in members)
        named = methods["name"] + methods["clock net"]
        print(f"{title:<38} {len(members):>7} {named:>8} {methods['loads']:>9} {methods['drivers']:>11} "
              f"{count_added:>6}")
    print(f"{'total':<38} {len(labels):>7}")
    print("'added' counts the cells among them that repair, hold fixing and scan stitching added (hold*, "
          "rebuffer*, remap*, input*, output*, ...).")


def report_lanes(design, labels, how, lanes):
    """Mean and spread of the y coordinate of every lane, against the plan's stripes"""
    core_low, core_high = design.core_y
    core_high += min(box[3] - box[1] for _, _, box in design.cells)
    stripe = (core_high - core_low) / lanes
    places = defaultdict(list)
    flops = defaultdict(list)
    shared = Counter()
    for cell, (key, lane) in enumerate(labels):
        box = design.cells[cell][2]
        centre = (design.micron(box[0] + box[2]) / 2, design.micron(box[1] + box[3]) / 2)
        if key in LANE_SHADES and lane is None:
            shared[key] += 1
        elif lane is not None:
            places[(key, lane)].append(centre)
            if how[cell] == "name":
                flops[(key, lane)].append(centre[1])
    print()
    print(f"lanes: planned centre of {lanes} stripes of {design.micron(stripe):.2f} um over the core, lane 0 at "
          "the bottom; spread is the standard deviation of y; 'flops y' is the mean y of the lane's named flops")
    for key in LANE_SHADES:
        print(f"{key.replace('_', ' ')}s: {shared[key]} cells drive or serve several lanes and have no lane index")
    print(f"{'lane':>4} {'planned y':>9} | {'distance':>8} {'mean x':>7} {'mean y':>7} {'spread':>7} {'flops y':>8} "
          f"| {'bias':>5} {'mean x':>7} {'mean y':>7} {'spread':>7} {'flops y':>8}")
    means = {}
    spreads = defaultdict(list)
    for lane in range(lanes):
        line = f"{lane:>4} {design.micron(core_low + (lane + 0.5) * stripe):>9.1f}"
        for key, width in zip(LANE_SHADES, (8, 5)):
            points = places.get((key, lane), [])
            if not points:
                line += f" | {0:>{width}} {'-':>7} {'-':>7} {'-':>7} {'-':>8}"
                continue
            ys = [y for _, y in points]
            means[(key, lane)] = statistics.fmean(ys)
            spreads[key].append(statistics.pstdev(ys))
            flop_y = f"{statistics.fmean(flops[(key, lane)]):>8.1f}" if flops.get((key, lane)) else f"{'-':>8}"
            line += (f" | {len(points):>{width}} {statistics.fmean(x for x, _ in points):>7.1f}"
                     f" {means[(key, lane)]:>7.1f} {spreads[key][-1]:>7.1f} {flop_y}")
        print(line)

    # Summarize whether the lanes follow pixel order upward
    for key in LANE_SHADES:
        order = [means[(key, lane)] for lane in range(lanes) if (key, lane) in means]
        if len(order) < 2:
            continue
        rising = sum(1 for a, b in zip(order, order[1:]) if b > a)
        ranks = np.argsort(np.argsort(order))
        correlation = np.corrcoef(np.arange(len(order)), ranks)[0, 1]
        print(f"{key.replace('_', ' ')}s: mean y rises from one lane to the next {rising} of {len(order) - 1} times, "
              f"rank correlation with the lane index {correlation:+.2f}, lane means from {min(order):.1f} to "
              f"{max(order):.1f} um, median spread {statistics.median(spreads[key]):.1f} um against a stripe of "
              f"{design.micron(stripe):.2f} um")


def stripe_estimate(design, labels, lanes):
    """Wire length now and with every lane moved onto its planned stripe, over cell centres"""
    core_low, core_high = design.core_y
    core_high += min(box[3] - box[1] for _, _, box in design.cells)
    stripe = (core_high - core_low) / lanes
    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for _, _, box in design.cells + design.blocks]
    labels = labels + [("block", None)] * len(design.blocks)
    loads = defaultdict(list)
    for driver, sinks, clock in design.nets:
        if driver is not None and not clock:
            loads[driver].extend(sinks)

    # Move each lane by the offset that puts its mean y on its stripe
    members = defaultdict(list)
    for cell, (key, lane) in enumerate(labels):
        if lane is not None:
            members[(key, lane)].append(cell)
    moved = list(centres)
    for (key, lane), cells in members.items():
        offset = core_low + (lane + 0.5) * stripe - statistics.fmean(centres[cell][1] for cell in cells)
        for cell in cells:
            moved[cell] = (centres[cell][0], centres[cell][1] + offset)

    # Put the spine and the cells shared by lanes at the mean stripe of the lanes that they feed
    followers = 0
    for cell, (key, lane) in enumerate(labels):
        if lane is None and (key == "window" or key in LANE_SHADES):
            fed = [labels[load][1] for load in loads[cell] if labels[load][1] is not None]
            if fed:
                moved[cell] = (centres[cell][0], core_low + (statistics.fmean(fed) + 0.5) * stripe)
                followers += 1

    def length(places):
        total = 0
        for driver, sinks, clock in design.nets:
            cells = ([driver] if driver is not None else []) + sinks
            if clock or len(cells) < 2:
                continue
            xs = [places[cell][0] for cell in cells]
            ys = [places[cell][1] for cell in cells]
            total += max(xs) - min(xs) + max(ys) - min(ys)
        return design.micron(total) / 1000

    now, striped = length(centres), length(moved)
    print(f"half-perimeter length of the signal nets between cell centres: {now:.1f} mm as placed, {striped:.1f} mm "
          f"({striped - now:+.1f} mm) with every lane moved onto its planned stripe")
    print(f"  (each lane keeps its x and its spread, and {followers} spine and shared cells move to the stripes of the "
          "lanes they feed; the other cells and the macros stay, and nothing is legalized)")


def cell_colour(label, lanes):
    key, lane = label
    if key not in LANE_SHADES:
        return dict((unit, colour) for unit, _, colour in UNITS)[key]
    light, dark = LANE_SHADES[key]
    if lane is None:
        return tuple((a + b) // 2 for a, b in zip(light, dark))
    share = lane / max(1, lanes - 1)
    return tuple(round(a + (b - a) * share) for a, b in zip(light, dark))


def draw(design, labels, lanes, path, width, title):
    canvas = Canvas(design.die, width, 10, 72)
    canvas.outline(design.die, BLACK)
    order = {key: place for place, (key, _, _) in enumerate(UNITS)}

    # Paint the cells, the other cells first so that no unit hides under them
    for cell in sorted(range(len(labels)), key=lambda cell: order[labels[cell][0]]):
        canvas.fill(design.cells[cell][2], cell_colour(labels[cell], lanes))
    draw_blocks(canvas, design, 9)

    # Legend, three entries a row, with the cell count of each unit
    counts = Counter(label[0] for label in labels)
    top = canvas.height_layout + 2 * canvas.margin
    column_width = (width - 2 * canvas.margin) // 3
    for place, (key, text, _) in enumerate(UNITS[1:] + UNITS[:1]):
        x = canvas.margin + (place % 3) * column_width
        y = top + (place // 3) * 18
        if key in LANE_SHADES:
            for step in range(4):
                swatch = cell_colour((key, round(step * (lanes - 1) / 3)), lanes)
                canvas.pixels[y + 1:y + 13, x + 3 * step:x + 3 * step + 3] = swatch
        else:
            canvas.pixels[y + 1:y + 13, x:x + 12] = cell_colour((key, None), lanes)
        canvas.text(f"{text}: {counts[key]}", x + 17, y + 1, 11)
    caption = (f"{title}: lanes shaded from lane 0 (light) to lane {lanes - 1} (dark), cells shared by lanes in the "
               "middle shade")
    canvas.text(caption, canvas.margin, top + 56, 10, (90, 90, 90))
    canvas.save(path, title)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--title", default=None)
    args = parser.parse_args()

    # Read the masters and the layout
    for path in [args.def_file] + args.lef:
        if not Path(path).is_file():
            sys.exit(f"unit_picture: no file {path}")
    library = Library(args.lef)
    print(f"unit_picture: reading {args.def_file}")
    design = Design(args.def_file, library)
    print(f"unit_picture: {len(design.cells)} cells without fill, taps and decaps, {len(design.blocks)} macros, "
          f"{len(design.nets)} nets")
    if not design.cells or not design.blocks:
        sys.exit("unit_picture: no cells or no macros in the layout")

    # Assign the units and report them
    labels, how, _ = assign_units(design)
    lanes = 1 + max((lane for _, lane in labels if lane is not None), default=-1)
    if lanes == 0:
        sys.exit("unit_picture: no lane cells found by name")
    print()
    report_units(design, labels, how)
    report_lanes(design, labels, how, lanes)
    stripe_estimate(design, labels, lanes)

    # Draw the picture
    draw(design, labels, lanes, args.png, args.width, args.title or Path(args.def_file).name)
    print(f"\nunit_picture: wrote {args.png}")


if __name__ == "__main__":
    main()
