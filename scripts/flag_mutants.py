#!/usr/bin/env python3
"""Flag and ID mutants."""

import argparse
import concurrent.futures
import csv
import os
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
CELL_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
WRAP_RUN = "stall_wrap"
DEFAULT_RUNS = [WRAP_RUN, "+test=mac", "+test=drops", "+test=ahb", "+test=reset_fabric", "+test=reset_core"]
RUN_SECONDS = 300

CORE = "rtl/mxe_core_regs.sv"
AHB = "rtl/mxe_ahb_regs.sv"
PKG = "rtl/mxe_pkg.sv"
SET_ACC0 = "(saturated_q & ~acc_q[ACC_DELAY-1])"
SET_ACC1 = "(saturated_q & acc_q[ACC_DELAY-1])"
LINE_SATURATED = "flags[0] <= (flags[0] & ~(clear_flags & req_wdata[0])) | saturated_q;"
LINE_ACC0 = f"flags[2] <= (flags[2] & ~(clear_flags & req_wdata[2])) | {SET_ACC0};"
LINE_ACC1 = f"flags[3] <= (flags[3] & ~(clear_flags & req_wdata[3])) | {SET_ACC1};"
LINE_DROPPED = "flags[1] <= (flags[1] & ~(clear_flags & req_wdata[1])) | event_q[3];"
SATURATION_LINES = f"{LINE_SATURATED}\n      {LINE_DROPPED}\n      {LINE_ACC0}\n      {LINE_ACC1}"
LINE_WRAP = "flags[4] <= (flags[4] & ~(clear_flags & req_wdata[4])) | stall_wrap;"
SET_WRAP = "assign stall_wrap = stall_top_q & ~counter[STALL_INDEX][31];"
READ_FLAGS = "3'd0: rdata <= {27'd0, flags};"
WRITE_DATA = "req_wdata <= hwdata[4:0];"
REVISION = "localparam logic [7:0] ID_REVISION = 8'h03;"
CAPTURE_DATA = "    if (access_state == ACCESS_WAIT) begin\n      req_wdata <= hwdata[4:0];\n    end"

# name, file, text, replacement
MUTANTS = [
    ("acc_delay_6", CORE, "localparam int ACC_DELAY = 7;", "localparam int ACC_DELAY = 6;"),
    ("acc_delay_8", CORE, "localparam int ACC_DELAY = 7;", "localparam int ACC_DELAY = 8;"),
    ("sat_acc0_tile_inverted", CORE, LINE_ACC0, LINE_ACC0.replace(SET_ACC0, "(saturated_q & acc_q[ACC_DELAY-1])")),
    ("sat_acc1_tile_inverted", CORE, LINE_ACC1, LINE_ACC1.replace(SET_ACC1, "(saturated_q & ~acc_q[ACC_DELAY-1])")),
    ("sat_acc0_any_tile", CORE, LINE_ACC0, LINE_ACC0.replace(SET_ACC0, "saturated_q")),
    ("sat_acc0_cleared_by_bit3", CORE, LINE_ACC0, LINE_ACC0.replace("req_wdata[2]", "req_wdata[3]")),
    ("sat_acc1_cleared_by_bit2", CORE, LINE_ACC1, LINE_ACC1.replace("req_wdata[3]", "req_wdata[2]")),
    ("sat_acc0_clear_ungated", CORE, LINE_ACC0, LINE_ACC0.replace("~(clear_flags & req_wdata[2])", "~clear_flags")),
    ("sat_acc1_clear_ungated", CORE, LINE_ACC1, LINE_ACC1.replace("~(clear_flags & req_wdata[3])", "~clear_flags")),
    ("sat_acc0_clear_wins", CORE, LINE_ACC0,
     f"flags[2] <= (flags[2] | {SET_ACC0}) & ~(clear_flags & req_wdata[2]);"),
    ("sat_acc1_clear_wins", CORE, LINE_ACC1,
     f"flags[3] <= (flags[3] | {SET_ACC1}) & ~(clear_flags & req_wdata[3]);"),
    ("saturated_clear_wins", CORE, LINE_SATURATED,
     "flags[0] <= (flags[0] | saturated_q) & ~(clear_flags & req_wdata[0]);"),
    ("dropped_clear_wins", CORE, LINE_DROPPED, "flags[1] <= (flags[1] | event_q[3]) & ~(clear_flags & req_wdata[1]);"),
    ("saturation_flags_clear_win", CORE, SATURATION_LINES,
     "flags[0] <= (flags[0] | saturated_q) & ~(clear_flags & req_wdata[0]);\n"
     f"      {LINE_DROPPED}\n"
     f"      flags[2] <= (flags[2] | {SET_ACC0}) & ~(clear_flags & req_wdata[2]);\n"
     f"      flags[3] <= (flags[3] | {SET_ACC1}) & ~(clear_flags & req_wdata[3]);"),
    ("sat_acc_kept_by_reset", CORE, "      flags <= '0;", "      flags[1:0] <= '0;"),
    ("rdata_sat_acc_swapped", CORE, READ_FLAGS, "3'd0: rdata <= {27'd0, flags[4], flags[2], flags[3], flags[1:0]};"),
    ("wdata_high_bits_from_low", AHB, WRITE_DATA, "req_wdata <= {hwdata[4], hwdata[1:0], hwdata[1:0]};"),
    ("id_revision_01", PKG, REVISION, REVISION.replace("8'h03", "8'h01")),
    ("stall_wrap_on_top_bit", CORE, SET_WRAP, "assign stall_wrap = stall_top_q;"),
    ("stall_wrap_on_rise", CORE, SET_WRAP, "assign stall_wrap = ~stall_top_q & counter[STALL_INDEX][31];"),
    ("stall_wrap_at_last_count", CORE, SET_WRAP,
     "assign stall_wrap = event_q[STALL_INDEX] & (counter[STALL_INDEX] == 32'hFFFF_FFFE);"),
    ("stall_wrap_counter_3", CORE, "localparam int STALL_INDEX = 4;", "localparam int STALL_INDEX = 3;"),
    ("stall_wrap_clear_ungated", CORE, LINE_WRAP, LINE_WRAP.replace("~(clear_flags & req_wdata[4])", "~clear_flags")),
    ("stall_wrap_clear_wins", CORE, LINE_WRAP, "flags[4] <= (flags[4] | stall_wrap) & ~(clear_flags & req_wdata[4]);"),
    ("stall_wrap_cleared_by_bit3", CORE, LINE_WRAP, LINE_WRAP.replace("req_wdata[4]", "req_wdata[3]")),
    ("stall_wrap_kept_by_reset", CORE, "      flags <= '0;", "      flags[3:0] <= '0;"),
    ("rdata_stall_wrap_from_bit3", CORE, READ_FLAGS, "3'd0: rdata <= {27'd0, flags[3], flags[3:0]};"),
    ("wdata_bit4_from_bit3", AHB, WRITE_DATA, "req_wdata <= {hwdata[3], hwdata[3:0]};"),
    ("wdata_bit4_dropped", AHB, WRITE_DATA, "req_wdata <= {1'b0, hwdata[3:0]};"),
    ("id_revision_02", PKG, REVISION, REVISION.replace("8'h03", "8'h02")),
    ("wdata_all_ones_in_fabric_reset", AHB, CAPTURE_DATA,
     "    if (!hresetn) begin\n      req_wdata <= 5'h1F;\n    end else if (access_state == ACCESS_WAIT) begin\n"
     "      req_wdata <= hwdata[4:0];\n    end"),
]


class StepError(Exception):
    pass


def log(text):
    print(text, flush=True)


def prepare(work, mutant):
    """Copy the sources into work and apply one edit, or none for the reference."""
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", work / "rtl")
    shutil.copytree(ROOT / "tb", work / "tb")
    shutil.copytree(ROOT / "tests" / "cases", work / "tests" / "cases")
    if mutant is None:
        return
    name, path, text, replacement = mutant
    source = (work / path).read_text()
    if source.count(text) != 1:
        raise StepError(f"{name}: '{text}' found {source.count(text)} times in {path}, expected once")
    (work / path).write_text(source.replace(text, replacement))


def build(work, jobs):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Itb", "--top-module", "beaulor_mxe_tb",
               "-f", "tb/beaulor_mxe.f", "-v", os.path.join(os.environ["FLOW_HOME"], CELL_MODEL),
               "tb/beaulor_mxe_tb.sv", "--Mdir", "obj", "--build-jobs", str(jobs), "-o", "Vtb"]
    with open(work / "build.log", "w") as output:
        status = subprocess.run(command, cwd=work, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not (work / "obj" / "Vtb").exists():
        raise StepError(f"build failed with exit {status}, see {work / 'build.log'}")


def run_wrap(work):
    """Return (verdict, first error line) of the wrap testbench, run by make on the copy in work."""
    out = work / WRAP_RUN
    command = ["make", "--no-print-directory", "-C", str(ROOT), "check-stall-wrap-rtl", f"STALL_WRAP_ROOT={work}",
               f"STALL_WRAP_OUT={out}", "SIM_THREADS=1"]
    try:
        with open(work / f"{WRAP_RUN}.log", "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=RUN_SECONDS).returncode
    except subprocess.TimeoutExpired:
        return "FAIL", f"no end after {RUN_SECONDS} s"
    log_path = out / "rtl" / "sim.log"
    lines = log_path.read_text(errors="replace").splitlines() if log_path.exists() else []
    errors = [line for line in lines if line.startswith("ERROR")]
    if status == 0 and "PASS stall_wrap" in lines:
        return "PASS", ""
    if any(line.startswith("FAIL stall_wrap") for line in lines):
        return "FAIL", errors[0] if errors else f"exit {status}"
    raise StepError(f"{WRAP_RUN} printed no PASS or FAIL line (exit {status}), see {log_path}")


def run(work, plusargs, jobs):
    """Return (verdict, first error line) of one run, verdict PASS or FAIL."""
    if plusargs == WRAP_RUN:
        return run_wrap(work)
    if not (work / "obj" / "Vtb").exists():
        build(work, jobs)
    name = plusargs.replace("+", "").replace(" ", ",")
    log_path = work / f"{name}.log"
    command = [str(work / "obj" / "Vtb")] + plusargs.split() + ["+period_ns=1"]
    try:
        with open(log_path, "w") as output:
            status = subprocess.run(command, cwd=work, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS).returncode
    except subprocess.TimeoutExpired:
        return "FAIL", f"no end after {RUN_SECONDS} s"
    lines = log_path.read_text(errors="replace").splitlines()
    verdicts = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    if not verdicts:
        raise StepError(f"{name} printed no BENCH line (exit {status}), see {log_path}")
    errors = [line for line in lines if line.startswith("ERROR")]
    if verdicts[-1] == "BENCH PASS" and "BENCH FAIL" not in verdicts and status == 0:
        return "PASS", ""
    return "FAIL", errors[0] if errors else f"exit {status}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "flag_mutants")
    parser.add_argument("--runs", nargs="+", default=DEFAULT_RUNS, help="plusargs of the testbench runs, each one quoted, or stall_wrap for the wrap testbench")
    parser.add_argument("--only", default="", help="comma-separated mutant names")
    parser.add_argument("--jobs", type=int, default=4, help="build jobs of each simulator build")
    parser.add_argument("--parallel", type=int, default=1, help="mutants built and run at a time")
    args = parser.parse_args()

    # check the tools and the selection
    if shutil.which("verilator") is None:
        log("FAIL flag mutants: the simulator (verilator) is not on PATH")
        return 2
    if not os.environ.get("FLOW_HOME") or not os.path.exists(os.path.join(os.environ["FLOW_HOME"], CELL_MODEL)):
        log(f"FAIL flag mutants: FLOW_HOME does not hold {CELL_MODEL}")
        return 2
    selected = [mutant for mutant in MUTANTS if not args.only or mutant[0] in args.only.split(",")]
    if not selected or (args.only and len(selected) != len(args.only.split(","))):
        log(f"FAIL flag mutants: unknown names in --only {args.only}")
        return 2
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    results = []
    start = time.time()

    try:
        # every run must pass on the unchanged RTL
        log(f"reference: build, then {len(args.runs)} runs")
        work = args.out / "reference"
        prepare(work, None)
        for plusargs in args.runs:
            verdict, error = run(work, plusargs, args.jobs)
            log(f"reference: {plusargs} {verdict} {error}")
            if verdict != "PASS":
                raise StepError(f"{plusargs} fails on the unchanged RTL")
        shutil.rmtree(work / "obj", ignore_errors=True)

        # each mutant until a run catches it, several at a time
        def judge(index, mutant):
            name = mutant[0]
            work = args.out / name
            prepare(work, mutant)
            lines = [f"mutant {index}/{len(selected)} {name}: {mutant[2].strip()} -> {mutant[3].strip()}"]
            verdict, caught_by, error = "survived", "", ""
            for plusargs in args.runs:
                outcome, error = run(work, plusargs, args.jobs)
                lines.append(f"  {plusargs}: {outcome} {error}")
                if outcome == "FAIL":
                    verdict, caught_by = "caught", plusargs
                    break
            lines.append(f"mutant {name}: {verdict}{' by ' + caught_by if caught_by else ''}")
            shutil.rmtree(work / "obj", ignore_errors=True)
            return (name, verdict, caught_by, error), lines

        with concurrent.futures.ThreadPoolExecutor(max_workers=args.parallel) as pool:
            futures = [pool.submit(judge, index, mutant) for index, mutant in enumerate(selected, 1)]
            for future in futures:
                result, lines = future.result()
                for line in lines:
                    log(line)
                results.append(result)
    except StepError as error:
        log(f"FAIL flag mutants: {error}")
        return 2

    # summary
    with open(args.out / "results.csv", "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["mutant", "verdict", "caught_by", "first_error"])
        writer.writerows(results)
    survivors = [name for name, verdict, _, _ in results if verdict != "caught"]
    log(f"flag mutants: {len(results) - len(survivors)} of {len(results)} caught in {time.time() - start:.0f} s, "
        f"runs {' '.join(args.runs)}")
    if survivors:
        log(f"FAIL flag mutants: survivors {', '.join(survivors)}")
        return 1
    log("PASS flag mutants")
    return 0


if __name__ == "__main__":
    sys.exit(main())
