#!/usr/bin/env python3
# ==============================================================================
# route.py: wiring of the changed nets of the release 1.2 metal ECO
# ==============================================================================
# openroad -python -no_init -exit eco/metal/route.py --def EDIT.def --lef LEF...
#   --edits EDITS.txt --start EDIT.odb --output ROUTE.odb --work DIR
#   --report REPORT --threads N

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
from openroad import Design, Tech

import wires


class RouteError(Exception):
    pass


def read_edits(path):
    lost = {}
    gained = {}
    for line in open(path):
        if not line.strip():
            continue
        pin, old, new = line.split()
        if old != "-":
            lost.setdefault(old, []).append(pin)
        gained.setdefault(new, []).append(pin)
    if not gained:
        raise RouteError(f"{path} names no edit")
    return lost, gained


def find_iterm(block, name):
    inst_name, pin_name = name.rsplit("/", 1)
    inst = block.findInst(inst_name)
    iterm = inst.findITerm(pin_name) if inst is not None else None
    if iterm is None:
        raise RouteError(f"no pin {name}")
    return iterm


def tcl(design, command):
    if design.evalTclString(f"catch {{{command}}} message") != "0":
        raise RouteError(f"{command}: {design.evalTclString('set message')}")


def layers_of(tech, elements):
    found = set()
    for element in elements:
        found |= wires.element_layers(tech, element)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--layers", default="Metal2-Metal5")
    parser.add_argument("--reroute-lost", action="store_true",
                        help="route the nets that lose a pin again whole instead of trimming them")
    parser.add_argument("--reroute-scan-enable", action="store_true",
                        help="also route again whole the scan-enable net of every flop on a rerouted net")
    args = parser.parse_args()
    started = time.time()

    # ------------------------------------------------------------------------
    # Scratch session from the DEF
    # ------------------------------------------------------------------------

    lost, gained = read_edits(args.edits)
    routing = wires.read_routing(args.def_file)
    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    scratch = Design(tech)
    scratch.readDef(args.def_file)
    block = scratch.getBlock()
    db_tech = block.getDataBase().getTech()

    # Nets that only lose a pin keep their wiring less the branch to it. A net
    # that gains a pin is routed again whole, since the router joins pins and
    # not wires. So is a spare group's tie net, which runs over the pins of the
    # group's cells that the patch now uses. With --reroute-lost every net that
    # loses a pin is routed again too, for wiring that runs over a pin that
    # another net now takes.
    ties = {name for name in lost
            if any(iterm.isOutputSignal() and iterm.getInst().getMaster().getName() == "sg13g2_tielo"
                   for iterm in block.findNet(name).getITerms())}
    rerouted = sorted(set(gained) | ties | (set(lost) if args.reroute_lost else set()))

    # A new wire at a scan flop's D or Q pin can break Metal2 spacing against
    # the flop's own scan-enable wire, which the router cannot move while it
    # is held. With --reroute-scan-enable those scan-enable nets are routed
    # again too, keeping their pins.
    scan_enable = set()
    if args.reroute_scan_enable:
        for name in rerouted:
            for iterm in block.findNet(name).getITerms():
                enable = iterm.getInst().findITerm("SCE")
                if enable is not None and enable.getNet() is not None:
                    scan_enable.add(enable.getNet().getName())
        scan_enable -= set(rerouted) | set(lost)
        rerouted = sorted(set(rerouted) | scan_enable)
    trimmed = sorted(set(lost) - set(rerouted))
    missing = set(rerouted + trimmed) - set(routing)

    # A rerouted net left with fewer than two pins, the output of a freed
    # cell, keeps no wiring.
    emptied = [name for name in rerouted
               if len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) < 2]
    rerouted = [name for name in rerouted if name not in emptied]
    if missing:
        raise RouteError(f"{args.def_file} lacks {sorted(missing)}")

    kept = {}
    dropped = {}
    for name in trimmed:
        net = block.findNet(name)
        kept_boxes = wires.pin_boxes(block, net.getITerms(), net.getBTerms())
        lost_boxes = wires.pin_boxes(block, [find_iterm(block, pin) for pin in lost[name]], [])
        kept[name], dropped[name] = wires.trim(db_tech, routing[name], kept_boxes, lost_boxes, name)
        wires.encode(net, kept[name])

    # Every other net becomes special wiring, which the router keeps as it is
    held = 0
    shapes = 0
    for net in block.getNets():
        name = net.getName()
        if name in rerouted or name in emptied:
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            continue
        if net.isSpecial():
            continue
        if name not in routing:
            raise RouteError(f"{name} is not in the NETS section of {args.def_file}")
        patches = [element for element in (kept[name] if name in kept else routing[name]) if element[0] == "patch"]
        shapes += wires.hold(net, patches)
        held += 1
    hold_seconds = time.time() - started

    drc_report = f"{args.work}/route_drc.rpt"
    tcl(scratch, f"set_thread_count {args.threads}")
    tcl(scratch, f"set_routing_layers -signal {args.layers}")
    tcl(scratch, f"global_route -guide_file {args.work}/route.guide -verbose")
    tcl(scratch, f"detailed_route -output_drc {drc_report} -verbose 1")
    violations = 0
    if os.path.exists(drc_report):
        violations = len(re.findall(r"(?m)^\s*violation type:", open(drc_report).read()))

    # Only the rerouted nets are read back, through the DEF
    for net in block.getNets():
        if net.isSpecial() and net.getName() not in ("VDD", "VSS"):
            net.destroySWires()
            net.clearSpecial()
    scratch_def = f"{args.work}/scratch.def"
    tcl(scratch, f"write_def {scratch_def}")
    new_routing = wires.read_routing(scratch_def, set(rerouted))
    for name in rerouted:
        if not new_routing[name]:
            raise RouteError(f"{name} was not routed")

    # ------------------------------------------------------------------------
    # Splice into the start database
    # ------------------------------------------------------------------------

    database = odb.dbDatabase.create()
    odb.read_db(database, args.start)
    target = database.getChip().getBlock()
    for name in trimmed:
        wires.encode(target.findNet(name), kept[name])
    for name in rerouted:
        wires.encode(target.findNet(name), new_routing[name])
    for name in emptied:
        if target.findNet(name).getWire() is not None:
            odb.dbWire_destroy(target.findNet(name).getWire())
    odb.write_db(database, args.output)

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    removed_layers = set()
    added_layers = set()
    with open(args.report, "w") as report:
        report.write("== Scratch session\n\n")
        report.write(f"{'nets held as special wiring':34s} {held:10d}\n")
        report.write(f"{'shapes held':34s} {shapes:10d}\n")
        report.write(f"{'seconds to read and hold them':34s} {hold_seconds:10.0f}\n")
        report.write(f"{'routing layers':34s} {args.layers:>10s}\n")
        report.write(f"{'router violations':34s} {violations:10d}\n")
        report.write("\n== Trimmed nets (lost pins, branch removed)\n\n")
        for name in trimmed:
            removed_layers |= layers_of(db_tech, dropped[name])
            report.write(f"{name}: lost {' '.join(lost[name])}, kept {len(kept[name])} of "
                         f"{len(routing[name])} elements, removed on {' '.join(sorted(layers_of(db_tech, dropped[name])))}\n")
        report.write("\n== Rerouted nets (gained pins, a spare group's tie net, or a scan enable beside them)\n\n")
        for name in rerouted:
            removed_layers |= layers_of(db_tech, routing[name])
            added_layers |= layers_of(db_tech, new_routing[name])
            length = sum(abs(e[2][0] - e[3][0]) + abs(e[2][1] - e[3][1])
                         for e in new_routing[name] if e[0] == "segment") / target.getDbUnitsPerMicron()
            change = (f"gained {' '.join(gained[name])}" if name in gained else
                      "scan enable beside a rerouted net" if name in scan_enable else f"lost {' '.join(lost[name])}")
            report.write(f"{name}: {change}, {len(routing[name])} elements on "
                         f"{' '.join(sorted(layers_of(db_tech, routing[name])))} replaced by "
                         f"{len(new_routing[name])} on {' '.join(sorted(layers_of(db_tech, new_routing[name])))}, "
                         f"{length:.1f} um\n")
        changed = sorted(removed_layers | added_layers,
                         key=lambda name: db_tech.findLayer(name).getNumber())
        held_layers = [layer.getName() for layer in db_tech.getLayers()
                       if layer.getType() in ("ROUTING", "CUT") and layer.getName() not in changed]
        if emptied:
            report.write("\n== Emptied nets (fewer than two pins left, wiring removed)\n\n")
            for name in emptied:
                removed_layers |= layers_of(db_tech, routing[name])
                report.write(f"{name}: lost {' '.join(lost.get(name, []))}, {len(routing[name])} elements on "
                             f"{' '.join(sorted(layers_of(db_tech, routing[name])))} removed\n")
        report.write("\n== Layers\n\n")
        report.write(f"{'changed (masks)':34s} {len(changed):10d}  {' '.join(changed)}\n")
        report.write(f"{'wiring layers held':34s} {len(held_layers):10d}  {' '.join(held_layers)}\n")
        report.write(f"\n{'stage run time':34s} {time.time() - started:10.0f} s\n")
    if args.reroute_scan_enable:
        with open(f"{args.work}/scan_enable.txt", "w") as handle:
            handle.write("".join(f"{name}\n" for name in sorted(scan_enable)))
    print(open(args.report).read())
    if violations > 0:
        raise RouteError(f"detailed route left {violations} violations, see {drc_report}")


if __name__ == "__main__":
    try:
        main()
    except (RouteError, wires.WireError) as error:
        print(f"ROUTE-ERROR: {error}")
        sys.exit(1)
