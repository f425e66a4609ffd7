#!/usr/bin/env python3
"""The feed-point check must fail on spoiled copies of the sign-off configuration"""

import re
import subprocess
import sys
import tempfile
from pathlib import Path


def spoil_moved(text):
    # One VDD point 0.1 um off in y
    return re.sub(r'(sources\.VDD = \[\["M9", [\d.]+, )([\d.]+)',
                  lambda m: f"{m.group(1)}{float(m.group(2)) + 0.1:.3f}", text, count=1)


def spoil_dropped(text):
    # The last VSS point left out
    return re.sub(r'^(sources\.VSS = \[.*), \["M9", [\d.]+, [\d.]+\]\]$', r"\1]", text, count=1, flags=re.M)


def spoil_doubled(text):
    # The first VSS point listed twice, in place of the second
    return re.sub(r'(sources\.VSS = \[)(\["M9", [\d.]+, [\d.]+\]), \["M9", [\d.]+, [\d.]+\]', r"\1\2, \2",
                  text, count=1)


def spoil_swapped(text):
    # The nets' lists exchanged
    vdd = re.search(r"^sources\.VDD = (.*)$", text, re.M).group(1)
    vss = re.search(r"^sources\.VSS = (.*)$", text, re.M).group(1)
    text = re.sub(r"^sources\.VDD = .*$", lambda _: f"sources.VDD = {vss}", text, flags=re.M)
    return re.sub(r"^sources\.VSS = .*$", lambda _: f"sources.VSS = {vdd}", text, flags=re.M)


def spoil_missing(text):
    return re.sub(r"^sources\.VSS = .*\n", "", text, flags=re.M)


CASES = {"moved": spoil_moved, "dropped": spoil_dropped, "doubled": spoil_doubled, "swapped": spoil_swapped,
         "missing": spoil_missing}


def run(config, grid):
    result = subprocess.run([sys.executable, str(Path(__file__).with_name("feed_points.py")), "--check",
                             "--config", str(config), "--grid", grid], capture_output=True, text=True)
    return result.returncode, result.stdout.strip()


def main():
    config = Path(sys.argv[1] if len(sys.argv) > 1 else "signoff/ebe.toml")
    grid = sys.argv[2] if len(sys.argv) > 2 else "build/flow/power_sources.toml"
    text = config.read_text()
    status, output = run(config, grid)
    if status != 0:
        print(f"test_feed_points: FAIL the unspoiled configuration fails: {output}")
        return 1
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, spoil in CASES.items():
            spoiled = spoil(text)
            if spoiled == text:
                print(f"test_feed_points: FAIL case {name} changed nothing")
                failures += 1
                continue
            path = Path(folder) / f"{name}.toml"
            path.write_text(spoiled)
            status, output = run(path, grid)
            if status == 0:
                print(f"test_feed_points: FAIL case {name} passed: {output}")
                failures += 1
            else:
                print(f"test_feed_points: case {name} caught: {output.splitlines()[0]}")
    print(f"test_feed_points: {'FAIL' if failures else 'PASS'} {len(CASES) - failures} of {len(CASES)} spoiled "
          f"configurations caught")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
