#!/usr/bin/env python3
"""Scan shift test of a stitched netlist"""

import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from simulation import read_list, simulate  # noqa: E402

BENCH = Path(__file__).with_name("ebe_scan_shift_tb.sv")
TOP = "ebe_scan_shift_tb"
CHAINS = 16
SCAN_FLOP = "SDF*"
SPARE_PATTERN = "spare_*_flop*"
SPARE_REASON = "spare flops of the metal-only ECO groups, tied off and on no chain"
SPARE_TIED_PINS = ("D", "SI", "SE", "CLK")
PASSING_CELLS = ("BUF", "INV", "HB")
SHOWN = 3

# Group of a spare is its name without the kind, and the group's tie cell drives this net
TIE_NET = "{group}_tie_lo"

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")


def plain(name):
    """Name without the escapes of the chain file or the netlist"""
    return re.sub(r"\\(.)", r"\1", name[1:] if name.startswith("\\") else name)


def read_chains(path):
    """Flops of each chain in shift order, with the positions checked"""
    positions = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
            raise ValueError(f"{path}:{number}: unreadable line '{line}'")
        positions.setdefault(int(words[0]), {})
        if int(words[1]) in positions[int(words[0])]:
            raise ValueError(f"{path}: chain {words[0]} has gaps or repeats in its positions")
        positions[int(words[0])][int(words[1])] = plain(words[2])
    if sorted(positions) != list(range(CHAINS)):
        raise ValueError(f"{path}: chains {sorted(positions)}, expected 0 to {CHAINS - 1}")
    for chain, found in positions.items():
        if sorted(found) != list(range(len(found))):
            raise ValueError(f"{path}: chain {chain} has gaps or repeats in its positions")
    return [[positions[chain][position] for position in range(len(positions[chain]))] for chain in range(CHAINS)]


def read_netlist(path):
    """Master and pin nets of every cell instance of a flat netlist"""
    cells = {}
    for master, name, body in STATEMENT.findall(Path(path).read_text()):
        if master in KEYWORDS:
            continue
        cells[plain(name.strip())] = (master, {pin: plain(net.strip()) for pin, net in CONNECTION.findall(body)})
    return cells


def such_as(names):
    shown = ", ".join(sorted(names)[:SHOWN])
    return shown + (" ..." if len(names) > SHOWN else "")


def read_used(path):
    """Spare flops that a metal-only ECO takes, from its list of the spares used"""
    if not path:
        return set()
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows or "instance" not in rows[0] or "master" not in rows[0]:
        raise ValueError(f"{path}: no instance and master columns")
    return {row["instance"] for row in rows if fnmatch.fnmatchcase(row["master"], SCAN_FLOP)}


def account(chains, cells, pattern, reason, clocked=False, used=frozenset()):
    """Every scan flop on a chain of the chain file, or a spare flop tied off and on no chain; a spare flop that a
    metal-only ECO takes has its D and CLK in the logic and keeps SI and SE tied, off the chains"""
    failures = []
    scan_flops = {name for name, (master, _) in cells.items() if fnmatch.fnmatchcase(master, SCAN_FLOP)}
    spares = {name for name in scan_flops if fnmatch.fnmatchcase(name, pattern)}
    place = {name: (chain, position) for chain, names in enumerate(chains) for position, name in enumerate(names)}
    print(f"scan_shift: {len(scan_flops)} scan flops ({SCAN_FLOP}) in the netlist, {len(place)} in the chain file, "
          f"{len(spares)} match {pattern}", flush=True)

    # Names of the chain file that the netlist lacks
    unknown = {name for name in place if name not in scan_flops and not fnmatch.fnmatchcase(name, pattern)}
    if unknown:
        failures.append(f"flops not in the netlist: {len(unknown)} of the chain file, such as {such_as(unknown)}")

    # Scan flops that no chain holds
    unchained = scan_flops - spares - set(place)
    if unchained:
        failures.append(f"unchained flops: {len(unchained)} on no chain and not matching {pattern}, "
                        f"such as {such_as(unchained)}")

    # Spare flops named in the chain file
    listed = sorted(name for name in place if fnmatch.fnmatchcase(name, pattern))
    if listed:
        failures.append("spare flops in the chain file: " + ", ".join(
            f"{name} (chain {place[name][0]}, position {place[name][1]})" for name in listed[:SHOWN]) +
            (" ..." if len(listed) > SHOWN else ""))

    # Spare flops wired into a chain
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    ports = {f"scan_out[{chain}]" for chain in range(CHAINS)}
    stitched = []
    missing = sorted(used - spares)
    if missing:
        failures.append(f"spare flops used: {len(missing)} listed as used are not spare flops of the netlist, such as "
                        + ", ".join(missing[:SHOWN]))
    for name in sorted(spares):
        pins = cells[name][1]
        tie = TIE_NET.format(group=name.rsplit("_", 1)[0])
        taken = name in used
        faults = [f"{pin} on {pins.get(pin) or 'no net'}" for pin in SPARE_TIED_PINS
                  if pins.get(pin) != tie and not ((clocked or taken) and pin == "CLK")
                  and not (taken and pin == "D")]
        # A spare flop on the clock tree, or taken by an ECO, has its clock pin on a clock net, not on the tie net
        if (clocked or taken) and pins.get("CLK") in (None, tie):
            faults.append(f"CLK on {pins.get('CLK') or 'no net'}, not a clock net")
        reached = scan_reach(pins.get("QN"), cells, loads, ports)
        if reached:
            faults.append(f"QN into {reached}")
        if faults:
            stitched.append(f"{name} ({', '.join(faults)}, not {tie})")
    if stitched:
        failures.append(f"spare flops on a chain: {len(stitched)} not tied off or feeding a scan input, such as "
                        + "; ".join(stitched[:SHOWN]) + (" ..." if len(stitched) > SHOWN else ""))

    for failure in failures:
        print(f"scan_shift: FAIL {failure}", flush=True)
    if not failures:
        print(f"scan_shift: PASS flops accounted for: {len(place)} on the chains and {len(spares)} spare flops "
              f"matching {pattern} on none ({reason})"
              + (f", {len(used)} of them taken by a metal-only ECO with SI and SE still tied" if used else ""),
              flush=True)
    return not failures


def scan_reach(net, cells, loads, ports):
    """First scan input or scan_out behind a net, through buffers and inverters"""
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop(0)
        if not net or net in seen:
            continue
        seen.add(net)
        if net in ports:
            return net
        for name, pin in loads.get(net, []):
            master = cells[name][0]
            if pin == "SI":
                return f"the SI of {name}"
            if pin == "A" and master.startswith(PASSING_CELLS):
                queue.append(cells[name][1].get("Y"))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {top} and {files} where the top and the file list go")
    parser.add_argument("--netlist", required=True, help="netlist with the chains stitched")
    parser.add_argument("--chains", required=True, help="chain file: chain, position and flop on each line")
    parser.add_argument("--cells", required=True, help="file list of the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], help="macro model, once a file")
    parser.add_argument("--work", required=True, help="folder for the file list and the log")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds before the run counts as failed")
    parser.add_argument("--spare-pattern", default=SPARE_PATTERN,
                        help="instance names of the scan flops that no chain holds")
    parser.add_argument("--spare-reason", default=SPARE_REASON, help="why those flops are on no chain")
    parser.add_argument("--spare-clocked", action="store_true", help="spare flops are on the clock tree")
    parser.add_argument("--spare-used", help="list of the spares that metal-only ECOs take")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
    except (OSError, ValueError) as error:
        print(f"scan_shift: FAIL {error}")
        return 1
    lengths = [len(names) for names in chains]
    print(f"scan_shift: {sum(lengths)} flops in {CHAINS} chains of {min(lengths)} to {max(lengths)} "
          f"from {args.chains}", flush=True)
    if not Path(args.cells).is_file():
        print(f"scan_shift: FAIL missing {args.cells}")
        return 1

    # Account for every scan flop of the netlist
    try:
        cells = read_netlist(args.netlist)
    except OSError as error:
        print(f"scan_shift: FAIL {error}")
        return 1
    try:
        used = read_used(args.spare_used)
    except (OSError, ValueError) as error:
        print(f"scan_shift: FAIL {error}")
        return 1
    accounted = account(chains, cells, args.spare_pattern, args.spare_reason, args.spare_clocked, used)

    # Shift through every chain, whatever the count found
    sources = read_list(args.cells) + args.macro + [args.netlist, BENCH]
    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    shifted, _, seconds = simulate(args.simulate, TOP, sources, args.work, "scan_shift:", plusargs, args.timeout)
    passed = accounted and shifted
    print(f"scan_shift: {'PASS' if passed else 'FAIL'} netlist {args.netlist} in {seconds:.0f} s"
          + ("" if accounted else ", flops not accounted for"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
