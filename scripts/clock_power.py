#!/usr/bin/env python3
"""Top clock network power by class"""

import argparse
import csv
import gzip
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Classes in the order of the tables
TRUNK = "Trunk: root, centre and quadrant drivers"
TILE_LEAF = "Leaves at the tile clock pins"
STRIP = "Strip root and ungated driver"
STRIP_DELAY = "Balance delays before the strip root"
GROUP_DELAY = "Balance delays before the groups"
GATE = "Clock gates"
TREE_INNER = "Strip tree buffers driving clock cells"
TREE_LEAF = "Strip tree buffers driving registers"
HCLK = "hclk tree buffers"
OTHER = "Other cells on clock nets, such as hold buffers"
CLASSES = [TRUNK, TILE_LEAF, STRIP, STRIP_DELAY, GROUP_DELAY, GATE, TREE_INNER, TREE_LEAF, HCLK, OTHER]

FLAVOURS = ("SL", "L", "R")
# A group of the strip tree is listed alone when its tree changed by this much
GROUP_LISTED_UW = 5.0
GROUP_LISTED_BUFFERS = 3


class InputError(Exception):
    pass


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"no file {path}")
    return gzip.open(path, "rt") if path.suffix == ".gz" else open(path)


# Read sign-off's clock group, every instance with an output pin that carries a clock
def read_clock_group(path):
    clock_cells = set()
    periods = {}
    finished = False
    with open_text(path) as handle:
        for line in handle:
            if line.startswith("GROUP clock "):
                clock_cells.add(line.split(" ", 2)[2].strip())
            elif line.startswith("CLOCK "):
                words = line.split()
                periods[words[1]] = float(words[2])
            elif line.startswith("SCRIPT FINISHED"):
                finished = True
    if not finished:
        raise InputError(f"{path}: the grouping script did not finish")
    if not clock_cells:
        raise InputError(f"{path}: no instance in the clock group")
    return clock_cells, periods


def read_instances(path, names):
    rows = {}
    with open_text(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, words in enumerate(reader, 2):
            if len(words) != 6:
                raise InputError(f"{path}:{number}: unparsed line")
            if words[0] in names:
                try:
                    rows[words[0]] = {"cell": words[1], "internal": float(words[2]), "switching": float(words[3]),
                                      "leakage": float(words[4]), "total": float(words[5])}
                except ValueError as error:
                    raise InputError(f"{path}:{number}: unparsed line") from error
    missing = sorted(names - set(rows))
    if missing:
        raise InputError(f"{path}: {len(missing)} clock cells have no row, such as {missing[0]}")
    return rows


def read_clock_figure(path):
    with open_text(path) as handle:
        report = json.load(handle)
    try:
        return float(report["figures"]["clock_power_mw"])
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path}: no figure clock_power_mw") from error


# Read the placed cells, the pin connections and the routed length of every net
def read_def(path):
    masters = {}
    nets = {}
    wire = {}
    section = None
    net = None
    unescape = str.maketrans("", "", "\\")
    with open_text(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components" and line.startswith("    - "):
                words = line.split()
                if len(words) < 3:
                    raise InputError(f"{path}: unparsed component line: {line.strip()}")
                masters[words[1].translate(unescape)] = words[2]
            elif section == "nets":
                text = line.strip()
                if line.startswith("    - "):
                    net = text.split()[1].translate(unescape)
                    nets[net] = []
                    wire[net] = 0
                    text = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
                elif net is None:
                    continue
                if text.startswith("+ ROUTED") or text.startswith("NEW"):
                    points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", text)
                    if len(points) == 2:
                        (x0, y0), (x1, y1) = points
                        x1 = x0 if x1 == "*" else x1
                        y1 = y0 if y1 == "*" else y1
                        wire[net] += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
                elif not text.startswith("+"):
                    connections = text.split("+", 1)[0]
                    nets[net] += [(cell.translate(unescape), pin) for cell, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
    if not masters or not nets:
        raise InputError(f"{path}: no components or nets")
    return masters, nets, wire


def read_pin_capacitance(path, cell_name, pin_name):
    voltage = None
    capacitance = None
    unit = None
    in_cell = in_pin = False
    with open_text(path) as handle:
        for line in handle:
            text = line.strip()
            voltage_match = re.match(r"nom_voltage\s*:\s*([\d.]+)", text)
            group_match = re.match(r"(cell|pin)\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text)
            unit_match = re.match(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
            if unit_match:
                unit = float(unit_match.group(1)) * {"ff": 1e-15, "pf": 1e-12}.get(unit_match.group(2).lower(), 0.0)
            elif voltage_match:
                voltage = float(voltage_match.group(1))
            elif group_match and group_match.group(1) == "cell":
                in_cell = group_match.group(2) == cell_name
                in_pin = False
            elif group_match and in_cell:
                in_pin = group_match.group(2) == pin_name
            elif in_pin and capacitance is None:
                capacitance_match = re.match(r"capacitance\s*:\s*([\d.]+)", text)
                if capacitance_match:
                    capacitance = float(capacitance_match.group(1))
    if not unit or voltage is None or capacitance is None:
        raise InputError(f"{path}: no capacitance unit, nominal voltage or {cell_name}/{pin_name} capacitance")
    return capacitance * unit, voltage


def flavour_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return match.group(1) if match else "?"


def size_of(cell):
    return cell.split("_ASAP7")[0]


def analyse(label, signoff_dir, def_path):
    power_dir = Path(signoff_dir) / "power"
    print(f"clock_power: {label}: reading {power_dir}", flush=True)
    clock_cells, periods = read_clock_group(power_dir / "clocks.log")
    rows = read_instances(power_dir / "instances.tsv", clock_cells)
    figure = read_clock_figure(Path(signoff_dir) / "report.json")
    print(f"clock_power: {label}: {len(clock_cells)} clock cells; reading {def_path}", flush=True)
    masters, nets, wire = read_def(def_path)

    # Index pins by net and find each clock cell's input and output net
    net_of = {}
    for net, connections in nets.items():
        for cell, pin in connections:
            net_of[(cell, pin)] = net
    missing = sorted(cell for cell in clock_cells if cell not in masters)
    if missing:
        raise InputError(f"{def_path}: {len(missing)} clock cells are not placed, such as {missing[0]}")

    def is_gate(cell):
        return masters[cell].startswith("ICG")

    def output_net(cell):
        return net_of.get((cell, "GCLK" if is_gate(cell) else "Y"))

    def input_net(cell):
        return net_of.get((cell, "CLK" if is_gate(cell) else "A"))

    driver = {output_net(cell): cell for cell in clock_cells if output_net(cell)}

    # Follow a tree buffer up to the cell or port that roots its tree
    def tree_root(cell):
        while cell.startswith("clkbuf_"):
            net = input_net(cell)
            if net not in driver:
                return f"port {net}"
            cell = driver[net]
        return cell

    def register_loads(cell):
        net = output_net(cell)
        return [load for load, pin in nets.get(net, []) if load != "PIN" and load != cell and load not in clock_cells]

    # Classify every clock cell
    classes = {}
    groups = defaultdict(lambda: {"buffers": 0, "leaves": 0, "registers": 0, "wire_um": 0.0, "total": 0.0})
    for cell in sorted(clock_cells):
        if cell in ("clk_root", "clk_centre") or cell.startswith("clk_quadrant_"):
            classes[cell] = TRUNK
        elif cell.startswith("clk_leaf_"):
            classes[cell] = TILE_LEAF
        elif cell in ("clk_strip", "clk_strip_free"):
            classes[cell] = STRIP
        elif cell.startswith("clk_strip_delay_"):
            classes[cell] = STRIP_DELAY
        elif cell.startswith("clk_group_delay_"):
            classes[cell] = GROUP_DELAY
        elif is_gate(cell):
            classes[cell] = GATE
        elif cell.startswith("clkbuf_"):
            root = tree_root(cell)
            loads = register_loads(cell)
            if root == "port hclk":
                classes[cell] = HCLK
            elif root in ("clk_strip", "clk_strip_free") or (root in masters and is_gate(root)):
                classes[cell] = TREE_LEAF if loads else TREE_INNER
            else:
                classes[cell] = OTHER
            group = groups[root]
            group["buffers"] += 1
            group["leaves"] += bool(loads)
            group["registers"] += len(loads)
            group["wire_um"] += wire.get(output_net(cell), 0) / 1000.0
            group["total"] += rows[cell]["total"]
        else:
            classes[cell] = OTHER

    # Sum each class
    sums = {name: {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0,
                   "flavours": defaultdict(int), "sizes": defaultdict(int)} for name in CLASSES}
    for cell, name in classes.items():
        row = rows[cell]
        entry = sums[name]
        entry["count"] += 1
        for key in ("internal", "switching", "leakage", "total"):
            entry[key] += row[key]
        entry["flavours"][flavour_of(row["cell"])] += 1
        entry["sizes"][size_of(row["cell"])] += 1

    # Count the spare flops on each tree
    spares = defaultdict(int)
    for cell in masters:
        if cell.startswith("spare_") and (cell, "CLK") in net_of:
            net = net_of[(cell, "CLK")]
            source = driver.get(net)
            spares[classes.get(source, "unclocked")] += 1

    class_total = sum(entry["total"] for entry in sums.values()) * 1e3
    print(f"clock_power: {label}: classes sum to {class_total:.6f} mW, sign-off's clock_power_mw {figure:.6f}",
          flush=True)
    return {"label": label, "sums": sums, "groups": groups, "figure": figure, "class_total": class_total,
            "spares": spares, "periods": periods}


def uw(value):
    return f"{value * 1e6:.1f}"


def mix(counter, order):
    return ", ".join(f"{key} {counter[key]}" for key in order if counter.get(key))


def list_table(header, body):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def sizes_order(counter):
    return sorted(counter, key=lambda name: (re.sub(r"\d+", "", name), int(re.search(r"\d+", name).group())
                                             if re.search(r"\d+", name) else 0, name))


def write_tables(before, after, path, spare_power):
    text = [".. Tables written by scripts/clock_power.py\n"]

    # Tabulate power by class
    body = []
    for name in CLASSES:
        a = before["sums"][name]
        b = after["sums"][name]
        body.append([name, f"{a['count']}", f"{b['count']}",
                     f"{uw(a['internal'])} / {uw(a['switching'])} / {a['leakage'] * 1e6:.3f}",
                     f"{uw(b['internal'])} / {uw(b['switching'])} / {b['leakage'] * 1e6:.3f}",
                     f"{(b['total'] - a['total']) * 1e6:+.1f}"])
    totals = []
    for run in (before, after):
        internal = sum(entry["internal"] for entry in run["sums"].values())
        switching = sum(entry["switching"] for entry in run["sums"].values())
        leakage = sum(entry["leakage"] for entry in run["sums"].values())
        totals.append(f"{uw(internal)} / {uw(switching)} / {leakage * 1e6:.3f}")
    body.append(["Sum of the classes",
                 f"{sum(entry['count'] for entry in before['sums'].values())}",
                 f"{sum(entry['count'] for entry in after['sums'].values())}",
                 totals[0], totals[1], f"{(after['class_total'] - before['class_total']) * 1e3:+.1f}"])
    body.append(["Sign-off ``clock_power_mw``", "", "", f"{before['figure'] * 1e3:.1f} total",
                 f"{after['figure'] * 1e3:.1f} total", f"{(after['figure'] - before['figure']) * 1e3:+.1f}"])
    text.append(list_table(["Class", f"Cells {before['label']}", f"Cells {after['label']}",
                            f"{before['label']} internal / switching / leakage, uW",
                            f"{after['label']} internal / switching / leakage, uW", "Difference, uW"], body))

    # Tabulate cells by flavour and size
    body = []
    for name in CLASSES:
        a = before["sums"][name]
        b = after["sums"][name]
        if not a["count"] and not b["count"]:
            body.append([name, "none", "none"])
            continue
        body.append([name, f"{mix(a['flavours'], FLAVOURS)}; {mix(a['sizes'], sizes_order(a['sizes']))}",
                     f"{mix(b['flavours'], FLAVOURS)}; {mix(b['sizes'], sizes_order(b['sizes']))}"])
    text.append(list_table(["Class", f"{before['label']}: flavour; size", f"{after['label']}: flavour; size"], body))

    # Tabulate tree buffers by root
    body = []
    rest = [0, 0, 0.0, 0.0, 0]
    for root in sorted(set(before["groups"]) | set(after["groups"])):
        a = before["groups"].get(root, {"buffers": 0, "leaves": 0, "registers": 0, "wire_um": 0.0, "total": 0.0})
        b = after["groups"].get(root, {"buffers": 0, "leaves": 0, "registers": 0, "wire_um": 0.0, "total": 0.0})
        change = (b["total"] - a["total"]) * 1e6
        if abs(change) >= GROUP_LISTED_UW or abs(b["buffers"] - a["buffers"]) >= GROUP_LISTED_BUFFERS:
            body.append([f"``{root}``", f"{a['registers']} / {b['registers']}",
                         f"{a['buffers']} ({a['leaves']}) / {b['buffers']} ({b['leaves']})",
                         f"{a['wire_um']:.0f} / {b['wire_um']:.0f}", f"{uw(a['total'])} / {uw(b['total'])}",
                         f"{change:+.1f}"])
        else:
            rest[0] += a["buffers"]
            rest[1] += b["buffers"]
            rest[2] += a["total"]
            rest[3] += b["total"]
            rest[4] += 1
    body.append([f"{rest[4]} other trees", "", f"{rest[0]} / {rest[1]}", "", f"{uw(rest[2])} / {uw(rest[3])}",
                 f"{(rest[3] - rest[2]) * 1e6:+.1f}"])
    text.append(list_table(["Tree below", "Registers", "Buffers (leaves)", "Tree wire, um", "Power, uW", "Difference, uW"],
                           body))

    # Tabulate the spare flops
    body = []
    for run in (before, after):
        spares = run["spares"]
        count = sum(spares.values())
        body.append([run["label"], f"{count}", mix(spares, sorted(spares)),
                     f"{count * spare_power * 1e6:.1f}"])
    text.append(list_table(["Run", "Spare flops", "Driven by", "Clock pins at every edge, at most uW"], body))

    Path(path).write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LABEL", "SIGNOFF_DIR", "DEF"),
                        help="a run's label, its sign-off folder of the top and the DEF that it signed off")
    parser.add_argument("--liberty", required=True, help="TT Liberty of the spare flop")
    parser.add_argument("--spare-flop", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--tolerance-mw", type=float, default=1e-6)
    parser.add_argument("--table", required=True, help="reStructuredText file for the tables")
    args = parser.parse_args()
    if len(args.run) != 2:
        print("clock_power: give exactly two runs, before and after")
        print("FAIL clock_power")
        return 1

    try:
        runs = [analyse(*run) for run in args.run]
        capacitance, voltage = read_pin_capacitance(args.liberty, args.spare_flop, "CLK")
    except (InputError, OSError, json.JSONDecodeError) as error:
        print(f"clock_power: {error}")
        print("FAIL clock_power")
        return 1

    # Bound the spare flops' clock pin power by charging them at every clk edge
    period = runs[1]["periods"].get("clk")
    if not period:
        print("clock_power: no clk period in the clock group log")
        print("FAIL clock_power")
        return 1
    spare_power = capacitance * voltage * voltage / period
    print(f"clock_power: {args.spare_flop}/CLK {capacitance * 1e15:.3f} fF at {voltage} V, "
          f"{spare_power * 1e6:.3f} uW a flop at every clk edge", flush=True)
    write_tables(runs[0], runs[1], args.table, spare_power)
    print(f"clock_power: tables written to {args.table}", flush=True)

    # Compare each run's classes with sign-off's figure
    failed = False
    for run in runs:
        other = run["sums"][OTHER]["count"]
        print(f"clock_power: {run['label']}: {other} other cells on clock nets, "
              f"{sum(run['spares'].values())} spare flops on the trees")
        if abs(run["class_total"] - run["figure"]) > args.tolerance_mw:
            print(f"clock_power: {run['label']}: classes sum to {run['class_total']:.6f} mW, "
                  f"not sign-off's {run['figure']:.6f} mW")
            failed = True
    change = (runs[1]["figure"] - runs[0]["figure"]) * 1e3
    if failed:
        print("FAIL clock_power")
        return 1
    print(f"PASS clock_power: classes equal sign-off's clock network power in both runs, "
          f"{runs[0]['figure']:.3f} and {runs[1]['figure']:.3f} mW ({change:+.1f} uW)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
