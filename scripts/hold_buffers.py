#!/usr/bin/env python3
# Hold cells by stage, cause and place

import argparse
import csv
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

STAGES = ["9_place", "10_cts", "11_global_route", "12_route", "12_eco_shift", "12_eco", "13_final"]
HOLD_CELL = re.compile(r"^hold(\d+)$")
MACRO_MASTERS = ("fakeram7_128x64", "fakeregfile_128x64")
COLUMNS = ["cell", "master", "mode", "corner", "found", "slack", "startpoint", "endpoint", "start_clock",
           "end_clock", "launch_clock", "capture_clock", "start_arrival", "end_arrival", "required",
           "library_hold", "launch_leaf", "capture_leaf", "hold_cells", "hold_delays"]
MODE_SDC = {
    "func": ["constraints/ebe_func.sdc", "constraints/ebe_func_scan_off.sdc"],
    "shift": ["constraints/ebe_shift.sdc"],
}
CORNER_NAMES = {"fast": "FF", "slow": "SS"}
UNITS = [
    (re.compile(r"^g_group\[\d+\]\.g_lane\[\d+\]\.u_distance_lane\."), "distance lanes"),
    (re.compile(r"^g_group\[\d+\]\.g_lane\[\d+\]\.u_bias_lane\."), "bias lanes"),
    (re.compile(r"^g_group\[\d+\]\.u_clock_gate\."), "lane clock gates"),
    (re.compile(r"^u_front\."), "front end"),
    (re.compile(r"^u_window\.u_line\d+\.u_macro$"), "line macros"),
    (re.compile(r"^u_window\."), "line window"),
    (re.compile(r"^u_distance_row\.u_dist\d+\.u_macro$"), "distance macros"),
    (re.compile(r"^u_distance_row\."), "distance row"),
    (re.compile(r"^u_framer\."), "framer"),
    (re.compile(r"^u_mbist\."), "memory BIST"),
    (re.compile(r"^u_tap\."), "test access port"),
    (re.compile(r"^u_reset_sync\."), "reset synchronizer"),
    (re.compile(r"^u_clock_mux\."), "clock mux"),
]


def fail(message):
    print(f"hold_buffers: FAIL {message}")
    sys.exit(1)


def parse_def(path):
    """Die, units and placed components of a DEF."""
    units = None
    die = None
    components = {}
    declared = None
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        fail(f"{path}: unparsed die area: {line.strip()}")
                    die = numbers
                elif line.startswith("COMPONENTS"):
                    declared = int(line.split()[1])
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            entry = pending.strip()
            pending = ""
            match = re.match(r"^- (\S+) (\S+)\s.*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ", entry + " ")
            if not match:
                if re.match(r"^- \S+ \S+\s*(\+ SOURCE \S+\s*)?;$", entry):
                    fail(f"{path}: unplaced component: {entry}")
                fail(f"{path}: unparsed component: {entry}")
            name = match.group(1).replace("\\", "")
            components[name] = (match.group(2), int(match.group(4)), int(match.group(5)), match.group(6))
    if units is None or die is None or declared is None:
        fail(f"{path}: no units, die area or components")
    if len(components) != declared:
        fail(f"{path}: {declared} components declared, {len(components)} read")
    return units, die, components


def macro_sizes(platform):
    """Width and height of each macro master from the platform's LEF."""
    sizes = {}
    for master in MACRO_MASTERS:
        path = os.path.join(platform, "lef", f"{master}.lef")
        with open(path) as handle:
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
        if not match:
            fail(f"{path}: no SIZE")
        sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def unit_of(pin):
    """Unit of a startpoint or endpoint, from its hierarchical instance name."""
    if "/" not in pin:
        return "port"
    inst = pin.rsplit("/", 1)[0]
    for pattern, unit in UNITS:
        if pattern.search(inst):
            return unit
    if "." not in inst:
        return "top level"
    fail(f"no unit for {pin}")


class Regions:
    """Named areas of the die, from the macro places."""

    def __init__(self, components, units, sizes, channel):
        line = []
        distance = []
        for name, (master, x, y, _) in components.items():
            if master in sizes:
                width, height = sizes[master]
                box = (x / units, y / units, x / units + width, y / units + height)
                (distance if re.search(r"u_dist\d", name) else line).append(box)
        if len(line) != 12 or len(distance) != 8:
            fail(f"expected 12 line and 8 distance macros, found {len(line)} and {len(distance)}")
        self.line_west = min(box[0] for box in line)
        self.line_east = max(box[2] for box in line) + channel
        self.row_west = min(box[0] for box in distance)
        self.row_east = max(box[2] for box in distance) + channel
        middle = (min(box[1] for box in distance) + max(box[3] for box in distance)) / 2
        self.south_top = max(box[3] for box in distance if box[3] < middle)
        self.north_bottom = min(box[1] for box in distance if box[1] > middle)

    def name(self, x, y):
        if x < self.line_west:
            return "west strip (front end and input pins)"
        if x < self.line_east:
            return "line macro columns and their channels"
        if x < self.row_west:
            return "lane field west of the distance macros"
        if x < self.row_east:
            if y <= self.south_top or y >= self.north_bottom:
                return "distance macro rows and their channels"
            return "lane field between the distance macro rows"
        return "east strip (bias logic, framer, output pins)"


def read_timing(path):
    """Rows of one timing report of hold_buffers.tcl."""
    rows = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: unexpected header {header}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) == 5 and fields[4] == "0":
                rows[fields[0]] = None
                continue
            if len(fields) != len(COLUMNS) or fields[4] != "1":
                fail(f"{path}:{number}: unparsed line")
            row = dict(zip(COLUMNS, fields))
            try:
                for key in ("slack", "capture_clock", "start_arrival", "end_arrival", "required", "library_hold"):
                    row[key] = float(row[key])
                row["launch_clock"] = float(row["launch_clock"]) if row["launch_clock"] else None
                names = row["hold_cells"].split(",") if row["hold_cells"] else []
                delays = [float(value) for value in row["hold_delays"].split(",")] if row["hold_delays"] else []
            except ValueError:
                fail(f"{path}:{number}: unparsed number")
            if len(names) != len(delays) or row["cell"] not in names:
                fail(f"{path}:{number}: the path does not pass its own hold cell")
            row["hold_cells"] = names
            row["hold_delays"] = delays
            row["slack_without"] = row["slack"] - sum(delays)
            rows[row["cell"]] = row
    if not rows:
        fail(f"{path}: no hold cells")
    return rows


def run_timing(args, work):
    """Time the final layout in each mode and corner with the helper script."""
    reports = []
    for corner in args.corners:
        for mode, sdc in MODE_SDC.items():
            out = os.path.join(work, f"{mode}_{CORNER_NAMES[corner]}.tsv")
            log = out[:-4] + ".log"
            env = dict(os.environ, HOLD_LAYOUT=args.flow, HOLD_MODE=mode, HOLD_CORNER=corner, HOLD_OUT=out,
                       HOLD_SDC=" ".join(sdc), FLOW_BUILD=work, FLOW_THREADS=str(args.threads),
                       FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
            print(f"hold_buffers: timing {mode} mode at {CORNER_NAMES[corner]}, log {log}", flush=True)
            with open(log, "w") as handle:
                result = subprocess.run([args.openroad, "-no_splash", "-threads", str(args.threads), "-exit",
                                         "scripts/hold_buffers.tcl"], env=env, stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=args.timeout)
            if result.returncode != 0:
                fail(f"the timing run for {mode} at {corner} ended with {result.returncode}, see {log}")
            reports.append(out)
    return reports


def cells_needed(slack_without, delays, target):
    """Fewest of the path's hold cells that lift its slack to the target, or None."""
    total = slack_without
    for count, delay in enumerate(sorted(delays, reverse=True)):
        if total >= target:
            return count
        total += delay
    return len(delays) if total >= target else None


def chain_neighbours(path):
    """Predecessor of every scan flop along its chain."""
    previous = {}
    last = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path}:{number}: unparsed chain line")
            chain, position, name = int(fields[0]), int(fields[1]), fields[2].replace("\\", "")
            if position > 0:
                if chain not in last or last[chain][0] != position - 1:
                    fail(f"{path}:{number}: chain {chain} is out of order")
                previous[name] = last[chain][1]
            last[chain] = (position, name)
    return previous


def equal_clock_slack(row, uncertainty):
    """Slack of a path without its hold cells if its launch and capture clocks arrived together."""
    return row["slack_without"] + row["required"] - row["library_hold"] - row["launch_clock"] - uncertainty


def classify(row, neighbours, uncertainty, margin, all_met):
    """Cause of the hold cells on one path."""
    start, end = row["startpoint"], row["endpoint"]
    start_pin = start.rsplit("/", 1)[-1] if "/" in start else None
    end_pin = end.rsplit("/", 1)[-1] if "/" in end else None
    macros = ("line macros", "distance macros")
    leaves = (row["launch_leaf"], row["capture_leaf"])
    if start_pin is None:
        if start.startswith("scan_in"):
            return "scan input port into the first flop of a chain"
        return "input port with a minimum input delay of 0"
    if end_pin is None:
        return "output port with a minimum output delay of 0"
    if unit_of(start) in macros:
        return "macro output into a register (the macros' clock lead)"
    if unit_of(end) in macros:
        return "register into a macro input"
    if any(leaf.endswith("_tck") for leaf in leaves) and not all(leaf.endswith("_tck") for leaf in leaves):
        return "test access port on the tck tree into the core tree"
    if all_met:
        reason = "met without the cells"
    elif equal_clock_slack(row, uncertainty) >= margin:
        reason = "later capture clock"
    else:
        reason = "short even at equal clocks"
    if end_pin == "SI":
        neighbour = neighbours.get(end.rsplit("/", 1)[0]) == start.rsplit("/", 1)[0]
        what = "QN to SI between chain neighbours" if neighbour else "QN to SI of flops that are not chain neighbours"
        return f"{what}, {reason}"
    return f"register to register, {reason}"


def main():
    parser = argparse.ArgumentParser(description="Count the hold cells of a layout and sort them by cause.")
    parser.add_argument("--flow", default="build/flow", help="folder with the stage DEFs, logs and final views")
    parser.add_argument("--timing", nargs="*", default=[], help="reports of scripts/hold_buffers.tcl")
    parser.add_argument("--time", action="store_true", help="run the timing first, into --work")
    parser.add_argument("--work", default="build/holdscan/timing", help="folder for the timing runs")
    parser.add_argument("--corners", nargs="+", default=["fast"], choices=sorted(CORNER_NAMES))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--margin", type=float, default=5.0, help="hold margin of the flow's repairs (ps)")
    parser.add_argument("--uncertainty", type=float, default=8.0, help="hold uncertainty of the constraints (ps)")
    parser.add_argument("--input-min", type=float, nargs="+", default=[10.0, 20.0, 30.0],
                        help="minimum input delays to try on the input ports (ps)")
    parser.add_argument("--scan-min", type=float, nargs="+", default=[20.0, 50.0, 100.0],
                        help="minimum input delays to try on scan_in (ps)")
    parser.add_argument("--channel", type=float, default=4.5, help="channel beside each macro (um)")
    args = parser.parse_args()

    # Hold cells of every stage
    stages = [stage for stage in STAGES if os.path.exists(os.path.join(args.flow, f"{stage}.def"))]
    for needed in ("9_place", "10_cts", "13_final"):
        if needed not in stages:
            fail(f"no {needed}.def in {args.flow}")
    held = {}
    final = None
    for stage in stages:
        path = os.path.join(args.flow, f"{stage}.def")
        print(f"hold_buffers: reading {path}", flush=True)
        units, die, components = parse_def(path)
        held[stage] = {name for name in components if HOLD_CELL.match(name)}
        if stage == "13_final":
            final = (units, die, components)
    print()
    print(f"{'stage':<18}{'hold cells':>11}{'added':>8}{'removed':>9}")
    added_at = {}
    previous = set()
    for stage in stages:
        added = held[stage] - previous
        removed = previous - held[stage]
        for name in added:
            added_at[name] = stage
        print(f"{stage:<18}{len(held[stage]):>11}{len(added):>8}{len(removed):>9}")
        previous = held[stage]
    print()

    # Cells of the scan shift session of the clock tree stage: the highest numbers added there
    log = os.path.join(args.flow, "10_shift_hold.log")
    with open(log) as handle:
        match = re.search(r"^shift_hold: (\d+) hold cells kept", handle.read(), re.M)
    if not match:
        fail(f"{log}: no count of the kept hold cells")
    tree_cells = sorted((name for name, stage in added_at.items() if stage == "10_cts"),
                        key=lambda name: int(HOLD_CELL.match(name).group(1)))
    shift_session = set(tree_cells[len(tree_cells) - int(match.group(1)):])
    for name in shift_session:
        added_at[name] = "10_cts, scan shift"
    cells = sorted(held["13_final"], key=lambda name: int(HOLD_CELL.match(name).group(1)))

    # Worst hold path through every cell in each mode
    reports = run_timing(args, args.work) if args.time else args.timing
    if not reports:
        fail("no timing report; give --timing or --time")
    timing = {}
    for path in reports:
        print(f"hold_buffers: reading {path}", flush=True)
        rows = read_timing(path)
        sample = next(row for row in rows.values() if row is not None)
        key = (sample["mode"], sample["corner"])
        if key in timing:
            fail(f"{path}: a second report of {key[0]} at {key[1]}")
        if set(rows) != set(cells):
            fail(f"{path}: times {len(rows)} hold cells, the final layout has {len(cells)}")
        timing[key] = rows
    for mode in MODE_SDC:
        if (mode, "FF") not in timing:
            fail(f"no report of {mode} mode at FF")
    neighbours = chain_neighbours(os.path.join(args.flow, "scan_chains.txt"))
    units, die, components = final
    regions = Regions(components, units, macro_sizes(args.platform), args.channel)

    # Mode, cause and place of each cell
    # A cell's cause comes from its worst path at FF. Whether it is needed is judged at each corner with that
    # corner's own cell delays, because a cell is slower at SS and its path's slack without it is lower there.
    print()
    records = {}
    for name in cells:
        paths = {key: rows[name] for key, rows in timing.items() if rows[name] is not None}
        if not paths:
            fail(f"{name} lies on no timed hold path in any mode")
        fast = [row for (_, corner), row in paths.items() if corner == "FF"] or list(paths.values())
        binding = min(fast, key=lambda row: row["slack_without"])
        needs = sorted({mode for (mode, _), row in paths.items() if row["slack_without"] < 0})
        all_met = all(row["slack_without"] >= args.margin for row in paths.values())
        scan_only = binding["endpoint"].endswith("/SI") or binding["startpoint"].startswith("scan_in")
        if all_met or not needs:
            served = "met without them"
        elif scan_only or needs == ["shift"]:
            served = "scan shift"
        else:
            served = "function"
        _, x, y, _ = components[name]
        records[name] = {
            "stage": added_at[name], "served": served, "row": binding, "paths": paths,
            "cause": classify(binding, neighbours, args.uncertainty, args.margin, all_met),
            "region": regions.name(x / units, y / units),
            "start_unit": unit_of(binding["startpoint"]), "end_unit": unit_of(binding["endpoint"]),
        }

    # Tables
    def table(title, key, columns=None):
        counts = defaultdict(Counter)
        for record in records.values():
            counts[key(record)][record["stage"] if columns is None else columns(record)] += 1
        heads = sorted({head for counter in counts.values() for head in counter})
        width = max(len(str(row)) for row in counts) + 2
        print(title)
        print(f"{'':<{width}}" + "".join(f"{head:>22}" for head in heads) + f"{'all':>8}")
        for row in sorted(counts, key=lambda row: -sum(counts[row].values())):
            print(f"{row:<{width}}" + "".join(f"{counts[row][head]:>22}" for head in heads)
                  + f"{sum(counts[row].values()):>8}")
        print(f"{'all':<{width}}" + "".join(f"{sum(c[head] for c in counts.values()):>22}" for head in heads)
              + f"{len(records):>8}")
        print()

    table("hold cells by cause and stage", lambda record: record["cause"])
    table("hold cells by cause and the mode that needs them at the final parasitics",
          lambda record: record["cause"], lambda record: record["served"])
    table("hold cells by place", lambda record: record["region"], lambda record: record["served"])
    table("hold cells by the unit of their endpoint", lambda record: record["end_unit"],
          lambda record: record["served"])
    table("hold cells by the unit of their startpoint", lambda record: record["start_unit"],
          lambda record: record["served"])

    # Clock arrivals of launch and capture at FF, by cause
    print("clock arrivals at FF by cause (ps): launch early, capture late, mean of the paths")
    arrivals = defaultdict(list)
    for record in records.values():
        mode = "shift" if record["served"] == "scan shift" else "func"
        row = timing[(mode, "FF")].get(record["row"]["cell"]) or record["row"]
        if row["launch_clock"] is not None:
            arrivals[record["cause"]].append((row["launch_clock"], row["capture_clock"]))
    for cause, pairs in sorted(arrivals.items()):
        launch = sum(pair[0] for pair in pairs) / len(pairs)
        capture = sum(pair[1] for pair in pairs) / len(pairs)
        print(f"  {cause}: launch {launch:.1f}, capture {capture:.1f}, {len(pairs)} cells")
    print()

    # What the fixes would save, each path counted once, at the corner that needs the most cells
    def needed(record, lift):
        """Cells that a path keeps at the margin, with its slack without cells lifted by lift(row)."""
        most = 0
        for row in record["paths"].values():
            if row["endpoint"] != record["row"]["endpoint"] or row["startpoint"] != record["row"]["startpoint"]:
                continue
            delays = [delay for name, delay in zip(row["hold_cells"], row["hold_delays"]) if name in records]
            count = cells_needed(row["slack_without"] + lift(row), delays, margin)
            most = max(most, len(delays) if count is None else count)
        return most

    groups = {}
    for record in records.values():
        row = record["row"]
        groups[(row["startpoint"], row["endpoint"], tuple(row["hold_cells"]))] = record
    over_margin = 0
    over_zero = 0
    port_saved = Counter()
    scan_saved = Counter()
    chain_saved = 0
    for (start, end, names), record in groups.items():
        present = len([name for name in names if name in records])
        margin = args.margin
        kept = needed(record, lambda row: 0.0)
        over_margin += present - kept
        margin = 0.0
        over_zero += present - needed(record, lambda row: 0.0)
        margin = args.margin
        if record["cause"] == "input port with a minimum input delay of 0":
            for minimum in args.input_min:
                port_saved[minimum] += kept - needed(record, lambda row: minimum)
        if record["cause"] == "scan input port into the first flop of a chain":
            for minimum in args.scan_min:
                scan_saved[minimum] += kept - needed(record, lambda row: minimum)
        if record["cause"].startswith("QN to SI"):
            chain_saved += kept - needed(record, lambda row: equal_clock_slack(row, args.uncertainty)
                                         - row["slack_without"])
    print(f"cells beyond those that lift each path to the {args.margin:g} ps margin: {over_margin}")
    print(f"cells beyond those that lift each path to 0 ps: {over_zero}")
    for minimum in args.input_min:
        print(f"input port cells saved with a minimum input delay of {minimum:g} ps: {port_saved[minimum]}")
    for minimum in args.scan_min:
        print(f"scan input cells saved with a minimum input delay of {minimum:g} ps: {scan_saved[minimum]}")
    print(f"QN to SI cells saved if no chain stepped into a later clock: {chain_saved}")
    print()
    print(f"hold_buffers: {len(records)} hold cells in {args.flow}/13_final.def sorted by cause")


if __name__ == "__main__":
    main()
