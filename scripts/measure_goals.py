#!/usr/bin/env python3
"""Compare figures of a measurement run with the goals of the design's configuration

A figure that the run did not give, or a goal that the configuration does not set, fails.
Usage: measure_goals.py REPORT.json CONFIG.toml --figure NAME [--figure NAME ...]
"""

import argparse
import json
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("config")
    parser.add_argument("--figure", action="append", required=True)
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            figures = json.load(handle).get("figures", {})
        with open(args.config, "rb") as handle:
            goals = {goal["figure"]: goal for goal in tomllib.load(handle).get("goal", [])}
    except (OSError, ValueError, KeyError) as error:
        print(f"measure_goals: FAIL cannot read the inputs: {error}")
        return 1

    status = 0
    for name in args.figure:
        goal = goals.get(name)
        value = figures.get(name)
        if goal is None or not isinstance(value, (int, float)):
            print(f"measure_goals: FAIL {name}: " + ("no goal in " + args.config if goal is None else "no figure in the run"))
            status = 1
            continue
        low, high = goal.get("min"), goal.get("max")
        if low is None and high is None:
            print(f"measure_goals: FAIL {name}: the goal has no bound")
            status = 1
            continue
        met = (low is None or value >= low) and (high is None or value <= high)
        bound = f"at most {high}" if high is not None else f"at least {low}"
        print(f"measure_goals: {'PASS' if met else 'FAIL'} {name} {value:.3f} ({bound})")
        status |= not met
    return status


if __name__ == "__main__":
    sys.exit(main())
