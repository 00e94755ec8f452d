#!/usr/bin/env python3
"""Functional ECO patch between two synthesized netlists"""

import argparse
import gzip
import hashlib
import os
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from netlist import NetlistError, bits, read_netlist  # noqa: E402

LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
CELL_NAME = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavour>R|L|SL)$")
REGISTER = re.compile(r"^(DFFHQN|SDFH)x\d+$")
WIDTH = 2048
ROUNDS = 4


class PatchError(Exception):
    pass


def read_functions(lib_dir):
    """Return {base cell name: {output pin: Python expression}} from the RVT Liberty."""
    functions = {}
    for group in LIBERTY_GROUPS:
        found = sorted(Path(lib_dir).glob(f"asap7sc7p5t_{group}_RVT_SS_*.lib*"))
        if not found:
            raise PatchError(f"no {group} RVT SS Liberty in {lib_dir}")
        opener = gzip.open if str(found[0]).endswith(".gz") else open
        with opener(found[0], "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = cell_match.group(1)
            base = CELL_NAME.match(name)
            if not base:
                continue
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            outputs = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_match.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_match.group(2))
                if direction and direction.group(1) == "output" and function:
                    outputs[pin_match.group(1)] = to_python(function.group(1))
            functions[base.group("base")] = outputs
    return functions


def to_python(function):
    """Translate a Liberty function into a Python bitwise expression."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]|\S", function)
    out = []
    previous_operand = False
    for token in tokens:
        operand_start = re.match(r"[A-Za-z_(!01]", token) is not None
        if operand_start and previous_operand:
            out.append("&")
        if token == "!":
            out.append("~")
            previous_operand = False
        elif token == "'":
            if not out or not out[-1].startswith("p["):
                raise PatchError(f"postfix complement after a group: {function}")
            out[-1] = f"(~{out[-1]})"
            previous_operand = True
        elif token in ("0", "1"):
            out.append("0" if token == "0" else "-1")
            previous_operand = True
        elif token in ("*", "&"):
            out.append("&")
            previous_operand = False
        elif token in ("+", "|"):
            out.append("|")
            previous_operand = False
        elif token == "^":
            out.append("^")
            previous_operand = False
        elif token == "(":
            out.append("(")
            previous_operand = False
        elif token == ")":
            out.append(")")
            previous_operand = True
        elif re.match(r"[A-Za-z_]\w*$", token):
            out.append(f"p['{token}']")
            previous_operand = True
        else:
            raise PatchError(f"unparsed Liberty function: {function}")
    return " ".join(out)


class Design:
    """One flat netlist: cells, drivers and registers"""

    def __init__(self, path, functions, top):
        modules = read_netlist([path])
        if top not in modules:
            raise PatchError(f"{path}: no module {top}")
        module = modules[top]
        self.path = path
        self.module = module
        self.functions = functions
        self.cells = {}
        self.drivers = {}
        self.registers = {}
        self.macros = {}
        for alias, source in module.assigns:
            raise PatchError(f"{path}: assign {alias} = {source} is not expected in a synthesized top")
        for inst in module.instances:
            base = CELL_NAME.match(inst.cell)
            if base and REGISTER.match(base.group("base")):
                self.registers[register_name(inst.name)] = inst
                if inst.pins.get("QN"):
                    self.drivers[inst.pins["QN"]] = ("register", inst, "QN")
                continue
            if base and base.group("base").startswith("ICG"):
                self.drivers[inst.pins["GCLK"]] = ("gate", inst, "GCLK")
                continue
            if base and base.group("base") in functions:
                self.cells[inst.name] = inst
                for pin in functions[base.group("base")]:
                    if pin in inst.pins and inst.pins[pin]:
                        self.drivers[inst.pins[pin]] = ("cell", inst, pin)
                continue
            if base:
                raise PatchError(f"{path}: no Liberty function for {inst.cell} ({inst.name})")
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

    def source(self, net):
        """Name a net that the patch takes from the rest of the design, or None for logic."""
        if re.match(r"^1'b[01]$", net):
            return ("const", net[-1])
        if net in self.drivers:
            kind, inst, pin = self.drivers[net]
            if kind == "register":
                return ("reg", inst.name, pin)
            if kind == "gate":
                return ("gate", inst.name, pin)
            return None
        if net in self.macro_nets:
            return ("macro",) + self.macro_nets[net]
        return ("port", net)


def register_name(instance):
    """The RTL name of a register instance, without the synthesis suffix."""
    return re.sub(r"\$_\w+_$", "", instance)


def evaluate(design, targets, values, mask):
    """Evaluate the nets in targets from the cut values; return {net: int}."""
    memo = {}
    for net in targets:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = design.source(current)
            if source is not None:
                if source[0] == "const":
                    memo[current] = mask if source[1] == "1" else 0
                else:
                    memo[current] = values(source)
                stack.pop()
                continue
            kind, inst, pin = design.drivers[current]
            base = CELL_NAME.match(inst.cell).group("base")
            expression = design.functions[base][pin]
            needed = [inst.pins[name] for name in re.findall(r"p\['(\w+)'\]", expression)]
            missing = [item for item in needed if item not in memo]
            if missing:
                stack.extend(missing)
                continue
            pins = {name: memo[inst.pins[name]] for name in re.findall(r"p\['(\w+)'\]", expression)}
            memo[current] = eval(expression, {}, {"p": pins}) & mask
            stack.pop()
    return memo


def cone(design, net):
    """Cells between a net and the cut, in order from the cut."""
    order = []
    seen = set()
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if design.source(current) is not None:
            continue
        kind, inst, pin = design.drivers[current]
        if expanded:
            if inst.name not in seen:
                seen.add(inst.name)
                order.append(inst)
            continue
        if inst.name in seen:
            continue
        stack.append((current, True))
        base = CELL_NAME.match(inst.cell).group("base")
        for name in sorted(set(re.findall(r"p\['(\w+)'\]", design.functions[base][pin]))):
            stack.append((inst.pins[name], False))
    return order


def clock_of(design, inst):
    net = inst.pins["CLK"]
    if net in design.drivers and design.drivers[net][0] == "gate":
        return ("gate", design.drivers[net][1].name)
    if net in design.inputs:
        return ("port", net)
    raise PatchError(f"{inst.name}: clock net {net} is neither a port nor a clock gate")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of the base release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--top", default="beaulor_mxe")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patch", required=True, help="Tcl patch to write")
    args = parser.parse_args()

    try:
        functions = read_functions(args.lib_dir)
        print(f"derive_patch: {len(functions)} cell functions read")
        base = Design(args.base, functions, args.top)
        new = Design(args.new, functions, args.top)
    except (PatchError, NetlistError, OSError) as error:
        print(f"derive_patch: FAIL: {error}")
        return 1
    print(f"derive_patch: base {len(base.registers)} registers, {len(base.cells)} gates; "
          f"new {len(new.registers)} registers, {len(new.cells)} gates")

    # Compare ports, clock gates, macros and clocks
    problems = []
    if sorted(base.module.ports) != sorted(new.module.ports):
        problems.append("the ports differ")
    base_gates = sorted(inst.name for kind, inst, pin in base.drivers.values() if kind == "gate")
    new_gates = sorted(inst.name for kind, inst, pin in new.drivers.values() if kind == "gate")
    if base_gates != new_gates:
        problems.append("the clock gates differ")
    if sorted(base.macros) != sorted(new.macros):
        problems.append("the macros differ")
    removed = sorted(set(base.registers) - set(new.registers))
    if removed:
        problems.append(f"registers removed: {', '.join(removed[:5])}")
    for name in sorted(set(base.registers) & set(new.registers)):
        if clock_of(base, base.registers[name]) != clock_of(new, new.registers[name]):
            problems.append(f"{name} changes clock")
        if re.sub(r"x\d+_", "_", base.registers[name].cell) != re.sub(r"x\d+_", "_", new.registers[name].cell):
            problems.append(f"{name} changes from {base.registers[name].cell} to {new.registers[name].cell}")
    if problems:
        for problem in problems:
            print(f"derive_patch: FAIL: {problem}")
        return 1
    added = sorted(set(new.registers) - set(base.registers))
    print(f"derive_patch: {len(added)} new registers: {' '.join(added)}")

    # Find the registers and outputs whose next state changed, by random
    # simulation of both netlists from the same cut values
    rng = random.Random(args.seed)
    mask = (1 << WIDTH) - 1
    common = sorted(set(base.registers) & set(new.registers))
    observed = {f"register {name}": (base.registers[name].pins["D"], new.registers[name].pins["D"]) for name in common}
    for port in new.outputs:
        for bit in base_bits(new, port):
            observed[f"output {bit}"] = (bit, bit)
    changed = set()
    for _ in range(ROUNDS):
        cut = {}

        def values(source, cut=cut):
            key = source if source[0] != "reg" else ("reg", register_name(source[1]), source[2])
            if key not in cut:
                cut[key] = rng.getrandbits(WIDTH)
            return cut[key]

        base_values = evaluate(base, [pair[0] for pair in observed.values()], values, mask)
        new_values = evaluate(new, [pair[1] for pair in observed.values()], values, mask)
        for label, (base_net, new_net) in observed.items():
            if base_values[base_net] != new_values[new_net]:
                changed.add(label)
    changed_outputs = sorted(label for label in changed if label.startswith("output"))
    if changed_outputs:
        print(f"derive_patch: FAIL: outputs change outside registers: {' '.join(changed_outputs)}")
        return 1
    changed_registers = sorted(label.split(" ", 1)[1] for label in changed)
    print(f"derive_patch: {len(changed_registers)} registers with a changed next state: {' '.join(changed_registers)}")

    # Copy the cones of the new and changed registers from the new netlist
    targets = added + changed_registers
    cells = {}
    for name in targets:
        for inst in cone(new, new.registers[name].pins["D"]):
            cells[inst.name] = inst
    nets = {}

    def net_word(net):
        source = new.source(net)
        if source is None or (source[0] == "reg" and register_name(source[1]) in added):
            if net not in nets:
                nets[net] = f"eco_net_{len(nets)}"
            return tcl_word(nets[net])
        if source[0] == "reg":
            return tcl_word(f"reg {{{base.registers[register_name(source[1])].name}}} {source[2]}")
        if source[0] == "const":
            return tcl_word(f"const {source[1]}")
        return tcl_word(" ".join([source[0]] + [f"{{{item}}}" for item in source[1:]]))

    cell_lines = []
    for index, inst in enumerate(sorted(cells.values(), key=lambda item: item.name)):
        pins = " ".join(f"{pin} {net_word(net)}" for pin, net in sorted(inst.pins.items()) if net)
        cell_lines.append(f"    {{eco_cell_{index} {inst.cell} {{{pins}}}}}")
    register_lines = []
    for name in added:
        inst = new.registers[name]
        clock = clock_of(new, inst)
        register_lines.append(f"    {{{{{inst.name}}} {inst.cell} {{{clock[0]} {{{clock[1]}}}}} "
                              f"{net_word(inst.pins['D'])} {net_word(inst.pins['QN'])}}}")
    change_lines = [f"    {{{{{base.registers[name].name}}} {net_word(new.registers[name].pins['D'])}}}"
                    for name in changed_registers]

    # List the base registers on each clock of a new register, so that the
    # new one can join the branch of its nearest neighbour
    sibling_lines = []
    for clock in sorted({clock_of(new, new.registers[name]) for name in added}):
        siblings = sorted(inst.name for inst in base.registers.values() if clock_of(base, inst) == clock)
        sibling_lines.append(f"    {{{clock[0]} {{{clock[1]}}}}} {{")
        sibling_lines.extend(f"        {{{name}}}" for name in siblings)
        sibling_lines.append("    }")

    counts = {}
    for inst in cells.values():
        counts[inst.cell] = counts.get(inst.cell, 0) + 1
    for inst in (new.registers[name] for name in added):
        counts[inst.cell] = counts.get(inst.cell, 0) + 1

    digest = {path: hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16] for path in (args.base, args.new)}
    lines = [
        "# ECO patch",
        "# Generated by eco/derive_patch.py from the synthesized base and new netlists",
        f"# (sha256 {digest[args.base]} and {digest[args.new]}); make eco-patch rebuilds it.",
        "# Nets named eco_net_N are new; {reg NAME PIN}, {port NAME}, {macro INST PIN} and",
        "# {gate INST PIN} name signals of the base layout.",
        "",
        f"# {len(cells)} gates and {len(added)} registers: "
        + ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items())),
        "",
        "# new registers: instance, cell, clock, D, QN",
        "set eco_registers {",
        *register_lines,
        "}",
        "",
        "# registers of the base whose D input is replaced",
        "set eco_changed {",
        *change_lines,
        "}",
        "",
        "# base registers on the clock of each new register",
        "set eco_clock_siblings {",
        *sibling_lines,
        "}",
        "",
        "# gates: name, cell, pins",
        "set eco_cells {",
        *cell_lines,
        "}",
        "",
    ]
    Path(args.patch).parent.mkdir(parents=True, exist_ok=True)
    Path(args.patch).write_text("\n".join(lines))
    print(f"derive_patch: {len(cells)} gates, {len(added)} new registers, {len(changed_registers)} changed registers, "
          f"{len(nets)} new nets written to {args.patch}")
    return 0


def base_bits(design, port):
    width, low = design.module.widths.get(port, (1, None))
    if low is None:
        return [port]
    return [f"{port}[{index}]" for index in range(low, low + width)]


if __name__ == "__main__":
    sys.exit(main())
