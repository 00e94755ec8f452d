#!/usr/bin/env python3
"""Floorplan DEF with wider rows"""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sites", type=int, default=40, help="sites added to every row")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Add sites to each row, which lowers the start utilization
    text = Path(args.def_file).read_text()
    text, count = re.subn(r"^(ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+)(\d+)",
                          lambda match: match.group(1) + str(int(match.group(2)) + args.sites), text, flags=re.M)
    if count == 0:
        raise SystemExit(f"widen_rows: no ROW in {args.def_file}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"widen_rows: {count} rows widened by {args.sites} sites into {args.out}")


if __name__ == "__main__":
    main()
