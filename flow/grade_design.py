#!/usr/bin/env python3
# Design description of a speed grade

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write a speed grade's design description from that of its RTL")
    parser.add_argument("--design", required=True, help="design description of the RTL that the grade takes")
    parser.add_argument("--clock", required=True, help="port of the clock that the grade speeds up")
    parser.add_argument("--period-ns", required=True, type=float, help="the grade's period of that clock")
    parser.add_argument("--sdc", required=True, nargs="+", help="the grade's function constraints, in order")
    parser.add_argument("--out", required=True, help="design description of the grade")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())

    # Set the clock's period and target
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        raise SystemExit(f"grade_design: FAIL {args.design} has {len(clocks)} clocks on port {args.clock}")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    # Run every bench test at the grade's period
    design["bench"]["plusargs"] = [f"{plusargs} +period_ns={args.period_ns}" for plusargs in design["bench"]["plusargs"]]

    design["flow"]["sdc"] = args.sdc
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade_design: {out} with {args.clock} at {args.period_ns} ns, {len(design['bench']['plusargs'])} bench "
          f"runs at that period, constraints {' '.join(args.sdc)}")


if __name__ == "__main__":
    main()
