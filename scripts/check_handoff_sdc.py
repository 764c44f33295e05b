#!/usr/bin/env python3
# ==============================================================================
# check_handoff_sdc.py: hand-off constraints against sign-off, every corner
# ==============================================================================
#   python3 scripts/check_handoff_sdc.py --sdc-dir build/handoff
# Each mode and corner runs scripts/check_handoff_sdc.tcl in a fresh sta.

import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MODES   = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
SCRIPT  = Path(__file__).resolve().with_name("check_handoff_sdc.tcl")


def run_session(mode, corner, arguments):
    environment = dict(os.environ,
                       CHECK_MODE=mode,
                       CHECK_CORNER=corner,
                       CHECK_SDC=str(arguments.sdc_dir / f"fanbeam_{mode}.sdc"),
                       CHECK_NETLIST=str(arguments.netlist),
                       CHECK_SIGNOFF=str(arguments.signoff),
                       CHECK_LIBERTY=str(arguments.liberty))
    command = ["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)]
    start = time.monotonic()
    try:
        result = subprocess.run(command, env=environment, stdin=subprocess.DEVNULL, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=arguments.timeout)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as timeout:
        output = timeout.stdout.decode() if isinstance(timeout.stdout, bytes) else (timeout.stdout or "")
        output += f"\ncheck_handoff_sdc: timed out after {arguments.timeout} s\n"
        status = None
    except OSError as error:
        output, status = f"check_handoff_sdc: cannot run sta: {error}\n", None
    seconds = time.monotonic() - start
    if arguments.log_dir:
        (arguments.log_dir / f"{mode}_{corner}.log").write_text(output)
    return mode, corner, status, output, seconds


def notable(output):
    """The session's own lines and the timer's messages, or its last lines"""
    lines = output.rstrip().splitlines()
    kept = [line for line in lines if line.startswith(("check_handoff_sdc", "Warning", "Error", "[WARNING", "[ERROR", "FAIL"))]
    return kept[-25:] if kept else lines[-10:]


def parse_row(output):
    rows = [line.split() for line in output.splitlines() if line.startswith("row ")]
    if len(rows) != 1 or len(rows[0]) != 11:
        return None
    row = rows[0]
    try:
        figures = [float(value) for value in row[3:10]]
    except ValueError:
        return None
    return figures, row[10]


def main():
    parser = argparse.ArgumentParser(description="Time the hand-off SDC of every mode at every corner against sign-off.")
    parser.add_argument("--sdc-dir", type=Path, required=True, help="folder with fanbeam_<mode>.sdc")
    parser.add_argument("--netlist", type=Path, default=Path("build/flow/final.v"))
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff/fanbeam"),
                        help="sign-off folder with report.json and parasitics/")
    parser.add_argument("--liberty", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "ihp-sg13g2" / "lib",
                        help="folder of the cell Liberty that sign-off reads")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one session")
    parser.add_argument("--log-dir", type=Path, help="folder for the log of each session")
    arguments = parser.parse_args()
    if arguments.log_dir:
        arguments.log_dir.mkdir(parents=True, exist_ok=True)

    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, 4))) as pool:
        results = list(pool.map(lambda session: run_session(*session, arguments), sessions))

    header = ("mode", "corner", "setup", "sign-off", "diff", "hold", "sign-off", "diff", "verdict", "time")
    line = "{:<6} {:<16} {:>9} {:>9} {:>8} {:>9} {:>9} {:>8}  {:<7} {:>6}"
    table = [line.format(*header)]
    failures = 0
    tolerance = None
    for mode, corner, status, output, seconds in results:
        parsed = parse_row(output)
        if status != 0 or parsed is None:
            failures += 1
            if parsed is None:
                table.append(line.format(mode, corner, *["-"] * 6, "FAIL", f"{seconds:.0f} s"))
            print(f"--- {mode} {corner}: exit status {status}")
            print("\n".join(notable(output)))
            if parsed is None:
                continue
        figures, verdict = parsed
        setup, signoff_setup, setup_difference, hold, signoff_hold, hold_difference, tolerance = figures
        if verdict != "PASS" or status != 0:
            verdict = "FAIL"
        table.append(line.format(mode, corner, f"{setup:.4f}", f"{signoff_setup:.4f}", f"{setup_difference:+.4f}",
                                 f"{hold:.4f}", f"{signoff_hold:.4f}", f"{hold_difference:+.4f}", verdict,
                                 f"{seconds:.0f} s"))

    print("\n".join(table))
    if tolerance is not None:
        print(f"slacks in ns, each difference within {tolerance:.4f} ns (2 % of the clk period)")
    if failures:
        print(f"check_handoff_sdc: FAIL, {failures} of {len(sessions)} sessions failed")
        return 1
    print(f"check_handoff_sdc: PASS, {len(sessions)} sessions read without warnings and agree with sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
