#!/usr/bin/env python3
"""Bump map, power grid, pin, IR drop and clock tables for the integration notes"""

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE_UM = 0.0015
BUMP_PITCH_UM = 50.0
NETS = ("VDD", "VSS")
STRAP_LAYERS = ("M1", "M2", "M5", "M6", "M7", "M8", "M9")
COMMAND = "python3 scripts/integration_tables.py"


class TableError(Exception):
    pass


LIMIT_PERCENT = 3.0
CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
CLOCK_SLEW_PS = 20.0


def ir_rows(run, factor):
    """Worst drop of each rail at the peak and at factor times it, and the chip's share of the limit"""
    sys.path.insert(0, str(Path(__file__).parent))
    import ir_map
    rows = []
    supply = None
    for net in NETS:
        volts, logged = ir_map.read_log(run / "ir" / f"{net}.log")
        x, y, values, names, layers = ir_map.read_voltages(run / "ir" / f"{net}.voltage.csv", net)
        if net == "VDD":
            supply = volts
            drop = volts - values
        else:
            drop = values
        worst = int(drop.argmax())
        if abs(drop[worst] - logged) > 0.006 * logged + 0.00005:
            raise TableError(f"{net}: worst drop {drop[worst] * 1000:.2f} mV from the nodes, {logged * 1000:.2f} mV "
                             f"in {net}.log")
        tied = [index for index in range(len(drop)) if drop[index] >= drop[worst] - 1e-9
                and not names[index].startswith(ir_map.PHYSICAL)]
        worst = tied[0] if tied else worst
        peak_mv = drop[worst] * 1000
        rows.append((net, peak_mv, x[worst], y[worst], layers[worst], names[worst]))
    limit_mv = LIMIT_PERCENT / 100 * supply * 1000
    table = []
    for net, peak_mv, x, y, layer, name in rows:
        scaled = peak_mv * factor
        left = limit_mv - scaled
        table.append([net, f"{peak_mv:.2f} mV, {peak_mv / supply / 10:.2f}%",
                      f"{scaled:.2f} mV, {scaled / supply / 10:.2f}%",
                      f"({x:.3f}, {y:.3f}), {layer}, ``{name}``",
                      f"{left:.2f} mV, {left / supply / 10:.2f}%"])
    return table, supply, limit_mv


def clock_rows(run, views):
    """Mean and farthest clk arrival at the port registers by corner, and the views' clock tree arcs"""
    sys.path.insert(0, str(Path(__file__).parent))
    import check_handoff
    report = json.loads((run / "report.json").read_text())
    items = {item["name"]: item["text"] for item in report["checks"]["clocks"]["items"]}
    table = []
    for corner, view in CORNERS:
        text = items.get(f"port_skew/func/{corner}/clk")
        match = re.search(r"at ([\d.]+), mean ([\d.]+);", text or "")
        if not match:
            raise TableError(f"{run}/report.json: no port skew of clk at {corner}")
        farthest, mean = float(match.group(1)) * 1000, float(match.group(2)) * 1000
        path = views / f"ebe_{view}.lib"
        library = check_handoff.read_liberty(path)
        cell = check_handoff.liberty_cell(library, path)
        pins, _ = check_handoff.liberty_pins(library, cell, path)
        if 'time_unit : "1ps"' not in path.read_text()[:5000]:
            raise TableError(f"{path}: time unit is not 1ps")
        known = check_handoff.templates(library)
        arcs = {}
        for timing in pins["clk"].find("timing"):
            kind = timing.value("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for table_group in timing.find("cell_rise"):
                    arcs[kind] = check_handoff.table_value(table_group, known,
                                                           {"input_net_transition": CLOCK_SLEW_PS}, path)
        if len(arcs) != 2:
            raise TableError(f"{path}: no rising clock tree path arcs of clk")
        table.append([corner, f"{mean:.1f}", f"{farthest:.1f}",
                      f"{arcs['min_clock_tree_path']:.1f}, {arcs['max_clock_tree_path']:.1f}"])
    return table


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{what}: '{text}' is not a number") from None


def read_bumps(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["name", "net", "x", "y"]:
            raise TableError(f"{path}: columns {reader.fieldnames}, expected name, net, x, y")
        bumps = []
        for row in reader:
            match = re.fullmatch(r"bump_(\d+)_(\d+)", row["name"] or "")
            if not match or row["net"] not in NETS:
                raise TableError(f"{path}: unreadable row {row}")
            bumps.append({
                "name": row["name"],
                "row": int(match.group(1)),
                "column": int(match.group(2)),
                "net": row["net"],
                "x": number(row["x"], path),
                "y": number(row["y"], path),
            })
    if not bumps:
        raise TableError(f"{path}: no bumps")
    return bumps


def read_tcl_settings(path):
    """Values of plain 'set NAME NUMBER' lines"""
    settings = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "set":
            try:
                settings[words[1]] = float(words[2])
            except ValueError:
                pass
    return settings


def tcl_words(line):
    """Words of one Tcl command, with braced lists kept whole"""
    line = line.strip()
    if not line or line.startswith("#"):
        return []
    words = re.findall(r"\{([^{}]*)\}|(\S+)", line)
    return [braced if braced or not bare else bare for braced, bare in words]


def read_grid_script(path, settings):
    """Stripes and connections of the core and macro grids"""
    text = Path(path).read_text().replace("\\\n", " ")
    # Plain numbers that the grid script sets itself
    settings = {**read_tcl_settings(path), **settings}
    stripes = {}
    extras = defaultdict(int)
    joins = defaultdict(set)
    for line in text.splitlines():
        words = tcl_words(line)
        if not words:
            continue
        if words[0] == "add_pdn_stripe":
            options = {}
            index = 1
            while index < len(words):
                if words[index] == "-followpins" or words[index] == "-extend_to_boundary":
                    options[words[index][1:]] = True
                    index += 1
                else:
                    options[words[index][1:]] = words[index + 1]
                    index += 2
            if "number_of_straps" in options:
                # Single pairs placed by the script, such as those at the ends of channel rows
                extras[options["layer"]] += 1
                continue
            values = {}
            for key in ("width", "spacing", "pitch", "offset"):
                if key in options:
                    value = options[key]
                    if value.startswith("$"):
                        if value[1:] in settings:
                            values[key] = settings[value[1:]]
                        elif key == "offset" and re.search(rf"^set {re.escape(value[1:])} ", text, re.M):
                            # The grid script derives this offset itself, from the core
                            values[key] = None
                        else:
                            raise TableError(f"{path}: {value} is not set in the bump settings")
                    else:
                        values[key] = number(value, path)
            values["followpins"] = options.get("followpins", False)
            stripes[options["layer"]] = values
        elif words[0] == "add_pdn_connect":
            layers = words[words.index("-layers") + 1].split()
            macro = words[words.index("-grid") + 1] == "macros"
            low, high = layers
            joins[low].add(f"macro pins on {high}" if macro and high not in stripes else high)
            joins[high].add(f"macro pins on {low}" if macro and low not in stripes else low)
    if not stripes:
        raise TableError(f"{path}: no add_pdn_stripe found")
    return stripes, joins, extras


def read_def(path):
    """Die, core rows, special wires and pins of a DEF"""
    wire_pattern = re.compile(
        r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\S+)\s+"
        r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)\s*$")
    via_pattern = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+0\s+\+\s+SHAPE\s+(\S+)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\S+\s*$")
    units = None
    die = None
    row_low = None
    wires = defaultdict(list)
    pins = []
    supply_pin_layers = defaultdict(set)
    section = None
    net = None
    pin = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    die = values[:4]
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    point = (int(words[3]), int(words[4]))
                    row_low = point if row_low is None else (min(row_low[0], point[0]), min(row_low[1], point[1]))
                elif stripped.startswith("PINS "):
                    section = "pins"
                elif stripped.startswith("SPECIALNETS "):
                    section = "special"
                continue
            if stripped.startswith("END PINS") or stripped.startswith("END SPECIALNETS"):
                if section == "special":
                    break
                section = None
                continue
            if section == "pins":
                if stripped.startswith("- "):
                    words = stripped.split()
                    pin = {"name": words[1], "direction": None, "layer": None, "point": None}
                    if "DIRECTION" in words:
                        pin["direction"] = words[words.index("DIRECTION") + 1].lower()
                    pins.append(pin)
                elif stripped.startswith("+ LAYER"):
                    pin["layer"] = stripped.split()[2]
                    if pin["name"] in NETS:
                        supply_pin_layers[pin["name"]].add(pin["layer"])
                elif re.match(r"\+ (PLACED|FIXED)", stripped):
                    values = re.findall(r"-?\d+", stripped)
                    pin["point"] = (int(values[0]), int(values[1]))
            elif section == "special":
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    continue
                if "ROUTED" not in stripped and not stripped.startswith("NEW"):
                    continue
                stripped = stripped.rstrip(" ;")
                match = wire_pattern.search(stripped)
                if match:
                    layer, width, shape, x1, y1, x2, y2 = match.groups()
                    x1, y1 = int(x1), int(y1)
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    wires[(net, layer)].append((int(width), x1, y1, x2, y2, shape))
                elif not via_pattern.search(stripped):
                    raise TableError(f"{path}: unparsed special wire: {stripped}")
    if units is None or die is None or row_low is None:
        raise TableError(f"{path}: no units, die area or rows")
    if not wires:
        raise TableError(f"{path}: no special wires of {', '.join(NETS)}")
    scale = 1.0 / units
    die = [value * scale for value in die]
    core_low = (row_low[0] * scale, row_low[1] * scale)
    strap_wires = defaultdict(list)
    for key, entries in wires.items():
        for width, x1, y1, x2, y2, shape in entries:
            strap_wires[key].append((width * scale, x1 * scale, y1 * scale, x2 * scale, y2 * scale, shape))
    signal_pins = []
    for pin in pins:
        if pin["name"] in NETS:
            continue
        if pin["layer"] is None or pin["point"] is None:
            raise TableError(f"{path}: pin {pin['name']} has no layer or place")
        signal_pins.append({**pin, "x": pin["point"][0] * scale, "y": pin["point"][1] * scale})
    return die, core_low, strap_wires, signal_pins, supply_pin_layers


def straps(wires, net, layer):
    """Centres, direction, width and extent of one net's straps on one layer"""
    entries = [entry for entry in wires.get((net, layer), []) if entry[5] in ("STRIPE", "FOLLOWPIN")]
    if not entries:
        raise TableError(f"no {net} straps on {layer}")
    vertical = Counter(entry[1] == entry[3] for entry in entries).most_common(1)[0][0]
    widths = sorted({round(entry[0], 4) for entry in entries})
    if len(widths) != 1:
        raise TableError(f"{net} on {layer} has straps of widths {widths}")
    centres = sorted({round(entry[1] if vertical else entry[2], 4) for entry in entries})
    spans = [(min(entry[2], entry[4]), max(entry[2], entry[4])) if vertical
             else (min(entry[1], entry[3]), max(entry[1], entry[3])) for entry in entries]
    return {
        "vertical": vertical,
        "width": widths[0],
        "centres": centres,
        "spans": spans,
        "wires": entries,
    }


def pitch_of(centres):
    steps = Counter(round(b - a, 4) for a, b in zip(centres, centres[1:]))
    if not steps:
        raise TableError("a single strap has no pitch")
    return steps.most_common(1)[0][0]


def close(a, b):
    return abs(a - b) <= TOLERANCE_UM


def check_grid(grid, stripes, core_low):
    """The DEF's straps against the grid script"""
    for layer, settings in stripes.items():
        if layer not in grid:
            raise TableError(f"the grid script draws {layer}, which the DEF lacks")
        power, ground = grid[layer]["VDD"], grid[layer]["VSS"]
        if not close(power["width"], settings["width"]) or not close(ground["width"], settings["width"]):
            raise TableError(f"{layer}: width {power['width']} in the DEF, {settings['width']} in the script")
        if settings["followpins"]:
            continue
        for strap in (power, ground):
            if not close(pitch_of(strap["centres"]), settings["pitch"]):
                raise TableError(f"{layer}: pitch {pitch_of(strap['centres'])} in the DEF, {settings['pitch']} in the script")
        low = core_low[0] if power["vertical"] else core_low[1]
        if settings["offset"] is None:
            print(f"integration_tables: {layer} offset derived by the grid script, first VDD strap at "
                  f"{power['centres'][0]:.3f} um")
        elif not close(power["centres"][0], low + settings["offset"]):
            raise TableError(f"{layer}: first VDD strap at {power['centres'][0]}, the script puts it at "
                             f"{low + settings['offset']:.3f}")
        gap = settings["width"] + settings["spacing"]
        if not close(ground["centres"][0] - power["centres"][0], gap):
            raise TableError(f"{layer}: VSS strap {ground['centres'][0] - power['centres'][0]:.3f} um after VDD, "
                             f"the script gives {gap:.3f}")


def check_bumps(bumps, die, pad, overhang=0.0):
    """Pitch, checkerboard and centring of the bump map"""
    columns = sorted({bump["x"] for bump in bumps})
    rows = sorted({bump["y"] for bump in bumps})
    for values in (columns, rows):
        for a, b in zip(values, values[1:]):
            if not close(b - a, BUMP_PITCH_UM):
                raise TableError(f"bumps stand {b - a:.3f} um apart, not {BUMP_PITCH_UM}")
    if not close(columns[0] + columns[-1], die[0] + die[2]) or not close(rows[0] + rows[-1], die[1] + die[3]):
        raise TableError("the bump map is not centred on the die")
    if len(bumps) != len(columns) * len(rows):
        raise TableError(f"{len(bumps)} bumps on a grid of {len(columns)} x {len(rows)}")
    first = next(bump for bump in bumps if bump["row"] == 0 and bump["column"] == 0)
    for bump in bumps:
        if bump["x"] != columns[bump["column"]] or bump["y"] != rows[bump["row"]]:
            raise TableError(f"{bump['name']} is not at its row and column")
        same = (bump["row"] + bump["column"]) % 2 == 0
        if (bump["net"] == first["net"]) != same:
            raise TableError(f"{bump['name']} breaks the checkerboard")
        reach = pad / 2 - overhang - TOLERANCE_UM
        if bump["x"] - reach < die[0] or bump["x"] + reach > die[2] or \
                bump["y"] - reach < die[1] or bump["y"] + reach > die[3]:
            raise TableError(f"the pad of {bump['name']} leaves the die by more than {overhang} um")
    return columns, rows, first


def feed_points(bump, grid, pad):
    """Crossings of the bump's own M9 and M8 straps under its pad, and straps that the pad covers only in part"""
    half = pad / 2
    columns = [centre for centre in grid["M9"][bump["net"]]["centres"] if abs(centre - bump["x"]) <= half]
    rows = [centre for centre in grid["M8"][bump["net"]]["centres"] if abs(centre - bump["y"]) <= half]
    partial = []
    for layer, centres, middle in (("M9", columns, bump["x"]), ("M8", rows, bump["y"])):
        width = grid[layer][bump["net"]]["width"]
        for centre in centres:
            outside = abs(centre - middle) + width / 2 - half
            if outside > TOLERANCE_UM:
                partial.append((layer, centre, outside))
    points = {(round(x, 3), round(y, 3)) for x in columns for y in rows}
    return points, partial


def check_sources(config_path, bumps, grid, pad):
    """The feed points of the sign-off configuration against the straps under the pads"""
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    sources = config.get("power", {}).get("sources", {})
    notes = []
    counts = {}
    for net in NETS:
        if net not in sources:
            raise TableError(f"{config_path}: no [power] sources for {net}")
        listed = set()
        for entry in sources[net]:
            if len(entry) != 3 or entry[0] != "M9":
                raise TableError(f"{config_path}: unreadable source {entry}")
            listed.add((round(float(entry[1]), 3), round(float(entry[2]), 3)))
        found = set()
        for bump in bumps:
            if bump["net"] != net:
                continue
            points, partial = feed_points(bump, grid, pad)
            if not points:
                raise TableError(f"the pad of {bump['name']} covers no crossing of its own net's M9 and M8 straps")
            counts[bump["name"]] = (points, partial)
            found |= points
            for layer, centre, outside in partial:
                notes.append(f"{bump['name']}: its {layer} {net} strap at {centre:.3f} um reaches "
                             f"{outside:.3f} um past the pad's edge")
        if found != listed:
            raise TableError(f"{config_path}: {len(listed)} {net} sources, the straps under the pads give "
                             f"{len(found)} ({len(listed - found)} listed only, {len(found - listed)} found only)")
    return counts, notes


def bus_ranges(names):
    """Port names with buses folded into ranges, in the given order"""
    buses = defaultdict(list)
    order = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base = match.group(1) if match else name
        if base not in buses:
            order.append(base)
        if match:
            buses[base].append(int(match.group(2)))
    folded = []
    for base in order:
        bits = buses[base]
        folded.append(f"``{base}[{max(bits)}:{min(bits)}]``" if bits else f"``{base}``")
    return folded


def pin_rows(pins, die):
    """Edge, layer, ports and span of the signal pins"""
    edges = defaultdict(list)
    for pin in pins:
        distances = {
            "left": pin["x"] - die[0],
            "right": die[2] - pin["x"],
            "bottom": pin["y"] - die[1],
            "top": die[3] - pin["y"],
        }
        edge = min(distances, key=distances.get)
        if distances[edge] > 0.5:
            raise TableError(f"pin {pin['name']} is not on an edge")
        edges[(edge, pin["layer"])].append(pin)
    rows = []
    for edge in ("left", "right", "top", "bottom"):
        for (side, layer), group in sorted(edges.items()):
            if side != edge:
                continue
            along = "y" if edge in ("left", "right") else "x"
            group.sort(key=lambda pin: pin[along])
            positions = [pin[along] for pin in group]
            rows.append([edge, layer, str(len(group)),
                         f"{along} = {positions[0]:.3f} to {positions[-1]:.3f}",
                         ", ".join(bus_ranges(pin["name"] for pin in group))])
    return rows


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def direction_text(strap):
    return "vertical" if strap["vertical"] else "horizontal"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bumps", default="build/flow/bumps.csv")
    parser.add_argument("--bump-settings", default="build/flow/bumps.tcl")
    parser.add_argument("--def", dest="def_path", default="build/flow/13_final.def")
    parser.add_argument("--grid", default="flow/grid.tcl")
    parser.add_argument("--config", default="signoff/ebe.toml")
    parser.add_argument("--run", help="sign-off run folder for the IR drop and clock tables")
    parser.add_argument("--run-name", help="name of that run, written into the tables")
    parser.add_argument("--views", default="build/flow/views", help="folder of the block's Liberty views")
    parser.add_argument("--factor", type=float, default=1.25, help="power against the peak for the IR table")
    parser.add_argument("--out", default="doc/integration_tables.inc")
    parser.add_argument("--pad-overhang", type=float, default=0.0,
                        help="how far in um a pad may reach past the outline, over the pin margin")
    args = parser.parse_args()

    try:
        # Read the inputs
        print(f"integration_tables: reading {args.def_path}")
        for path in (args.bumps, args.bump_settings, args.def_path, args.grid, args.config):
            if not Path(path).is_file():
                raise TableError(f"{path} is missing")
        settings = read_tcl_settings(args.bump_settings)
        if "bump_pad" not in settings:
            raise TableError(f"{args.bump_settings}: no bump_pad")
        pad = settings["bump_pad"]
        bumps = read_bumps(args.bumps)
        stripes, joins, extras = read_grid_script(args.grid, settings)
        die, core_low, wires, pins, supply_pin_layers = read_def(args.def_path)

        # Straps of each layer and net
        grid = {layer: {net: straps(wires, net, layer) for net in NETS} for layer in STRAP_LAYERS}
        check_grid(grid, stripes, core_low)
        print(f"integration_tables: straps on {', '.join(STRAP_LAYERS)} agree with {args.grid}")

        # Bump map and feed points
        columns, rows, first = check_bumps(bumps, die, pad, args.pad_overhang)
        counts, notes = check_sources(args.config, bumps, grid, pad)
        print(f"integration_tables: {len(bumps)} bumps, {len(columns)} x {len(rows)} at {BUMP_PITCH_UM} um, "
              f"feed points agree with {args.config}")
        for note in notes:
            print(f"integration_tables: note: {note}")
    except (TableError, OSError, KeyError, IndexError, TypeError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"integration_tables: FAIL {error}")
        return 1

    # Placement rule
    offset_x = (-first["x"]) % BUMP_PITCH_UM
    offset_y = (-first["y"]) % BUMP_PITCH_UM
    print(f"integration_tables: bump_0_0 ({first['net']}) at ({first['x']:.3f}, {first['y']:.3f}) um from the "
          f"origin; the origin lies ({offset_x:.3f}, {offset_y:.3f}) um from the grid point below and left of it")
    flips = {"R0": False, "R180": (len(columns) + len(rows)) % 2 == 1,
             "MY": len(columns) % 2 == 0, "MX": len(rows) % 2 == 0}
    for orientation, swapped in flips.items():
        print(f"integration_tables: {orientation}: the bump at ({first['x']:.3f}, {first['y']:.3f}) um from the "
              f"lower left corner is {'the other net' if swapped else first['net']}")

    # Bump table
    bump_rows = []
    for bump in sorted(bumps, key=lambda bump: (bump["row"], bump["column"])):
        points, _ = counts[bump["name"]]
        bump_rows.append([f"``{bump['name']}``", bump["net"], f"{bump['x']:.3f}", f"{bump['y']:.3f}",
                          str(len(points))])

    # Grid table
    grid_rows = []
    for layer in STRAP_LAYERS:
        power, ground = grid[layer]["VDD"], grid[layer]["VSS"]
        joined = sorted(joins.get(layer, set()), key=lambda name: (not name.startswith("M"), name))
        if layer in supply_pin_layers["VDD"]:
            joined.append("the block's supply pins")
        if stripes[layer]["followpins"]:
            joined.insert(0, "cell supply pins")
        if layer == "M9":
            joined.append("bump pads")
        # Straps off the regular pitch: the script's single pairs
        settings_of = stripes[layer]
        off_pitch = []
        if not settings_of["followpins"] and extras.get(layer):
            pitch = pitch_of(power["centres"])
            first_centre = power["centres"][0]
            off_pitch = [centre for centre in power["centres"]
                         if abs(((centre - first_centre) / pitch) - round((centre - first_centre) / pitch)) * pitch
                         > TOLERANCE_UM]
            print(f"integration_tables: {layer}: {len(off_pitch)} VDD straps off the pitch, "
                  f"{extras[layer]} single pairs in the script")
        pitch_text = f"{pitch_of(power['centres']):g}"
        if off_pitch:
            pitch_text += (f"; {len(off_pitch)} more pairs at the ends of the channel rows between macros "
                           f"(VDD at x = {', '.join(f'{centre:.3f}' for centre in off_pitch)})")
        grid_rows.append([
            layer,
            direction_text(power),
            f"{power['width']:g}",
            pitch_text,
            f"{power['centres'][0]:.3f}, {ground['centres'][0]:.3f}",
            f"{len(power['centres'])}, {len(ground['centres'])}",
            ", ".join(joined),
        ])

    lines = [
        f".. Generated by '{COMMAND}' from {args.bumps}, {args.def_path}, {args.grid} and {args.config}"
        + (f", with the IR drop and clock tables from run {args.run_name or Path(args.run).name} ({args.run}) "
           f"and {args.views}." if args.run else "."),
        "   Do not edit: run the command again after the layout changes.",
        "",
        ".. bump table",
        "",
    ]
    lines += list_table(
        "Bumps (centres in um from the block's origin)",
        ["bump", "net", "x", "y", "feed points under the pad"], bump_rows)
    lines += ["", ".. grid table", ""]
    lines += list_table(
        "Power grid in the final layout",
        ["layer", "direction", "width (um)", "pitch (um)", "first VDD, VSS centre (um)", "VDD, VSS straps",
         "joins"], grid_rows, widths=[6, 10, 8, 8, 14, 10, 30])
    lines += ["", ".. pin table", ""]
    lines += list_table(
        "Signal pins by edge (um from the block's origin)",
        ["edge", "layer", "pins", "span", "ports, in order along the edge"], pin_rows(pins, die),
        widths=[8, 6, 6, 22, 50])
    if args.run:
        try:
            ir_table, supply, limit_mv = ir_rows(Path(args.run), args.factor)
            clock_table = clock_rows(Path(args.run), Path(args.views))
        except (TableError, OSError, KeyError, ValueError, AttributeError) as error:
            print(f"integration_tables: FAIL {error}")
            return 1
        except Exception as error:  # the Liberty reader's own error
            if type(error).__name__ != "Unreadable":
                raise
            print(f"integration_tables: FAIL {error}")
            return 1
        name = args.run_name or Path(args.run).name
        lines += ["", ".. ir table", ""]
        lines += list_table(
            f"Static IR drop of run ``{name}`` at SS ({supply:.2f} V); the limit is {LIMIT_PERCENT:g}% "
            f"({limit_mv:.2f} mV) at {args.factor:g} times the peak",
            ["rail", "worst drop at the peak", f"worst drop at {args.factor:g} times", "where (um, layer, cell)",
             "left of the 3% for the chip"], ir_table, widths=[6, 14, 14, 40, 14])
        lines += ["", ".. clock table", ""]
        lines += list_table(
            f"clk arrival at the port registers in run ``{name}``, and the rising clock tree path arcs of the "
            f"views at {CLOCK_SLEW_PS:g} ps input transition",
            ["corner", "mean arrival at the port registers (ps)", "farthest port register (ps)",
             "Liberty minimum and maximum clock tree path (ps)"], clock_table)
    lines += ["", ".. end of tables", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"integration_tables: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
