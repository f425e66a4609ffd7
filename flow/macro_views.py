#!/usr/bin/env python3
"""Macro Liberty views without power"""

import argparse
import re
import sys
from pathlib import Path

POWER_GROUPS = ("internal_power", "leakage_power")
POWER_ATTRIBUTES = ("cell_leakage_power",)


def strip_power(text):
    """Text of a Liberty file with every power group and leakage attribute taken out"""
    kept = []
    position = 0
    opening = re.compile(r"\b(" + "|".join(POWER_GROUPS) + r")\s*\([^)]*\)\s*\{")
    while True:
        found = opening.search(text, position)
        if not found:
            kept.append(text[position:])
            break
        start = text.rfind("\n", 0, found.start()) + 1
        if text[start:found.start()].strip():
            start = found.start()
        kept.append(text[position:start])

        # Skip to the brace that closes the group
        depth = 0
        index = found.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        end = text.find("\n", index)
        position = len(text) if end < 0 else end + 1
    stripped = "".join(kept)
    attribute = re.compile(r"^\s*(" + "|".join(POWER_ATTRIBUTES) + r")\s*:[^;]*;\s*\n", re.M)
    return attribute.sub("", stripped)


def count(pattern, text):
    return len(re.findall(pattern, text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("macros", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for macro in args.macros:
        source = Path(args.lib_dir) / f"{macro}.lib"
        text = source.read_text()
        view = strip_power(text)

        # Timing must come through whole, and no power may remain
        timing_before = count(r"\btiming\s*\(", text)
        timing_after = count(r"\btiming\s*\(", view)
        power_left = count(r"\b(internal_power|leakage_power|cell_leakage_power|rise_power|fall_power)\b\s*[(:]", view)
        if timing_after != timing_before or power_left or view.count("{") != view.count("}"):
            sys.exit(f"macro_views: {macro}: {timing_after} of {timing_before} timing groups kept, "
                     f"{power_left} power entries left")
        (out / f"{macro}.lib").write_text(view)
        print(f"macro_views: {macro}: {timing_after} timing groups kept, "
              f"{count(r'internal_power', text)} power groups and the leakage removed")


if __name__ == "__main__":
    main()
