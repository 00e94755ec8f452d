#!/usr/bin/env python3
"""Threshold voltage mix and leakage of one level"""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, classify, read_netlist  # noqa: E402

SLVT_MAX_PCT = 28.0
RVT_MIN_PCT = 30.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
SPARE_PREFIX = "spare_g"
POWER_COLUMNS = ("internal", "switching", "leakage", "total")


def count_cells(modules, top, blocks, counts, excluded, spares, factor=1):
    for instance in modules[top].instances:
        kind = classify(instance.cell, modules, blocks)
        if kind == "module":
            count_cells(modules, instance.cell, blocks, counts, excluded, spares, factor)
        elif kind in FLAVOURS:
            counts[FLAVOURS[kind]] += factor
            if instance.name.startswith(SPARE_PREFIX):
                spares[FLAVOURS[kind]] += factor
        elif kind in ("physical", "block"):
            excluded[instance.cell] += factor
        else:
            raise NetlistError(f"cell {instance.cell} of {instance.name} is neither an RVT, LVT or SLVT cell "
                               "nor a named block")


def run_power(netlist, top, blocks, log_path, timeout, sdc=None):
    """Return the power by group and by spare instance at TT, in W."""
    script = Path(__file__).resolve().parent / "leakage.tcl"
    environment = dict(os.environ, LEAKAGE_NETLIST=str(Path(netlist).resolve()), LEAKAGE_TOP=top)
    if sdc:
        environment["LEAKAGE_SDC"] = " ".join(str(Path(path).resolve()) for path in sdc)
    command = ["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise NetlistError(f"the timer did not finish within {timeout} s")
    Path(log_path).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise NetlistError(f"the timer exited with {result.returncode}")
    errors = [line for line in (result.stdout + result.stderr).splitlines() if re.match(r"\s*(\[ERROR|Error)", line)]
    if errors:
        raise NetlistError(f"the timer reported: {errors[0]}")
    # Only physical cells and hardened blocks may link without a Liberty cell
    for match in re.finditer(r"module (\S+) not found", result.stdout + result.stderr):
        if classify(match.group(1), {}, blocks) not in ("physical", "block"):
            raise NetlistError(f"the timer found no Liberty cell {match.group(1)}")
    if "leakage: done" not in result.stdout:
        raise NetlistError("the timer's script stopped before its end")

    # Read the group table, then the spare instances' table that follows it
    groups = {}
    spares = {}
    spare_count = None
    flop_clocks = {}
    unclocked = []
    in_spares = False
    for line in result.stdout.splitlines():
        if match := re.match(r"^leakage: spare cells (\d+)$", line):
            spare_count = int(match.group(1))
        elif match := re.match(r"^leakage: spare flops (\d+) at (\d+) MHz$", line):
            flop_clocks[int(match.group(2))] = int(match.group(1))
        elif match := re.match(r"^leakage: spare clock pin (\S+) has no clock", line):
            unclocked.append(match.group(1))
        elif line == "leakage: spare cells by instance":
            in_spares = True
        elif match := re.match(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                               line):
            groups[match.group(1)] = dict(zip(POWER_COLUMNS, map(float, match.group(2, 3, 4, 5))))
        elif in_spares and (match := re.match(r"^\s*([-+\d.e]+)\s+([-+\d.e]+)\s+([-+\d.e]+)\s+([-+\d.e]+)\s+(\S+)$",
                                              line)):
            if not match.group(5).startswith(SPARE_PREFIX) or match.group(5) in spares:
                raise NetlistError(f"unexpected row in the spares' power table: {line.strip()}")
            spares[match.group(5)] = dict(zip(POWER_COLUMNS, map(float, match.group(1, 2, 3, 4))))
    if "Total" not in groups or "Macro" not in groups:
        raise NetlistError("no power table in the timer's report")
    if spare_count is None:
        raise NetlistError("the timer's report gives no spare count")
    if len(spares) != spare_count:
        raise NetlistError(f"the spares' power table has {len(spares)} rows for {spare_count} spare cells")
    own = {column: groups["Total"][column] - groups["Macro"][column] for column in POWER_COLUMNS}
    if own["leakage"] <= 0:
        raise NetlistError("the timer gave no leakage")
    return {"own": own, "spares": spares, "flop_clocks": flop_clocks, "unclocked": unclocked}


def spare_sum(power, column):
    return sum(row[column] for row in power["spares"].values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--level", required=True, help="name used in the figures")
    parser.add_argument("--block", action="append", default=[], help="hardened block counted at its own level")
    parser.add_argument("--leakage", action="store_true", help="also report leakage at TT")
    parser.add_argument("--report", help="file for the figures")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    lines = []
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)

    def say(text):
        print(text, flush=True)
        lines.append(text)

    try:
        for path in args.netlist:
            if not Path(path).is_file():
                raise NetlistError(f"no netlist at {path}")
        print(f"vt_mix: reading {' '.join(args.netlist)}", flush=True)
        modules = read_netlist(args.netlist)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in the netlist")
        counts = Counter()
        excluded = Counter()
        spares = Counter()
        count_cells(modules, args.top, set(args.block), counts, excluded, spares)
        total = sum(counts.values())
        if total == 0:
            raise NetlistError("no logic cells counted")
    except (NetlistError, OSError) as error:
        print(f"vt_mix: {error}")
        print(f"FAIL vt_mix {args.level}")
        return 1

    say(f"level {args.level}: {total} logic cells")
    for cell, number in sorted(excluded.items()):
        say(f"  left out: {number} {cell}")
    shares = {name: 100.0 * counts[name] / total for name in ("SLVT", "LVT", "RVT")}
    for name in ("SLVT", "LVT", "RVT"):
        say(f"figure: {args.level}_{name.lower()}_pct {shares[name]:.1f} ({counts[name]} cells)")
    spare_total = sum(spares.values())
    if spare_total:
        say(f"figure: {args.level}_spare_cells {spare_total} (in the mix above, "
            f"{', '.join(f'{spares[name]} {name}' for name in ('SLVT', 'LVT', 'RVT') if spares[name])})")
    else:
        say(f"figure: {args.level}_spare_cells 0 (the netlist has no spare cells)")

    failures = []
    if shares["SLVT"] > SLVT_MAX_PCT:
        failures.append(f"SLVT {shares['SLVT']:.1f}% above {SLVT_MAX_PCT:.0f}%")
    if shares["RVT"] < RVT_MIN_PCT:
        failures.append(f"RVT {shares['RVT']:.1f}% below {RVT_MIN_PCT:.0f}%")

    if args.leakage:
        log_path = Path(args.report).with_suffix(".leakage.log") if args.report else Path(f"{args.level}_leakage.log")
        try:
            if len(args.netlist) != 1:
                raise NetlistError("leakage needs the level in one netlist file")
            print(f"vt_mix: leakage at TT with the open timer, log {log_path}", flush=True)
            power = run_power(args.netlist[0], args.top, set(args.block), log_path, args.timeout)
            if len(power["spares"]) != spare_total:
                raise NetlistError(f"the timer found {len(power['spares'])} spare cells, the netlist {spare_total}")
        except NetlistError as error:
            print(f"vt_mix: {error}")
            print(f"FAIL vt_mix {args.level}")
            return 1
        leakage = power["own"]["leakage"]
        spare_leakage = spare_sum(power, "leakage")
        spare_note = ", spares included" if spare_total else ""
        say(f"figure: {args.level}_leakage_tt_uw {leakage * 1e6:.2f} (own cells, hardened blocks left out{spare_note})")
        note = "spare inputs held low" if spare_total else "no spare cells"
        say(f"figure: {args.level}_spare_leakage_uw {spare_leakage * 1e6:.4f} ({note})")
        say(f"figure: {args.level}_spare_leakage_pct {100.0 * spare_leakage / leakage:.2f} "
            "(of the level's own leakage)")

    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")

    for failure in failures:
        print(f"vt_mix: {failure}")
    if failures:
        print(f"FAIL vt_mix {args.level}")
        return 1
    print(f"PASS vt_mix {args.level}: SLVT {shares['SLVT']:.1f}% (at most {SLVT_MAX_PCT:.0f}), "
          f"RVT {shares['RVT']:.1f}% (at least {RVT_MIN_PCT:.0f})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"vt_mix: {type(error).__name__}: {error}")
        print("FAIL vt_mix")
        sys.exit(1)
