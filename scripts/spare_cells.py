#!/usr/bin/env python3
"""Spare cell reach and patch fit"""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_total import PHYSICAL_CELLS  # noqa: E402
from layout import LayoutError, read_def, read_lef_macros, read_lef_sizes  # noqa: E402

SPARE_NAME = re.compile(r"^(spare_g\d+)_(\w+)$")
DEFAULT_MIX = "flop buf inv and or ao oa nand nor tie"

FAMILIES = [
    ("flop", re.compile(r"^(SDFH|DFF)")),
    ("buf", re.compile(r"^BUF")),
    ("inv", re.compile(r"^INV")),
    ("nand", re.compile(r"^NAND")),
    ("nor", re.compile(r"^NOR")),
    ("and", re.compile(r"^AND")),
    ("or", re.compile(r"^OR")),
    ("ao", re.compile(r"^AO")),
    ("oa", re.compile(r"^OA")),
    ("tie", re.compile(r"^TIE(LO|HI)")),
]
REGISTER = re.compile(r"^(SDFH|DFF)")
KIND_FAMILY = {"sdfh": "flop", "buf": "buf", "inv": "inv", "and": "and", "or": "or", "ao": "ao", "oa": "oa",
               "nand": "nand", "nor": "nor", "tielo": "tie", "tiehi": "tie"}
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|ICG|HB)")
GATE_NAME = re.compile(r"^(AOI|OAI|AO|OA|NAND|NOR|AND|OR|INV|BUF)(\d*)x")


class CheckError(Exception):
    pass


def family_of(master):
    for family, pattern in FAMILIES:
        if pattern.match(master):
            return family
    return None


def say(lines, text):
    print(text, flush=True)
    lines.append(text)


# Cell geometry

def cell_box(item, sizes):
    x, y, orientation = item["location"]
    width, height = sizes[item["master"]]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def center(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def overlaps(box, other):
    return min(box[2], other[2]) - max(box[0], other[0]) > 1e-6 and min(box[3], other[3]) - max(box[1], other[1]) > 1e-6


def manhattan(point, other):
    return abs(point[0] - other[0]) + abs(point[1] - other[1])


def pin_point(item, macro, pin):
    """Place a macro pin by its first shape and the orientation of its instance."""
    x, y, orientation = item["location"]
    width, height = macro["size"]
    shape = macro["pins"].get(pin, {}).get("center")
    if shape is None:
        return None
    px, py = shape
    offsets = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
               "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px)}
    dx, dy = offsets.get(orientation, (px, py))
    return (x + dx, y + dy)


# The placed level

class Level:
    """A placed level read from its DEF and LEFs: its spare cells, registers and hardened blocks"""

    def __init__(self, def_path, lef_paths):
        print(f"spare_cells: reading {len(lef_paths)} LEFs", flush=True)
        self.sizes, _ = read_lef_sizes(lef_paths)
        self.macros = read_lef_macros(lef_paths)
        print(f"spare_cells: reading {def_path}", flush=True)
        self.design = read_def(def_path, connectivity=True)
        components = self.design["components"]
        missing = sorted({item["master"] for item in components.values() if item["master"] not in self.sizes})
        if missing:
            raise CheckError(f"no LEF size for {' '.join(missing[:5])}")
        self.pin_nets = {connection: net for net, connections in self.design["nets"].items()
                         for connection in connections}

        # Sort the components
        self.blocks = {name: item for name, item in components.items()
                       if self.macros.get(item["master"], {}).get("class") == "BLOCK"}
        self.spares = {}
        self.function_cells = 0
        self.registers = []
        for name, item in components.items():
            if name in self.blocks or PHYSICAL_CELLS.match(item["master"]):
                continue
            spare = SPARE_NAME.match(name)
            if spare:
                if item["location"] is None:
                    raise CheckError(f"spare {name} is not placed")
                self.spares[name] = {"group": spare.group(1), "kind": spare.group(2), "master": item["master"],
                                     "family": family_of(item["master"]), "box": cell_box(item, self.sizes)}
                continue
            if item["location"] is None:
                continue
            self.function_cells += 1
            if REGISTER.match(item["master"]):
                self.registers.append((name, center(cell_box(item, self.sizes))))
        print(f"spare_cells: {len(components)} components, {self.function_cells} function cells, "
              f"{len(self.registers)} registers, {len(self.blocks)} hardened blocks", flush=True)
        if not self.spares:
            raise CheckError("no spare cells in the layout")
        if not self.registers:
            raise CheckError("no registers in the level's own logic")


def used_spares(level):
    """Spares that a change has connected: an input off the group's tie net, or a gate's output on a net."""
    used = set()
    for name, spare in level.spares.items():
        tie = f"{spare['group']}_tie_lo"
        for pin, shape in level.macros.get(spare["master"], {}).get("pins", {}).items():
            if shape["use"] in ("POWER", "GROUND") or pin in ("CLK", "SE", "SI"):
                continue
            net = level.pin_nets.get((name, pin))
            if shape["direction"] == "INPUT" and net is not None and net != tie:
                used.add(name)
            if shape["direction"] == "OUTPUT" and net is not None and spare["family"] not in ("flop", "tie"):
                used.add(name)
    return used


# Tcl lists of the patch

def tcl_list(text, where):
    """Split a Tcl list into its elements, braces taken off; quotes and substitution are not used."""
    items = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while index < len(text) and depth:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            if depth:
                raise CheckError(f"{where}: unbalanced braces")
            items.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                if text[index] in "{}\"":
                    raise CheckError(f"{where}: unparsed word near {text[start:start + 40]!r}")
                index += 1
            items.append(text[start:index])
    return items


def read_patch(path):
    """Return the patch's variables as {name: body} from its set commands."""
    if not Path(path).is_file():
        raise CheckError(f"no patch at {path}")
    text = Path(path).read_text()
    variables = {}
    index = 0
    line = 1
    while index < len(text):
        character = text[index]
        if character == "\n":
            line += 1
            index += 1
            continue
        if character.isspace() or character == ";":
            index += 1
            continue
        if character == "#":
            while index < len(text) and text[index] != "\n":
                index += 1
            continue

        # Read one command up to a newline outside braces
        start = index
        start_line = line
        depth = 0
        while index < len(text) and (depth or text[index] != "\n"):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            elif text[index] == "\n":
                line += 1
            index += 1
        words = tcl_list(text[start:index], f"{path}:{start_line}")
        if len(words) != 3 or words[0] != "set":
            raise CheckError(f"{path}:{start_line}: unparsed line {text[start:index].strip()[:60]!r}")
        variables[words[1]] = words[2]
    for name in ("eco_registers", "eco_cells"):
        if name not in variables:
            raise CheckError(f"{path}: no {name}")
    return variables


def patch_cells(path):
    """Return the patch's cells as {name: {"master", "clock", "inputs", "outputs"}}."""
    variables = read_patch(path)
    cells = {}
    for entry in tcl_list(variables["eco_registers"], f"{path}: eco_registers"):
        fields = tcl_list(entry, f"{path}: eco_registers")
        if len(fields) != 5:
            raise CheckError(f"{path}: register entry {entry[:60]!r} has {len(fields)} fields, not 5")
        name, master, clock, data, output = fields
        clock_words = tcl_list(clock, path)
        if len(clock_words) != 2 or clock_words[0] != "port":
            raise CheckError(f"{path}: register {name} has clock {clock!r}, not a port")
        cells[name] = {"master": master, "clock": tcl_list(clock_words[1], path)[0],
                       "inputs": [tuple(tcl_list(data, path))], "outputs": [tuple(tcl_list(output, path))]}
    for entry in tcl_list(variables["eco_cells"], f"{path}: eco_cells"):
        fields = tcl_list(entry, f"{path}: eco_cells")
        if len(fields) != 3:
            raise CheckError(f"{path}: gate entry {entry[:60]!r} has {len(fields)} fields, not 3")
        name, master, pins = fields
        pin_words = tcl_list(pins, path)
        if len(pin_words) % 2:
            raise CheckError(f"{path}: gate {name} has an odd pin list")
        cells[name] = {"master": master, "clock": None, "pins": [
            (pin_words[index], tuple(tcl_list(pin_words[index + 1], path))) for index in range(0, len(pin_words), 2)]}
    changed = []
    for entry in tcl_list(variables.get("eco_changed", ""), f"{path}: eco_changed"):
        fields = tcl_list(entry, f"{path}: eco_changed")
        if len(fields) != 2:
            raise CheckError(f"{path}: changed register entry {entry[:60]!r} has {len(fields)} fields, not 2")
        changed.append((fields[0], tuple(tcl_list(fields[1], path))))
    return cells, changed


def signal_word(signal, where):
    """Check a signal of the patch and give its base-layout name as (kind, name, pin)."""
    if len(signal) == 1:
        if not signal[0].startswith("eco_net_"):
            raise CheckError(f"{where}: net {signal[0]} is not a patch net")
        return ("net", signal[0], None)
    if signal[0] == "port" and len(signal) == 2:
        return ("port", tcl_list(signal[1], where)[0], None)
    if signal[0] in ("reg", "macro", "gate") and len(signal) == 3:
        return (signal[0], tcl_list(signal[1], where)[0], signal[2])
    raise CheckError(f"{where}: unparsed signal {' '.join(signal)!r}")


# Decomposition into the mix's cells, for information

def tree_cells(inputs):
    return max(0, math.ceil((inputs - 1) / 2))


def sum_of_terms(terms):
    """Cells to build an OR of AND terms (AND3, OR3 and AO22), or the dual with OR3, AND3 and OA22."""
    cells = 0
    signals = 0
    pairs = 0
    for size in terms:
        if size == 1:
            signals += 1
        elif size == 2:
            pairs += 1
        else:
            cells += tree_cells(size)
            signals += 1
    cells += pairs // 2
    signals += pairs // 2
    # Fold an odd pair into another signal by a tied AO22 or OA22
    if pairs % 2:
        cells += 1
        signals = max(signals, 1)
    return cells + tree_cells(signals)


def decomposition(master):
    family = family_of(master)
    if family in ("flop", "tie"):
        return 1
    match = GATE_NAME.match(master)
    if not match:
        return None
    base, digits = match.groups()
    if base in ("INV", "BUF"):
        return 1
    if not digits:
        return None
    if base in ("AND", "OR"):
        return tree_cells(int(digits))
    if base in ("NAND", "NOR"):
        return 1 if digits == "2" else tree_cells(int(digits)) + 1
    terms = [int(digit) for digit in digits]
    return sum_of_terms(terms) + (1 if base in ("AOI", "OAI") else 0)


# Clocks of the level

class ClockTrace:
    """The clock port behind each clock net, and its root: the first clock gate up the tree, or the port"""

    def __init__(self, level):
        self.level = level
        self.sources = {}
        self.leaves = {}

    def source(self, net):
        """Return (port, root, None), or (None, None, reason) where the tree cannot be followed."""
        if net not in self.sources:
            self.sources[net] = self.follow(net)
        return self.sources[net]

    def follow(self, net):
        design = self.level.design
        macros = self.level.macros
        components = design["components"]
        start = net
        root = None
        for _ in range(64):
            connections = design["nets"].get(net)
            if connections is None:
                return (None, None, f"net {net} is not in the DEF")
            ports = [name for owner, name in connections if owner == "PIN"
                     and design["pins"].get(name, {}).get("direction") == "INPUT"]
            if ports:
                return (ports[0], root or ("port", ports[0]), None)
            drivers = [(owner, name) for owner, name in connections if owner != "PIN" and owner in components
                       and macros.get(components[owner]["master"], {}).get("pins", {}).get(name, {})
                       .get("direction") == "OUTPUT"]
            if len(drivers) != 1:
                return (None, None, f"net {net} has {len(drivers)} drivers")
            owner = drivers[0][0]
            master = components[owner]["master"]
            if not TREE_CELL.match(master):
                return (None, None, f"net {net} is driven by {owner} ({master})")
            if root is None and master.startswith("ICG"):
                root = ("gate", owner)
            inputs = [(name, item) for name, item in macros[master]["pins"].items() if item["direction"] == "INPUT"]
            clocks = [name for name, item in inputs if item["use"] == "CLOCK"]
            if clocks:
                pin = (owner, clocks[0])
            elif len(inputs) == 1:
                pin = (owner, inputs[0][0])
            else:
                return (None, None, f"{owner} ({master}) has no single clock input")
            net = self.level.pin_nets.get(pin)
            if net is None:
                return (None, None, f"{pin[0]}/{pin[1]} is on no net")
        return (None, None, f"{start}: clock path deeper than 64 cells")

    def of(self, instance):
        """Return the port, root and net of an instance's clock pin; raise where it cannot be followed."""
        net = self.level.pin_nets.get((instance, "CLK"))
        if net is None:
            raise CheckError(f"{instance}/CLK is on no net")
        port, root, reason = self.source(net)
        if port is None:
            raise CheckError(f"clock of {instance}: {reason}")
        return port, root, net

    def leaf(self, clock, point):
        """Return the clock net of the register nearest to a point whose root is the given one, and its distance."""
        clock = tuple(clock)
        if clock not in self.leaves:
            components = self.level.design["components"]
            self.leaves[clock] = []
            for name, _ in self.level.registers:
                net = self.level.pin_nets.get((name, "CLK"))
                if net is not None and self.source(net)[1] == clock:
                    self.leaves[clock].append((net, components[name]["location"][:2]))
        if not self.leaves[clock]:
            raise CheckError(f"no register of the layout on {' '.join(clock)}")
        return min(((net, math.hypot(x - point[0], y - point[1])) for net, (x, y) in self.leaves[clock]),
                   key=lambda entry: entry[1])


# Complete groups and reach

class GroupReach:
    """The complete spare groups, and the reach of every register to the nearest of them

    A group is complete while its unused cells hold every family of the mix. Reach is
    the Manhattan distance from a register's center to the farthest unused cell of a
    complete group.
    """

    def __init__(self, spares, registers, mix, used=()):
        self.spares = spares
        self.registers = registers
        self.mix = mix
        self.used = set(used)
        self.members = {}
        for name in sorted(spares):
            self.members.setdefault(spares[name]["group"], []).append(name)
        self.distances = {}
        for group in sorted(self.members):
            self.measure(group)
        self.settle()

    def group_of(self, name):
        return self.spares[name]["group"]

    def left(self, group):
        return [name for name in self.members[group] if name not in self.used]

    def absent(self, group, taken=None):
        families = {self.spares[name]["family"] for name in self.left(group) if name != taken}
        return [family for family in self.mix if family not in families]

    def complete(self, group):
        return group in self.distances

    def breaks(self, name):
        group = self.group_of(name)
        return self.complete(group) and bool(self.absent(group, taken=name))

    def middle(self, group):
        points = [center(self.spares[name]["box"]) for name in self.left(group)]
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    def distance(self, point, group):
        return max(manhattan(point, center(self.spares[name]["box"])) for name in self.left(group))

    def measure(self, group):
        if self.left(group) and not self.absent(group):
            self.distances[group] = [self.distance(point, group) for _, point in self.registers]
        else:
            self.distances.pop(group, None)

    def settle(self):
        """Find the nearest and second nearest complete group of every register."""
        self.nearest = []
        for index in range(len(self.registers)):
            first, group, second = math.inf, None, math.inf
            for candidate, distances in self.distances.items():
                if distances[index] < first:
                    first, group, second = distances[index], candidate, first
                elif distances[index] < second:
                    second = distances[index]
            self.nearest.append((first, group, second))
        self.losses = {}

    def take(self, name):
        self.used.add(name)
        self.measure(self.group_of(name))
        self.settle()

    def worst(self, without=None):
        """The worst reach, or the worst reach left once a group is lost."""
        if without not in self.losses:
            self.losses[without] = max((second if group == without else first
                                        for first, group, second in self.nearest), default=0.0)
        return self.losses[without]

    def reaches(self):
        """Return (distance, register, group, point) of every register, farthest first."""
        return sorted(((first, name, group, point) for (name, point), (first, group, _)
                       in zip(self.registers, self.nearest)), reverse=True)


# Bipartite matching by augmenting paths

def match_cells(cells, spares, radius, points, spare_points):
    reachable = {cell: [spare for spare in spares if manhattan(points[cell], spare_points[spare]) <= radius]
                 for cell in cells}
    for cell in cells:
        reachable[cell].sort(key=lambda spare: manhattan(points[cell], spare_points[spare]))
    owner = {}

    def augment(cell, seen):
        for spare in reachable[cell]:
            if spare in seen:
                continue
            seen.add(spare)
            if spare not in owner or augment(owner[spare], seen):
                owner[spare] = cell
                return True
        return False

    for cell in cells:
        augment(cell, set())
    return {cell: spare for spare, cell in owner.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and block LEFs")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mix", default=DEFAULT_MIX)
    parser.add_argument("--max-reach", type=float, help="um; without it the reach is reported only")
    parser.add_argument("--keepout", nargs=4, type=float, action="append", default=[], metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--halo", type=float, default=0.0, help="um around each hardened block")
    parser.add_argument("--patch", help="patch of gates and registers, as eco/derive_patch.py writes it")
    parser.add_argument("--fit-radius", type=float, default=30.0, help="um")
    parser.add_argument("--fit-report-only", action="store_true", help="report the fit of --patch, do not judge it")
    parser.add_argument("--eco-patch", help="patch on spare cells, as eco/map_spares.py writes it, to fit again")
    parser.add_argument("--eco-points", help="where the signals of --eco-patch meet its base layout")
    parser.add_argument("--expect-cells", type=int, help="spare cells that the flow placed")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        run(args, lines, failures)
    except (CheckError, LayoutError) as error:
        failures.append(str(error))

    if failures:
        for failure in failures:
            print(f"spare_cells: {failure}", flush=True)
        lines.append(f"FAIL spare_cells {args.level}: {failures[0]}"
                     + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
    else:
        lines.append(f"PASS spare_cells {args.level}")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    print(lines[-1], flush=True)
    return 1 if failures else 0


def run(args, lines, failures):
    mix = args.mix.split()
    unknown = [family for family in mix if family not in dict(FAMILIES)]
    if unknown:
        raise CheckError(f"mix names unknown families: {' '.join(unknown)}")
    if bool(args.eco_patch) != bool(args.eco_points):
        raise CheckError("--eco-patch and --eco-points go together")

    # Read the layout
    level = Level(args.def_path, args.lef)
    spares = level.spares

    # Count spares by kind and group
    kinds = {}
    groups = {}
    for name, spare in spares.items():
        kinds[spare["kind"]] = kinds.get(spare["kind"], 0) + 1
        groups.setdefault(spare["group"], []).append(name)
    unclassified = sorted(name for name, spare in spares.items() if spare["family"] is None)
    say(lines, f"Spare cells of {args.level} in {args.def_path}, classified by master into the families "
               f"{' '.join(name for name, _ in FAMILIES)}.")
    say(lines, f"figure: spare_cells {len(spares)}")
    say(lines, f"figure: spare_groups {len(groups)}")
    say(lines, f"figure: function_cells {level.function_cells}")
    say(lines, f"figure: spare_share_pct {100.0 * len(spares) / max(level.function_cells, 1):.2f}")
    for kind in sorted(kinds):
        say(lines, f"figure: spare_kind_{kind} {kinds[kind]}")
    for family, _ in FAMILIES:
        count = sum(1 for spare in spares.values() if spare["family"] == family)
        say(lines, f"figure: spare_family_{family} {count}")
    if unclassified:
        say(lines, f"{len(unclassified)} spares belong to no family, {unclassified[0]} "
                   f"({spares[unclassified[0]]['master']}) first")

    # Check the count, each cell's kind and every input
    if args.expect_cells is not None and len(spares) != args.expect_cells:
        failures.append(f"{len(spares)} spare cells in the layout, the flow placed {args.expect_cells}")
    mismatched = sorted(name for name, spare in spares.items()
                        if spare["family"] != KIND_FAMILY.get(re.sub(r"\d+$", "", spare["kind"])))
    say(lines, f"figure: spare_kind_mismatches {len(mismatched)}")
    if mismatched:
        failures.append(f"{len(mismatched)} spares are not of the kind that their name gives, "
                        f"{mismatched[0]} ({spares[mismatched[0]]['master']}) first")
    floating = []
    for name, spare in sorted(spares.items()):
        for pin, shape in level.macros.get(spare["master"], {}).get("pins", {}).items():
            if shape["direction"] == "INPUT" and shape["use"] not in ("POWER", "GROUND") \
                    and (name, pin) not in level.pin_nets:
                floating.append(f"{name}/{pin}")
    say(lines, f"figure: spare_floating_inputs {len(floating)}")
    if floating:
        failures.append(f"{len(floating)} spare inputs are on no net, {floating[0]} first")

    # Spares that a change has connected
    used = used_spares(level)
    used_kinds = {}
    for name in used:
        kind = re.sub(r"\d+$", "", spares[name]["kind"]) if spares[name]["kind"].startswith("inv") else spares[name]["kind"]
        used_kinds[kind] = used_kinds.get(kind, 0) + 1
    say(lines, f"figure: spare_used {len(used)}")
    say(lines, f"figure: spare_left {len(spares) - len(used)}")
    for kind in sorted(used_kinds):
        say(lines, f"figure: spare_used_kind_{kind} {used_kinds[kind]}")
    for name in sorted(used):
        say(lines, f"used: {name} ({spares[name]['master']})")

    # Clock of every spare flop
    trace = ClockTrace(level)
    untraced = []
    clocks = {}
    for name, spare in sorted(spares.items()):
        if spare["family"] != "flop":
            continue
        net = level.pin_nets.get((name, "CLK"))
        port, _, reason = trace.source(net) if net else (None, None, f"{name}/CLK is on no net")
        if port is None:
            untraced.append((name, reason))
        else:
            clocks[port] = clocks.get(port, 0) + 1
            spare["clock"] = port
    for port in sorted(clocks):
        say(lines, f"figure: spare_flops_{port} {clocks[port]}")
    say(lines, f"figure: spare_flops_untraced {len(untraced)}")
    for name, reason in untraced[:3]:
        say(lines, f"untraced clock: {name}: {reason}")

    # Complete groups
    reach = GroupReach(spares, level.registers, mix, used)
    for group in sorted(groups):
        if not reach.left(group):
            say(lines, f"group {group}: every cell used")
            continue
        absent = reach.absent(group)
        middle = reach.middle(group)
        status = f"incomplete, lacks {' '.join(absent)}" if absent else "complete"
        say(lines, f"group {group}: {len(reach.left(group))} cells at {middle[0]:.1f} {middle[1]:.1f}, {status}")
    say(lines, f"figure: spare_groups_complete {len(reach.distances)}")
    if not reach.distances:
        raise CheckError(f"no complete spare group among {len(groups)} (mix {args.mix})")

    # Reach of every register
    print(f"spare_cells: reach of {len(level.registers)} registers to {len(reach.distances)} complete groups",
          flush=True)
    limit = f"limit {args.max_reach:g} um" if args.max_reach is not None else "reported only"
    say(lines, f"Reach is the Manhattan distance from a register's center to the farthest cell of the nearest "
               f"complete group{' left' if used else ''}, {limit}.")
    judge_reach(args, reach, lines, failures)

    # Keep-outs and block halos
    keepouts = [("keep-out", tuple(box)) for box in args.keepout]
    for name, item in sorted(level.blocks.items()):
        x0, y0, x1, y1 = cell_box(item, level.sizes)
        keepouts.append((f"block {name} with its {args.halo:g} um halo",
                         (x0 - args.halo, y0 - args.halo, x1 + args.halo, y1 + args.halo)))
    intruders = []
    for name, spare in sorted(spares.items()):
        for label, box in keepouts:
            if overlaps(spare["box"], box):
                intruders.append((name, label))
    say(lines, f"figure: spares_in_keepouts {len(intruders)} ({len(args.keepout)} keep-outs, {len(level.blocks)} blocks)")
    for name, label in intruders[:5]:
        say(lines, f"keep-out: {name} lies in the {label}")
    if intruders:
        failures.append(f"keep-out: {intruders[0][0]} lies in the {intruders[0][1]} ({len(intruders)} spares in all)")

    if args.patch:
        fit(args, level, lines, failures)
    if args.eco_patch:
        fit_eco(args, level, trace, reach, lines, failures)


def judge_reach(args, reach, lines, failures, prefix="", label="reach"):
    """Report the reach of the complete groups, and fail past the limit."""
    reaches = reach.reaches()
    worst_distance, worst_name, worst_group, worst_point = reaches[0]
    mean = sum(item[0] for item in reaches) / len(reaches)
    beyond = [item for item in reaches if args.max_reach is not None and item[0] > args.max_reach]
    say(lines, f"figure: {prefix}reach_worst_um {worst_distance:.1f} ({worst_name} at "
               f"{worst_point[0]:.1f} {worst_point[1]:.1f}, group {worst_group})")
    say(lines, f"figure: {prefix}reach_mean_um {mean:.1f}")
    say(lines, f"figure: {prefix}registers_beyond_reach {len(beyond)}")
    if not beyond:
        return
    detail = ""
    incomplete = [group for group in reach.members if reach.left(group) and not reach.complete(group)]
    if incomplete:
        distance, group = min((reach.distance(worst_point, group), group) for group in incomplete)
        if distance < worst_distance:
            detail = f", nearer incomplete group {group} at {distance:.1f} um lacks {' '.join(reach.absent(group))}"
    failures.append(f"{label}: {worst_name} is {worst_distance:.1f} um from the nearest complete group "
                    f"{worst_group}, above {args.max_reach:g} um ({len(beyond)} of {len(reaches)} "
                    f"registers beyond){detail}")
    for distance, name, group, point in beyond[:5]:
        say(lines, f"beyond {label}: {name} at {point[0]:.1f} {point[1]:.1f}, {distance:.1f} um from {group}")


def fit(args, level, lines, failures):
    design = level.design
    macros = level.macros
    sizes = level.sizes
    spares = level.spares
    components = design["components"]
    print(f"spare_cells: reading {args.patch}", flush=True)
    cells, changed = patch_cells(args.patch)

    # Registers by their name without the kind suffix of synthesis
    registers = {}
    renamed = set()
    for component, item in components.items():
        if "$" in component and REGISTER.match(item["master"]):
            registers.setdefault(component.split("$", 1)[0], []).append(component)

    # Locate the base-layout endpoints. A register whose kind changed since
    # the patch was written (a reset taken off, say) keeps its name but not
    # its suffix, so it is found by the name alone where that is unique.
    def endpoint(kind, name, pin, where):
        if kind == "port":
            item = design["pins"].get(name)
            if item is None or item["location"] is None:
                raise CheckError(f"{where}: port {name} is not a placed pin of the DEF")
            return item["location"]
        item = components.get(name)
        if item is None and kind == "reg" and "$" in name:
            found = registers.get(name.split("$", 1)[0], [])
            if len(found) == 1:
                if name not in renamed:
                    renamed.add(name)
                    say(lines, f"register {name} of the patch taken as {found[0]}")
                item = components[found[0]]
        if item is None or item["location"] is None:
            label = {"reg": "patch register", "macro": "patch macro", "gate": "patch gate"}[kind]
            raise CheckError(f"{where}: {label} {name} is not in the DEF")
        if kind == "macro":
            return pin_point(item, macros[item["master"]], pin) or center(cell_box(item, sizes))
        return center(cell_box(item, sizes))

    drivers = {}
    inputs = {}
    for name, cell in cells.items():
        if cell["clock"] is not None:
            signals = [("D", cell["inputs"][0]), ("QN", cell["outputs"][0])]
            outputs = {"QN"}
        else:
            signals = cell["pins"]
            directions = macros.get(cell["master"], {}).get("pins")
            if directions is None:
                raise CheckError(f"{name}: no LEF for {cell['master']}")
            outputs = {pin for pin, item in directions.items() if item["direction"] == "OUTPUT"}
        inputs[name] = []
        for pin, signal in signals:
            word = signal_word(signal, f"{args.patch}: {name}/{pin}")
            if pin in outputs:
                if word[0] != "net":
                    raise CheckError(f"{args.patch}: {name}/{pin} drives {word[1]} of the base layout")
                if word[1] in drivers:
                    raise CheckError(f"{args.patch}: {word[1]} has two drivers, {drivers[word[1]]} and {name}")
                drivers[word[1]] = name
            else:
                inputs[name].append(word)

    # Check the registers whose D input the patch replaces
    for name, signal in changed:
        endpoint("reg", name, "D", f"{args.patch}: eco_changed")
        word = signal_word(signal, f"{args.patch}: {name}/D")
        if word[0] == "net" and word[1] not in drivers:
            raise CheckError(f"{args.patch}: {word[1]} read by {name} has no driver")

    # Fan-in point of every patch cell
    points = {}
    for name in cells:
        endpoints = {}
        pending = [name]
        seen = {name}
        while pending:
            current = pending.pop()
            for word in inputs[current]:
                if word[0] != "net":
                    if word not in endpoints:
                        endpoints[word] = endpoint(*word, f"{args.patch}: {current}")
                    continue
                if word[1] not in drivers:
                    raise CheckError(f"{args.patch}: {word[1]} read by {current} has no driver")
                source = drivers[word[1]]
                if source not in seen:
                    seen.add(source)
                    pending.append(source)
        if not endpoints:
            raise CheckError(f"{args.patch}: {name} has no base-layout endpoint in its fan-in")
        points[name] = (sum(point[0] for point in endpoints.values()) / len(endpoints),
                        sum(point[1] for point in endpoints.values()) / len(endpoints))

    spare_points = {name: center(spare["box"]) for name, spare in spares.items()}

    # Match patch cells to spares, by family and clock
    say(lines, f"Fit of {args.patch}: every patch cell takes its own spare of its family within "
               f"{args.fit_radius:g} um of its fan-in point (the mean of the base-layout endpoints before it), "
               f"a register one on its own clock. A wider gate (AND4, OA332, ...) counts as one spare of its "
               f"family, so the fit is a lower bound.")
    classes = {}
    for name, cell in cells.items():
        family = family_of(cell["master"])
        key = f"flop({cell['clock']})" if family == "flop" else family or "no family"
        classes.setdefault(key, []).append(name)
    unmatched = []
    for key in sorted(classes):
        members = classes[key]
        family = key.split("(")[0]
        clock = cells[members[0]]["clock"]
        candidates = [name for name, spare in spares.items() if spare["family"] == family
                      and (family != "flop" or spare.get("clock") == clock)]
        matched = match_cells(members, candidates, args.fit_radius, points, spare_points)
        say(lines, f"fit {key}: needed {len(members)}, matched {len(matched)}, "
                   f"{len(candidates)} spares of the family")
        for name in members:
            x, y = points[name]
            if name in matched:
                distance = manhattan(points[name], spare_points[matched[name]])
                say(lines, f"matched: {name} ({cells[name]['master']}) to {matched[name]}, {distance:.1f} um "
                           f"from its fan-in at {x:.1f} {y:.1f}")
            else:
                unmatched.append(name)
                say(lines, f"unmatched: {name} ({cells[name]['master']}) with its fan-in at {x:.1f} {y:.1f}")
    say(lines, f"figure: fit_cells {len(cells)}")
    say(lines, f"figure: fit_unmatched {len(unmatched)}")

    # Decomposition, for information
    counts = [decomposition(cell["master"]) for cell in cells.values()]
    known = [count for count in counts if count is not None]
    say(lines, f"figure: fit_decomposed_spares {sum(known)} (information: {len(cells)} patch cells rebuilt from "
               f"AND3, OR3, AO22, OA22, NAND2, NOR2, INV, BUF and flops"
               + (f", {len(counts) - len(known)} cells with no rule" if len(known) < len(counts) else "") + ")")
    if unmatched and args.fit_report_only:
        say(lines, f"The fit of {args.patch} is reported only.")
    elif unmatched:
        failures.append(f"fit: {unmatched[0]} finds no spare within {args.fit_radius:g} um "
                        f"({len(unmatched)} of {len(cells)} patch cells unmatched)")


def fit_eco(args, level, trace, reach, lines, failures):
    # map_spares reads its layouts through this module, so it is imported
    # here rather than at the top
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "eco"))
    import map_spares

    components = level.design["components"]
    print(f"spare_cells: reading {args.eco_patch} and {args.eco_points}", flush=True)
    complete_before = set(reach.distances)
    free = map_spares.free_spares(level, reach.used)

    def where(instance):
        return components[instance]["location"][:2]

    # Place the patch's cells again and give each a spare, as the mapping does
    try:
        objects, fixed = map_spares.patch_objects(args.eco_patch, args.eco_points)
        map_spares.place(objects, fixed)
        limit = map_spares.SPARE_DISTANCE_UM
        moves = map_spares.assign_spares(objects, free, where, reach, trace, limit)
        for item, leaf in moves:
            item["leaf"] = leaf
            objects += map_spares.hold_chain(item["spare"], free, where, reach, trace, limit)
    except map_spares.MapError as error:
        raise CheckError(f"fit of {args.eco_patch}: {error}")

    say(lines, f"Fit of {args.eco_patch} at the points of {args.eco_points}: each cell is placed at the centre "
               f"of its connections and takes a spare of its kind within {limit:g} um, a register one on its clock, "
               f"in a group that is not complete first, then in one that stays complete, then in the group whose "
               f"loss leaves the least reach. A flop moved to another clock leaf takes a buffer and two inverters "
               f"on its scan input.")
    kinds = {}
    for item in sorted(objects, key=lambda entry: entry["spare"]):
        kinds[item["kind"]] = kinds.get(item["kind"], 0) + 1
        note = f", clock moved to {item['leaf']}" if item.get("leaf") else ""
        say(lines, f"fitted: {item['name']} ({item['kind']}) to {item['spare']}, {item['distance']:.1f} um "
                   f"from its place{note}")
    broken = sorted(complete_before - set(reach.distances))
    say(lines, f"figure: eco_fit_cells {len(objects)}")
    for kind in sorted(kinds):
        say(lines, f"figure: eco_fit_kind_{kind} {kinds[kind]}")
    say(lines, f"figure: eco_fit_distance_worst_um {max(item['distance'] for item in objects):.1f}")
    say(lines, f"figure: eco_fit_groups_broken {len(broken)} ({' '.join(broken) or 'none'})")
    say(lines, f"figure: eco_fit_groups_complete {len(reach.distances)}")
    if not reach.distances:
        raise CheckError(f"no complete spare group is left after the fit of {args.eco_patch}")
    judge_reach(args, reach, lines, failures, prefix="eco_fit_", label="reach after the fit")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"spare_cells: {type(error).__name__}: {error}")
        print("FAIL spare_cells")
        sys.exit(1)
