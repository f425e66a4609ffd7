"""BIST result ECO on the low-power layout"""

import argparse
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

GATE_VT = "L"
PREFIX = "bist_result"

# Cells of the low-power layout that the change reads or changes, by name
CELLS = {
    "done": "u_mbist.done$_DFFE_PP_",
    "pending": "u_mbist.pending$_DFFE_PP_",
    "update_last": "u_mbist.update_last$_DFF_P_",
    "request_last": "u_mbist.request_last$_DFF_P_",
    "request_sync": "u_mbist.u_request_sync.q$_DFF_P_",
    "bist_request": "u_tap.bist_request$_DFFE_PN0P_",
    "done_last": "u_tap.done_last$_DFF_P_",
}

# Masters that the frozen cells must have, so that the pins below mean what the change takes them to mean
MASTERS = {
    "done": "SDFHx1_ASAP7_75t_R",
    "pending": "SDFHx1_ASAP7_75t_R",
    "update_last": "SDFHx1_ASAP7_75t_R",
    "request_last": "SDFHx1_ASAP7_75t_R",
    "request_sync": "SDFHx1_ASAP7_75t_R",
    "bist_request": "DFFASRHQNx1_ASAP7_75t_R",
    "done_last": "DFFHQNx1_ASAP7_75t_R",
}

HISTORY_MASTER = "DFFHQNx1_ASAP7_75t_R"
# Bus registers carry escaped brackets in their names, as synthesis writes them
HISTORY_NAMES = [rf"u_tap.request_history\[{bit}\]$_DFF_P_" for bit in range(2)]


def run_pnr(args, script, log, env):
    """Run one session of the router's Tcl and stop on failure"""
    command = shlex.split(args.pnr) + ["-log", str(log), script]
    full_env = dict(os.environ, FLOW_BUILD=str(args.out), **env)
    result = subprocess.run(command, env=full_env, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    text = Path(log).read_text() if Path(log).exists() else ""
    for line in text.splitlines():
        if line.startswith(("eco:", "query:", "stage ")):
            print(line, flush=True)
    if result.returncode != 0:
        print("\n".join(text.splitlines()[-25:]))
        sys.exit(f"bist_eco: FAIL {script} stopped with exit {result.returncode}, log in {log}")


def query(args, name, cells=(), nets=()):
    work = args.out / "eco"
    out = work / f"{name}.json"
    run_pnr(args, "eco/query.tcl", work / f"{name}.log",
            {"ECO_DB": str(args.start), "ECO_QUERY_OUT": str(out), "ECO_CELLS": " ".join(cells),
             "ECO_NETS": " ".join(nets), "ECO_TREES": ""})
    return json.loads(out.read_text())


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="command that runs a script of the router's Tcl")
    parser.add_argument("--start", type=Path, required=True, help="routed database after the post-route ECO stage")
    parser.add_argument("--out", type=Path, required=True, help="build folder of the ECO")
    parser.add_argument("--to", default="12_bist_edit", help="stage name of the changed database")
    args = parser.parse_args()
    (args.out / "eco").mkdir(parents=True, exist_ok=True)

    # Query the frozen cells and their nets
    print(f"bist_eco: querying {args.start}", flush=True)
    found = query(args, "cells", cells=list(CELLS.values()))
    cells = {key: found["cells"][name] for key, name in CELLS.items()}
    for key, cell in cells.items():
        if cell["master"] != MASTERS[key]:
            sys.exit(f"bist_eco: FAIL {CELLS[key]} is a {cell['master']}, not the {MASTERS[key]} that the change expects")
        print(f"bist_eco: {key} is {CELLS[key]} ({cell['master']}) at {cell['at']}, pins {cell['pins']}")

    def pin(key, name):
        return cells[key]["pins"][name]

    # done_last's inverted output must feed only the AND3 of the copy's load, on the pin that takes not done_last
    last_qn = pin("done_last", "QN")
    found = query(args, "nets", nets=[last_qn, pin("done", "D"), pin("done_last", "D")])
    readers = found["nets"][last_qn]["loads"]
    if len(readers) != 1:
        sys.exit(f"bist_eco: FAIL done_last's output {last_qn} feeds {readers}, not one gate of the load term")
    reader_cell, reader_pin = readers[0].rsplit("/", 1)
    found_reader = query(args, "reader", cells=[reader_cell])["cells"][reader_cell]
    print(f"bist_eco: not done_last ({last_qn}) feeds {reader_cell}/{reader_pin} ({found_reader['master']})")
    sync_d = pin("done_last", "D")
    sync_loads = found["nets"][sync_d]["loads"]
    print(f"bist_eco: done_last takes {sync_d} from {found['nets'][sync_d]['driver']}, which has "
          f"{len(sync_loads)} loads")

    # Netlist change
    new = {}

    def gate(name, kind, **pins):
        new[f"{PREFIX}_{name}"] = {"master": f"{kind}_ASAP7_75t_{GATE_VT}", "pins": pins}
        return pins["Y"]

    # Done: the frozen next value, held low while a request is taken or a run ends with one pending
    # next = old & not (request_sync & not request_last) & (not update_last | not pending)
    request_sync = gate("request_sync", "INVx1", A=pin("request_sync", "QN"), Y=f"{PREFIX}_net_request_sync")
    rise_n = gate("rise_n", "NAND2xp5", A=request_sync, B=pin("request_last", "QN"), Y=f"{PREFIX}_net_rise_n")
    done_d = gate("done_d", "OA211x2", A1=pin("update_last", "QN"), A2=pin("pending", "QN"), B=rise_n,
                  C=pin("done", "D"), Y=f"{PREFIX}_net_done_d")
    reconnect = [(CELLS["done"], "D", done_d)]

    # Copy: the request's history, and not done_last replaced by settled
    # settled = not (request & not history[0]) & not (history[0] & not history[1])
    request = gate("request", "INVx1", A=pin("bist_request", "QN"), Y=f"{PREFIX}_net_request")
    history_qn = [f"{PREFIX}_net_history_qn{bit}" for bit in range(2)]
    history0 = gate("history0", "INVx1", A=history_qn[0], Y=f"{PREFIX}_net_history0")
    settled = gate("settled", "AOI22xp5", A1=request, A2=history_qn[0], B1=history0, B2=history_qn[1],
                   Y=f"{PREFIX}_net_settled")
    tck_leaf = pin("done_last", "CLK")
    new[HISTORY_NAMES[0]] = {"master": HISTORY_MASTER, "pins": {"D": request, "CLK": tck_leaf, "QN": history_qn[0]}}
    new[HISTORY_NAMES[1]] = {"master": HISTORY_MASTER, "pins": {"D": history0, "CLK": tck_leaf, "QN": history_qn[1]}}
    reconnect.append((reader_cell, reader_pin, settled))
    removed = [CELLS["done_last"]]

    # Places: each new cell at the mean place of the frozen cells on its nets, then of its new neighbours
    fixed = {}
    for key, cell in cells.items():
        if key == "done_last":
            continue
        for net in cell["pins"].values():
            fixed.setdefault(net, []).append(cell["at"])
    fixed.setdefault(pin("done", "D"), []).append(cells["done"]["at"])
    fixed.setdefault(settled, []).append(found_reader["at"])
    fixed.setdefault(tck_leaf, []).append(cells["done_last"]["at"])
    place = {name: cells["done_last"]["at"] for name in new}
    for _ in range(50):
        for name, cell in new.items():
            points = []
            for net in cell["pins"].values():
                points += fixed.get(net, [])
                points += [place[other] for other, entry in new.items() if other != name and net in entry["pins"].values()]
            if points:
                place[name] = mean(points)

    # Edit script for the router's session
    edit = args.out / "eco" / "edit.tcl"
    lines = ["# Generated by eco/bist_eco.py: new cells, changed pins of frozen cells, then removed cells"]
    for name, cell in new.items():
        x, y = place[name]
        lines.append(f"eco_cell {{{name}}} {cell['master']} {x:.3f} {y:.3f}")
        for pin_name, net in cell["pins"].items():
            lines.append(f"eco_connect {{{name}}} {pin_name} {{{net}}}")
    for inst, pin_name, net in reconnect:
        lines.append(f"eco_connect {{{inst}}} {pin_name} {{{net}}}")
    for inst in removed:
        lines.append(f"eco_remove {{{inst}}}")
    edit.write_text("\n".join(lines) + "\n")
    for name, cell in new.items():
        print(f"bist_eco: new {name} ({cell['master']}) target {place[name][0]:.2f} {place[name][1]:.2f} um, "
              f"pins {cell['pins']}")
    for inst, pin_name, net in reconnect:
        print(f"bist_eco: {inst}/{pin_name} now on {net}")
    print(f"bist_eco: {len(new)} new cells, {len(reconnect)} pins of frozen cells reconnected, "
          f"{len(removed)} cell removed ({', '.join(removed)})")

    # Place, route and save
    run_pnr(args, "eco/apply.tcl", args.out / f"{args.to}.log",
            {"ECO_DB": str(args.start), "ECO_EDIT": str(edit), "ECO_TO": args.to})
    print(f"bist_eco: {args.out}/{args.to}.odb written")


if __name__ == "__main__":
    main()
