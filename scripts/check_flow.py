#!/usr/bin/env python3
"""Final layout summary against the open items"""

import argparse
import json
import sys
from pathlib import Path

CORNERS = ("slow", "fast")


def items(summary):
    """Each item of the summary as (key, failing, figure)"""
    found = [
        ("flow_drc", summary["router_violations"] != 0, f"{summary['router_violations']} router violations"),
        ("flow_wiring", summary["wiring_faults"] != 0, f"{summary['wiring_faults']} wiring faults"),
        ("flow_unrouted", summary["unrouted_nets"] != 0, f"{summary['unrouted_nets']} nets without wires"),
        ("flow_supply", summary["floating_supply_pins"] != 0,
         f"{summary['floating_supply_pins']} supply pins or grids not joined"),
        ("flow_placement", summary["illegal_placement"] != 0,
         "placement " + ("illegal" if summary["illegal_placement"] else "legal")),
    ]
    for corner in CORNERS:
        slacks = summary["corners"][corner]
        found.append((f"flow_setup_{corner}", slacks["setup_ps"] < 0, f"worst setup slack {slacks['setup_ps']} ps"))
        found.append((f"flow_hold_{corner}", slacks["hold_ps"] < 0, f"worst hold slack {slacks['hold_ps']} ps"))
    return found


def pending_keys(path):
    """Keys without a colon in the open items, which belong to the project's own checks"""
    keys = set()
    if Path(path).exists():
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#") and ":" not in words[0]:
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    print(f"check_flow: reading {args.summary}")
    try:
        summary = json.loads(Path(args.summary).read_text())
        found = items(summary)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"check_flow: FAIL summary: cannot be read ({error!r})")
        print("0 passed, 1 failed")
        sys.exit(1)

    listed = pending_keys(args.pending)
    passed = 0
    failed = 0
    for key, failing, figure in found:
        if failing and key in listed:
            passed += 1
            print(f"check_flow: open {key}: {figure}, listed in {args.pending}")
        elif failing:
            failed += 1
            print(f"check_flow: FAIL {key}: {figure}")
        elif key in listed:
            failed += 1
            print(f"check_flow: FAIL {key}: {figure}, but still listed in {args.pending}")
        else:
            passed += 1
            print(f"check_flow: pass {key}: {figure}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
