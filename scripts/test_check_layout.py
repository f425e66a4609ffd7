#!/usr/bin/env python3
"""Layout check against spoiled DEF copies"""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

CHECK = Path(__file__).with_name("check_layout.py")


def all_slvt(text):
    """Move every regular and low threshold cell to SLVT"""
    return re.sub(r"(^\s*-\s+\S+\s+\w+_ASAP7_75t_)(R|L)\b", r"\1SL", text, flags=re.M)


def square_die(text):
    """Make the die square"""
    def square(found):
        x0, y0, x1, y1 = (int(v) for v in found.groups())
        return f"DIEAREA ( {x0} {y0} ) ( {x1} {y0 + x1 - x0} )"
    return re.sub(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", square, text, count=1)


def taller_die(text):
    """Make the die one row taller"""
    def taller(found):
        x0, y0, x1, y1 = (int(v) for v in found.groups())
        return f"DIEAREA ( {x0} {y0} ) ( {x1} {y1 + 270} )"
    return re.sub(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", taller, text, count=1)


CASES = [
    ("every cell SLVT", all_slvt, "SLVT share"),
    ("square die", square_die, "aspect"),
]
FROZEN_CASES = [
    ("die one row taller than the frozen outline", taller_die, "frozen outline"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan")
    parser.add_argument("--frozen", nargs=2, metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()

    options = [word for lef in args.lef for word in ("--lef", lef)] + (["--plan", args.plan] if args.plan else [])
    options += ["--frozen"] + args.frozen if args.frozen else []
    text = Path(args.def_file).read_text()
    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, spoil, expected in CASES + (FROZEN_CASES if args.frozen else []):
            print(f"test_check_layout: checking a copy with {name}", flush=True)
            spoiled = spoil(text)
            path = Path(folder) / "spoiled.def"
            path.write_text(spoiled)
            result = subprocess.run([sys.executable, str(CHECK), "--def", str(path)] + options,
                                    capture_output=True, text=True)
            if spoiled != text and result.returncode != 0 and f"FAIL {expected}:" in result.stdout:
                passed += 1
                line = next(line for line in result.stdout.splitlines() if f"FAIL {expected}:" in line)
                print(f"test_check_layout: PASS {name}: caught ({line.split(': ', 1)[1]})")
            else:
                failed += 1
                print(f"test_check_layout: FAIL {name}: not caught\n{result.stdout}")
    print(f"test_check_layout: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
