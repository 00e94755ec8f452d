#!/usr/bin/env python3
"""Hold slack of repaired endpoints at the repair stage and on the extracted layout"""

import argparse
import re
import statistics
import sys


def read_slacks(path):
    slacks = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("#") or not line.strip():
                    continue
                words = line.split()
                if len(words) != 2:
                    raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
                slacks[words[0]] = float(words[1])
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error}") from error
    if not slacks:
        raise ValueError(f"{path}: no slack lines")
    return slacks


def group_of(pin):
    name = pin.rsplit("/", 1)[0]
    if ".u_tile" in name:
        return "tile inputs"
    for unit in ("u_stage", "u_queue", "u_collect", "u_issue", "u_core_regs", "u_ahb_regs"):
        if unit in name:
            return unit
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="slacks at the repair stage before repair")
    parser.add_argument("--after", required=True, help="slacks at the repair stage after repair")
    parser.add_argument("--extracted", required=True, help="slacks on the extracted layout")
    parser.add_argument("--margin", type=float, required=True, help="hold margin of the repair, ps")
    parser.add_argument("--report", required=True)
    parser.add_argument("--untimed", default="",
                        help="regular expression of pins that the extracted record does not time (scan enables in the "
                             "functional mode); they are counted and left out")
    args = parser.parse_args()

    try:
        before = read_slacks(args.before)
        after = read_slacks(args.after)
        extracted = read_slacks(args.extracted)
    except ValueError as error:
        print(f"FAIL hold_margin: {error}")
        return 1

    repaired = [pin for pin, slack in before.items() if slack < args.margin]
    untimed = [pin for pin in repaired if args.untimed and re.search(args.untimed, pin)]
    repaired = [pin for pin in repaired if pin not in untimed]
    missing = [pin for pin in repaired if pin not in after or pin not in extracted]
    if not repaired:
        print("FAIL hold_margin: no endpoint was under the margin before repair")
        return 1
    if missing:
        print(f"FAIL hold_margin: {len(missing)} repaired endpoints have no later slack, such as {missing[0]}")
        return 1

    lines = [f"# {len(repaired)} endpoints under the {args.margin:.1f} ps margin before repair"
             + (f", {len(untimed)} more left out as untimed" if untimed else ""),
             "# change = extracted slack - repair-stage slack after repair, ps",
             f"{'group':<12} {'ends':>6} {'mean':>7} {'min':>7} {'p01':>7} {'max':>7} {'worst_extracted':>16}"]
    groups = {}
    for pin in repaired:
        groups.setdefault(group_of(pin), []).append(pin)
    groups["all"] = repaired
    for group, pins in sorted(groups.items(), key=lambda item: (item[0] == "all", -len(item[1]))):
        changes = sorted(extracted[pin] - after[pin] for pin in pins)
        lowest = changes[int(0.01 * (len(changes) - 1))]
        lines.append(f"{group:<12} {len(pins):>6} {statistics.mean(changes):>+7.1f} {changes[0]:>+7.1f} "
                     f"{lowest:>+7.1f} {changes[-1]:>+7.1f} {min(extracted[pin] for pin in pins):>+16.1f}")
    worst = min(extracted[pin] - after[pin] for pin in repaired)
    lines.append(f"figure: hold_change_min_ps {worst:.1f}")
    lines.append(f"figure: hold_margin_needed_ps {max(0.0, -worst):.1f}")
    text = "\n".join(lines)
    with open(args.report, "w") as handle:
        handle.write(text + "\n")
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
