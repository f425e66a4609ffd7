#!/usr/bin/env python3
# Pin places of a reference layout

import argparse
import re
from pathlib import Path

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", re.S | re.M)
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser(description="Write place_pin commands that put every signal pin where a DEF has it")
    parser.add_argument("--def", dest="def_path", required=True, help="reference layout")
    parser.add_argument("--tcl", required=True, help="commands to write")
    args = parser.parse_args()

    text = Path(args.def_path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    start = text.index("\nPINS ")
    section = text[start:text.index("\nEND PINS", start)]

    # One command a signal pin, at the middle of its shape
    lines = [f"# Pin places of {args.def_path}"]
    for match in PIN.finditer(section):
        name, body = match.groups()
        if "+ SPECIAL" in body or "USE POWER" in body or "USE GROUND" in body:
            continue
        layers = LAYER.findall(body)
        placed = PLACED.search(body)
        if len(layers) != 1 or placed is None:
            raise SystemExit(f"pin_places: FAIL pin {name} has {len(layers)} shapes or no place in {args.def_path}")
        layer, x1, y1, x2, y2 = layers[0]
        x, y, orient = placed.groups()
        if orient != "N":
            raise SystemExit(f"pin_places: FAIL pin {name} is placed {orient}, only N is read")
        width = (int(x2) - int(x1)) / units
        height = (int(y2) - int(y1)) / units
        middle_x = (int(x) + (int(x1) + int(x2)) / 2) / units
        middle_y = (int(y) + (int(y1) + int(y2)) / 2) / units
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{middle_x:.4f} {middle_y:.4f}}} "
                     f"-pin_size {{{width:.4f} {height:.4f}}}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"pin_places: {len(lines) - 1} signal pins of {args.def_path} in {args.tcl}")


if __name__ == "__main__":
    main()
