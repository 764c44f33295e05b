#!/usr/bin/env python3
# ==============================================================================
# compare_views.py: differences between two releases' hand-off views
# ==============================================================================
#
# Reads two folders written by `make handoff` and prints what the chip sees
# change between them: the abstract's outline, pin shapes, supply straps and
# obstructions (antenna figures left aside, since only the newer abstract may
# carry them), the timing models' pins, arcs and values at every corner, the
# clock insertion means, and the netlist's cell count. Every file that one
# folder holds must be in the other and must parse, or the script fails.
#
#   python3 scripts/compare_views.py --old OLD_DIR --new NEW_DIR

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"no file {path}")
    return path.read_text()


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

def lef_sections(text, path):
    """SIZE, the geometry lines of each PIN and of OBS, without antenna lines."""
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    pins = {}
    obs = None
    current = None
    lines = []
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r"^PIN\s+(\S+)$", stripped)
        if match and current is None:
            current = ("PIN", match.group(1))
            lines = []
            continue
        if stripped == "OBS" and current is None:
            current = ("OBS", None)
            lines = []
            continue
        if current is None:
            continue
        if current[0] == "PIN" and stripped == f"END {current[1]}":
            pins[current[1]] = lines
            current = None
            continue
        if current[0] == "OBS" and stripped == "END":
            obs = lines
            current = None
            continue
        if not stripped.startswith("ANTENNA"):
            lines.append(" ".join(stripped.split()))
    if current is not None:
        fail(f"unterminated {current[0]} {current[1] or ''} in {path}")
    if not pins:
        fail(f"no PIN in {path}")
    if obs is None:
        fail(f"no OBS in {path}")
    return (size.group(1), size.group(2)), pins, obs


def compare_abstract(old_dir, new_dir):
    old_path, new_path = old_dir / "fanbeam.lef", new_dir / "fanbeam.lef"
    old_size, old_pins, old_obs = lef_sections(read(old_path), old_path)
    new_size, new_pins, new_obs = lef_sections(read(new_path), new_path)
    supplies = {"VDD", "VSS"}
    signal_old = set(old_pins) - supplies
    signal_new = set(new_pins) - supplies
    same_signal = sum(1 for pin in signal_old & signal_new if old_pins[pin] == new_pins[pin])
    changed = sorted(pin for pin in signal_old & signal_new if old_pins[pin] != new_pins[pin])
    print("== Abstract (antenna figures left aside)\n")
    print(f"outline                    {old_size[0]} x {old_size[1]} um -> {new_size[0]} x {new_size[1]} um, "
          f"{'same' if old_size == new_size else 'CHANGED'}")
    print(f"signal pins                {len(signal_old)} -> {len(signal_new)}, "
          f"{same_signal} with the same direction, use and shapes")
    for pin in sorted(signal_old - signal_new):
        print(f"  pin only in the old abstract: {pin}")
    for pin in sorted(signal_new - signal_old):
        print(f"  pin only in the new abstract: {pin}")
    for pin in changed:
        print(f"  pin changed: {pin}")
    for supply in sorted(supplies):
        if supply not in old_pins or supply not in new_pins:
            fail(f"no {supply} pin in one of the abstracts")
        rects = sum(1 for line in new_pins[supply] if line.startswith("RECT"))
        state = "same" if old_pins[supply] == new_pins[supply] else "CHANGED"
        print(f"supply {supply}                 {rects} rectangles, {state}")
    print(f"obstructions               {len(old_obs)} -> {len(new_obs)} lines, "
          f"{'same' if old_obs == new_obs else 'CHANGED'}")
    print()
    return old_size == new_size and not changed and signal_old == signal_new and \
        all(old_pins[s] == new_pins[s] for s in supplies)


# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

def liberty_pins(text, path):
    """Each pin's capacitance and, per (related pin, timing type, table), its values."""
    pins = {}
    pin_re = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
    position = 0
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        match = pin_re.match(lines[index])
        if not match:
            index += 1
            continue
        name = match.group(1)
        depth = lines[index].count("{") - lines[index].count("}")
        body = []
        index += 1
        while index < len(lines) and depth > 0:
            depth += lines[index].count("{") - lines[index].count("}")
            body.append(lines[index])
            index += 1
        if depth != 0:
            fail(f"unbalanced braces in pin {name} of {path}")
        cap = re.search(r"capacitance\s*:\s*([-0-9.eE]+)\s*;", "\n".join(body))
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", "\n".join(body))
        if not cap or not direction:
            fail(f"pin {name} of {path} has no capacitance or direction")
        arcs = {}
        related = kind = table = None
        for line in body:
            if re.match(r"\s*timing\(\)\s*\{", line):
                related, kind, table = "-", None, None
            elif m := re.search(r'related_pin\s*:\s*"([^"]+)"', line):
                related = m.group(1)
            elif m := re.search(r"timing_type\s*:\s*(\w+)", line):
                kind = m.group(1)
            elif m := re.match(r"\s*(\w+)\((\w+)\)\s*\{", line):
                table = m.group(1)
            elif m := re.search(r'values\("([^"]+)"\)', line):
                if None in (related, kind, table):
                    fail(f"values outside a timing table in pin {name} of {path}")
                values = [float(v) for v in m.group(1).replace(",", " ").split()]
                arcs[(related, kind, table)] = values
        pins[name] = (direction.group(1), float(cap.group(1)), arcs)
        position += 1
    if not pins:
        fail(f"no pin in {path}")
    return pins


def compare_models(old_dir, new_dir):
    print("== Timing models\n")
    print(f"{'model':<20} {'pins':>5} {'arcs':>5} {'arcs +/-':>9} {'cap max':>8}  "
          f"{'setup max':>9}  {'hold max':>9}  {'clk-to-out max':>14}  {'tree max':>8}  largest change")
    print(f"{'':<20} {'':>5} {'':>5} {'':>9} {'(pF)':>8}  {'(ns)':>9}  {'(ns)':>9}  {'(ns)':>14}  {'(ns)':>8}")
    ok = True
    details = []
    for corner in CORNERS:
        for suffix in ("", "_min"):
            name = f"fanbeam_{corner}{suffix}.lib"
            old = liberty_pins(read(old_dir / name), old_dir / name)
            new = liberty_pins(read(new_dir / name), new_dir / name)
            if set(old) != set(new):
                ok = False
                print(f"{name}: pins differ: only old {sorted(set(old) - set(new))}, "
                      f"only new {sorted(set(new) - set(old))}")
            arcs = 0
            gone = added = 0
            arc_changes = []
            cap_max = 0.0
            worst = {"setup": (0.0, ""), "hold": (0.0, ""), "edge": (0.0, ""), "tree": (0.0, "")}
            for pin in sorted(set(old) & set(new)):
                old_dir_, old_cap, old_arcs = old[pin]
                new_dir_, new_cap, new_arcs = new[pin]
                cap_max = max(cap_max, abs(new_cap - old_cap))
                gone += len(set(old_arcs) - set(new_arcs))
                added += len(set(new_arcs) - set(old_arcs))
                arc_changes += [f"{pin}: {key[1]} to {key[0]} only in the old model"
                                for key in sorted(set(old_arcs) - set(new_arcs)) if "transition" not in key[2]]
                arc_changes += [f"{pin}: {key[1]} to {key[0]} only in the new model"
                                for key in sorted(set(new_arcs) - set(old_arcs)) if "transition" not in key[2]]
                for key in set(old_arcs) & set(new_arcs):
                    related, kind, table = key
                    if "transition" in table:
                        continue
                    arcs += 1
                    a, b = old_arcs[key], new_arcs[key]
                    if len(a) != len(b):
                        fail(f"{name}: {pin} {key} has {len(a)} and {len(b)} values")
                    delta = max(abs(x - y) for x, y in zip(a, b))
                    group = "setup" if kind.startswith("setup") or kind.startswith("recovery") else \
                        "hold" if kind.startswith("hold") or kind.startswith("removal") else \
                        "tree" if "clock_tree_path" in kind else "edge"
                    signed = max((y - x for x, y in zip(a, b)), key=abs)
                    if delta > abs(worst[group][0]):
                        worst[group] = (signed, f"{pin} {kind} {table}")
            largest = max(worst.values(), key=lambda w: abs(w[0]))
            print(f"{name:<20} {len(new):>5} {arcs:>5} {f'-{gone}/+{added}':>9} {cap_max:>8.4f}  "
                  f"{worst['setup'][0]:>+9.3f}  {worst['hold'][0]:>+9.3f}  {worst['edge'][0]:>+14.3f}  "
                  f"{worst['tree'][0]:>+8.3f}  "
                  f"{largest[1]}")
            details.append((name, worst, arc_changes))
    print()
    print("largest change of each kind, and arcs in one model only:")
    for name, worst, changes in details:
        for group in ("setup", "hold", "edge", "tree"):
            if worst[group][1]:
                print(f"  {name:<20} {group:<6} {worst[group][0]:>+8.3f}  {worst[group][1]}")
        for change in sorted(set(changes)):
            print(f"  {name:<20} {change}")
    print()
    return ok


# ------------------------------------------------------------------------------
# Clock insertion and netlist
# ------------------------------------------------------------------------------

def clock_means(path):
    text = read(path)
    means = {}
    corner = None
    for line in text.splitlines():
        if m := re.match(r"clock insertion at (\S+), func mode", line):
            corner = m.group(1)
        elif m := re.match(r"(clk|hclk)\s+all sinks\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)", line):
            if corner is None:
                fail(f"clock line before a corner in {path}")
            means[(corner, m.group(1))] = (int(m.group(2)), float(m.group(4)))
    if len(means) != 6:
        fail(f"{path} gives {len(means)} of 6 corner and clock means")
    return means


def compare_clocks(old_dir, new_dir, tolerance):
    old = clock_means(old_dir / "clock_arrivals.txt")
    new = clock_means(new_dir / "clock_arrivals.txt")
    print("== Clock insertion, mean over all sinks (ns)\n")
    print(f"{'corner':<18} {'clock':<6} {'sinks':>12} {'old':>7} {'new':>7} {'change':>8}")
    ok = True
    for key in sorted(old):
        if key not in new:
            fail(f"no {key} in the new clock arrivals")
        (old_n, old_mean), (new_n, new_mean) = old[key], new[key]
        delta = new_mean - old_mean
        ok = ok and abs(delta) <= tolerance
        print(f"{key[0]:<18} {key[1]:<6} {f'{old_n} -> {new_n}':>12} {old_mean:>7.3f} {new_mean:>7.3f} {delta:>+8.3f}")
    print()
    return ok


def compare_netlists(old_dir, new_dir):
    counts = []
    for folder in (old_dir, new_dir):
        text = read(folder / "fanbeam.v")
        cells = re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", text, re.M)
        if not cells:
            fail(f"no cell in {folder / 'fanbeam.v'}")
        counts.append(len(cells))
    print("== Netlist\n")
    print(f"instances                  {counts[0]} -> {counts[1]} ({counts[1] - counts[0]:+d})\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, type=Path)
    parser.add_argument("--new", required=True, type=Path)
    parser.add_argument("--clock-tolerance", type=float, default=0.010)
    args = parser.parse_args()
    abstract_same = compare_abstract(args.old, args.new)
    pins_same = compare_models(args.old, args.new)
    clocks_within = compare_clocks(args.old, args.new, args.clock_tolerance)
    compare_netlists(args.old, args.new)
    print(f"outline, pins and supply straps the same: {'yes' if abstract_same else 'NO'}")
    print(f"model pins the same: {'yes' if pins_same else 'NO'}")
    print(f"clock insertion means within {args.clock_tolerance:.3f} ns: {'yes' if clocks_within else 'NO'}")


if __name__ == "__main__":
    main()
