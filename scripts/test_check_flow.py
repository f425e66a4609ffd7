#!/usr/bin/env python3
"""Flow check against spoiled summaries"""

import argparse
import json
import subprocess
import sys
import tempfile
from pathlib import Path

CHECK = Path(__file__).with_name("check_flow.py")


def violations(summary):
    """Twelve router violations left"""
    summary["router_violations"] = 12
    return "", "FAIL flow_drc:"


def setup_miss(summary):
    """Negative setup slack at the slow corner"""
    summary["corners"]["slow"]["setup_ps"] = -5.0
    return "", "FAIL flow_setup_slow:"


def unrouted(summary):
    """Three nets without wires"""
    summary["unrouted_nets"] = 3
    return "", "FAIL flow_unrouted:"


def missing_figure(summary):
    """The hold slack of the fast corner left out"""
    del summary["corners"]["fast"]["hold_ps"]
    return "", "FAIL summary:"


def stale_row(summary):
    """An open item whose check passes"""
    return "flow_supply  every supply pin was once floating\n", "FAIL flow_supply:"


CASES = [violations, setup_miss, unrouted, missing_figure, stale_row]


def run(summary, pending):
    result = subprocess.run([sys.executable, str(CHECK), "--summary", str(summary), "--pending", str(pending)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    # Start from a summary whose items all pass, so that each case fails on its own spoil alone
    clean = json.loads(Path(args.summary).read_text())
    clean.update(router_violations=0, wiring_faults=0, unrouted_nets=0, floating_supply_pins=0, illegal_placement=0)
    for slacks in clean["corners"].values():
        slacks["setup_ps"] = max(slacks["setup_ps"], 0.0)
        slacks["hold_ps"] = max(slacks["hold_ps"], 0.0)

    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        summary_path = Path(folder) / "route_summary.json"
        pending_path = Path(folder) / "pending"
        summary_path.write_text(json.dumps(clean))
        pending_path.write_text("")
        code, output = run(summary_path, pending_path)
        if code == 0:
            passed += 1
            print("test_check_flow: pass: a clean summary passes")
        else:
            failed += 1
            print("test_check_flow: FAIL: a clean summary does not pass\n" + output)

        for spoil in CASES:
            summary = json.loads(json.dumps(clean))
            pending, expected = spoil(summary)
            summary_path.write_text(json.dumps(summary))
            pending_path.write_text(pending)
            code, output = run(summary_path, pending_path)
            if code != 0 and expected in output:
                passed += 1
                line = next(line for line in output.splitlines() if expected in line)
                print(f"test_check_flow: pass: {spoil.__doc__.lower()} is caught ({line.split(': ', 1)[1]})")
            else:
                failed += 1
                print(f"test_check_flow: FAIL: {spoil.__doc__.lower()} is not caught as {expected}\n" + output)

        # A listed item fails no more
        summary = json.loads(json.dumps(clean))
        summary["router_violations"] = 12
        summary_path.write_text(json.dumps(summary))
        pending_path.write_text("flow_drc  12 router violations\n")
        code, output = run(summary_path, pending_path)
        if code == 0:
            passed += 1
            print("test_check_flow: pass: a listed open item passes")
        else:
            failed += 1
            print("test_check_flow: FAIL: a listed open item does not pass\n" + output)

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
