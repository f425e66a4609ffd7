#!/usr/bin/env python3
"""Floorplan targets on a placed layout"""

import argparse
import csv
import fnmatch
import json
import os
import re
import sys
from pathlib import Path

UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01
PLACED_UTILIZATION_MAX = 0.80
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
FROZEN_TOLERANCE = 0.001
TOP_CENTRE_SPAN = 20.0
ROW_PIECE_MIN = 2.0
TAP_REACH = 30.0
TOP_SIGNAL_LAYER = 7
CHAINS = 16
LINE_MACRO = "fakeram7_128x64"
DISTANCE_MACRO = "fakeregfile_128x64"
EAST_FACING = {"FN", "S"}
WEST_FACING = {"N", "FS"}
SCAN_FLOP = "SDF*"
SPARE_PATTERN = "spare_*_flop*"
SPARE_REASON = "spare flops of the metal-only ECO groups, tied off and on no chain"
SPARE_TIED_PINS = ("D", "SI", "SE", "CLK")
SHOWN = 3

# Group of a spare is its name without the kind, and the group's tie cell drives this net
TIE_NET = "{group}_tie_lo"

SIDES = {
    "left": ["in_valid", "in_ready", "in_data", "in_cfg", "in_sof", "in_eof"],
    "right": ["out_valid", "out_ready", "out_data", "out_status", "out_sol", "out_eol", "out_sof", "out_eof"],
    "top": ["clk", "rst_n"],
    "bottom": ["tck", "tms", "tdi", "tdo", "trst_n", "test_mode", "scan_en", "scan_in", "scan_out"],
}


class Layout:
    """The parts of a DEF that the checks read"""

    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(v) / self.units for v in die.groups()]
        self.rows = []
        for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(v) for v in found.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.components = {}
        for entry in self.section(text, "COMPONENTS"):
            found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             entry, re.S)
            if found:
                name, master, status, x, y, orient = found.groups()
                self.components[name] = (master, status, int(x) / self.units, int(y) / self.units, orient)
            else:
                name, master = entry.split()[1:3]
                self.components[name] = (master, "UNPLACED", None, None, None)
        self.pins = {}
        for entry in self.section(text, "PINS"):
            name = entry.split()[1]
            special = "+ SPECIAL" in entry
            layers = re.findall(r"LAYER (\S+)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
            location = (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None
            self.pins[name] = (layers, location, special)
        self.blockages = []
        for found in re.finditer(r"- PLACEMENT\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            self.blockages.append([int(v) / self.units for v in found.groups()])
        self.nets = {}
        self.net_layers = set()
        for entry in self.section(text, "NETS"):
            name = entry.split()[1]
            head = entry.split("+")[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.net_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))

    @staticmethod
    def section(text, name):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        if not found:
            return []
        return [part.strip() for part in re.split(r"\n\s*(?=- )", found.group(1)) if part.strip().startswith("-")]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def port_base(name):
    return re.sub(r"\\?\[\d+\\?\]$", "", name)


def macro_index(name):
    found = re.search(r"(?:line|dist)(?:\\?\[)?(\d+)", name)
    return int(found.group(1)) if found else None


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, name, detail):
        if condition:
            self.passed += 1
            print(f"check_floorplan: pass {name}: {detail}")
        else:
            self.failed += 1
            print(f"check_floorplan: FAIL {name}: {detail}")


def check_outline(layout, plan, sizes, checks, frozen=None):
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    if frozen:
        checks.expect(abs(width - frozen[0]) <= FROZEN_TOLERANCE and abs(height - frozen[1]) <= FROZEN_TOLERANCE,
                      "frozen outline", f"die {width:.3f} x {height:.3f} um against {frozen[0]:.3f} x {frozen[1]:.3f} um")
    checks.expect(abs(width / height - ASPECT) <= ASPECT_TOLERANCE and width > height, "aspect",
                  f"die {width:.2f} x {height:.2f} um, {width / height:.3f} with the long side horizontal")

    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    planned = (plan["cell_area_scan_um2"] + plan["macro_area_um2"]) / core_area
    wanted = plan.get("utilization", UTILIZATION)
    checks.expect(abs(planned - wanted) <= UTILIZATION_TOLERANCE, "utilization",
                  f"{planned:.3f} of the core from the synthesized cells with scan flops and the macros, "
                  f"{wanted:.3f} planned")

    area = 0.0
    for master, status, *_ in layout.components.values():
        if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in sizes:
            continue
        area += sizes[master][0] * sizes[master][1]
    checks.expect(area / core_area <= PLACED_UTILIZATION_MAX, "placed utilization",
                  f"{area / core_area:.3f} of the core after placement, at most {PLACED_UTILIZATION_MAX}")


def check_macros(layout, plan, sizes, checks):
    core = plan["core"]
    height = core[3] - core[1]
    # Tell the kinds apart by instance name, since the single-port design uses one master for both
    found = {"line": {}, "distance": {}}
    for name, (master, status, x, y, orient) in layout.components.items():
        if master in (LINE_MACRO, DISTANCE_MACRO):
            kind = "distance" if re.search(r"u_dist\d", name) else "line"
            found[kind][macro_index(name)] = (name, status, x, y, orient)
    checks.expect(sorted(found["line"]) == list(range(12)) and sorted(found["distance"]) == list(range(8)),
                  "macro count", f"{len(found['line'])} line and {len(found['distance'])} distance macros")

    # Macros face east unless the plan turns the distance macros to face west (R0)
    west = any(macro["kind"] == "distance" and macro["orient"] == "R0" for macro in plan["macros"])
    facing = {"line": EAST_FACING, "distance": WEST_FACING if west else EAST_FACING}
    wrong = [entry[0] for kind, group in found.items() for entry in group.values()
             if entry[4] not in facing[kind] or entry[1] not in ("FIXED", "FIRM")]
    sides = "line macros' pins face east, distance macros' west" if west else "pins face east"
    checks.expect(not wrong, "macro orientation", f"{sides} and places are fixed" if not wrong
                  else f"{len(wrong)} macros not fixed facing as planned, such as {wrong[0]}")

    columns = sorted({round(entry[2], 3) for entry in found["line"].values()})
    expected = 2 if height >= 131.0 else 3
    checks.expect(len(columns) == expected, "line macro columns",
                  f"{len(columns)} columns for a core {height:.1f} um tall, {expected} expected")

    middle = (core[1] + core[3]) / 2
    bottom = sorted(index for index, entry in found["distance"].items() if entry[3] < middle)
    top = sorted(index for index, entry in found["distance"].items() if entry[3] >= middle)
    checks.expect(bottom == [0, 1, 4, 5] and top == [2, 3, 6, 7], "distance macro rows",
                  f"bottom {bottom}, top {top}")

    # Keep-outs: no cell on a macro, and no row piece too short for a tap
    boxes = []
    for group in found.values():
        for name, status, x, y, orient in group.values():
            width, tall = sizes[layout.components[name][0]]
            boxes.append((x, y, x + width, y + tall))
    inside = []
    for name, (master, status, x, y, orient) in layout.components.items():
        if master in (LINE_MACRO, DISTANCE_MACRO) or x is None or master not in sizes:
            continue
        width, tall = sizes[master]
        for box in boxes:
            if x < box[2] and x + width > box[0] and y < box[3] and y + tall > box[1]:
                inside.append(name)
                break
    checks.expect(not inside, "cells off the macros",
                  "no cell overlaps a macro" if not inside else f"{len(inside)} cells on macros, such as {inside[0]}")

    short = [row for row in layout.rows if row[2] - row[0] < ROW_PIECE_MIN]
    checks.expect(not short, "row pieces", f"every row piece is {ROW_PIECE_MIN} um long or more" if not short
                  else f"{len(short)} row pieces under {ROW_PIECE_MIN} um, such as one at {short[0][0]:.2f} {short[0][1]:.2f}")

    # Taps: every point of a row within reach of a tap in that row
    taps = {}
    for master, status, x, y, orient in layout.components.values():
        if master.startswith("TAPCELL") and x is not None:
            taps.setdefault(round(y, 3), []).append(x)
    reach = 0.0
    bare = []
    for x0, y, x1 in layout.rows:
        inside = sorted(x for x in taps.get(round(y, 3), []) if x0 - 0.001 <= x < x1)
        if not inside:
            bare.append((x0, y))
            continue
        gaps = [inside[0] - x0, x1 - inside[-1]] + [(b - a) / 2 for a, b in zip(inside, inside[1:])]
        reach = max(reach, max(gaps))
    checks.expect(not bare and reach <= TAP_REACH, "row taps",
                  f"every row piece holds taps, no point more than {reach:.1f} um from one" if not bare
                  else f"{len(bare)} row pieces without a tap, such as one at {bare[0][0]:.2f} {bare[0][1]:.2f}")

    missing = [box for box in plan["blockages"]
               if not any(all(abs(a - b) < 0.002 for a, b in zip(box, have)) for have in layout.blockages)]
    checks.expect(not missing, "row blockages", f"{len(plan['blockages'])} blockages of the plan present" if not missing
                  else f"{len(missing)} blockages of the plan missing")


def check_pins(layout, checks):
    x0, y0, x1, y1 = layout.die
    middle = (x0 + x1) / 2
    wrong = []
    for name, (layers, location, special) in layout.pins.items():
        if special:
            continue
        base = port_base(name)
        side = next((edge for edge, names in SIDES.items() if base in names), None)
        if side is None or location is None:
            wrong.append(f"{name} unknown or unplaced")
            continue
        x, y = location
        distance = {"left": x - x0, "right": x1 - x, "bottom": y - y0, "top": y1 - y}
        nearest = min(distance, key=distance.get)
        if nearest != side:
            wrong.append(f"{name} on the {nearest} edge, not the {side}")
        elif side == "top" and abs(x - middle) > TOP_CENTRE_SPAN / 2:
            wrong.append(f"{name} {abs(x - middle):.1f} um from the top centre")
    checks.expect(not wrong, "pin sides", "every signal pin on its edge" if not wrong
                  else f"{len(wrong)} pins misplaced, such as {wrong[0]}")


def check_layers(layout, flow_dir, checks):
    high = []
    for name, (layers, location, special) in layout.pins.items():
        if not special and any(int(layer[1:]) > TOP_SIGNAL_LAYER for layer in layers):
            high.append(name)
    wired = sorted(layer for layer in layout.net_layers if int(layer[1:]) > TOP_SIGNAL_LAYER)
    checks.expect(not high and not wired, "signal layers",
                  f"signal pins and wires on M{TOP_SIGNAL_LAYER} and below" if not high and not wired
                  else f"signal pins {high[:3]} or wires on {wired} above M{TOP_SIGNAL_LAYER}")

    settings = []
    for script in sorted(Path(flow_dir).glob("*.tcl")):
        for found in re.finditer(r"set_routing_layers\b[^\n]*?-signal\s+M(\d+)-M(\d+)", script.read_text()):
            settings.append((script.name, int(found.group(2))))
    checks.expect(bool(settings) and all(top <= TOP_SIGNAL_LAYER for _, top in settings), "router layers",
                  f"set_routing_layers in {', '.join(sorted({s for s, _ in settings}))} ends at or below M{TOP_SIGNAL_LAYER}"
                  if settings else "no set_routing_layers in the flow's scripts")


def such_as(names):
    return ", ".join(sorted(names)[:SHOWN]) + (" ..." if len(names) > SHOWN else "")


def pin_nets(layout):
    pins_of = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            pins_of[(inst, pin)] = net
    return pins_of


def check_chains(layout, checks):
    """Trace every chain, and return the flops and nets that the chains run through"""
    pins_of = pin_nets(layout)
    chain_flops = {}
    chain_nets = set()

    # Next scan input or scan_out behind a net, through buffers, inverters and the test_mode gate
    # Timing repair may drive a long chain net with one of the kit's clock inverters (CKINVDC), so those count
    # as inverters too.
    def follow(net, chain):
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop(0)
            if net is None or net in seen:
                continue
            seen.add(net)
            chain_nets.add(net)
            for inst, pin in layout.nets[net]:
                if inst == "PIN" and pin == f"scan_out[{chain}]":
                    return "end"
                if pin == "SI":
                    return inst
                master = layout.components.get(inst, ("",))[0]
                if pin == "A" and master.startswith(("BUF", "INV", "CKINV", "HB", "AND2")):
                    queue.append(pins_of.get((inst, "Y")))
        return None

    lengths = []
    broken = []
    for chain in range(CHAINS):
        step = follow(pins_of.get(("PIN", f"scan_in[{chain}]")), chain)
        count = 0
        while step not in (None, "end") and count <= len(layout.components):
            count += 1
            chain_flops.setdefault(step, chain)
            step = follow(pins_of.get((step, "QN")), chain)
        if step != "end":
            broken.append(chain)
        lengths.append(count)
    checks.expect(not broken, "scan chains", f"{CHAINS} chains reach their scan_out" if not broken
                  else f"chains {broken} do not reach their scan_out")
    checks.expect(max(lengths) - min(lengths) <= 1 and min(lengths) > 0, "chain balance",
                  f"{min(lengths)} to {max(lengths)} flops a chain")
    return chain_flops, chain_nets


def read_used(path):
    """Spare flops that a metal-only ECO takes, from its list of the spares used"""
    if not path:
        return set()
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows or "instance" not in rows[0] or "master" not in rows[0]:
        raise ValueError(f"{path}: no instance and master columns")
    return {row["instance"] for row in rows if fnmatch.fnmatchcase(row["master"], SCAN_FLOP)}


def check_spare_flops(layout, chain_flops, chain_nets, pattern, reason, checks, clocked=False, used=frozenset()):
    scan_flops = {name for name, (master, *_) in layout.components.items() if fnmatch.fnmatchcase(master, SCAN_FLOP)}
    spares = {name for name in scan_flops if fnmatch.fnmatchcase(name, pattern)}
    chained = (set(chain_flops) & scan_flops) - spares
    unchained = scan_flops - spares - chained
    if unchained:
        detail = f"{len(unchained)} scan flops on no chain and not matching {pattern}, such as {such_as(unchained)}"
    else:
        detail = f"{len(chained)} scan flops on the chains and {len(spares)} spare flops matching {pattern} on none " \
                 f"({reason})"
    checks.expect(not unchained, "flops on the chains", detail)

    # Spare flops stay off the chains with every input on their own group's tie net
    # A spare flop that a metal-only ECO takes has its D and CLK in the logic and keeps SI and SE on the tie net
    pins_of = pin_nets(layout)
    stitched = [f"{name} (listed as used, not a spare flop of the layout)" for name in sorted(used - spares)]
    for name in sorted(spares):
        tie = TIE_NET.format(group=name.rsplit("_", 1)[0])
        taken = name in used
        faults = [f"on chain {chain_flops[name]}"] if name in chain_flops else []
        faults += [f"{pin} on {pins_of.get((name, pin)) or 'no net'}" for pin in SPARE_TIED_PINS
                   if pins_of.get((name, pin)) != tie and not ((clocked or taken) and pin == "CLK")
                   and not (taken and pin == "D")]
        # A spare flop on the clock tree, or taken by an ECO, has its clock pin on a clock net, not on the tie net
        if (clocked or taken) and pins_of.get((name, "CLK")) in (None, tie):
            faults.append(f"CLK on {pins_of.get((name, 'CLK')) or 'no net'}, not a clock net")
        if pins_of.get((name, "QN")) in chain_nets:
            faults.append(f"QN on chain net {pins_of[(name, 'QN')]}")
        if faults:
            stitched.append(f"{name} ({', '.join(faults)}, not {tie})")
    if stitched:
        detail = f"{len(stitched)} spare flops stitched or not tied off, such as " + "; ".join(stitched[:SHOWN])
    elif spares:
        detail = (f"{len(spares) - len(used)} spare flops with D, SI, SE " + ("on their group's tie net, CLK on a "
                  "clock net" if clocked else "and CLK on their group's tie net") + " and QN on no chain"
                  + (f"; {len(used)} taken by a metal-only ECO with SI and SE on the tie net, CLK on a clock net and "
                     "QN on no chain" if used else ""))
    else:
        detail = f"no cell matches {pattern}"
    checks.expect(not stitched, "spare flops off the chains", detail)


def check_spare_sites(layout, path, pattern, checks):
    try:
        with open(path, newline="") as handle:
            listed = list(csv.DictReader(line for line in handle if not line.startswith("#")))
        sites = {row["instance"]: (row["master"], round(float(row["x_um"]) * layout.units),
                                   round(float(row["y_um"]) * layout.units), row["orient"]) for row in listed}
    except (OSError, KeyError, ValueError) as error:
        checks.expect(False, "spare sites", f"unreadable spare list {path}: {error!r}")
        return

    # Every listed spare on its own site, and no spare flop left out of the list
    moved = []
    for name, site in sites.items():
        master, status, x, y, orient = layout.components.get(name, (None, None, None, None, None))
        if master is None or x is None:
            moved.append(f"{name} {'unplaced' if master else 'missing'}")
        elif (master, round(x * layout.units), round(y * layout.units), orient) != site:
            moved.append(f"{name} {master} at {x:.3f} {y:.3f} {orient}, listed {site[0]} at "
                         f"{site[1] / layout.units:.3f} {site[2] / layout.units:.3f} {site[3]}")
    moved += [f"{name} not in the list" for name in sorted(layout.components)
              if fnmatch.fnmatchcase(name, pattern) and name not in sites]
    if moved:
        detail = f"{len(moved)} spares off their listed sites, such as " + "; ".join(moved[:SHOWN])
    else:
        detail = f"{len(sites)} spares on their sites in {path}" if sites else f"no spares in {path}"
    checks.expect(sites and not moved, "spare sites", detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--frozen", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um fixed at RTL freeze")
    parser.add_argument("--spares", help="list of the spare cells and their sites")
    parser.add_argument("--spare-pattern", default=SPARE_PATTERN,
                        help="instance names of the scan flops that no chain holds")
    parser.add_argument("--spare-reason", default=SPARE_REASON, help="why those flops are on no chain")
    parser.add_argument("--spare-clocked", action="store_true", help="spare flops are on the clock tree")
    parser.add_argument("--spare-used", help="list of the spares that metal-only ECOs take")
    args = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    lefs = args.lef or [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + \
        [platform / f"{LINE_MACRO}.lef", platform / f"{DISTANCE_MACRO}.lef"]
    print(f"check_floorplan: reading {args.def_file}")
    layout = Layout(args.def_file)
    plan = json.loads(Path(args.plan).read_text())
    sizes = lef_sizes(lefs)

    checks = Checks()
    check_outline(layout, plan, sizes, checks, args.frozen)
    check_macros(layout, plan, sizes, checks)
    check_pins(layout, checks)
    check_layers(layout, args.flow, checks)
    chain_flops, chain_nets = check_chains(layout, checks)
    try:
        used = read_used(args.spare_used)
    except (OSError, ValueError) as error:
        print(f"check_floorplan: FAIL spare flops off the chains: {error}")
        sys.exit(1)
    check_spare_flops(layout, chain_flops, chain_nets, args.spare_pattern, args.spare_reason, checks,
                      args.spare_clocked, used)
    if args.spares:
        check_spare_sites(layout, args.spares, args.spare_pattern, checks)
    else:
        print("check_floorplan: spare sites not checked, no spare list given (--spares)")
    print(f"{checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
