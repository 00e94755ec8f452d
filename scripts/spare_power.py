#!/usr/bin/env python3
"""Estimated power of the spare cells of one level at TT"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError  # noqa: E402
from vt_mix import run_power, spare_sum  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--level", required=True, help="name used in the figures")
    parser.add_argument("--sdc", nargs="+", required=True, help="function-mode constraints of the level")
    parser.add_argument("--block", action="append", default=[], help="hardened block left out of the level")
    parser.add_argument("--report", required=True, help="file for the figures")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    # Run the timer with the level's clocks
    log_path = Path(args.report).with_suffix(".log")
    log_path.parent.mkdir(parents=True, exist_ok=True)
    try:
        for path in [args.netlist, *args.sdc]:
            if not Path(path).is_file():
                raise NetlistError(f"no file {path}")
        print(f"spare_power: {args.level} from {args.netlist} at TT, log {log_path}", flush=True)
        power = run_power(args.netlist, args.top, set(args.block), log_path, args.timeout, sdc=args.sdc)
        if power["unclocked"]:
            raise NetlistError(f"{len(power['unclocked'])} spare flops have no clock at their clock pin, "
                               f"{power['unclocked'][0]} first")
    except NetlistError as error:
        print(f"spare_power: {error}")
        print(f"FAIL spare_power {args.level}")
        return 1

    level_power = power["own"]["total"]
    if level_power <= 0:
        print("spare_power: the timer gave no power for the level")
        print(f"FAIL spare_power {args.level}")
        return 1
    spare_power = spare_sum(power, "total")
    clock_pins = spare_sum(power, "internal")
    leakage = spare_sum(power, "leakage")
    flops = sum(power["flop_clocks"].values())

    # Report the figures
    # Every spare pin but a flop's clock is held constant, so a spare's
    # internal power is that of its clock pin and its switching power is zero.
    say("Estimate by the timer at TT with its default activity: every clock toggles each cycle and the level's "
        "other inputs take the timer's default rate. Spare pins are held constant except the flops' clocks. "
        "This is not the sign-off power run, which simulates the bench workload.")
    if not power["spares"]:
        say(f"{args.level}: the netlist has no spare cells")
    else:
        clocks = ", ".join(f"{count} at {megahertz} MHz" for megahertz, count in sorted(power["flop_clocks"].items()))
        say(f"{args.level}: {len(power['spares'])} spare cells, {flops} spare flops ({clocks})")
    say(f"figure: {args.level}_spare_clock_pin_uw {clock_pins * 1e6:.3f} (internal power of {flops} flops' clock pins)")
    say(f"figure: {args.level}_spare_leakage_uw {leakage * 1e6:.4f}")
    say(f"figure: {args.level}_spare_power_mw {spare_power * 1e3:.5f} (estimate)")
    spare_note = ", spares included" if power["spares"] else ""
    say(f"figure: {args.level}_power_estimate_mw {level_power * 1e3:.3f} (own cells, hardened blocks left out"
        f"{spare_note})")
    say(f"figure: {args.level}_spare_power_pct {100.0 * spare_power / level_power:.3f} (of the level's estimate)")

    Path(args.report).write_text("\n".join(lines) + "\n")
    print(f"PASS spare_power {args.level}: {spare_power * 1e3:.5f} mW of {level_power * 1e3:.3f} mW")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"spare_power: {type(error).__name__}: {error}")
        print("FAIL spare_power")
        sys.exit(1)
