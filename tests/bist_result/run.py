#!/usr/bin/env python3
"""BIST result copied by the test access port"""

import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from simulation import read_list  # noqa: E402

BENCH = "ebe_bist_result_tb.sv"
TOP = "ebe_bist_result_tb"
CASES = ("rerun", "end", "reset")
PHASES = 16
SUMMARY = re.compile(r"^bist_result: summary case=(\S+) lanes=(\d+) period_ns=(\S+) phase=(\d+) offset=(-?\d+) "
                     r"status=(\S+) checks=(\d+) misses=(\d+) faults=(\d+)\s*$")


@dataclass
class Point:
    case: str
    sweep: str
    lanes: int
    period_ns: float
    phase: int
    offset: int = 8

    @property
    def name(self):
        return (f"{self.case}_{self.lanes}lanes_{self.period_ns * 1000:.1f}ps_phase{self.phase}"
                f"{f'_offset{self.offset}' if self.case != 'rerun' else ''}")

    @property
    def label(self):
        place = f"phase {self.phase:2d}"
        if self.case != "rerun":
            place += f", offset {self.offset:+3d}"
        return f"{self.case:5s} {self.lanes} lanes {self.period_ns * 1000:5.1f} ps {place}"


def sweep_points(lanes_counts, cases):
    """The sweep of each case, at each lane count"""
    points = []
    for lanes in lanes_counts:
        # Rerun while run 1 is in progress: tck phase at two periods, then the period in 2 ps steps
        for period in (0.7407, 0.6666):
            for phase in range(PHASES):
                points.append(Point("rerun", f"tck phase at {period * 1000:.1f} ps", lanes, period, phase))
        for step in range(8):
            points.append(Point("rerun", "clk period 740 to 754 ps", lanes, round(0.740 + 0.002 * step, 4), 0))

        # New request from 5 cycles before the end of run 1 to 36 after, past the two tck cycles that done takes to
        # cross, half a period after a clk edge and just after it
        for period, phase in ((0.7407, 8), (0.7407, 0), (0.6666, 8)):
            for offset in range(-5, 37):
                points.append(Point("end", f"offset -5 to 36 at {period * 1000:.1f} ps, phase {phase}", lanes,
                                    period, phase, offset))

        # Core reset during the requested run, the request 8 or 9 cycles after run 1
        for period in (0.7407, 0.6666):
            for offset in (8, 9):
                for phase in (0, 4, 8, 12):
                    points.append(Point("reset", f"offset {offset} at {period * 1000:.1f} ps", lanes, period, phase,
                                        offset))
    return [point for point in points if point.case in cases]


def ranges(values, sign=False):
    """Integers as runs such as -1 to +25, 30"""
    text = (lambda value: f"{value:+d}") if sign else str
    runs = []
    for value in sorted(values):
        if runs and value == runs[-1][1] + 1:
            runs[-1][1] = value
        else:
            runs.append([value, value])
    return ", ".join(text(low) if low == high else f"{text(low)} to {text(high)}" for low, high in runs)


def read_result(log, code, timed_out):
    """Verdict of one simulation: pass, miss (a check failed), or broken (it could not judge)"""
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    summaries = [SUMMARY.match(line) for line in lines if line.startswith("bist_result: summary")]
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    faults = [line.split("testbench fault: ", 1)[1] for line in lines if "testbench fault: " in line]
    if timed_out:
        return "broken", "no end before the time-out", None
    if len(summaries) != 1 or summaries[0] is None or not verdicts:
        tail = lines[-1] if lines else "an empty log"
        return "broken", f"no summary line (exit {code}, last line: {tail})", None
    found = summaries[0]
    status = found.group(6)
    misses = int(found.group(8))
    if faults:
        return "broken", f"testbench fault: {faults[0]}", status
    if misses == 0 and verdicts[-1] == "BENCH PASS" and code == 0:
        return "pass", f"{found.group(7)} checks", status
    if misses > 0 and verdicts[-1] == "BENCH FAIL" and code != 0:
        first = next((line.split("miss: ", 1)[1] for line in lines if "bist_result: miss: " in line), "")
        return "miss", f"{misses} of {found.group(7)} checks missed, first: {first}", status
    return "broken", f"verdict {verdicts[-1]} with exit {code} and {misses} misses", status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {top} and {files} where the top and the file list go")
    parser.add_argument("--design", required=True, help="design description of the patched copy")
    parser.add_argument("--cells", required=True, help="file list of the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], help="macro model, once a file")
    parser.add_argument("--work", required=True, help="folder for the logs and results.csv")
    parser.add_argument("--lanes", action="append", type=int, default=[], help="lane count, once each (default 32)")
    parser.add_argument("--case", action="append", choices=CASES, default=[], help="run only the named cases")
    parser.add_argument("--expect", choices=("pass", "miss"), default="pass",
                        help="pass: every point must pass; miss: every case must miss somewhere, as on the RTL "
                             "without the mend")
    parser.add_argument("--jobs", type=int, default=4, help="simulations side by side, at most 4")
    parser.add_argument("--timeout", type=int, default=300, help="seconds before a simulation counts as broken")
    args = parser.parse_args()

    lanes_counts = args.lanes or [32]
    cases = args.case or list(CASES)
    if not 1 <= args.jobs <= 4:
        print(f"bist_result: FAIL --jobs {args.jobs}, the check runs 1 to 4 simulations at once")
        return 1

    # Find the copy's bench
    design_path = Path(args.design)
    if not design_path.is_file() or not Path(args.cells).is_file():
        print(f"bist_result: FAIL missing {args.design} or {args.cells}")
        return 1
    design = json.loads(design_path.read_text())
    drivers = [Path(path) for path in design["bench"]["files"] if Path(path).name == "ebe_tap_driver.sv"]
    if len(drivers) != 1:
        print(f"bist_result: FAIL {args.design} names no single ebe_tap_driver.sv among its bench files")
        return 1
    bench = drivers[0].with_name(BENCH)
    if not bench.is_file():
        print(f"bist_result: FAIL no {bench}: the copy was made without the BIST result bench patch")
        return 1
    sources = read_list(args.cells) + args.macro + design["files"] + [str(drivers[0]), str(bench)]
    missing = [path for path in sources if not Path(path).is_file()]
    if missing:
        print(f"bist_result: FAIL missing {', '.join(missing)}")
        return 1

    # Write one file list for each lane count, with a top of its own for a count other than 32
    work = Path(args.work)
    if work.exists():
        for old in sorted(work.glob("runs/*/sim.log")):
            old.unlink()
    work.mkdir(parents=True, exist_ok=True)
    tops = {}
    for lanes in lanes_counts:
        files = [str(Path(path).resolve()) for path in sources]
        top = TOP
        if lanes != 32:
            top = f"{TOP}{lanes}"
            wrapper = work / f"{top}.sv"
            wrapper.write_text(f"// Generated by tests/bist_result/run.py, do not edit\n`timescale 1ns/1ps\n\n"
                               f"module {top};\n  {TOP} #(.LANES({lanes})) bench ();\nendmodule\n")
            files.append(str(wrapper.resolve()))
        file_list = work / f"files_{lanes}.f"
        file_list.write_text("".join(f"{path}\n" for path in files))
        tops[lanes] = (top, file_list)

    # Keep every simulation on four processors, whatever threads the simulator starts
    processors = sorted(os.sched_getaffinity(0))[:4]
    os.sched_setaffinity(0, processors)

    points = sweep_points(lanes_counts, cases)
    print(f"bist_result: {len(points)} simulations of {args.design} at {', '.join(map(str, lanes_counts))} lanes, "
          f"{args.jobs} at once on processors {', '.join(map(str, processors))}", flush=True)
    template = shlex.split(args.simulate)
    lock = threading.Lock()
    done = []
    start = time.monotonic()

    def simulate(point):
        top, file_list = tops[point.lanes]
        folder = work / "runs" / point.name
        folder.mkdir(parents=True, exist_ok=True)
        command = [word.format(top=top, files=file_list) for word in template]
        command += ["+test=bist_result", f"+case={point.case}", f"+phase={point.phase}", f"+offset={point.offset}",
                    f"+period_ns={point.period_ns}"]
        (folder / "command.txt").write_text(" ".join(command) + "\n")
        log = folder / "sim.log"
        begun = time.monotonic()
        timed_out = False
        code = None
        with open(log, "w") as stream:
            try:
                code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                timed_out = True
            except OSError as error:
                stream.write(f"the simulator did not start: {error}\n")
        seconds = time.monotonic() - begun
        result, detail, status = read_result(log, code, timed_out)
        with lock:
            done.append(point)
            print(f"bist_result: [{len(done):3d}/{len(points)}] {point.label}: {result}, BIST_STATUS {status}, "
                  f"{detail} ({seconds:.1f} s)", flush=True)
        return {"point": point, "result": result, "status": status, "detail": detail, "seconds": seconds,
                "log": log}

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        rows = list(pool.map(simulate, points))
    elapsed = time.monotonic() - start

    # Write the table
    table = work / "results.csv"
    with open(table, "w", newline="") as stream:
        stream.write(f"# generated by tests/bist_result/run.py from {args.design}\n")
        writer = csv.writer(stream)
        writer.writerow(["case", "sweep", "lanes", "period_ns", "phase", "offset", "result", "status", "seconds",
                         "detail"])
        for row in rows:
            point = row["point"]
            writer.writerow([point.case, point.sweep, point.lanes, point.period_ns, point.phase,
                             point.offset if point.case != "rerun" else "", row["result"], row["status"],
                             f"{row['seconds']:.1f}", row["detail"]])

    # Summarize each sweep
    print(f"{'case':6s} {'lanes':>5s}  {'sweep':38s} {'points':>6s} {'pass':>5s} {'miss':>5s} {'broken':>6s}  missed at")
    groups = {}
    for row in rows:
        point = row["point"]
        groups.setdefault((point.case, point.lanes, point.sweep), []).append(row)
    for (case, lanes, sweep), group in groups.items():
        counts = {kind: sum(1 for row in group if row["result"] == kind) for kind in ("pass", "miss", "broken")}
        missed = [row["point"] for row in group if row["result"] == "miss"]
        if not missed:
            places = "-"
        elif sweep.startswith("clk period"):
            places = ", ".join(f"{point.period_ns * 1000:.0f} ps" for point in missed)
        elif case == "end":
            places = "offset " + ranges([point.offset for point in missed], sign=True)
        else:
            places = "phase " + ranges([point.phase for point in missed])
        print(f"{case:6s} {lanes:5d}  {sweep:38s} {len(group):6d} {counts['pass']:5d} {counts['miss']:5d} "
              f"{counts['broken']:6d}  {places}")
    print(f"bist_result: results in {table}, {elapsed:.0f} s")

    # Judge
    broken = [row for row in rows if row["result"] == "broken"]
    for row in broken:
        print(f"bist_result: broken {row['point'].label}: {row['detail']}, log in {row['log']}")
    if args.expect == "pass":
        missed = [row for row in rows if row["result"] == "miss"]
        for row in missed:
            print(f"bist_result: miss {row['point'].label}: {row['detail']}, log in {row['log']}")
        if missed or broken:
            print(f"bist_result: FAIL {len(missed)} of {len(rows)} points missed and {len(broken)} could not judge")
            return 1
        print(f"bist_result: PASS {len(rows)} points of cases {', '.join(cases)}")
        return 0

    caught = {case: sum(1 for row in rows if row["point"].case == case and row["result"] == "miss") for case in cases}
    totals = {case: sum(1 for row in rows if row["point"].case == case) for case in cases}
    for case in cases:
        print(f"bist_result: case {case} missed at {caught[case]} of {totals[case]} points")
    quiet = [case for case in cases if caught[case] == 0]
    if broken or quiet:
        if quiet:
            print(f"bist_result: FAIL case {', '.join(quiet)} passed at every point, so it does not catch the fault")
        if broken:
            print(f"bist_result: FAIL {len(broken)} points could not judge")
        return 1
    print(f"bist_result: PASS every case caught the fault: {', '.join(f'{case} {caught[case]}' for case in cases)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
