#!/usr/bin/env python3
"""Placed designs with faults for the flow check"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Take one cell off the power net
    text = Path(args.tile_def).read_text()
    match = re.search(r"\(\s+(?!PIN\b)(\S+)\s+VDD\s+\)", text[text.index("\nSPECIALNETS"):])
    if not match:
        print("make_faults: no cell on VDD in the tile DEF")
        return 1
    start = text.index("\nSPECIALNETS") + match.start()
    text = text[:start] + text[start + len(match.group(0)):]
    (out / "tile_open_supply.def").write_text(text)
    print(f"make_faults: {match.group(1)} taken off VDD")

    # Put one tile onto its neighbour and another outside the core
    text = Path(args.top_def).read_text()
    tiles = re.findall(r"^\s*- (\S+) mxe_tile \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M)
    if len(tiles) < 3:
        print("make_faults: fewer than three tiles in the top DEF")
        return 1
    (first, x, y, _), (second, _, _, _), (third, _, _, _) = tiles[:3]
    text = re.sub(rf"(- {re.escape(second)} mxe_tile \+ \w+ \( )-?\d+ -?\d+", rf"\g<1>{x} {y}", text)
    text = re.sub(rf"(- {re.escape(third)} mxe_tile \+ \w+ \( )-?\d+ -?\d+", r"\g<1>0 0", text)
    (out / "top_macros.def").write_text(text)
    print(f"make_faults: {second} placed on {first}, {third} at the die's corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
