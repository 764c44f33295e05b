#!/usr/bin/env python3
# ==============================================================================
# latency.py: pixel update latency from slot issue to bank write
# ==============================================================================

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PROBE = ROOT / "tb" / "latency_tb.sv"

SPECIFIED   = 13
REQUIREMENT = 20

SUMMARY = re.compile(r"LATENCY cycles (\d+) issues (\d+) updates (\d+) min (\d+) max (\d+) "
                     r"unmatched (\d+) pending (\d+) resets (\d+)")

VERILATOR_OPTIONS = [
    "--binary", "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
    "-Wno-ZERODLY", "-Wno-SPECIFYIGN",
    "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "--x-initial", "unique", "--x-assign", "unique",
]


class CheckError(Exception):
    pass


# Each tool runs in its own process group, so a time-out also stops the make
# and compiler processes that Verilator starts.
def run(command, log, timeout, tool, cwd=None):
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                       start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"{tool} is not installed")
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{tool} ran past {timeout} s, see {log}")
    if returncode != 0:
        raise CheckError(f"{tool} exited with {returncode}, see {log}")


# ==============================================================================
# Sources
# ==============================================================================

def sources(probe, design_file):
    design = json.loads(design_file.read_text())
    kit = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"

    # The clock gate cell is the only standard cell in the RTL.
    models = [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
              kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"]
    models += [kit / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in design["macros"]]
    models += [kit / "sg13g2_sram" / "verilog" / name for name in
               ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]

    design_files = [ROOT / name for name in design["files"]]
    bench = [ROOT / name for name in design["bench"]["files"]]
    files = models + design_files + bench + [probe]
    for path in files:
        if not path.is_file():
            raise CheckError(f"no source {path}")
    return files


# ==============================================================================
# Simulation
# ==============================================================================

def build(probe, design_file, work, threads, timeout):
    objects = work / "obj"
    binary = objects / "latency"
    binary.unlink(missing_ok=True)
    command = (["verilator"] + VERILATOR_OPTIONS
               + ["-j", str(threads), "--Mdir", str(objects), "--top-module", "latency_tb", "-o", "latency"]
               + [str(path) for path in sources(probe, design_file)])
    (work / "build.cmd").write_text(" ".join(command) + "\n")
    run(command, work / "build.log", timeout, "verilator")
    if not binary.is_file():
        raise CheckError(f"verilator built no simulator, see {work / 'build.log'}")
    return binary


def simulate(binary, plusargs, work, timeout):
    name = re.sub(r"[^\w=]+", "_", plusargs.strip("+ ")).replace("=", "-")
    log = work / f"run_{name}.log"
    command = [str(binary), "+verilator+seed+1"] + plusargs.split()

    # The bench reads its cases relative to the repository.
    run(command, log, timeout, "simulation", cwd=ROOT)

    summary = None
    bench_pass = False
    unmatched = []
    for line in log.read_text().splitlines():
        line = line.strip()
        if line == "BENCH PASS":
            bench_pass = True
        elif line.startswith("LATENCY UNMATCHED"):
            unmatched.append(line)
        elif line.startswith("LATENCY ERROR"):
            raise CheckError(f"{plusargs}: {line}")
        elif line.startswith("LATENCY cycles"):
            match = SUMMARY.fullmatch(line)
            if not match:
                raise CheckError(f"unreadable summary in {log}: {line}")
            summary = dict(zip(("cycles", "issues", "updates", "min", "max", "unmatched", "pending", "resets"),
                               (int(value) for value in match.groups())))
    if summary is None:
        raise CheckError(f"{plusargs}: the probe printed no summary, see {log}")
    if not bench_pass:
        raise CheckError(f"{plusargs}: the bench did not pass, see {log}")
    summary["log"] = log
    summary["unmatched_lines"] = unmatched
    return summary


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--run", action="append", dest="runs", metavar="PLUSARGS",
                        help="bench plusargs of one run, repeatable (default +test=workload)")
    parser.add_argument("--limit", type=int, default=REQUIREMENT, help="cycles that fail when exceeded")
    parser.add_argument("--probe", type=Path, default=PROBE)
    parser.add_argument("--design", type=Path, default=ROOT / "design.json", help="design file naming the RTL and bench")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    args = parser.parse_args()

    started = time.time()
    runs = args.runs or ["+test=workload"]
    args.work.mkdir(parents=True, exist_ok=True)
    work = args.work.resolve()

    binary = build(args.probe.resolve(), args.design.resolve(), work, args.threads, args.timeout)
    results = [(plusargs, simulate(binary, plusargs, work, args.timeout)) for plusargs in runs]

    # Table
    print(f"{'run':<30} {'updates':>9} {'min':>5} {'max':>5} {'specified':>10} {'limit':>6}")
    for plusargs, result in results:
        print(f"{plusargs:<30} {result['updates']:>9} {result['min']:>5} {result['max']:>5} "
              f"{SPECIFIED:>10} {args.limit:>6}")
    print(f"time  {time.time() - started:.0f} s")

    # Verdict
    failures = []
    for plusargs, result in results:
        for line in result["unmatched_lines"]:
            print(line)
        if result["updates"] == 0:
            failures.append(f"{plusargs}: no pixel update seen")
        elif result["max"] > args.limit:
            failures.append(f"{plusargs}: latency up to {result['max']} cycles, limit {args.limit}")
        if result["unmatched"]:
            failures.append(f"{plusargs}: {result['unmatched']} bank writes match no issued slot")
        if result["pending"]:
            failures.append(f"{plusargs}: {result['pending']} issued slots never reached their bank")
    if failures:
        for failure in failures[1:]:
            print(f"      {failure}")
        more = f" ({len(failures) - 1} more above)" if len(failures) > 1 else ""
        print(f"FAIL  latency: {failures[0]}{more}")
        return 1

    updates = sum(result["updates"] for _, result in results)
    low = min(result["min"] for _, result in results)
    high = max(result["max"] for _, result in results)
    print(f"PASS  latency: {low} to {high} cycles from slot issue to bank write over {updates} pixel updates, "
          f"limit {args.limit}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL  latency: {error}")
        sys.exit(1)
