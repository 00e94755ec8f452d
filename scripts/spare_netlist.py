#!/usr/bin/env python3
"""Synthesized netlist with the layout's spare cells"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout import LayoutError, read_def, read_lef_macros  # noqa: E402
from netlist import NetlistError, read_netlist  # noqa: E402

SPARE_NAME = re.compile(r"^spare_g\d+_\w+$")
GROUP_NAME = re.compile(r"^(spare_g\d+)_")
TREE_BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SPARE_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")

# The layout swaps every synthesized DFFHQN for its scan twin, so a spare
# flop goes into the synthesized netlist as the plain flop.
SYNTH_FLOP = "DFFHQNx1_ASAP7_75t_R"


class SpareError(Exception):
    pass


def escaped(name):
    """A Verilog identifier for a name, escaped where it needs to be."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def clock_source(flop, design, macros):
    """Follow a spare flop's clock back to a port or a clock gate's instance."""
    connections = design["nets"]
    pin_nets = design["pin_nets"]
    instance, pin = flop, "CLK"
    for _ in range(32):
        net = pin_nets.get((instance, pin))
        if net is None:
            raise SpareError(f"{instance}/{pin} is on no net")
        drivers = []
        for other, other_pin in connections[net]:
            if other == "PIN":
                return ("port", other_pin)
            master = design["components"][other]["master"]
            direction = macros.get(master, {}).get("pins", {}).get(other_pin, {}).get("direction")
            if direction == "OUTPUT":
                drivers.append((other, master))
        if len(drivers) != 1:
            raise SpareError(f"the clock net {net} of {flop} has {len(drivers)} drivers")
        instance, master = drivers[0]
        if CLOCK_GATE.match(master):
            return ("gate", instance)
        if not TREE_BUFFER.match(master):
            raise SpareError(f"the clock of {flop} passes {instance} ({master}), neither a buffer nor a clock gate")
        pin = "A"
    raise SpareError(f"the clock of {flop} was not traced within 32 cells")


def is_used(name, master, design, macros):
    """A spare whose inputs left its group's tie net, or whose output drives a net."""
    group = GROUP_NAME.match(name).group(1)
    tie = f"{group}_tie_lo"
    pins = macros.get(master, {}).get("pins")
    if pins is None:
        raise SpareError(f"no LEF pins for {master}")
    for pin, shape in pins.items():
        if shape["use"] in ("POWER", "GROUND") or pin in ("CLK", "SE", "SI"):
            continue
        net = design["pin_nets"].get((name, pin))
        if shape["direction"] == "INPUT" and net != tie:
            return True
        if shape["direction"] == "OUTPUT" and net is not None and not SPARE_FLOP.match(master) \
                and name != f"{group}_tielo":
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="a layout with the spare cells")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        print(f"spare_netlist: reading {args.netlist} and {args.def_path}", flush=True)
        modules = read_netlist([args.netlist])
        if args.top not in modules:
            raise SpareError(f"no module {args.top} in {args.netlist}")
        top = modules[args.top]
        instances = {instance.name: instance for instance in top.instances}
        macros = read_lef_macros(args.lef)
        design = read_def(args.def_path, connectivity=True)
        design["pin_nets"] = {connection: net for net, connections in design["nets"].items()
                              for connection in connections}
        spares = {name: item["master"] for name, item in design["components"].items() if SPARE_NAME.match(name)}
        if not spares:
            raise SpareError(f"no spare cells in {args.def_path}")

        # Leave out the spares that a change has connected: the synthesized
        # netlist of the changed RTL holds their logic
        used = sorted(name for name in spares if is_used(name, spares[name], design, macros))
        for name in used:
            del spares[name]
        if used:
            print(f"spare_netlist: {len(used)} spare cells are connected and left out: {' '.join(used)}", flush=True)
        clashes = sorted(name for name in spares if name in instances)
        if clashes:
            raise SpareError(f"the synthesized netlist already holds {clashes[0]}")

        # Build each group: its tie net, its gates and its flop
        lines = ["", "  // Spare cells of the layout, added by scripts/spare_netlist.py"]
        wires = []
        groups = sorted({GROUP_NAME.match(name).group(1) for name in spares})
        for group in groups:
            tie = f"{group}_tie_lo"
            wires.append(f"  wire {tie};")
            members = sorted(name for name in spares if name.startswith(group + "_"))
            if f"{group}_tielo" not in members:
                raise SpareError(f"group {group} has no TIELO")
            for name in members:
                master = spares[name]
                pins = macros.get(master, {}).get("pins")
                if pins is None:
                    raise SpareError(f"no LEF pins for {master}")
                if SPARE_FLOP.match(master):
                    kind, source = clock_source(name, design, macros)
                    if kind == "port":
                        clock = escaped(source)
                    else:
                        gate = instances.get(source)
                        if gate is None or "GCLK" not in gate.pins:
                            raise SpareError(f"the clock gate {source} of {name} is not in the synthesized netlist")
                        clock = gate.pins["GCLK"] + " "
                    lines.append(f"  {SYNTH_FLOP} {escaped(name)} (.CLK({clock}), .D({tie}), .QN());")
                    continue
                connections = []
                for pin, shape in sorted(pins.items()):
                    if shape["use"] in ("POWER", "GROUND"):
                        continue
                    if shape["direction"] == "INPUT":
                        connections.append(f".{pin}({tie})")
                    elif shape["direction"] == "OUTPUT":
                        connections.append(f".{pin}({tie})" if name == f"{group}_tielo" else f".{pin}()")
                lines.append(f"  {master} {escaped(name)} ({', '.join(connections)});")

        # Insert them before the top module's end
        text = Path(args.netlist).read_text()
        start = re.search(rf"^\s*module\s+{re.escape(args.top)}\b", text, re.M)
        if not start:
            raise SpareError(f"no module {args.top} in {args.netlist}")
        end = text.find("endmodule", start.end())
        if end < 0:
            raise SpareError(f"module {args.top} has no end")
        header = f"// Generated by scripts/spare_netlist.py from {Path(args.netlist).name} and the spare cells of {Path(args.def_path).name}\n"
        text = header + text[:end] + "\n".join(wires + lines) + "\n" + text[end:]
        Path(args.out).write_text(text)
        print(f"spare_netlist: {len(spares)} spare cells in {len(groups)} groups added, {args.out} written", flush=True)
    except (SpareError, LayoutError, NetlistError, OSError) as error:
        print(f"spare_netlist: {error}", flush=True)
        print("FAIL spare_netlist", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
