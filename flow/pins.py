#!/usr/bin/env python3
"""Pin regions by edge"""

import argparse
import json
from pathlib import Path

CHAINS = 16
TOP_SPAN = 10.0
TEST_SPAN = 12.0

# Ports by edge, in the order in which they are laid along it
LEFT = ["in_valid", "in_ready", "in_cfg", "in_sof", "in_eof"] + [f"in_data[{bit}]" for bit in range(64)]
RIGHT = (["out_valid", "out_ready", "out_status", "out_sol", "out_eol", "out_sof", "out_eof"]
         + [f"out_data[{bit}]" for bit in range(128)])
TOP = ["clk", "rst_n"]
TEST = ["tck", "tms", "tdi", "tdo", "trst_n", "test_mode", "scan_en"]


def tcl_list(names):
    return "{" + " ".join(names) + "}"


def regions(plan):
    x0, y0, x1, y1 = plan["die"]
    core = plan["core"]
    width = x1 - x0
    middle = (x0 + x1) / 2
    lines = []

    # Stream ports along the left and right edges, within the core's height
    for edge, names in (("left", LEFT), ("right", RIGHT)):
        lines.append(f"set_io_pin_constraint -pin_names {tcl_list(names)} -region {edge}:{core[1] + 2:.3f}-{core[3] - 2:.3f}")
        lines.append(f"set_io_pin_constraint -group -order -pin_names {tcl_list(names)}")

    # Clock and reset at the top centre
    lines.append(f"set_io_pin_constraint -pin_names {tcl_list(TOP)} "
                 f"-region top:{middle - TOP_SPAN / 2:.3f}-{middle + TOP_SPAN / 2:.3f}")

    # Scan ports in one stretch of the bottom edge for each chain, test access port in the middle
    stretch = (width - TEST_SPAN) / CHAINS
    for chain in range(CHAINS):
        start = x0 + chain * stretch + (TEST_SPAN if chain >= CHAINS // 2 else 0.0)
        names = [f"scan_in[{chain}]", f"scan_out[{chain}]"]
        lines.append(f"set_io_pin_constraint -pin_names {tcl_list(names)} "
                     f"-region bottom:{start + 1:.3f}-{start + stretch - 1:.3f}")
    test_start = x0 + (CHAINS // 2) * stretch
    lines.append(f"set_io_pin_constraint -pin_names {tcl_list(TEST)} "
                 f"-region bottom:{test_start + 1:.3f}-{test_start + TEST_SPAN - 1:.3f}")
    lines.append(f"set_io_pin_constraint -group -order -pin_names {tcl_list(TEST)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    lines = regions(plan)
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"pins: {len(LEFT)} left, {len(RIGHT)} right, {len(TOP)} top, {len(TEST) + 2 * CHAINS} bottom")


if __name__ == "__main__":
    main()
