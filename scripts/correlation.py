#!/usr/bin/env python3
"""Flow timing against sign-off's, endpoint by endpoint"""

import argparse
import math
import re
import statistics
import sys
from pathlib import Path

# check: (sign-off's slack kind, corner, column of the flow's record)
CHECKS = {
    "setup": ("max", "SS", "slack_max"),
    "hold": ("min", "FF", "slack_min"),
}
SIGNOFF_MODE = "func"
LISTED_ON_SCREEN = 20

TILE_PIN = re.compile(r"^g_row\[\d+\]\.g_tile\[\d+\]\.u_tile/")
STAGE_PIN = re.compile(r"^g_row\[\d+\]\.u_stage\.")
TOP_UNITS = ("u_issue.", "u_core_regs.", "u_ahb_regs.")
SYNCHRONIZER = re.compile(r"(^|\.)u_\w*sync\.")


class InputError(Exception):
    pass


def top_class(pin, is_port):
    if is_port:
        return "output ports"
    if TILE_PIN.match(pin):
        return "tile inputs"
    if STAGE_PIN.match(pin):
        return "staging registers"
    if pin.startswith("u_queue."):
        return "queue"
    if pin.startswith("u_collect."):
        return "store collection"
    if pin.startswith(TOP_UNITS) or SYNCHRONIZER.search(pin):
        return "other top registers"
    if pin.startswith("spare_"):
        return "spare flops"
    return "other"


# The tile's registers are named after their pipeline stage, so the
# prefix of the name gives the stage.
TILE_STAGES = (
    ("input register", ("input_", "u_input_gate.")),
    ("partial products", ("partial_", "u_partial_gate.")),
    ("addend register", ("addend_", "row_write", "select_first", "select_second", "element_write",
                         "u_addend_gate.")),
    ("accumulators", ("g_acc[",)),
    ("store output", ("out_data", "out_saturated", "output_valid", "u_output_gate.")),
    ("reset register", ("reset_n_q",)),
    ("spare flops", ("spare_",)),
)


def tile_class(pin, is_port):
    if is_port:
        return "output ports"
    for name, prefixes in TILE_STAGES:
        if pin.startswith(prefixes):
            return name
    return "other"


LEVELS = {
    "beaulor_mxe": (top_class, ("tile inputs", "staging registers", "queue", "store collection",
                                "other top registers", "output ports", "spare flops", "other")),
    "mxe_tile": (tile_class, tuple(name for name, _ in TILE_STAGES[:-1]) + ("output ports", "spare flops", "other")),
}


def read_signoff(path, kind):
    """Return {pin: (worst slack in ps, is a port)} of one slack kind of a sign-off timing table."""
    slacks = {}
    rows = 0
    ended = False
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "end":
                    ended = True
                if fields[0] != "slack":
                    continue
                try:
                    if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                        raise ValueError
                    slack = float(fields[4]) * 1000.0
                    if not math.isfinite(slack):
                        raise ValueError
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()}") from None
                if fields[1] != kind:
                    continue
                rows += 1
                pin = fields[5]
                is_port = fields[3] == "1"
                if pin not in slacks or slack < slacks[pin][0]:
                    slacks[pin] = (slack, is_port)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    if not ended:
        raise InputError(f"{path}: no end line, the table is cut short")
    if not slacks:
        raise InputError(f"{path}: no slack {kind} rows")
    return slacks, rows


def read_record(path, column):
    """Return {pin: slack in ps} of a flow record, and the count of repeated pins."""
    slacks = {}
    repeated = 0
    header = None
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip():
                    continue
                if header is None:
                    header = line.split()
                    if header != ["#", "pin", column, "ps"]:
                        raise InputError(f"{path}:{number}: header is not '# pin {column} ps': {line.strip()}")
                    continue
                if line.startswith("#"):
                    continue
                words = line.split()
                try:
                    if len(words) != 2:
                        raise ValueError
                    slack = float(words[1])
                    if not math.isfinite(slack):
                        raise ValueError
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()}") from None
                if words[0] in slacks:
                    repeated += 1
                    slack = min(slack, slacks[words[0]])
                slacks[words[0]] = slack
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    if header is None:
        raise InputError(f"{path}: empty, no '# pin {column} ps' section")
    if not slacks:
        raise InputError(f"{path}: no endpoints")
    return slacks, repeated


def glob_pattern(text):
    # Brackets are taken literally, because every bus bit carries them.
    # Only * and ? are wildcards.
    parts = [".*" if char == "*" else "." if char == "?" else re.escape(char) for char in text]
    return re.compile("".join(parts))


def read_causes(path):
    """Return [(level, check, pattern text, compiled pattern, cause)] of the causes file."""
    causes = []
    if path is None:
        return causes
    if not Path(path).exists():
        print(f"correlation: no causes file {path}, taken as empty")
        return causes
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}") from None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split(None, 3)
        if len(words) != 4 or words[0] not in LEVELS or words[1] not in CHECKS:
            raise InputError(f"{path}:{number}: unreadable line, expected 'LEVEL setup|hold PATTERN CAUSE' "
                             f"with LEVEL one of {' '.join(LEVELS)}: {line.strip()}")
        causes.append((words[0], words[1], words[2], glob_pattern(words[2]), words[3].strip()))
    print(f"correlation: {len(causes)} causes read from {path}")
    return causes


def summary(differences):
    if not differences:
        return f"{0:>6} {'':>7} {'':>7} {'':>7}"
    return (f"{len(differences):>6} {statistics.mean(differences):>+7.1f} {min(differences):>+7.1f} "
            f"{max(differences):>+7.1f}")


def class_table(classes, order, common, worst_found, worst_count):
    lines = [f"{'':<20} {'all common endpoints':^30}   {f'worst {worst_count} by sign-off':^30}",
             f"{'class':<20} {'count':>6} {'mean':>7} {'least':>7} {'largest':>7}   "
             f"{'count':>6} {'mean':>7} {'least':>7} {'largest':>7}"]
    for name in order + ("all",):
        every = [difference for pin, difference in common.items() if name == "all" or classes[pin] == name]
        if not every:
            continue
        worst = [difference for pin, difference in worst_found.items() if name == "all" or classes[pin] == name]
        lines.append(f"{name:<20} {summary(every)}   {summary(worst)}")
    return lines


def optimistic_figure(differences):
    if not differences:
        return "none", ""
    pin = max(differences, key=lambda item: (differences[item], item))
    return f"{differences[pin]:+.1f}", pin


def compare(level, check, signoff_path, record_path, causes, used, args, report):
    """Compare one level and check, write its section of the report and return its faults."""
    kind, corner, column = CHECKS[check]
    classify, order = LEVELS[level]
    print(f"correlation: {level} {check} at {corner}: reading {signoff_path} and {record_path}")
    signoff, rows = read_signoff(signoff_path, kind)
    flow, repeated = read_record(record_path, column)

    common = {pin: flow[pin] - signoff[pin][0] for pin in signoff if pin in flow}
    if not common:
        raise InputError(f"{level} {check}: no endpoint of {signoff_path} is in {record_path}")
    classes = {pin: classify(pin, signoff[pin][1]) for pin in signoff}
    ranked = sorted(signoff, key=lambda pin: (signoff[pin][0], pin))[:args.worst]
    worst_found = {pin: common[pin] for pin in ranked if pin in common}
    missing = [pin for pin in ranked if pin not in common]
    found_percent = 100.0 * len(worst_found) / len(ranked)

    lines = [f"{level} {check} at {corner}, mode {SIGNOFF_MODE}",
             f"sign-off: {len(signoff)} endpoints from {rows} rows of {signoff_path}",
             f"flow: {len(flow)} endpoints in {record_path}" + (f", {repeated} repeated lines" if repeated else ""),
             f"common: {len(common)} endpoints",
             f"worst {len(ranked)} by sign-off slack, {signoff[ranked[0]][0]:+.1f} to "
             f"{signoff[ranked[-1]][0]:+.1f} ps, {len(worst_found)} found in the flow record ({found_percent:.1f}%)",
             "difference = flow slack - sign-off slack, ps (positive: the flow reads better)",
             ""]
    lines += class_table(classes, order, common, worst_found, len(ranked))
    lines.append("")

    faults = []
    if found_percent < args.found_percent:
        faults.append(f"{level} {check}: {len(worst_found)} of the worst {len(ranked)} sign-off endpoints found in "
                      f"the flow record ({found_percent:.1f}%, below {args.found_percent:g}%)")
        lines.append(f"not found in the flow record, first {min(len(missing), LISTED_ON_SCREEN)} of {len(missing)}:")
        lines += [f"  {signoff[pin][0]:+8.1f} {pin}" for pin in missing[:LISTED_ON_SCREEN]]
        lines.append("")

    # List the endpoints beyond the limit, those without a cause first
    beyond = []
    for pin, difference in worst_found.items():
        if abs(difference) <= args.limit:
            continue
        cause = next((entry for entry in causes
                      if entry[0] == level and entry[1] == check and entry[3].fullmatch(pin)), None)
        if cause is not None:
            used.add(cause)
            cause = cause[4]
        text = f"  {difference:+8.1f} {pin}  {cause or 'no cause listed'}"
        beyond.append((cause is not None, -abs(difference), pin, text))
    beyond.sort()
    uncaused = sum(1 for caused, *_ in beyond if not caused)
    lines.append(f"endpoints of the worst {len(ranked)} beyond {args.limit:g} ps: {len(beyond)}, "
                 f"with no cause listed: {uncaused}")
    report.extend(lines)
    report.extend(text for *_, text in beyond)
    print("\n".join(lines))
    for *_, text in beyond[:LISTED_ON_SCREEN]:
        print(text)
    if len(beyond) > LISTED_ON_SCREEN:
        print(f"  ... {len(beyond) - LISTED_ON_SCREEN} more in the report")
    if uncaused:
        faults.append(f"{level} {check}: {uncaused} of the worst {len(ranked)} endpoints differ by more than "
                      f"{args.limit:g} ps with no cause listed")

    # Give the figures for the recovery floor and the hold margin
    lines = [""]
    for scope, differences in (("all", common), ("worst", worst_found)):
        value, pin = optimistic_figure(differences)
        lines.append(f"figure: correlation_{level}_{check}_optimistic_{scope}_ps {value} {pin}".rstrip())
    lines.append("")
    report.extend(lines)
    print("\n".join(lines))
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "SIGNOFF", "REPORTS"),
                        help="level name, its sign-off folder and the flow's reports folder")
    parser.add_argument("--setup-record", default="endpoints_setup_SS.txt")
    parser.add_argument("--hold-record", default="endpoints_hold_FF.txt")
    parser.add_argument("--causes", help="causes file, taken as empty where it is not given or does not exist")
    parser.add_argument("--limit", type=float, default=10.0, help="largest difference without a cause, ps")
    parser.add_argument("--worst", type=int, default=1000, help="endpoints taken by sign-off slack")
    parser.add_argument("--found-percent", type=float, default=99.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = [f"limit {args.limit:g} ps, worst {args.worst} endpoints, causes from {args.causes or 'no file'}", ""]
    faults = []
    used = set()
    try:
        causes = read_causes(args.causes)
        for level, signoff_dir, reports_dir in args.level:
            if level not in LEVELS:
                raise InputError(f"no endpoint classes for level {level}")
            for check, record in (("setup", args.setup_record), ("hold", args.hold_record)):
                signoff_path = Path(signoff_dir) / "timing" / SIGNOFF_MODE / CHECKS[check][1] / "sta.tsv"
                faults += compare(level, check, signoff_path, Path(reports_dir) / record, causes, used, args, report)
    except InputError as error:
        print(f"FAIL correlation: {error}")
        return 1

    # Note the causes that no endpoint beyond the limit needed
    unused = [f"note: cause not needed: {entry[0]} {entry[1]} {entry[2]}" for entry in causes if entry not in used]
    report += unused
    for line in unused:
        print(line)

    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(report + [f"FAIL correlation: {fault}" for fault in faults]) + "\n")
    print(f"correlation: report in {args.report}")
    for fault in faults:
        print(f"FAIL correlation: {fault}")
    if faults:
        return 1
    levels = " ".join(level for level, _, _ in args.level)
    print(f"PASS correlation: {levels} within {args.limit:g} ps or with a listed cause on the worst {args.worst} "
          f"endpoints of setup at SS and hold at FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
