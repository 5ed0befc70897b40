#!/usr/bin/env python3
# ==========================================================================
# drop_ports.py
# Copy of a netlist with some ports made internal
# ==========================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turn ports of a flat netlist's top module into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        print(f"drop_ports: no module {args.top} in {args.netlist}")
        return 1
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [port for port in args.port if port not in ports]
    if missing:
        print(f"drop_ports: {args.top} has no port {', '.join(missing)}")
        return 1

    # Header without the ports
    kept = ",\n    ".join(port for port in ports if port not in args.port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Each declaration becomes a wire of the same width
    for port in args.port:
        declaration = re.compile(rf"^(\s*)(?:input|output|inout)(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if count != 1:
            print(f"drop_ports: no declaration of {port}")
            return 1

    with open(args.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
