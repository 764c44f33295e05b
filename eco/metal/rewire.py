#!/usr/bin/env python3
# ==============================================================================
# rewire.py: connection edits of the release 1.2 metal ECO
# ==============================================================================
# openroad -python -no_init -exit eco/metal/rewire.py --database START.odb
#   --output EDIT.odb --def EDIT.def --edits EDITS.txt --report REPORT

import argparse
import re
import sys

import odb
from openroad import Design, Tech


class EditError(Exception):
    pass


# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

def only(items, what):
    items = list(items)
    if len(items) != 1:
        names = ", ".join(sorted(describe(item) for item in items)) or "none"
        raise EditError(f"expected one {what}, found {len(items)}: {names}")
    return items[0]


def describe(item):
    if isinstance(item, odb.dbITerm):
        return f"{item.getInst().getName()}/{item.getMTerm().getName()}"
    return item.getName()


def instances(block, pattern):
    expression = re.compile(pattern)
    return [inst for inst in block.getInsts() if expression.fullmatch(inst.getName())]


def pin(inst, name):
    iterm = inst.findITerm(name)
    if iterm is None:
        raise EditError(f"{inst.getName()} ({inst.getMaster().getName()}) has no pin {name}")
    return iterm


def driver(net):
    outputs = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return only(outputs, f"driver of {net.getName()}")


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def expect_master(inst, masters, role):
    if inst.getMaster().getName() not in masters:
        raise EditError(f"{role} {inst.getName()} is a {inst.getMaster().getName()}, not one of {masters}")


INVERTERS = ["sg13g2_inv_1", "sg13g2_inv_2", "sg13g2_inv_4"]
BUFFERS = ["sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8"]


# ------------------------------------------------------------------------------
# Cells of the request and handshake
# ------------------------------------------------------------------------------

def find_cells(block):
    cells = {}
    cells["request_flop"] = only(instances(block, r"u_sequencer/request_pending\$\w+"), "request flop")
    cells["handshake_flop"] = only(instances(block, r"u_sequencer/fill_start\$\w+"), "registered handshake flop")
    request = pin(cells["request_flop"], "Q").getNet()

    # port buffer and the 1.1 output gate behind it
    port = block.findBTerm("win_valid")
    if port is None or port.getNet() is None:
        raise EditError("no win_valid port net")
    cells["port_buffer"] = driver(port.getNet()).getInst()
    expect_master(cells["port_buffer"], BUFFERS, "win_valid port buffer")
    cells["valid_gate"] = driver(pin(cells["port_buffer"], "A").getNet()).getInst()
    expect_master(cells["valid_gate"], ["sg13g2_nor2_1"], "1.1 win_valid gate")

    # the gate's inputs: the inverted request and the registered handshake
    inputs = {name: pin(cells["valid_gate"], name).getNet() for name in ("A", "B")}
    inverted = [name for name, net in inputs.items()
                if driver(net).getInst().getMaster().getName() in INVERTERS
                and pin(driver(net).getInst(), "A").getNet() == request]
    cells["request_inverter"] = driver(inputs[only(inverted, "input of the win_valid gate from the request flop")]).getInst()
    cells["clear_pin"] = "B" if inverted == ["A"] else "A"

    # the registered handshake reaches the gate directly or through buffers
    net = inputs[cells["clear_pin"]]
    while True:
        source = driver(net).getInst()
        if source == cells["handshake_flop"]:
            break
        expect_master(source, BUFFERS, f"buffer between the handshake flop and {cells['valid_gate'].getName()}")
        net = pin(source, "A").getNet()

    # handshake gate: drives the handshake flop, reads win_ready and not(win_valid)
    cells["handshake_gate"] = driver(pin(cells["handshake_flop"], "D").getNet()).getInst()
    expect_master(cells["handshake_gate"], ["sg13g2_nor2b_1"], "handshake gate")
    ready = pin(cells["handshake_gate"], "B_N").getNet()
    ready_buffer = driver(ready).getInst()
    source = pin(ready_buffer, "A").getNet()
    if source is None or source.getName() != "win_ready":
        raise EditError(f"B_N of {cells['handshake_gate'].getName()} is not buffered win_ready")
    cells["ready_buffer"] = ready_buffer
    cells["valid_inverter"] = driver(pin(cells["handshake_gate"], "A").getNet()).getInst()
    expect_master(cells["valid_inverter"], INVERTERS, "inverter of the 1.1 win_valid")
    if pin(cells["valid_inverter"], "A").getNet() != pin(cells["valid_gate"], "Y").getNet():
        raise EditError("the handshake gate does not read the inverted 1.1 win_valid")

    # next-state gate: not((step or hold_n) and empty_term), hold_n from the 1.1 win_valid
    cells["next_gate"] = driver(pin(cells["request_flop"], "D").getNet()).getInst()
    expect_master(cells["next_gate"], ["sg13g2_o21ai_1"], "request flop's next-state gate")
    if pin(cells["next_gate"], "A2").getNet() != pin(cells["valid_inverter"], "Y").getNet():
        raise EditError(f"A2 of {cells['next_gate'].getName()} is not the inverted 1.1 win_valid")

    # B1 is not(step and not empty), the inverse of the term that the new
    # next-state mux selects in the request step
    cells["empty_inverter"] = driver(pin(cells["next_gate"], "B1").getNet()).getInst()
    expect_master(cells["empty_inverter"], INVERTERS, "inverter of the request step's empty term")
    return cells


# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

def reconnect(iterm, net, edits, changed):
    old = iterm.getNet()
    if old == net:
        raise EditError(f"{describe(iterm)} is already on {net.getName()}")
    # the spares and their tie nets are dont_touch, which stays as it was
    objects = [iterm.getInst(), net] + ([old] if old is not None else [])
    held = [item.isDoNotTouch() for item in objects]
    for item in objects:
        item.setDoNotTouch(False)
    edits.append((describe(iterm), old.getName() if old is not None else "-", net.getName()))
    changed.update([net.getName()] + ([old.getName()] if old is not None else []))
    if old is not None:
        iterm.disconnect()
    iterm.connect(net)
    for item, state in zip(objects, held):
        item.setDoNotTouch(state)


def new_net(block, name):
    if block.findNet(name) is not None:
        raise EditError(f"net {name} exists already")
    return odb.dbNet_create(block, name)


def rewire(block, cells, spares):
    edits = []
    changed = set()
    request = pin(cells["request_flop"], "Q").getNet()
    ready = pin(cells["ready_buffer"], "X").getNet()
    step = pin(cells["next_gate"], "A1").getNet()
    step_not_empty = pin(cells["empty_inverter"], "A").getNet()

    # win_valid is the request flop's output. An inverter beside the flop
    # drives the long route to the west edge, and one beside the port buffer
    # restores it. The handshake gate and the released request inverter take
    # the inverted request on its way, and a buffer takes the scan path to
    # the next flop of the chain, 215 um east, so that the flop drives only
    # two nearby pins.
    scan_loads = [iterm for iterm in loads(request) if iterm.getMTerm().getName() == "SCD"]
    to_scan = new_net(block, "metal_request_scan")
    reconnect(pin(spares["scan_driver"], "A"), request, edits, changed)
    reconnect(pin(spares["scan_driver"], "X"), to_scan, edits, changed)
    for iterm in scan_loads:
        reconnect(iterm, to_scan, edits, changed)

    inverted = new_net(block, "metal_request_inverted")
    reconnect(pin(spares["request_inverter"], "A"), request, edits, changed)
    reconnect(pin(spares["request_inverter"], "Y"), inverted, edits, changed)
    to_port = new_net(block, "metal_request_to_port")
    reconnect(pin(spares["port_inverter"], "A"), inverted, edits, changed)
    reconnect(pin(spares["port_inverter"], "Y"), to_port, edits, changed)
    reconnect(pin(cells["port_buffer"], "A"), to_port, edits, changed)
    reconnect(pin(cells["request_inverter"], "A"), inverted, edits, changed)

    # handshake = request and win_ready
    reconnect(pin(cells["handshake_gate"], "A"), inverted, edits, changed)

    # The request clears on the handshake itself, which the flop's own
    # next-state gates form beside it from the request and win_ready. Wired
    # from the handshake gate instead, 460 um from the flop, win_ready kept
    # 0.35 ns of its 1.0 ns margin on a trial route.
    ready_far = new_net(block, "metal_ready_buffered")
    reconnect(pin(spares["ready_driver"], "A"), ready, edits, changed)
    reconnect(pin(spares["ready_driver"], "X"), ready_far, edits, changed)
    hold = new_net(block, "metal_request_hold")
    reconnect(pin(spares["hold_gate"], "A"), inverted, edits, changed)
    reconnect(pin(spares["hold_gate"], "B"), ready_far, edits, changed)
    reconnect(pin(spares["hold_gate"], "Y"), hold, edits, changed)

    # next state: not empty in the request step, else the hold term
    next_state = new_net(block, "metal_request_next")
    reconnect(pin(spares["next_mux"], "A0"), hold, edits, changed)
    reconnect(pin(spares["next_mux"], "A1"), step_not_empty, edits, changed)
    reconnect(pin(spares["next_mux"], "S"), step, edits, changed)
    reconnect(pin(spares["next_mux"], "X"), next_state, edits, changed)
    reconnect(pin(cells["request_flop"], "D"), next_state, edits, changed)
    return edits, sorted(changed)


# A cell whose output reaches no input is freed; it stays in place with its
# output open. Cells whose outputs then reach only freed cells are listed too.
def freed_cells(block, cells):
    def open_outputs(inst, freed):
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        for iterm in outputs:
            net = iterm.getNet()
            if net is None:
                continue
            if list(net.getBTerms()) or any(load.getInst().getName() not in freed for load in loads(net)):
                return False
        return bool(outputs)

    freed = []
    candidates = [cells[key] for key in cells if isinstance(cells[key], odb.dbInst)]
    while True:
        found = [inst.getName() for inst in candidates
                 if inst.getName() not in freed and open_outputs(inst, freed)]
        if not found:
            return freed
        freed.extend(sorted(found))


# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

def spare_groups(block):
    groups = {}
    for inst in block.getInsts():
        found = re.fullmatch(r"spare_g(\d+)_(\w+)", inst.getName())
        if found:
            groups.setdefault(int(found.group(1)), {})[found.group(2)] = inst
    result = {}
    for index, members in groups.items():
        kind = "a" if "nand2" in members else "b" if "mux2" in members else None
        if kind is None or "tie" not in members:
            raise EditError(f"spare group {index} has cells {sorted(members)}")
        boxes = [inst.getBBox() for inst in members.values()]
        centre = (sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes),
                  sum((box.yMin() + box.yMax()) / 2 for box in boxes) / len(boxes))
        tie = pin(members["tie"], "L_LO").getNet()
        unused = all(iterm.getNet() == tie for inst in members.values() if inst != members["tie"]
                     for iterm in inst.getITerms() if iterm.isInputSignal())
        result[index] = {"kind": kind, "centre": centre, "cells": members, "unused": unused}
    return result


def centre_of(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# The nearest unused group of the kind that holds the function, along x plus y
def nearest_spare(groups, point, function, kind, taken):
    choices = [(abs(group["centre"][0] - point[0]) + abs(group["centre"][1] - point[1]), index)
               for index, group in groups.items()
               if group["kind"] == kind and function in group["cells"] and group["unused"]
               and group["cells"][function].getName() not in taken]
    if not choices:
        raise EditError(f"no unused spare {function}")
    distance, index = min(choices)
    return groups[index]["cells"][function], index, distance


# Each gate comes from the group nearest the cell that it serves. The
# inverters and the buffer drive long nets, so they are the drive-2 cells.
SPARE_PLAN = [
    ("request_inverter", "inv", "a", "request_flop"),
    ("scan_driver", "buf", "b", "request_flop"),
    ("port_inverter", "inv", "a", "port_buffer"),
    ("ready_driver", "buf", "b", "ready_buffer"),
    ("hold_gate", "nor2", "a", "request_flop"),
    ("next_mux", "mux2", "b", "request_flop"),
]


# Spares that a trial route could not reach. The output pin of group 96's
# OAI21 lies under another net's Metal2 wire, which the scratch session holds,
# and the router left a short on it.
EXCLUDED_SPARES = {"spare_g096_oai21"}


def choose_spares(block, cells):
    groups = spare_groups(block)
    spares = {}
    chosen = []
    for role, function, kind, anchor in SPARE_PLAN:
        inst, index, distance = nearest_spare(groups, centre_of(cells[anchor]), function, kind,
                                              {item.getName() for item in spares.values()} | EXCLUDED_SPARES)
        spares[role] = inst
        chosen.append((role, inst.getName(), inst.getMaster().getName(), groups[index]["kind"], index,
                       cells[anchor].getName(), distance))
    return spares, chosen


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
    before = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
              for inst in block.getInsts()}
    edits, changed = rewire(block, cells, spares)
    freed = freed_cells(block, cells)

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
        for key in ("request_flop", "request_inverter", "handshake_flop", "handshake_gate",
                    "valid_gate", "valid_inverter", "next_gate", "empty_inverter", "ready_buffer",
                    "port_buffer"):
            inst = cells[key]
            x, y = inst.getLocation()
            report.write(f"{key:18s} {inst.getName():45s} {inst.getMaster().getName():18s} "
                         f"{x / units:9.2f} {y / units:9.2f}\n")
        report.write("\n== Connection edits\n\n")
        for iterm, old, new in edits:
            report.write(f"{iterm:30s} {old:48s} -> {new}\n")
        report.write("\n== Changed nets\n\n" + "\n".join(changed) + "\n")
        report.write("\n== Spare cells used\n\n")
        for role, name, master, kind, index, anchor, distance in chosen:
            report.write(f"{role:20s} {name:22s} {master:16s} kind {kind}, group {index:3d}, "
                         f"{distance / units:6.1f} um from {anchor}\n")
        report.write("\n== Freed cells, outputs open or reaching only freed cells\n\n"
                     + ("\n".join(freed) if freed else "none") + "\n")
    print(open(args.report).read())


if __name__ == "__main__":
    try:
        main()
    except EditError as error:
        print(f"REWIRE-ERROR: {error}")
        sys.exit(1)
