#!/usr/bin/env python3
"""Scan shift test of a stitched netlist"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from simulation import read_list, simulate  # noqa: E402

BENCH = Path(__file__).with_name("ebe_scan_shift_tb.sv")
TOP = "ebe_scan_shift_tb"
CHAINS = 16


def chain_lengths(path):
    """Flop count of each chain, with the positions checked"""
    positions = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
            raise ValueError(f"{path}:{number}: unreadable line '{line}'")
        positions.setdefault(int(words[0]), []).append(int(words[1]))
    if sorted(positions) != list(range(CHAINS)):
        raise ValueError(f"{path}: chains {sorted(positions)}, expected 0 to {CHAINS - 1}")
    for chain, found in positions.items():
        if sorted(found) != list(range(len(found))):
            raise ValueError(f"{path}: chain {chain} has gaps or repeats in its positions")
    return [len(positions[chain]) for chain in range(CHAINS)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {top} and {files} where the top and the file list go")
    parser.add_argument("--netlist", required=True, help="netlist with the chains stitched")
    parser.add_argument("--chains", required=True, help="chain file: chain, position and flop on each line")
    parser.add_argument("--cells", required=True, help="file list of the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], help="macro model, once a file")
    parser.add_argument("--work", required=True, help="folder for the file list and the log")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds before the run counts as failed")
    args = parser.parse_args()

    try:
        lengths = chain_lengths(args.chains)
    except (OSError, ValueError) as error:
        print(f"scan_shift: FAIL {error}")
        return 1
    print(f"scan_shift: {sum(lengths)} flops in {CHAINS} chains of {min(lengths)} to {max(lengths)} "
          f"from {args.chains}", flush=True)
    if not Path(args.cells).is_file():
        print(f"scan_shift: FAIL missing {args.cells}")
        return 1

    sources = read_list(args.cells) + args.macro + [args.netlist, BENCH]
    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    passed, _, seconds = simulate(args.simulate, TOP, sources, args.work, "scan_shift:", plusargs, args.timeout)
    print(f"scan_shift: {'PASS' if passed else 'FAIL'} netlist {args.netlist} in {seconds:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
