#!/usr/bin/env python3
"""Hold buffers of a routed level, grouped by path"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, bits, read_netlist  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_\w+$")
SEQUENTIAL = re.compile(r"^(SDFH|DFFH|ICG|DHL|DLL|SDFL)\w*_ASAP7")


def block_outputs(lef_files):
    outputs = {}
    for lef in lef_files:
        macro = None
        pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
    return outputs


def group_of(name):
    """Name the RTL unit of a cell from its hierarchical name."""
    if name.startswith("port:"):
        port = name[5:]
        return "port " + re.sub(r"\[\d+\]$", "", port)
    pin = name.rsplit("/", 1)[1] if "/" in name else ""
    pin = re.sub(r"\[\d+\]$", "", pin)
    match = re.match(r"g_row\[(\d+)\]\.g_tile\[(\d+)\]\.u_tile", name)
    if match:
        return "tile " + (pin or "output")
    match = re.match(r"(g_row\[\d+\]\.)?(u_\w+)", name)
    if match:
        return match.group(2) + (f" {pin}" if pin else "")
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="beaulor_mxe")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--prefix", default="hold", help="instance name prefix of the hold buffers")
    parser.add_argument("--max", type=int, help="most hold buffers allowed")
    args = parser.parse_args()

    try:
        modules = read_netlist([args.netlist])
    except (OSError, NetlistError) as error:
        sys.exit(f"hold_buffers: cannot read {args.netlist}: {error}")
    if args.top not in modules:
        sys.exit(f"hold_buffers: no module {args.top} in {args.netlist}")
    top = modules[args.top]
    outputs = block_outputs(args.lef)

    # Index each net's driver and loads
    driver = {}
    loads = {}
    cells = {}
    for inst in top.instances:
        cells[inst.name] = inst
        for pin, net in inst.pins.items():
            for index, bit in enumerate(bits(top, net)):
                pin_name = pin if len(bits(top, net)) == 1 else f"{pin}[{index}]"
                is_output = pin in OUTPUT_PINS or pin in outputs.get(inst.cell, ()) or \
                    re.sub(r"\[\d+\]$", "", pin_name) in outputs.get(inst.cell, ())
                if is_output:
                    driver[bit] = (inst.name, pin_name)
                else:
                    loads.setdefault(bit, []).append((inst.name, pin_name))
    for port, direction in top.directions.items():
        width, low = top.widths.get(port, (1, None))
        names = [port] if low is None else [f"{port}[{index}]" for index in range(low, low + width)]
        for bit in names:
            if direction == "input":
                driver[bit] = (f"port:{bit}", "")
            else:
                loads.setdefault(bit, []).append((f"port:{bit}", ""))

    def is_hold(name):
        return name.startswith(args.prefix)

    def is_buffer(name):
        return name in cells and BUFFER.match(cells[name].cell) and len(cells[name].pins) == 2

    def output_net(name):
        for pin, net in cells[name].pins.items():
            if pin in OUTPUT_PINS:
                return net
        return None

    def input_net(name):
        for pin, net in cells[name].pins.items():
            if pin not in OUTPUT_PINS:
                return net
        return None

    # Walk back through buffers to the launching cell or port
    def start_of(name):
        seen = 0
        while is_buffer(name) and seen < 200:
            net = input_net(name)
            if net not in driver:
                return "undriven"
            name = driver[net][0]
            seen += 1
        return name

    # Walk forward through buffers to every capturing pin
    def ends_of(name):
        ends = []
        stack = [name]
        while stack:
            current = stack.pop()
            net = output_net(current)
            for load, pin in loads.get(net, []):
                if is_buffer(load):
                    stack.append(load)
                else:
                    ends.append(load if load.startswith("port:") else f"{load}/{pin}")
        return ends

    holds = [name for name in cells if is_hold(name)]
    print(f"hold_buffers: {len(holds)} cells named {args.prefix}* in {args.top}")
    if not holds:
        sys.exit("hold_buffers: no hold buffer found")
    masters = Counter(cells[name].cell for name in holds)
    print("hold_buffers: masters " + ", ".join(f"{cell} {count}" for cell, count in masters.most_common(8)))

    # Count each hold buffer once, by its first start and first end
    groups = Counter()
    for name in holds:
        start = start_of(name)
        ends = ends_of(name)
        start_group = group_of(start)
        if start in cells and SEQUENTIAL.match(cells[start].cell):
            start_group += " register"
        end_groups = sorted({group_of(end) for end in ends}) or ["none"]
        groups[(start_group, ", ".join(end_groups))] += 1
    print(f"{'count':>7}  {'start':<32} end")
    for (start, end), count in groups.most_common():
        print(f"{count:7d}  {start:<32} {end}")
    print(f"figure: hold_buffers {len(holds)}")
    if args.max is not None:
        if len(holds) > args.max:
            print(f"FAIL hold_buffers: {len(holds)} hold buffers, at most {args.max}")
            return 1
        print(f"PASS hold_buffers: {len(holds)} hold buffers, at most {args.max}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
