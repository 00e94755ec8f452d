#!/usr/bin/env python3
"""Scan chain trace and shift harness"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from netlist import NetlistError, bits, port_bits, read_netlist  # noqa: E402

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp\d+)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_\w+$")
CLOCK_PORTS = ("clk", "hclk")
HELD_HIGH = ("scan_en", "scan_mode", "rst_n", "hresetn")


class Tracer:
    def __init__(self, modules, blocks):
        self.modules = modules
        self.blocks = blocks
        self.drivers = {}
        self.cache = {}

    def driver_map(self, name):
        """Map each net bit of a module to the instance pin that drives it."""
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {}
        for instance in module.instances:
            child = self.modules.get(instance.cell) if instance.cell in self.blocks else None
            for pin, expression in instance.pins.items():
                if child is not None:
                    if child.directions.get(pin) != "output":
                        continue
                    for index, net in enumerate(bits(module, expression)):
                        drivers[net] = (instance, pin, index)
                elif pin in OUTPUT_PINS:
                    for net in bits(module, expression):
                        drivers[net] = (instance, pin, 0)
        for target, source in module.assigns:
            for net, origin in zip(bits(module, target), bits(module, source)):
                drivers[net] = ("assign", origin, 0)
        self.drivers[name] = drivers
        return drivers

    def trace(self, name, out_index):
        """Follow scan_out[out_index] of a module back to its scan input.

        Returns the input index, the flops in shift order and the number of
        inversions on the way.
        """
        key = (name, out_index)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[name]
        inputs = port_bits(module, "scan_in")
        drivers = self.driver_map(name)
        net = port_bits(module, "scan_out")[out_index]
        flops = []
        inversions = 0
        steps = 0
        while net not in inputs:
            steps += 1
            if steps > 100000:
                raise NetlistError(f"{name}: scan_out[{out_index}] runs in a loop")
            if net not in drivers:
                raise NetlistError(f"{name}: net {net} on the chain of scan_out[{out_index}] has no driver")
            instance, pin, index = drivers[net]
            if instance == "assign":
                net = pin
                continue
            cell = instance.cell
            if instance.cell in self.blocks:
                child = self.modules[cell]
                child_out = port_bits(child, "scan_out").index(port_bits(child, pin)[index])
                start, child_flops, child_inversions = self.trace(cell, child_out)
                flops = [f"{instance.name}/{flop}" for flop in child_flops] + flops
                inversions += child_inversions
                net = bits(module, instance.pins["scan_in"])[start]
            elif SCAN_FLOP.match(cell) and pin == "QN":
                flops.insert(0, instance.name)
                inversions += 1
                net = bits(module, instance.pins["SI"])[0]
            elif SCAN_FLOP.match(cell) and pin == "Q":
                flops.insert(0, instance.name)
                net = bits(module, instance.pins["SI"])[0]
            elif BUFFER.match(cell):
                net = bits(module, instance.pins["A"])[0]
            elif INVERTER.match(cell):
                inversions += 1
                net = bits(module, instance.pins["A"])[0]
            elif cell.startswith("TIE"):
                raise NetlistError(f"{name}: scan_out[{out_index}] is tied by {cell} {instance.name}, "
                                   "so its chain is not stitched")
            else:
                raise NetlistError(f"{name}: {cell} {instance.name} sits on the chain of scan_out[{out_index}]")
        result = (inputs.index(net), flops, inversions)
        self.cache[key] = result
        return result


def count_scan_flops(modules, name):
    total = 0
    for instance in modules[name].instances:
        if instance.cell in modules:
            total += count_scan_flops(modules, instance.cell)
        elif SCAN_FLOP.match(instance.cell):
            total += 1
    return total


def read_chain_file(path):
    lines = Path(path).read_text().splitlines()
    header = re.match(r"#\s*scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flops", lines[0]) if lines else None
    if not header:
        raise NetlistError(f"{path}: no header line")
    names = [line.strip() for line in lines[1:] if line.strip()]
    if len(names) != int(header.group(3)):
        raise NetlistError(f"{path}: header says {header.group(3)} flops, {len(names)} listed")
    return int(header.group(1)), int(header.group(2)), names


def write_harness(path, module, chains):
    """Write the chain table and the design wrapper for the testbench."""
    count = len(chains)
    lengths = ", ".join(str(len(flops)) for _, flops, _ in chains)
    inverts = ", ".join(str(inversions % 2) for _, _, inversions in chains)
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        width, _ = module.widths.get(port, (1, None))
        if port in CLOCK_PORTS:
            connections.append(f"    .{port}(clk)")
        elif port == "scan_in":
            connections.append(f"    .{port}(scan_in)")
        elif port == "scan_out":
            connections.append(f"    .{port}(scan_out)")
        elif direction == "input":
            value = "1'b1" if port in HELD_HIGH else f"{width}'d0"
            connections.append(f"    .{port}({value})")
        elif direction == "output":
            connections.append(f"    .{port}()")
        else:
            raise NetlistError(f"port {port} of {module.name} has no direction")
    text = [
        "// Scan chain table",
        "",
        "package scan_chains_pkg;",
        f"  localparam int CHAINS = {count};",
        f"  localparam int MAX_LENGTH = {max(len(flops) for _, flops, _ in chains)};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERT [CHAINS] = '{{{inverts}}};",
        "endpackage",
        "",
        "module scan_harness (",
        "  input  logic clk,",
        f"  input  logic [{count - 1}:0] scan_in,",
        f"  output logic [{count - 1}:0] scan_out",
        ");",
        "",
        f"  {module.name} u_design (",
        ",\n".join(connections),
        "  );",
        "",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="hardened block with its own chains")
    parser.add_argument("--chains", nargs="*", default=[], help="chain files written by the stitching step")
    parser.add_argument("--first-chain", type=int, default=0,
                        help="number of the first chain file's scan_in in the traced module")
    parser.add_argument("--harness", required=True, help="SystemVerilog file to write")
    args = parser.parse_args()

    try:
        for path in args.netlist + args.chains:
            if not Path(path).is_file():
                raise NetlistError(f"no file {path}")
        print(f"scan_chains: reading {' '.join(args.netlist)}", flush=True)
        modules = read_netlist(args.netlist)
        for name in [args.top] + args.block:
            if name not in modules:
                raise NetlistError(f"no module {name} in the netlist")
        tracer = Tracer(modules, set(args.block))
        top = modules[args.top]
        outputs = port_bits(top, "scan_out")
        chains = []
        for index in range(len(outputs)):
            start, flops, inversions = tracer.trace(args.top, index)
            if start != index:
                raise NetlistError(f"scan_out[{index}] starts at scan_in[{start}]")
            if not flops:
                raise NetlistError(f"scan_out[{index}] holds no flop")
            chains.append((start, flops, inversions))
            print(f"scan_chains: chain {index} holds {len(flops)} flops, {inversions} inversions", flush=True)

        # Compare the traced chains with the stitching step's record
        problems = 0
        for path in args.chains:
            scan_in, scan_out, names = read_chain_file(path)
            traced = chains[args.first_chain + scan_out][1]
            if scan_in != scan_out or traced != names:
                print(f"scan_chains: {path} differs from the netlist's chain {scan_out} "
                      f"({len(names)} listed, {len(traced)} traced)")
                problems += 1
        if problems:
            raise NetlistError(f"{problems} chain files differ from the netlist")
        if args.chains:
            print(f"scan_chains: {len(args.chains)} chain files agree with the netlist", flush=True)

        flops = [flop for _, chain_flops, _ in chains for flop in chain_flops]
        if len(flops) != len(set(flops)):
            raise NetlistError("a flop sits on two chains")
        present = count_scan_flops(modules, args.top)
        if present != len(flops):
            raise NetlistError(f"{present - len(flops)} of {present} scan flops sit on no chain")
        Path(args.harness).parent.mkdir(parents=True, exist_ok=True)
        write_harness(args.harness, top, chains)
        print(f"scan_chains: {len(chains)} chains, {len(flops)} flops, harness {args.harness}")
    except NetlistError as error:
        print(f"scan_chains: {error}")
        print("FAIL scan_chains")
        return 1
    print("PASS scan_chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
