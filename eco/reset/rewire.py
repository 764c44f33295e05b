#!/usr/bin/env python3
# ==============================================================================
# rewire.py: connection edits of the release 1.3 metal ECO
# ==============================================================================
# openroad -python -no_init -exit eco/reset/rewire.py --database START.odb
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
freed_cells = metal.freed_cells
instances = metal.instances
only = metal.only
pin = metal.pin
reconnect = metal.reconnect


ENABLES = ("men", "wen", "ren")
FLOPS = ["sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbp_1", "sg13g2_dfrbp_1"]


# ------------------------------------------------------------------------------
# Cells of the channel table's pins
# ------------------------------------------------------------------------------

def find_cells(block):
    cells = {}
    for enable in ENABLES:
        flop = only(instances(block, rf"u_control_regs/pin_{enable}\$\w+"), f"pin_{enable} register")
        if flop.getMaster().getName() not in FLOPS:
            raise EditError(f"{flop.getName()} is a {flop.getMaster().getName()}, not one of {FLOPS}")
        cells[f"{enable}_flop"] = flop

    # every enable register is cleared by the core reset tree
    resets = {pin(cells[f"{enable}_flop"], "RESET_B").getNet() for enable in ENABLES}
    for net in resets:
        source = driver(net).getInst()
        if source.getMaster().getName().startswith("sg13g2_tie"):
            raise EditError(f"RESET_B net {net.getName()} is tied already")
    cells["reset_drivers"] = sorted({driver(net).getInst().getName() for net in resets})

    # tie-high cells of the address and data registers beside them, which
    # have no reset
    ties = []
    for flop in instances(block, r"u_control_regs/pin_(addr|din|high)\S*"):
        source = driver(pin(flop, "RESET_B").getNet()).getInst()
        if source.getMaster().getName() == "sg13g2_tiehi" and source not in ties:
            ties.append(source)
    if not ties:
        raise EditError("no tie-high cell holds the reset of the table's address and data registers")
    cells["ties"] = ties
    return cells


def nearest_tie(cells, flop):
    x, y = centre_of(flop)
    return min(cells["ties"], key=lambda tie: (abs(centre_of(tie)[0] - x) + abs(centre_of(tie)[1] - y), tie.getName()))


# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# Each enable register's reset pin moves from the core reset tree to the
# nearest tie-high cell of the address and data registers, which is what the
# synthesis of a register without reset gives.
def rewire(block, cells):
    edits = []
    changed = set()
    chosen = []
    for enable in ENABLES:
        flop = cells[f"{enable}_flop"]
        tie = nearest_tie(cells, flop)
        tie_net = pin(tie, "L_HI").getNet()
        reconnect(pin(flop, "RESET_B"), tie_net, edits, changed)
        fx, fy = centre_of(flop)
        tx, ty = centre_of(tie)
        chosen.append((flop.getName(), tie.getName(), abs(fx - tx) + abs(fy - ty)))
    return edits, sorted(changed), chosen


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
    before = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
              for inst in block.getInsts()}
    edits, changed, chosen = rewire(block, cells)
    freed = freed_cells(block, {name: block.findInst(name) for name in cells["reset_drivers"]})

    after = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
             for inst in block.getInsts()}
    if before != after:
        raise EditError("the edits changed a cell, its master or its place")

    design.writeDb(args.output)
    design.evalTclString(f"write_def {args.def_file}")
    with open(args.edits, "w") as handle:
        for iterm, old, new in edits:
            handle.write(f"{iterm} {old} {new}\n")

    with open(args.report, "w") as report:
        report.write("== Cells found\n\n")
        for enable in ENABLES:
            inst = cells[f"{enable}_flop"]
            x, y = inst.getLocation()
            report.write(f"{enable + '_flop':18s} {inst.getName():45s} {inst.getMaster().getName():18s} "
                         f"{x / units:9.2f} {y / units:9.2f}\n")
        report.write(f"{'reset drivers':18s} {' '.join(cells['reset_drivers'])}\n")
        report.write(f"{'tie-high cells':18s} {len(cells['ties'])}\n")
        report.write("\n== Connection edits\n\n")
        for iterm, old, new in edits:
            report.write(f"{iterm:45s} {old:40s} -> {new}\n")
        report.write("\n== Changed nets\n\n" + "\n".join(changed) + "\n")
        report.write("\n== Tie cells used\n\n")
        for flop, tie, distance in chosen:
            report.write(f"{flop:45s} {tie:40s} {distance / units:6.1f} um\n")
        report.write("\n== Freed cells, outputs open or reaching only freed cells\n\n"
                     + ("\n".join(freed) if freed else "none") + "\n")
    print(open(args.report).read())


if __name__ == "__main__":
    try:
        main()
    except EditError as error:
        print(f"REWIRE-ERROR: {error}")
        sys.exit(1)
