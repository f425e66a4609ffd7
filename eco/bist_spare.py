"""BIST result ECO from spare cells: a metal-only change of a routed layout with spare groups"""

import argparse
import csv
import itertools
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

PREFIX = "bist_spare"

# Cells of the start layout that the change reads or changes, by name
CELLS = {
    "done": "u_mbist.done$_DFFE_PP_",
    "pending": "u_mbist.pending$_DFFE_PP_",
    "update_last": "u_mbist.update_last$_DFF_P_",
    "request_last": "u_mbist.request_last$_DFF_P_",
    "request_sync": "u_mbist.u_request_sync.q$_DFF_P_",
    "bist_request": "u_tap.bist_request$_DFFE_PN0P_",
    "done_last": "u_tap.done_last$_DFF_P_",
}

# Pins of the start cells that the change reads, which each cell must have
READ_PINS = {
    "done": ("D",),
    "pending": ("QN",),
    "update_last": ("QN",),
    "request_last": ("QN",),
    "request_sync": ("QN",),
    "bist_request": ("QN",),
    "done_last": ("QN", "CLK"),
}

# Spare kinds by master, with the output pin of each
KINDS = {
    "SDFHx1_ASAP7_75t_R": ("flop", "QN"),
    "XOR2x1_ASAP7_75t_L": ("xor2", "Y"),
    "AOI21x1_ASAP7_75t_L": ("aoi21", "Y"),
    "OAI21x1_ASAP7_75t_L": ("oai21", "Y"),
    "BUFx4f_ASAP7_75t_L": ("buf4", "Y"),
    "NAND2x1_ASAP7_75t_L": ("nand2", "Y"),
    "NOR2x1_ASAP7_75t_L": ("nor2", "Y"),
    "INVx1_ASAP7_75t_L": ("inv", "Y"),
}

# Functions of the spare gates that the change uses, for the check before routing
FUNCTIONS = {
    "inv": lambda p: not p["A"],
    "nand2": lambda p: not (p["A"] and p["B"]),
    "nor2": lambda p: not (p["A"] or p["B"]),
    "aoi21": lambda p: not ((p["A1"] and p["A2"]) or p["B"]),
}


def run_pnr(args, script, log, env):
    """Run one session of the router's Tcl and stop on failure"""
    command = shlex.split(args.pnr) + ["-log", str(log), script]
    full_env = dict(os.environ, FLOW_BUILD=str(args.out), **env)
    result = subprocess.run(command, env=full_env, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    text = Path(log).read_text() if Path(log).exists() else ""
    for line in text.splitlines():
        if line.startswith(("bist_spare:", "query:", "stage ")):
            print(line, flush=True)
    if result.returncode != 0:
        print("\n".join(text.splitlines()[-25:]))
        fail(f"{script} stopped with exit {result.returncode}, log in {log}")


def fail(message):
    sys.exit(f"bist_spare: FAIL {message}")


def query(args, name, cells=(), nets=()):
    work = args.out / "bist_spare"
    out = work / f"{name}.json"
    run_pnr(args, "eco/query.tcl", work / f"{name}.log",
            {"ECO_DB": str(args.start), "ECO_QUERY_OUT": str(out), "ECO_CELLS": " ".join(cells),
             "ECO_NETS": " ".join(nets), "ECO_TREES": ""})
    return json.loads(out.read_text())


def check_rule(change, inputs, rules):
    """Evaluate the spare gates over every value of the frozen nets that they read, against the rules"""
    names = sorted(inputs)
    for bits in itertools.product((False, True), repeat=len(names)):
        values = dict(zip(names, bits))
        pending = list(change)
        while pending:
            step = pending.pop(0)
            if not all(net in values for net in step["inputs"].values()):
                pending.append(step)
                continue
            scope = {pin: values[net] for pin, net in step["inputs"].items()}
            values[step["output"]] = FUNCTIONS[step["kind"]](scope)
        for net, rule in rules.items():
            if values[net] != rule(values):
                fail(f"{net} is {values[net]} where the rule gives {rule(values)}, at "
                     + ", ".join(f"{name}={int(values[name])}" for name in names))
    return 1 << len(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="command that runs a script of the router's Tcl")
    parser.add_argument("--start", type=Path, required=True, help="routed database of the released layout")
    parser.add_argument("--spares", type=Path, required=True, help="list of the layout's spares")
    parser.add_argument("--out", type=Path, required=True, help="build folder of the ECO")
    parser.add_argument("--to", default="12_eco", help="stage name of the changed database")
    parser.add_argument("--used", type=Path, required=True, help="list of the spares used, to write")
    parser.add_argument("--used-before", type=Path, help="list of the spares that an earlier ECO of the layout uses")
    args = parser.parse_args()
    (args.out / "bist_spare").mkdir(parents=True, exist_ok=True)

    # Spares and the frozen cells, with their pins
    with open(args.spares) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    spare_names = [row["instance"] for row in rows]
    group_of = {row["instance"]: row["group"] for row in rows}
    print(f"bist_spare: querying {args.start} for {len(CELLS)} cells and {len(spare_names)} spares", flush=True)
    found = query(args, "cells", cells=list(CELLS.values()) + spare_names)
    cells = {key: found["cells"][name] for key, name in CELLS.items()}
    for key, cell in cells.items():
        missing = [pin for pin in READ_PINS[key] if pin not in cell["pins"]]
        if missing:
            fail(f"{CELLS[key]} ({cell['master']}) has no net on {missing}")
        print(f"bist_spare: {key} is {CELLS[key]} ({cell['master']}) at {cell['at']}", flush=True)

    def pin(key, name):
        return cells[key]["pins"][name]

    # An unused spare has no net on its output; every input of an unused gate is on its group's tie net
    spares = []
    for name in spare_names:
        cell = found["cells"][name]
        if cell["master"] not in KINDS:
            continue
        kind, output = KINDS[cell["master"]]
        if output in cell["pins"]:
            continue
        spares.append({"name": name, "kind": kind, "master": cell["master"], "at": cell["at"],
                       "group": group_of[name], "pins": cell["pins"]})
    counts = {kind: sum(1 for s in spares if s["kind"] == kind) for kind, _ in KINDS.values()}
    print(f"bist_spare: {len(spares)} unused spares: " + ", ".join(f"{k} {n}" for k, n in counts.items()), flush=True)

    # The load term of the copy reads not done_last on one pin of one gate
    last_qn = pin("done_last", "QN")
    nets = query(args, "nets", nets=[last_qn, pin("done", "D")])["nets"]
    readers = nets[last_qn]["loads"]
    if len(readers) != 1:
        fail(f"done_last's output {last_qn} feeds {readers}, not one gate of the load term")
    reader_cell, reader_pin = readers[0].rsplit("/", 1)
    reader = query(args, "reader", cells=[reader_cell])["cells"][reader_cell]
    print(f"bist_spare: not done_last ({last_qn}) feeds {reader_cell}/{reader_pin} ({reader['master']}) at "
          f"{reader['at']}", flush=True)

    # Netlist change, each gate the nearest unused spare of its kind to the frozen cells it joins
    taken = []
    change = []

    def take(kind, at):
        options = [s for s in spares if s["kind"] == kind and s not in taken]
        if not options:
            fail(f"no unused spare {kind}")
        best = min(options, key=lambda s: abs(s["at"][0] - at[0]) + abs(s["at"][1] - at[1]))
        taken.append(best)
        return best

    def mean(*keys):
        points = [cells[key]["at"] if isinstance(key, str) else key for key in keys]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def gate(role, kind, at, **inputs):
        spare = take(kind, at)
        out = f"{PREFIX}_{role}"
        change.append({"role": role, "kind": kind, "spare": spare, "inputs": inputs, "output": out, "target": at,
                       "output_pin": KINDS[spare["master"]][1]})
        return out

    # Done: the frozen next value, held low while a request is taken or a run ends with one pending
    # next = old & not (request_sync & not request_last) & not (update_last & pending)
    # The gates on the frozen D path, which arrives last, take the spares nearest to done first
    core_at = mean("done", "request_sync", "request_last", "update_last", "pending")
    rise_n = f"{PREFIX}_rise_n"
    end_pending = f"{PREFIX}_end_pending"
    hold_n = gate("old_and_no_rise_n", "nand2", mean("done"), A=pin("done", "D"), B=rise_n)
    done_d = gate("done_d", "nor2", mean("done"), A=hold_n, B=end_pending)
    request_sync = gate("request_sync", "inv", mean("request_sync"), A=pin("request_sync", "QN"))
    gate("rise_n", "nand2", core_at, A=request_sync, B=pin("request_last", "QN"))
    gate("end_pending", "nor2", mean("update_last", "pending"), A=pin("update_last", "QN"), B=pin("pending", "QN"))
    reconnect = [(CELLS["done"], "D", done_d)]

    # Copy: two spare flops on done_last's tck leaf hold the request's history, and settled replaces not done_last
    # settled = not (request & not history[0]) & not (history[0] & not history[1])
    tap_at = mean("bist_request", "done_last", reader["at"])
    request = gate("request", "inv", mean("bist_request"), A=pin("bist_request", "QN"))
    flops = [take("flop", tap_at) for _ in range(2)]
    history_qn = [f"{PREFIX}_history_qn{bit}" for bit in range(2)]
    history0 = gate("history0", "inv", flops[0]["at"], A=history_qn[0])
    away = gate("request_not_history0", "nor2", tap_at, A=pin("bist_request", "QN"), B=history0)
    settled = gate("settled", "aoi21", reader["at"], A1=history0, A2=history_qn[1], B=away)
    tck_leaf = pin("done_last", "CLK")
    flop_steps = []
    for bit, (flop, data) in enumerate(zip(flops, (request, history0))):
        flop_steps.append({"role": f"history{bit}_flop", "spare": flop, "inputs": {"D": data, "CLK": tck_leaf},
                           "output": history_qn[bit], "target": tap_at, "output_pin": "QN"})
    reconnect.append((reader_cell, reader_pin, settled))

    # Check the gates against the rules over every value of the frozen nets and flop outputs that they read
    inputs = {pin("request_sync", "QN"), pin("request_last", "QN"), pin("done", "D"), pin("update_last", "QN"),
              pin("pending", "QN"), pin("bist_request", "QN")} | set(history_qn)
    rules = {
        done_d: lambda v: (v[pin("done", "D")] and not (not v[pin("request_sync", "QN")] and v[pin("request_last", "QN")])
                           and not (not v[pin("update_last", "QN")] and not v[pin("pending", "QN")])),
        request: lambda v: not v[pin("bist_request", "QN")],
        history0: lambda v: not v[history_qn[0]],
        settled: lambda v: (not (not v[pin("bist_request", "QN")] and v[history_qn[0]])
                            and not (not v[history_qn[0]] and v[history_qn[1]])),
    }
    points = check_rule(change, inputs, rules)
    print(f"bist_spare: done's next value and settled equal the rules over {points} values of the nets read",
          flush=True)

    # Spares used and their distances, after those of an earlier ECO
    steps = change + flop_steps
    columns = ["role", "instance", "master", "group", "x_um", "y_um", "target_x_um", "target_y_um", "distance_um"]
    earlier = []
    if args.used_before:
        with open(args.used_before) as handle:
            earlier = list(csv.DictReader(line for line in handle if not line.startswith("#")))
        if not earlier or set(columns) - set(earlier[0]):
            fail(f"{args.used_before} has no rows with the columns {columns}")
        clash = {row["instance"] for row in earlier} & {step["spare"]["name"] for step in steps}
        if clash:
            fail(f"spares {sorted(clash)} are used by the earlier ECO too")
    with open(args.used, "w", newline="") as handle:
        handle.write("# Spare cells used by the metal-only ECOs, generated by eco/bist_spare.py\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["eco"] + columns)
        for row in earlier:
            writer.writerow(["ECO 2"] + [row[column] for column in columns])
        for step in steps:
            spare = step["spare"]
            distance = abs(spare["at"][0] - step["target"][0]) + abs(spare["at"][1] - step["target"][1])
            writer.writerow(["BIST result", step["role"], spare["name"], spare["master"], spare["group"],
                             f"{spare['at'][0]:.3f}", f"{spare['at'][1]:.3f}", f"{step['target'][0]:.3f}",
                             f"{step['target'][1]:.3f}", f"{distance:.1f}"])
            print(f"bist_spare: {step['role']}: {spare['name']} ({spare['master']}) at {spare['at'][0]:.1f} "
                  f"{spare['at'][1]:.1f} um, {distance:.1f} um from its target, inputs "
                  + ", ".join(f"{p}={n}" for p, n in step["inputs"].items()), flush=True)

    # Edit script for the router's session: spare pins taken off their tie nets (and, where a layout clocks its
    # spare flops, off the clock) and rewired, then the frozen pins moved
    edit = args.out / "bist_spare" / "edit.tcl"
    lines = ["# Generated by eco/bist_spare.py: spare pins rewired, then pins of frozen cells moved"]
    for step in steps:
        name = step["spare"]["name"]
        for pin_name, net in step["inputs"].items():
            lines.append(f"eco_connect {{{name}}} {pin_name} {{{net}}}")
        lines.append(f"eco_connect {{{name}}} {step['output_pin']} {{{step['output']}}}")
    for inst, pin_name, net in reconnect:
        lines.append(f"eco_connect {{{inst}}} {pin_name} {{{net}}}")
    edit.write_text("\n".join(lines) + "\n")
    for inst, pin_name, net in reconnect:
        print(f"bist_spare: {inst}/{pin_name} now on {net}", flush=True)
    print(f"bist_spare: {len(steps)} spares used ({len(flop_steps)} flops on the tck leaf {tck_leaf}), "
          f"{len(reconnect)} pins of frozen cells moved; done_last stays in place, its output unread", flush=True)
    run_pnr(args, "eco/bist_spare_apply.tcl", args.out / f"{args.to}.log",
            {"ECO_DB": str(args.start), "ECO_EDIT": str(edit), "ECO_TO": args.to})
    print(f"bist_spare: {args.out}/{args.to}.odb written", flush=True)


if __name__ == "__main__":
    main()
