"""ECO 1: held output cycles in status beats"""

import argparse
import json
import math
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

COUNT_BITS = 8
FIELD_LSB = 64
GATE_VT = "L"
FLOP_MASTER = "SDFHx1_ASAP7_75t_R"
PREFIX = "eco1"

# Flops of the frozen design that the change reads, by the start of their names
SOURCES = {
    "out_valid": "u_framer.out_valid$",
    "data_valid": "u_framer.data_valid$",
    "stall": "u_framer.stall$",
    "skid_count0": r"u_framer.skid_count\[0\]$",
    "skid_count1": r"u_framer.skid_count\[1\]$",
    "slot_valid": r"delay_valid\[3\]$",
    "rst": "rst$",
}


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
        sys.exit(f"eco1: FAIL {script} stopped with exit {result.returncode}, log in {log}")


def query(args, name, cells=(), nets=(), trees=()):
    work = args.out / "eco"
    out = work / f"{name}.json"
    run_pnr(args, "eco/query.tcl", work / f"{name}.log",
            {"ECO_DB": str(args.start), "ECO_QUERY_OUT": str(out), "ECO_CELLS": " ".join(cells),
             "ECO_NETS": " ".join(nets), "ECO_TREES": " ".join(trees)})
    return json.loads(out.read_text())


def find_flop(flops, start):
    names = [name for name in flops if name.startswith(start)]
    if len(names) != 1:
        sys.exit(f"eco1: FAIL {len(names)} flops named {start}*: {names[:4]}")
    return names[0]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        chain, position, name = line.split()
        chains.setdefault(int(chain), []).append((int(position), name))
    return {chain: [name for _, name in sorted(entries)] for chain, entries in chains.items()}


class Change:
    """New cells, each with its master and its pins' nets"""

    def __init__(self):
        self.cells = {}
        self.reconnect = []

    def gate(self, name, kind, **pins):
        self.cells[f"{PREFIX}_{name}"] = {"master": f"{kind}_ASAP7_75t_{GATE_VT}", "pins": pins}
        return pins["Y"]

    def flop(self, name, pins):
        self.cells[name] = {"master": FLOP_MASTER, "pins": pins}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="command that runs a script of the router's Tcl")
    parser.add_argument("--start", type=Path, required=True, help="routed database after the post-route ECO stage")
    parser.add_argument("--chains", type=Path, required=True, help="scan chain order of the start database")
    parser.add_argument("--out", type=Path, required=True, help="build folder of the ECO")
    parser.add_argument("--to", default="12_eco1_edit", help="stage name of the changed database")
    args = parser.parse_args()
    (args.out / "eco").mkdir(parents=True, exist_ok=True)

    # Query the start database
    print(f"eco1: querying {args.start}", flush=True)
    found = query(args, "flops")
    flops = found["flops"]
    source = {key: find_flop(flops, start) for key, start in SOURCES.items()}
    fields = [find_flop(flops, rf"u_framer.out_data\[{FIELD_LSB + bit}\]$") for bit in range(COUNT_BITS)]
    for key, name in source.items():
        print(f"eco1: {key} is flop {name} at {flops[name]['at']}, QN net {flops[name]['pins']['QN']}")
    found = query(args, "trees", trees=[f"{source['rst']}/QN", "out_ready"])
    trees = found["trees"]
    leaves = found["leaves"]

    def qn(key):
        return flops[source[key]]["pins"]["QN"]

    # out_ready behind its input buffer
    ready_nets = [entry for entry in trees["out_ready"] if not entry["summary"]["driver"] == "out_ready"]
    if len(ready_nets) != 1 or ready_nets[0]["inverted"]:
        sys.exit(f"eco1: FAIL expected one buffered out_ready net, found {ready_nets}")
    ready = ready_nets[0]["net"]
    print(f"eco1: out_ready reaches the core as net {ready}, driven by {ready_nets[0]['summary']['driver']}")

    # Places of the frozen cells that the new ones connect to, by net
    fixed = {}
    for name, flop in flops.items():
        for pin, net in flop["pins"].items():
            if pin in ("QN", "D"):
                fixed.setdefault(net, []).append(flop["at"])

    # Netlist change: an 8-bit saturating count of held cycles and its field in the status beat
    change = Change()
    count_qn = [f"{PREFIX}_net_held_qn{bit}" for bit in range(COUNT_BITS)]
    count = [change.gate(f"held_{bit}", "INVx1", A=count_qn[bit], Y=f"{PREFIX}_net_held{bit}") for bit in range(COUNT_BITS)]
    pair = [change.gate(f"pair_{bit}", "NOR2x1", A=count_qn[bit], B=count_qn[bit + 1], Y=f"{PREFIX}_net_pair{bit}")
            for bit in range(0, COUNT_BITS, 2)]
    prefix = [None, count[0], pair[0],
              change.gate("prefix_3", "AND2x2", A=pair[0], B=count[2], Y=f"{PREFIX}_net_prefix3"),
              change.gate("prefix_4", "AND2x2", A=pair[0], B=pair[1], Y=f"{PREFIX}_net_prefix4"),
              change.gate("prefix_5", "AND3x1", A=pair[0], B=pair[1], C=count[4], Y=f"{PREFIX}_net_prefix5"),
              change.gate("prefix_6", "AND3x1", A=pair[0], B=pair[1], C=pair[2], Y=f"{PREFIX}_net_prefix6"),
              change.gate("prefix_7", "AND4x1", A=pair[0], B=pair[1], C=pair[2], D=count[6], Y=f"{PREFIX}_net_prefix7")]
    full = change.gate("full", "AND4x1", A=pair[0], B=pair[1], C=pair[2], D=pair[3], Y=f"{PREFIX}_net_full")
    step = change.gate("step", "NOR3x1", A=qn("out_valid"), B=ready, C=full, Y=f"{PREFIX}_net_step")
    toggle = [step] + [change.gate(f"toggle_{bit}", "AND2x2", A=step, B=prefix[bit], Y=f"{PREFIX}_net_toggle{bit}")
                       for bit in range(1, COUNT_BITS)]

    # Core reset: the nearest net of the reset tree in either polarity
    framer_at = flops[fields[0]]["at"]
    candidates = sorted(trees[f"{source['rst']}/QN"], key=lambda entry: distance(entry["summary"]["at"], framer_at))
    reset = candidates[0]
    high = bool(reset["inverted"])
    print(f"eco1: core reset taken from net {reset['net']} (driver {reset['summary']['driver']}, "
          f"{len(reset['summary']['loads'])} loads, {'rst' if high else 'rst inverted'}), "
          f"{distance(reset['summary']['at'], framer_at):.1f} um from the framer's field flops")
    next_state = []
    for bit in range(COUNT_BITS):
        if high:
            flip = change.gate(f"flip_{bit}", "XOR2x2", A=count_qn[bit], B=toggle[bit], Y=f"{PREFIX}_net_flip{bit}")
            next_state.append(change.gate(f"next_{bit}", "NOR2x1", A=reset["net"], B=flip, Y=f"{PREFIX}_net_next{bit}"))
        else:
            flip = change.gate(f"flip_{bit}", "XNOR2x1", A=count_qn[bit], B=toggle[bit], Y=f"{PREFIX}_net_flip{bit}")
            next_state.append(change.gate(f"next_{bit}", "AND2x2", A=reset["net"], B=flip, Y=f"{PREFIX}_net_next{bit}"))

    # Status select: no skid entry and no beat ready, from the registers alone
    slot_valid = change.gate("slot_valid", "INVx1", A=qn("slot_valid"), Y=f"{PREFIX}_net_slot_valid")
    beat_idle = change.gate("beat_idle", "NAND2x1", A=slot_valid, B=qn("stall"), Y=f"{PREFIX}_net_beat_idle")
    status_select = change.gate("status_select", "AND3x1", A=qn("skid_count0"), B=qn("skid_count1"), C=beat_idle,
                                Y=f"{PREFIX}_net_status_select")

    # Field bits: the value that the output register loads, which the frozen design sets to 0 in a status beat
    # Each field flop's D comes from an AO32 that holds the register while out_ready is low and loads the
    # value on A2 and A3 otherwise. The count is ORed into that value, so that out_ready reaches the field
    # through the frozen cells alone and no faster path from it to the flops appears.
    d_nets = [flops[flop]["pins"]["D"] for flop in fields]
    found = query(args, "drivers", nets=d_nets)
    drivers = [found["nets"][net]["driver"].rsplit("/", 1)[0] for net in d_nets]
    found = query(args, "loads", cells=drivers)
    for bit, (flop, driver) in enumerate(zip(fields, drivers)):
        cell = found["cells"][driver]
        pins = cell["pins"]
        if not cell["master"].startswith("AO32") or pins.get("A2") != pins.get("A3") \
                or pins.get("B1") is None or pins.get("Y") != d_nets[bit]:
            sys.exit(f"eco1: FAIL {flop} D is driven by {driver} ({cell['master']}, pins {pins}), "
                     "not the AO32 load-or-hold select that the change expects")
        value = pins["A2"]
        new = change.gate(f"field_{bit}", "AO21x1", A1=status_select, A2=count[bit], B=value,
                          Y=f"{PREFIX}_net_field{bit}")
        change.reconnect.append((driver, "A2", new))
        change.reconnect.append((driver, "A3", new))
        fixed.setdefault(new, []).append(cell["at"])
        fixed.setdefault(value, []).append(cell["at"])
        print(f"eco1: {flop} loads {value} through {driver} ({cell['master']}); "
              f"now the AO21 of status select, count bit {bit} and {value}")

    # Places: each new cell at the mean place of what it drives and is driven by
    fixed[ready] = [ready_nets[0]["summary"]["at"]]
    fixed[reset["net"]] = [reset["summary"]["at"]]

    # A new cell that loads a frozen flop's output or out_ready sits at its driver, so that the frozen net gains
    # a pin and no wire: the stall flop's net, for one, feeds the pipeline's enable tree, the design's worst path.
    tapped = {flops[source[key]]["pins"]["QN"] for key in SOURCES if key != "rst"} | {ready}
    flop_names = [rf"u_framer.held_count\[{bit}\]$_DFFE_PP_" for bit in range(COUNT_BITS)]
    for bit, name in enumerate(flop_names):
        change.flop(name, {"D": next_state[bit], "QN": count_qn[bit]})
    place = {name: framer_at for name in change.cells}
    for _ in range(50):
        for name, cell in change.cells.items():
            points = [point for net in cell["pins"].values() if net in tapped for point in fixed[net]]
            if points:
                place[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                continue
            for net in cell["pins"].values():
                points += fixed.get(net, [])
                points += [place[other] for other, entry in change.cells.items()
                           if other != name and net in entry["pins"].values()]
            if points:
                place[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Clock: the nearest leaf of the tree that clocks the field flops
    field_leaf = flops[fields[0]]["pins"]["CLK"]
    root = re.sub(r"^clknet_leaf_\d+_", "", field_leaf)
    same_tree = {net: leaf for net, leaf in leaves.items() if net.endswith(f"_{root}")}
    for name in flop_names:
        leaf = min(same_tree, key=lambda net: distance(same_tree[net]["at"], place[name]))
        change.cells[name]["pins"]["CLK"] = leaf
        print(f"eco1: {name} target {place[name][0]:.2f} {place[name][1]:.2f} um on clock leaf {leaf} "
              f"({same_tree[leaf]['sinks']} sinks, driver {distance(same_tree[leaf]['at'], place[name]):.1f} um away)")

    # Scan: one new flop into each of the shortest chains, where it adds the least wire
    # Every chain has 433 or 434 flops, so only the shortest ones can take a flop with the lengths kept within one.
    # A flop goes between two neighbours, and the cost is the detour of the chain's wire through it, with a
    # penalty where neither neighbour shares its clock leaf.
    chains = read_chains(args.chains)
    lengths = {chain: len(names) for chain, names in chains.items()}
    least = min(lengths.values())
    free = sorted(chain for chain, length in lengths.items() if length == least)
    print(f"eco1: chain lengths {least} to {max(lengths.values())} flops before the change; "
          f"chains {', '.join(map(str, free))} have {least}")
    if len(free) < COUNT_BITS:
        sys.exit(f"eco1: FAIL only {len(free)} chains have the least length")
    options = []
    for name in flop_names:
        leaf = change.cells[name]["pins"]["CLK"]
        for chain in free:
            names = chains[chain]
            for position, ahead in enumerate(names):
                behind = names[position - 1] if position > 0 else None
                here = place[name]
                near = flops[ahead]["at"]
                if behind is None:
                    detour = 2 * distance(here, near)
                else:
                    far = flops[behind]["at"]
                    detour = distance(far, here) + distance(here, near) - distance(far, near)
                shared = leaf in (flops[ahead]["pins"]["CLK"], flops[behind]["pins"]["CLK"] if behind else "")
                options.append((detour + (0.0 if shared else 20.0), detour, name, chain, ahead))
    options.sort()
    placed = set()
    for cost, detour, name, chain, ahead in options:
        if name in placed or chain not in free:
            continue
        position = chains[chain].index(ahead)
        scan_net = flops[ahead]["pins"]["SI"]
        change.cells[name]["pins"]["SI"] = scan_net
        nearest = min((other for other in flops if other not in change.cells),
                      key=lambda other: distance(flops[other]["at"], place[name]))
        change.cells[name]["pins"]["SE"] = flops[nearest]["pins"]["SE"]
        change.reconnect.append((ahead, "SI", change.cells[name]["pins"]["QN"]))
        chains[chain].insert(position, name)
        lengths[chain] += 1
        free.remove(chain)
        placed.add(name)
        print(f"eco1: {name} into chain {chain} at position {position}, ahead of {ahead}, "
              f"{detour:.1f} um of detour{'' if cost == detour else ', on another clock leaf than its neighbours'}; "
              f"SI from {scan_net}, SE from {change.cells[name]['pins']['SE']} as {nearest}")
    spread = max(lengths.values()) - min(lengths.values())
    print(f"eco1: chain lengths {min(lengths.values())} to {max(lengths.values())} flops after the change")
    if spread > 1:
        sys.exit("eco1: FAIL the chains differ by more than one flop")
    with open(args.out / "scan_chains.txt", "w") as handle:
        for chain in sorted(chains):
            for position, name in enumerate(chains[chain]):
                handle.write(f"{chain} {position} {name}\n")

    # Edit script for the router's session
    edit = args.out / "eco" / "edit.tcl"
    lines = ["# Generated by eco/eco1.py: new cells, then changed pins of frozen cells"]
    for name, cell in change.cells.items():
        x, y = place[name]
        lines.append(f"eco_cell {{{name}}} {cell['master']} {x:.3f} {y:.3f}")
        for pin, net in cell["pins"].items():
            lines.append(f"eco_connect {{{name}}} {pin} {{{net}}}")
    for inst, pin, net in change.reconnect:
        lines.append(f"eco_connect {{{inst}}} {pin} {{{net}}}")
    edit.write_text("\n".join(lines) + "\n")
    kinds = {}
    for cell in change.cells.values():
        kinds[cell["master"]] = kinds.get(cell["master"], 0) + 1
    print(f"eco1: {len(change.cells)} new cells ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
          f"{len(change.reconnect)} pins of frozen cells reconnected")

    # Place, route and save
    run_pnr(args, "eco/apply.tcl", args.out / f"{args.to}.log",
            {"ECO_DB": str(args.start), "ECO_EDIT": str(edit), "ECO_TO": args.to})
    print(f"eco1: {args.out}/{args.to}.odb written")


if __name__ == "__main__":
    main()
