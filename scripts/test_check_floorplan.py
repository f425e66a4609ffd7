#!/usr/bin/env python3
"""Floorplan check against spoiled layouts"""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

CHECK = Path(__file__).with_name("check_floorplan.py")


def turn_macro(text):
    """Turn the first line macro so that its pins face west"""
    return re.sub(r"(fakeram7_128x64 \+ (?:FIXED|FIRM) \( -?\d+ -?\d+ \)) FN", r"\1 N", text, count=1)


def move_pin(text):
    """Move in_valid from the left edge to the right edge"""
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    right = int(die.group(3))
    pattern = r"(- in_valid \+ NET in_valid.*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) )(\w+)"
    return re.sub(pattern, lambda found: f"{found.group(1)}{right}{found.group(3)}W", text, count=1, flags=re.S)


def stretch_die(text):
    """Make the die square"""
    def square(found):
        x0, y0, x1, y1 = (int(v) for v in found.groups())
        return f"DIEAREA ( {x0} {y0} ) ( {x1} {y0 + x1 - x0} )"
    return re.sub(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", square, text, count=1)


def grow_die(text):
    """Make the die one row taller"""
    def taller(found):
        x0, y0, x1, y1 = (int(v) for v in found.groups())
        return f"DIEAREA ( {x0} {y0} ) ( {x1} {y1 + 270} )"
    return re.sub(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", taller, text, count=1)


def drop_taps(text):
    """Remove the taps of the first row piece in a channel beside a macro"""
    for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        x0, y, count, step = (int(v) for v in found.groups())
        if count * step < 14000:
            break
    else:
        return text
    pattern = rf"\n\s*- \S+ TAPCELL\S* .*?\+ (?:PLACED|FIXED) \( (-?\d+) {y} \) \S+ ;"
    return re.sub(pattern, lambda tap: "" if x0 <= int(tap.group(1)) < x0 + count * step else tap.group(0), text)


CASES = [
    ("macro turned west", turn_macro, "macro orientation"),
    ("pin on the wrong edge", move_pin, "pin sides"),
    ("square die", stretch_die, "aspect"),
    ("taps of a channel row removed", drop_taps, "row taps"),
]
FROZEN_CASES = [
    ("die one row taller than the frozen outline", grow_die, "frozen outline"),
]


def run(def_file, plan, flow, frozen):
    command = [sys.executable, str(CHECK), "--def", str(def_file), "--plan", str(plan), "--flow", flow]
    if frozen:
        command += ["--frozen"] + [str(value) for value in frozen]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--frozen", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()

    passed = 0
    failed = 0
    code, output = run(args.def_file, args.plan, args.flow, args.frozen)
    if code == 0:
        passed += 1
        print("test_check_floorplan: pass: the placed layout passes")
    else:
        failed += 1
        print("test_check_floorplan: FAIL: the placed layout does not pass\n" + output)

    text = Path(args.def_file).read_text()
    with tempfile.TemporaryDirectory() as folder:
        for name, spoil, expected in CASES + (FROZEN_CASES if args.frozen else []):
            spoiled = spoil(text)
            path = Path(folder) / "spoiled.def"
            path.write_text(spoiled)
            code, output = run(path, args.plan, args.flow, args.frozen)
            caught = spoiled != text and code != 0 and f"FAIL {expected}:" in output
            if caught:
                passed += 1
                line = next(line for line in output.splitlines() if f"FAIL {expected}:" in line)
                print(f"test_check_floorplan: pass: {name} is caught ({line.split(': ', 1)[1]})")
            else:
                failed += 1
                print(f"test_check_floorplan: FAIL: {name} is not caught as {expected}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
