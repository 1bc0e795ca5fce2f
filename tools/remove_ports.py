#!/usr/bin/env python3
"""Copy of a flat gate netlist with some output ports of its top turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to remove")
    arguments = parser.parse_args()

    with open(arguments.netlist, encoding="utf-8") as stream:
        text = stream.read()

    header = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module {arguments.top} in {arguments.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in arguments.port:
        if port not in names:
            sys.exit(f"remove_ports: {port} is not a port of {arguments.top}")
    kept = ", ".join(name for name in names if name not in arguments.port)
    body = text[header.end():]

    # The declaration becomes a wire, so the logic that drives the port stays connected.
    for port in arguments.port:
        declaration = re.compile(r"^(\s*)output(\s+wire)?(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(3) or ''} {port};", body, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port}")

    sys.stdout.write(text[:header.start()] + f"module {arguments.top}({kept});" + body)


if __name__ == "__main__":
    main()
