#!/usr/bin/env python3
"""Split a sign-off run's power into the logic and the macros.

Reads the per-instance table of a sign-off run's power check (power/instances.tsv in the run's folder) and
prints internal, switching and leakage power of the standard cells and of the macro instances. The macro rows
hold only the switching power of the nets that the macros drive; their specified figures come on top of the
table and are given with --macro-mw (the specification's sum for the block's twenty macros).

Any row that cannot be read stops the script with an error; nothing is skipped.
"""
import argparse
import csv
import sys

FIELDS = ("internal_w", "switching_w", "leakage_w", "total_w")


def split(path, macro_prefix):
    parts = {"logic": dict.fromkeys(FIELDS, 0.0), "macros": dict.fromkeys(FIELDS, 0.0)}
    count = {"logic": 0, "macros": 0}
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        missing = [name for name in ("instance", "cell") + FIELDS if name not in (reader.fieldnames or [])]
        if missing:
            raise ValueError(f"{path}: columns missing: {', '.join(missing)}")
        for line, row in enumerate(reader, start=2):
            try:
                values = {name: float(row[name]) for name in FIELDS}
            except (TypeError, ValueError) as error:
                raise ValueError(f"{path}:{line}: cannot read {row!r} ({error})") from error
            if abs(values["internal_w"] + values["switching_w"] + values["leakage_w"] - values["total_w"]) > 1e-9 + 1e-6 * abs(values["total_w"]):
                raise ValueError(f"{path}:{line}: parts do not add up to total_w for {row['instance']}")
            part = "macros" if row["cell"].startswith(macro_prefix) else "logic"
            count[part] += 1
            for name in FIELDS:
                parts[part][name] += values[name]
    if count["logic"] == 0 or count["macros"] == 0:
        raise ValueError(f"{path}: no {'logic' if count['logic'] == 0 else 'macro'} instances found")
    return parts, count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--macro-mw", type=float, required=True, help="specified power of all macros, mW")
    parser.add_argument("--macro-prefix", default="fake", help="cell name prefix of the macros")
    parser.add_argument("--scale", type=float, default=1.0, help="factor for the macros' specified figure")
    args = parser.parse_args()
    try:
        parts, count = split(args.table, args.macro_prefix)
    except (OSError, ValueError) as error:
        print(f"power_parts: FAIL {error}", file=sys.stderr)
        return 1
    mw = {part: {name: value * 1e3 for name, value in fields.items()} for part, fields in parts.items()}
    total = mw["logic"]["total_w"] + mw["macros"]["total_w"] + args.macro_mw
    print(f"power_parts: {args.table}")
    print(f"logic ({count['logic']} instances): internal {mw['logic']['internal_w']:.3f} mW, "
          f"switching {mw['logic']['switching_w']:.3f} mW, leakage {mw['logic']['leakage_w']:.3f} mW, "
          f"total {mw['logic']['total_w']:.3f} mW")
    print(f"macro instances ({count['macros']}): switching of the nets they drive {mw['macros']['switching_w']:.3f} mW, "
          f"internal {mw['macros']['internal_w']:.3f} mW, leakage {mw['macros']['leakage_w']:.3f} mW")
    print(f"macros' specified figure: {args.macro_mw:.3f} mW")
    print(f"block: {total:.3f} mW")
    if args.scale != 1.0:
        scaled = total + args.macro_mw * (args.scale - 1.0)
        print(f"with the macros' specified figure scaled by {args.scale:.4f}: macros {args.macro_mw * args.scale:.3f} mW, "
              f"block {scaled:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
