#!/usr/bin/env python3
"""Clock skew and insertion delay of one level"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

# A leaf of the tree builder drives about 30 registers, and a clock gate
# without a tree drives hundreds.
LEAF_LIMIT = 64


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF after the clock tree")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--block-lib", nargs="*", default=[], help="SS Liberty of hardened blocks")
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in [args.def_file, *args.lef, *args.sdc, *args.block_lib] + ([args.spef] if args.spef else []):
        if not Path(path).is_file():
            print(f"clock_tree: no file {path}")
            print(f"FAIL clock_tree {args.level}")
            return 1
    script = Path(__file__).resolve().parent / "clock_tree.tcl"
    environment = dict(os.environ, CLOCK_LEFS=" ".join(args.lef), CLOCK_DEF=args.def_file,
                       CLOCK_SDC=" ".join(args.sdc), CLOCK_SPEF=args.spef, CLOCK_BLOCK_LIBS=" ".join(args.block_lib),
                       CLOCK_PORTS=" ".join(args.clocks), CLOCK_LEAF_LIMIT=str(LEAF_LIMIT))
    print(f"clock_tree: {args.level} from {args.def_file}, log {args.log}", flush=True)
    Path(args.log).parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)],
                                env=environment, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"clock_tree: the timer did not finish within {args.timeout} s")
        print(f"FAIL clock_tree {args.level}")
        return 1
    output = result.stdout + result.stderr
    Path(args.log).write_text(output)
    for line in output.splitlines():
        if line.startswith("clock_tree:"):
            print(line)
    if result.returncode != 0 or "clock_tree: done" not in output:
        print(f"clock_tree: the timer exited with {result.returncode}")
        print(f"FAIL clock_tree {args.level}")
        return 1

    # Take the rising edge's latency and skew of each clock
    found = 0
    for clock, body in re.findall(r"^Clock (\S+)\nrise -> rise\n(.*?)\n\n", output, re.M | re.S):
        latency = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$", body, re.M)
        skew = re.search(r"^\s*(-?[\d.]+)\s+skew\s*$", body, re.M)
        if not latency or not skew:
            print(f"clock_tree: unparsed latency report of {clock}")
            print(f"FAIL clock_tree {args.level}")
            return 1
        print(f"figure: {args.level}_{clock}_insertion_ps {latency.group(1)} to {latency.group(2)}")
        print(f"figure: {args.level}_{clock}_skew_ps {skew.group(1)}")
        found += 1
    if found != len(args.clocks):
        print(f"clock_tree: {found} latency reports for {len(args.clocks)} clocks")
        print(f"FAIL clock_tree {args.level}")
        return 1
    print(f"PASS clock_tree {args.level}: figures at SS with OCV derating, "
          f"{'extracted' if args.spef else 'estimated'} parasitics")
    return 0


if __name__ == "__main__":
    sys.exit(main())
