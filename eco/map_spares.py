#!/usr/bin/env python3
"""Functional change mapped onto the spare cells of a routed layout"""

import argparse
import hashlib
import json
import math
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import derive_patch as patch  # noqa: E402
from layout import LayoutError  # noqa: E402
from netlist import NetlistError, bits, read_netlist  # noqa: E402
from spare_cells import DEFAULT_MIX, CheckError, ClockTrace, GroupReach, Level, used_spares  # noqa: E402

# Spare kinds: the instance suffix, the cell and its pins
SPARE_KINDS = {
    "sdfh": ("SDFHx1", ["D"], "QN"),
    "buf": ("BUFx2", ["A"], "Y"),
    "inv": ("INVx1", ["A"], "Y"),
    "and3": ("AND3x1", ["A", "B", "C"], "Y"),
    "or3": ("OR3x1", ["A", "B", "C"], "Y"),
    "ao22": ("AO22x1", ["A1", "A2", "B1", "B2"], "Y"),
    "oa22": ("OA22x2", ["A1", "A2", "B1", "B2"], "Y"),
    "nand2": ("NAND2x1", ["A", "B"], "Y"),
    "nor2": ("NOR2x1", ["A", "B"], "Y"),
    "tiehi": ("TIEHIx1", [], "H"),
    "tielo": ("TIELOx1", [], "L"),
}
CELL_KIND = {cell: kind for kind, (cell, _, _) in SPARE_KINDS.items()}
SPARE_NAME = re.compile(r"^(spare_g\d+)_([a-z]+\d*)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LIBERTY_GROUPS = ["INVBUF", "SIMPLE", "AO", "OA"]

WIDTH = 2048
BIASES = [0.5, 0.5, 0.125, 0.875, 0.03125, 0.96875]
PROOF_SUPPORT = 22
CLOCK_MOVE_COST_UM = 25.0
SPARE_DISTANCE_UM = 60.0
SCAN_HOLD_CHAIN = ["buf", "inv", "inv"]


class MapError(Exception):
    pass


def say(text):
    print(f"map_spares: {text}", flush=True)


# Layout netlist

class Layout(patch.Design):
    """The routed netlist: scan and spare cells in, physical cells out"""

    def __init__(self, path, functions, top):
        modules = read_netlist([path])
        if top not in modules:
            raise MapError(f"{path}: no module {top}")
        module = modules[top]
        self.path = path
        self.module = module
        self.functions = functions
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.registers = {}
        self.macros = {}
        self.instances = {}
        for inst in module.instances:
            self.instances[inst.name] = inst
            for pin, net in inst.pins.items():
                if net:
                    self.loads.setdefault(net, []).append((inst.name, pin))
            base = patch.CELL_NAME.match(inst.cell)
            if base and PHYSICAL.match(base.group("base")):
                continue
            if base and patch.REGISTER.match(base.group("base")):
                if not SPARE_NAME.match(inst.name):
                    self.registers[patch.register_name(inst.name)] = inst
                if inst.pins.get("QN"):
                    self.drivers[inst.pins["QN"]] = ("register", inst, "QN")
                continue
            if base and base.group("base").startswith("ICG"):
                self.drivers[inst.pins["GCLK"]] = ("gate", inst, "GCLK")
                continue
            if base and base.group("base") in functions:
                self.cells[inst.name] = inst
                for pin in functions[base.group("base")]:
                    if inst.pins.get(pin):
                        self.drivers[inst.pins[pin]] = ("cell", inst, pin)
                continue
            if base:
                raise MapError(f"{path}: no Liberty function for {inst.cell} ({inst.name})")
            self.macros[inst.name] = inst
        self.macro_nets = {}
        for inst in self.macros.values():
            for pin, connected in inst.pins.items():
                pin_bits = bits(module, connected)
                for index, bit in enumerate(pin_bits):
                    if bit not in self.drivers:
                        name = pin if len(pin_bits) == 1 else f"{pin}[{index}]"
                        self.macro_nets.setdefault(bit, (inst.name, name))
        self.inputs = [name for name, direction in module.directions.items() if direction == "input"]
        self.outputs = [name for name, direction in module.directions.items() if direction == "output"]


def kind_of(inst_name):
    match = SPARE_NAME.match(inst_name)
    if not match:
        return None
    suffix = match.group(2)
    return "inv" if suffix.startswith("inv") else suffix


# Signatures and proofs

def cut_key(source):
    if source[0] == "reg":
        return ("reg", patch.register_name(source[1]), source[2])
    return source


def signatures(designs_nets, seed):
    """Simulate the named nets of each design from the same cut values, several biases."""
    rng = random.Random(seed)
    results = [dict() for _ in designs_nets]
    mask = (1 << WIDTH) - 1
    for bias in BIASES:
        cut = {}

        def values(source, cut=cut, bias=bias):
            key = cut_key(source)
            if key not in cut:
                cut[key] = biased(rng, bias)
            return cut[key]

        for index, (design, nets) in enumerate(designs_nets):
            memo = patch.evaluate(design, nets, values, mask)
            for net in nets:
                results[index][net] = results[index].get(net, 0) << WIDTH | memo[net]
    return results


def biased(rng, bias):
    """Random bits that are 1 with about the given chance."""
    words = {0.5: 1, 0.125: 3, 0.875: 3, 0.03125: 5, 0.96875: 5}[bias]
    value = rng.getrandbits(WIDTH)
    for _ in range(words - 1):
        value = value & rng.getrandbits(WIDTH) if bias < 0.5 else value | rng.getrandbits(WIDTH)
    return value


def support(design, net, limit):
    """The cut sources of a net's cone, or None past the limit."""
    found = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        source = design.source(current)
        if source is not None:
            if source[0] != "const":
                found.add(cut_key(source))
                if len(found) > limit:
                    return None
            continue
        kind, inst, pin = design.drivers[current]
        base = patch.CELL_NAME.match(inst.cell).group("base")
        for name in set(re.findall(r"p\['(\w+)'\]", design.functions[base][pin])):
            stack.append(inst.pins[name])
    return found


def exhaustive(design, net, variables):
    """The truth table of a net over the given cut sources."""
    count = len(variables)
    size = 1 << count
    mask = (1 << size) - 1
    patterns = {}
    for index, key in enumerate(variables):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        period = block * 2
        pattern = 0
        for start in range(0, size, period):
            pattern |= unit << start
        patterns[key] = pattern & mask

    def values(source):
        return patterns[cut_key(source)]

    return patch.evaluate(design, [net], values, mask)[net], mask


def prove(first, first_net, second, second_net):
    """Return 'same', 'inverse' or None, by exhaustive evaluation over the joint support."""
    left = support(first, first_net, PROOF_SUPPORT)
    right = support(second, second_net, PROOF_SUPPORT)
    if left is None or right is None:
        return None
    variables = sorted(left | right)
    if len(variables) > PROOF_SUPPORT:
        return None
    first_table, mask = exhaustive(first, first_net, variables)
    second_table, _ = exhaustive(second, second_net, variables)
    if first_table == second_table:
        return "same"
    if first_table == second_table ^ mask:
        return "inverse"
    return None


# Step 1: the residual logic of the change, cut at nets of the layout

def residual(args):
    functions = patch.read_functions(args.lib_dir)
    base = patch.Design(args.base, functions, args.top)
    new = patch.Design(args.new, functions, args.top)
    layout = Layout(args.layout, functions, args.top)
    say(f"base {len(base.registers)} registers, new {len(new.registers)}, layout {len(layout.registers)} "
        f"registers and {len(layout.cells)} gates")

    # Registers that the change adds or whose next state it changes
    removed = sorted(set(base.registers) - set(new.registers))
    if removed:
        raise MapError(f"registers removed: {' '.join(removed[:5])}")
    missing = sorted(set(base.registers) - set(layout.registers))
    if missing:
        raise MapError(f"registers of the base missing in the layout: {' '.join(missing[:5])}")
    added = sorted(set(new.registers) - set(base.registers))
    common = sorted(set(base.registers) & set(new.registers))
    for name in common:
        if patch.clock_of(base, base.registers[name]) != patch.clock_of(new, new.registers[name]):
            raise MapError(f"{name} changes clock")
    observed_base = [base.registers[name].pins["D"] for name in common]
    observed_new = [new.registers[name].pins["D"] for name in common]
    output_bits = [bit for port in new.outputs for bit in patch.base_bits(new, port)
                   if bit in new.drivers and bit in base.drivers]
    base_values, new_values = signatures([(base, observed_base + output_bits), (new, observed_new + output_bits)],
                                         args.seed)
    changed = [name for name in common
               if base_values[base.registers[name].pins["D"]] != new_values[new.registers[name].pins["D"]]]
    for bit in output_bits:
        if base_values[bit] != new_values[bit]:
            raise MapError(f"output {bit} changes outside the registers")
    say(f"{len(added)} new registers: {' '.join(added)}")
    say(f"{len(changed)} registers with a changed next state: {' '.join(changed)}")
    if not added and not changed:
        raise MapError("the new RTL changes no register")

    # Signatures of every layout net outside the spares, and of the new cones
    targets = added + changed
    cone_nets = []
    for name in targets:
        for inst in patch.cone(new, new.registers[name].pins["D"]):
            base_cell = patch.CELL_NAME.match(inst.cell).group("base")
            cone_nets.extend(inst.pins[pin] for pin in functions[base_cell] if inst.pins.get(pin))
    layout_nets = [net for net, (kind, inst, pin) in layout.drivers.items()
                   if kind == "cell" and not SPARE_NAME.match(inst.name)]
    layout_nets += [net for net, (kind, inst, pin) in layout.drivers.items()
                    if kind == "register" and not SPARE_NAME.match(inst.name)]
    layout_values, cone_values = signatures([(layout, layout_nets), (new, cone_nets)], args.seed + 1)
    full = (1 << (WIDTH * len(BIASES))) - 1
    by_value = {}
    for net, value in layout_values.items():
        by_value.setdefault(value, []).append(net)
    say(f"{len(layout_nets)} layout nets and {len(cone_nets)} cone nets simulated")

    # Tap the layout where a net of a new cone already exists, proved over its
    # whole support. With the base's slack at each candidate's driver, the
    # candidate with the most setup slack is taken, so that the new load
    # falls on a net that can carry it.
    slacks = read_slacks(args.tap_slack) if args.tap_slack else None
    taps = {}
    tried = 0
    considered = set()

    def find_tap(net, design=None, value=None):
        nonlocal tried
        design = design or new
        key = (id(design), net)
        if key in taps:
            return taps[key]
        taps[key] = None
        value = cone_values[net] if value is None else value
        candidates = [(net_name, "same") for net_name in by_value.get(value, [])]
        candidates += [(net_name, "inverse") for net_name in by_value.get(value ^ full, [])]
        considered.update(net_name for net_name, _ in candidates)
        for candidate, _ in sorted(candidates, key=lambda item: tap_rank(layout, item[0], slacks)):
            tried += 1
            relation = prove(design, net, layout, candidate)
            if relation:
                taps[key] = (candidate, relation)
                break
        return taps[key]

    # Walk each cone from the register back to the first tapped nets
    gates = {}
    inputs = {}

    def walk(net):
        source = new.source(net)
        if source is not None:
            if source[0] == "const":
                return f"1'b{source[1]}"
            if source[0] == "reg" and patch.register_name(source[1]) in added:
                key = f"new:{patch.register_name(source[1])}"
                inputs[key] = {"kind": "new_register", "register": patch.register_name(source[1]), "pin": source[2]}
                return key
            if source[0] == "reg":
                inst = layout.registers[patch.register_name(source[1])]
                output = inst.pins[source[2]]
                tap = find_tap(output, layout, layout_values[output])
                if tap is None or slacks is None:
                    tap = (output, "same")
                key = f"net:{tap[0]}" if tap[1] == "same" else f"not:{tap[0]}"
                inputs[key] = {"kind": "net", "net": tap[0], "relation": tap[1]}
                return key
            if source[0] == "port":
                key = f"port:{source[1]}"
                inputs[key] = {"kind": "port", "port": source[1]}
                return key
            if source[0] == "macro":
                nets = [bit for bit, item in layout.macro_nets.items() if item == tuple(source[1:])]
                if len(nets) != 1:
                    raise MapError(f"no single layout net for {source}")
                key = f"net:{nets[0]}"
                inputs[key] = {"kind": "net", "net": nets[0], "relation": "same"}
                return key
            raise MapError(f"unexpected source {source}")
        tap = find_tap(net)
        if tap:
            key = f"net:{tap[0]}" if tap[1] == "same" else f"not:{tap[0]}"
            inputs[key] = {"kind": "net", "net": tap[0], "relation": tap[1]}
            return key
        kind, inst, pin = new.drivers[net]
        if inst.name not in gates:
            base_cell = patch.CELL_NAME.match(inst.cell).group("base")
            expression = functions[base_cell][pin]
            operands = {name: walk(inst.pins[name]) for name in set(re.findall(r"p\['(\w+)'\]", expression))}
            gates[inst.name] = {"net": net, "expression": expression, "operands": operands}
        return f"gate:{inst.name}"

    outputs = {}
    for name in targets:
        outputs[name] = walk(new.registers[name].pins["D"])
    say(f"{len(gates)} gates of the new cones stay, {len(inputs)} inputs, {tried} taps tried")
    if args.candidates:
        Path(args.candidates).write_text("".join(f"{name}\n" for name in sorted(considered)))
        say(f"{len(considered)} candidate nets written to {args.candidates}")

    # Write the residual logic for mapping onto the spare kinds
    signal = {}
    for index, key in enumerate(sorted(inputs)):
        signal[key] = f"in_{index}"
    for index, key in enumerate(sorted(gates)):
        signal[f"gate:{key}"] = f"n_{index}"
    for index, name in enumerate(targets):
        signal[f"out:{name}"] = f"out_{index}"

    def verilog_of(key):
        if key.startswith("1'b"):
            return key
        if key.startswith("not:"):
            return f"~{signal[key]}"
        return signal[key]

    lines = ["// Residual logic of the change, for mapping onto the spare kinds", ""]
    ports = [signal[key] for key in sorted(inputs)] + [signal[f"out:{name}"] for name in targets]
    lines.append(f"module eco_residual ({', '.join(ports)});")
    for key in sorted(inputs):
        lines.append(f"  input {signal[key]};")
    for name in targets:
        lines.append(f"  output {signal[f'out:{name}']};")
    for key in sorted(gates):
        lines.append(f"  wire {signal[f'gate:{key}']};")
    for key in sorted(gates):
        gate = gates[key]
        expression = gate["expression"]
        for pin, operand in gate["operands"].items():
            expression = expression.replace(f"p['{pin}']", f"({verilog_of(operand)})")
        expression = expression.replace("-1", "1'b1").replace(" 0 ", " 1'b0 ")
        lines.append(f"  assign {signal[f'gate:{key}']} = {expression};")
    for name in targets:
        lines.append(f"  assign {signal[f'out:{name}']} = {verilog_of(outputs[name])};")
    lines += ["endmodule", ""]
    Path(args.residual).write_text("\n".join(lines))

    # Cells the mapping may not use: every one that is no spare kind
    allowed = {cell for cell, _, _ in SPARE_KINDS.values()}
    names = sorted(f"{name}_ASAP7_75t_R" for name in functions if name not in allowed)
    Path(args.dont_use).write_text("\n".join(names) + "\n")

    # Keep what the assignment needs
    record = {
        "targets": targets,
        "added": added,
        "changed": changed,
        "signal": signal,
        "inputs": inputs,
        "clocks": {name: list(patch.clock_of(new, new.registers[name])) for name in added},
        "new_cells": {name: new.registers[name].cell for name in added},
        "digests": {label: hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]
                    for label, path in (("base", args.base), ("new", args.new), ("layout", args.layout))},
    }
    Path(args.record).write_text(json.dumps(record, indent=1, sort_keys=True))
    say(f"residual logic written to {args.residual}")
    return 0


def tap_rank(layout, net, slacks=None):
    """Port nets last; then the most setup slack where it is known; then gates and buffers before registers."""
    kind, inst, pin = layout.drivers[net]
    port = net in layout.module.directions or net.split("[")[0] in layout.module.directions
    slack = -slacks.get(net, -math.inf) if slacks is not None else 0
    return (port, slack, 0 if kind == "cell" else 1, net)


def read_slacks(path):
    """{net: setup slack at its driver, ps} from the timer's report; every line must parse."""
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3 or words[0] != "slack":
            raise MapError(f"{path}:{number}: unparsed line {line[:60]!r}")
        try:
            slacks[words[1]] = float(words[2])
        except ValueError:
            if words[2] != "INF":
                raise MapError(f"{path}:{number}: unparsed slack {words[2]!r}")
            slacks[words[1]] = math.inf
    if not slacks:
        raise MapError(f"{path}: no slack read")
    return slacks


# Step 2: the mapped residual assigned to spares

def corner(components, instance):
    item = components.get(instance)
    if not item or not item["location"]:
        raise MapError(f"{instance} is not placed")
    return item["location"][:2]


def anchor(layout, level, net):
    """Where the layout holds a net: its driver's corner, or its pin."""
    if net in layout.drivers:
        kind, inst, pin = layout.drivers[net]
        return corner(level.design["components"], inst.name)
    pin = level.design["pins"].get(net)
    if pin and pin["location"]:
        return pin["location"]
    raise MapError(f"net {net} has neither a driver nor a pin")


def connections(item):
    if "pins" in item:
        return list(item["pins"].values())
    return [signal_name for signal_name in (item["d"], item.get("q")) if signal_name]


def place(objects, fixed):
    """Place every object at the centre of its connections: the fixed ends and the other objects."""
    for item in objects:
        item["position"] = item.get("pinned")
    for sweep in range(4):
        for item in objects:
            if item.get("pinned"):
                continue
            points = []
            for signal_name in connections(item):
                points.extend(fixed.get(signal_name, []))
                points.extend(other["position"] for other in objects if other is not item
                              and other["position"] is not None and signal_name in connections(other))
            if points:
                item["position"] = (sum(point[0] for point in points) / len(points),
                                    sum(point[1] for point in points) / len(points))
    for item in objects:
        if item["position"] is None:
            raise MapError(f"{item['name']}: no connection with a place")


def free_spares(level, used):
    """The unused spares of each kind but the ties, in the layout's order."""
    free = {}
    for name in level.spares:
        kind = kind_of(name)
        if kind and kind not in ("tiehi", "tielo") and name not in used:
            free.setdefault(kind, []).append(name)
    return free


def pick_spare(item, free, where, groups, clocks, limit):
    """Take a spare for an object, and return it with its distance and the clock leaf that a flop moves to."""
    kind = item["kind"]
    if not free.get(kind):
        raise MapError(f"no free spare of kind {kind} for {item['name']}")
    ranked = []
    nearest = math.inf
    for spare in free[kind]:
        x, y = where(spare)
        distance = math.hypot(x - item["position"][0], y - item["position"][1])
        cost = distance
        move = None
        if kind == "sdfh":
            port, root, _ = clocks.of(spare)
            # A flop stays with its clock, whose scan chain it shares
            if item["clock"][0] != "port" or port != item["clock"][1]:
                continue
            if root != tuple(item["clock"]):
                move = clocks.leaf(item["clock"], (x, y))
                cost += CLOCK_MOVE_COST_UM + move[1]
        nearest = min(nearest, distance)
        if distance > limit:
            continue

        # A group that is not complete first, then one that stays complete,
        # then the break that leaves the complete groups the least reach
        group = groups.group_of(spare)
        breaks = groups.breaks(spare)
        reach_left = groups.worst(without=group) if breaks else groups.worst()
        ranked.append((breaks, reach_left, groups.complete(group), cost, spare, distance, move))
    if nearest == math.inf:
        raise MapError(f"no free spare of kind {kind} on the clock of {item['name']}")
    if not ranked:
        raise MapError(f"{item['name']}: the nearest {kind} spare is {nearest:.1f} um away, past {limit} um")
    spare, distance, move = min(ranked)[4:]
    free[kind].remove(spare)
    groups.take(spare)
    return spare, distance, move


def assign_spares(objects, free, where, groups, clocks, limit):
    """Give every object a spare, flops first, then the scarcest kinds; return the flops' clock moves."""
    moves = []
    order = sorted(objects, key=lambda item: (item["kind"] != "sdfh", len(free.get(item["kind"], [])), item["name"]))
    for item in order:
        item["spare"], item["distance"], move = pick_spare(item, free, where, groups, clocks, limit)
        if move:
            moves.append((item, move[0]))
    return moves


def hold_chain(flop, free, where, groups, clocks, limit):
    """Spares for the scan input of a flop moved to a later clock leaf."""
    chain = []
    for index, kind in enumerate(SCAN_HOLD_CHAIN):
        item = {"name": f"scan_hold_{flop}_{index}", "kind": kind, "position": where(flop)}
        item["spare"], item["distance"], _ = pick_spare(item, free, where, groups, clocks, limit)
        chain.append(item)
    return chain


def assign(args):
    if not args.def_file or not args.lef:
        raise MapError("assign needs the base layout's DEF (--def) and LEFs (--lef)")
    record = json.loads(Path(args.record).read_text())
    functions = patch.read_functions(args.lib_dir)
    layout = Layout(args.layout, functions, args.top)
    level = Level(args.def_file, args.lef)
    components = level.design["components"]
    pins = level.design["pins"]
    mapped = read_netlist([args.mapped])
    if "eco_residual" not in mapped:
        raise MapError(f"{args.mapped}: no module eco_residual")
    module = mapped["eco_residual"]
    if module.assigns:
        for alias, source in module.assigns:
            raise MapError(f"{args.mapped}: assign {alias} = {source}; the mapping must end in cells")

    def where(instance):
        return corner(components, instance)

    # Free spares by kind, and the complete groups with their reach
    used = used_spares(level)
    if used:
        say(f"{len(used)} spares of the layout are in use already and are left out")
    free = free_spares(level, used)
    counts_before = {kind: len(names) for kind, names in free.items()}
    groups = GroupReach(level.spares, level.registers, DEFAULT_MIX.split(), used)
    clocks = ClockTrace(level)
    complete_before = set(groups.distances)
    reach_before = groups.worst()
    say(f"{len(complete_before)} complete spare groups, reach {reach_before:.1f} um")

    # Signals of the mapped netlist and of the layout
    reverse = {value: key for key, value in record["signal"].items()}

    def layout_net(signal_name):
        key = reverse.get(signal_name)
        if key is None or key.startswith("out:"):
            return None
        if key.startswith("net:") or key.startswith("not:"):
            return key[4:]
        if key.startswith("port:"):
            return key[5:]
        if key.startswith("new:"):
            return key
        raise MapError(f"input {key} is not a plain net")

    # Gates of the mapped residual
    gates = []
    for inst in module.instances:
        base = patch.CELL_NAME.match(inst.cell)
        cell = base.group("base") if base else inst.cell
        if cell not in CELL_KIND:
            raise MapError(f"the mapping used {inst.cell}, which is no spare kind")
        gates.append({"name": inst.name, "kind": CELL_KIND[cell], "pins": dict(inst.pins)})
    say(f"mapped residual: {len(gates)} gates")

    # A port is read through a spare buffer beside its pin, as the flow buffers every port
    for port in module.ports:
        key = reverse.get(port)
        if key is None or not key.startswith("port:"):
            continue
        buffered = f"{port}_buffered"
        for gate in gates:
            for pin, signal_name in gate["pins"].items():
                if signal_name == port:
                    gate["pins"][pin] = buffered
        location = pins.get(key[5:], {}).get("location")
        if not location:
            raise MapError(f"port {key[5:]} has no placed pin")
        gates.append({"name": f"port_buffer_{key[5:]}", "kind": "buf", "pins": {"A": port, "Y": buffered},
                      "pinned": location})

    # Registers of the change
    registers = []
    for name in record["added"]:
        registers.append({"name": name, "kind": "sdfh", "clock": record["clocks"][name],
                          "d": record["signal"][f"out:{name}"], "q": record["signal"].get(f"new:{name}")})
    changed = {record["signal"][f"out:{name}"]: name for name in record["changed"]}

    # Fixed ends: the changed registers' D pins and the layout nets read
    fixed = {}
    for signal_name, name in changed.items():
        fixed.setdefault(signal_name, []).append(where(layout.registers[name].name))
    for port in module.ports:
        net = layout_net(port)
        if net and not net.startswith("new:"):
            fixed.setdefault(port, []).append(anchor(layout, level, net))

    # Place every object, then give each a spare
    objects = gates + registers
    place(objects, fixed)
    moves = assign_spares(objects, free, where, groups, clocks, args.reach)
    clock_moves = [(item["spare"], layout.instances[item["spare"]].pins["CLK"], leaf) for item, leaf in moves]

    # A flop moved to a later clock leaf reads its scan input through a short
    # chain of spares (a buffer and an inverter pair), which keeps the hold
    # margin of the chain's hop into it
    hold_buffers = []
    for item, leaf in moves:
        signal_name = layout.instances[item["spare"]].pins["SI"]
        for index, link in enumerate(hold_chain(item["spare"], free, where, groups, clocks, args.reach)):
            link["pins"] = {"A": signal_name, "Y": link["name"]}
            if index == 0:
                link["layout_inputs"] = {"A"}
            hold_buffers.append(link)
            signal_name = link["name"]
        item["si"] = signal_name
    objects = objects + hold_buffers
    broken = sorted(complete_before - set(groups.distances))
    say(f"{len(broken)} complete groups broken ({' '.join(broken)}), {len(groups.distances)} left, "
        f"reach {groups.worst():.1f} um")

    # Nets: mapped signals become layout nets
    new_nets = {}

    def resolve(signal_name):
        net = layout_net(signal_name)
        if net is None:
            if signal_name not in new_nets:
                new_nets[signal_name] = f"eco_net_{len(new_nets)}"
            return new_nets[signal_name]
        if net.startswith("new:"):
            register = next(item for item in registers if item["name"] == net[4:])
            return layout.instances[register["spare"]].pins["QN"]
        return net

    for name in record["added"]:
        signal_name = record["signal"][f"out:{name}"]
        if layout_net(signal_name) is not None:
            raise MapError(f"the D input of {name} is a plain layout net; a buffer is needed")

    lines = [
        "# ECO patch on the spare cells",
        "# Generated by eco/map_spares.py from the synthesized base and new netlists and the routed",
        f"# layout (sha256 {record['digests']['base']}, {record['digests']['new']} and {record['digests']['layout']});",
        "# make eco-patch rebuilds it. Nets named eco_net_N are new, the others are nets of the layout.",
        "",
    ]
    kinds = {}
    for item in objects:
        kinds[item["kind"]] = kinds.get(item["kind"], 0) + 1
    lines.append("# spares used: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    lines.append(f"# worst distance from a spare to the centre of its connections: "
                 f"{max(item['distance'] for item in objects):.1f} um")
    lines.append(f"# complete spare groups: {len(complete_before)} before, {len(groups.distances)} after; "
                 f"reach {reach_before:.1f} um before, {groups.worst():.1f} um after")
    lines += ["", "# spare cell, kind, register or mapped gate, and its pins", "set eco_spares {"]
    for item in sorted(objects, key=lambda entry: entry["spare"]):
        if item["kind"] == "sdfh":
            pin_words = f"D {resolve(item['d'])}"
            if "si" in item:
                pin_words += f" SI {resolve(item['si'])}"
            label = item["name"]
        else:
            cell, inputs, output = SPARE_KINDS[item["kind"]]
            mapped_pins = item["pins"]
            words = []
            for pin in inputs + [output]:
                if pin not in mapped_pins or not mapped_pins[pin]:
                    raise MapError(f"{item['name']}: pin {pin} is not connected in the mapping")
                if pin in item.get("layout_inputs", ()):
                    words.append(f"{pin} {mapped_pins[pin]}")
                else:
                    words.append(f"{pin} {resolve(mapped_pins[pin])}")
            pin_words = " ".join(words)
            label = item["name"]
        lines.append(f"    {{{item['spare']} {item['kind']} {{{label}}} {{{pin_words}}}}}")
    lines += ["}", "", "# registers of the layout whose D input is replaced", "set eco_changed {"]
    for signal_name, name in sorted(changed.items(), key=lambda entry: entry[1]):
        lines.append(f"    {{{{{layout.registers[name].name}}} {resolve(signal_name)}}}")
    lines += ["}", "", "# spare flops moved to a clock leaf of their register's clock: flop, old net, new net",
              "set eco_clock_moves {"]
    for spare, old, new_net in clock_moves:
        lines.append(f"    {{{spare} {old} {new_net}}}")
    lines += ["}", ""]
    Path(args.patch).write_text("\n".join(lines))
    after = {kind: counts_before.get(kind, 0) - kinds.get(kind, 0) for kind in counts_before}
    say("spares used: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    say("spares left: " + ", ".join(f"{count} {kind}" for kind, count in sorted(after.items())))
    for spare, old, new_net in clock_moves:
        say(f"clock of {spare} moves from {old} to {new_net}")
    say(f"patch written to {args.patch}")
    return 0


# Step 3: a committed patch against the layout

PATCH_LIST = re.compile(r"^set (eco_spares|eco_changed|eco_clock_moves) \{$")
SPARE_ENTRY = re.compile(r"^\s*\{(\S+) (\S+) \{(.*?)\} \{(.*)\}\}$")
CHANGED_ENTRY = re.compile(r"^\s*\{\{(.*?)\} (\S+)\}$")
MOVE_ENTRY = re.compile(r"^\s*\{(\S+) (\S+) (\S+)\}$")


def read_patch(path):
    """The three lists of a patch, line by line; anything else fails."""
    lists = {"eco_spares": [], "eco_changed": [], "eco_clock_moves": []}
    current = None
    patterns = {"eco_spares": SPARE_ENTRY, "eco_changed": CHANGED_ENTRY, "eco_clock_moves": MOVE_ENTRY}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        start = PATCH_LIST.match(line)
        if start and current is None:
            current = start.group(1)
            continue
        if line == "}" and current is not None:
            current = None
            continue
        match = patterns[current].match(line) if current else None
        if not match:
            raise MapError(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
        lists[current].append(match.groups())
    if current is not None:
        raise MapError(f"{path}: list {current} is not closed")
    return lists


def check(args):
    functions = patch.read_functions(args.lib_dir)
    layout = Layout(args.layout, functions, args.top)
    lists = read_patch(args.patch)
    if not lists["eco_spares"]:
        raise MapError(f"{args.patch} uses no spare")
    seen = set()
    nets = set(layout.loads) | set(layout.drivers)
    for port in layout.inputs + layout.outputs:
        nets.update(patch.base_bits(layout, port))
    for spare, kind, label, pin_words in lists["eco_spares"]:
        inst = layout.instances.get(spare)
        if inst is None or kind_of(spare) is None:
            raise MapError(f"{spare} is not a spare cell of the layout")
        if kind_of(spare) != kind or kind not in SPARE_KINDS:
            raise MapError(f"{spare} is no spare of kind {kind}")
        if spare in seen:
            raise MapError(f"{spare} is used twice")
        seen.add(spare)
        cell, inputs, output = SPARE_KINDS[kind]
        words = pin_words.split()
        given = dict(zip(words[::2], words[1::2]))
        expected = set(inputs) | ({output} if kind != "sdfh" else set())
        if kind == "sdfh" and "SI" in given:
            expected.add("SI")
        if set(given) != expected:
            raise MapError(f"{spare} ({kind}) connects {sorted(given)}, not {sorted(expected)}")
        for net in given.values():
            if net not in nets and not net.startswith("eco_net_"):
                raise MapError(f"{spare}: net {net} is not in the layout")
    for register, net in lists["eco_changed"]:
        if register not in layout.instances or patch.register_name(register) not in layout.registers:
            raise MapError(f"{register} is not a register of the layout")
        if not net.startswith("eco_net_"):
            raise MapError(f"{register}: new D net {net} is not a patch net")
    for spare, old, new_net in lists["eco_clock_moves"]:
        if spare not in seen or kind_of(spare) != "sdfh":
            raise MapError(f"clock move of {spare}, which is no used spare flop")
        if layout.instances[spare].pins.get("CLK") != old:
            raise MapError(f"{spare} is clocked by {layout.instances[spare].pins.get('CLK')}, not {old}")
        if new_net not in nets:
            raise MapError(f"clock net {new_net} is not in the layout")
    say(f"{args.patch}: {len(seen)} spares, {len(lists['eco_changed'])} changed registers and "
        f"{len(lists['eco_clock_moves'])} clock moves match the layout")
    return 0


# Step 4: a committed patch, to fit again on another layout's spares

def points(args):
    """Write where the signals of a committed patch meet its base layout."""
    if not args.def_file or not args.lef or not args.points:
        raise MapError("points needs the base layout's DEF (--def) and LEFs (--lef), and --points")
    functions = patch.read_functions(args.lib_dir)
    layout = Layout(args.layout, functions, args.top)
    level = Level(args.def_file, args.lef)
    components = level.design["components"]
    clocks = ClockTrace(level)
    lists = read_patch(args.patch)
    moved = {spare: new_net for spare, old, new_net in lists["eco_clock_moves"]}

    # New registers: the root of their clock and the net on their output
    registers = []
    outputs = set()
    for spare, kind, label, pin_words in lists["eco_spares"]:
        if kind != "sdfh":
            continue
        if spare not in layout.instances:
            raise MapError(f"{spare} is not a cell of {args.layout}")
        port, root, reason = clocks.source(moved.get(spare, layout.instances[spare].pins["CLK"]))
        if port is None:
            raise MapError(f"clock of {spare}: {reason}")
        output = layout.instances[spare].pins["QN"]
        outputs.add(output)
        registers.append(f"register {label} {root[0]} {root[1]} {output}")

    # Fixed ends: the layout nets that the cells read, and the registers whose D input changes
    fixed = {}
    for spare, kind, label, pin_words in lists["eco_spares"]:
        if label.startswith("scan_hold_"):
            continue
        words = pin_words.split()
        for pin, net in zip(words[::2], words[1::2]):
            if pin != "SI" and not net.startswith("eco_net_") and net not in outputs:
                fixed[net] = anchor(layout, level, net)
    for register, net in lists["eco_changed"]:
        fixed[net] = corner(components, register)

    digests = [hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16] for path in (args.patch, args.def_file)]
    lines = [
        f"# Connection points of {args.patch} on its base layout",
        f"# Generated by eco/map_spares.py points from the patch and the base layout's DEF (sha256 {digests[1]});",
        "# make spare-eco-points rebuilds it.",
        "# A point is the corner of the cell that drives a signal, the pin of a port, or the corner of a",
        "# register whose D input the patch drives, in um. A register line gives the root of a new",
        "# register's clock and the layout net on its output.",
        "",
        f"patch {digests[0]}",
    ]
    lines += sorted(registers)
    lines += [f"point {net} {x:.3f} {y:.3f}" for net, (x, y) in sorted(fixed.items())]
    Path(args.points).write_text("\n".join(lines) + "\n")
    say(f"{len(registers)} registers and {len(fixed)} points written to {args.points}")
    return 0


def read_points(path):
    """The patch digest, fixed ends and new registers of a points file; anything else fails."""
    digest = None
    fixed = {}
    registers = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "patch" and len(words) == 2:
                digest = words[1]
            elif words[0] == "point" and len(words) == 4:
                fixed.setdefault(words[1], []).append((float(words[2]), float(words[3])))
            elif words[0] == "register" and len(words) == 5:
                registers[words[1]] = ([words[2], words[3]], words[4])
            else:
                raise ValueError
        except ValueError:
            raise MapError(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
    if digest is None:
        raise MapError(f"{path}: no patch line")
    return digest, fixed, registers


def patch_objects(patch_path, points_path):
    """The cells of a committed patch as objects to place again, and the fixed ends of their signals."""
    lists = read_patch(patch_path)
    digest, fixed, registers = read_points(points_path)
    if digest != hashlib.sha256(Path(patch_path).read_bytes()).hexdigest()[:16]:
        raise MapError(f"{points_path} holds the points of another patch than {patch_path}")
    outputs = {output for _, output in registers.values()}
    objects = []
    for spare, kind, label, pin_words in lists["eco_spares"]:
        # The fit adds its own scan input chain to each flop that it moves
        if label.startswith("scan_hold_"):
            continue
        words = pin_words.split()
        given = dict(zip(words[::2], words[1::2]))
        if kind == "sdfh":
            if label not in registers:
                raise MapError(f"{points_path}: no register line for {label}")
            clock, output = registers[label]
            item = {"name": label, "kind": kind, "clock": clock, "d": given.get("D"), "q": output}
        else:
            item = {"name": label, "kind": kind, "pins": given}
            if label.startswith("port_buffer_"):
                item["pinned"] = fixed.get(given.get("A"), [None])[0]
        for signal_name in connections(item):
            if not signal_name.startswith("eco_net_") and signal_name not in outputs and signal_name not in fixed:
                raise MapError(f"{points_path}: no point for {signal_name}, read by {label}")
        objects.append(item)
    return objects, fixed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["residual", "assign", "check", "points"])
    parser.add_argument("--base", help="synthesized netlist of the base release")
    parser.add_argument("--new", help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed base layout")
    parser.add_argument("--def", dest="def_file", help="DEF of the routed base layout")
    parser.add_argument("--lef", nargs="+", help="technology, cell and block LEFs of the base layout")
    parser.add_argument("--top", default="beaulor_mxe")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--residual", help="Verilog of the residual logic")
    parser.add_argument("--candidates", help="layout nets that were tap candidates, to write")
    parser.add_argument("--tap-slack", help="setup slack at each candidate net's driver, from the timer")
    parser.add_argument("--dont-use", help="cells that the mapping may not use")
    parser.add_argument("--record", help="JSON passed from the first step to the second")
    parser.add_argument("--mapped", help="mapped residual netlist")
    parser.add_argument("--reach", type=float, default=SPARE_DISTANCE_UM, help="farthest spare taken, in um")
    parser.add_argument("--patch", help="Tcl patch to write, or to check or locate")
    parser.add_argument("--points", help="where the patch's signals meet its base layout, to write")
    args = parser.parse_args()
    try:
        if args.step == "residual":
            return residual(args)
        if args.step == "check":
            return check(args)
        if args.step == "points":
            return points(args)
        return assign(args)
    except (MapError, CheckError, patch.PatchError, NetlistError, LayoutError, OSError, KeyError) as error:
        say(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
