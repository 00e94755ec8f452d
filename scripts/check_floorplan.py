#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import argparse
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

# Targets of each level. The tile starts at 58% utilization: the floorplan's
# cells, scan flops included and taps left out, over the core. The core is a
# whole number of 0.054 um sites wide, and one site column moves the
# utilization by 0.042 points, so the start is held to 58% within 0.05.
# Placement repair then adds buffers, and the placed tile is held under 70%
# to leave the router room.
LEVELS = {
    "tile": {
        "start_utilization": (58.0, 0.05),
        "placed_utilization_max": 70.0,
        "top_signal_layer": "M5",
        "top_supply_layer": "M5",
        "pins": [
            ("in_*", "W", "M4"),
            ("out_*", "W", "M4"),
            ("clk", "W", "M4"),
            ("rst_n", "S", "M5"),
            ("scan_en", "S", "M5"),
            ("scan_in*", "S", "M5"),
            ("scan_out*", "S", "M5"),
        ],
        "chains": "TILE_SCAN_CHAINS",
        "chain_limit": 1000,
        "keepouts": [],
        "macro_orientations": [],
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
LAYER_SETTINGS = ["MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER",
                  "IO_PLACER_H", "IO_PLACER_V"]


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(f"{'pass' if passed else 'FAIL'}: {text}")
        if not passed:
            self.failures += 1


def read_settings(path, settings=None):
    settings = {} if settings is None else settings
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"include\s+\$\(FLOW_DIR\)/?(\S+)$", line)
        if match:
            read_settings(Path(path).parent / match.group(1), settings)
            continue
        match = re.match(r"(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        table = None
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                table = sizes if words[0] == "MACRO" else sites
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                table[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes, sites


def statements(section):
    """Split a DEF section body into statements that start with '-' and end with ';'."""
    body = re.sub(r"\s+", " ", section)
    return [part.strip() for part in re.split(r"(?:^|\s);(?=\s|$)", body) if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)\s*;", text)
    if not units:
        raise ValueError("no UNITS line")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise ValueError("no DIEAREA")
    design["die"] = [int(value) / scale for value in die.groups()]
    design["scale"] = scale

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(count_x), int(step_x) / scale))
    design["rows"] = rows

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        if not found:
            raise ValueError(f"no {name} section")
        return found.group(1)

    components = {}
    for item in statements(section("COMPONENTS")):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for item in statements(section("PINS")):
        name = item.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        use = re.search(r"\+ USE (\S+)", item)
        entry = {"layer": None, "box": None, "use": use.group(1) if use else "SIGNAL",
                 "direction": direction.group(1) if direction else None}
        if layer and place:
            x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
            px, py = int(place.group(2)), int(place.group(3))
            if place.group(4) in ("E", "W", "FE", "FW"):
                x0, y0, x1, y1 = y0, x0, y1, x1
            entry["layer"] = layer.group(1)
            entry["box"] = [(px + x0) / scale, (py + y0) / scale, (px + x1) / scale, (py + y1) / scale]
        pins[name] = entry
    design["pins"] = pins

    nets = {}
    for item in statements(section("NETS")):
        name = item.split()[1]
        head = item.split("+", 1)[0]
        nets[name] = {
            "pins": re.findall(r"\( (\S+) (\S+) \)", head),
            "layers": set(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", item)),
        }
    design["nets"] = nets

    special = {}
    straps = {}
    found = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if found:
        for item in statements(found.group(1)):
            name = item.split()[1]
            special[name] = set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (M\d+|Pad)", item))
            straps[name] = []
            for layer, width, x0, y0, x1, y1 in re.findall(
                    r"(?:ROUTED|NEW|FIXED) (M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", item):
                half = int(width) / 2
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                box = sorted((int(x0), int(x1))) + sorted((int(y0), int(y1)))
                straps[name].append((layer, (box[0] - half) / scale, (box[2] - half) / scale,
                                     (box[1] + half) / scale, (box[3] + half) / scale))
    design["special"] = special
    design["straps"] = straps
    return design


def edge_of(box, die, tolerance=0.001):
    sides = []
    if abs(box[0] - die[0]) < tolerance:
        sides.append("W")
    if abs(box[2] - die[2]) < tolerance:
        sides.append("E")
    if abs(box[1] - die[1]) < tolerance:
        sides.append("S")
    if abs(box[3] - die[3]) < tolerance:
        sides.append("N")
    return sides


def utilization(checker, design, sizes, sites, skip):
    """Cell area over core area, in percent, or None where a size is missing."""
    known = [row for row in design["rows"] if row[0] in sites]
    if not design["rows"] or len(known) != len(design["rows"]):
        checker.check(False, "every row has a site of known size")
        return None
    core_area = sum(count * step * sites[site][1] for site, _, _, count, step in known)
    unknown = sorted({item["master"] for item in design["components"].values() if item["master"] not in sizes})
    checker.check(not unknown, f"every master has a LEF size{'' if not unknown else ' (missing: ' + ' '.join(unknown[:5]) + ')'}")
    if unknown:
        return None
    cell_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1]
                    for item in design["components"].values() if not item["master"].startswith(skip))
    return 100.0 * cell_area / core_area, cell_area, core_area


def check_start_utilization(checker, design, sizes, sites, target):
    result = utilization(checker, design, sizes, sites, ("FILLER", "DECAP", "TAPCELL"))
    if result is None:
        return
    value, cell_area, core_area = result
    goal, tolerance = target
    checker.check(abs(value - goal) <= tolerance,
                  f"start utilization {value:.3f}% ({cell_area:.1f} of {core_area:.1f} um2, taps left out) "
                  f"is {goal}% within {tolerance} points")


def check_placed_utilization(checker, design, sizes, sites, most):
    result = utilization(checker, design, sizes, sites, ("FILLER", "DECAP"))
    if result is None:
        return
    value, cell_area, core_area = result
    checker.check(value <= most, f"placed utilization {value:.1f}% ({cell_area:.1f} of {core_area:.1f} um2) "
                  f"at most {most}%")


def check_placed(checker, design):
    unplaced = [name for name, item in design["components"].items() if item["status"] == "UNPLACED"]
    checker.check(not unplaced, f"all {len(design['components'])} components placed"
                  + (f" ({len(unplaced)} not, such as {unplaced[0]})" if unplaced else ""))


def check_pins(checker, design, rules):
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unmatched = [name for name in signal_pins if not any(fnmatch(name, pattern) for pattern, _, _ in rules)]
    checker.check(not unmatched, "every signal pin has a side rule" + (f" (none for {unmatched[:5]})" if unmatched else ""))
    for pattern, side, layer in rules:
        names = sorted(name for name in signal_pins if fnmatch(name, pattern))
        if not names:
            checker.check(False, f"pins {pattern} exist")
            continue
        wrong = []
        for name in names:
            pin = signal_pins[name]
            if pin["box"] is None or pin["layer"] != layer or side not in edge_of(pin["box"], design["die"]):
                wrong.append(name)
        checker.check(not wrong, f"{len(names)} pins {pattern} on the {side} edge on {layer}"
                      + (f" ({len(wrong)} not, such as {wrong[0]}: {signal_pins[wrong[0]]['layer']} {signal_pins[wrong[0]]['box']})" if wrong else ""))


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else None


def check_layers(checker, design, settings, top_signal, top_supply):
    limit = layer_index(top_signal)
    for key in LAYER_SETTINGS:
        if key not in settings:
            if key in ("MAX_ROUTING_LAYER",):
                checker.check(False, f"setting {key} is given")
            continue
        index = layer_index(settings[key])
        checker.check(index is not None and index <= limit, f"setting {key} = {settings[key]} is at most {top_signal}")
    routed = sorted({layer for net in design["nets"].values() for layer in net["layers"]
                     if layer_index(layer) is None or layer_index(layer) > limit})
    checker.check(not routed, f"no signal wire above {top_signal}" + (f" (found on {routed})" if routed else ""))
    supply_limit = layer_index(top_supply)
    supply = sorted({layer for layers in design["special"].values() for layer in layers
                     if layer_index(layer) is None or layer_index(layer) > supply_limit})
    checker.check(not supply, f"no supply wire above {top_supply}" + (f" (found on {supply})" if supply else ""))


def trace_chains(checker, design, count, limit, chain_dir):
    components = design["components"]
    pin_nets = {}
    for net_name, net in design["nets"].items():
        for owner, pin in net["pins"]:
            pin_nets[(owner, pin)] = net_name
    scan_flops = {name for name, item in components.items() if item["master"].startswith("SDFH")}
    seen = set()
    for chain in range(count):
        start = pin_nets.get(("PIN", f"scan_in[{chain}]"))
        end = pin_nets.get(("PIN", f"scan_out[{chain}]"))
        if start is None or end is None:
            checker.check(False, f"chain {chain} has nets on scan_in[{chain}] and scan_out[{chain}]")
            continue
        order = []
        net = start
        while net != end and len(order) <= len(scan_flops):
            loads = [owner for owner, pin in design["nets"][net]["pins"] if pin == "SI" and owner in scan_flops]
            if len(loads) != 1:
                break
            flop = loads[0]
            order.append(flop)
            net = pin_nets.get((flop, "QN"))
            if net is None:
                break
        # Step through the port's own buffer after the last flop
        if net != end and net is not None:
            buffers = [owner for owner, pin in design["nets"][net]["pins"]
                       if pin == "A" and components.get(owner, {}).get("master", "").startswith("BUF")
                       and pin_nets.get((owner, "Y")) == end]
            if len(buffers) == 1:
                net = end
        complete = net == end
        checker.check(complete, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] through {len(order)} flops")
        checker.check(0 < len(order) <= limit, f"chain {chain} holds {len(order)} flops, at most {limit}")
        if order:
            last = order[-1].replace("\\", "")
            checker.check("sync" not in last.lower(), f"chain {chain} ends on {last}, no synchronizer")
        repeated = seen.intersection(order)
        checker.check(not repeated, f"chain {chain} shares no flop with another chain")
        seen.update(order)
        if chain_dir:
            path = Path(chain_dir) / f"chain{chain}.txt"
            if not path.exists():
                checker.check(False, f"chain order file {path} exists")
                continue
            listed = [line.strip() for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
            checker.check(listed == [name.replace("\\", "") for name in order], f"{path} lists chain {chain} in its traced order")
    missing = scan_flops - seen
    checker.check(not missing, f"all {len(scan_flops)} scan flops are on a chain" + (f" ({len(missing)} not)" if missing else ""))
    plain = [name for name, item in components.items() if re.match(r"DFF|DHL|DLL", item["master"])]
    checker.check(not plain, "no flop without scan" + (f" ({len(plain)}, such as {plain[0]})" if plain else ""))


def check_keepouts(checker, design, sizes, keepouts):
    for x0, y0, x1, y1 in keepouts:
        inside = []
        for name, item in design["components"].items():
            if item["x"] is None or item["master"] not in sizes:
                continue
            width, height = sizes[item["master"]]
            if item["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            if item["x"] < x1 and item["x"] + width > x0 and item["y"] < y1 and item["y"] + height > y0:
                inside.append(name)
        checker.check(not inside, f"keep-out ({x0}, {y0}) to ({x1}, {y1}) holds no cell" + (f" ({inside[0]} and {len(inside) - 1} more)" if inside else ""))


def check_feeds(checker, design, path):
    import tomllib
    try:
        feeds = tomllib.loads(Path(path).read_text())["power"]["sources"]
    except (OSError, KeyError, ValueError) as error:
        checker.check(False, f"feed points readable from {path} ({error})")
        return
    for net, points in feeds.items():
        straps = design["straps"].get(net, [])
        off = [point for point in points if not any(
            point[0] == layer and x0 <= point[1] <= x1 and y0 <= point[2] <= y1 for layer, x0, y0, x1, y1 in straps)]
        checker.check(points and not off, f"{len(points)} feed points of {net} lie on its straps"
                      + (f" ({len(off)} not, such as {off[0]})" if off else ""))


def check_macro_orientations(checker, design, rules):
    for pattern, allowed in rules:
        macros = {name: item for name, item in design["components"].items() if fnmatch(item["master"], pattern)}
        wrong = [name for name, item in macros.items() if item["orient"] not in allowed]
        checker.check(macros and not wrong, f"{len(macros)} macros {pattern} placed as {' or '.join(allowed)}"
                      + (f" ({wrong[0]} is {macros[wrong[0]]['orient']})" if wrong else ""))


def package_value(path, name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", Path(path).read_text())
    if not match:
        raise ValueError(f"no {name} in {path}")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan, after the scan flop swap")
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--chains", help="folder of the chain order files")
    parser.add_argument("--feeds", help="supply feed points, as written for sign-off")
    parser.add_argument("--package", default="rtl/mxe_pkg.sv", help="package that sets the chain count")
    args = parser.parse_args()
    rules = LEVELS[args.level]
    checker = Checker()

    print(f"check_floorplan: {args.level} from {args.def_file}")
    try:
        design = read_def(args.def_file)
        floorplan = read_def(args.floorplan_def)
        settings = read_settings(args.config)
        sizes, sites = read_lef_sizes(args.lef)
        chains = package_value(args.package, rules["chains"])
    except (OSError, ValueError) as error:
        print(f"FAIL: cannot read the inputs: {error}")
        return 1

    check_placed(checker, design)
    check_start_utilization(checker, floorplan, sizes, sites, rules["start_utilization"])
    check_placed_utilization(checker, design, sizes, sites, rules["placed_utilization_max"])
    check_pins(checker, design, rules["pins"])
    check_layers(checker, design, settings, rules["top_signal_layer"], rules["top_supply_layer"])
    print(f"check_floorplan: {chains} chains from {rules['chains']} in {args.package}")
    trace_chains(checker, design, chains, rules["chain_limit"], args.chains)
    extra = sorted(name for name in design["pins"] if re.fullmatch(r"scan_in\[(\d+)\]", name)
                   and int(name[8:-1]) >= chains)
    checker.check(not extra, f"no scan_in port beyond chain {chains - 1}" + (f" ({extra[0]})" if extra else ""))
    if args.feeds:
        check_feeds(checker, design, args.feeds)
    check_keepouts(checker, design, sizes, rules["keepouts"])
    check_macro_orientations(checker, design, rules["macro_orientations"])

    print(f"check_floorplan: {checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
