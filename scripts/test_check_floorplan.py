#!/usr/bin/env python3
"""Floorplan check against spoiled layouts"""

import argparse
import csv
import re
import subprocess
import sys
import tempfile
from pathlib import Path

CHECK = Path(__file__).with_name("check_floorplan.py")
STITCHED_SPARE = "spare_g00_flop0"
MOVED_SPARE = "spare_g00_nand20"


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


def add_unchained_flop(text):
    """Add a copy of the first scan flop, on no net"""
    found = re.search(r"^(\s*- )(\S+)( SDF\S* \+ (?:PLACED|FIXED) .*?;)$", text, re.M)
    if not found:
        return text
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count + 1} ;", text, count=1, flags=re.M)
    copy = f"{found.group(1)}unchained_flop{found.group(3)}"
    return text.replace(found.group(0), f"{found.group(0)}\n{copy}", 1)


def stitch_spare(text, spare=STITCHED_SPARE):
    """Run the chain of the scan flop nearest the spare flop through it"""
    found = re.search(rf"^\s*- {spare} \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not found:
        return text
    x, y = int(found.group(1)), int(found.group(2))
    flops = [(abs(int(fx) - x) + abs(int(fy) - y), name) for name, fx, fy in
             re.findall(r"^\s*- (\S+) SDF\S* \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)
             if not name.startswith("spare_")]
    follower = min(flops)[1]

    # Take the spare's inputs off its tie net and onto the follower's chain, enable and clock nets
    for pin in ("SI", "SE", "CLK"):
        text = text.replace(f" ( {spare} {pin} )", "", 1)
    text = text.replace(f"( {follower} SI )", f"( {spare} SI )", 1)
    for pin in ("SE", "CLK"):
        text = text.replace(f"( {follower} {pin} )", f"( {follower} {pin} ) ( {spare} {pin} )", 1)

    # Add the net from the spare's QN to the follower's scan input
    count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
    text = re.sub(r"^NETS \d+ ;", f"NETS {count + 1} ;", text, count=1, flags=re.M)
    bridge = f"    - {spare}_qn ( {spare} QN ) ( {follower} SI ) + USE SIGNAL ;"
    return text.replace("\nEND NETS", f"\n{bridge}\nEND NETS", 1)


def move_spare(text):
    """Move one spare a site to the right of its listed site"""
    step = int(re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+)", text, re.M).group(1))
    pattern = rf"(- {MOVED_SPARE} \S+ \+ (?:PLACED|FIXED) \( )(-?\d+)"
    return re.sub(pattern, lambda found: f"{found.group(1)}{int(found.group(2)) + step}", text, count=1)


CASES = [
    ("macro turned west", turn_macro, "macro orientation"),
    ("pin on the wrong edge", move_pin, "pin sides"),
    ("square die", stretch_die, "aspect"),
    ("taps of a channel row removed", drop_taps, "row taps"),
    ("scan flop on no chain", add_unchained_flop, "flops on the chains"),
]
FROZEN_CASES = [
    ("die one row taller than the frozen outline", grow_die, "frozen outline"),
]
SPARE_CASES = [
    (f"{STITCHED_SPARE} stitched into a chain", stitch_spare, "spare flops off the chains"),
    (f"{MOVED_SPARE} moved a site off its listed one", move_spare, "spare sites"),
]
# A case that adds or moves a cell must fail on that cell, not on a missing list or another cell
NAMED = {"flops on the chains": "unchained_flop", "spare flops off the chains": STITCHED_SPARE,
         "spare sites": MOVED_SPARE}


def used_flop(path):
    """First spare flop of a list of the spares that metal-only ECOs take"""
    with open(path) as handle:
        rows = [row for row in csv.DictReader(line for line in handle if not line.startswith("#"))
                if row.get("master", "").startswith("SDF")]
    if not rows:
        raise SystemExit(f"test_check_floorplan: FAIL {path} lists no spare flop")
    return rows[0]["instance"]


def run(def_file, args):
    command = [sys.executable, str(CHECK), "--def", str(def_file), "--plan", str(args.plan), "--flow", args.flow]
    if args.frozen:
        command += ["--frozen"] + [str(value) for value in args.frozen]
    for option in ("spares", "spare_pattern", "spare_reason", "spare_used"):
        if getattr(args, option):
            command += ["--" + option.replace("_", "-"), getattr(args, option)]
    if args.spare_clocked:
        command += ["--spare-clocked"]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--frozen", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--spares", help="list of the spare cells, for the spare cases")
    parser.add_argument("--spare-pattern")
    parser.add_argument("--spare-reason")
    parser.add_argument("--spare-clocked", action="store_true")
    parser.add_argument("--spare-used", help="list of the spares that metal-only ECOs take")
    parser.add_argument("--work", help="folder for the spoiled copies, a temporary one if not given")
    args = parser.parse_args()

    passed = 0
    failed = 0
    code, output = run(args.def_file, args)
    if code == 0:
        passed += 1
        print("test_check_floorplan: pass: the placed layout passes")
    else:
        failed += 1
        print("test_check_floorplan: FAIL: the placed layout does not pass\n" + output)

    if not args.spares:
        print("test_check_floorplan: no spare list given (--spares), so the spare cases do not run")
    cases = CASES + (FROZEN_CASES if args.frozen else []) + (SPARE_CASES if args.spares else [])
    cases = [(name, spoil, expected, NAMED.get(expected, "")) for name, spoil, expected in cases]
    if args.spare_used:
        # A spare flop that an ECO takes keeps SI and SE on its tie net, so stitching it into a chain is caught too
        used = used_flop(args.spare_used)
        cases.append((f"{used}, taken by an ECO, stitched into a chain",
                      lambda text: stitch_spare(text, used), "spare flops off the chains", used))
    text = Path(args.def_file).read_text()
    with tempfile.TemporaryDirectory() as temporary:
        folder = Path(args.work or temporary)
        folder.mkdir(parents=True, exist_ok=True)
        for name, spoil, expected, named in cases:
            print(f"test_check_floorplan: checking a copy with {name}", flush=True)
            spoiled = spoil(text)
            path = folder / "spoiled.def"
            path.write_text(spoiled)
            code, output = run(path, args)
            line = next((line for line in output.splitlines() if f"FAIL {expected}:" in line), "")
            caught = spoiled != text and code != 0 and line and named in line
            if caught:
                passed += 1
                print(f"test_check_floorplan: pass: {name} is caught ({line.split(': ', 1)[1]})")
            else:
                failed += 1
                print(f"test_check_floorplan: FAIL: {name} is not caught as {expected}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
