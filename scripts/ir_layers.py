#!/usr/bin/env python3
"""Static drop of a sign-off run split by layer, and the straps and via stacks that feed its worst nodes

Diagnosis only: sign-off's ir check gives the figures that count. This script solves the same layout again with
the place-and-route tool's grid analysis, with the instance powers of a sign-off run, the feed points of the
sign-off configuration and the platform's layer resistances, first as it is, then with the layers taken as ideal
conductors one more at a time from M9 down (17 solves a rail). The drop that a layer makes at a node is the fall
of that node's drop when the layer becomes ideal; the parts add up to the node's whole drop. It reports them for
the worst nodes of each rail and for the median node, and lists the wire pieces with the most current near each
worst node, by layer.
"""

import argparse
import concurrent.futures
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

import numpy as np

NETS = ("VDD", "VSS")
# Top down: each solve takes one more of these as ideal
ORDER = ["M9", "V8", "M8", "V7", "M7", "V6", "M6", "V5", "M5", "V4", "M4", "V3", "M3", "V2", "M2", "V1", "M1"]
GROUPS = [
    ("M8 and M9 mesh", ["M9", "V8", "M8"]),
    ("M7 and its vias", ["V7", "M7", "V6"]),
    ("M6", ["M6", "V5"]),
    ("M5", ["M5"]),
    ("via stacks M2 to M5", ["V4", "M4", "V3", "M3", "V2"]),
    ("M1 and M2 rails", ["M2", "V1", "M1"]),
]
PHYSICAL = ("FILLER", "TAP", "DECAP", "PHY_")
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                   "Node1 Y location", "Current"]


class LayerError(Exception):
    pass


def sheet_resistances(setrc, lef):
    """Ohms a square of each metal and ohms a cut of each via, from the platform's wire values and minimum widths"""
    text = setrc.read_text()
    metals = {m.group(1): float(m.group(2)) for m in
              re.finditer(r"^set_layer_rc -layer (M\d) -resistance (\S+)", text, re.M)}
    vias = {m.group(1): float(m.group(2)) for m in
            re.finditer(r"^set_layer_rc -via (V\d) -resistance (\S+)", text, re.M)}
    widths = {m.group(1): float(m.group(2)) for m in
              re.finditer(r"^LAYER (M\d)\s*\n(?:(?!END).*\n)*?\s*WIDTH (\S+)\s*;", lef.read_text(), re.M)}
    ohms = {}
    for layer in ORDER:
        if layer.startswith("M"):
            if layer in metals:
                # kilo-ohms a micron of a minimum-width wire
                ohms[layer] = metals[layer] * 1000 * widths[layer]
            elif layer in ("M8", "M9") and "M7" in metals:
                # The platform gives M8 and M9 no value: M7's sheet resistance stands in
                ohms[layer] = metals["M7"] * 1000 * widths["M7"]
            else:
                raise LayerError(f"{setrc}: no resistance for {layer}")
        else:
            if layer not in vias:
                raise LayerError(f"{setrc}: no resistance for {layer}")
            ohms[layer] = vias[layer] * 1000
    return ohms


def read_voltages(path, net):
    if not path.is_file():
        raise LayerError(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != VOLTAGE_COLUMNS:
            raise LayerError(f"{path}: unexpected columns")
        names, values = [], []
        for number, row in enumerate(reader, start=2):
            if len(row) != 6 or row[1] != net:
                raise LayerError(f"{path}:{number}: unreadable row {row}")
            names.append(row[0])
            values.append((float(row[3]), float(row[4]), float(row[5])))
    if not values:
        raise LayerError(f"{path}: no nodes")
    return names, np.array(values)


def read_currents(path):
    if not path.is_file():
        raise LayerError(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != CURRENT_COLUMNS:
            raise LayerError(f"{path}: unexpected columns")
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                raise LayerError(f"{path}:{number}: unreadable row {row}")
            rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                         float(row[6])))
    if not rows:
        raise LayerError(f"{path}: no wire pieces")
    return rows


def write_inputs(folder, args, config):
    """Instance powers, feed points and supply of the run"""
    limits_path = Path(config.get("include", ""))
    macro_mw = {}
    if limits_path.is_file():
        macro_mw = tomllib.loads(limits_path.read_text()).get("power", {}).get("macro_mw", {})
    macro_mw.update(config.get("power", {}).get("macro_mw", {}))
    if not macro_mw:
        raise LayerError("no macro_mw in the configuration or its limits")

    table = Path(args.run) / "power" / "instances.tsv"
    if not table.is_file():
        raise LayerError(f"{table} is missing")
    total = 0.0
    count = 0
    with open(table, newline="") as handle, open(folder / "power.tcl", "w") as out:
        reader = csv.DictReader(handle, delimiter="\t")
        if not {"instance", "cell", "total_w"} <= set(reader.fieldnames or []):
            raise LayerError(f"{table}: no instance, cell and total_w columns")
        for row in reader:
            # A macro counts at its specified power, with the switching of its pins
            watts = float(row["total_w"]) + macro_mw.get(row["cell"], 0.0) / 1000
            if watts > 0:
                name = row["instance"].replace("\\", "")
                out.write(f"set_pdnsim_inst_power -inst {{{name}}} -power {watts:.6e}\n")
                total += watts
                count += 1

    log = Path(args.run) / "ir" / "VDD.log"
    match = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", log.read_text() if log.is_file() else "", re.M)
    if not match:
        raise LayerError(f"{log}: no supply voltage")
    supply = float(match.group(1))

    size_match = re.search(r"^set top_strap_width\s+(\S+)", Path(args.bumps).read_text(), re.M)
    if not size_match:
        raise LayerError(f"{args.bumps}: no top_strap_width")
    size = float(size_match.group(1))
    sources = config.get("power", {}).get("sources", {})
    for net in NETS:
        if not sources.get(net):
            raise LayerError(f"{args.config}: no sources for {net}")
        volts = supply if net == "VDD" else 0.0
        with open(folder / f"{net}.vsrc", "w") as out:
            for layer, x, y in sources[net]:
                out.write(f"{x}, {y}, {size}, {volts}\n")
    return supply, total, count


def solve(job):
    """One solve in a tool session of its own"""
    env = dict(os.environ, **job["env"])
    result = subprocess.run(job["command"] + [job["script"]], env=env, capture_output=True, text=True,
                            timeout=job["timeout"])
    Path(job["log"]).write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "ir_layers: solved" not in result.stdout:
        raise LayerError(f"solve {job['name']} failed (exit {result.returncode}), see {job['log']}")
    return job["name"]


def worst_nodes(names, drop, x, y, count, apart):
    """The worst logic nodes (a fill cell where none is as bad), each at least 'apart' um from those before"""
    chosen = []
    for index in np.argsort(-drop):
        if any(abs(x[index] - x[other]) < apart and abs(y[index] - y[other]) < apart for other in chosen):
            continue
        tied = np.flatnonzero((np.abs(x - x[index]) < 0.5) & (np.abs(y - y[index]) < 0.01) &
                              (drop >= drop[index] - 1e-6))
        logic = [i for i in tied if not names[i].startswith(PHYSICAL)]
        chosen.append(int(logic[0]) if logic else int(index))
        if len(chosen) == count:
            break
    return chosen


def feeders(currents, node, net):
    """Per layer, the wire pieces with the most current near a node"""
    x0, y0 = node
    lines = []
    spans = {"V2": 2.0, "V3": 2.0, "V4": 2.0, "M2": 2.0, "M1": 2.0, "M5": 3.0, "V5": 6.0, "M6": 6.0,
             "V6": 8.0, "M7": 8.0, "V7": 10.0, "M8": 12.0, "V8": 12.0, "M9": 12.0}
    for layer, reach in spans.items():
        best = {}
        for l0, xa, ya, l1, xb, yb, amps in currents:
            if layer.startswith("V"):
                lower = f"M{int(layer[1:])}"
                upper = f"M{int(layer[1:]) + 1}"
                if {l0, l1} != {lower, upper}:
                    continue
            elif not (l0 == layer and l1 == layer):
                continue
            if abs(xa - x0) > reach or abs(ya - y0) > reach:
                continue
            # Group by strap: x for vertical layers, y for horizontal ones, the place for vias
            if layer.startswith("V"):
                key = (round(xa, 2), round(ya, 2))
            elif layer in ("M5", "M7", "M9"):
                key = round(xa, 2)
            else:
                key = round(ya, 2)
            best[key] = max(best.get(key, 0.0), amps)
        top = sorted(best.items(), key=lambda item: -item[1])[:3]
        if not top:
            continue
        where = []
        for key, amps in top:
            if isinstance(key, tuple):
                where.append(f"({key[0]:.2f}, {key[1]:.2f}) {amps * 1e6:.0f} uA")
            elif layer in ("M5", "M7", "M9"):
                where.append(f"x {key:.2f} {amps * 1e6:.0f} uA")
            else:
                where.append(f"y {key:.2f} {amps * 1e6:.0f} uA")
        lines.append(f"{layer}: " + "; ".join(where))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="folder of a sign-off run with power and ir")
    parser.add_argument("--name", required=True, help="name of the run, written into the tables")
    parser.add_argument("--config", default="signoff/ebe.toml")
    parser.add_argument("--odb", default="build/flow/13_final.odb", help="layout database of the run")
    parser.add_argument("--def", dest="def_path", default="build/flow/13_final.def", help="its DEF")
    parser.add_argument("--bumps", default="build/flow/bumps.tcl")
    parser.add_argument("--setrc", required=True, help="the platform's wire values")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--pnr", required=True, help="command that runs a place-and-route Tcl script")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a solve may take")
    parser.add_argument("--out", default="build/ir_layers")
    parser.add_argument("--nodes", type=int, default=3, help="worst nodes a rail, 5 um apart")
    parser.add_argument("--json", help="figures as JSON")
    parser.add_argument("--rst", help="tables as reStructuredText")
    args = parser.parse_args()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    try:
        config_path = Path(args.config)
        config = tomllib.loads(config_path.read_text())
        # The run must be of this layout
        report_path = Path(args.run) / "report.json"
        if not report_path.is_file():
            raise LayerError(f"{report_path} is missing")
        inputs = json.loads(report_path.read_text()).get("inputs", {})
        def_sha = inputs.get(config.get("files", {}).get("def", ""))
        import hashlib
        local_sha = hashlib.sha256(Path(args.def_path).read_bytes()).hexdigest()
        if def_sha != local_sha:
            raise LayerError(f"run {args.run} read a DEF of sha256 {def_sha}, {args.def_path} has {local_sha}")

        ohms = sheet_resistances(Path(args.setrc), Path(args.tech_lef))
        supply, total, count = write_inputs(folder, args, config)
        print(f"ir_layers: run {args.name}: {count} instances, {total * 1000:.1f} mW, supply {supply:.3f} V")
        print("ir_layers: ohms " + ", ".join(f"{layer} {value:.3g}" for layer, value in ohms.items()))

        command = shlex.split(args.pnr)
        script = str(Path(__file__).with_suffix(".tcl").resolve())
        jobs = []
        for net in NETS:
            for level in range(len(ORDER) + 1):
                name = f"{net}_{level:02d}"
                jobs.append({
                    "name": name, "command": command, "script": script, "timeout": args.timeout,
                    "log": str(folder / f"{name}.log"),
                    "env": {"IR_ODB": str(Path(args.odb).resolve()), "IR_NET": net, "IR_SUPPLY": str(supply),
                            "IR_OHMS": " ".join(f"{layer} {value}" for layer, value in ohms.items()),
                            "IR_IDEAL": " ".join(ORDER[:level]), "IR_POWER": str((folder / "power.tcl").resolve()),
                            "IR_VSRC": str((folder / f"{net}.vsrc").resolve()),
                            "IR_VOLTAGE": str((folder / f"{name}.voltage.csv").resolve()),
                            "IR_CURRENT": str((folder / f"{net}.current.csv").resolve()) if level == 0 else ""},
                })
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for future in concurrent.futures.as_completed([pool.submit(solve, job) for job in jobs]):
                future.result()

        figures = {"run": args.name, "def_sha256": local_sha, "supply_v": supply, "power_mw": total * 1000,
                   "rails": {}}
        lines = []
        for net in NETS:
            drops = []
            for level in range(len(ORDER) + 1):
                names, table = read_voltages(folder / f"{net}_{level:02d}.voltage.csv", net)
                drops.append((supply - table[:, 2]) if net == "VDD" else table[:, 2])
                if level == 0:
                    base_names, x, y = names, table[:, 0], table[:, 1]
                elif names != base_names:
                    raise LayerError(f"{net}: solve {level} lists other nodes")
            drops = np.array(drops) * 1000
            # Sign-off's own figure at the same nodes
            signoff_names, signoff_table = read_voltages(Path(args.run) / "ir" / f"{net}.voltage.csv", net)
            signoff_mv = ((supply - signoff_table[:, 2]) if net == "VDD" else signoff_table[:, 2]) * 1000
            # The two list the nodes in other orders, with names escaped differently
            by_name = {}
            for name, value in zip(signoff_names, signoff_mv):
                by_name[name.replace("\\", "")] = max(value, by_name.get(name.replace("\\", ""), 0.0))
            missing = [name for name in base_names if name.replace("\\", "") not in by_name]
            if missing or len(by_name) != len(set(name.replace("\\", "") for name in base_names)):
                raise LayerError(f"{net}: sign-off's nodes and this solve's differ ({len(missing)} missing, "
                                 f"such as {missing[:2]})")
            signoff_drop = np.array([by_name[name.replace("\\", "")] for name in base_names])
            chosen = worst_nodes(base_names, drops[0], x, y, args.nodes, 5.0)
            currents = read_currents(folder / f"{net}.current.csv")
            rail = {"signoff_worst_mv": float(signoff_drop.max()), "solve_worst_mv": float(drops[0].max()),
                    "nodes": []}
            median_index = None
            rows = []
            for index in chosen + ["median"]:
                if index == "median":
                    series = np.median(drops, axis=1)
                    label, where, signoff_mv = "median node", "", float(np.median(signoff_drop))
                else:
                    series = drops[:, index]
                    label = base_names[index]
                    where = f"({x[index]:.1f}, {y[index]:.1f})"
                    signoff_mv = float(signoff_drop[index])
                parts = {layer: float(series[k] - series[k + 1]) for k, layer in enumerate(ORDER)}
                groups = {title: sum(parts[layer] for layer in layers) for title, layers in GROUPS}
                node = {"name": label, "where": where, "drop_mv": float(series[0]), "signoff_mv": signoff_mv,
                        "left_mv": float(series[-1]), "layers": parts, "groups": groups}
                if index != "median":
                    node["feeders"] = feeders(currents, (x[index], y[index]), net)
                rail["nodes"].append(node)
            figures["rails"][net] = rail
            print(f"ir_layers: {net}: worst {rail['solve_worst_mv']:.2f} mV in this solve, "
                  f"{rail['signoff_worst_mv']:.2f} mV in sign-off's")
            for node in rail["nodes"]:
                print(f"ir_layers: {net} {node['name']} {node['where']}: {node['drop_mv']:.2f} mV "
                      f"(sign-off {node['signoff_mv']:.2f}); " +
                      ", ".join(f"{title} {value:.2f}" for title, value in node["groups"].items()))
                for line in node.get("feeders", []):
                    print(f"ir_layers:     {line}")
        if args.json:
            Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")
        if args.rst:
            write_rst(Path(args.rst), figures, args)
    except (LayerError, OSError, ValueError, KeyError, subprocess.TimeoutExpired, tomllib.TOMLDecodeError) as error:
        print(f"ir_layers: FAIL {error}")
        return 1
    return 0


def write_rst(path, figures, args):
    title_row = ["node", "drop", "sign-off"] + [title for title, _ in GROUPS]
    out = [f".. Generated by 'python3 scripts/ir_layers.py' (make ir-layers) from sign-off run {figures['run']} of the",
           f"   layout whose DEF has sha256 {figures['def_sha256'][:16]}. Do not edit: run the command again.", ""]
    for net, rail in figures["rails"].items():
        out += [f".. list-table:: {net}: drop in mV by layer at the peak workload, run ``{figures['run']}``",
                "   :header-rows: 1", ""]
        out.append("   * - " + "\n     - ".join(title_row))
        for node in rail["nodes"]:
            name = node["name"] if node["name"] == "median node" else f"``{node['name']}`` {node['where']}"
            cells = [name, f"{node['drop_mv']:.2f}", f"{node['signoff_mv']:.2f}"] + \
                    [f"{value:.2f}" for value in node["groups"].values()]
            out.append("   * - " + "\n     - ".join(cells))
        out.append("")
    path.write_text("\n".join(out))


if __name__ == "__main__":
    sys.exit(main())
