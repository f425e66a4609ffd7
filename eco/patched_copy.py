"""Patched copy of the design for an ECO"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

FOLDERS = ("rtl", "model", "tb")
BENCH_FOLDERS = ("tb/", "tests/cases/README.rst")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", action="append", required=True,
                        help="unified diff of rtl/, model/ and tb/, applied in the order given")
    parser.add_argument("--design", default="design.json", help="design description of the frozen design")
    parser.add_argument("--bench-patch", action="append", default=[],
                        help="unified diff of the testbench and the cases' README alone, applied after the others")
    parser.add_argument("--runs", action="append", default=[],
                        help="bench runs of the patched testbench to add, one set of plusargs a line")
    parser.add_argument("--out", required=True, help="folder of the copy, emptied first")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Copy the frozen sources
    for folder in FOLDERS:
        shutil.copytree(folder, out / folder, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))

    # Generated cases, which the model's tests compare with and the patch leaves as they are
    shutil.copytree("tests/cases", out / "tests" / "cases")

    # Refuse a bench patch that reaches the RTL or the model, so that the copy keeps the function of the others
    for name in args.bench_patch:
        touched = [line.split()[1].split("/", 1)[1] for line in Path(name).read_text().splitlines()
                   if line.startswith("+++ ")]
        outside = [path for path in touched if not path.startswith(BENCH_FOLDERS)]
        if not touched or outside:
            sys.exit(f"patched_copy: FAIL {name} must change only {', '.join(BENCH_FOLDERS)}, "
                     f"it changes {', '.join(outside) or 'nothing'}")

    # Apply each patch, which must fit exactly
    for name in args.patch + args.bench_patch:
        patch = Path(name).resolve()
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-F0", "-d", str(out),
                                 "-i", str(patch)], capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            print(result.stderr.strip())
            sys.exit(f"patched_copy: FAIL {name} does not apply exactly to {', '.join(FOLDERS)}")

    # Point the file list and the design description at the copy
    file_list = out / "rtl" / "files.f"
    lines = []
    for line in file_list.read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith(tuple(f"{folder}/" for folder in FOLDERS)):
            line = f"{out}/{stripped}"
        lines.append(line)
    file_list.write_text("\n".join(lines) + "\n")

    design = json.loads(Path(args.design).read_text())

    def moved(name):
        return f"{out}/{name}" if name.split("/")[0] in FOLDERS else name

    # A file that a patch deletes leaves the design
    design["files"] = [moved(name) for name in design["files"]
                       if name.split("/")[0] not in FOLDERS or (out / name).exists()]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    for runs in args.runs:
        for line in Path(runs).read_text().splitlines():
            line = line.split("#")[0].strip()
            if line:
                design["bench"]["plusargs"].append(line)
                print(f"patched_copy: bench run {line}")
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"patched_copy: {out} holds {', '.join(FOLDERS)} with {', '.join(args.patch + args.bench_patch)} applied, "
          "tests/cases and design.json")


if __name__ == "__main__":
    main()
