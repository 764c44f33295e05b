# ==============================================================================
# hold_area.py: hold repair cell area against standard-cell area
# ==============================================================================
# Runs under OpenROAD's Python, which provides odb:
#   openroad -python -no_init -exit scripts/hold_area.py --database build/flow/6_cts.odb

import argparse
import collections
import os
import re
import sys

import odb

# repair_timing names each hold cell holdN, below the module of its load
HOLD_NAME = re.compile(r"(^|/)hold[0-9]+$")
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap|antennanp)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--limit", type=float, default=8.0, help="share in percent that fails")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        sys.exit(f"FAIL  hold_area: no database {args.database}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, args.database) is None or database.getChip() is None:
        sys.exit(f"FAIL  hold_area: cannot read {args.database}")
    block = database.getChip().getBlock()
    unit = float(block.getDbUnitsPerMicron()) ** 2

    cell_area = 0.0
    hold_area = 0.0
    hold_cells = collections.Counter()
    delay_cells_elsewhere = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if not master.getType().startswith("CORE") or PHYSICAL_ONLY.match(name):
            continue
        area = master.getWidth() * master.getHeight() / unit
        cell_area += area
        if HOLD_NAME.search(inst.getName()):
            hold_area += area
            hold_cells[name] += 1
        elif name.startswith("sg13g2_dlygate"):
            delay_cells_elsewhere += 1

    if cell_area == 0.0:
        sys.exit(f"FAIL  hold_area: {args.database} holds no standard cells")

    share = 100.0 * hold_area / cell_area
    print(f"{'master':<28} {'cells':>8}")
    for name, count in sorted(hold_cells.items()):
        print(f"{name:<28} {count:>8}")
    print(f"{'hold cells':<28} {sum(hold_cells.values()):>8}")
    print(f"{'hold cell area':<28} {hold_area:>12.1f} um2")
    print(f"{'standard-cell area':<28} {cell_area:>12.1f} um2")
    print(f"{'delay cells not named hold':<28} {delay_cells_elsewhere:>8}")
    passed = share < args.limit
    print(f"{'PASS' if passed else 'FAIL'}  hold cells take {share:.2f} % of standard-cell area, limit {args.limit:.2f} %")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
