#!/usr/bin/env python3
"""Netlist copy without some output ports."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate netlist")
    parser.add_argument("output", help="copy to write")
    parser.add_argument("--top", required=True, help="module whose ports go")
    parser.add_argument("--port", action="append", required=True, help="output port to turn into a wire")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Find the top module's header and declarations
    start = re.search(rf"^module {re.escape(args.top)}\s*\(", text, re.MULTILINE)
    if not start:
        print(f"strip_ports: FAIL no module {args.top} in {args.netlist}")
        return 1
    header_end = text.index(");", start.end())
    body_end = text.index("endmodule", header_end)
    header = text[start.end():header_end]
    body = text[header_end:body_end]

    # Drop each port from the list and declare it a wire
    for port in args.port:
        names = [name.strip() for name in header.split(",")]
        if port not in names:
            print(f"strip_ports: FAIL {port} is not a port of {args.top}")
            return 1
        header = ",".join(part for part in header.split(",") if part.strip() != port)
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)};", rf"\1wire\2{port};",
                              body, flags=re.MULTILINE)
        if count != 1:
            print(f"strip_ports: FAIL no output declaration of {port}")
            return 1
        print(f"strip_ports: {port} is now a wire of {args.top}")

    with open(args.output, "w") as handle:
        handle.write(text[:start.end()] + header + body + text[body_end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
