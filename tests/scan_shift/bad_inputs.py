#!/usr/bin/env python3
"""Scan shift test against bad inputs"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from run import CONNECTION, read_chains, read_used  # noqa: E402

RUN = HERE / "run.py"
SPOIL = HERE.parent.parent / "scripts" / "spoil_netlist.py"
INVERTED_CHAIN = 3
SHORT_CHAIN = 5
RENAMED_CHAIN = 9
STITCHED_CHAIN = 7
RULES = ("flops not in the netlist", "unchained flops", "spare flops in the chain file", "spare flops on a chain",
         "spare flops used")


def run(args, work, netlist, chains):
    command = [sys.executable, str(RUN), "--simulate", args.simulate, "--cells", args.cells, "--work", str(work),
               "--netlist", str(netlist), "--chains", str(chains)]
    command += [word for macro in args.macro for word in ("--macro", macro)]
    if args.spare_pattern:
        command += ["--spare-pattern", args.spare_pattern]
    if args.spare_reason:
        command += ["--spare-reason", args.spare_reason]
    if args.spare_clocked:
        command += ["--spare-clocked"]
    if args.spare_used:
        command += ["--spare-used", args.spare_used]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def verilog(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def write_chains(path, chains):
    lines = []
    for chain, names in enumerate(chains):
        for position, name in enumerate(names):
            escaped = re.sub(r"([][])", r"\\\1", name)
            lines.append(f"{chain} {position} {escaped}\n")
    path.write_text("".join(lines))


def stitch_spare(text, spare, follower):
    """Netlist copy in which the chain runs through the spare just ahead of the follower"""
    def statement(name):
        found = re.search(r"^\s*\S+\s+" + re.escape(verilog(name)) + r"\s*\((.*?)\)\s*;", text, re.S | re.M)
        if not found:
            raise ValueError(f"no instance {name} in the netlist")
        return found, {pin: net + " " if net.startswith("\\") else net
                       for pin, net in CONNECTION.findall(found.group(1))}

    # Take the follower's scan input, enable and clock on the spare, and feed its QN to the follower
    bridge = f"{spare}_qn"
    found, pins = statement(follower)
    body = re.sub(r"\.SI\(\s*[^()]*?\s*\)", f".SI({bridge})", found.group(0), count=1)
    text = text[:found.start()] + body + text[found.end():]
    found, own = statement(spare)
    master = found.group(0).split()[0]
    wired = (f"\n {master} {verilog(spare)} (.CLK({pins['CLK']}),\n    .QN({bridge}),\n    .D({own['D']}),\n"
             f"    .SE({pins['SE']}),\n    .SI({pins['SI']}));")
    text = text[:found.start()] + wired + text[found.end():]

    # Declare the new net beside the others
    if "\n wire " not in text:
        raise ValueError("no wire declarations in the netlist")
    return text.replace("\n wire ", f"\n wire {bridge};\n wire ", 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--stitch-spare", help="spare flop to stitch into a chain, for the spare cases")
    parser.add_argument("--spare-pattern")
    parser.add_argument("--spare-reason")
    parser.add_argument("--spare-clocked", action="store_true")
    parser.add_argument("--spare-used", help="list of the spares that metal-only ECOs take")
    parser.add_argument("--stitch-used", action="store_true",
                        help="stitch the first spare flop of --spare-used into a chain as well")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0
    cases = []
    chains = read_chains(args.chains)

    # Unspoiled netlist and chain file
    print(f"scan_shift_bad: running the unspoiled netlist {args.netlist}", flush=True)
    code, output = run(args, work / "unspoiled", args.netlist, args.chains)
    if code == 0:
        passed += 1
        print("scan_shift_bad: PASS the unspoiled netlist passes")
    else:
        failed += 1
        print(f"scan_shift_bad: FAIL the unspoiled netlist does not pass (exit {code})\n{output}")

    # Inverter in place of one chain's output buffer
    print(f"scan_shift_bad: running a netlist whose scan_out[{INVERTED_CHAIN}] is inverted", flush=True)
    spoiled = work / "inverted.v"
    result = subprocess.run([sys.executable, str(SPOIL), args.netlist, "--port", f"scan_out[{INVERTED_CHAIN}]",
                             "-o", str(spoiled)], capture_output=True, text=True)
    if result.returncode == 0:
        cases.append(("inverted output", run(args, work / "inverted", spoiled, args.chains), {INVERTED_CHAIN}, set(),
                      ""))
    else:
        failed += 1
        print(f"scan_shift_bad: FAIL no spoiled netlist\n{result.stdout}")

    # Chain file that leaves out one chain's last flop, which is then on no chain
    print(f"scan_shift_bad: running with chain {SHORT_CHAIN} one flop short in the chain file", flush=True)
    lines = Path(args.chains).read_text().splitlines()
    last = max(index for index, line in enumerate(lines) if line.split()[:1] == [str(SHORT_CHAIN)])
    short = work / "short_chains.txt"
    short.write_text("\n".join(lines[:last] + lines[last + 1:]) + "\n")
    cases.append(("short chain file", run(args, work / "short", args.netlist, short), {SHORT_CHAIN},
                  {"unchained flops"}, ""))

    # Chain file that names a flop the netlist lacks
    print(f"scan_shift_bad: running with a flop of chain {RENAMED_CHAIN} renamed in the chain file", flush=True)
    renamed = [list(names) for names in chains]
    renamed[RENAMED_CHAIN][0] += "_renamed"
    renamed_chains = work / "renamed_chains.txt"
    write_chains(renamed_chains, renamed)
    cases.append(("renamed flop in the chain file", run(args, work / "renamed", args.netlist, renamed_chains), set(),
                  {"flops not in the netlist", "unchained flops"}, ""))

    # Spare flop stitched into the middle of a chain
    if args.stitch_spare:
        spare = args.stitch_spare
        position = len(chains[STITCHED_CHAIN]) // 2
        follower = chains[STITCHED_CHAIN][position]
        print(f"scan_shift_bad: stitching {spare} into chain {STITCHED_CHAIN} ahead of {follower}", flush=True)
        try:
            text = stitch_spare(Path(args.netlist).read_text(), spare, follower)
        except ValueError as error:
            failed += 1
            print(f"scan_shift_bad: FAIL no stitched netlist: {error}")
        else:
            stitched = work / "stitched.v"
            stitched.write_text(text)
            cases.append((f"{spare} on chain {STITCHED_CHAIN}", run(args, work / "stitched", stitched, args.chains),
                          {STITCHED_CHAIN}, {"spare flops on a chain"}, spare))

            # The chain file that matches it shifts, so only the spare rules catch it
            print(f"scan_shift_bad: running it with {spare} in the chain file too", flush=True)
            listed = [list(names) for names in chains]
            listed[STITCHED_CHAIN].insert(position, spare)
            write_chains(work / "stitched_chains.txt", listed)
            cases.append((f"{spare} on chain {STITCHED_CHAIN} and in the chain file",
                          run(args, work / "stitched_listed", stitched, work / "stitched_chains.txt"),
                          set(), {"spare flops in the chain file", "spare flops on a chain"}, spare))
    else:
        print("scan_shift_bad: no spare flop given (--stitch-spare), so the spare cases do not run")

    # Spare flop that an ECO takes, stitched into the chain as well: its SI and SE leave the tie net
    if args.stitch_used:
        taken = sorted(read_used(args.spare_used)) if args.spare_used else []
        if not taken:
            failed += 1
            print("scan_shift_bad: FAIL --stitch-used without a spare flop in --spare-used")
    if args.stitch_used and taken:
        spare = taken[0]
        position = len(chains[STITCHED_CHAIN]) // 2
        follower = chains[STITCHED_CHAIN][position]
        print(f"scan_shift_bad: stitching {spare}, which an ECO takes, into chain {STITCHED_CHAIN} ahead of "
              f"{follower}", flush=True)
        try:
            text = stitch_spare(Path(args.netlist).read_text(), spare, follower)
        except ValueError as error:
            failed += 1
            print(f"scan_shift_bad: FAIL no stitched netlist: {error}")
        else:
            stitched = work / "stitched_used.v"
            stitched.write_text(text)
            cases.append((f"{spare}, taken by an ECO, on chain {STITCHED_CHAIN}",
                          run(args, work / "stitched_used", stitched, args.chains), {STITCHED_CHAIN},
                          {"spare flops on a chain"}, spare))

    # Each bad input must fail on its own chains and rules alone
    for name, (code, output), chains_expected, rules_expected, spare_named in cases:
        lines = output.splitlines()
        chains_failing = {int(found.group(1)) for line in lines
                          if (found := re.match(r"scan_shift: FAIL chain (\d+),", line))}
        rules_failing = {rule for rule in RULES if any(line.startswith(f"scan_shift: FAIL {rule}:") for line in lines)}
        named = all(spare_named in line for line in lines if line.startswith("scan_shift: FAIL spare"))
        if code != 0 and chains_failing == chains_expected and rules_failing == rules_expected and named:
            passed += 1
            caught = [line.split(": ", 1)[1] for line in lines
                      if re.match(r"scan_shift: FAIL (chain \d+,|" + "|".join(RULES) + ")", line)]
            print(f"scan_shift_bad: PASS {name}: caught ({'; '.join(caught)})")
        else:
            failed += 1
            print(f"scan_shift_bad: FAIL {name}: not caught as expected (exit {code}, chains {sorted(chains_failing)}"
                  f" against {sorted(chains_expected)}, rules {sorted(rules_failing)} against "
                  f"{sorted(rules_expected)})\n{output}")

    print(f"scan_shift_bad: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
