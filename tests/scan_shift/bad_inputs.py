#!/usr/bin/env python3
"""Scan shift test against bad inputs"""

import argparse
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
RUN = HERE / "run.py"
SPOIL = HERE.parent.parent / "scripts" / "spoil_netlist.py"
INVERTED_CHAIN = 3
SHORT_CHAIN = 5


def run(args, work, netlist, chains):
    command = [sys.executable, str(RUN), "--simulate", args.simulate, "--cells", args.cells, "--work", str(work),
               "--netlist", str(netlist), "--chains", str(chains)]
    command += [word for macro in args.macro for word in ("--macro", macro)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0
    cases = []

    # Inverter in place of one chain's output buffer
    print(f"scan_shift_bad: running a netlist whose scan_out[{INVERTED_CHAIN}] is inverted", flush=True)
    spoiled = work / "inverted.v"
    result = subprocess.run([sys.executable, str(SPOIL), args.netlist, "--port", f"scan_out[{INVERTED_CHAIN}]",
                             "-o", str(spoiled)], capture_output=True, text=True)
    if result.returncode == 0:
        cases.append(("inverted output", run(args, work / "inverted", spoiled, args.chains), INVERTED_CHAIN))
    else:
        failed += 1
        print(f"scan_shift_bad: FAIL no spoiled netlist\n{result.stdout}")

    # Chain file that leaves out one chain's last flop
    print(f"scan_shift_bad: running with chain {SHORT_CHAIN} one flop short in the chain file", flush=True)
    lines = Path(args.chains).read_text().splitlines()
    last = max(index for index, line in enumerate(lines) if line.split()[:1] == [str(SHORT_CHAIN)])
    short = work / "short_chains.txt"
    short.write_text("\n".join(lines[:last] + lines[last + 1:]) + "\n")
    cases.append(("short chain file", run(args, work / "short", args.netlist, short), SHORT_CHAIN))

    # Each bad input must fail on its own chain alone
    for name, (code, output), chain in cases:
        failing = [line for line in output.splitlines() if line.startswith("scan_shift: FAIL chain")]
        if code != 0 and len(failing) == 1 and failing[0].startswith(f"scan_shift: FAIL chain {chain},"):
            passed += 1
            print(f"scan_shift_bad: PASS {name}: caught ({failing[0].split(': ', 1)[1]})")
        else:
            failed += 1
            print(f"scan_shift_bad: FAIL {name}: not caught as expected (exit {code})\n{output}")

    print(f"scan_shift_bad: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
