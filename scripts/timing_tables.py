#!/usr/bin/env python3
# ==============================================================================
# timing_tables.py: flow against sign-off, worst endpoints by class
# ==============================================================================

import argparse
import collections
import statistics
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SIDES = {"max": "setup", "min": "hold"}


class TableError(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_signoff(path):
    slacks = {"max": {}, "min": {}}
    clocks = {}
    worst = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7:
                raise TableError(f"{path}:{number}: unparsed slack line")
            side, role, slack, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            if end not in slacks[side] or slack < slacks[side][end][0]:
                slacks[side][end] = (slack, role, start)
        elif fields[0] == "sink":
            clocks[fields[2].rsplit("/", 1)[0]] = fields[1]
        elif fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
    if not slacks["max"] or not slacks["min"] or set(worst) != {"max", "min"}:
        raise TableError(f"{path}: no slack or worst lines")
    return slacks, clocks, worst


def read_flow(path):
    slacks = {(corner, side): {} for corner in CORNERS for side in SIDES}
    worst = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 4:
            worst[(fields[1], fields[2])] = float(fields[3])
        elif fields[0] == "slack" and len(fields) == 7:
            key, slack, end = (fields[1], fields[2]), float(fields[4]), fields[5]
            if end not in slacks[key] or slack < slacks[key][end]:
                slacks[key][end] = slack
        else:
            raise TableError(f"{path}:{number}: unparsed line")
    if len(worst) != 4 or not all(slacks.values()):
        raise TableError(f"{path}: a corner or check is missing")
    return slacks, worst


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

SRAM = "/u_sram/"
GATES = ("u_clock_gate", "clock_gate")


def is_port(name):
    return "/" not in name


def instance(pin):
    return pin.rsplit("/", 1)[0]


def classify(end, start, role, clocks):
    if role in ("recovery", "removal"):
        return "reset recovery"
    if is_port(start) and is_port(end):
        return "input port"
    if is_port(start):
        return "input port"
    if is_port(end):
        return "output port"
    if SRAM in start:
        return "SRAM output"
    if SRAM in end:
        return "SRAM input"
    if any(gate in end for gate in GATES) or role == "clock gating setup" or role == "clock gating hold":
        return "clock gating"
    start_clock = clocks.get(instance(start))
    end_clock = clocks.get(instance(end))
    if start_clock and end_clock and start_clock != end_clock:
        return "crossings"
    if end.endswith("/SCD"):
        return "scan shift path"
    if "u_bank_crossbar" in end or "u_bank_port" in end:
        return "crossbar and bank ports"
    if "u_lane" in end:
        return "lane arithmetic"
    units = {"u_control_regs": "register read", "u_reg_bridge": "register read", "u_ahb_slave": "register read",
             "u_ramp_filter": "filter and linearizer", "u_linearizer": "filter and linearizer",
             "u_sequencer": "sequencer", "u_edge_fitter": "edge fitter"}
    return units.get(end.split("/", 1)[0], "other")


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off output folder of the design")
    parser.add_argument("--flow", type=Path, required=True, help="TSV of scripts/flow_slacks.tcl")
    parser.add_argument("--count", type=int, default=20, help="endpoints compared for each corner and check")
    parser.add_argument("--worst", type=int, default=50, help="endpoints grouped by class")
    args = parser.parse_args()

    try:
        flow_slacks, flow_worst = read_flow(args.flow)
        signoff = {corner: read_signoff(args.signoff / "timing" / "func" / name / "sta.tsv")
                   for corner, name in CORNERS.items()}
    except (OSError, TableError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    # Worst slack
    print("Worst slack of the func mode, flow (final extraction, ECO session) and sign-off, ns:\n")
    rows = []
    for corner in CORNERS:
        for side, check in SIDES.items():
            flow, sign = flow_worst[(corner, side)], signoff[corner][2][side]
            rows.append([corner, check, f"{flow:+.3f}", f"{sign:+.3f}", f"{flow - sign:+.3f}"])
    print(rst_table(["Corner", "Check", "Flow", "Sign-off", "Flow - sign-off"], rows))

    # Worst sign-off endpoints
    print(f"\nThe {args.count} worst sign-off endpoints of each corner and check, ns:\n")
    rows = []
    missing = []
    for corner in CORNERS:
        for side, check in SIDES.items():
            ends = sorted(signoff[corner][0][side].items(), key=lambda item: item[1][0])[:args.count]
            differences = []
            for end, (slack, role, start) in ends:
                if end not in flow_slacks[(corner, side)]:
                    missing.append(f"{corner} {check} {end}")
                    continue
                differences.append(flow_slacks[(corner, side)][end] - slack)
            if not differences:
                print(f"FAIL no {corner} {check} endpoint of sign-off is timed by the flow")
                return 1
            optimistic = sum(1 for difference in differences if difference > 0.0005)
            rows.append([corner, check, f"{ends[0][1][0]:+.3f}", f"{ends[-1][1][0]:+.3f}",
                         f"{min(differences):+.3f}", f"{statistics.mean(differences):+.3f}",
                         f"{max(differences):+.3f}", f"{optimistic}"])
    print(rst_table(["Corner", "Check", "Sign-off first", "Sign-off last", "Difference min",
                     "Mean", "Max", "Flow optimistic"], rows))
    if missing:
        print(f"\nFAIL endpoints not timed by the flow: {', '.join(missing)}")
        return 1

    # Worst endpoints by class
    for corner, side in (("slow", "max"), ("fast", "min")):
        slacks, clocks, _ = signoff[corner]
        ends = sorted(slacks[side].items(), key=lambda item: item[1][0])
        classes = collections.OrderedDict()
        for rank, (end, (slack, role, start)) in enumerate(ends):
            name = classify(end, start, role, clocks)
            entry = classes.setdefault(name, [0, 0, slack, end, start])
            entry[0] += 1
            entry[1] += rank < args.worst
        print(f"\n{SIDES[side].capitalize()} endpoints at sign-off, {CORNERS[corner]}, by class, with the number"
              f" among the {args.worst} worst:\n")
        rows = [[name, total, worst, f"{slack:+.3f}", end, start]
                for name, (total, worst, slack, end, start) in classes.items()]
        print(rst_table(["Class", "Endpoints", f"In worst {args.worst}", "Worst", "Worst endpoint", "Its startpoint"],
                        rows))

    print("\nPASS tables written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
