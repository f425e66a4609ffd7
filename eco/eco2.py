"""ECO 2: end of frame on a discarded word counted as a marker error, from spare cells"""

import argparse
import csv
import gzip
import itertools
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare import GROUP  # noqa: E402
from unit_picture import Library  # noqa: E402

PREFIX = "eco2"
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC|DHL|DLL|ICG)")

# Registers of the front end that the new term reads, by the start of their instance names
REGISTERS = {
    "read": r"u_front\.skid_read\$",
    "valid0": r"u_front\.skid_valid\[0\]\$",
    "valid1": r"u_front\.skid_valid\[1\]\$",
    "cfg0": r"u_front\.skid_cfg\[0\]\$",
    "cfg1": r"u_front\.skid_cfg\[1\]\$",
    "sof0": r"u_front\.skid_sof\[0\]\$",
    "sof1": r"u_front\.skid_sof\[1\]\$",
    "eof0": r"u_front\.skid_eof\[0\]\$",
    "eof1": r"u_front\.skid_eof\[1\]\$",
    "open": r"u_front\.packet_open\$",
    "state0": r"u_front\.state\[0\]\$",
    "state1": r"u_front\.state\[1\]\$",
    "state2": r"u_front\.state\[2\]\$",
    "rst": r"rst\$",
}
COUNT = r"u_front\.marker_count\[{bit}\]\$"
COUNT_BITS = 8
ENABLE_DEPTH = 5
KINDS = {master: kind for kind, master, _, _ in GROUP}


def run_pnr(args, script, log, env):
    """Run one session of the router's Tcl and stop on failure"""
    command = shlex.split(args.pnr) + ["-log", str(log), script]
    full_env = dict(os.environ, FLOW_BUILD=str(args.out), **env)
    result = subprocess.run(command, env=full_env, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    text = Path(log).read_text() if Path(log).exists() else ""
    for line in text.splitlines():
        if line.startswith(("eco2:", "query:", "stage ")):
            print(line, flush=True)
    if result.returncode != 0:
        print("\n".join(text.splitlines()[-25:]))
        sys.exit(f"eco2: FAIL {script} stopped with exit {result.returncode}, log in {log}")


def fail(message):
    sys.exit(f"eco2: FAIL {message}")


def read_functions(paths):
    """Output functions of every combinational cell, as Python expressions over its input pins"""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell \(", text)[1:]:
            cell = block.split(")", 1)[0].strip()
            if SEQUENTIAL.match(cell):
                continue
            outputs = {}
            for segment in re.split(r"\n\s*pin \(", block)[1:]:
                pin = segment.split(")", 1)[0].strip()
                direction = re.search(r"direction : (\w+)", segment)
                found = re.search(r'\bfunction : "([^"]*)"', segment)
                if found and direction and direction.group(1) == "output":
                    outputs[pin] = found.group(1).replace("!", " ~").replace("*", " & ").replace("+", " | ")
            if outputs:
                functions[cell] = outputs
    return functions


class Netlist:
    """Cells, pins and nets of a flat gate netlist"""

    def __init__(self, path):
        text = Path(path).read_text()
        body = text[text.index(");", text.index("module ")) + 2:]
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\);", body, re.S | re.M):
            if master in ("input", "output", "wire", "inout", "assign"):
                continue
            name = name.lstrip("\\")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
                connections[pin] = net.strip().lstrip("\\")
            self.cells[name] = (master, connections)


def find_register(netlist, start):
    names = [name for name, (master, _) in netlist.cells.items()
             if SEQUENTIAL.match(master) and re.match(start, name)]
    if len(names) != 1:
        fail(f"{len(names)} registers match {start}: {names[:4]}")
    return names[0]


class Evaluator:
    """Values of nets over every assignment of a set of registers and free nets"""

    def __init__(self, netlist, functions, outputs):
        self.netlist = netlist
        self.functions = functions
        self.outputs = outputs

    def run(self, given):
        """given: net name to a boolean vector; returns every net that follows from them"""
        values = dict(given)
        pending = True
        cells = [(name, master, pins) for name, (master, pins) in self.netlist.cells.items()
                 if master in self.functions]
        while pending:
            pending = False
            for name, master, pins in cells:
                for pin, expression in self.functions[master].items():
                    out = pins.get(pin)
                    if out is None or out in values:
                        continue
                    inputs = {p: n for p, n in pins.items() if p not in self.functions[master]}
                    if not all(net in values for net in inputs.values()):
                        continue
                    scope = {p: values[n] for p, n in inputs.items()}
                    values[out] = np.asarray(eval(expression, {"__builtins__": {}}, scope), dtype=bool)
                    pending = True
        return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="command that runs a script of the router's Tcl")
    parser.add_argument("--start", type=Path, required=True, help="routed database of the spared layout")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="DEF of the same database")
    parser.add_argument("--netlist", type=Path, required=True, help="netlist of the same database")
    parser.add_argument("--spef", type=Path, required=True, help="parasitics of the same database")
    parser.add_argument("--lib", type=Path, action="append", required=True, help="Liberty of the slow corner")
    parser.add_argument("--lef", type=Path, action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--spares", type=Path, required=True, help="list of the spares")
    parser.add_argument("--out", type=Path, required=True, help="build folder of the ECO")
    parser.add_argument("--to", default="12_eco", help="stage name of the changed database")
    parser.add_argument("--used", type=Path, required=True, help="list of the spares used, to write")
    args = parser.parse_args()
    work = args.out / "eco2"
    work.mkdir(parents=True, exist_ok=True)

    # Netlist, cell functions and places
    print(f"eco2: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist)
    functions = read_functions(args.lib)
    library = Library(args.lef)
    text = args.def_file.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    place = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)",
                                         text, re.M):
        width, height = library.size.get(master, (0, 0))
        place[name.replace("\\", "")] = (int(x) / units + width / 2, int(y) / units + height / 2)
    outputs = {master: set(pins) for master, pins in functions.items()}
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()) or (SEQUENTIAL.match(master) and pin in ("QN", "Q")):
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    print(f"eco2: {len(netlist.cells)} cells, {len(functions)} cell functions", flush=True)

    # Every assignment of the front end's registers, each read at its QN output
    registers = {key: find_register(netlist, start) for key, start in REGISTERS.items()}
    keys = list(REGISTERS)
    size = 1 << len(keys)
    index = np.arange(size)
    state = {key: ((index >> number) & 1).astype(bool) for number, key in enumerate(keys)}
    given = {}
    for key, name in registers.items():
        pins = netlist.cells[name][1]
        if "QN" not in pins:
            fail(f"register {name} has no QN output")
        given[pins["QN"]] = ~state[key]
    for name, (master, pins) in netlist.cells.items():
        if master.startswith("TIELO"):
            given[pins["L"]] = np.zeros(size, dtype=bool)
        elif master.startswith("TIEHI"):
            given[pins["H"]] = np.ones(size, dtype=bool)
    values = Evaluator(netlist, functions, outputs).run(given)
    print(f"eco2: {len(values)} nets follow from the {len(keys)} front-end registers, over {size} assignments",
          flush=True)

    # Functions of the rule, as the RTL states them
    read = state["read"]

    def head(field):
        return np.where(read, state[f"{field}1"], state[f"{field}0"])

    idle = ~state["state0"] & ~state["state1"] & ~state["state2"]
    frame = state["state0"] & ~state["state1"] & ~state["state2"]
    bitmap_idle = head("valid") & ~head("cfg") & ~state["open"] & idle
    targets = {"head_sof": head("sof"), "head_eof": head("eof"), "bitmap_idle": bitmap_idle, "rst": state["rst"]}
    found = defaultdict(list)
    for net, value in values.items():
        if net in given or net not in netlist.driver:
            continue
        for key, target in targets.items():
            if np.array_equal(value, target):
                found[key].append((net, False))
            elif np.array_equal(value, ~target):
                found[key].append((net, True))
    for key in targets:
        if not found[key]:
            fail(f"no net carries {key} in either polarity")
        print(f"eco2: {key} on {len(found[key])} nets: "
              + ", ".join(f"{net}{' (inverted)' if inverted else ''}" for net, inverted in found[key][:6]), flush=True)

    # Enable cell of the count: one cell whose output reaches the D logic of every count bit, with the core
    # reset and head_sof on its inputs
    count = [find_register(netlist, COUNT.format(bit=bit)) for bit in range(COUNT_BITS)]
    near = defaultdict(set)
    for bit, flop in enumerate(count):
        frontier = {netlist.cells[flop][1]["D"]}
        for _ in range(ENABLE_DEPTH):
            cells = {netlist.driver[net][0] for net in frontier if net in netlist.driver}
            for cell in cells:
                near[cell].add(bit)
            frontier = {net for cell in cells for pin, net in netlist.cells[cell][1].items()
                        if pin not in outputs.get(netlist.cells[cell][0], ())}
    rst_nets = {net for net, inverted in found["rst"] if not inverted}
    sof_nets = {net for net, inverted in found["head_sof"] if not inverted}
    enables = [cell for cell, bits in near.items() if len(bits) == COUNT_BITS
               and set(netlist.cells[cell][1].values()) & rst_nets and set(netlist.cells[cell][1].values()) & sof_nets]
    if len(enables) != 1:
        fail(f"expected one enable cell of the count, found {enables}")
    enable = enables[0]
    master, pins = netlist.cells[enable]
    output = next(iter(outputs[master]))
    groups = defaultdict(list)
    for pin in pins:
        if pin != output:
            groups[pin[0]].append(pin)
    print(f"eco2: the count's enable is {enable} ({master}) at {place[enable][0]:.1f} {place[enable][1]:.1f} um, "
          f"pins " + ", ".join(f"{pin}={pins[pin]}" for pin in sorted(pins)), flush=True)

    # Read the enable as a product of OR groups, one a letter: the reset group, head_sof's group, and the
    # group whose other pin carries frame_word; the rest is the saturation test
    sof_group = [letter for letter, members in groups.items() if any(pins[p] in sof_nets for p in members)]
    if len(sof_group) != 1:
        fail(f"head_sof reaches {len(sof_group)} groups of the enable cell")
    sof_group = sof_group[0]
    sof_pins = [p for p in groups[sof_group] if pins[p] in sof_nets]
    if len(sof_pins) < 2:
        fail(f"head_sof reaches only {sof_pins} of group {sof_group}, so no pin is free for the change")
    free_pin = sorted(sof_pins)[-1]
    others = [letter for letter in groups if letter != sof_group]

    def support(net, depth=12):
        """Registers in the fan-in of a net"""
        seen = set()
        found_registers = set()
        frontier = [net]
        for _ in range(depth):
            next_frontier = []
            for item in frontier:
                if item in seen or item not in netlist.driver:
                    continue
                seen.add(item)
                cell, _ = netlist.driver[item]
                cell_master, cell_pins = netlist.cells[cell]
                if SEQUENTIAL.match(cell_master):
                    found_registers.add(cell)
                    continue
                next_frontier += [n for p, n in cell_pins.items() if p not in outputs.get(cell_master, ())]
            frontier = next_frontier
        return found_registers

    saturation_group = None
    frame_group = None
    for letter in others:
        data = [p for p in groups[letter] if pins[p] not in rst_nets]
        registers_in = set().union(*(support(pins[p]) for p in data)) if data else set()
        if registers_in and registers_in <= set(count):
            saturation_group = letter
        else:
            frame_group = letter
    if saturation_group is None or frame_group is None:
        fail(f"cannot tell the saturation group from frame_word's among {others}")
    frame_pins = [p for p in groups[frame_group] if pins[p] not in rst_nets]
    if len(frame_pins) != 1:
        fail(f"group {frame_group} has {frame_pins} besides the reset")
    frame_pin = frame_pins[0]
    frame_net = pins[frame_pin]
    print(f"eco2: head_sof group {sof_group} (pin {free_pin} is its second head_sof pin), saturation group "
          f"{saturation_group}, frame_word on pin {frame_pin} (net {frame_net})", flush=True)

    # Check that reading on the frozen cell, with reset, frame_word and the saturation test as free inputs
    free = {"rst": 0, "frame": 1, "open_count": 2}
    total = size * 8
    big = np.arange(total)
    spread = {key: np.tile(value, 8) for key, value in state.items()}
    spread_head = {key: np.tile(value, 8) for key, value in targets.items()}
    free_value = {key: ((big // size) >> bit & 1).astype(bool) for key, bit in free.items()}
    rst = spread["rst"]
    frame_word = free_value["frame"]
    not_saturated = free_value["open_count"]
    legal = ~frame_word | np.tile(frame, 8)

    def enable_of(pin_values):
        return np.asarray(eval(functions[master][output], {"__builtins__": {}}, pin_values), dtype=bool)

    def pin_values(overrides):
        result = {}
        for pin, net in pins.items():
            if pin == output:
                continue
            if pin in overrides:
                result[pin] = overrides[pin]
            elif net in rst_nets:
                result[pin] = rst
            elif net in sof_nets:
                result[pin] = spread_head["head_sof"]
            elif pin == frame_pin:
                result[pin] = frame_word
            elif pin[0] == saturation_group:
                result[pin] = not_saturated
            else:
                fail(f"pin {pin} of {enable} ({net}) has no reading")
        return result

    frozen_rule = rst | (frame_word & spread_head["head_sof"] & not_saturated)
    if not np.array_equal(enable_of(pin_values({}))[legal], frozen_rule[legal]):
        fail(f"{enable} does not read as reset or head_sof and frame_word and not saturated")
    print("eco2: the frozen enable reads rst | head_sof & frame_word & not saturated", flush=True)

    # Spares, the nearest unused one of each kind
    spares = []
    with open(args.spares) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        kind = KINDS[row["master"]]
        spares.append({"name": row["instance"], "kind": kind, "master": row["master"],
                       "at": place[row["instance"]], "group": row["group"]})
    taken = []

    def take(kind, at):
        options = [s for s in spares if s["kind"] == kind and s not in taken]
        if not options:
            fail(f"no unused spare {kind}")
        best = min(options, key=lambda s: abs(s["at"][0] - at[0]) + abs(s["at"][1] - at[1]))
        taken.append(best)
        return best

    # Choose the source nets, each the one whose driver's arrival at SS is earliest
    candidates = [net for key in ("head_sof", "head_eof", "bitmap_idle") for net, _ in found[key]]
    query = work / "arrivals.txt"
    run_pnr(args, "eco/eco2_query.tcl", work / "arrivals.log",
            {"ECO_DB": str(args.start), "ECO_SPEF": str(args.spef), "ECO_NETS": " ".join(candidates),
             "ECO_QUERY_OUT": str(query)})
    arrival = {}
    for line in query.read_text().splitlines():
        net, driver, late, slack = line.split()
        arrival[net] = float(late)

    def driver_at(net):
        return place[netlist.driver[net][0]]

    def earliest(key, inverted=None):
        options = [(arrival[net], net, inv) for net, inv in found[key] if inverted is None or inv == inverted]
        return min(options)[1:] if options else (None, None)

    # The new term D = bitmap_idle & head_eof & ~head_sof, and the pins that take it
    change = []
    nets = {}

    def gate(role, kind, at, **inputs):
        spare = take(kind, at)
        out = f"{PREFIX}_{role}"
        change.append({"role": role, "spare": spare, "inputs": inputs, "output": out, "target": at})
        return out

    eof_net, eof_inverted = earliest("head_eof")
    sof_net, sof_inverted = earliest("head_sof")
    skid_at = ((driver_at(eof_net)[0] + driver_at(sof_net)[0]) / 2, (driver_at(eof_net)[1] + driver_at(sof_net)[1]) / 2)
    spare_pins = {"nand2": ("A", "B"), "nor2": ("A", "B"), "inv": ("A",), "buf4": ("A",)}
    if eof_inverted and not sof_inverted:
        eof_and_no_sof = gate("eof_no_sof", "nor2", skid_at, A=eof_net, B=sof_net)
    elif not eof_inverted and sof_inverted:
        nand = gate("eof_no_sof_n", "nand2", skid_at, A=eof_net, B=sof_net)
        eof_and_no_sof = gate("eof_no_sof", "inv", skid_at, A=nand)
    elif not eof_inverted:
        eof_n = gate("eof_n", "inv", driver_at(eof_net), A=eof_net)
        eof_and_no_sof = gate("eof_no_sof", "nor2", skid_at, A=eof_n, B=sof_net)
    else:
        sof_p = gate("sof", "inv", driver_at(sof_net), A=sof_net)
        eof_and_no_sof = gate("eof_no_sof", "nor2", skid_at, A=eof_net, B=sof_p)
    # bitmap_head & IDLE arrives last, so the term is formed beside its driver, and the skid buffer's part
    # is carried there by the buffer of the skid buffer's group
    eof_far = gate("eof_no_sof_buffered", "buf4", skid_at, A=eof_and_no_sof)
    idle_net, idle_inverted = earliest("bitmap_idle")
    idle_at = driver_at(idle_net)
    if idle_inverted:
        idle_net = gate("bitmap_idle", "inv", idle_at, A=idle_net)
    term_n = gate("term_n", "nand2", idle_at, A=idle_net, B=eof_far)
    term_far = gate("term_n_buffered", "buf4", idle_at, A=term_n)
    enable_at = place[enable]
    frame_n = gate("frame_word_n", "inv", enable_at, A=frame_net)
    frame_or_term = gate("frame_word_or_term", "nand2", enable_at, A=frame_n, B=term_far)
    reconnect = [(enable, free_pin, frame_n), (enable, frame_pin, frame_or_term)]
    print(f"eco2: sources {eof_net} (head_eof{', inverted' if eof_inverted else ''}, {arrival[eof_net]:.1f} ps), "
          f"{sof_net} (head_sof{', inverted' if sof_inverted else ''}, {arrival[sof_net]:.1f} ps), "
          f"{earliest('bitmap_idle')[0]} (bitmap_head & IDLE{', inverted' if idle_inverted else ''}, "
          f"{arrival[earliest('bitmap_idle')[0]]:.1f} ps)", flush=True)

    # Evaluate the changed cone against the new rule before anything is routed
    # The pin that read head_sof a second time now takes ~frame_word, and frame_word's pin frame_word | D.
    # With D and frame_word never true together, the enable is rst | ((frame_word & sof) | D) & not saturated.
    net_values = {net: np.tile(value, 8) for net, value in values.items()}
    net_values[frame_net] = frame_word
    for step in change:
        master_name = step["spare"]["master"]
        expression = functions[master_name][next(iter(outputs[master_name]))]
        scope = {pin: net_values[net] for pin, net in step["inputs"].items()}
        net_values[step["output"]] = np.asarray(eval(expression, {"__builtins__": {}}, scope), dtype=bool)
    new_enable = enable_of(pin_values({free_pin: net_values[frame_n], frame_pin: net_values[frame_or_term]}))
    term = spread_head["bitmap_idle"] & spread_head["head_eof"] & ~spread_head["head_sof"]
    new_rule = rst | (((frame_word & spread_head["head_sof"]) | term) & not_saturated)
    if not np.array_equal(new_enable[legal], new_rule[legal]):
        fail("the changed enable does not equal the rule of ECO 2")
    print(f"eco2: the changed enable equals rst | ((frame_word & head_sof) | (bitmap_head & IDLE & head_eof & "
          f"~head_sof)) & not saturated over {int(legal.sum())} assignments", flush=True)

    # Spares used and their distances
    with open(args.used, "w", newline="") as handle:
        handle.write("# Spare cells used by ECO 2, generated by eco/eco2.py\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["role", "instance", "master", "group", "x_um", "y_um", "target_x_um", "target_y_um",
                         "distance_um"])
        for step in change:
            spare = step["spare"]
            distance = abs(spare["at"][0] - step["target"][0]) + abs(spare["at"][1] - step["target"][1])
            writer.writerow([step["role"], spare["name"], spare["master"], spare["group"], f"{spare['at'][0]:.3f}",
                             f"{spare['at'][1]:.3f}", f"{step['target'][0]:.3f}", f"{step['target'][1]:.3f}",
                             f"{distance:.1f}"])
            print(f"eco2: {step['role']}: {spare['name']} ({spare['master']}) at {spare['at'][0]:.1f} "
                  f"{spare['at'][1]:.1f} um, {distance:.1f} um from the logic it joins, inputs "
                  + ", ".join(f"{p}={n}" for p, n in step["inputs"].items()), flush=True)

    # Edit script for the router's session
    edit = work / "edit.tcl"
    lines = ["# Generated by eco/eco2.py: spare pins taken off their tie nets and rewired, then frozen pins moved"]
    for step in change:
        spare = step["spare"]
        for pin, net in step["inputs"].items():
            lines.append(f"eco_connect {{{spare['name']}}} {pin} {{{net}}}")
        out_pin = next(iter(outputs[spare["master"]]))
        lines.append(f"eco_connect {{{spare['name']}}} {out_pin} {{{step['output']}}}")
    for inst, pin, net in reconnect:
        lines.append(f"eco_connect {{{inst}}} {pin} {{{net}}}")
    edit.write_text("\n".join(lines) + "\n")
    print(f"eco2: {len(change)} spares used, {len(reconnect)} pins of the enable cell moved", flush=True)
    run_pnr(args, "eco/eco2_apply.tcl", args.out / f"{args.to}.log",
            {"ECO_DB": str(args.start), "ECO_EDIT": str(edit), "ECO_TO": args.to})
    print(f"eco2: {args.out}/{args.to}.odb written", flush=True)


if __name__ == "__main__":
    main()
