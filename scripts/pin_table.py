#!/usr/bin/env python3
# ==============================================================================
# pin_table.py: signal pins of the abstract by die edge
# ==============================================================================
# Runs under OpenROAD's Python, as the LEF reader of check_abstract.py does:
#   openroad -python -no_init -exit scripts/pin_table.py --lef build/handoff/fanbeam.lef \
#       --database build/flow/final.odb --output pins.rst

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_abstract import TOP, CheckError, bterm_shapes, load_database, read_lef  # noqa: E402

EDGES = ("north", "east", "south", "west")
ALONG = {"north": "x, west to east", "east": "y, south to north",
         "south": "x, west to east", "west": "y, south to north"}


class Port:
    def __init__(self, name, direction, layer, edge, position, width):
        self.name = name
        self.direction = direction
        self.layer = layer
        self.edge = edge
        self.position = position
        self.width = width


def edge_of(box, width, height):
    left, bottom, right, top = box
    touched = [edge for edge, hit in (("west", left == 0), ("east", right == width),
                                       ("south", bottom == 0), ("north", top == height)) if hit]
    return touched[0] if len(touched) == 1 else None


def ports_of(macro, scale):
    width, height = macro.size
    ports = []
    for pin in macro.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        placed = [(layer, box, edge_of(box, width, height)) for layer, box in pin.shapes]
        placed = [item for item in placed if item[2]]
        if len(placed) != 1:
            raise CheckError(f"pin {pin.name} has {len(placed)} shapes at a single die edge, expected exactly 1")
        layer, (left, bottom, right, top), edge = placed[0]
        if edge in ("north", "south"):
            position, extent = (left + right) / 2, right - left
        else:
            position, extent = (bottom + top) / 2, top - bottom
        ports.append(Port(pin.name, pin.direction, layer, edge, position / scale, extent / scale))
    return ports


# ------------------------------------------------------------------------------
# Database cross-check
# ------------------------------------------------------------------------------

def compare(macro, block):
    die = block.getDieArea()
    problems = []
    if macro.size != (die.dx(), die.dy()):
        problems.append("SIZE differs from the die")
    signals = {bterm.getName(): bterm for bterm in block.getBTerms()
               if bterm.getSigType() not in ("POWER", "GROUND")}
    pins = {name: pin for name, pin in macro.pins.items() if pin.use not in ("POWER", "GROUND")}
    for name in sorted(set(signals) | set(pins)):
        bterm, pin = signals.get(name), pins.get(name)
        if bterm is None or pin is None:
            problems.append(f"{name} only in the {'LEF' if bterm is None else 'database'}")
        elif pin.direction != bterm.getIoType() or sorted(pin.shapes) != sorted(bterm_shapes(bterm)):
            problems.append(f"{name} differs between LEF and database")
    return problems


# ------------------------------------------------------------------------------
# Buses
# ------------------------------------------------------------------------------

def ranges(indices):
    runs = []
    for index in sorted(indices, reverse=True):
        if runs and runs[-1][1] == index + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs)


def span(values, form="{:.3f}"):
    low, high = min(values), max(values)
    return form.format(low) if low == high else f"{form.format(low)} to {form.format(high)}"


def rows_of(ports):
    groups = defaultdict(list)
    for port in ports:
        match = re.fullmatch(r"(.*)\[(\d+)\]", port.name)
        if match:
            groups[match.group(1), True].append((int(match.group(2)), port))
        else:
            groups[port.name, False].append((None, port))

    rows = []
    for (base, bus), indexed in groups.items():
        members = [port for _, port in indexed]
        name = f"{base}[{ranges(index for index, _ in indexed)}]" if bus else base
        rows.append((min(port.position for port in members),
                     [f"``{name}``",
                      ", ".join(sorted({port.direction.lower() for port in members})),
                      ", ".join(sorted({port.layer for port in members})),
                      str(len(members)),
                      span([port.position for port in members]),
                      span([port.width for port in members])]))
    return [row for _, row in sorted(rows, key=lambda item: (item[0], item[1][0]))]


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

HEADER = ["Pin", "Direction", "Layer", "Pins", "Position (um)", "Width (um)"]


def simple_table(rows):
    widths = [max(len(cell) for cell in column) for column in zip(HEADER, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [rule, "   " + "  ".join(cell.ljust(width) for cell, width in zip(HEADER, widths)).rstrip(), rule]
    lines += ["   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def write_table(ports, output, lef_path):
    name = os.path.basename(output)
    lines = [
        ".. " + "=" * 78,
        f".. {name}: generated file, written by scripts/pin_table.py",
        ".. " + "=" * 78,
        f".. Read from {os.path.basename(lef_path)}. Changes belong in the generator.",
        "",
    ]
    for edge in EDGES:
        rows = rows_of([port for port in ports if port.edge == edge])
        if not rows:
            lines += [f"The {edge} edge carries no signal pins.", ""]
            continue
        lines += [f".. table:: {edge.capitalize()} edge, position along {ALONG[edge]}", ""]
        lines += simple_table(rows) + [""]
    with open(output, "w") as stream:
        stream.write("\n".join(lines))
    return {edge: sum(1 for port in ports if port.edge == edge) for edge in EDGES}


def main():
    parser = argparse.ArgumentParser(description="Write the signal pins of the abstract as rst tables by die edge.")
    parser.add_argument("--lef", required=True, help="abstract written by write_abstract_lef")
    parser.add_argument("--database", help="final database, to check the LEF pins against")
    parser.add_argument("--output", required=True, help="rst file to write")
    args = parser.parse_args()

    block = load_database(args.database)[1] if args.database else None
    scale = block.getDbUnitsPerMicron() if block else None
    lef = read_lef(args.lef, scale)
    if TOP not in lef.macros or lef.macros[TOP].size is None:
        raise CheckError(f"{args.lef} holds no macro {TOP} with a SIZE")
    macro = lef.macros[TOP]

    if block:
        problems = compare(macro, block)
        for problem in problems:
            print(f"pin_table: {problem}")
        if problems:
            print(f"pin_table: FAIL ({len(problems)} differences between LEF and database, no table written)")
            return 1

    ports = ports_of(macro, scale or lef.units)
    counts = write_table(ports, args.output, args.lef)
    print(f"pin_table: {len(ports)} signal pins, "
          + ", ".join(f"{edge} {count}" for edge, count in counts.items()) + f", written to {args.output}")
    print("pin_table: PASS")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except CheckError as error:
        print(f"pin_table: error: {error}")
        print("pin_table: FAIL")
        status = 2
    sys.exit(status)
