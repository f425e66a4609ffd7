#!/usr/bin/env python3
"""Mutant list drawn from the lines that a patch adds"""

import argparse
import random
import re
import sys
from pathlib import Path

# Changes by kind: pattern on the added line, and its replacement
RULES = [
    ("operator", r" & ", " | "),
    ("operator", r" \| ", " & "),
    ("operator", r"\|bank_clash", "&bank_clash"),
    ("operator", r"&&", "||"),
    ("inversion", r"~(\w+)", r"\1"),
    ("inversion", r"\((bank_read\[b\])\)", r"(~\1)"),
    ("inversion", r"\((held_bank\[\w+( / GROUPS)?\])\)", r"(~\1)"),
    ("stuck", r"<= '0;", "<= '1;"),
    ("stuck", r"<= (bank_clash);", r"<= '0;"),
    ("stuck", r"<= (r_new);", r"<= '0;"),
    ("stuck", r"<= (write_address\[WRITE_DELAY-1\]);", r"<= '0;"),
    ("stuck", r"\{(plan_read \| issue_write)\}", r"{1'b0}"),
    ("stuck", r"\{(issue_write)\}", r"{1'b1}"),
    ("stuck", r"\{(run_next)\}", r"{1'b0}"),
    ("stuck", r"= (\w+)\[k\];", r"= '0;"),
    ("constant", r"WRITE_DELAY-1", "WRITE_DELAY-2"),
    ("constant", r"\? read_bank : '0", "? read_bank : '1"),
    ("constant", r"dist_addr\[\d\]\)", None),
    ("reset", r"if \(rst\)", "if (1'b0)"),
    ("condition", r"if \(advance\)", "if (1'b1)"),
    ("condition", r"if \((\w+\[\w+( / GROUPS)?\])\)", r"if (!\1)"),
    ("wiring", r"\.(bist_(?:en|ce|we|addr|wd)|dist_rd)\((dist_\w+)\)", r".\1(~\2)"),
    ("wiring", r"\.(ce|we)\((dist_\w+)\[(\d)\]\)", None),
]


def added_lines(patch, names):
    """Yield (file, line number in the new file, text) for every added line of the named files."""
    current = None
    number = 0
    for raw in Path(patch).read_text().splitlines():
        if raw.startswith("+++ "):
            path = raw[4:].removeprefix("b/")
            current = Path(path).name if Path(path).name in names else None
            continue
        if raw.startswith("--- ") or raw.startswith("diff "):
            continue
        hunk = re.match(r"@@ -\d+(?:,\d+)? \+(\d+)", raw)
        if hunk:
            number = int(hunk.group(1))
            continue
        if raw.startswith("+"):
            if current:
                yield current, number, raw[1:]
            number += 1
        elif raw.startswith(" "):
            number += 1


def swap_index(match):
    """Give a macro the pin of the macro four places on, which lies in the other bank."""
    text = match.group(0)
    digit = re.search(r"\[(\d)\]", text)
    other = (int(digit.group(1)) + 4) % 8
    return text[: digit.start(1)] + str(other) + text[digit.end(1):]


def assertion_lines(lines):
    """Line numbers, from 1, inside assertions, which the mutant runs strip."""
    inside = set()
    open_line = None
    for number, text in enumerate(lines, 1):
        if re.search(r"\bassert\b", text.split("//")[0]):
            open_line = number
        if open_line:
            inside.add(number)
            if ";" in text:
                open_line = None
    return inside


def candidates(text):
    code = text.split("//")[0]
    if not code.strip() or re.match(r"\s*(logic|input|output|localparam)\b", code):
        return
    for kind, pattern, replacement in RULES:
        for match in re.finditer(pattern, code):
            old = match.group(0)
            new = swap_index(match) if replacement is None else match.expand(replacement)
            if old != new and code.count(old) == 1:
                yield kind, old, new


def quoted(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--src", required=True, help="patched RTL folder, to check each line's text")
    parser.add_argument("--file", action="append", required=True, help="changed file to draw from, with its share")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--survived", default="", help="ids expected to survive, comma-separated")
    args = parser.parse_args()

    # Each entry is FILE[@FIRST-LAST]=COUNT, so that one file's regions can get shares of their own
    shares = {}
    ranges = {}
    for entry in args.file:
        key, _, count = entry.partition("=")
        name, _, span = key.partition("@")
        first, _, last = span.partition("-")
        shares[key] = int(count or 0)
        ranges[key] = (name, int(first or 1), int(last or 10**9))

    # Collect every possible change on the added lines, checked against the patched copy
    pool = {key: [] for key in shares}
    names = {name for name, _, _ in ranges.values()}
    for name, number, text in added_lines(args.patch, names):
        source = Path(args.src) / name
        if not source.is_file():
            sys.exit(f"mutant_draw: FAIL no {source}")
        lines = source.read_text().splitlines()
        if number > len(lines) or lines[number - 1] != text:
            sys.exit(f"mutant_draw: FAIL line {number} of {source} is not the patch's '{text.strip()}'")
        if number in assertion_lines(lines):
            continue
        for key, (owner, first, last) in ranges.items():
            if owner == name and first <= number <= last:
                pool[key].extend((number, kind, old, new) for kind, old, new in candidates(text))
    for key, count in shares.items():
        print(f"mutant_draw: {key}: {len(pool[key])} possible changes, {count} drawn", file=sys.stderr)

    # Draw each file's share, sorted by line so that the list reads in file order
    generator = random.Random(args.seed)
    survived = set(filter(None, args.survived.split(",")))
    rows = []
    for key, count in shares.items():
        name = ranges[key][0]
        if count > len(pool[key]):
            sys.exit(f"mutant_draw: FAIL {key} has {len(pool[key])} changes, {count} asked for")
        for number, kind, old, new in sorted(generator.sample(pool[key], count)):
            stem = name.removeprefix("ebe_").removesuffix(".sv")
            rows.append((f"{stem}_{number}_{kind}", name, number, old, new))

    # Name repeated kinds on one line apart, then write the list
    seen = {}
    named = []
    for ident, name, number, old, new in rows:
        seen[ident] = seen.get(ident, 0) + 1
        named.append((ident if seen[ident] == 1 else f"{ident}{seen[ident]}", name, number, old, new))
    unknown = survived - {row[0] for row in named}
    if unknown:
        sys.exit(f"mutant_draw: FAIL --survived names {sorted(unknown)}, which were not drawn")

    command = " ".join(["scripts/mutant_draw.py"] + sys.argv[1:])
    print(f"# Mutants of the single-port patch, generated by {command}")
    print("# Do not edit: draw again with the command above.")
    print("# id  file  line  old text  new text  verdict")
    for ident, name, number, old, new in named:
        verdict = "survived" if ident in survived else "killed"
        print(f"{ident}  {name}  {number}  {quoted(old)}  {quoted(new)}  {verdict}")


if __name__ == "__main__":
    main()
