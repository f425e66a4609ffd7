#!/usr/bin/env python3
"""Hand-off check against spoiled folders"""

import argparse
import csv
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("check_handoff.py")


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start"""
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ValueError("unbalanced group")


def liberty_pin(text, pin):
    start = text.index(f'pin("{pin}")')
    return start, group_end(text, start)


def shift_values(group, table, picoseconds):
    """Add a delay to every value of one table in a group's text"""
    table_start = group.index(table)
    table_end = group_end(group, table_start)
    head, values = group[table_start:table_end].split("values", 1)
    values = re.sub(r"-?\d+(?:\.\d+)?", lambda value: f"{float(value.group(0)) + picoseconds:.2f}", values)
    return group[:table_start] + head + "values" + values + group[table_end:]


def arcs(text, pin, timing_type):
    """Spans of a pin's timing groups with this timing type"""
    start, end = liberty_pin(text, pin)
    spans = []
    for found in re.finditer(r"timing\s*\(\s*\)\s*\{", text[start:end]):
        group_start = start + found.start()
        group_stop = group_end(text, group_start)
        if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", text[group_start:group_stop]):
            spans.append((group_start, group_stop))
    if not spans:
        raise ValueError(f"no {timing_type} arc on {pin}")
    return spans


def drop_lef_pin(pin):
    def spoil(text):
        return re.sub(rf"\n  PIN {re.escape(pin)}\n.*?\n  END {re.escape(pin)}\n", "\n", text, count=1, flags=re.S)
    return spoil


def drop_netlist_port(text):
    """Take out_sol out of the netlist's header and declarations"""
    header_end = text.index(");")
    head = text[:header_end].replace("    out_sol,\n", "", 1)
    return head + text[header_end:].replace(" output out_sol;\n", "", 1)


def drop_liberty_pin(text):
    """Take tdo out of a Liberty view"""
    start, end = liberty_pin(text, "tdo")
    return text[:start] + text[end:]


def slow_setup(text):
    """Push the setup arc of in_data[5] 300 ps later"""
    start, end = arcs(text, "in_data[5]", "setup_rising")[0]
    return text[:start] + shift_values(text[start:end], "rise_constraint", 300.0) + text[end:]


def drop_setup(text):
    """Take the setup arc off in_cfg"""
    start, end = arcs(text, "in_cfg", "setup_rising")[0]
    return text[:start] + text[end:]


def slow_output(text):
    """Push every clock-to-output arc of out_data[7] 300 ps later"""
    for start, end in reversed(arcs(text, "out_data[7]", "rising_edge")):
        group = shift_values(text[start:end], "cell_rise", 300.0)
        group = shift_values(group, "cell_fall", 300.0)
        text = text[:start] + group + text[end:]
    return text


def move_pin_edge(die_width):
    """Move in_valid from the left to the right edge in the abstract and the pin order"""
    def spoil_lef(text):
        def move(found):
            x0, y0, x1, y1 = (float(value) for value in found.group(2).split())
            width = x1 - x0
            return f"{found.group(1)}{die_width - width:g} {y0:g} {die_width:g} {y1:g} ;"
        start = text.index("  PIN in_valid\n")
        end = text.index("  END in_valid\n", start)
        return text[:start] + re.sub(r"(RECT\s+)([-\d. ]+?)\s*;", move, text[start:end]) + text[end:]

    def spoil_order(text):
        def move(found):
            return f"right,{found.group(1)},in_valid,{found.group(2)},{die_width - 0.042:.3f},{found.group(3)}"
        return re.sub(r"^left,(\d+),in_valid,([^,]+,[^,]+),[^,]+,([^,\n]+)$", move, text, count=1, flags=re.M)
    return spoil_lef, spoil_order


def move_pin_layer(text):
    """Put clk on M6 in the abstract"""
    start = text.index("  PIN clk\n")
    end = text.index("  END clk\n", start)
    return text[:start] + text[start:end].replace("LAYER M5 ;", "LAYER M6 ;") + text[end:]


def move_pin_layer_order(text):
    return re.sub(r"^(top,\d+,clk,input,)M5,", r"\1M6,", text, count=1, flags=re.M)


def drop_supply(text):
    return drop_lef_pin("VSS")(text)


def edit_bumps(text):
    return text.replace("VDD", "VSS", 1)


def slow_delays_in(folder):
    """The FF view with the SS view's delays, as a view written with both corners loaded would have them"""
    slow = (folder / "ebe_slow.lib").read_text()

    def spoil(text):
        name = re.search(r"library\s*\(\s*(\w+)\s*\)", text).group(1)
        return re.sub(r"library\s*\(\s*\w+\s*\)", f"library ({name})", slow, count=1)
    return spoil


def die_width(folder):
    found = re.search(r"^\s*SIZE\s+(\S+)\s+BY", (folder / "ebe.lef").read_text(), re.M)
    return float(found.group(1))


def rename_spare(text):
    return re.sub(r"^spare_g00_tie,", "spare_g00_tie_moved,", text, count=1, flags=re.M)


def drop_vss(text):
    return re.sub(r"^VSS,.*\n", "", text, count=1, flags=re.M)


def raise_rail(net, cap):
    """The rail's drop set just over its cap, with its figure at 1.25 times to match"""
    def spoil(text):
        lines = text.splitlines(keepends=True)
        header = next(number for number, line in enumerate(lines) if not line.startswith("#"))
        fields = lines[header].strip().split(",")
        for number in range(header + 1, len(lines)):
            values = lines[number].rstrip("\n").split(",")
            if values[0] == net:
                peak = cap + 0.05
                values[fields.index("peak_pct")] = f"{peak:.3f}"
                values[fields.index("scaled_1p25_pct")] = f"{1.25 * peak:.3f}"
                lines[number] = ",".join(values) + "\n"
        return "".join(lines)
    return spoil


def cases(folder, rail_caps=None):
    width = die_width(folder)
    edge_lef, edge_order = move_pin_edge(width)
    # name, {file: spoil}, files to delete, files changed behind the manifest, expected failing check
    return [
        ("a pin missing from the abstract", {"ebe.lef": drop_lef_pin("in_sof")}, [], [], "pin sets"),
        ("a port missing from the netlist", {"ebe.v": drop_netlist_port}, [], [], "pin sets"),
        ("a pin missing from the TT Liberty view", {"ebe_typical.lib": drop_liberty_pin}, [], [], "pin sets"),
        ("VSS missing from the abstract", {"ebe.lef": drop_supply}, [], [], "supply pins"),
        ("in_valid on the right edge", {"ebe.lef": edge_lef, "ebe_pins.csv": edge_order}, [], [], "pin edges"),
        ("clk on M6", {"ebe.lef": move_pin_layer, "ebe_pins.csv": move_pin_layer_order}, [], [], "pin layers"),
        ("a setup arc on in_data[5] beyond the budget", {"ebe_slow.lib": slow_setup}, [], [], "input budget"),
        ("no setup arc on in_cfg", {"ebe_slow.lib": drop_setup}, [], [], "input budget"),
        ("a clock-to-output arc on out_data[7] beyond the budget", {"ebe_slow.lib": slow_output}, [], [],
         "output budget"),
        ("the FF view with the SS view's delays", {"ebe_fast.lib": slow_delays_in(folder)}, [], [], "corner order"),
        ("a view file missing", {}, ["ebe_shift.sdc"], [], "view files"),
        ("a view file changed after the manifest", {}, [], [("bumps.csv", edit_bumps)], "view files"),
    ] + ([("a spare of the list missing from the netlist", {"spares.csv": rename_spare}, [], [], "spare cells")]
         if (folder / "spares.csv").is_file() else []) \
        + ([("the VSS rail missing from the drop", {"ir_drop.csv": drop_vss}, [], [], "ir drop")]
           if (folder / "ir_drop.csv").is_file() else []) \
        + [(f"the {net} drop over its cap", {"ir_drop.csv": raise_rail(net, cap)}, [], [], "ir drop")
           for net, cap in sorted((rail_caps or {}).items()) if (folder / "ir_drop.csv").is_file()]


def link_folder(source, target):
    """Hard links to the good views, so that each case costs no copy of the layout"""
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for path in source.iterdir():
        try:
            os.link(path, target / path.name)
        except OSError:
            shutil.copyfile(path, target / path.name)


def rewrite(path, text):
    """Write a spoiled file in place of its link"""
    path.unlink()
    path.write_text(text)


def update_manifest(folder, names):
    path = folder / "manifest.csv"
    rows = list(csv.DictReader(path.read_text().splitlines()))
    for row in rows:
        if row["file"] in names:
            data = (folder / row["file"]).read_bytes()
            row["bytes"] = str(len(data))
            row["sha256"] = hashlib.sha256(data).hexdigest()
    path.unlink()
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)


def run(folder, arrival, caps=()):
    result = subprocess.run([sys.executable, str(CHECK), str(folder), "--clock-arrival", str(arrival)]
                            + [f"--ir-rail-max={cap}" for cap in caps], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--scratch", type=Path, required=True)
    parser.add_argument("--clock-arrival", type=Path, required=True)
    parser.add_argument("--ir-rail-max", action="append", default=[], metavar="NET=PCT")
    args = parser.parse_args()
    rail_caps = {net: float(value) for net, _, value in (entry.partition("=") for entry in args.ir_rail_max)}

    passed = 0
    failed = 0

    # The good folder must pass
    print(f"test_check_handoff: checking {args.folder}")
    code, output = run(args.folder, args.clock_arrival, args.ir_rail_max)
    if code == 0:
        passed += 1
        print("test_check_handoff: pass: the folder passes")
    else:
        failed += 1
        print("test_check_handoff: FAIL: the folder does not pass\n" + output)
        print(f"{passed} passed, {failed} failed")
        sys.exit(1)

    # Each spoiled copy must fail on its own check
    for number, (name, spoils, deleted, behind, expected) in enumerate(cases(args.folder, rail_caps), 1):
        folder = args.scratch / f"case{number}"
        link_folder(args.folder, folder)
        changed = []
        for file, spoil in spoils.items():
            text = (folder / file).read_text()
            spoiled = spoil(text)
            if spoiled != text:
                rewrite(folder / file, spoiled)
                changed.append(file)
        update_manifest(folder, changed)
        for file in deleted:
            (folder / file).unlink()
        for file, spoil in behind:
            text = (folder / file).read_text()
            rewrite(folder / file, spoil(text))
            changed.append(file)
        if len(changed) + len(deleted) < max(1, len(spoils)):
            failed += 1
            print(f"test_check_handoff: FAIL: {name} could not be made")
            continue
        code, output = run(folder, args.clock_arrival, args.ir_rail_max)
        lines = [line for line in output.splitlines() if f"FAIL {expected}:" in line]
        if code != 0 and lines:
            passed += 1
            print(f"test_check_handoff: pass: {name} is caught ({lines[0].split(': ', 1)[1]})")
            shutil.rmtree(folder)
        else:
            failed += 1
            print(f"test_check_handoff: FAIL: {name} is not caught as {expected} (exit {code}), "
                  f"copy kept in {folder}\n{output}")

    # Arrivals without the mean, and with a reference register earlier than its plain arrival
    text = args.clock_arrival.read_text()
    spoiled_arrivals = {
        "arrivals without the mean": "\n".join(line for line in text.splitlines() if not line.startswith("mean_ps")),
        "reference arrival below its plain arrival": "\n".join(
            "reference_late_ps 1.0" if line.startswith("reference_late_ps") else line for line in text.splitlines()),
    }
    args.scratch.mkdir(parents=True, exist_ok=True)
    for name, spoiled in spoiled_arrivals.items():
        path = args.scratch / "clk_arrival.txt"
        path.write_text(spoiled + "\n")
        code, output = run(args.folder, path)
        lines = [line for line in output.splitlines() if "FAIL clock reference:" in line]
        if code != 0 and lines and spoiled != text:
            passed += 1
            print(f"test_check_handoff: pass: {name} is caught ({lines[0].split(': ', 1)[1]})")
        else:
            failed += 1
            print(f"test_check_handoff: FAIL: {name} is not caught as clock reference (exit {code})\n{output}")
        path.unlink()
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
