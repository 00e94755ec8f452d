#!/usr/bin/env python3
"""Hold buffers and low-Vt cells of the top by class"""

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from hold_buffers import OUTPUT_PINS, SEQUENTIAL, block_outputs  # noqa: E402
from netlist import NetlistError, bits, read_netlist  # noqa: E402

TILE = re.compile(r"^g_row\[\d+\]\.g_tile\[\d+\]\.u_tile$")
SCAN_PINS = {"SI", "SE", "scan_in", "scan_en"}

# Endpoint classes, in the order of the tables
CLASSES = {
    "tile": "tile inputs (g_row[*].g_tile[*].u_tile)",
    "staging": "staging registers (g_row[*].u_stage)",
    "queue_skid": "queue skid registers (u_queue.skid_*)",
    "queue_head": "queue head registers (u_queue.head_*)",
    "queue": "queue, other (u_queue)",
    "collect": "store collection (u_collect)",
    "registers": "register blocks (u_core_regs, u_ahb_regs)",
    "ports": "output ports",
    "scan": "scan inputs and enables (SI, SE, tile scan_in)",
    "other": "other",
}


class BreakdownError(Exception):
    pass


def endpoint_class(endpoint):
    """Name the class of a timing endpoint from its hierarchy and pin."""
    if endpoint.startswith("port:"):
        return "scan" if endpoint[5:].startswith("scan_out") else "ports"
    inst, pin = endpoint.rsplit("/", 1)
    pin = re.sub(r"\[\d+\]$", "", pin)
    if pin in SCAN_PINS:
        return "scan"
    if TILE.match(inst):
        return "tile"
    if re.match(r"g_row\[\d+\]\.u_stage\.", inst):
        return "staging"
    match = re.match(r"u_queue\.(?:u_)?(skid|head)", inst)
    if match:
        return "queue_" + match.group(1)
    if inst.startswith("u_queue."):
        return "queue"
    if inst.startswith("u_collect."):
        return "collect"
    if inst.startswith(("u_core_regs.", "u_ahb_regs.")):
        return "registers"
    return "other"


def buffer_class(classes):
    """Name a buffer's class from those of its endpoints."""
    if not classes:
        return "none"
    if classes == {"queue_skid", "queue_head"}:
        return "queue_both"
    if len(classes) == 1:
        return next(iter(classes))
    return "+".join(sorted(classes))


def class_label(name):
    if name == "queue_both":
        return "queue skid and head (u_queue)"
    return " + ".join(CLASSES.get(part, part).split(" (")[0] for part in name.split("+")) \
        if "+" in name else CLASSES.get(name, name)


def find_endpoints(netlist, top_name, lefs, prefix):
    """Return {buffer: (master, [endpoints])} from the netlist's structure."""
    modules = read_netlist([netlist])
    if top_name not in modules:
        raise BreakdownError(f"no module {top_name} in {netlist}")
    top = modules[top_name]
    outputs = block_outputs(lefs)
    blocks = set(outputs)

    # Index each bit's loads and each cell's output bits
    cells = {}
    loads = defaultdict(list)
    driven = defaultdict(list)
    for inst in top.instances:
        cells[inst.name] = inst
        block_pins = outputs.get(inst.cell, set())
        for pin, net in inst.pins.items():
            is_output = pin in block_pins if inst.cell in blocks else pin in OUTPUT_PINS
            connected = bits(top, net)
            for index, bit in enumerate(connected):
                pin_name = pin if len(connected) == 1 else f"{pin}[{index}]"
                if is_output:
                    driven[inst.name].append(bit)
                else:
                    loads[bit].append((inst.name, pin_name))
    for port, direction in top.directions.items():
        if direction != "output":
            continue
        width, low = top.widths.get(port, (1, None))
        for bit in [port] if low is None else [f"{port}[{index}]" for index in range(low, low + width)]:
            loads[bit].append((f"port:{bit}", ""))

    # Walk forward through combinational cells to registers, blocks and ports
    reached = {}

    def ends_of(bit):
        if bit in reached:
            return reached[bit]
        reached[bit] = frozenset()
        found = set()
        for load, pin in loads.get(bit, []):
            if load.startswith("port:"):
                found.add(load)
            elif cells[load].cell in blocks or SEQUENTIAL.match(cells[load].cell):
                found.add(f"{load}/{pin}")
            else:
                for output in driven[load]:
                    found |= ends_of(output)
        reached[bit] = frozenset(found)
        return reached[bit]

    sys.setrecursionlimit(100000)
    result = {}
    for name, inst in cells.items():
        if name.startswith(prefix):
            found = set()
            for bit in driven[name]:
                found |= ends_of(bit)
            result[name] = (inst.cell, sorted(found))
    return result


def write_endpoints(args):
    try:
        if not Path(args.netlist).is_file():
            raise BreakdownError(f"no netlist {args.netlist}")
        print(f"hold_breakdown: reading {args.netlist}", flush=True)
        buffers = find_endpoints(args.netlist, args.top, args.lef, args.prefix)
    except (BreakdownError, NetlistError, OSError) as error:
        print(f"hold_breakdown: {error}")
        print("FAIL hold_breakdown endpoints")
        return 1
    if not buffers:
        print(f"hold_breakdown: no cell named {args.prefix}* in {args.top}")
        print("FAIL hold_breakdown endpoints")
        return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    endpoints = {}
    lines = []
    for name, (master, ends) in sorted(buffers.items()):
        classes = {endpoint_class(end) for end in ends}
        lines.append("\t".join([name, master, buffer_class(classes), " ".join(ends)]))
        for end in ends:
            endpoints[end] = endpoint_class(end)
    (out / "buffers.tsv").write_text("\n".join(lines) + "\n")
    (out / "endpoints.txt").write_text("\n".join(sorted(endpoints)) + "\n")
    unserved = sum(1 for master, ends in buffers.values() if not ends)
    print(f"hold_breakdown: {len(buffers)} hold buffers serve {len(endpoints)} endpoints "
          f"({unserved} buffers reach none)")
    return 0


# Report
START_KINDS = ("input port", "register", "tile output", "other")
LARGE_CLASS = 100
KINDS = ("hold buffers (hold*)", "clock trunk and balance (clk_*)", "clock tree (clkbuf_*)",
         "repair buffers (rebuffer*, load_slew*, max_length*)", "port buffers (input*, output*)",
         "registers and clock gates", "logic")
REASONS = {
    "dont_touch": "dont_touch",
    "sequential": "register or clock gate",
    "clock": "on a clock net",
    "port_path": "on a port path",
    "no_target": "no usable cell of higher Vt",
    "tie": "tie cell",
    "setup_floor": "setup at the cell <= floor",
    "cell_floor": "swap: cell under its floor at SS",
    "design_floor": "swap: design setup under its floor",
    "hold": "swap: hold under its floor",
    "limits": "swap: slew, cap or fanout limit",
    "passes": "swap passes alone now",
}
SLACK_BINS = (30, 35, 40, 50, 75, 100)


def cell_kind(name, master):
    if name.startswith("hold"):
        return KINDS[0]
    if name.startswith("clk_"):
        return KINDS[1]
    if name.startswith(("clkbuf_", "clkload")):
        return KINDS[2]
    if re.match(r"(rebuffer|load_slew|max_length|split|wire)\d", name):
        return KINDS[3]
    if re.match(r"(input|output)\d", name) or name.startswith("scan_out_buffer"):
        return KINDS[4]
    if SEQUENTIAL.match(master):
        return KINDS[5]
    return KINDS[6]


def flavour_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else None


def read_lines(path, kinds):
    """Return the tab-split lines of a tool's output, which must end with done."""
    path = Path(path)
    if not path.is_file():
        raise BreakdownError(f"no file {path}")
    rows = [line.split("\t") for line in path.read_text().splitlines() if line]
    if not rows or rows[-1] != ["done"]:
        raise BreakdownError(f"{path} does not end with done: the session stopped early")
    unknown = {row[0] for row in rows[:-1]} - set(kinds)
    if unknown:
        raise BreakdownError(f"{path} has lines of unknown kind: {', '.join(sorted(unknown))}")
    return rows[:-1]


def read_timing(path, endpoints):
    result = {"buffers": set(), "endpoints": {}, "through": {}, "worst": {}, "wires": ""}
    for row in read_lines(path, ("buffer", "wires", "worst", "endpoint", "through")):
        if row[0] == "buffer":
            result["buffers"].add(row[1])
        elif row[0] == "wires":
            result["wires"] = row[1]
        elif row[0] == "worst":
            result["worst"][row[1]] = (float(row[2]), float(row[3]))
        elif row[0] == "endpoint":
            if row[2] == "none":
                result["endpoints"][row[1]] = None
                continue
            result["endpoints"][row[1]] = {
                "slack": float(row[2]), "launch": float(row[3]) if row[3] else None, "capture": float(row[4]),
                "crpr": float(row[5]), "start": row[6], "kind": row[7], "launch_pin": row[8], "capture_pin": row[9]}
        elif row[0] == "through":
            result["through"][row[1]] = None if row[2] == "none" else {"slack": float(row[2]), "start": row[3],
                                                                        "kind": row[4], "end": row[5]}
    missing = set(endpoints) - set(result["endpoints"])
    if missing:
        raise BreakdownError(f"{path} lacks {len(missing)} endpoints, {sorted(missing)[0]} first")
    if not any(result["endpoints"].values()):
        raise BreakdownError(f"{path} times no endpoint")
    return result


def tile_insertion(path):
    """Return the tile's mean register insertion delay at FF from its latency record."""
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "FF":
            return float(words[2])
    raise BreakdownError(f"no FF line in {path}")


def arrivals(data, insertion):
    """Launch and capture at the registers, a tile's counted with its view's insertion delay."""
    launch = data["launch"]
    capture = data["capture"]
    if launch is not None and data["launch_pin"].endswith("/clk"):
        launch += insertion
    if data["capture_pin"].endswith("/clk"):
        capture += insertion
    return launch, capture


def spread(values):
    if not values:
        return "none"
    deviation = statistics.pstdev(values) if len(values) > 1 else 0.0
    return f"{statistics.mean(values):.1f} +- {deviation:.1f}"


def span(values):
    if not values:
        return "none", "", ""
    return f"{statistics.mean(values):.1f}", f"{min(values):.1f}", f"{max(values):.1f}"


def table(headers, rows):
    """Format a reStructuredText simple table."""
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(headers[index]), *(len(row[index]) for row in rows)) if rows else len(headers[index])
              for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def binned(values, bins):
    counts = Counter()
    for value in values:
        label = f"> {bins[-1]}"
        for low, high in zip((float("-inf"),) + bins, bins):
            if value <= high:
                label = f"<= {high}" if low == float("-inf") else f"{low} to {high}"
                break
        counts[label] += 1
    labels = [f"<= {bins[0]}"] + [f"{low} to {high}" for low, high in zip(bins, bins[1:])] + [f"> {bins[-1]}"]
    return labels, counts


def hold_sections(args, say):
    buffers = {}
    for line in Path(args.buffers).read_text().splitlines():
        name, master, klass, ends = (line.split("\t") + [""])[:4]
        buffers[name] = {"master": master, "class": klass, "ends": ends.split()}
    if not buffers:
        raise BreakdownError(f"{args.buffers} lists no hold buffer")
    endpoints = {end: endpoint_class(end) for data in buffers.values() for end in data["ends"]}
    if not endpoints:
        raise BreakdownError("no hold buffer reaches an endpoint")
    stages = [(name, label) for name, label, path in args.stage] + [("final", "final, extracted")]
    timing = {name: read_timing(path, endpoints) for name, label, path in args.stage}
    timing["final"] = read_timing(args.final, endpoints)
    labels = dict(stages)
    insertion = tile_insertion(args.latency)
    if set(buffers) != timing["final"]["buffers"]:
        raise BreakdownError("the final netlist and the final database hold different hold buffers")
    for name, label in stages:
        data = timing[name]
        say(f"hold_breakdown: {label} ({data['wires']}): worst setup {data['worst']['slow'][0]:.1f} ps at SS, "
            f"worst hold {data['worst']['fast'][1]:.1f} ps at FF, {len(data['buffers'])} hold buffers")

    # Stage that added each buffer, and the stage whose view repaired each endpoint last
    order = [name for name, label in stages]
    stage_of = {buffer: next(name for name in order if buffer in timing[name]["buffers"]) for buffer in buffers}
    repaired_at = {}
    for buffer, data in buffers.items():
        for end in data["ends"]:
            if end not in repaired_at or order.index(stage_of[buffer]) > order.index(repaired_at[end]):
                repaired_at[end] = stage_of[buffer]
    added = Counter(stage_of.values())
    lost = set().union(*(timing[name]["buffers"] for name in order[:-1])) - set(buffers)
    say(f"figure: hold_buffers {len(buffers)} (" + ", ".join(f"{added[name]} {labels[name].split(',')[0]}"
                                                          for name in order if added[name]) +
        f"; {len(lost)} of the earlier stages' removed later)")

    # Buffers by class
    say("")
    say("Hold buffers by the class of the endpoints they serve, the stage that added them, and the start of the "
        "worst hold path through each at FF on the final layout")
    by_class = defaultdict(list)
    for name, data in buffers.items():
        by_class[data["class"]].append(name)
    shown = [name for name in order if added[name]]
    rows = []
    for klass, names in sorted(by_class.items(), key=lambda item: -len(item[1])):
        starts = Counter((timing["final"]["through"].get(name) or {"kind": "unconstrained"})["kind"]
                         for name in names)
        masters = Counter(buffers[name]["master"].split("_ASAP7")[0] for name in names)
        rows.append([class_label(klass), len(names)] + [sum(1 for n in names if stage_of[n] == stage)
                                                        for stage in shown] +
                    [len({end for n in names for end in buffers[n]["ends"]}),
                     ", ".join(f"{count} {master}" for master, count in masters.most_common()),
                     ", ".join(f"{starts[kind]} {kind}" for kind in START_KINDS + ("unconstrained",) if starts[kind])])
    rows.append(["total", len(buffers)] + [added[stage] for stage in shown] + [len(endpoints), "", ""])
    for line in table(["class", "buffers"] + [labels[stage].split(",")[0] for stage in shown] +
                      ["endpoints", "cells", "worst path from"], rows):
        say(line)

    # Tile pins in detail
    tile_pins = defaultdict(lambda: [set(), set()])
    for name, data in buffers.items():
        for end in data["ends"]:
            if endpoint_class(end) == "tile":
                pin = re.sub(r"\[\d+\]$", "", end.rsplit("/", 1)[1])
                tile_pins[pin][0].add(name)
                tile_pins[pin][1].add(end)
    if tile_pins:
        say("")
        say("Hold buffers before the tiles' input pins, by pin")
        for line in table(["tile pin", "buffers", "endpoints"],
                          [[pin, len(found[0]), len(found[1])] for pin, found in
                           sorted(tile_pins.items(), key=lambda item: -len(item[1][0]))]):
            say(line)

    # Endpoints by class, and the classes large enough for timing tables
    classes = defaultdict(list)
    for end, klass in endpoints.items():
        classes[klass].append(end)
    served = Counter()
    for name, data in buffers.items():
        for klass in {endpoint_class(end) for end in data["ends"]}:
            served[klass] += 1
    class_order = [klass for klass in CLASSES if klass in classes]
    say("")
    say("Endpoints that hold buffers serve, by the stage that added their last buffer, and the start of each "
        "endpoint's worst hold path at FF on the final layout")
    rows = []
    for klass in class_order:
        ends = classes[klass]
        starts = Counter((timing["final"]["endpoints"][end] or {"kind": "unconstrained"})["kind"] for end in ends)
        rows.append([CLASSES[klass], served[klass], len(ends)] +
                    [sum(1 for end in ends if repaired_at[end] == stage) for stage in shown] +
                    [", ".join(f"{starts[kind]} {kind}" for kind in START_KINDS + ("unconstrained",) if starts[kind])])
    for line in table(["class", "buffers", "endpoints"] + [labels[stage].split(",")[0] for stage in shown] +
                      ["worst path from"], rows):
        say(line)

    # Clock arrivals of the large classes at each stage
    large = [klass for klass in class_order if served[klass] > LARGE_CLASS]
    if not large:
        raise BreakdownError(f"no class has more than {LARGE_CLASS} hold buffers")
    say("")
    say(f"Clock arrivals at FF of the hold paths of the classes with more than {LARGE_CLASS} buffers, ps: launch "
        f"(early) and capture (late) at the registers, mean +- standard deviation over the endpoints. A tile "
        f"counts with its view's register insertion of {insertion:.1f} ps, and a port path launches at its "
        f"budget's reference pin.")
    rows = []
    for klass in large:
        for stage, label in stages:
            pairs = [arrivals(timing[stage]["endpoints"][end], insertion) for end in classes[klass]
                     if timing[stage]["endpoints"][end] and timing[stage]["endpoints"][end]["launch"] is not None]
            if not pairs:
                raise BreakdownError(f"no launch arrival in {klass} {label}")
            differences = [capture - launch for launch, capture in pairs]
            rows.append([CLASSES[klass].split(" (")[0], label, len(pairs), spread([p[0] for p in pairs]),
                         spread([p[1] for p in pairs]), spread(differences),
                         f"{min(differences):.1f} to {max(differences):.1f}"])
    for line in table(["class", "stage", "paths", "launch", "capture", "capture - launch", "range"], rows):
        say(line)

    say("")
    say("Worst hold path at FF of each large class at each stage, ps")
    rows = []
    for klass in large:
        for stage, label in stages:
            timed = [(timing[stage]["endpoints"][end]["slack"], end) for end in classes[klass]
                     if timing[stage]["endpoints"][end]]
            slack, end = min(timed)
            data = timing[stage]["endpoints"][end]
            launch, capture = arrivals(data, insertion)
            rows.append([CLASSES[klass].split(" (")[0], label, end, data["start"],
                         "none" if launch is None else f"{launch:.1f}", f"{capture:.1f}",
                         "none" if launch is None else f"{capture - launch:.1f}", f"{slack:.1f}"])
    for line in table(["class", "stage", "endpoint", "start", "launch", "capture", "difference", "slack"], rows):
        say(line)

    # Hold slack at each stage, and its change on the repaired paths
    say("")
    say("Hold slack at FF of the endpoints that hold buffers serve, ps: mean (min to max)")
    rows = []
    for klass in class_order:
        row = [CLASSES[klass].split(" (")[0], len(classes[klass])]
        for stage, label in stages:
            mean, low, high = span([timing[stage]["endpoints"][end]["slack"] for end in classes[klass]
                                    if timing[stage]["endpoints"][end]])
            row.append(f"{mean} ({low} to {high})" if low else mean)
        rows.append(row)
    for line in table(["class", "endpoints"] + [label.split(",")[0] for stage, label in stages], rows):
        say(line)

    compared = [stage for stage in order[:-1] if any(repaired_at[end] == stage for end in endpoints)]
    if not compared:
        raise BreakdownError("no endpoint was repaired before the final layout, so none can be compared")
    say("")
    say("Change of hold slack at FF from the view of the repair that added an endpoint's last buffer to the "
        "extracted layout, ps: final less that stage, mean (min to max), on the endpoints that stage repaired last")
    rows = []
    changes = defaultdict(list)
    for klass in class_order:
        row = [CLASSES[klass].split(" (")[0]]
        for stage in compared:
            values = [timing["final"]["endpoints"][end]["slack"] - timing[stage]["endpoints"][end]["slack"]
                      for end in classes[klass] if repaired_at[end] == stage and timing["final"]["endpoints"][end]
                      and timing[stage]["endpoints"][end]]
            changes[stage] += values
            mean, low, high = span(values)
            row += [len(values), f"{mean} ({low} to {high})" if low else mean]
        rows.append(row)
    rows.append(["all"] + [item for stage in compared for item in
                           (len(changes[stage]), "{} ({} to {})".format(*span(changes[stage])))])
    for line in table(["class"] + [item for stage in compared for item in
                                   (labels[stage].split(",")[0], "final less it")], rows):
        say(line)
    for stage in compared:
        mean, low, high = span(changes[stage])
        say(f"figure: hold_slack_change_from_{stage}_ps mean {mean}, min {low}, max {high} "
            f"({len(changes[stage])} endpoints)")


def vt_sections(args, say):
    rows = read_lines(args.vt, ("figures", "cell", "trial"))
    figures = next((row for row in rows if row[0] == "figures"), None)
    if figures is None:
        raise BreakdownError(f"{args.vt} gives no starting figures")
    setup_margin, setup_floor, hold_floor = (float(value) for value in figures[6:9])
    cells = {row[1]: {"master": row[2], "reason": row[4], "slack": row[5], "slack_ss": row[6]}
             for row in rows if row[0] == "cell"}
    trials = {row[1]: (row[2], row[3]) for row in rows if row[0] == "trial"}
    leakage = read_leakage(args.leakage)
    low_vt = {name: data for name, data in leakage.items()
              if flavour_of(data["master"]) in ("LVT", "SLVT") and not name.startswith("spare_g")}
    if not low_vt:
        raise BreakdownError("the netlist has no LVT or SLVT cell")
    say("")
    say(f"hold_breakdown: Vt recovery's floors on this layout: {setup_margin:.1f} ps of setup at each swapped "
        f"cell, {setup_floor:.1f} ps over the design, hold {hold_floor:.1f} ps; worst setup {float(figures[1]):.1f} "
        f"ps at SS, hold {float(figures[4]):.1f} ps at FF")

    # Reason of each low-Vt cell, in recovery's order, then the trial's outcome
    def reason_of(name, data):
        if name not in cells:
            return "tie" if data["master"].startswith("TIE") else None
        reason = cells[name]["reason"]
        if reason != "trial":
            return reason
        if name not in trials:
            raise BreakdownError(f"{name} was not tried")
        outcome = trials[name][1]
        if outcome == "passes":
            return "passes"
        if "hold_" in outcome:
            return "hold"
        if "design_setup" in outcome:
            return "design_floor"
        if "cell_setup" in outcome:
            return "cell_floor"
        return "limits"

    reasons = {}
    for name, data in low_vt.items():
        reason = reason_of(name, data)
        if reason is None:
            raise BreakdownError(f"{name} ({data['master']}) is missing from {args.vt}")
        reasons[name] = reason
    say("")
    say("LVT and SLVT cells after recovery by kind and by the first reason, in recovery's order, that kept them "
        "(a cell that recovery would try is swapped here alone on the recovered layout, and the first floor it "
        "breaks is named)")
    used = [reason for reason in REASONS if reason in reasons.values()]
    rows = []
    for kind in KINDS:
        names = [name for name in low_vt if cell_kind(name, low_vt[name]["master"]) == kind]
        if not names:
            continue
        for flavour in ("LVT", "SLVT"):
            chosen = [name for name in names if flavour_of(low_vt[name]["master"]) == flavour]
            if chosen:
                counted = Counter(reasons[name] for name in chosen)
                rows.append([kind.split(" (")[0], flavour, len(chosen)] + [counted[reason] or "" for reason in used])
    for flavour in ("LVT", "SLVT"):
        counted = Counter(reasons[name] for name in low_vt if flavour_of(low_vt[name]["master"]) == flavour)
        rows.append(["total", flavour, sum(counted.values())] + [counted[reason] or "" for reason in used])
    for line in table(["kind", "Vt", "cells"] + [REASONS[reason] for reason in used], rows):
        say(line)

    # Setup slack at SS of the kept cells, and what a swap costs
    say("")
    say("Setup slack at SS on the extracted layout at the outputs of the LVT and SLVT cells, by reason, cells per "
        "bin in ps")
    labels = None
    rows = []
    for reason in used:
        values = [float(cells[name]["slack_ss"]) for name in low_vt if reasons[name] == reason and name in cells
                  and cells[name]["slack_ss"] != "none"]
        labels, counts = binned(values, SLACK_BINS)
        untimed = sum(1 for name in low_vt if reasons[name] == reason and
                      (name not in cells or cells[name]["slack_ss"] == "none"))
        rows.append([REASONS[reason]] + [counts[label] or "" for label in labels] + [untimed or ""])
    for line in table(["reason"] + labels + ["untimed"], rows):
        say(line)
    tried = [(float(cells[name]["slack_ss"]), float(trials[name][0])) for name in trials
             if cells[name]["slack_ss"] != "none" and trials[name][0] != "none"]
    if tried:
        costs = [before - after for before, after in tried]
        mean, low, high = span(costs)
        say(f"figure: vt_swap_setup_cost_ss_ps mean {mean}, min {low}, max {high} ({len(tried)} cells tried)")
    for flavour in ("LVT", "SLVT"):
        say(f"figure: top_{flavour.lower()}_cells {sum(1 for d in low_vt.values() if flavour_of(d['master']) == flavour)}")


def read_leakage(path):
    cells = {}
    for row in read_lines(path, ("leakage",)):
        cells[row[1]] = {"master": row[2], "leakage": float(row[3])}
    if not cells:
        raise BreakdownError(f"{path} lists no cell")
    return cells


def leakage_sections(args, say):
    runs = [("this layout", read_leakage(args.leakage))]
    if args.compare_leakage:
        runs.append((args.compare_label, read_leakage(args.compare_leakage)))
    say("")
    say("Leakage at TT by kind, own cells, spares apart, uW (each Vt's share, and the cells of each)")
    headers = ["kind"]
    for label, _ in runs:
        headers += [f"{label}", "LVT", "SLVT", "RVT", "cells"]
    totals = []
    rows = []
    for kind in KINDS + ("spare cells (spare_g*)",):
        row = [kind.split(" (")[0]]
        for label, cells in runs:
            chosen = [data | {"name": name} for name, data in cells.items()
                      if (kind.startswith("spare") and name.startswith("spare_g")) or
                      (not kind.startswith("spare") and not name.startswith("spare_g") and
                       cell_kind(name, data["master"]) == kind)]
            by_vt = Counter()
            for data in chosen:
                by_vt[flavour_of(data["master"]) or "other"] += data["leakage"] * 1e6
            row += [f"{sum(by_vt.values()):.2f}"] + [f"{by_vt[vt]:.2f}" if by_vt[vt] else "" for vt in
                                                     ("LVT", "SLVT", "RVT")] + [len(chosen)]
        rows.append(row)
    for label, cells in runs:
        total = sum(data["leakage"] for data in cells.values()) * 1e6
        if total <= 0:
            raise BreakdownError(f"no leakage in the cells of {label}")
        totals.append(total)
    rows.append(["total"] + [item for total, (label, cells) in zip(totals, runs)
                             for item in (f"{total:.2f}", "", "", "", len(cells))])
    for line in table(headers, rows):
        say(line)
    say(f"figure: top_leakage_tt_uw {totals[0]:.2f} (own cells, spares included)")


def write_report(args):
    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    try:
        if not args.stage:
            raise BreakdownError("no repair stage given")
        for path in [args.buffers, args.final, args.latency, args.vt, args.leakage] + \
                [stage[2] for stage in args.stage] + ([args.compare_leakage] if args.compare_leakage else []):
            if not Path(path).is_file():
                raise BreakdownError(f"no file {path}")
        hold_sections(args, say)
        vt_sections(args, say)
        leakage_sections(args, say)
    except (BreakdownError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"hold_breakdown: {type(error).__name__ if not isinstance(error, BreakdownError) else 'error'}: "
              f"{error}")
        print("FAIL hold_breakdown")
        return 1
    Path(args.report).write_text("\n".join(lines) + "\n")
    print(f"PASS hold_breakdown: {args.report} written")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    endpoints = commands.add_parser("endpoints", help="list each hold buffer's endpoints")
    endpoints.add_argument("--netlist", required=True)
    endpoints.add_argument("--top", default="beaulor_mxe")
    endpoints.add_argument("--lef", nargs="*", default=[])
    endpoints.add_argument("--prefix", default="hold")
    endpoints.add_argument("--out", required=True)
    report = commands.add_parser("report", help="tables of the hold buffers and the low-Vt cells")
    report.add_argument("--buffers", required=True, help="buffers.tsv of the endpoints step")
    report.add_argument("--stage", nargs=3, action="append", default=[], metavar=("NAME", "LABEL", "FILE"),
                        help="timing of a repair stage, in the flow's order")
    report.add_argument("--final", required=True, help="timing of the final, extracted layout")
    report.add_argument("--latency", required=True, help="the tile's insertion delay record")
    report.add_argument("--vt", required=True, help="low-Vt cells of the final layout")
    report.add_argument("--leakage", required=True, help="leakage of each cell at TT")
    report.add_argument("--compare-leakage", help="the same for an earlier layout")
    report.add_argument("--compare-label", default="earlier")
    report.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.command == "endpoints":
        return write_endpoints(args)
    return write_report(args)


if __name__ == "__main__":
    sys.exit(main())
