#!/usr/bin/env python3
# ==============================================================================
# antenna_lef.py: antenna figures for the signal pins of the abstract
# ==============================================================================
# Runs under OpenROAD's Python, which provides odb:
#   openroad -python -no_init -exit scripts/antenna_lef.py --lef build/handoff/fanbeam.lef \
#       --database build/flow/final.odb --output build/handoff/fanbeam.lef

import argparse
import glob
import os
import re
import sys
from decimal import Decimal, InvalidOperation

import odb

TOP = "fanbeam"


class AntennaError(Exception):
    pass


def kit_paths():
    if not os.environ.get("PDK_ROOT"):
        raise AntennaError("PDK_ROOT is not set, give --cell-lef and --sram-lef-dir")
    refs = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    return (os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            os.path.join(refs, "sg13g2_sram", "lef"))


# ------------------------------------------------------------------------------
# Kit cell views
# ------------------------------------------------------------------------------

class CellPin:
    def __init__(self):
        self.direction = None
        self.gate = {}
        self.diffusion = {}
        self.models = set()


class Cell:
    def __init__(self, name):
        self.name = name
        self.cell_class = ""
        self.pins = {}


def number(text, path, line):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise AntennaError(f"{path}, line {line}: not a number: {text}")


# Only the statements that carry a figure are read. A pin's figure may be
# given for several layers, for the gate area that each layer already joins,
# and the largest is the gate or diffusion that the complete pin reaches.
def read_cells(path, cells):
    if not os.path.isfile(path):
        raise AntennaError(f"no cell LEF {path}")
    cell = pin = pin_name = None
    model = "OXIDE1"
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                cell = Cell(words[1])
                cells[cell.name] = cell
            elif cell is None:
                continue
            elif keyword == "CLASS" and pin is None:
                cell.cell_class = " ".join(word for word in words[1:] if word != ";")
            elif keyword == "PIN":
                pin_name = words[1]
                pin = cell.pins.setdefault(pin_name, CellPin())
                model = "OXIDE1"
            elif keyword == "END" and pin is not None and words[1:2] == [pin_name]:
                pin = None
            elif keyword == "END" and words[1:2] == [cell.name]:
                cell = pin = None
            elif pin is None:
                continue
            elif keyword == "DIRECTION":
                pin.direction = words[1]
            elif keyword == "ANTENNAMODEL":
                model = words[1]
            elif keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                value = number(words[1], path, line_number)
                layer = words[3] if len(words) > 3 and words[2] == "LAYER" else "*"
                if keyword == "ANTENNAGATEAREA":
                    pin.models.add(model)
                    pin.gate[layer] = value
                else:
                    pin.diffusion[layer] = value
    return cells


def kit_cells(cell_lef, sram_dir, masters):
    cells = read_cells(cell_lef, {})
    for name in sorted(masters):
        if name in cells:
            continue
        path = os.path.join(sram_dir, f"{name}.lef")
        if not os.path.isfile(path):
            raise AntennaError(f"master {name} is in neither {cell_lef} nor {sram_dir}")
        read_cells(path, cells)
    return cells


# ------------------------------------------------------------------------------
# Figures of each port
# ------------------------------------------------------------------------------

def is_diode(cell):
    return cell.cell_class.split()[:2] == ["CORE", "ANTENNACELL"]


def port_figures(block, cells):
    """{port: (direction, gate um2, diffusion um2, [cell pins])} from the nets of the database"""
    figures = {}
    problems = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        net = bterm.getNet()
        if net is None:
            problems.append(f"{name}: no net in the database")
            continue
        gate = diffusion = Decimal(0)
        members = []
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            term = iterm.getMTerm().getName()
            cell = cells.get(master)
            pin = cell.pins.get(term) if cell else None
            if pin is None:
                problems.append(f"{name}: {master}/{term} is not in the kit's LEF")
                continue
            members.append(f"{master}/{term}")
            if is_diode(cell):
                if not pin.diffusion:
                    problems.append(f"{name}: diode {master}/{term} has no ANTENNADIFFAREA")
                diffusion += max(pin.diffusion.values(), default=Decimal(0))
            elif pin.direction == "INPUT":
                if not pin.gate:
                    problems.append(f"{name}: {master}/{term} has no ANTENNAGATEAREA")
                elif pin.models != {"OXIDE1"}:
                    problems.append(f"{name}: {master}/{term} has gate figures of {sorted(pin.models)}")
                gate += max(pin.gate.values(), default=Decimal(0))
            elif pin.direction in ("OUTPUT", "INOUT"):
                if not pin.diffusion:
                    problems.append(f"{name}: {master}/{term} has no ANTENNADIFFAREA")
                diffusion += max(pin.diffusion.values(), default=Decimal(0))
                gate += max(pin.gate.values(), default=Decimal(0))
            else:
                problems.append(f"{name}: {master}/{term} has direction {pin.direction}")
        direction = bterm.getIoType()
        if direction == "OUTPUT" and diffusion == 0:
            problems.append(f"{name}: output without a driver of known diffusion")
        figures[name] = (direction, gate, diffusion, members)
    if problems:
        raise AntennaError("\n  ".join(["cannot give the antenna figures of every pin:"] + problems))
    return figures


# Inputs carry the gate they reach, outputs the diffusion of their driver.
# Either carries the other figure too where its net has one, such as the
# diodes on an input net or a gate on an output net.
def statements(direction, gate, diffusion):
    lines = []
    if direction in ("INPUT", "INOUT") or gate > 0:
        lines.append(f"ANTENNAGATEAREA {gate.normalize():f} ;")
    if direction in ("OUTPUT", "INOUT") or diffusion > 0:
        lines.append(f"ANTENNADIFFAREA {diffusion.normalize():f} ;")
    return lines


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

def add_figures(text, figures):
    lines = text.splitlines(keepends=True)
    output = []
    pin = None
    in_macro = False
    written = set()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:2] == ["MACRO", TOP]:
            in_macro = True
        elif in_macro and words[:2] == ["END", TOP]:
            in_macro = False
        elif in_macro and words[:1] == ["PIN"]:
            pin = words[1]
        elif pin is not None and words[:2] == ["END", pin]:
            pin = None
        elif pin is not None and words and words[0].startswith("ANTENNA"):
            raise AntennaError(f"line {number}: pin {pin} already carries {words[0]}, give the abstract "
                               f"as write_abstract_lef writes it")
        elif pin in figures and words[:1] == ["PORT"] and pin not in written:
            indent = line[:len(line) - len(line.lstrip())]
            direction, gate, diffusion, _ = figures[pin]
            output.extend(f"{indent}{statement}\n" for statement in statements(direction, gate, diffusion))
            written.add(pin)
        output.append(line)
    missing = sorted(set(figures) - written)
    if missing:
        raise AntennaError(f"signal ports without a PIN of {TOP} in the abstract: {' '.join(missing)}")
    return "".join(output)


def main():
    parser = argparse.ArgumentParser(description="Add antenna figures to the signal pins of the abstract.")
    parser.add_argument("--lef", required=True, help="abstract written by write_abstract_lef")
    parser.add_argument("--database", required=True, help="database of the same layout")
    parser.add_argument("--output", required=True, help="abstract with the figures, may be --lef itself")
    parser.add_argument("--cell-lef", help="kit's standard-cell LEF")
    parser.add_argument("--sram-lef-dir", help="folder of the kit's SRAM LEFs")
    args = parser.parse_args()
    cell_lef, sram_dir = (args.cell_lef, args.sram_lef_dir)
    if not cell_lef or not sram_dir:
        default_cells, default_srams = kit_paths()
        cell_lef = cell_lef or default_cells
        sram_dir = sram_dir or default_srams

    if not os.path.isfile(args.database):
        raise AntennaError(f"no database {args.database}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, args.database) is None or database.getChip() is None:
        raise AntennaError(f"cannot read {args.database}")
    block = database.getChip().getBlock()
    if block.getName() != TOP:
        raise AntennaError(f"{args.database} holds {block.getName()}, not {TOP}")

    masters = {instance.getMaster().getName() for instance in block.getInsts()}
    cells = kit_cells(cell_lef, sram_dir, masters)
    figures = port_figures(block, cells)

    if not os.path.isfile(args.lef):
        raise AntennaError(f"no abstract {args.lef}")
    with open(args.lef) as stream:
        text = stream.read()
    if len(re.findall(r"^\s*MACRO\s", text, re.MULTILINE)) != 1:
        raise AntennaError(f"{args.lef} must hold the macro {TOP} alone")
    text = add_figures(text, figures)
    with open(args.output, "w") as stream:
        stream.write(text)

    inputs = [item for item in figures.values() if item[0] == "INPUT"]
    outputs = [item for item in figures.values() if item[0] == "OUTPUT"]
    bare = [name for name, item in figures.items() if item[0] == "INPUT" and not item[3]]
    gates = [item[1] for item in inputs] or [Decimal(0)]
    diffusions = [item[2] for item in outputs] or [Decimal(0)]
    print(f"antenna_lef: {args.output}: {len(figures)} signal pins, {len(inputs)} inputs with "
          f"{min(gates):.4f} to {max(gates):.4f} um2 of gate, {len(outputs)} outputs with "
          f"{min(diffusions):.4f} to {max(diffusions):.4f} um2 of diffusion")
    if bare:
        print(f"antenna_lef: inputs that reach no cell carry a gate area of 0: {' '.join(sorted(bare))}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except AntennaError as error:
        print(f"antenna_lef: error: {error}")
        status = 1
    sys.exit(status)
