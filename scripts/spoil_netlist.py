#!/usr/bin/env python3
"""Netlist copy with one output inverted"""

import argparse
import re
import sys
from pathlib import Path

SWAP = {"BUF": "INVx2_ASAP7_75t_R", "INV": "BUFx2_ASAP7_75t_R"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--port", required=True, help="output port whose driving buffer or inverter is swapped")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    # Find the buffer or inverter whose Y pin drives the port
    text = Path(args.netlist).read_text()
    pin = re.escape(f".Y({args.port})")
    pattern = re.compile(r"^(\s*)(BUF|INV)(\w*)(\s+\S+\s*\((?:(?!\);).)*?" + pin + r")", re.S | re.M)
    found = pattern.search(text)
    if not found:
        print(f"spoil_netlist: FAIL no buffer or inverter drives {args.port} in {args.netlist}")
        return 1

    master = SWAP[found.group(2)]
    spoiled = text[:found.start(2)] + master + text[found.end(3):]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(spoiled)
    print(f"spoil_netlist: {found.group(2)}{found.group(3)} driving {args.port} replaced by {master} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
