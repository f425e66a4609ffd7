#!/usr/bin/env python3
"""Where the power of a layout goes: by kind, by unit and by net class

Reads the table of scripts/power_split.tcl (each instance's power on a sign-off run's workload, with the
registers' clock-pin share) and the layout's DEF, labels every cell by unit as flow/unit_picture.py does, and
prints three tables in mW:

- kind: clock tree cells (internal) and clock nets (switching of the clock wires and the clock pins), register
  clock pins, register internal power beside the clock, combinational cells, repair buffers, hold cells and the
  rest, macros (their specified figure and the nets they drive), leakage of all;
- unit: the same by the unit that the cell belongs to;
- net class: switching power by the class of the net's driver: clock, window bus (the spine registers'
  nets and the buffers between them and the lanes), lanes, hold cells, macro outputs, other.

The totals must add up to the table's, and every instance of the table must be in the DEF (fill and taps
aside), or the script stops with an error.
"""
import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from unit_picture import Design, Library, assign_units  # noqa: E402

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB)")
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(rebuffer|remap|load_slew|input|output|split|wire|max_cap|max_length|place)\d+$")
SPARE = re.compile(r"^spare_")
WINDOW_BUS = re.compile(r"^u_window\.slot_window")
UNIT_NAMES = {"front": "front end", "window": "window and spine", "distance_row": "distance row",
              "distance_lane": "distance lanes", "bias_lane": "bias lanes", "framer": "framer",
              "test": "BIST and TAP", "clock": "clock tree and gates", "other": "other cells"}


def plain(name):
    """A DEF name as the power table writes it, without escapes"""
    return name.replace("\\", "")


def read_table(path):
    rows = {}
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        for line, row in enumerate(reader, start=2):
            try:
                values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
                clock = float(row["clock_internal_w"]) if row["clock_internal_w"] else None
            except (KeyError, TypeError, ValueError) as error:
                raise ValueError(f"{path}:{line}: cannot read {row!r} ({error})") from error
            rows[row["instance"]] = (row["cell"], *values, clock)
    if not rows:
        raise ValueError(f"{path}: no instances")
    return rows


def window_bus_drivers(design):
    """Cells that drive the window bus: the spine registers and buffers fed only from the bus"""
    names = [plain(name) for name, _, _ in design.cells + design.blocks]
    masters = [master for _, master, _ in design.cells + design.blocks]
    bus = {i for i, name in enumerate(names) if WINDOW_BUS.match(name)}
    grown = True
    while grown:
        grown = False
        for driver, loads, clock in design.nets:
            if clock or driver not in bus:
                continue
            for load in loads:
                if load not in bus and BUFFER.match(masters[load]):
                    bus.add(load)
                    grown = True
    return {names[i] for i in bus}


def kind_of(name, cell, is_clock):
    if SPARE.match(name):
        return "spares"
    if is_clock:
        return "clock tree"
    if REGISTER.match(cell):
        return "registers"
    if HOLD.match(name):
        return "hold cells"
    if REPAIR.match(name):
        return "repair buffers"
    return "combinational"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="output of scripts/power_split.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the table was computed on")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro-mw", type=float, required=True, help="specified power of all macros, mW")
    parser.add_argument("--macro-prefix", default="fake")
    parser.add_argument("--json", help="figures to write")
    args = parser.parse_args()
    try:
        rows = read_table(args.table)
    except (OSError, ValueError) as error:
        sys.exit(f"power_breakdown: FAIL {error}")
    design = Design(args.def_file, Library(args.lef))
    labels, _, block_labels = assign_units(design)
    unit = {plain(name): label[0] for (name, _, _), label in zip(design.cells, labels)}
    unit.update({plain(name): label[0] for (name, _, _), label in zip(design.blocks, block_labels)})
    clock_drivers = set()
    names = [plain(name) for name, _, _ in design.cells + design.blocks]
    for driver, _, clock in design.nets:
        if clock and driver is not None:
            clock_drivers.add(names[driver])
    bus = window_bus_drivers(design)

    kinds = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    nets = defaultdict(float)
    total = 0.0
    missing = []
    for name, (cell, internal, switching, leakage, whole, clock) in rows.items():
        total += whole
        if whole == 0.0 and name not in unit:
            continue
        if name not in unit:
            missing.append(name)
            continue
        is_clock = name in clock_drivers or bool(GATE.match(cell))
        where = unit[name]
        parts = {}
        if cell.startswith(args.macro_prefix):
            parts["macro nets"] = internal + switching
        elif kind_of(name, cell, is_clock) == "clock tree":
            parts["clock cells internal"] = internal
            parts["clock nets switching"] = switching
        elif kind_of(name, cell, is_clock) == "registers":
            if clock is None:
                missing.append(f"{name} (no clock-pin figure)")
                continue
            parts["register clock pins"] = clock
            parts["register internal beside the clock"] = internal - clock
            parts["register output nets"] = switching
        else:
            parts[kind_of(name, cell, is_clock)] = internal + switching
        parts["leakage"] = leakage
        for part, value in parts.items():
            kinds[part] += value
            units[where][part] += value

        # net class of the switching power, by the driver
        if cell.startswith(args.macro_prefix):
            net_class = "macro outputs"
        elif is_clock:
            net_class = "clock"
        elif name in bus:
            net_class = "window bus"
        elif HOLD.match(name):
            net_class = "hold cells"
        elif where in ("distance_lane", "bias_lane"):
            net_class = "lanes"
        else:
            net_class = "other"
        nets[net_class] += switching
    if missing:
        sys.exit(f"power_breakdown: FAIL {len(missing)} instances with power are not in {args.def_file} or lack a "
                 f"figure, first {missing[:3]}")

    mw = 1e3
    logic = total * mw
    check = sum(kinds.values()) * mw
    if abs(check - logic) > 1e-6 * max(logic, 1.0):
        sys.exit(f"power_breakdown: FAIL the kinds add up to {check:.6f} mW, the table to {logic:.6f} mW")
    block = logic + args.macro_mw
    print(f"power_breakdown: {args.table} on {args.def_file}")
    print(f"block {block:.3f} mW: instances {logic:.3f} mW, macros' specified figure {args.macro_mw:.3f} mW\n")
    order = ["clock cells internal", "clock nets switching", "register clock pins",
             "register internal beside the clock", "register output nets", "combinational", "repair buffers",
             "hold cells", "spares", "macro nets", "leakage"]
    print(f"{'kind':<38} {'mW':>8} {'share':>7}")
    for part in order:
        print(f"{part:<38} {kinds[part] * mw:>8.3f} {kinds[part] * mw / block:>7.1%}")
    print(f"{'macros, specified':<38} {args.macro_mw:>8.3f} {args.macro_mw / block:>7.1%}")

    print(f"\n{'unit':<24} {'total':>7} {'clock':>7} {'reg clk':>7} {'reg':>7} {'comb':>7} {'repair':>7} "
          f"{'leak':>6}")
    for where in sorted(units, key=lambda key: -sum(units[key].values())):
        part = units[where]
        clock = part["clock cells internal"] + part["clock nets switching"]
        register = part["register internal beside the clock"] + part["register output nets"]
        print(f"{UNIT_NAMES.get(where, where):<24} {sum(part.values()) * mw:>7.3f} {clock * mw:>7.3f} "
              f"{part['register clock pins'] * mw:>7.3f} {register * mw:>7.3f} {part['combinational'] * mw:>7.3f} "
              f"{(part['repair buffers'] + part['hold cells'] + part['spares']) * mw:>7.3f} "
              f"{part['leakage'] * mw:>6.3f}")

    print(f"\n{'net class (switching)':<24} {'mW':>8}")
    for net_class in ("clock", "window bus", "lanes", "hold cells", "macro outputs", "other"):
        print(f"{net_class:<24} {nets[net_class] * mw:>8.3f}")
    print(f"{'all nets':<24} {sum(nets.values()) * mw:>8.3f}")

    if args.json:
        figures = {"block_mw": round(block, 4), "instances_mw": round(logic, 4), "macro_mw": args.macro_mw,
                   "kinds_mw": {k: round(v * mw, 4) for k, v in kinds.items()},
                   "units_mw": {u: {k: round(v * mw, 4) for k, v in p.items()} for u, p in units.items()},
                   "nets_mw": {k: round(v * mw, 4) for k, v in nets.items()}}
        Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
