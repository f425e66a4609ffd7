#!/usr/bin/env python3
"""Netlist copy without some output ports"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to turn into a wire")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    header = re.search(r"^\s*module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        print(f"drop_ports: FAIL no module {args.top} in {args.netlist}")
        return 1
    ports = [port.strip() for port in header.group(1).split(",")]
    body_start = header.end()
    body_end = text.find("endmodule", body_start)

    # Turn each port into a wire of the same width
    body = text[body_start:body_end]
    for port in args.port:
        if port not in ports:
            print(f"drop_ports: FAIL {port} is not a port of {args.top}")
            return 1
        ports.remove(port)
        body, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", body, count=1, flags=re.M)
        if count != 1:
            print(f"drop_ports: FAIL no output declaration of {port} in {args.top}")
            return 1

    result = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):body_start] + body + text[body_end:]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(result)
    print(f"drop_ports: {', '.join(args.port)} taken off {args.top} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
