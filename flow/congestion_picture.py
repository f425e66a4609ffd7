#!/usr/bin/env python3
"""Congestion map of the global routes"""

import argparse
import re
import sys
from collections import Counter, deque
from pathlib import Path

import numpy as np

from unit_picture import BLACK, UNITS, Canvas, Design, Library, assign_units, block_label, draw_blocks

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
THRESHOLDS = (0.8, 0.9, 1.0)
HOT_SPOTS = 12
OVER_BLOCK_LAYERS = ("M5", "M6", "M7")
# Usage ratio and colour, interpolated in between
SCALE = [
    (0.0, (255, 255, 255)),
    (0.4, (255, 237, 160)),
    (0.7, (254, 178, 76)),
    (0.9, (240, 59, 32)),
    (1.0, (189, 0, 38)),
    (1.2, (80, 0, 60)),
]


def layer_directions(paths):
    """Preferred direction of every routing layer, from whichever LEF defines the layers"""
    directions = {}
    for path in paths:
        text = Path(path).read_text()
        for layer, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
            found = re.search(r"^\s*DIRECTION (HORIZONTAL|VERTICAL)", body, re.M)
            if found and re.search(r"^\s*TYPE ROUTING", body, re.M):
                directions[layer] = found.group(1)
    missing = [layer for layer in LAYERS if layer not in directions]
    if missing:
        sys.exit(f"congestion_picture: no direction for {', '.join(missing)} in the LEFs")
    return directions


def gcell_edges(design, axis):
    start, count, step = design.gcells[axis]
    edges = start + step * np.arange(count + 1)
    edges[-1] = design.die[2] if axis == "X" else design.die[3]
    return edges


def capacities(design, directions, x_edges, y_edges):
    """Tracks of each layer's preferred direction through every gcell"""
    capacity = np.zeros((len(LAYERS), len(x_edges) - 1, len(y_edges) - 1), dtype=np.int32)
    for number, layer in enumerate(LAYERS):
        horizontal = directions.get(layer) == "HORIZONTAL"
        axis = "Y" if horizontal else "X"
        positions = set()
        for track_axis, start, count, step, track_layer in design.tracks:
            if track_layer == layer and track_axis == axis:
                positions.update(int(start) + int(step) * np.arange(int(count)))
        if not positions:
            sys.exit(f"congestion_picture: no {axis} tracks for {layer} in the DEF")
        positions = np.array(sorted(positions))
        if horizontal:
            capacity[number] = np.histogram(positions, y_edges)[0][None, :]
        else:
            capacity[number] = np.histogram(positions, x_edges)[0][:, None]
    return capacity


def read_guides(path, x_edges, y_edges, blocks):
    """Count, for every gcell and layer, the nets whose guides cover it, and those whose guides run through it"""
    columns, rows = len(x_edges) - 1, len(y_edges) - 1
    x_step, y_step = x_edges[1] - x_edges[0], y_edges[1] - y_edges[0]
    demand = np.zeros((2, len(LAYERS), columns, rows), dtype=np.int32)
    stamp = np.full((2, len(LAYERS), columns, rows), -1, dtype=np.int32)
    numbers = {layer: number for number, layer in enumerate(LAYERS)}
    net = -1
    boxes = 0
    name = None
    over_blocks = [set() for _ in blocks]
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) not in (0, 1, 5):
                sys.exit(f"congestion_picture: line {line_number} of {path} is no guide: {line.strip()[:60]}")
            if len(words) == 1 and words[0] not in ("(", ")"):
                net += 1
                name = words[0]
            elif len(words) == 5:
                number = numbers.get(words[4])
                if number is None:
                    continue
                x1, y1, x2, y2 = (int(word) for word in words[:4])

                # Note the nets that pass over a macro on the layers above its obstructions
                if words[4] in OVER_BLOCK_LAYERS:
                    for block, (_, _, box) in enumerate(blocks):
                        if x1 < box[2] and x2 > box[0] and y1 < box[3] and y2 > box[1]:
                            over_blocks[block].add(name)
                i0, i1 = min(x1 // x_step, columns - 1), min((x2 - 1) // x_step, columns - 1)
                j0, j1 = min(y1 // y_step, rows - 1), min((y2 - 1) // y_step, rows - 1)

                # Count a net once in a gcell, however many of its boxes overlap there
                # The second count keeps only boxes longer than one gcell, which leaves out the via stacks at pins.
                for kind in (0, 1) if i1 > i0 or j1 > j0 else (0,):
                    seen = stamp[kind, number, i0:i1 + 1, j0:j1 + 1]
                    demand[kind, number, i0:i1 + 1, j0:j1 + 1] += seen != net
                    seen[...] = net
                boxes += 1
    if net < 0 or boxes == 0:
        sys.exit(f"congestion_picture: no guides on {', '.join(LAYERS)} in {path}")
    return demand, over_blocks, net + 1, boxes


def read_reserve(path):
    """Share of every layer that the global router keeps in reserve, from the flow's script"""
    reserve = dict.fromkeys(LAYERS, 0.0)
    found = re.findall(r"set_global_routing_layer_adjustment\s+M(\d)(?:-M(\d))?\s+([\d.]+)", Path(path).read_text())
    if not found:
        sys.exit(f"congestion_picture: no layer adjustments in {path}")
    for first, last, value in found:
        for level in range(int(first), int(last or first) + 1):
            if f"M{level}" in reserve:
                reserve[f"M{level}"] = float(value)
    return reserve


def colour_of(ratio):
    stops = np.array([stop for stop, _ in SCALE])
    table = np.array([colour for _, colour in SCALE], dtype=float)
    return np.stack([np.interp(ratio, stops, table[:, channel]) for channel in range(3)], axis=-1)


def hot_regions(worst, limit):
    """Groups of neighbouring gcells whose worst layer is at or over the limit"""
    hot = worst >= limit
    seen = np.zeros_like(hot)
    regions = []
    for start in zip(*np.nonzero(hot)):
        if seen[start]:
            continue
        members = []
        queue = deque([start])
        seen[start] = True
        while queue:
            i, j = queue.popleft()
            members.append((i, j))
            for di, dj in ((1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (1, -1), (-1, 1), (-1, -1)):
                other = (i + di, j + dj)
                if 0 <= other[0] < hot.shape[0] and 0 <= other[1] < hot.shape[1] and hot[other] and not seen[other]:
                    seen[other] = True
                    queue.append(other)
        regions.append(members)
    return regions


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def near_block(design, x, y, reach):
    """The macro whose outline, grown by reach, holds the point"""
    best = None
    for name, _, box in design.blocks:
        distance = max(box[0] - x, x - box[2], box[1] - y, y - box[3], 0)
        if distance <= reach and (best is None or distance < best[0]):
            best = (distance, block_label(name))
    if best is None:
        return "clear of the macros"
    return f"over {best[1]}" if best[0] == 0 else f"beside {best[1]}"


def units_by_gcell(design, labels, x_edges, y_edges):
    """Count of the cells of every unit in each gcell"""
    keys = [key for key, _, _ in UNITS]
    counts = np.zeros((len(keys), len(x_edges) - 1, len(y_edges) - 1), dtype=np.int32)
    for (_, _, box), (key, _) in zip(design.cells, labels):
        i = min(np.searchsorted(x_edges, (box[0] + box[2]) / 2, side="right") - 1, counts.shape[1] - 1)
        j = min(np.searchsorted(y_edges, (box[1] + box[3]) / 2, side="right") - 1, counts.shape[2] - 1)
        counts[keys.index(key), i, j] += 1
    return counts


def units_of_nets(design, labels, block_labels):
    """The units that each net connects"""
    every = labels + block_labels
    units = {}
    for name, (driver, loads, _) in zip(design.net_names, design.nets):
        cells = ([driver] if driver is not None else []) + loads
        units[name] = {every[cell][0] for cell in cells}
    return units


def main_units(counts, members):
    """The two units with most cells in a group of gcells"""
    total = sum(counts[:, i, j] for i, j in members)
    if total.sum() == 0:
        return "no cells"
    order = np.argsort(-total)[:2]
    return ", ".join(f"{UNITS[k][1]} {total[k] / total.sum():.0%}" for k in order if total[k])


def report_over_blocks(design, over_blocks, net_units):
    """Which units the nets over each macro connect, on the layers above its obstructions"""
    titles = {key: title for key, title, _ in UNITS}
    print(f"\nnets routed over each macro on {', '.join(OVER_BLOCK_LAYERS)}, and the share of them that reach each "
          "unit (a net can reach several):")
    order = sorted(range(len(design.blocks)), key=lambda block: natural(block_label(design.blocks[block][0])))
    for block in order:
        names = over_blocks[block]
        reach = Counter(unit for name in names for unit in net_units.get(name, ()))
        shares = ", ".join(f"{titles[unit]} {count / len(names):.0%}" for unit, count in reach.most_common(4))
        print(f"  {block_label(design.blocks[block][0]):<8} {len(names):>4} nets: {shares}")


def report(design, demands, capacity, reserve, x_edges, y_edges, units):
    demand, through = demands
    ratio = np.where(capacity > 0, demand / np.maximum(capacity, 1), 0.0)
    through_ratio = np.where(capacity > 0, through / np.maximum(capacity, 1), 0.0)
    kept = np.floor(capacity * (1 - np.array([reserve[layer] for layer in LAYERS]))[:, None, None])
    cells = ratio.shape[1] * ratio.shape[2]
    print(f"shares of all {cells} gcells; 'over reserve' against the tracks that the router's reserve leaves; "
          "'through' counts only guides longer than one gcell")
    print(f"{'layer':<5} {'tracks':>6} {'mean use':>8} {'max':>6} " +
          " ".join(f"{'>' + format(limit, '.0%'):>7}" for limit in THRESHOLDS) +
          f" {'over reserve':>12} {'through >100%':>13} {'through over reserve':>20}")
    for number, layer in enumerate(LAYERS):
        print(f"{layer:<5} {int(np.median(capacity[number])):>6} {ratio[number].mean():>8.1%} "
              f"{ratio[number].max():>6.2f} " +
              " ".join(f"{np.mean(ratio[number] > limit):>7.2%}" for limit in THRESHOLDS) +
              f" {np.mean((demand[number] > kept[number]) & (capacity[number] > 0)):>12.2%}"
              f" {np.mean(through_ratio[number] > 1.0):>13.2%}"
              f" {np.mean((through[number] > kept[number]) & (capacity[number] > 0)):>20.2%}")

    # Report where the through-routes alone exceed the router's reserve
    print("\ngcells where the through-routes alone exceed the tracks that the router's reserve leaves, by place:")
    for number, layer in enumerate(LAYERS):
        over = np.argwhere((through[number] > kept[number]) & (capacity[number] > 0))
        places = Counter()
        for i, j in over:
            x, y = (x_edges[i] + x_edges[i + 1]) / 2, (y_edges[j] + y_edges[j + 1]) / 2
            band = int(design.micron(x) // 10) * 10
            places[f"{near_block(design, x, y, 3000)} at x {band}-{band + 10} um"] += 1
        if len(over):
            common = ", ".join(f"{place} {count}" for place, count in places.most_common(4))
            print(f"  {layer} {len(over):>4}: {common}")

    # Report the use over every macro, where only the upper layers pass
    print("\nover each macro (layer with the highest mean use, its mean and maximum):")
    for name, _, box in sorted(design.blocks, key=lambda block: natural(block_label(block[0]))):
        i0, i1 = np.searchsorted(x_edges, [box[0], box[2]])
        j0, j1 = np.searchsorted(y_edges, [box[1], box[3]])
        means = ratio[:, i0:i1, j0:j1].mean(axis=(1, 2))
        top = int(means.argmax())
        every = " ".join(f"{layer} {mean:.2f}" for layer, mean in zip(LAYERS, means))
        print(f"  {block_label(name):<8} {LAYERS[top]} mean {means[top]:.2f} max {ratio[top, i0:i1, j0:j1].max():.2f}"
              f"   {every}")

    # Report the hottest gcells and the regions over the tracks
    worst = ratio.max(axis=0)
    worst_layer = ratio.argmax(axis=0)
    size = design.micron(x_edges[1] - x_edges[0])
    print(f"\nhottest gcells (worst layer, nets against tracks), gcell {size:.2f} um:")
    order = np.argsort(-worst, axis=None, kind="stable")[:HOT_SPOTS]
    for flat in order:
        i, j = np.unravel_index(flat, worst.shape)
        layer = worst_layer[i, j]
        x, y = (x_edges[i] + x_edges[i + 1]) / 2, (y_edges[j] + y_edges[j + 1]) / 2
        print(f"  ({design.micron(x):6.1f}, {design.micron(y):6.1f}) um  {LAYERS[layer]} "
              f"{demand[layer, i, j]:>3}/{capacity[layer, i, j]:<3} {worst[i, j]:5.2f}  "
              f"{near_block(design, x, y, 3000)}; {main_units(units, [(i, j)])}")
    regions = sorted(hot_regions(worst, 1.0), key=len, reverse=True)
    hot = [(i, j) for i, j in zip(*np.nonzero(worst >= 1.0))]
    print(f"\n{len(hot)} gcells at or over 100% on their worst layer hold cells of: {main_units(units, hot)}")
    print(f"\n{len(regions)} groups of neighbouring gcells at or over 100% on their worst layer; the largest:")
    for members in regions[:HOT_SPOTS]:
        columns = [i for i, _ in members]
        rows = [j for _, j in members]
        layers = np.bincount([worst_layer[i, j] for i, j in members], minlength=len(LAYERS))
        peak = max(worst[i, j] for i, j in members)
        left, right = x_edges[min(columns)], x_edges[max(columns) + 1]
        bottom, top = y_edges[min(rows)], y_edges[max(rows) + 1]
        x, y = (left + right) / 2, (bottom + top) / 2
        print(f"  x {design.micron(left):6.1f}-{design.micron(right):6.1f} "
              f"y {design.micron(bottom):6.1f}-{design.micron(top):6.1f} um  "
              f"{len(members):>4} gcells, peak {peak:.2f}, mostly {LAYERS[int(layers.argmax())]}  "
              f"{near_block(design, x, y, 3000)}; {main_units(units, members)}")
    return ratio, worst


def compare_router(log_path, report_path, design, ratio, directions, x_edges, y_edges):
    """The router's own overflow lines, and the estimate at the gcells that its report names"""
    if log_path:
        lines = [line.strip() for line in Path(log_path).read_text().splitlines()
                 if re.search(r"GRT-\d+.*(overflow|exceed|capacity)", line, re.I)]
        print(f"\nthe global router's own overflow lines ({log_path}):")
        for line in lines or ["(none found)"]:
            print(f"  {line}")
    if report_path:
        text = Path(report_path).read_text()
        found = re.findall(r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), "
                           r"([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S)
        if len(found) != text.count("violation type:"):
            sys.exit(f"congestion_picture: {report_path} has entries that this script does not read")
        print(f"\nthe router's report ({report_path}) names {len(found)} gcell edges; the estimate there, on the "
              "layers of that direction:")
        for direction, kept, used, x1, y1, x2, y2 in found:
            x = (float(x1) + float(x2)) / 2 * design.units
            y = (float(y1) + float(y2)) / 2 * design.units
            i = min(np.searchsorted(x_edges, x, side="right") - 1, ratio.shape[1] - 1)
            j = min(np.searchsorted(y_edges, y, side="right") - 1, ratio.shape[2] - 1)
            numbers = [n for n, layer in enumerate(LAYERS) if directions.get(layer) == direction.upper()]
            estimate = ", ".join(f"{LAYERS[n]} {ratio[n, i, j]:.2f}" for n in numbers)
            print(f"  ({design.micron(x):6.1f}, {design.micron(y):6.1f}) um  router {used}/{kept} after reserve;  "
                  f"estimate {estimate}")


def draw(design, worst, x_edges, y_edges, path, width, title):
    canvas = Canvas(design.die, width, 10, 64)

    # Paint every pixel with the colour of the gcell under it
    rows, columns = canvas.height_layout, round((design.die[2] - design.die[0]) * canvas.scale)
    x = design.die[0] + (np.arange(columns) + 0.5) / canvas.scale
    y = design.die[3] - (np.arange(rows) + 0.5) / canvas.scale
    i = np.clip(np.searchsorted(x_edges, x, side="right") - 1, 0, worst.shape[0] - 1)
    j = np.clip(np.searchsorted(y_edges, y, side="right") - 1, 0, worst.shape[1] - 1)
    image = colour_of(worst[i[None, :], j[:, None]])
    top, left = canvas.margin, canvas.margin
    canvas.pixels[top:top + rows, left:left + columns] = image.round().astype(np.uint8)
    canvas.outline(design.die, BLACK)
    draw_blocks(canvas, design, 9)

    # Colour scale
    bar_top = canvas.height_layout + 2 * canvas.margin + 2
    bar_width = 390
    stops = np.linspace(0.0, 1.3, bar_width)
    left += 6
    canvas.pixels[bar_top:bar_top + 14, left:left + bar_width] = colour_of(stops)[None, :, :].round().astype(np.uint8)
    canvas.rectangle(left, bar_top, left + bar_width, bar_top + 14, BLACK)
    for tick in (0.0, 0.4, 0.7, 0.9, 1.2):
        place = left + round(tick / 1.3 * (bar_width - 1))
        canvas.pixels[bar_top + 14:bar_top + 18, place] = BLACK
        canvas.text(f"{tick:.1f}", place - 6, bar_top + 20, 9)
    canvas.text("nets / tracks on the worst layer of M2 to M7, each gcell", left + bar_width + 14, bar_top + 1, 10)
    canvas.text(f"{title}: demand counted from the route guides", left + bar_width + 14, bar_top + 17, 10,
                (90, 90, 90))
    canvas.text("(an estimate, via stacks at pins included)", left + bar_width + 14, bar_top + 32, 10, (90, 90, 90))
    canvas.save(path, title)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--reserve-from", help="flow script that sets the router's layer adjustments")
    parser.add_argument("--router-log")
    parser.add_argument("--router-report")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--title", default=None)
    args = parser.parse_args()

    # Read the layout and its grid
    given = [args.def_file, args.guide] + args.lef + [path for path in (args.reserve_from, args.router_log,
                                                                       args.router_report) if path]
    for path in given:
        if not Path(path).is_file():
            sys.exit(f"congestion_picture: no file {path}")
    library = Library(args.lef)
    directions = layer_directions(args.lef)
    print(f"congestion_picture: reading {args.def_file}")
    design = Design(args.def_file, library)
    if set(design.gcells) != {"X", "Y"}:
        sys.exit(f"congestion_picture: no GCELLGRID in {args.def_file}")
    x_edges, y_edges = gcell_edges(design, "X"), gcell_edges(design, "Y")
    capacity = capacities(design, directions, x_edges, y_edges)

    # Count the demand from the guides
    print(f"congestion_picture: reading {args.guide}")
    demands, over_blocks, nets, boxes = read_guides(args.guide, x_edges, y_edges, design.blocks)
    print(f"congestion_picture: {nets} nets, {boxes} guide boxes on {LAYERS[0]} to {LAYERS[-1]}, "
          f"{len(x_edges) - 1} x {len(y_edges) - 1} gcells")
    print("The demand is counted from the route guides: a net whose guide covers a gcell on a layer counts as one "
          "track there,\nincluding the guides of via stacks at the pins. The capacity is every track of the layer's "
          "preferred direction\nthrough the gcell, from the DEF's TRACKS, with no straps or macro obstructions taken "
          "off. This is an estimate of the\nrouter's own usage, not its figure.\n")

    # Report and draw
    reserve = read_reserve(args.reserve_from) if args.reserve_from else dict.fromkeys(LAYERS, 0.0)
    print("router reserve: " + ", ".join(f"{layer} {reserve[layer]:.0%}" for layer in LAYERS) +
          ("" if args.reserve_from else " (no --reserve-from given)"))
    labels, _, block_labels = assign_units(design)
    units = units_by_gcell(design, labels, x_edges, y_edges)
    ratio, worst = report(design, demands, capacity, reserve, x_edges, y_edges, units)
    report_over_blocks(design, over_blocks, units_of_nets(design, labels, block_labels))
    compare_router(args.router_log, args.router_report, design, ratio, directions, x_edges, y_edges)
    draw(design, worst, x_edges, y_edges, args.png, args.width, args.title or Path(args.def_file).name)
    print(f"\ncongestion_picture: wrote {args.png}")


if __name__ == "__main__":
    main()
