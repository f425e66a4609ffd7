#!/usr/bin/env python3
"""Copy of the RTL with one mutant"""

import argparse
import os
import shlex
import shutil
import sys
from pathlib import Path


def listed(list_file, ident):
    for line in Path(list_file).read_text().splitlines():
        fields = shlex.split(line, comments=True)
        if fields and fields[0] == ident:
            if len(fields) != 6:
                sys.exit(f"mutant_copy: FAIL {ident} in {list_file} needs id, file, line, old, new and verdict")
            return fields[1], int(fields[2]), fields[3], fields[4]
    sys.exit(f"mutant_copy: FAIL no mutant {ident} in {list_file}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", required=True, help="file list of the RTL to copy")
    parser.add_argument("--out", required=True, help="folder of the copy, emptied first")
    parser.add_argument("--file", help="name of the source to change, or the end of its path")
    parser.add_argument("--line", type=int, help="line number of the change, from 1")
    parser.add_argument("--old", help="text on that line, found there exactly once")
    parser.add_argument("--new", help="text that replaces it")
    parser.add_argument("--list", help="list of mutants, one a line, instead of the four options above")
    parser.add_argument("--id", help="mutant of the list to make")
    args = parser.parse_args()

    if args.list:
        name, number, old, new = listed(args.list, args.id)
    elif None in (args.file, args.line, args.old, args.new):
        sys.exit("mutant_copy: FAIL give --file, --line, --old and --new, or --list and --id")
    else:
        name, number, old, new = args.file, args.line, args.old, args.new

    # Find the source and check the change before anything is written
    entries = Path(args.files).read_text().splitlines()
    sources = [entry.strip() for entry in entries if entry.strip() and not entry.strip().startswith(("#", "/", "+"))]
    matches = [source for source in sources if source == name or source.endswith("/" + name)]
    if len(matches) != 1:
        sys.exit(f"mutant_copy: FAIL {name} matches {len(matches)} sources of {args.files}")
    lines = Path(matches[0]).read_text().splitlines(keepends=True)
    if not 1 <= number <= len(lines):
        sys.exit(f"mutant_copy: FAIL {name} has no line {number}")
    found = lines[number - 1].count(old)
    if found != 1:
        sys.exit(f"mutant_copy: FAIL '{old}' occurs {found} times on line {number} of {name}")
    lines[number - 1] = lines[number - 1].replace(old, new)

    # Copy every source under its own name, the changed one from its new text
    # The new list names them relative to the current folder, because the make files drop lines that begin with a slash.
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    moved = {}
    for source in sources:
        moved[source] = Path(os.path.relpath(out / Path(source).name))
        shutil.copyfile(source, moved[source])
    moved[matches[0]].write_text("".join(lines))
    (out / "files.f").write_text("\n".join(str(moved.get(entry.strip(), entry)) for entry in entries) + "\n")

    print(f"mutant_copy: {moved[matches[0]]}:{number}: '{old}' -> '{new}'")
    print(f"mutant_copy: now {lines[number - 1].strip()}")
    print(f"mutant_copy: {out / 'files.f'} lists {len(sources)} sources")


if __name__ == "__main__":
    main()
