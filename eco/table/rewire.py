#!/usr/bin/env python3
# ==============================================================================
# rewire.py: connection edits of the release 1.4 metal ECO
# ==============================================================================
# openroad -python -no_init -exit eco/table/rewire.py --database START.odb
#   --output EDIT.odb --def EDIT.def --edits EDITS.txt --report REPORT

import argparse
import importlib.util
import os
import sys

import odb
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
TIE_FANOUT = 8

# Cells that a trial route could not reach. The NAND2 outputs of groups 255
# and 110 lie under held Metal2 wires (a clk leaf and chan_rd_data[32]), and
# tie_cell_907's net, routed again whole, could not reach core_up's D pin
# beside the held scan-enable wire; each left violations.
EXCLUDED_SPARES = {"spare_g255_nand2", "spare_g255_inv", "spare_g110_nand2"}
EXCLUDED_TIES = {"tie_cell_907"}


def tied(iterm):
    return driver(iterm.getNet()).getInst().getMaster().getName() == "sg13g2_tiehi"


def input_from(inst, net):
    return only([iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() == net],
                f"input of {inst.getName()} on {net.getName()}")


# A register that resets to 1 is mapped on a flop with a reset to 0 between
# inverters, so it holds its state inverted.
def stored_inverted(flop):
    return flop.getName().endswith("_PN1_")


def output_net(inst):
    return only([iterm for iterm in inst.getITerms() if iterm.isOutputSignal()],
                f"output of {inst.getName()}").getNet()


# ------------------------------------------------------------------------------
# Cells of the table's access path
# ------------------------------------------------------------------------------

def find_cells(block):
    cells = {}

    # registers whose asynchronous clear goes
    cells["request_flop"] = only(instances(block, r"u_reg_bridge/reg_valid\$\w+"), "reg_valid register")
    cells["state_flops"] = sorted(instances(block, r"u_reg_bridge/core_state\\?\[\d\\?\]\$\w+"), key=lambda inst: inst.getName())
    if len(cells["state_flops"]) != 4:
        raise EditError(f"expected the four one-hot core_state registers, found {len(cells['state_flops'])}")
    read_request = block.findNet("chan_rd_en")
    if read_request is None:
        raise EditError("no net chan_rd_en")
    cells["read_flop"] = driver(read_request).getInst()
    for inst in [cells["request_flop"], cells["read_flop"]] + cells["state_flops"]:
        expect_master(inst, FLOPS, "cleared register")
        if tied(pin(inst, "RESET_B")):
            raise EditError(f"RESET_B of {inst.getName()} is tied already")

    # the freed enable register, which takes the busy state
    cells["busy_flop"] = only(instances(block, r"u_control_regs/pin_ren\$\w+"), "pin_ren register")
    expect_master(cells["busy_flop"], FLOPS, "pin_ren register")
    if not tied(pin(cells["busy_flop"], "RESET_B")):
        raise EditError("pin_ren's register still has a reset")

    # status_busy: the gate that takes seq_busy, and the buffer after it
    busy_gate = only([iterm.getInst() for iterm in loads(block.findNet("seq_busy"))
                      if iterm.getInst().getName().startswith("u_control_regs/")], "busy gate")
    expect_master(busy_gate, ["sg13g2_nand3b_1"], "busy gate")
    busy_buffer = only([iterm.getInst() for iterm in loads(output_net(busy_gate))], "busy buffer")
    expect_master(busy_buffer, metal.BUFFERS, "busy buffer")
    cells["busy_net"] = output_net(busy_buffer)
    cells["busy_gate"] = busy_gate

    # table_access = !(in_channel nand (reg_valid and not access_error))
    access = block.findNet("u_control_regs/table_access")
    access_inverter = driver(access).getInst()
    expect_master(access_inverter, metal.INVERTERS, "table_access inverter")
    access_nand = driver(pin(access_inverter, "A").getNet()).getInst()
    expect_master(access_nand, ["sg13g2_nand2_1"], "table_access gate")
    request = pin(cells["request_flop"], "Q").getNet()
    request_inverter = only([iterm.getInst() for iterm in loads(request)
                             if iterm.getInst().getMaster().getName() in metal.INVERTERS
                             and iterm.getInst().getName().startswith("u_control_regs/")], "reg_valid inverter")
    accepted_gate = only([driver(iterm.getNet()).getInst() for iterm in access_nand.getITerms()
                          if iterm.isInputSignal() and driver(iterm.getNet()).getInst().getMaster().getName() == "sg13g2_nor2_1"
                          and pin(driver(iterm.getNet()).getInst(), "A").getNet() == output_net(request_inverter)],
                         "accepted gate")
    cells["accepted_gate"] = accepted_gate
    error_net = pin(accepted_gate, "B").getNet()

    # the access rules' busy term, on the way from status_busy to access_error
    error_gate = driver(error_net).getInst()
    rule_gate = only([driver(iterm.getNet()).getInst() for iterm in error_gate.getITerms()
                      if iterm.isInputSignal() and any(other.getNet() == cells["busy_net"]
                                                       for other in driver(iterm.getNet()).getInst().getITerms())],
                     "busy term of access_error")
    cells["rule_gate"] = rule_gate
    cells["error_gate"] = error_gate

    # the channel table's enable pins and their diodes
    macro = only(instances(block, r"u_control_regs/u_channel/u_sram"), "channel table")
    cells["macro"] = macro
    ren_net = pin(macro, "A_REN").getNet()
    cells["ren_driver"] = driver(ren_net).getInst()
    cells["ren_diodes"] = [iterm.getInst() for iterm in loads(ren_net) if iterm.getInst() != macro]
    return cells


def nearest_tie(block, point, taken):
    choices = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != "sg13g2_tiehi" or inst.getName() in EXCLUDED_TIES:
            continue
        used = len(loads(pin(inst, "L_HI").getNet())) + taken.get(inst.getName(), 0)
        if used >= TIE_FANOUT:
            continue
        x, y = centre_of(inst)
        choices.append((abs(x - point[0]) + abs(y - point[1]), inst.getName(), inst))
    if not choices:
        raise EditError("no tie-high cell with a free output")
    return min(choices)


# Each gate comes from the group nearest the cell that it serves
def choose_spares(block, cells):
    groups = spare_groups(block)
    plan = []
    for index, flop in enumerate(cells["state_flops"]):
        plan.append((f"state_gate_{index}", "nand2", "a", flop))
        if not stored_inverted(flop):
            plan.append((f"state_inverter_{index}", "inv", "a", flop))
    plan.append(("write_inverter", "inv", "b", cells["ren_driver"]))
    plan.append(("read_gate", "nand2", "a", cells["ren_driver"]))
    plan.append(("read_driver", "inv", "a", cells["ren_driver"]))
    plan.append(("busy_receiver", "inv", "a", cells["busy_flop"]))
    plan.append(("busy_restorer", "inv", "a", cells["busy_flop"]))
    spares = {}
    chosen = []
    for role, function, kind, anchor in plan:
        inst, index, distance = nearest_spare(groups, centre_of(anchor), function, kind,
                                              {item.getName() for item in spares.values()} | EXCLUDED_SPARES)
        spares[role] = inst
        chosen.append((role, inst.getName(), inst.getMaster().getName(), kind, index, anchor.getName(), distance))
    return spares, chosen


# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

def rewire(block, cells, spares):
    edits = []
    changed = set()
    ties = []
    taken = {}

    # Reset pins of registers without reset go to the nearest tie-high cell
    # with a free output, which is what the synthesis of such a register gives.
    def untie(flop):
        distance, name, tie = nearest_tie(block, centre_of(flop), taken)
        taken[name] = taken.get(name, 0) + 1
        leaf = pin(flop, "RESET_B").getNet()
        reconnect(pin(flop, "RESET_B"), pin(tie, "L_HI").getNet(), edits, changed)
        ties.append((flop.getName(), name, distance))
        return leaf

    # request and read request: no clear
    untie(cells["request_flop"])
    untie(cells["read_flop"])

    # Core state: reset at the clock edge. A state bit that resets to 0 loads
    # D and the reset leaf through an AND. RECOVER resets to 1 and was held
    # inverted; it now holds its state as the synthesis of a synchronous
    # reset does, from a NAND of its inverted next state and the reset leaf,
    # and its output takes the loads of the inverter that restored it.
    for index, flop in enumerate(cells["state_flops"]):
        next_state = pin(flop, "D").getNet()
        leaf = untie(flop)
        gated = new_net(block, f"table_state_{index}_gated")
        reconnect(pin(spares[f"state_gate_{index}"], "A"), next_state, edits, changed)
        reconnect(pin(spares[f"state_gate_{index}"], "B"), leaf, edits, changed)
        if stored_inverted(flop):
            reconnect(pin(spares[f"state_gate_{index}"], "Y"), gated, edits, changed)
            state = pin(flop, "Q").getNet()
            restorer = only([iterm.getInst() for iterm in loads(state)
                             if iterm.getInst().getMaster().getName() in metal.INVERTERS],
                            f"inverter after {flop.getName()}")
            cells.setdefault("state_restorers", []).append(restorer)
            for iterm in loads(output_net(restorer)):
                reconnect(iterm, state, edits, changed)
        else:
            gated_low = new_net(block, f"table_state_{index}_gated_n")
            reconnect(pin(spares[f"state_gate_{index}"], "Y"), gated_low, edits, changed)
            reconnect(pin(spares[f"state_inverter_{index}"], "A"), gated_low, edits, changed)
            reconnect(pin(spares[f"state_inverter_{index}"], "Y"), gated, edits, changed)
        reconnect(pin(flop, "D"), gated, edits, changed)

    # pin_ren's register holds status_busy, which the access rules read. The
    # 690 um route from status_busy ends on an inverter pair beside the
    # register, since on the register's D pin alone its Metal3 broke the
    # antenna ratio (349 against 200).
    access_busy = pin(cells["busy_flop"], "Q").getNet()
    busy_low = new_net(block, "table_busy_n")
    busy_next = new_net(block, "table_busy_next")
    reconnect(pin(spares["busy_receiver"], "A"), cells["busy_net"], edits, changed)
    reconnect(pin(spares["busy_receiver"], "Y"), busy_low, edits, changed)
    reconnect(pin(spares["busy_restorer"], "A"), busy_low, edits, changed)
    reconnect(pin(spares["busy_restorer"], "Y"), busy_next, edits, changed)
    reconnect(pin(cells["busy_flop"], "D"), busy_next, edits, changed)
    reconnect(input_from(cells["rule_gate"], cells["busy_net"]), access_busy, edits, changed)
    reconnect(pin(cells["accepted_gate"], "B"), access_busy, edits, changed)

    # A_REN = A_MEN and not A_WEN, from the enable pins' nets after their hold
    # cells, and the pin's antenna diode moves with it. The drive-2 inverter
    # drives the pin: from a NOR2 the pin's slew read 0.626 ns at the slow
    # corner, over the macro's 0.595 ns.
    macro = cells["macro"]
    men = pin(macro, "A_MEN").getNet()
    wen = pin(macro, "A_WEN").getNet()
    wen_low = new_net(block, "table_wen_n")
    ren_low = new_net(block, "table_ren_n")
    ren = new_net(block, "table_ren")
    reconnect(pin(spares["write_inverter"], "A"), wen, edits, changed)
    reconnect(pin(spares["write_inverter"], "Y"), wen_low, edits, changed)
    reconnect(pin(spares["read_gate"], "A"), men, edits, changed)
    reconnect(pin(spares["read_gate"], "B"), wen_low, edits, changed)
    reconnect(pin(spares["read_gate"], "Y"), ren_low, edits, changed)
    reconnect(pin(spares["read_driver"], "A"), ren_low, edits, changed)
    reconnect(pin(spares["read_driver"], "Y"), ren, edits, changed)
    reconnect(pin(macro, "A_REN"), ren, edits, changed)
    for diode in cells["ren_diodes"]:
        reconnect(pin(diode, "A"), ren, edits, changed)
    return edits, sorted(changed), ties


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
    # the old D gate of pin_ren's register, the hold cells of A_REN and the
    # restoring inverter of RECOVER
    old_drivers = {"busy_d": driver(pin(cells["busy_flop"], "D").getNet()).getInst()}
    for flop in cells["state_flops"]:
        if stored_inverted(flop):
            for iterm in loads(pin(flop, "Q").getNet()):
                if iterm.getInst().getMaster().getName() in metal.INVERTERS:
                    old_drivers[iterm.getInst().getName()] = iterm.getInst()
    cell = cells["ren_driver"]
    while cell != cells["busy_flop"]:
        old_drivers[cell.getName()] = cell
        cell = driver(pin(cell, "A").getNet()).getInst()
    before = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
              for inst in block.getInsts()}
    edits, changed, ties = rewire(block, cells, spares)
    freed = freed_cells(block, old_drivers)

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
        found = [("request_flop", cells["request_flop"]), ("read_flop", cells["read_flop"])]
        found += [(f"state_flop_{index}", flop) for index, flop in enumerate(cells["state_flops"])]
        found += [(key, cells[key]) for key in ("busy_flop", "busy_gate", "rule_gate", "error_gate",
                                                "accepted_gate", "ren_driver")]
        for key, inst in found:
            x, y = inst.getLocation()
            report.write(f"{key:18s} {inst.getName():45s} {inst.getMaster().getName():18s} "
                         f"{x / units:9.2f} {y / units:9.2f}\n")
        report.write(f"{'status_busy':18s} {cells['busy_net'].getName()}\n")
        report.write("\n== Connection edits\n\n")
        for iterm, old, new in edits:
            report.write(f"{iterm:45s} {old:40s} -> {new}\n")
        report.write("\n== Changed nets\n\n" + "\n".join(changed) + "\n")
        report.write("\n== Spare cells used\n\n")
        for role, name, master, kind, index, anchor, distance in chosen:
            report.write(f"{role:20s} {name:22s} {master:16s} kind {kind}, group {index:3d}, "
                         f"{distance / units:6.1f} um from {anchor}\n")
        report.write("\n== Tie cells used\n\n")
        for flop, tie, distance in ties:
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
