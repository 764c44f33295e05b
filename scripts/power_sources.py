# ==============================================================================
# power_sources.py: sign-off feed points on the TopMetal1 straps
# ==============================================================================
# Runs under OpenROAD's Python, which provides odb:
#   openroad -python -no_init -exit scripts/power_sources.py --database build/lp/flow/4_pdn.odb
# Prints the sources.VDD and sources.VSS lists of a sign-off configuration:
# one point on each strap near the north and one near the south end, where
# the chip's grid joins the block.

import argparse
import os
import sys

import odb

LAYER = "TopMetal1"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--inset", type=float, default=16.90, help="distance of each point from the die edge, um")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        sys.exit(f"FAIL  power_sources: no database {args.database}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, args.database) is None or database.getChip() is None:
        sys.exit(f"FAIL  power_sources: cannot read {args.database}")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    low = die.yMin() / dbu + args.inset
    high = die.yMax() / dbu - args.inset

    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            sys.exit(f"FAIL  power_sources: no net {net_name}")
        centres = set()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is None or box.getTechLayer().getName() != LAYER:
                    continue
                if box.getDY() < box.getDX():
                    continue
                if box.yMin() / dbu > low or box.yMax() / dbu < high:
                    sys.exit(f"FAIL  power_sources: a {net_name} strap at x = {(box.xMin() + box.xMax()) / 2 / dbu:.2f} um "
                             f"does not reach both feed points")
                centres.add((box.xMin() + box.xMax()) / 2 / dbu)
        if not centres:
            sys.exit(f"FAIL  power_sources: no upright {LAYER} strap on {net_name}")
        print(f"sources.{net_name} = [")
        for x in sorted(centres):
            print(f'    ["{LAYER}", {x:8.2f}, {low:8.2f}], ["{LAYER}", {x:8.2f}, {high:8.2f}],')
        print("]\n")


if __name__ == "__main__":
    main()
