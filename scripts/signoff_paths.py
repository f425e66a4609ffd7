#!/usr/bin/env python3
# Worst signed-off paths and their units

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_buffers import unit_of  # noqa: E402

ROW = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+)+)([\^v]\s+)?(\S.*)$")
CLOCK_SIDE = ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
              "max_delay", "min_delay", "output external delay", "data required time")
EXCERPTS = [
    ("worst setup path in function at SS", "func", "SS", "setup.rpt", "max"),
    ("worst hold path in function at FF", "func", "FF", "hold.rpt", "min"),
    ("worst hold path in scan shift at FF", "shift", "FF", "hold.rpt", "min"),
]


def fail(message):
    print(f"signoff_paths: FAIL {message}")
    sys.exit(1)


def read_paths(path):
    """Path blocks of a timing report, each with its header, rows and slack."""
    if not os.path.isfile(path):
        fail(f"no report {path}")
    paths = []
    current = None
    last_key = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.rstrip("\n")
            if text.startswith("Startpoint:"):
                current = {"file": path, "line": number, "rows": [], "slack": None}
                name, _, kind = text.split(":", 1)[1].strip().partition(" ")
                current["startpoint"] = name
                if kind:
                    current["startpoint_kind"] = kind
                paths.append(current)
                last_key = "startpoint"
                continue
            if current is None:
                continue
            header = re.match(r"^(Endpoint|Path Group|Path Type):\s*(.*)$", text)
            if header:
                last_key = header.group(1).lower().replace(" ", "_")
                value, _, kind = header.group(2).strip().partition(" ")
                current[last_key] = value if last_key == "endpoint" else header.group(2).strip()
                if last_key == "endpoint" and kind:
                    current["endpoint_kind"] = kind
                continue
            if last_key in ("startpoint", "endpoint") and text.startswith("  ") and text.strip().startswith("("):
                current[last_key + "_kind"] = text.strip()
                continue
            last_key = None
            slack = re.match(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", text)
            if slack:
                current["slack"] = float(slack.group(1))
                continue
            row = ROW.match(text)
            if row:
                numbers = [float(value) for value in row.group(1).split()]
                current["rows"].append({"time": numbers[-1], "delay": numbers[-2] if len(numbers) > 1 else None,
                                        "edge": (row.group(2) or "").strip(), "text": row.group(3).strip()})
    if not paths:
        fail(f"{path}: no paths")
    for block in paths:
        if block["slack"] is None or "endpoint" not in block or not block["rows"]:
            fail(f"{path}:{block['line']}: unparsed path")
        if not any(row["text"] == "data arrival time" for row in block["rows"]):
            fail(f"{path}:{block['line']}: path without its data arrival time")
    return paths


def main_lines(block):
    """Launch, data and capture lines of one path."""
    rows = block["rows"]
    arrival = next(index for index, row in enumerate(rows) if row["text"] == "data arrival time")
    start = block["startpoint"]
    start_row = None
    for index, row in enumerate(rows[:arrival]):
        name = row["text"].split(" (")[0]
        if name == start or name.startswith(start + "/") and not name.endswith(("/CLK", "/clk")):
            start_row = index
            break
    if start_row is None:
        fail(f"{block['file']}:{block['line']}: no line of the startpoint {start}")
    picked = []
    if start_row > 0:
        picked.append(rows[start_row - 1])
    picked.append(rows[start_row])
    picked.append(rows[arrival - 1])
    picked.append(rows[arrival])
    end_inst = block["endpoint"]
    capture = [row for row in rows[arrival + 1:] if row["text"].split(" (")[0].startswith(end_inst + "/")]
    picked.extend(capture[-1:])
    for row in rows[arrival + 1:]:
        if row["text"] in CLOCK_SIDE:
            picked.append(row)
        if row["text"] == "data required time":
            break
    between = rows[start_row + 1:arrival - 1]
    return picked, len(between), sum(1 for row in between if re.match(r"hold\d+/", row["text"]))


def read_endpoints(path, kind):
    """Endpoint slacks of one kind (max or min) from the timer's table of the run."""
    if not os.path.isfile(path):
        fail(f"no table {path}")
    found = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{path}:{number}: unparsed slack line")
            if fields[1] != kind:
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: unparsed slack")
            found.append((slack, fields[2], fields[5], fields[6]))
    if not found:
        fail(f"{path}: no {kind} endpoint slacks")
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description="Print the worst signed-off paths of a sign-off run.")
    parser.add_argument("folder", nargs="?", default="build/signoff/ebe", help="output folder of the run")
    parser.add_argument("--count", type=int, default=10, help="worst endpoints to list")
    args = parser.parse_args()

    # Verdict and recorded slacks of the run
    report = os.path.join(args.folder, "report.json")
    if not os.path.isfile(report):
        fail(f"no {report}")
    try:
        with open(report) as handle:
            summary = json.load(handle)
        figures = summary["figures"]
        verdict = summary["verdict"]
    except (ValueError, KeyError) as error:
        fail(f"{report}: unparsed ({error})")
    print(f"signoff_paths: {args.folder}, verdict {verdict}")

    # Excerpt of each worst path
    for title, mode, corner, name, kind in EXCERPTS:
        folder = os.path.join(args.folder, "timing", mode, corner)
        paths = read_paths(os.path.join(folder, name))
        worst = min(paths, key=lambda block: block["slack"])
        figure = figures.get(f"{'setup' if kind == 'max' else 'hold'}_slack_{mode}_{corner}_ns")
        print()
        print(f"{title}: slack {worst['slack'] * 1000:+.1f} ps, group {worst.get('path_group', '?')}"
              + (f" (report.json {figure * 1000:+.1f} ps)" if isinstance(figure, (int, float)) else ""))
        print(f"  startpoint {worst['startpoint']} {worst.get('startpoint_kind', '')}".rstrip())
        print(f"  endpoint   {worst['endpoint']} {worst.get('endpoint_kind', '')}".rstrip())
        lines, cells, hold_cells = main_lines(worst)
        print(f"  {cells} cells on the data path, {hold_cells} of them hold cells; times in ps")
        for row in lines:
            delay = f"{row['delay'] * 1000:9.1f}" if row["delay"] is not None else " " * 9
            print(f"  {delay} {row['time'] * 1000:9.1f} {row['edge']:1} {row['text']}")

        # Units of the worst endpoints
        endpoints = read_endpoints(os.path.join(folder, "sta.tsv"), kind)
        print(f"  {args.count} worst endpoints (slack in ps, unit of the endpoint, unit of the startpoint)")
        for slack, check, endpoint, startpoint in endpoints[:args.count]:
            print(f"  {slack * 1000:7.1f}  {unit_of(endpoint):<20} {unit_of(startpoint):<20} {endpoint} ({check})")
    print()
    print("signoff_paths: done")


if __name__ == "__main__":
    main()
