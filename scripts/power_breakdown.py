# ==============================================================================
# power_breakdown.py: sign-off power by unit and by class
# ==============================================================================
# Runs under OpenROAD's Python, which provides odb:
#   openroad -python -no_init -exit scripts/power_breakdown.py \
#     --instances build/signoff/NAME/power/instances.tsv --database build/flow/final.odb

import argparse
import collections
import os
import re
import sys

import odb

CLASSES = ["clock tree", "clock gates", "registers", "combinational", "macros"]
CLOCK_TREE_NAME = re.compile(r"^(clk_|clock_gate_clone_|clock_pad_)")
GATE_MASTER = re.compile(r"^sg13g2_s?lgcp_")
REGISTER_MASTER = re.compile(r"^sg13g2_(s?df|dl[lh])")
PHYSICAL_MASTER = re.compile(r"^sg13g2_(fill|decap|antennanp|tie)")


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    parts = plain(name).split("/")
    return parts[0] if len(parts) > 1 else "(top level)"


def fail(message):
    print(f"FAIL  power_breakdown: {message}")
    sys.exit(1)


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"no instance table {path}")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}: {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unreadable value")
            rows[plain(fields[0])] = (fields[1], *values)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def clock_sinks(block):
    """Unit served and gating of every clock-tree cell and register."""
    served = {}
    gated = {}
    for bterm in block.getBTerms():
        if bterm.getName() not in ("clk", "hclk"):
            continue
        net = bterm.getNet()
        stack = [(net, False)]
        seen = set()
        tree_cells = []
        while stack:
            net, behind_gate = stack.pop()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                if not iterm.isInputSignal() and iterm.getIoType() != "INPUT":
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                name = plain(inst.getName())
                if REGISTER_MASTER.match(master) or inst.getMaster().getType() == "BLOCK":
                    gated[name] = behind_gate
                    continue
                outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
                is_gate = bool(GATE_MASTER.match(master))
                if is_gate and iterm.getMTerm().getName() != "CLK":
                    continue
                tree_cells.append(name)
                for term in outputs:
                    stack.append((term.getNet(), behind_gate or is_gate))
        for name in tree_cells:
            served.setdefault(name, None)
    return served, gated


def sink_units(block, served):
    """Majority unit of the registers below each clock-tree cell."""
    units = {}
    by_name = {plain(inst.getName()): inst for inst in block.getInsts()}
    for name in served:
        inst = by_name.get(name)
        if inst is None:
            continue
        counts = collections.Counter()
        stack = [term.getNet() for term in inst.getITerms() if term.isOutputSignal()]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                sink = iterm.getInst()
                master = sink.getMaster().getName()
                if REGISTER_MASTER.match(master) or sink.getMaster().getType() == "BLOCK":
                    counts[unit_of(sink.getName())] += 1
                elif plain(sink.getName()) in served:
                    stack.extend(term.getNet() for term in sink.getITerms() if term.isOutputSignal())
        units[name] = counts.most_common(1)[0][0] if counts else "(top level)"
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--database", required=True)
    args = parser.parse_args()

    rows = read_instances(args.instances)
    if not os.path.isfile(args.database):
        fail(f"no database {args.database}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, args.database) is None or database.getChip() is None:
        fail(f"cannot read {args.database}")
    block = database.getChip().getBlock()

    served, gated = clock_sinks(block)
    tree_units = sink_units(block, served)
    if not tree_units:
        fail("no clock tree found from the clk and hclk ports")

    # Dynamic power by unit and class, leakage apart
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    registers = collections.Counter()
    gated_registers = collections.Counter()
    unplaced = 0
    for name, (cell, internal, switching, leakage, total) in rows.items():
        if name in tree_units:
            unit = tree_units[name]
        else:
            unit = unit_of(name)
        if cell.startswith("RM_"):
            kind = "macros"
        elif GATE_MASTER.match(cell):
            kind = "clock gates"
        elif name in tree_units or CLOCK_TREE_NAME.match(name):
            kind = "clock tree"
        elif REGISTER_MASTER.match(cell):
            kind = "registers"
            registers[unit] += 1
            if gated.get(name):
                gated_registers[unit] += 1
            elif name not in gated:
                unplaced += 1
        elif PHYSICAL_MASTER.match(cell):
            kind = "combinational"
        else:
            kind = "combinational"
        table[unit][kind] += 1e3 * (internal + switching)
        table[unit]["leakage"] += 1e3 * leakage
    if unplaced:
        fail(f"{unplaced} registers found on no clock tree")

    columns = CLASSES + ["leakage"]
    header = f"{'unit':<22}" + "".join(f"{column:>14}" for column in columns) + f"{'total':>10}{'flops':>8}{'gated':>8}"
    print(header)
    totals = collections.defaultdict(float)
    for unit in sorted(table, key=lambda key: -sum(table[key].values())):
        values = table[unit]
        line = f"{unit:<22}" + "".join(f"{values[column]:14.3f}" for column in columns)
        line += f"{sum(values.values()):10.3f}{registers[unit]:8d}{gated_registers[unit]:8d}"
        print(line)
        for column in columns:
            totals[column] += values[column]
    line = f"{'total':<22}" + "".join(f"{totals[column]:14.3f}" for column in columns)
    line += f"{sum(totals.values()):10.3f}{sum(registers.values()):8d}{sum(gated_registers.values()):8d}"
    print(line)


if __name__ == "__main__":
    main()
