#!/usr/bin/env python3
"""Reset test of the control outputs"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from simulation import read_list, simulate  # noqa: E402

BENCHES = {"idle": "ebe_reset_x_tb", "traffic": "ebe_reset_x_traffic_tb"}
WORKLOAD = Path(__file__).resolve().parent.parent / "cases" / "workload" / "input.hex"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {top} and {files} where the top and the file list go")
    parser.add_argument("--rtl", help="file list of the RTL")
    parser.add_argument("--netlist", help="gate netlist in place of the RTL")
    parser.add_argument("--cells", required=True, help="file list of the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], help="macro model, once a file")
    parser.add_argument("--work", required=True, help="folder for the file list and the log")
    parser.add_argument("--plusarg", action="append", default=[], help="plusarg for the bench, such as +skip_reset")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds before the run counts as failed")
    parser.add_argument("--bench", choices=sorted(BENCHES), default="idle",
                        help="idle after the reset, or the workload's frame followed by status requests")
    parser.add_argument("--rows", type=int, help="rows of the workload frame for the traffic bench, all of them by default")
    args = parser.parse_args()

    if bool(args.rtl) == bool(args.netlist):
        print("reset_x: FAIL give either --rtl or --netlist")
        return 2
    if not Path(args.rtl or args.netlist).is_file() or not Path(args.cells).is_file():
        print(f"reset_x: FAIL missing {args.rtl or args.netlist} or {args.cells}")
        return 1
    design = [args.netlist] if args.netlist else read_list(args.rtl)
    top = BENCHES[args.bench]
    sources = read_list(args.cells) + args.macro + design + [Path(__file__).with_name(f"{top}.sv")]
    plusargs = list(args.plusarg)
    if args.bench == "traffic":
        plusargs.append(f"+workload={WORKLOAD}")
        if args.rows is not None:
            plusargs.append(f"+rows={args.rows}")

    kind = f"netlist {args.netlist}" if args.netlist else f"RTL of {args.rtl}"
    if args.bench == "traffic":
        kind += " with traffic"
    print(f"reset_x: simulating the {kind}", flush=True)
    passed, _, seconds = simulate(args.simulate, top, sources, args.work, "reset_x:", plusargs, args.timeout)
    print(f"reset_x: {'PASS' if passed else 'FAIL'} {kind} in {seconds:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
