#!/usr/bin/env python3
"""Toggle coverage of the RTL"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"^C '(.*)' (\d+)$")
TRAILING_INDEX = re.compile(r"(\[\d+\])+$")
INDEX = re.compile(r"\[\d+\]")


class CoverageError(Exception):
    pass


def parse_key(key):
    fields = {}
    for item in key.split("\x01"):
        if not item:
            continue
        name, separator, value = item.partition("\x02")
        if not separator:
            raise ValueError(f"field without a value ({name!r})")
        fields[name] = value
    return fields


def read_file(path, scope, points):
    """Add the toggle points under scope from one coverage file, keeping the largest count of each"""
    if not path.is_file():
        raise CoverageError(f"{path} is missing")
    lines = path.read_text(errors="replace").splitlines()
    if not lines or lines[0] != HEADER:
        raise CoverageError(f"{path}: no '{HEADER}' header")

    kept = 0
    for number, line in enumerate(lines[1:], start=2):
        if line.startswith("#"):
            continue
        found = POINT.match(line)
        if not found:
            raise CoverageError(f"{path}:{number}: cannot parse {line[:80]!r}")
        try:
            fields = parse_key(found.group(1))
        except ValueError as error:
            raise CoverageError(f"{path}:{number}: {error}") from None
        missing = [name for name in ("f", "o", "h", "page") if name not in fields]
        if missing:
            raise CoverageError(f"{path}:{number}: key has no {', '.join(missing)}")

        # Keep toggle points of the design alone
        if not fields["page"].startswith("v_toggle/"):
            continue
        if fields["h"] != scope and not fields["h"].startswith(scope + "."):
            continue
        if "*" in fields["h"]:
            raise CoverageError(f"{path}:{number}: instances were merged into {fields['h']}, so build per instance")

        key = found.group(1)
        count = int(found.group(2))
        if key in points:
            points[key]["count"] = max(points[key]["count"], count)
        else:
            points[key] = dict(fields, count=count)
        kept += 1
    return kept


def signal_group(point):
    """Module and signal name without bit or generate indices"""
    signal = point["o"].rsplit(":", 1)[0]
    signal = INDEX.sub("[*]", TRAILING_INDEX.sub("", signal))
    return point["page"].split("/", 1)[1] + "." + signal


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inputs", nargs="*", type=Path, help="coverage files of the runs, or folders of them")
    parser.add_argument("--scope", default="ebe_tb.dut", help="instance path of the design")
    parser.add_argument("--uncovered", type=Path, help="file for the points that no run toggled")
    parser.add_argument("--top", type=int, default=10, help="number of uncovered groups to print")
    args = parser.parse_args()

    # Expand folders into their coverage files
    files = []
    for path in args.inputs:
        if not path.is_dir():
            files.append(path)
            continue
        found = sorted(path.glob("*.dat"))
        if not found:
            print(f"toggles: FAIL no coverage files in {path}")
            return 1
        files.extend(found)
    if not files:
        print("toggles: FAIL no coverage files given")
        return 1

    # Merge the runs
    points = {}
    try:
        for path in files:
            kept = read_file(path, args.scope, points)
            print(f"toggles: {path.name}: {kept} points under {args.scope}")
    except CoverageError as error:
        print(f"toggles: FAIL {error}")
        return 1
    if not points:
        print(f"toggles: FAIL no toggle points under {args.scope} in {len(files)} files")
        return 1

    # Sum by source file
    totals = defaultdict(lambda: [0, 0, set()])
    for point in points.values():
        entry = totals[Path(point["f"]).name]
        entry[0] += 1
        entry[1] += point["count"] > 0
        entry[2].add(point["h"])

    print(f"\ntoggles: {len(files)} runs merged, a point is covered where any run counts it")
    print(f"{'module file':24} {'instances':>9} {'points':>9} {'covered':>9} {'percent':>8}")
    for name in sorted(totals):
        total, covered, instances = totals[name]
        print(f"{name:24} {len(instances):9} {total:9} {covered:9} {100 * covered / total:8.2f}")
    total = len(points)
    covered = sum(point["count"] > 0 for point in points.values())
    print(f"{'total':24} {'':9} {total:9} {covered:9} {100 * covered / total:8.2f}")

    # Group the uncovered bits by signal
    uncovered = [point for point in points.values() if point["count"] == 0]
    groups = defaultdict(lambda: [0, 0, set()])
    for point in points.values():
        entry = groups[signal_group(point)]
        entry[0] += 1
        entry[1] += point["count"] == 0
        entry[2].add(point["h"])
    largest = sorted((entry[1], name) for name, entry in groups.items() if entry[1])[::-1][: args.top]
    if largest:
        print(f"\n{'largest uncovered groups':56} {'instances':>9} {'points':>9} {'uncovered':>9}")
        for missed, name in largest:
            print(f"{name:56} {len(groups[name][2]):9} {groups[name][0]:9} {missed:9}")

    # List every uncovered point
    if args.uncovered:
        args.uncovered.parent.mkdir(parents=True, exist_ok=True)
        rows = sorted(f"{point['h']}.{point['o'].replace(':', ' ')}" for point in uncovered)
        args.uncovered.write_text("".join(row + "\n" for row in rows))
        print(f"\ntoggles: {len(rows)} uncovered points listed in {args.uncovered}")
    print(f"toggles: {covered} of {total} points covered ({100 * covered / total:.2f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
