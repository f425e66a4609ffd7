#!/usr/bin/env python3
"""Content stamp of a stage's inputs"""

import argparse
import hashlib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--setting", action="append", default=[])
    args = parser.parse_args()

    # Hash the settings, then each input by name and content
    digest = hashlib.sha256()
    for setting in args.setting:
        digest.update(setting.encode() + b"\0")
    for name in args.inputs:
        digest.update(name.encode() + b"\0")
        digest.update(Path(name).read_bytes())
    text = digest.hexdigest() + "\n"

    # Rewrite the stamp only when the inputs changed, so that its date moves only then
    stamp = Path(args.stamp)
    if not stamp.exists() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)
        print(f"stamp: inputs of {stamp.stem} changed")


if __name__ == "__main__":
    main()
