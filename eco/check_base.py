"""Check that the frozen layout was rebuilt bit for bit"""

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the rebuilt final stage")
    parser.add_argument("--sha256", required=True, help="SHA-256 of the released DEF")
    args = parser.parse_args()

    path = Path(args.def_file)
    if not path.is_file():
        sys.exit(f"check_base: FAIL {path} is missing")
    found = hashlib.sha256(path.read_bytes()).hexdigest()
    if found != args.sha256:
        sys.exit(f"check_base: FAIL {path} has SHA-256 {found}, the release has {args.sha256}")
    print(f"check_base: PASS {path} equals the released DEF (SHA-256 {found[:12]})")


if __name__ == "__main__":
    main()
