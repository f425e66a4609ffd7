#!/usr/bin/env python3
"""Feed points of the sign-off configuration against those of the grid stage

The grid stage writes the points where each M9 strap under a bump's pad crosses an M8 strap of its net
(build/flow/power_sources.toml). The sign-off configuration holds a copy under [power], since it can't include
a file of the build. --check fails where the two differ; --write puts the grid stage's points into the
configuration, leaving every other line as it is.
"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

NETS = ("VDD", "VSS")


class FeedError(Exception):
    pass


def read_points(path, what):
    """Sources of each supply net from a TOML file's [power] table"""
    if not path.is_file():
        raise FeedError(f"{path} is missing")
    try:
        power = tomllib.loads(path.read_text())["power"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise FeedError(f"{path}: no [power] table ({error})") from None
    points = {}
    for net in NETS:
        entries = power.get("sources", {}).get(net)
        if not entries:
            raise FeedError(f"{path}: no {what} sources for {net}")
        for entry in entries:
            if (len(entry) != 3 or entry[0] != "M9" or
                    not all(isinstance(value, (int, float)) for value in entry[1:])):
                raise FeedError(f"{path}: unreadable {net} source {entry}")
        points[net] = sorted((round(x, 3), round(y, 3)) for _, x, y in entries)
    return points


def compare(grid, config):
    faults = []
    for net in NETS:
        only_grid = sorted(set(grid[net]) - set(config[net]))
        only_config = sorted(set(config[net]) - set(grid[net]))
        if only_grid or only_config:
            faults.append(f"{net}: {len(only_grid)} points of the grid stage are not configured "
                          f"(first {only_grid[:2]}), {len(only_config)} configured points are not in the grid "
                          f"(first {only_config[:2]})")
        if len(set(config[net])) != len(config[net]):
            faults.append(f"{net}: a configured point is listed twice")
    return faults


def write(config_path, grid_path):
    """Replace the two sources lines of the configuration by those of the grid stage"""
    lines = grid_path.read_text().splitlines()
    new = {net: line for net in NETS for line in lines if line.startswith(f"sources.{net} = ")}
    if set(new) != set(NETS):
        raise FeedError(f"{grid_path}: no sources line for each net")
    text = config_path.read_text()
    for net in NETS:
        text, count = re.subn(rf"^sources\.{net} = .*$", lambda _: new[net], text, flags=re.M)
        if count != 1:
            raise FeedError(f"{config_path}: {count} sources lines for {net}, expected 1")
    config_path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--grid", default="build/flow/power_sources.toml", help="feed points of the grid stage")
    parser.add_argument("--config", default="signoff/ebe.toml", help="sign-off configuration")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--check", action="store_true")
    action.add_argument("--write", action="store_true")
    args = parser.parse_args()
    grid_path, config_path = Path(args.grid), Path(args.config)
    try:
        grid = read_points(grid_path, "grid stage")
        if args.write:
            write(config_path, grid_path)
        config = read_points(config_path, "configured")
        faults = compare(grid, config)
    except FeedError as error:
        print(f"feed_points: FAIL {error}")
        return 1
    for fault in faults:
        print(f"feed_points: FAIL {fault}")
    if faults:
        return 1
    counts = ", ".join(f"{len(grid[net])} on {net}" for net in NETS)
    print(f"feed_points: PASS {config_path} holds the grid stage's feed points ({counts})"
          + (" (written)" if args.write else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
