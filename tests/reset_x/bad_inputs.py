#!/usr/bin/env python3
"""Reset test against bad inputs"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

RUN = Path(__file__).with_name("run.py")


def unreset_framer(text):
    """Tie the framer's resets low in the top"""
    found = re.search(r"\)\s*u_framer\s*\((.*?)\);", text, re.S)
    if not found:
        return text
    ports = re.sub(r"\.(port_rst|rst)\s*\(\s*\w+\s*\)", r".\1(1'b0)", found.group(1))
    return text[:found.start(1)] + ports + text[found.end(1):]


def run(args, work, design, plusargs=()):
    command = [sys.executable, str(RUN), "--simulate", args.simulate, "--cells", args.cells, "--work", str(work)]
    command += [word for macro in args.macro for word in ("--macro", macro)]
    command += design + [word for plusarg in plusargs for word in ("--plusarg", plusarg)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--rtl", required=True, help="file list of the RTL")
    parser.add_argument("--netlist", help="gate netlist for the run without reset")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0

    # Resets never asserted
    design = ["--netlist", args.netlist] if args.netlist else ["--rtl", args.rtl]
    print(f"reset_x_bad: running the {'netlist' if args.netlist else 'RTL'} with both resets left high", flush=True)
    cases = [("resets left high", run(args, work / "no_reset", design, ["+skip_reset"]), "in_ready")]

    # Framer never reset
    print("reset_x_bad: running an RTL copy whose framer is never reset", flush=True)
    sources = []
    spoiled = False
    for line in Path(args.rtl).read_text().splitlines():
        name = line.split("//")[0].strip()
        if not name or name.startswith(("+", "-", "#")):
            continue
        path = Path(name)
        if path.name == "ebe.sv":
            text = path.read_text()
            changed = unreset_framer(text)
            spoiled = changed != text
            path = work / "spoiled" / "ebe.sv"
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(changed)
        sources.append(str(path.resolve()))
    file_list = work / "spoiled" / "files.f"
    file_list.parent.mkdir(parents=True, exist_ok=True)
    file_list.write_text("\n".join(sources) + "\n")
    if spoiled:
        cases.append(("framer never reset", run(args, work / "spoiled", ["--rtl", str(file_list)]), "out_valid"))
    else:
        failed += 1
        print("reset_x_bad: FAIL the framer instance was not found in ebe.sv, so no spoiled copy was made")

    # Each bad input must fail on the named output
    for name, (code, output), output_name in cases:
        if code != 0 and f"reset_x: FAIL {output_name} unknown" in output:
            passed += 1
            print(f"reset_x_bad: PASS {name}: caught, {output_name} unknown after reset")
        else:
            failed += 1
            print(f"reset_x_bad: FAIL {name}: not caught (exit {code})\n{output}")

    print(f"reset_x_bad: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
