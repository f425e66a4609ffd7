#!/usr/bin/env python3
"""Held writes of the distance row in the bench runs"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from simulation import read_list, simulate  # noqa: E402

MONITOR = Path(__file__).with_name("held_write_monitor.sv")
COUNT_LINE = re.compile(r"^held_writes: (\S+) loads (\d+) lands (\d+) stalled (\d+) cycles (\d+)\s*$")
FIELDS = ("loads", "lands", "stalled", "cycles")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def design_sources(design, replacements):
    """RTL and bench files of the design description, with copies put in place of files of the same name"""
    swaps = {Path(path).name: Path(path) for path in replacements}
    files = [Path(path) for path in design["files"] + design["bench"]["files"]]
    unused = set(swaps) - {path.name for path in files}
    if unused:
        raise ValueError(f"no design file named {', '.join(sorted(unused))}")
    return [swaps.get(path.name, path) for path in files]


def read_counts(lines):
    found = [COUNT_LINE.match(line) for line in lines if line.startswith("held_writes:")]
    if len(found) != 1 or found[0] is None:
        return None
    return dict(zip(FIELDS, (int(value) for value in found[0].groups()[1:])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {top} and {files} where the top and the file list go")
    parser.add_argument("--design", required=True, help="design description with the bench and its runs")
    parser.add_argument("--cells", required=True, help="file list of the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], help="macro model, once a file")
    parser.add_argument("--work", required=True, help="folder for the logs and counts.csv")
    parser.add_argument("--replace", action="append", default=[],
                        help="file that takes the place of the design's file of the same name")
    parser.add_argument("--require-loads", action="append", default=[], metavar="RUN",
                        help="run that must load the hold register at least once")
    parser.add_argument("--only", action="append", default=[], metavar="RUN", help="run only the named runs")
    parser.add_argument("--timeout", type=int, default=900, help="seconds before a run counts as failed")
    args = parser.parse_args()

    # Read the design description
    design_path = Path(args.design)
    if not design_path.is_file() or not Path(args.cells).is_file():
        print(f"held_writes: FAIL missing {args.design} or {args.cells}")
        return 1
    design = json.loads(design_path.read_text())
    try:
        design_files = design_sources(design, args.replace)
    except ValueError as error:
        print(f"held_writes: FAIL {error}")
        return 1
    sources = read_list(args.cells) + args.macro + design_files + [MONITOR]
    period = design["clocks"][0]["period_ns"]
    runs = [(run_name(plusargs), plusargs.split()) for plusargs in design["bench"]["plusargs"]]
    names = [name for name, _ in runs]
    unknown = [name for name in args.require_loads + args.only if name not in names]
    if unknown:
        print(f"held_writes: FAIL no run named {', '.join(unknown)} in {args.design}")
        return 1
    if args.only:
        runs = [(name, words) for name, words in runs if name in args.only]
    if args.replace:
        print(f"held_writes: design files replaced by {', '.join(args.replace)}")
    print(f"held_writes: {len(runs)} runs of {args.design} at {period} ns", flush=True)

    # Run the bench once for each run
    work = Path(args.work)
    rows = []
    failures = []
    for name, plusargs in runs:
        print(f"held_writes: run {name}", flush=True)
        passed, lines, seconds = simulate(args.simulate, design["bench"]["top"], sources, work / "runs" / name,
                                          "BENCH", plusargs + [f"+period_ns={period}"], args.timeout)
        counts = read_counts(lines)
        if not passed:
            failures.append(f"{name} did not end with BENCH PASS")
        if counts is None:
            failures.append(f"{name} printed no single count line")
        elif name in args.require_loads and counts["loads"] == 0:
            failures.append(f"{name} never loaded the hold register")
        row = {"run": name, "result": "pass" if passed else "fail", "seconds": round(seconds)}
        row.update(counts or {field: "" for field in FIELDS})
        rows.append(row)
        print(f"held_writes: {name} {row['result']} loads {row['loads']} lands {row['lands']} "
              f"stalled {row['stalled']} in {seconds:.0f} s", flush=True)

    # Write the table
    work.mkdir(parents=True, exist_ok=True)
    table = work / "counts.csv"
    with open(table, "w", newline="") as stream:
        stream.write(f"# generated by tests/held_writes/run.py from {args.design}\n")
        writer = csv.DictWriter(stream, ["run", "result", *FIELDS, "seconds"])
        writer.writeheader()
        writer.writerows(rows)
    width = max(len(row["run"]) for row in rows)
    print(f"{'run':{width}s}  result  {'loads':>7s}  {'lands':>7s}  {'stalled':>7s}  {'cycles':>8s}")
    for row in rows:
        print(f"{row['run']:{width}s}  {row['result']:6s}  {row['loads']:>7}  {row['lands']:>7}  "
              f"{row['stalled']:>7}  {row['cycles']:>8}")
    print(f"held_writes: counts in {table}")

    for failure in failures:
        print(f"held_writes: FAIL {failure}")
    if failures:
        return 1
    print(f"held_writes: PASS {len(rows)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
