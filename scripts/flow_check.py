#!/usr/bin/env python3
"""Constraint, macro and supply check of a placed design"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path


def section(lines, begin, end):
    try:
        first = lines.index(begin)
        last = lines.index(end, first)
    except ValueError:
        return None
    return lines[first + 1:last]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--block-lib", nargs="*", default=[])
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in [args.def_file, *args.lef, *args.sdc, *args.block_lib]:
        if not Path(path).is_file():
            print(f"flow_check: no file {path}")
            print(f"FAIL flow_check {args.level}")
            return 1
    script = Path(__file__).resolve().parent / "flow_check.tcl"
    environment = dict(os.environ, FLOW_CHECK_LEFS=" ".join(args.lef), FLOW_CHECK_DEF=args.def_file,
                       FLOW_CHECK_SDC=" ".join(args.sdc), FLOW_CHECK_BLOCK_LIBS=" ".join(args.block_lib))
    print(f"flow_check: {args.level} from {args.def_file} with {' '.join(args.sdc)}, log {args.log}", flush=True)
    Path(args.log).parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)],
                                env=environment, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"flow_check: openroad did not finish within {args.timeout} s")
        print(f"FAIL flow_check {args.level}")
        return 1
    output = result.stdout + result.stderr
    Path(args.log).write_text(output)
    lines = output.splitlines()
    faults = []

    # Every line while the constraints are read is a warning or an error
    constraints = section(lines, "flow_check: constraints begin", "flow_check: constraints end")
    if constraints is None:
        faults.append("the constraints were not read to the end")
    else:
        faults += [f"constraints: {line.strip()}" for line in constraints if line.strip()]
        print(f"flow_check: constraints read with {sum(1 for line in constraints if line.strip())} messages")

    # Any listing of the setup check is a fault
    setup = section(lines, "flow_check: setup check begin", "flow_check: setup check end")
    if setup is None:
        faults.append("the setup check did not finish")
    else:
        listed = []
        for line in setup:
            if re.match(r"^Warning: There (are|is) \d+ ", line):
                faults.append(f"setup check: {line[len('Warning: '):]}")
                print(f"flow_check: {line[len('Warning: '):]}")
                listed = []
            elif re.match(r"^\s+\S", line) and faults and faults[-1].startswith("setup check"):
                listed.append(line.strip())
                if len(listed) <= 5:
                    print(f"flow_check:   {line.strip()}")
            elif line.strip():
                faults.append(f"setup check, unparsed line: {line.strip()}")
        print("flow_check: setup check read")

    for line in lines:
        if line.startswith("flow_check: FAIL "):
            faults.append(line[len("flow_check: FAIL "):])
        elif line.startswith("flow_check:") and "constraints" not in line and "setup check" not in line:
            print(line)
        if re.match(r"^\[ERROR", line) or line.startswith("Error"):
            faults.append(line.strip())
    if result.returncode != 0 or "flow_check: done" not in lines:
        faults.append(f"openroad exited with {result.returncode} before the end of the script")

    for fault in faults:
        print(f"flow_check: {fault}")
    if faults:
        print(f"FAIL flow_check {args.level}: {len(faults)} faults")
        return 1
    print(f"PASS flow_check {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
