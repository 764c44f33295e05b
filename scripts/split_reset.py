#!/usr/bin/env python3
# ==============================================================================
# split_reset.py: channel table through a late linearizer reset
# ==============================================================================

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT    = Path(__file__).resolve().parents[1]
HARNESS = ROOT / "tb" / "split_reset_tb.sv"
PATCH   = ROOT / "tests" / "cases" / "late_linearizer_reset.patch"
DESIGN  = ROOT / "eco" / "table" / "design.json"
TOP     = "split_reset_tb"

VERILATOR_OPTIONS = [
    "--binary", "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
    "-Wno-ZERODLY", "-Wno-SPECIFYIGN",
    "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "--x-initial", "unique", "--x-assign", "unique",
]

TARGETED = re.compile(r"SPLIT TARGETED (\d+)")
FAILED   = re.compile(r"SPLIT FAIL \S.*")

# Verilator closes every run with these lines after the harness's verdict.
TRAILER = [re.compile(r"- \S+:\d+: Verilog \$finish"),
           re.compile(r"- S i m u l a t i o n   R e p o r t: .*"),
           re.compile(r"- Verilator: .*")]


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
# Test variant
# ==============================================================================

def prepare(rtl, work, timeout):
    if not rtl.is_dir():
        raise CheckError(f"no RTL folder {rtl}")
    if not PATCH.is_file():
        raise CheckError(f"no patch {PATCH}")
    if shutil.which("patch") is None:
        raise CheckError("patch is not installed")

    copy = work / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(rtl, copy)

    # No fuzz, so a patch that no longer fits the RTL fails here.
    command = ["patch", "-p1", "-F", "0", "--forward", "--batch", "--no-backup-if-mismatch", "-i", str(PATCH)]
    (work / "patch.cmd").write_text(" ".join(command) + "\n")
    run(command, work / "patch.log", timeout, "patch", cwd=work)
    rejects = sorted(copy.rglob("*.rej"))
    if rejects:
        raise CheckError(f"patch left {rejects[0]}, see {work / 'patch.log'}")
    return copy


# ==============================================================================
# Sources
# ==============================================================================

def sources(copy):
    if not DESIGN.is_file():
        raise CheckError(f"no design file {DESIGN}")
    design = json.loads(DESIGN.read_text())
    kit = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"

    # The clock gate cell is the only standard cell in the RTL.
    models = [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
              kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"]
    models += [kit / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in design["macros"]]
    models += [kit / "sg13g2_sram" / "verilog" / name for name in
               ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]

    design_files = [copy / Path(name).name for name in design["files"]]
    files = models + design_files + [HARNESS]
    for path in files:
        if not path.is_file():
            raise CheckError(f"no source {path}")
    return files


# ==============================================================================
# Simulation
# ==============================================================================

def build(copy, work, threads, timeout):
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not installed")
    objects = work / "obj"
    binary = objects / "split_reset"
    binary.unlink(missing_ok=True)
    command = (["verilator"] + VERILATOR_OPTIONS
               + ["-j", str(threads), "--Mdir", str(objects), "--top-module", TOP, "-o", "split_reset"]
               + [str(path) for path in sources(copy)])
    (work / "build.cmd").write_text(" ".join(command) + "\n")
    run(command, work / "build.log", timeout, "verilator")
    if not binary.is_file():
        raise CheckError(f"verilator built no simulator, see {work / 'build.log'}")
    return binary


def simulate(binary, work, timeout):
    log = work / "run.log"
    command = [str(binary), "+verilator+seed+1"]
    (work / "run.cmd").write_text(f"cd {ROOT} && " + " ".join(command) + "\n")

    # The harness reads its case relative to the repository.
    run(command, log, timeout, "simulation", cwd=ROOT)
    return log


def verdict(log):
    lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines()]
    while lines and (not lines[-1] or any(pattern.fullmatch(lines[-1]) for pattern in TRAILER)):
        lines.pop()
    if not lines:
        raise CheckError(f"empty log {log}")

    targeted = []
    failures = []
    for line in lines:
        if line.startswith("%Error") or "Assertion failed" in line:
            raise CheckError(f"simulator error: {line}")
        if not line.startswith("SPLIT"):
            continue
        match = TARGETED.fullmatch(line)
        if match:
            targeted.append(int(match.group(1)))
        elif FAILED.fullmatch(line):
            failures.append(line)
        elif line != "SPLIT PASS":
            raise CheckError(f"unparsed line in {log}: {line}")

    last = lines[-1]
    if last == "SPLIT PASS":
        if lines.count("SPLIT PASS") != 1:
            raise CheckError(f"more than one SPLIT PASS in {log}")
        if failures:
            raise CheckError(f"SPLIT PASS after {len(failures)} SPLIT FAIL lines in {log}")
        if len(targeted) != 1:
            raise CheckError(f"{len(targeted)} SPLIT TARGETED lines in {log}, one expected")
        if targeted[0] == 0:
            raise CheckError(f"SPLIT PASS with no targeted reset in {log}")
        return True, targeted[0], []
    if FAILED.fullmatch(last):
        if "SPLIT PASS" in lines:
            raise CheckError(f"SPLIT PASS before the final SPLIT FAIL in {log}")
        return False, targeted[-1] if targeted else None, failures
    raise CheckError(f"no verdict line at the end of {log}: {last}")


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, required=True, help="folder holding the RTL files of the design file")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=1200, help="seconds for patch and verilator")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for the simulation")
    args = parser.parse_args()

    started = time.time()
    args.work.mkdir(parents=True, exist_ok=True)
    work = args.work.resolve()

    copy = prepare(args.rtl.resolve(), work, args.build_timeout)
    binary = build(copy, work, args.threads, args.build_timeout)
    built = time.time()
    log = simulate(binary, work, args.timeout)
    passed, targeted, failures = verdict(log)
    finished = time.time()

    count = "none" if targeted is None else targeted
    print(f"build {built - started:.0f} s  simulation {finished - built:.0f} s  targeted resets {count}  log {log}")
    if not passed:
        for line in failures:
            print(f"FAIL  split_reset: {line}")
        return 1
    print(f"PASS  split_reset: channel table kept through the resets, {targeted} of them cut a host write "
          f"at their first clk edge during a table read")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL  split_reset: {error}")
        sys.exit(2)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL  split_reset: {type(error).__name__}: {error}")
        sys.exit(2)
