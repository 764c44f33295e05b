#!/usr/bin/env python3
# ==============================================================================
# rewire.py: connection edits of the release 1.5 metal ECO
# ==============================================================================
# openroad -python -no_init -exit eco/access/rewire.py --database START.odb
#   --output EDIT.odb --def EDIT.def --edits EDITS.txt --report REPORT

import argparse
import importlib.util
import os
import sys

from openroad import Design, Tech

# queries and edits of release 1.2's script
METAL_REWIRE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "metal", "rewire.py")
spec = importlib.util.spec_from_file_location("metal_rewire", METAL_REWIRE)
metal = importlib.util.module_from_spec(spec)
spec.loader.exec_module(metal)

EditError = metal.EditError
centre_of = metal.centre_of
driver = metal.driver
expect_master = metal.expect_master
freed_cells = metal.freed_cells
instances = metal.instances
loads = metal.loads
nearest_spare = metal.nearest_spare
new_net = metal.new_net
only = metal.only
pin = metal.pin
reconnect = metal.reconnect
spare_groups = metal.spare_groups

FLOPS = ["sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"]
MAX_LOADS = 6

EXCLUDED_SPARES = set()


# ------------------------------------------------------------------------------
# Cells of the write enable
# ------------------------------------------------------------------------------

def find_cells(block):
    cells = {}

    cells["write_flop"] = only(instances(block, r"u_control_regs/pin_wen\$\w+"), "pin_wen register")
    expect_master(cells["write_flop"], FLOPS, "pin_wen register")
    cells["write_next"] = pin(cells["write_flop"], "D").getNet()
    cells["write_gate"] = driver(cells["write_next"]).getInst()
    expect_master(cells["write_gate"], ["sg13g2_nor2_1", "sg13g2_nor2_2"], "pin_wen gate")
    if len(loads(cells["write_next"])) != 1:
        raise EditError(f"{cells['write_next'].getName()} has loads besides pin_wen's register")

    read_request = block.findNet("chan_rd_en")
    if read_request is None:
        raise EditError("no net chan_rd_en")
    cells["read_flop"] = driver(read_request).getInst()
    expect_master(cells["read_flop"], FLOPS, "chan_rd_en register")
    cells["read_copies"] = copies_of(read_request)
    return cells


# A net and the outputs of the buffers that repeat it
def copies_of(net):
    found = [net]
    for load in loads(net):
        if load.getInst().getMaster().getName() in metal.BUFFERS:
            found += copies_of(pin(load.getInst(), "X").getNet())
    return found


# The read request reaches the MUX2 from the nearest of its buffered copies
# that loads no flop and has at most MAX_LOADS loads. A wire at a scan flop's
# D pin beside its held scan-enable wire broke Metal2 spacing in a trial
# route, and moving that scan-enable wire broke the antenna rule.
def read_source(cells, mux):
    choices = []
    for net in cells["read_copies"]:
        if len(loads(net)) > MAX_LOADS:
            continue
        if any(load.getInst().getMaster().getName() in FLOPS for load in loads(net)):
            continue
        x, y = centre_of(driver(net).getInst())
        mx, my = centre_of(mux)
        choices.append((abs(x - mx) + abs(y - my), net.getName(), net))
    if not choices:
        raise EditError("no buffered copy of chan_rd_en with a free load and no flop")
    return min(choices)[2]


def choose_spares(block, cells):
    groups = spare_groups(block)
    inst, index, distance = nearest_spare(groups, centre_of(cells["write_flop"]), "mux2", "b", EXCLUDED_SPARES)
    chosen = [("write_mux", inst.getName(), inst.getMaster().getName(), "b", index,
               cells["write_flop"].getName(), distance)]
    return {"write_mux": inst}, chosen


# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# pin_wen's next state passes a MUX2 whose other input stays on its group's
# tie-low cell, so the write enable is 0 whenever the read request is set.
def rewire(block, cells, spares):
    edits = []
    changed = set()
    mux = spares["write_mux"]
    gated = new_net(block, "access_write_next")
    reconnect(pin(mux, "A0"), cells["write_next"], edits, changed)
    reconnect(pin(mux, "S"), cells["read_request"], edits, changed)
    reconnect(pin(mux, "X"), gated, edits, changed)
    reconnect(pin(cells["write_flop"], "D"), gated, edits, changed)
    return edits, sorted(changed)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()

    cells = find_cells(block)
    spares, chosen = choose_spares(block, cells)
    cells["read_request"] = read_source(cells, spares["write_mux"])
    before = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
              for inst in block.getInsts()}
    edits, changed = rewire(block, cells, spares)
    freed = freed_cells(block, {"write_gate": cells["write_gate"]})

    after = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
             for inst in block.getInsts()}
    if before != after:
        raise EditError("the edits changed a cell, its master or its place")
    if freed:
        raise EditError(f"the edits freed {', '.join(freed)}")

    design.writeDb(args.output)
    design.evalTclString(f"write_def {args.def_file}")
    with open(args.edits, "w") as handle:
        for iterm, old, new in edits:
            handle.write(f"{iterm} {old} {new}\n")

    with open(args.report, "w") as report:
        report.write("== Cells found\n\n")
        for key in ("write_flop", "write_gate", "read_flop"):
            inst = cells[key]
            x, y = inst.getLocation()
            report.write(f"{key:12s} {inst.getName():45s} {inst.getMaster().getName():18s} "
                         f"{x / units:9.2f} {y / units:9.2f}\n")
        report.write(f"{'write_next':12s} {cells['write_next'].getName()}\n")
        report.write(f"{'read_request':12s} {cells['read_request'].getName()}, driven by "
                     f"{driver(cells['read_request']).getInst().getName()}, "
                     f"{len(loads(cells['read_request']))} loads with the MUX2\n")
        report.write("\n== Connection edits\n\n")
        for iterm, old, new in edits:
            report.write(f"{iterm:45s} {old:40s} -> {new}\n")
        report.write("\n== Changed nets\n\n" + "\n".join(changed) + "\n")
        report.write("\n== Spare cells used\n\n")
        for role, name, master, kind, index, anchor, distance in chosen:
            report.write(f"{role:12s} {name:22s} {master:16s} kind {kind}, group {index:3d}, "
                         f"{distance / units:6.1f} um from {anchor}\n")
    print(open(args.report).read())


if __name__ == "__main__":
    try:
        main()
    except EditError as error:
        print(f"REWIRE-ERROR: {error}")
        sys.exit(1)
