#!/usr/bin/env python3
"""Manifest of the hand-off folder"""

import argparse
import csv
import hashlib
import subprocess
import sys
from pathlib import Path

# Files of the folder by kind
VIEWS = {
    "ebe.gds": ("layout", "routed layout, the kit's cells as instances and the macros as outlines"),
    "ebe.v": ("netlist", "scan-inserted netlist of the routed layout"),
    "ebe.lef": ("abstract", "abstract with pins, supply pins and blockages"),
    "ebe_pins.csv": ("pin_order", "edge, order, layer and place of every signal pin"),
    "ebe_slow.lib": ("liberty_ss", "timing view at SS, 0.63 V, 100 C"),
    "ebe_typical.lib": ("liberty_tt", "timing view at TT"),
    "ebe_fast.lib": ("liberty_ff", "timing view at FF"),
    "ebe.spef": ("parasitics", "parasitics of the routed layout"),
    "ebe_func.sdc": ("sdc_func", "function constraints"),
    "ebe_func_scan_off.sdc": ("sdc_func_scan_off", "function constraints, read after ebe_func.sdc"),
    "ebe_shift.sdc": ("sdc_shift", "scan shift constraints"),
    "ebe_func_resolved.sdc": ("sdc_func_resolved", "function constraints as the timer holds them on this layout"),
    "ebe_shift_resolved.sdc": ("sdc_shift_resolved", "scan shift constraints as the timer holds them on this layout"),
    "scan_chains.txt": ("scan_chains", "flops of every scan chain in shift order"),
    "bumps.csv": ("bump_map", "bump centres and nets in um from the block's origin"),
    "README.txt": ("readme", "this folder's description"),
}
# Views of a layout with spare cells, and of a metal-only change built from them
SPARE_VIEWS = {
    "spares.csv": ("spare_cells", "spare cells: instance, master, group and place in um"),
}
USED_VIEWS = {
    "spares_used.csv": ("spares_used", "spare cells that the metal-only ECOs use, with their distance from the logic they join"),
}
# Static drop of a design with a bump map and grid of its own
IR_VIEWS = {
    "ir_drop.csv": ("ir_drop", "static drop of each rail at the peak workload and at 1.25 times, from sign-off"),
}
MANIFEST = "manifest.csv"


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def readme(commit, tree, run, design):
    changes = "with changes in tracked files" if tree == "modified" else "clean"
    lines = [
        f"Hand-off views of ebe, {design}" if design else "Hand-off views of ebe",
        "",
        f"Made from commit {commit} (work tree {changes}) in run {run}.",
        "The folder is rebuilt by 'make handoff', which copies the views and writes this file and",
        f"{MANIFEST} with scripts/handoff_manifest.py. 'make handoff-check' holds the views to each",
        f"other and to the sha256 sums in {MANIFEST}.",
        "",
        "Function timing reads ebe_func.sdc and then ebe_func_scan_off.sdc. Scan shift reads ebe_shift.sdc.",
        "These source the sign-off's helper, which counts each port budget from the mean clock arrival at the",
        "registers. The two *_resolved.sdc files need no other file: the timer wrote them on this layout, with each",
        "budget referred to the clock pin of a register at that mean arrival.",
        "",
    ]
    width = max(len(name) for name in VIEWS) + 2
    lines += [f"{name:<{width}}{description}" for name, (kind, description) in VIEWS.items()]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--run", required=True)
    parser.add_argument("--design", default="", help="which design and clock the views are of")
    parser.add_argument("--spares", action="store_true", help="the layout has spare cells, whose list is a view")
    parser.add_argument("--used", action="store_true", help="the layout uses spares, whose list is a view")
    parser.add_argument("--ir", action="store_true", help="the folder holds the static drop of the design's grid")
    args = parser.parse_args()
    if args.spares:
        VIEWS.update(SPARE_VIEWS)
    if args.used:
        VIEWS.update(USED_VIEWS)
    if args.ir:
        VIEWS.update(IR_VIEWS)

    # Commit and state of the work tree
    commit = git("rev-parse", "HEAD").strip()
    tree = "modified" if git("status", "--porcelain", "--untracked-files=no").strip() else "clean"
    print(f"handoff_manifest: commit {commit}, work tree {tree}, run {args.run}")

    # Description of the folder
    (args.folder / "README.txt").write_text(readme(commit, tree, args.run, args.design))

    # Every file must be a known view, and every view must be there
    present = sorted(path.name for path in args.folder.iterdir() if path.name != MANIFEST)
    unknown = [name for name in present if name not in VIEWS]
    missing = [name for name in VIEWS if name not in present]
    if unknown or missing:
        sys.exit(f"handoff_manifest: unknown files {unknown}, missing views {missing}")

    # One row a view
    with open(args.folder / MANIFEST, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "kind", "bytes", "sha256", "commit", "work_tree", "run"])
        for name, (kind, _) in VIEWS.items():
            data = (args.folder / name).read_bytes()
            if not data:
                sys.exit(f"handoff_manifest: {name} is empty")
            writer.writerow([name, kind, len(data), hashlib.sha256(data).hexdigest(), commit, tree, args.run])
            print(f"handoff_manifest: {kind:<18} {name} ({len(data):,} bytes)")
    print(f"handoff_manifest: wrote {args.folder / MANIFEST}")


if __name__ == "__main__":
    main()
