#!/usr/bin/env python3
# ==============================================================================
# check_held_wires.py: unchanged nets of a metal ECO keep their wiring
# ==============================================================================
#
# Compares the NETS and SPECIALNETS sections of two DEFs written from the same
# block: every net that no edit of the ECO touched must have the same pins and
# the same routing, statement for statement, in both. Clock nets are counted
# apart, since a moved trunk shifts the insertion delay that the chip
# balances against.
#
#   python3 scripts/check_held_wires.py --start START.def --final FINAL.def --edits EDITS.txt
#     [--rerouted NETS.txt]
#
# A net in NETS.txt, one name a line, was routed again without an edit (a
# scan enable beside a rerouted pin). It must keep its pins and may not be a
# clock net, and only its wiring may differ.

import argparse
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def sections(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    nets = {}
    for section in ("SPECIALNETS", "NETS"):
        found = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}$", text, re.M | re.S)
        if not found:
            fail(f"{path} has no {section} section")
        entries = found.group(2).split("\n    - ")
        entries[0] = entries[0].lstrip().removeprefix("- ")
        entries = [entry for entry in entries if entry.strip()]
        if len(entries) != int(found.group(1)):
            fail(f"{path}: {section} declares {found.group(1)} nets and holds {len(entries)}")
        for entry in entries:
            name = entry.split(None, 1)[0]
            key = name if section == "NETS" else f"{name} (special)"
            if key in nets:
                fail(f"{path}: net {name} appears twice in {section}")
            nets[key] = (section, " ".join(entry.split()))
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--rerouted")
    args = parser.parse_args()

    edited = set()
    try:
        for number, line in enumerate(open(args.edits), 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3:
                fail(f"{args.edits}:{number}: unparsed line {line.strip()!r}")
            edited.update(name for name in fields[1:] if name != "-")
    except OSError as error:
        fail(f"cannot read {args.edits}: {error}")
    if not edited:
        fail(f"{args.edits} names no edited net")

    start = sections(args.start)
    final = sections(args.final)

    # spare tie nets lose the inputs that the patch takes, and are edited too
    missing = sorted(set(start) - set(final))
    if missing:
        fail(f"{len(missing)} nets of the start are gone, the first {missing[0]}")
    added = sorted(set(final) - set(start))
    unexpected = [name for name in added if name not in edited]
    if unexpected:
        fail(f"{len(unexpected)} new nets that no edit names, the first {unexpected[0]}")
    unknown = sorted(edited - set(final))
    if unknown:
        fail(f"edited net {unknown[0]} is not in {args.final}")

    rerouted = set()
    if args.rerouted is not None:
        try:
            for number, line in enumerate(open(args.rerouted), 1):
                fields = line.split()
                if len(fields) != 1:
                    fail(f"{args.rerouted}:{number}: unparsed line {line.strip()!r}")
                rerouted.add(fields[0])
        except OSError as error:
            fail(f"cannot read {args.rerouted}: {error}")
        if not rerouted:
            fail(f"{args.rerouted} names no net")
    for name in sorted(rerouted):
        if name in edited:
            fail(f"rerouted net {name} is also edited")
        if name not in start or name not in final:
            fail(f"rerouted net {name} is not in both DEFs")
        if "USE CLOCK" in start[name][1]:
            fail(f"rerouted net {name} is a clock net")
        if start[name][1].split(" + ")[0] != final[name][1].split(" + ")[0]:
            fail(f"rerouted net {name} changed its pins")

    held = [name for name in start if name not in edited and name not in rerouted]
    changed = [name for name in held if start[name] != final[name]]
    clocks = [name for name in held if "USE CLOCK" in start[name][1]]
    moved_clocks = [name for name in clocks if name in changed]
    differing_edited = [name for name in edited if name in start and start[name] != final[name]]

    print(f"nets in the start        {len(start):8d}")
    print(f"nets that edits name     {len(edited):8d} ({len(added)} new, {len(differing_edited)} with new pins or wiring)")
    if rerouted:
        print(f"nets routed again        {len(rerouted):8d}, pins kept: {' '.join(sorted(rerouted))}")
    print(f"held nets                {len(held):8d}, of which {len(clocks)} clock nets")
    print(f"held nets that differ    {len(changed):8d}, of which {len(moved_clocks)} clock nets")
    for name in changed[:20]:
        print(f"  differs: {name}")
    if not clocks:
        fail("no clock net among the held nets; the DEFs carry no USE CLOCK")
    if changed:
        fail(f"{len(changed)} nets that no edit names changed their pins or wiring")
    others = f" and the {len(rerouted)} routed again" if rerouted else ""
    print(f"PASS every net but the {len(edited)} edited ones{others} keeps its pins and wiring, "
          f"the {len(clocks)} clock nets included")


if __name__ == "__main__":
    main()
