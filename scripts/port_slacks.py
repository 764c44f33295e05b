#!/usr/bin/env python3
# ==============================================================================
# port_slacks.py: worst setup slack of each port bus from sign-off
# ==============================================================================
"""port_slacks.py SIGNOFF_DIR [SIGNOFF_DIR ...]

Reads timing/func/slow_1p08V_125C/sta.tsv of each sign-off folder and
prints the worst setup slack of every port bus, on the sign-off's own
constraints, one column per folder. An output's slack is its own. The
table holds the worst path of each register endpoint only, so an input
appears only where it starts such a path, and its figure is that path's."""

import collections
import os
import re
import sys

CORNER = os.path.join("timing", "func", "slow_1p08V_125C", "sta.tsv")


def worst_by_port(folder):
    path = os.path.join(folder, CORNER)
    if not os.path.isfile(path):
        sys.exit(f"FAIL  port_slacks: no {path}")
    ports = set()
    worst = {}
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle]
    for fields in rows:
        if fields[0] == "port" and len(fields) > 1:
            ports.add(fields[1])
    if not ports:
        sys.exit(f"FAIL  port_slacks: {path} lists no port")
    for fields in rows:
        if fields[0] != "slack" or fields[1] != "max" or fields[2] not in ("setup", "output setup"):
            continue
        if len(fields) != 7:
            sys.exit(f"FAIL  port_slacks: unreadable slack line in {path}: {fields}")
        slack, end, start = float(fields[4]), fields[5], fields[6]
        for pin in (end, start):
            if pin in ports:
                bus = re.sub(r"\[[0-9]+\]$", "", pin)
                worst[bus] = min(worst.get(bus, slack), slack)
    if not worst:
        sys.exit(f"FAIL  port_slacks: no setup slack at a port in {path}")
    return worst


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    columns = [worst_by_port(folder) for folder in sys.argv[1:]]
    buses = sorted(set().union(*columns))
    print("port" + "".join(f"\t{os.path.basename(os.path.normpath(folder))}" for folder in sys.argv[1:]))
    for bus in buses:
        values = [f"{column[bus]:+.3f}" if bus in column else "n/a" for column in columns]
        print(bus + "".join(f"\t{value}" for value in values))


if __name__ == "__main__":
    main()
