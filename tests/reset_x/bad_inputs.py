#!/usr/bin/env python3
"""Reset test against bad inputs"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from simulation import read_list  # noqa: E402

RUN = Path(__file__).with_name("run.py")
CONTROLS = ("in_ready", "out_valid", "out_status", "out_sol", "out_eol", "out_sof", "out_eof")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
FLOATING = "floating_enable"
LEVELS = 8


def unreset_framer(text):
    """Tie the framer's resets low in the top"""
    found = re.search(r"\)\s*u_framer\s*\((.*?)\);", text, re.S)
    if not found:
        return text
    ports = re.sub(r"\.(port_rst|rst)\s*\(\s*\w+\s*\)", r".\1(1'b0)", found.group(1))
    return text[:found.start(1)] + ports + text[found.end(1):]


def model_outputs(paths):
    """Output pins of every cell and macro model"""
    outputs = {}
    module = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            line = line.split("//")[0]
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                outputs[module] = set()
            elif module and re.search(r"\boutput\b", line):
                names = re.sub(r"\[[^]]*\]", " ", line.split("output", 1)[1])
                outputs[module] |= {word for word in re.split(r"[\s,;)]+", names)
                                    if word and word not in ("reg", "wire", "logic")}
    return outputs


def read_netlist(text):
    """Instances of a flat netlist as name: (cell, {pin: [nets]})"""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            nets = net.strip("{} ").split(",") if net.startswith("{") else [net]
            pins[pin] = [word.strip() for word in nets if word.strip()]
        instances[name.strip()] = (cell, pins)
    return instances


def gate_feeding_control(instances, outputs):
    """Clock gate of registers that feed the data input of a control output's register

    Returns the gate, its registers, the control outputs it reaches, the register levels between them and the
    number of gates, or None. A gate that clocks a control output's own register is passed over, because the
    idle check already sees that register unreset.
    """
    driver = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs.get(cell, ()):
                    driver[net] = name
                else:
                    loads.setdefault(net, []).append((name, pin))

    # Sort the cells into clock gates, registers, buffers and logic
    def kind(cell, pins):
        if cell.startswith("ICG"):
            return "gate"
        if "CLK" in pins or "clk" in pins:
            return "register"
        inputs = [pin for pin in pins if pin not in outputs.get(cell, ())]
        if len(inputs) == 1 and len(pins) == 2 and not cell.startswith("TIE"):
            return "buffer"
        return "logic"

    kinds = {name: kind(cell, pins) for name, (cell, pins) in instances.items()}

    def inputs_of(name, skip=()):
        cell, pins = instances[name]
        return [net for pin, nets in pins.items() if pin not in outputs.get(cell, ()) and pin not in skip
                for net in nets]

    # Follow each gated clock through the clock tree's buffers to the registers
    clocked_by = {}
    for gate in sorted(name for name, kind_name in kinds.items() if kind_name == "gate"):
        nets = list(instances[gate][1].get("GCLK", []))
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                if kinds[load] == "buffer":
                    cell, pins = instances[load]
                    nets += [net for pin, driven in pins.items() if pin in outputs.get(cell, ()) for net in driven]
                elif kinds[load] == "register" and pin in ("CLK", "clk"):
                    clocked_by[load] = gate

    # Registers behind a register's data inputs, scan pins left out
    behind = {}

    def registers_behind(register):
        if register not in behind:
            found = set()
            nets = inputs_of(register, ("CLK", "clk", "SE", "SI"))
            seen = set()
            while nets:
                net = nets.pop()
                if net in seen or net not in driver:
                    continue
                seen.add(net)
                source = driver[net]
                if kinds[source] == "register":
                    found.add(source)
                elif kinds[source] in ("buffer", "logic"):
                    nets += inputs_of(source)
            behind[register] = found
        return behind[register]

    # Register of each control output, through the output buffers
    heads = {}
    for port in CONTROLS:
        net = port
        while kinds.get(driver.get(net)) == "buffer":
            net = inputs_of(driver[net])[0]
        if kinds.get(driver.get(net)) == "register":
            heads[port] = driver[net]
    direct = {clocked_by[register] for register in heads.values() if register in clocked_by}

    # Walk back one register level at a time and take the nearest gate that reaches the most control outputs
    frontier = {port: {register} for port, register in heads.items()}
    visited = {port: {register} for port, register in heads.items()}
    for level in range(1, LEVELS + 1):
        reached = {}
        for port in heads:
            found = set().union(*(registers_behind(register) for register in frontier[port])) - visited[port]
            visited[port] |= found
            frontier[port] = found
            for register in found:
                if clocked_by.get(register) and clocked_by[register] not in direct:
                    reached.setdefault(clocked_by[register], set()).add(port)
        if reached:
            gate = min(reached, key=lambda name: (-len(reached[name]), name))
            registers = sorted(name for name, owner in clocked_by.items() if owner == gate)
            ports = [port for port in CONTROLS if port in reached[gate]]
            return gate, registers, ports, level, len(set(clocked_by.values()))
    return None


def float_enable(text, gate):
    """Netlist copy in which the gate's enable is an undriven net"""
    found = re.search(r"^\s*[A-Za-z_]\w*\s+" + re.escape(gate) + r"(?=[\s(])\s*\((.*?)\)\s*;", text, re.S | re.M)
    if not found:
        raise ValueError(f"no instance {gate} in the netlist")
    body, count = re.subn(r"\.ENA\(\s*[^()]*?\s*\)", f".ENA({FLOATING})", found.group(0), count=1)
    if count != 1:
        raise ValueError(f"no ENA pin on {gate}")
    start = text.rfind("\n", 0, found.start() + 1) + 1
    return text[:start] + f" wire {FLOATING};\n" + text[start:found.start()] + body + text[found.end():]


def run(args, work, design, plusargs=(), bench="idle"):
    command = [sys.executable, str(RUN), "--simulate", args.simulate, "--cells", args.cells, "--work", str(work)]
    if bench != "idle":
        command += ["--bench", bench]
    command += [word for macro in args.macro for word in ("--macro", macro)]
    command += design + [word for plusarg in plusargs for word in ("--plusarg", plusarg)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def unreset_framer_copy(rtl, folder):
    """File list of an RTL copy whose framer is never reset, or None where the framer is not found"""
    sources = []
    spoiled = False
    for line in Path(rtl).read_text().splitlines():
        name = line.split("//")[0].strip()
        if not name or name.startswith(("+", "-", "#")):
            continue
        path = Path(name)
        if path.name == "ebe.sv":
            text = path.read_text()
            changed = unreset_framer(text)
            spoiled = changed != text
            path = folder / "ebe.sv"
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(changed)
        sources.append(str(path.resolve()))
    file_list = folder / "files.f"
    file_list.parent.mkdir(parents=True, exist_ok=True)
    file_list.write_text("\n".join(sources) + "\n")
    return file_list if spoiled else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--rtl", required=True, help="file list of the RTL")
    parser.add_argument("--netlist", help="gate netlist for the run without reset and for the spoiled clock gate")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench", choices=("idle", "traffic"), default="idle",
                        help="bench under test; traffic adds a frame that is never sent and a clock gate whose "
                             "enable is unknown")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    bench = args.bench
    passed = 0
    failed = 0
    cases = []

    def expect_unknown(name, result, output_name):
        cases.append((name, result, f"reset_x: FAIL {output_name} unknown", f"{output_name} unknown after reset"))

    # Resets never asserted
    design = ["--netlist", args.netlist] if args.netlist else ["--rtl", args.rtl]
    print(f"reset_x_bad: running the {'netlist' if args.netlist else 'RTL'} with both resets left high", flush=True)
    expect_unknown("resets left high", run(args, work / "no_reset", design, ["+skip_reset"], bench), "in_ready")

    # Framer never reset
    print("reset_x_bad: running an RTL copy whose framer is never reset", flush=True)
    file_list = unreset_framer_copy(args.rtl, work / "spoiled")
    if file_list:
        expect_unknown("framer never reset", run(args, work / "spoiled", ["--rtl", str(file_list)], (), bench),
                       "out_valid")
    else:
        failed += 1
        print("reset_x_bad: FAIL the framer instance was not found in ebe.sv, so no spoiled copy was made")

    # Packets alone, with no frame
    if bench == "traffic":
        print("reset_x_bad: running the RTL with the configuration packets alone and no frame", flush=True)
        cases.append(("no frame", run(args, work / "no_frame", ["--rtl", args.rtl, "--rows", "0"], (), bench),
                      "reset_x: FAIL traffic did not flow", "no pixel beats"))

    # Clock gate whose enable starts and stays unknown
    if bench == "traffic" and not args.netlist:
        failed += 1
        print("reset_x_bad: FAIL no netlist given (--netlist), so no clock gate can be spoiled")
    elif bench == "traffic":
        print(f"reset_x_bad: finding a clock gate in {args.netlist} whose registers feed a control output", flush=True)
        text = Path(args.netlist).read_text()
        outputs = model_outputs(read_list(args.cells) + args.macro)
        choice = gate_feeding_control(read_netlist(text), outputs)
        if not choice:
            failed += 1
            print(f"reset_x_bad: FAIL no clock gate clocks a register within {LEVELS} levels behind a control output")
        else:
            gate, registers, ports, level, gates = choice
            label = gate.lstrip("\\")
            shown = ", ".join(name.lstrip("\\") for name in registers[:3]) + (", ..." if len(registers) > 3 else "")
            print(f"reset_x_bad: {label} of {gates} gates clocks {len(registers)} registers ({shown}), "
                  f"{level} register level{'s' if level > 1 else ''} behind {', '.join(ports)}", flush=True)
            spoiled = work / "floating" / "netlist.v"
            spoiled.parent.mkdir(parents=True, exist_ok=True)
            spoiled.write_text(float_enable(text, gate))
            print(f"reset_x_bad: running a netlist copy whose {label} enable is undriven", flush=True)
            expect_unknown(f"{label} enable undriven",
                           run(args, work / "floating", ["--netlist", str(spoiled)], (), bench), ports[0])

            # The idle check runs the same copy, whose gate never opens there
            print("reset_x_bad: running the idle check on the same copy", flush=True)
            code, output = run(args, work / "floating_idle", ["--netlist", str(spoiled)])
            verdict = "passes on this copy, so only traffic finds it" if code == 0 else f"fails it too (exit {code})"
            print(f"reset_x_bad: the idle check {verdict}")

    # Each bad input must fail on the named output
    for name, (code, output), expected, caught in cases:
        if code != 0 and expected in output:
            passed += 1
            print(f"reset_x_bad: PASS {name}: caught, {caught}")
        else:
            failed += 1
            print(f"reset_x_bad: FAIL {name}: not caught (exit {code})\n{output}")

    print(f"reset_x_bad: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
