#!/usr/bin/env python3
"""Kit cell models for gate simulation"""

import argparse
import re
import sys
from pathlib import Path

GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
FLAVOURS = ["R", "L", "SL"]
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b[^\n]*\n?", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="the platform folder of the kit")
    parser.add_argument("--out", required=True, help="folder for the run-time copies")
    args = parser.parse_args()

    source = Path(args.platform) / "verilog" / "stdcell"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Take the five RVT files
    files = []
    for group in GROUPS:
        found = sorted(source.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            print(f"cell_models: FAIL no single {group} model in {source}")
            return 1
        files.append(found[0])

    # Collect the user primitives once
    # The kit repeats the same primitives in several files, and twice in one, which simulators refuse.
    primitives = {}
    for path in files:
        for found in PRIMITIVE.finditer(path.read_text()):
            primitives.setdefault(found.group(1), found.group(0))
    written = [out / "primitives.v"]
    written[0].write_text("`timescale 1ns/10ps\n" + "\n".join(primitives.values()))

    # Rename the cells for each threshold flavour
    # The kit gives models for RVT alone, and the other flavours have the same function.
    for flavour in FLAVOURS:
        for path in files:
            text = PRIMITIVE.sub("", path.read_text())
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            target = out / path.name.replace("_RVT_", f"_{flavour}VT_")
            target.write_text(text)
            written.append(target)

    (out / "cells.f").write_text("".join(f"{path.resolve()}\n" for path in written))
    print(f"cell_models: {len(primitives)} primitives and {len(written) - 1} model files, listed in {out / 'cells.f'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
