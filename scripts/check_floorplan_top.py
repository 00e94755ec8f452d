#!/usr/bin/env python3
"""Floorplan check of the placed top level"""

import argparse
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import (Checker, check_layers, check_placed, edge_of, read_def,  # noqa: E402
                             read_lef_sizes, read_settings)

# The strip holds the top's registers and clock gates, its gates and the
# repair buffers near them. Its band is wide, because the strip is sized by
# the keep-out and the outline rather than by the logic.
STRIP_UTILIZATION = (15.0, 70.0)
TILE_MASTER = "mxe_tile"
TILE_COUNT = 16
GRID_X = 0.432
GRID_Y = 2.16
STRAP_PITCH = 10.8
CHAIN_LIMIT = 1000

# Outline targets: plain channels between tiles of at most 12 um, and a die
# of about 4:3, taken here as within 1% of it
CHANNEL_MAX = 12.0
ASPECT = 4.0 / 3.0
ASPECT_TOLERANCE = 0.01

# Edge and layers of every signal pin
PIN_SIDES = [
    (("clk", "rst_n", "cmd_*", "op_row*", "op_col*", "ld_data*", "st_*"), "W", ("M4", "M6")),
    (("hclk", "hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready",
      "hrdata*", "hreadyout", "hresp", "scan_*"), "S", ("M5", "M7")),
]

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def numbers(settings, key, count):
    values = [float(value) for value in settings.get(key, "").split()]
    if len(values) != count:
        raise ValueError(f"setting {key} has {len(values)} numbers, {count} expected")
    return values


def overlaps(box, other):
    return box[0] < other[2] and box[2] > other[0] and box[1] < other[3] and box[3] > other[1]


def component_box(item, sizes):
    width, height = sizes[item["master"]]
    if item["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (item["x"], item["y"], item["x"] + width, item["y"] + height)


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def check_strip(checker, design, sizes, strip):
    area = (strip[2] - strip[0]) * (strip[3] - strip[1])
    used = 0.0
    for item in design["components"].values():
        master = item["master"]
        if item["x"] is None or master == TILE_MASTER or master not in sizes:
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        if strip[0] <= item["x"] + width / 2 <= strip[2] and strip[1] <= item["y"] + height / 2 <= strip[3]:
            used += width * height
    utilization = 100.0 * used / area
    low, high = STRIP_UTILIZATION
    checker.check(low <= utilization <= high,
                  f"strip utilization {utilization:.1f}% ({used:.1f} of {area:.1f} um2) within {low}% to {high}%")


def check_tiles(checker, design, sizes, settings):
    tiles = {name: item for name, item in design["components"].items() if item["master"] == TILE_MASTER}
    checker.check(len(tiles) == TILE_COUNT, f"{len(tiles)} tiles placed, {TILE_COUNT} expected")
    wrong = [name for name, item in tiles.items() if item["orient"] != "N" or item["status"] not in ("FIXED", "FIRM")]
    checker.check(tiles and not wrong, f"every tile is fixed in R0 (DEF N)"
                  + (f" ({wrong[0]} is {tiles[wrong[0]]['status']} {tiles[wrong[0]]['orient']})" if wrong else ""))
    rows_y = float(settings["TOP_ROWS_Y"])
    off_grid = [name for name, item in tiles.items()
                if not on_grid(item["x"], GRID_X) or not on_grid(item["y"], GRID_Y)
                or not on_grid(item["y"] - rows_y, STRAP_PITCH)]
    checker.check(tiles and not off_grid, f"every tile on the {GRID_X} x {GRID_Y} um grid, its row on the "
                  f"{STRAP_PITCH} um strap pitch" + (f" ({off_grid[0]} is not)" if off_grid else ""))
    boxes = {name: component_box(item, sizes) for name, item in tiles.items() if item["master"] in sizes}
    clash = [(a, b) for a in boxes for b in boxes if a < b and overlaps(boxes[a], boxes[b])]
    checker.check(not clash, "no two tiles overlap" + (f" ({clash[0][0]} and {clash[0][1]})" if clash else ""))
    return boxes


def check_channels(checker, boxes):
    rows = {}
    for box in boxes.values():
        rows.setdefault(round(box[1], 3), []).append(box)
    gaps = []
    for row in rows.values():
        row.sort()
        gaps += [right[0] - left[2] for left, right in zip(row, row[1:])]
    heights = sorted(rows)
    for lower, upper in zip(heights, heights[1:]):
        gaps.append(upper - max(box[3] for box in rows[lower]))
    checker.check(gaps and all(0 < gap <= CHANNEL_MAX for gap in gaps),
                  f"{len(gaps)} channels between tiles from {min(gaps, default=0):.3f} to "
                  f"{max(gaps, default=0):.3f} um, each at most {CHANNEL_MAX} um")


def check_aspect(checker, design):
    width = design["die"][2] - design["die"][0]
    height = design["die"][3] - design["die"][1]
    aspect = width / height
    checker.check(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
                  f"die {width:.3f} x {height:.3f} um, aspect {aspect:.3f}, within {100 * ASPECT_TOLERANCE:.0f}% of 4:3")


def check_pin_sides(checker, design):
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    matched = set()
    for patterns, side, layers in PIN_SIDES:
        names = sorted(name for name in signal_pins if any(fnmatch(name, pattern) for pattern in patterns))
        matched.update(names)
        wrong = [name for name in names if signal_pins[name]["box"] is None
                 or signal_pins[name]["layer"] not in layers
                 or side not in edge_of(signal_pins[name]["box"], design["die"])]
        checker.check(names and not wrong, f"{len(names)} pins on the {side} edge on {' or '.join(layers)}"
                      + (f" ({len(wrong)} not, such as {wrong[0]}: {signal_pins[wrong[0]]['layer']} "
                         f"{signal_pins[wrong[0]]['box']})" if wrong else ""))
    unmatched = sorted(set(signal_pins) - matched)
    checker.check(not unmatched, "every signal pin has a side rule" + (f" (none for {unmatched[:5]})" if unmatched else ""))


def check_operand_heights(checker, design, settings):
    rows_y = float(settings["TOP_ROWS_Y"])
    pitch_y = float(settings["TOP_TILE_PITCH_Y"])
    height = float(settings["TOP_TILE_HEIGHT"])
    columns = sorted((int(match.group(1)), name) for name in design["pins"]
                     for match in [re.match(r"op_col\[(\d+)\]$", name)] if match)
    if not columns:
        checker.check(False, "op_col pins exist")
        return
    group_bits = len(columns) // 4
    for group in range(4):
        row = min(group, 2)
        low = rows_y + row * pitch_y
        high = low + height
        if group == 3:
            low = rows_y + 2 * pitch_y + height / 2
        names = [name for index, name in columns if index // group_bits == group]
        centres = [(design["pins"][name]["box"][1] + design["pins"][name]["box"][3]) / 2
                   for name in names if design["pins"][name]["box"]]
        inside = all(low <= y <= high for y in centres) and len(centres) == len(names)
        checker.check(inside, f"op_col group {group} ({len(names)} pins) between y = {low:.1f} and {high:.1f} um"
                      + ("" if inside or not centres else f" (from {min(centres):.1f} to {max(centres):.1f})"))


def special_shapes(text, scale):
    """Boxes of the supply wires and the vias of the SPECIALNETS section."""
    found = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not found:
        raise ValueError("no SPECIALNETS section")
    wires = []
    vias = []
    pattern = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\w+)?((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\))+)\s*(\w+)?")
    for match in pattern.finditer(found.group(1)):
        layer, width, points, via = match.group(1), int(match.group(2)) / scale, match.group(3), match.group(4)
        coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
        last = None
        route = []
        for x, y in coordinates:
            x = last[0] if x == "*" else int(x) / scale
            y = last[1] if y == "*" else int(y) / scale
            route.append((x, y))
            last = (x, y)
        for start, end in zip(route, route[1:]):
            wires.append((layer, (min(start[0], end[0]) - width / 2, min(start[1], end[1]) - width / 2,
                                  max(start[0], end[0]) + width / 2, max(start[1], end[1]) + width / 2)))
        if via and via not in ("NEW",) and route:
            vias.append((via, route[-1]))
    return wires, vias


def via_bottom_layer(name):
    match = re.match(r"(?i)via(\d)(\d)?|via(\d)_(\d)", name)
    if not match:
        return None
    digits = [group for group in match.groups() if group]
    return int(digits[0])


def check_keepout(checker, design, text, sizes, keepout):
    box = tuple(keepout)
    cells = [name for name, item in design["components"].items()
             if item["x"] is not None and item["master"] in sizes and overlaps(component_box(item, sizes), box)]
    checker.check(not cells, f"keep-out {box} holds no cell" + (f" ({cells[0]} and {len(cells) - 1} more)" if cells else ""))

    pins = [name for name, pin in design["pins"].items()
            if pin["box"] and pin["use"] not in ("POWER", "GROUND") and overlaps(pin["box"], box)]
    checker.check(not pins, "keep-out holds no signal pin" + (f" ({pins[0]})" if pins else ""))

    routed = []
    for name, net in design["nets"].items():
        for layer, shape in net.get("shapes", []):
            if overlaps(shape, box):
                routed.append((name, layer))
    checker.check(not routed, "keep-out holds no signal or clock wire" + (f" ({routed[0]})" if routed else ""))

    wires, vias = special_shapes(text, design["scale"])
    low_wires = [layer for layer, shape in wires if layer in SIGNAL_LAYERS and overlaps(shape, box)]
    checker.check(not low_wires, "keep-out holds supply wires on M8 and M9 only"
                  + (f" ({len(low_wires)} on {sorted(set(low_wires))})" if low_wires else ""))
    low_vias = [name for name, (x, y) in vias
                if box[0] < x < box[2] and box[1] < y < box[3] and (via_bottom_layer(name) or 0) < 8]
    checker.check(not low_vias, "keep-out holds no via below M8" + (f" ({len(low_vias)}, such as {low_vias[0]})" if low_vias else ""))

    blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
    body = blockages.group(1) if blockages else ""
    scale = design["scale"]
    covered = set()
    placement = False
    for item in re.finditer(r"-\s+(LAYER\s+(\w+)|PLACEMENT)[^;]*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
        rect = tuple(int(value) / scale for value in item.groups()[2:])
        encloses = rect[0] <= box[0] + 1e-3 and rect[1] <= box[1] + 1e-3 and rect[2] >= box[2] - 1e-3 and rect[3] >= box[3] - 1e-3
        if not encloses:
            continue
        if item.group(1) == "PLACEMENT":
            placement = True
        else:
            covered.add(item.group(2))
    checker.check(placement, "a placement blockage covers the keep-out")
    missing = [layer for layer in SIGNAL_LAYERS if layer not in covered]
    checker.check(not missing, "routing blockages cover the keep-out on M1 to M7" + (f" (missing {missing})" if missing else ""))


def read_signal_shapes(text, design):
    """Add the routed boxes of each signal net to the design."""
    scale = design["scale"]
    found = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not found:
        return
    for item in re.split(r"\n\s*-\s+", found.group(1)):
        name = item.split()[0] if item.split() else None
        if name not in design["nets"]:
            continue
        shapes = []
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\))+)", item):
            layer = match.group(1)
            last = None
            route = []
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", match.group(2)):
                x = last[0] if x == "*" else int(x) / scale
                y = last[1] if y == "*" else int(y) / scale
                route.append((x, y))
                last = (x, y)
            for start, end in zip(route, route[1:] or route):
                shapes.append((layer, (min(start[0], end[0]), min(start[1], end[1]),
                                       max(start[0], end[0]), max(start[1], end[1]))))
        design["nets"][name]["shapes"] = shapes


def flop_clock(design, pin_nets, flop):
    """Follow a flop's clock pin back through clock gates and buffers to its port."""
    components = design["components"]
    net = pin_nets.get((flop, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        pins = design["nets"][net]["pins"]
        ports = [pin for owner, pin in pins if owner == "PIN"]
        if ports:
            return ports[0]
        gates = [owner for owner, pin in pins if pin == "GCLK"]
        buffers = [owner for owner, pin in pins
                   if pin == "Y" and re.match(r"(BUF|INV|CKINV|HB)", components.get(owner, {}).get("master", ""))]
        if len(gates) == 1:
            net = pin_nets.get((gates[0], "CLK"))
        elif len(buffers) == 1:
            net = pin_nets.get((buffers[0], "A"))
        else:
            return None
    return None


def reached_pins(design, components, pin_nets, net):
    """Pins that a net reaches through buffers and delay cells."""
    reached = []
    queue = [net]
    visited = set()
    while queue:
        current = queue.pop()
        if current in visited:
            continue
        visited.add(current)
        for owner, pin in design["nets"][current]["pins"]:
            if pin == "A" and re.match(r"(BUF|HB)", components.get(owner, {}).get("master", "")):
                output = pin_nets.get((owner, "Y"))
                if output is not None:
                    queue.append(output)
            else:
                reached.append((owner, pin))
    return reached


def check_top_chains(checker, design, limit, chain_dir):
    components = design["components"]
    pin_nets = {}
    for net_name, net in design["nets"].items():
        for owner, pin in net["pins"]:
            pin_nets[(owner, pin)] = net_name
    tile_names = {name for name, item in components.items() if item["master"] == TILE_MASTER}
    scan_flops = {name for name, item in components.items() if item["master"].startswith("SDFH")}
    chains = []
    for (owner, pin), net in pin_nets.items():
        match = re.fullmatch(r"scan_in\[(\d+)\]", pin) if owner == "PIN" else None
        if match and not any(load in tile_names for load, _ in reached_pins(design, components, pin_nets, net)):
            chains.append(int(match.group(1)))
    checker.check(bool(chains), f"the top has chains of its own ({len(chains)})")

    seen = set()
    for chain in sorted(chains):
        start = pin_nets.get(("PIN", f"scan_in[{chain}]"))
        end = pin_nets.get(("PIN", f"scan_out[{chain}]"))
        order = []
        net = start
        while net is not None and net != end and len(order) <= len(scan_flops):
            reached = reached_pins(design, components, pin_nets, net)
            if ("PIN", f"scan_out[{chain}]") in reached:
                net = end
                break
            loads = [owner for owner, pin in reached if pin == "SI" and owner in scan_flops]
            if len(loads) != 1:
                break
            order.append(loads[0])
            net = pin_nets.get((loads[0], "QN"))
        checker.check(net is not None and net == end,
                      f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] through {len(order)} flops")
        checker.check(0 < len(order) <= limit, f"chain {chain} holds {len(order)} flops, at most {limit}")
        clocks = {flop_clock(design, pin_nets, flop) for flop in order}
        checker.check(len(clocks) == 1 and None not in clocks,
                      f"chain {chain} has one clock ({', '.join(sorted(str(clock) for clock in clocks))})")
        if order:
            last = order[-1].replace("\\", "")
            checker.check("first_stage" not in last, f"chain {chain} ends on {last}, no first synchronizer stage")
        checker.check(not seen.intersection(order), f"chain {chain} shares no flop with another chain")
        seen.update(order)
        if chain_dir:
            path = Path(chain_dir) / f"chain{chain}.txt"
            listed = []
            if path.exists():
                listed = [line.strip() for line in path.read_text().splitlines()
                          if line.strip() and not line.startswith("#")]
            checker.check(listed == [name.replace("\\", "") for name in order],
                          f"{path} lists chain {chain} in its traced order")
    missing = scan_flops - seen
    checker.check(not missing, f"all {len(scan_flops)} scan flops of the top are on a chain"
                  + (f" ({len(missing)} not)" if missing else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", help="folder of the chain order files")
    args = parser.parse_args()
    checker = Checker()

    print(f"check_floorplan_top: {args.def_file}")
    try:
        text = Path(args.def_file).read_text()
        design = read_def(args.def_file)
        read_signal_shapes(text, design)
        settings = read_settings(args.config)
        sizes, _ = read_lef_sizes(args.lef)
        strip = numbers(settings, "TOP_STRIP", 4)
        keepout = numbers(settings, "TOP_KEEPOUT", 4)
        if TILE_MASTER not in sizes:
            raise ValueError(f"no LEF gives the size of {TILE_MASTER}")
        print("check_floorplan_top: inputs read")

        check_placed(checker, design)
        boxes = check_tiles(checker, design, sizes, settings)
        check_channels(checker, boxes)
        check_aspect(checker, design)
        check_strip(checker, design, sizes, strip)
        check_keepout(checker, design, text, sizes, keepout)
        check_pin_sides(checker, design)
        check_operand_heights(checker, design, settings)
        check_layers(checker, design, settings, "M7", "M9")
        check_top_chains(checker, design, CHAIN_LIMIT, args.chains)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: cannot check the inputs: {error}")
        return 1

    print(f"check_floorplan_top: {checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
