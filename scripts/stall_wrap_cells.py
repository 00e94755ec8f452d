#!/usr/bin/env python3
"""STALL_CYCLES deposit and probes for a netlist of the top."""

import argparse
import re
import sys
from pathlib import Path

PARTS = {"low_q": 8, "middle_q": 8, "high_q": 16}
COUNTER = r"u_core_regs\.g_counter\[4\]\."
INSTANCE = re.compile(r"^\s*\w+\s+\\?(\S+)\s*\(", re.M)
BIT = re.compile(COUNTER + r"(low_q|middle_q|high_q)\[(\d+)\]")
FULL = re.compile(COUNTER + r"(low_full|middle_full)\$")
WRAP_FLAG = re.compile(r"u_core_regs\.flags\[4\]\$")


def reference(name):
    return f"dut.\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="include file for the wrap testbench")
    parser.add_argument("--flag-cell", default="",
                        help="instance that holds FLAGS bit 4 where it is not named after it, such as a spare flop")
    args = parser.parse_args()

    # find the registers by instance name
    if not Path(args.netlist).is_file():
        print(f"FAIL stall_wrap: no netlist {args.netlist}")
        return 1
    bits = {}
    fulls = {}
    wrap_flag = None
    for name in INSTANCE.findall(Path(args.netlist).read_text()):
        if match := BIT.match(name):
            bits[(match.group(1), int(match.group(2)))] = name
        elif match := FULL.match(name):
            fulls[match.group(1)] = name
        elif WRAP_FLAG.match(name) or name == args.flag_cell:
            wrap_flag = name
    missing = [f"STALL_CYCLES {part}[{index}]" for part, width in PARTS.items() for index in range(width) if (part, index) not in bits]
    missing += [f"STALL_CYCLES {name}" for name in ("low_full", "middle_full") if name not in fulls]
    if args.flag_cell and wrap_flag != args.flag_cell:
        missing.append(f"FLAGS bit 4 ({args.flag_cell})")
    if missing:
        print(f"FAIL stall_wrap: no register in {args.netlist} for {', '.join(missing)}")
        return 1

    # counter value as bits of the deposit, LSB first
    cells = []
    offset = 0
    for part, width in PARTS.items():
        for index in range(width):
            cells.append((bits[(part, index)], f"deposit_value[{offset + index}]"))
        offset += width
    cells.append((fulls["low_full"], "&deposit_value[7:0]"))
    cells.append((fulls["middle_full"], "&deposit_value[15:8]"))

    # Cells hold QN alone, so each register holds the complement of its QN.
    # The kit's models keep their state in a primitive, which no deposit can
    # reach, so the data input inside each cell is forced across one edge.
    lines = [f"// STALL_CYCLES registers of {args.netlist}", ""]
    probe = ", ".join(f"{reference(bits[(part, index)])}.QN" for part in reversed(PARTS)
                      for index in reversed(range(PARTS[part])))
    lines.append(f"  assign stall_probe = ~{{{probe}}};")
    if wrap_flag:
        lines.append(f"  assign wrap_flag_probe = ~{reference(wrap_flag)}.QN;")
    else:
        lines.append("  // no register for FLAGS bit 4 in this netlist")
        lines.append("  assign wrap_flag_probe = 1'b0;")
    lines += ["", "  task automatic deposit_stall_cycles(logic [31:0] value);", "    deposit_value = value;"]
    lines += [f"    force {reference(name)}.int_fwire_d = ~({bit});" for name, bit in cells]
    lines += ["    @(posedge clk);", "    #(0.05 * CLK_PERIOD);"]
    lines += [f"    release {reference(name)}.int_fwire_d;" for name, _ in cells]
    lines += ["  endtask", ""]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines))
    print(f"stall_wrap: {len(cells)} counter registers{', FLAGS bit 4' if wrap_flag else ', no FLAGS bit 4'} "
          f"in {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
