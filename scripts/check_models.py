#!/usr/bin/env python3
# ==============================================================================
# check_models.py: timing models against the block's own port timing
# ==============================================================================
# python3 scripts/check_models.py --models DIR --sdc FUNC_SDC [--shift-sdc
# SHIFT_SDC] --work DIR, with PLATFORM_DIR and PDK_ROOT in the environment.
# DIR holds fanbeam_<corner>.lib (max) and fanbeam_<corner>_min.lib (min) of
# the func mode, and fanbeam_shift_<corner>.lib and _min.lib of the shift mode.

import argparse
import os
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "check_models.tcl"
SPEF_NAMES = {"slow": "final_slow.spef", "typ": "final.spef", "fast": "final_fast.spef"}
MODE_NAMES = {"func": "functional mode", "shift": "shift mode"}

# ------------------------------------------------------------------------------
# Tolerances (ns)
# ------------------------------------------------------------------------------

# Setup and hold arcs are scalars written with five decimals, and both sessions
# launch input paths at the ideal clock port edge, so no reconvergence credit
# or derate enters either side. Only the rounding of the Liberty remains.
CHECK_TOLERANCE = 0.001

# Clock-to-output tables are measured on the block at a few loads and read
# by linear interpolation between them. At a load of the sweep, such as the
# SDC's 0.020 pF, only the Liberty's rounding remains, and between two points
# the interpolation adds its own error. Both are held to a fifth of the 0.05 ns
# hold uncertainty, the smallest margin that the constraints give at a port.
ARRIVAL_TOLERANCE = 0.010
INTERPOLATION_TOLERANCE = 0.010

# The clock tree arcs are scalar copies of the register latency.
LATENCY_TOLERANCE = 0.001


# Session messages that are expected, each with the modes and sides it is
# expected in and its reason. Every other line of a session log, and every
# other SDC warning, fails the check. In shift both clocks have the 50 ns
# period, so STA-1010 has no cause there.
ALLOWED_MESSAGES = [
    ("STA-1010", r"Warning 1010: No common period was found between clocks (\S+) and (\S+)\.",
     ("func",), ("block", "model"),
     "each clock in turn gets input delays on every data input, and the paths from "
     "inputs that reach the other domain, which pair clocks of no common period, "
     "are not recorded, since a model arc refers to one clock"),
    ("STA-473", r"Warning 473: \S+ line \d+, no valid objects specified for -to\.",
     ("shift",), ("model",),
     "the shift SDC's two hold exceptions between the domains end at the D pins of "
     "each domain's registers, and the model has no registers, so both lists are empty; "
     "the paths they cover lie inside the block"),
]
SESSION_LINE = r"(block|model) \S+: \S+ in [0-9.]+ s"


def allowed_message(line, mode, side):
    for label, pattern, modes, sides, _ in ALLOWED_MESSAGES:
        if mode in modes and side in sides and re.fullmatch(pattern, line):
            return label
    return None


class CheckError(Exception):
    pass


# Model and work file names of a mode and corner: slow for func, shift_slow for shift
def stem(mode, corner):
    return corner if mode == "func" else f"{mode}_{corner}"


def run_session(side, mode, corner, sdc, args, table, log, loads):
    label = stem(mode, corner)
    env = dict(os.environ)
    env.update({
        "CHECK_SIDE": side,
        "CHECK_MODE": mode,
        "CHECK_CORNER": corner,
        "CHECK_SDC": str(sdc),
        "CHECK_TABLE": str(table),
        "CHECK_THREADS": str(args.threads),
        "CHECK_LOADS": " ".join(f"{load:.6g}" for load in loads),
    })
    if side == "block":
        env["CHECK_NETLIST"] = str(args.flow / "final.v")
        env["CHECK_SPEF"] = str(args.flow / SPEF_NAMES[corner])
    else:
        env["CHECK_MODEL"] = str(args.models / f"fanbeam_{label}.lib")
        env["CHECK_MIN_MODEL"] = str(args.models / f"fanbeam_{label}_min.lib")
        env["CHECK_WRAPPER"] = str(args.work / f"wrapper_{label}.v")
    if table.exists():
        table.unlink()
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(SESSION)],
                                    env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{side} session at {label} ran over {args.timeout} s, see {log}")
    if result.returncode != 0 or not table.exists():
        raise CheckError(f"{side} session at {label} failed (exit {result.returncode}), see {log}")
    return time.time() - started


def read_log(path, mode, side):
    """Allowed messages by pattern and count, and every line that is neither allowed nor parsed"""
    allowed = Counter()
    unknown = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or re.fullmatch(SESSION_LINE, line):
            continue
        label = allowed_message(line, mode, side)
        if label:
            allowed[label] += 1
        else:
            unknown.append(f"{path.name}:{number}: {line}")
    return allowed, unknown


# ------------------------------------------------------------------------------
# Load points of the models
# ------------------------------------------------------------------------------

# Midpoints between the external loads of the clock-to-output tables, which
# write_model.tcl gives as the template output_load
def table_midpoints(model):
    if not model.exists():
        raise CheckError(f"no model {model}")
    found = re.search(r"lu_table_template\(output_load\)\s*\{[^}]*?index_1\(\"([^\"]+)\"\)", model.read_text())
    if not found:
        raise CheckError(f"{model} has no output_load table template")
    points = sorted(float(value) for value in found.group(1).split(","))
    if len(points) < 2:
        raise CheckError(f"{model} has fewer than two load points")
    return [round((low + high) / 2, 6) for low, high in zip(points, points[1:])]


# The func and shift models of a corner differ by a fraction of a picosecond,
# so a swapped file would pass the timing comparison. The library names tell
# them apart.
def check_library(model, name):
    if not model.exists():
        raise CheckError(f"no model {model}")
    found = re.search(r"^\s*library\s*\(\s*(\S+?)\s*\)", model.read_text(), re.M)
    if not found or found.group(1) != name:
        raise CheckError(f"{model} holds the library {found.group(1) if found else 'none'}, not {name}")


# ------------------------------------------------------------------------------
# Session tables
# ------------------------------------------------------------------------------

def read_table(path):
    found = {"ports": {}, "checks": {}, "arrivals": {}, "through": {}, "latency": {},
             "held": {}, "warnings": [], "side": None, "model_arcs": [], "loaded": {}}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        try:
            if kind == "session":
                found["side"] = fields[1]
            elif kind == "held":
                found["held"][fields[1]] = int(fields[2])
            elif kind == "sdc_warning":
                found["warnings"].append(fields[1])
            elif kind == "port":
                found["ports"][fields[1]] = (fields[2], fields[3], int(fields[4]))
            elif kind == "check":
                port, clock, check, edge, slack, role, path_delay, endpoint = fields[1:9]
                found["checks"][(port, clock, check, edge)] = (float(slack), role, path_delay == "1", endpoint)
            elif kind == "through":
                source, target, clock, check, edge, slack = fields[1:7]
                found["through"][(source, target, clock, check, edge)] = float(slack)
            elif kind == "arrival":
                port, clock, bound, edge, value, start = fields[1:7]
                found["arrivals"][(port, clock, bound, edge)] = (float(value), start)
            elif kind == "arrival_at":
                load, port, clock, bound, edge, value, start = fields[1:8]
                found["loaded"][(float(load), port, clock, bound, edge)] = float(value)
            elif kind == "model_arc":
                source, target, role, clocks = fields[1:5]
                found["model_arcs"].append((source, target, role, [] if clocks == "-" else clocks.split(",")))
            elif kind == "latency_report":
                found["latency"].update(parse_latency(fields[1], fields[2]))
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: unparsed line {line.strip()!r}")
    if found["side"] is None or not found["ports"]:
        raise CheckError(f"{path} has no session or port lines")
    return found


# report_clock_latency gives, for each edge, a line 'MIN MAX latency'.
def parse_latency(clock, report):
    values = {}
    edge = None
    for line in report.split("|"):
        heading = re.match(r"(rise|fall) -> (rise|fall)", line.strip())
        if heading:
            edge = heading.group(1)
        total = re.match(r"\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$", line)
        if total and edge:
            values[(clock, "min", edge)] = float(total.group(1))
            values[(clock, "max", edge)] = float(total.group(2))
    if not values:
        raise CheckError(f"no latency in the clock report of {clock}")
    return values


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

# Optimism is the error in the direction that hides a miss at the chip: a
# larger slack, a later minimum arrival or an earlier maximum arrival.
def optimism(kind, bound, block, model):
    if kind == "check" or bound == "min":
        return model - block
    return block - model


def compare(corner, mode, block, model, report):
    failures = []
    rows = []

    block_ports = block["ports"]
    model_ports = model["ports"]
    for port in sorted(set(model_ports) - set(block_ports)):
        failures.append(f"{corner}: model port {port} is not a port of the block")
    for port in sorted(set(block_ports) - set(model_ports)):
        failures.append(f"{corner}: block port {port} is missing from the model")

    def excuse(port):
        role, value, pins = block_ports.get(port, ("-", "-", 0))
        if value in ("0", "1") and role == "input":
            return f"held at {value} by case analysis in {MODE_NAMES[mode]}"
        if value in ("0", "1"):
            return f"tied to {value} inside the block"
        if pins == 0:
            return "not connected inside the block"
        return None

    # Setup and hold at the inputs
    for key in sorted(set(block["checks"]) | set(model["checks"])):
        port, clock, check, edge = key
        in_block = block["checks"].get(key)
        in_model = model["checks"].get(key)
        if in_block and in_block[2]:
            if in_model:
                failures.append(f"{corner}: {port} {check} {edge} to {clock}: the block bounds it only by a "
                                f"path delay exception (slack {in_block[0]:.3f} ns at {in_block[1]} of "
                                f"{in_block[3]}), the model times it as a {check} check")
            else:
                report.append(f"  {port} {check} {edge} to {clock}: bounded in the block by a path delay "
                              f"exception (slack {in_block[0]:.3f} ns at {in_block[1]} of {in_block[3]}), "
                              f"no arc in the model, so the chip keeps its own bound on {port}")
            continue
        if in_block and in_model:
            rows.append(("check", port, clock, check, edge, in_block[0], in_model[0]))
        elif in_block:
            reason = excuse(port)
            if reason:
                report.append(f"  {port} {check} {edge} to {clock}: timed in the block but not in the model, {reason}")
            else:
                failures.append(f"{corner}: {port} {check} {edge} to {clock} is timed in the block "
                                f"(slack {in_block[0]:.3f} ns) but has no arc in the model")
        else:
            failures.append(f"{corner}: the model has a {check} arc {port} {edge} to {clock} "
                            f"that the block does not time")

    # Clock to output
    for key in sorted(set(block["arrivals"]) | set(model["arrivals"])):
        port, clock, bound, edge = key
        in_block = block["arrivals"].get(key)
        in_model = model["arrivals"].get(key)
        if in_block and in_model:
            rows.append(("arrival", port, clock, bound, edge, in_block[0], in_model[0]))
        elif in_block:
            failures.append(f"{corner}: {port} {bound} {edge} from {clock} arrives in the block "
                            f"({in_block[0]:.3f} ns) but has no arc in the model")
        else:
            failures.append(f"{corner}: the model has a {clock} to {port} arc that the block does not time")

    # Clock to output between the load points
    for key in sorted(set(block["loaded"]) | set(model["loaded"])):
        load, port, clock, bound, edge = key
        if key in block["loaded"] and key in model["loaded"]:
            rows.append(("interpolation", port, clock, bound, edge,
                         block["loaded"][key], model["loaded"][key], load))
        else:
            side = "block" if key in block["loaded"] else "model"
            failures.append(f"{corner}: {port} {bound} {edge} from {clock} at {load} pF arrives only in the {side}")

    # Input to output
    for key in sorted(set(block["through"]) | set(model["through"])):
        source, target, clock, check, edge = key
        in_block = block["through"].get(key)
        in_model = model["through"].get(key)
        if in_block is not None and in_model is not None:
            rows.append(("through", f"{source}>{target}", clock, check, edge, in_block, in_model))
        else:
            side = "block" if in_block is not None else "model"
            failures.append(f"{corner}: path {source} to {target} ({check} {edge}) exists only in the {side}")

    # Clock tree arcs
    for key in sorted(set(block["latency"]) | set(model["latency"])):
        clock, bound, edge = key
        if key not in block["latency"] or key not in model["latency"]:
            failures.append(f"{corner}: clock {clock} {bound} {edge} latency is missing on one side")
            continue
        rows.append(("latency", clock, clock, bound, edge, block["latency"][key], model["latency"][key]))

    # Ports with no timing on either side
    timed = {row[1] for row in rows} | {key[0] for key in block["checks"]}
    for port, (role, value, pins) in sorted(block_ports.items()):
        if role == "clock" or port in timed:
            continue
        reason = excuse(port) or "drives no timing check and is reached by no register"
        report.append(f"  {port}: no arc on either side, {reason}")

    # Model arcs against the block's own timing
    clocked = {(port, clock, check) for (port, clock, check, edge), value in block["checks"].items()
               if not value[2]}
    launched = {(port, clock) for port, clock, bound, edge in block["arrivals"]}
    through = {(source, target) for source, target, clock, check, edge in block["through"]}
    latencies = {clock for clock, bound, edge in block["latency"]}
    checks = {"setup": "setup", "recovery": "setup", "hold": "hold", "removal": "hold"}
    for source, target, role, clocks in model["model_arcs"]:
        if role in checks:
            found = [clock for clock in clocks if (target, clock, checks[role]) in clocked]
        elif role == "Reg Clk to Q":
            found = [clock for clock in clocks if (target, clock) in launched]
        elif role == "combinational":
            found = [(source, target)] if (source, target) in through else []
        elif role in ("min clock tree path", "max clock tree path"):
            found = [target] if target in latencies else []
        else:
            failures.append(f"{corner}: model arc {source} to {target} has the role {role}, not compared")
            continue
        if not found:
            failures.append(f"{corner}: the model has a {role} arc {source} to {target} that the block's "
                            f"own timing lacks")

    for side, tables in (("block", block), ("model", model)):
        for warning in tables["warnings"]:
            if allowed_message(warning.strip(), mode, side):
                continue
            failures.append(f"{corner}: SDC warning in the {side} session: {warning}")
    return rows, failures


def tolerance(kind):
    return {"check": CHECK_TOLERANCE, "arrival": ARRIVAL_TOLERANCE, "interpolation": INTERPOLATION_TOLERANCE,
            "through": ARRIVAL_TOLERANCE, "latency": LATENCY_TOLERANCE}[kind]


def summarize(corner, rows, failures):
    groups = {}
    for kind, port, clock, bound, edge, block, model, *at in rows:
        load = at[0] if at else 0
        error = optimism(kind, bound, block, model)
        if kind == "latency":
            error = model - block
        groups.setdefault((kind, bound, load), []).append((error, port, clock, edge, block, model))
        if abs(error) > tolerance(kind):
            where = f" at {load * 1000:g} fF" if at else ""
            failures.append(f"{corner}: {kind} {port} {bound} {edge} ({clock}){where}: block {block:.4f}, "
                            f"model {model:.4f} ns, off by {error:+.4f} beyond {tolerance(kind):.3f}")

    print(f"\n{corner} corner")
    print(f"  {'figure':<20} {'arcs':>5} {'optimism':>9} {'pessimism':>10} {'tolerance':>10} {'beyond':>7}  worst arc")
    for (kind, bound, load), errors in sorted(groups.items()):
        errors.sort()
        worst = max(errors, key=lambda item: abs(item[0]))
        beyond = sum(abs(item[0]) > tolerance(kind) for item in errors)
        label = {"check": bound, "arrival": f"{bound} arrival", "through": f"through {bound}",
                 "latency": f"{bound} latency", "interpolation": f"{bound} at {load * 1000:g} fF"}[kind]
        print(f"  {label:<20} {len(errors):>5} {max(0, errors[-1][0]):>9.4f} {max(0, -errors[0][0]):>10.4f} "
              f"{tolerance(kind):>10.3f} {beyond:>7}  {worst[1]} {worst[3]} ({worst[2]}) "
              f"block {worst[4]:.4f} model {worst[5]:.4f}")


def check_corner(mode, corner, sdc, args):
    name = stem(mode, corner)
    title = corner if mode == "func" else f"{mode} {corner}"
    report = []
    try:
        loads = table_midpoints(args.models / f"fanbeam_{name}.lib")
        check_library(args.models / f"fanbeam_{name}.lib", f"fanbeam_{name}")
        check_library(args.models / f"fanbeam_{name}_min.lib", f"fanbeam_{name}_min")
        tables = {}
        messages = []
        for side in ("block", "model"):
            table = args.work / f"{side}_{name}.tsv"
            log = args.work / f"{side}_{name}.log"
            seconds = run_session(side, mode, corner, sdc, args, table, log, loads)
            print(f"{side} session at {title}: {seconds:.1f} s")
            allowed, unknown = read_log(log, mode, side)
            messages += [f"{title}: {side} session message neither parsed nor allowed: {line}"
                         for line in unknown]
            for label, _, _, _, reason in ALLOWED_MESSAGES:
                if allowed[label]:
                    print(f"  allowed: {allowed[label]} x {label}, {reason}")
            tables[side] = read_table(table)
        rows, found = compare(title, mode, tables["block"], tables["model"], report)
        found = messages + found
        if not rows:
            found.append(f"{title}: no arc compared")
        for load in loads:
            if not any(row[0] == "interpolation" and row[7] == load for row in rows):
                found.append(f"{title}: no arrival compared at {load * 1000:g} fF")
        summarize(title, rows, found)
        held = tables["block"]["held"]
        print("  set aside from the SDC: " + ", ".join(f"{count} {command}" for command, count in held.items() if count))
        if report:
            print("  ports without a compared arc:")
            print("\n".join(report))
        return found
    except CheckError as error:
        return [str(error)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", type=Path, required=True,
                        help="folder of fanbeam_<corner>.lib, fanbeam_shift_<corner>.lib and their _min.lib")
    parser.add_argument("--flow", type=Path, default=ROOT / "build" / "flow", help="final.v and the corner SPEFs")
    parser.add_argument("--sdc", type=Path, required=True, help="constraints the func models were written with")
    parser.add_argument("--shift-sdc", type=Path, help="constraints the shift models were written with")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"], choices=list(SPEF_NAMES))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each session")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    args.work = args.work.resolve()

    started = time.time()
    failures = []
    modes = {"func": args.sdc}
    if args.shift_sdc:
        modes["shift"] = args.shift_sdc
    elif list(args.models.glob("fanbeam_shift_*.lib")):
        failures.append(f"{args.models} holds shift models, and without --shift-sdc none of them is compared")

    for mode, sdc in modes.items():
        for corner in args.corners:
            failures.extend(check_corner(mode, corner, sdc, args))

    for failure in failures[:60]:
        print(f"FAIL  {failure}")
    if len(failures) > 60:
        print(f"FAIL  ... and {len(failures) - 60} more")
    elapsed = time.time() - started
    scope = f"{' and '.join(modes)} models at {' '.join(args.corners)}"
    if failures:
        print(f"check_models: FAIL, {len(failures)} findings, {scope} in {elapsed:.0f} s")
        return 1
    print(f"check_models: PASS, {scope} in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
