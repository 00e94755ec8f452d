#!/usr/bin/env python3
"""Netlist port removal"""

import re
import sys
from pathlib import Path


def strip(text, ports):
    for port in ports:
        name = re.escape(port)
        # Drop the port from the header list
        text = re.sub(rf"(\(\s*|,\s*){name}(\s*(?=[,)]))", lambda m: m.group(1) if m.group(1).startswith("(") else "", text, count=1)
        text = re.sub(r"\(\s*,", "(", text)
        # Turn its declaration into a wire
        text = re.sub(rf"^(\s*)output\s+(\[[^\]]+\]\s*)?{name}\s*;", rf"\1wire \2{port};", text, count=1, flags=re.M)
    return text


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: strip_ports.py NETLIST PORT...")
    path = Path(sys.argv[1])
    text = path.read_text()
    result = strip(text, sys.argv[2:])
    for port in sys.argv[2:]:
        if re.search(rf"^\s*output\s+(\[[^\]]+\]\s*)?{re.escape(port)}\s*;", result, flags=re.M):
            sys.exit(f"strip_ports: {port} is still an output of {path}")
    path.write_text(result)
    print(f"strip_ports: {' '.join(sys.argv[2:])} removed from {path}")


if __name__ == "__main__":
    main()
