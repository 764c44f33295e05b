#!/usr/bin/env python3
# ==============================================================================
# check_abstract.py: LEF abstract of the block against its layout
# ==============================================================================
# Runs under OpenROAD's Python, which provides odb and klayout.db:
#   openroad -python -no_init -exit scripts/check_abstract.py --lef build/handoff/fanbeam.lef \
#       --database build/flow/final.odb --gds build/flow/final.gds

import argparse
import os
import re
import sys
import traceback
from collections import Counter, defaultdict
from decimal import Decimal, InvalidOperation

import klayout.db as db
import odb

TOP = "fanbeam"
SUPPLY_LAYER = "TopMetal1"
FREE_LAYERS = ("TopVia2", "TopMetal2")

# GDS numbers of the kit's layer map. Drawing, pin and filler are metal,
# the other datatypes are markers.
GDS_METAL = {
    "Metal1":    (8,   (0, 2, 22)),
    "Metal2":    (10,  (0, 2, 22)),
    "Metal3":    (30,  (0, 2, 22)),
    "Metal4":    (50,  (0, 2, 22)),
    "Metal5":    (67,  (0, 2, 22)),
    "TopMetal1": (126, (0, 2, 22)),
}
GDS_FREE = {"TopVia2": 133, "TopMetal2": 134}
GDS_BOUNDARY = (189, 4)

BIN = 50000
EXAMPLES = 5

failures = []


class CheckError(Exception):
    pass


def result(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
    if not passed:
        failures.append(name)


def info(name, detail):
    print(f"INFO  {name:<22} {detail}")


def um(value, scale=1000):
    return f"{value / scale:.3f}"


def corners(box, scale=1000):
    return f"({um(box[0], scale)}, {um(box[1], scale)}) to ({um(box[2], scale)}, {um(box[3], scale)})"


# ------------------------------------------------------------------------------
# LEF reader
# ------------------------------------------------------------------------------

# Enough of LEF 5.8 for a macro abstract. Every statement that is not known
# here stops the check, so nothing in the file goes unread.

class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.shapes = []
        self.antenna = []
        self.other = []


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = None
        self.pins = {}
        self.obstructions = []
        self.other = []


class Lef:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.macros = {}


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                for word in line.split("#", 1)[0].split():
                    self.items.append((word, number))
        self.position = 0

    def more(self):
        return self.position < len(self.items)

    def next(self):
        if not self.more():
            raise CheckError(f"{self.path}: unexpected end of file")
        word, self.line = self.items[self.position]
        self.position += 1
        return word

    def expect(self, wanted):
        word = self.next()
        if word != wanted:
            self.fail(f"expected {wanted}, found {word}")

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def fail(self, message):
        raise CheckError(f"{self.path}, line {self.line}: {message}")


def lef_distance(tokens, text, scale):
    try:
        value = Decimal(text) * scale
    except InvalidOperation:
        tokens.fail(f"not a number: {text}")
    if value != value.to_integral_value():
        tokens.fail(f"{text} is off the {1 / Decimal(scale)} um grid")
    return int(value)


def read_geometry(tokens, scale, shapes):
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return
        if word == "LAYER":
            layer = tokens.statement()[0]
        elif word == "RECT":
            words = tokens.statement()
            if words[0] == "MASK":
                words = words[2:]
            if layer is None or len(words) != 4:
                tokens.fail("RECT without layer or with a wrong number of values")
            x1, y1, x2, y2 = (lef_distance(tokens, text, scale) for text in words)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif word == "CLASS":
            tokens.statement()
        else:
            tokens.fail(f"{word} geometry is not handled, only RECT")


def read_pin(tokens, scale, name):
    pin = Pin(name)
    while True:
        word = tokens.next()
        if word == "END":
            tokens.expect(name)
            return pin
        if word == "DIRECTION":
            pin.direction = " ".join(tokens.statement())
        elif word == "USE":
            pin.use = " ".join(tokens.statement())
        elif word == "PORT":
            read_geometry(tokens, scale, pin.shapes)
        elif word.startswith("ANTENNA"):
            pin.antenna.append((word, tokens.statement(), tokens.line))
        elif word in ("SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                      "MUSTJOIN", "PROPERTY"):
            pin.other.append([word] + tokens.statement())
        else:
            tokens.fail(f"unexpected {word} in pin {name}")


def read_macro(tokens, scale, name):
    macro = Macro(name)
    while True:
        word = tokens.next()
        if word == "END":
            tokens.expect(name)
            return macro
        if word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                tokens.fail("SIZE is not WIDTH BY HEIGHT")
            macro.size = (lef_distance(tokens, words[0], scale), lef_distance(tokens, words[2], scale))
        elif word == "ORIGIN":
            macro.origin = tuple(lef_distance(tokens, text, scale) for text in tokens.statement())
        elif word == "PIN":
            pin_name = tokens.next()
            if pin_name in macro.pins:
                tokens.fail(f"pin {pin_name} given twice")
            macro.pins[pin_name] = read_pin(tokens, scale, pin_name)
        elif word == "OBS":
            read_geometry(tokens, scale, macro.obstructions)
        elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY"):
            macro.other.append([word] + tokens.statement())
        else:
            tokens.fail(f"unexpected {word} in macro {name}")


def read_lef(path, scale=None):
    """Macros of a LEF file, distances in units of 1/scale um"""
    if not os.path.isfile(path):
        raise CheckError(f"no LEF {path}")
    tokens = Tokens(path)
    lef = Lef(path)
    while tokens.more():
        word = tokens.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            tokens.statement()
        elif word == "UNITS":
            while (word := tokens.next()) != "END":
                words = tokens.statement()
                if word == "DATABASE" and words[0] == "MICRONS":
                    lef.units = int(words[1])
            tokens.expect("UNITS")
        elif word == "MACRO":
            if lef.units is None and scale is None:
                tokens.fail("MACRO before UNITS")
            name = tokens.next()
            lef.macros[name] = read_macro(tokens, scale or lef.units, name)
        elif word == "END":
            tokens.expect("LIBRARY")
            break
        else:
            tokens.fail(f"unexpected {word}")
    if tokens.more():
        tokens.next()
        tokens.fail("text after END LIBRARY")
    return lef


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def load_database(path):
    if not os.path.isfile(path):
        raise CheckError(f"no database {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise CheckError(f"cannot read {path}")
    block = database.getChip().getBlock()
    if block is None or block.getName() != TOP:
        raise CheckError(f"{path} holds no block {TOP}")
    return database, block


def load_gds(path):
    if not os.path.isfile(path):
        raise CheckError(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not layout.has_cell(TOP):
        raise CheckError(f"{path} has no cell {TOP}")
    return layout, layout.cell(TOP)


def box_tuple(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def klayout_tuple(box):
    return box.left, box.bottom, box.right, box.top


def bterm_shapes(bterm):
    shapes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechVia() or box.getBlockVia():
                raise CheckError(f"block pin {bterm.getName()} holds a via, not handled")
            shapes.append((box.getTechLayer().getName(), box_tuple(box)))
    return shapes


# ------------------------------------------------------------------------------
# Size
# ------------------------------------------------------------------------------

def check_size(macro, block, layout, top):
    die = box_tuple(block.getDieArea())
    scale = block.getDbUnitsPerMicron()
    size = macro.size
    origin = macro.origin or (0, 0)
    result("size against database", size == (die[2] - die[0], die[3] - die[1]) and origin == (0, 0)
           and die[:2] == (0, 0),
           f"LEF SIZE {um(size[0], scale)} x {um(size[1], scale)} um, die {corners(die, scale)} um")

    boundary_index = layout.find_layer(*GDS_BOUNDARY)
    boundaries = [] if boundary_index is None else \
        [klayout_tuple(shape.bbox()) for shape in top.shapes(boundary_index).each()]
    bbox = klayout_tuple(top.bbox())
    inside = all(low >= edge for low, edge in zip(bbox[:2], die[:2])) and \
        all(high <= edge for high, edge in zip(bbox[2:], die[2:]))
    if boundaries:
        result("size against GDS", boundaries == [die] and inside,
               f"boundary {GDS_BOUNDARY[0]}/{GDS_BOUNDARY[1]} {', '.join(corners(box, scale) for box in boundaries)} um, "
               f"bounding box {corners(bbox, scale)} um")
    else:
        result("size against GDS", bbox == die,
               f"no boundary layer, bounding box {corners(bbox, scale)} um")


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

def check_pins(macro, block):
    scale = block.getDbUnitsPerMicron()
    problems = []
    signal = supply = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        pin = macro.pins.get(name)
        if pin is None:
            problems.append(f"{name} missing")
            continue
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply += 1
        else:
            signal += 1
        if pin.direction != bterm.getIoType():
            problems.append(f"{name} direction {pin.direction}, database {bterm.getIoType()}")
        if pin.use != bterm.getSigType():
            problems.append(f"{name} use {pin.use}, database {bterm.getSigType()}")
        ours = Counter(pin.shapes)
        theirs = Counter(bterm_shapes(bterm))
        for layer, box in sorted((theirs - ours).elements()):
            problems.append(f"{name} lacks {layer} {corners(box, scale)}")
        for layer, box in sorted((ours - theirs).elements()):
            problems.append(f"{name} has extra {layer} {corners(box, scale)}")
    names = {bterm.getName() for bterm in block.getBTerms()}
    problems += [f"{name} is no port of the netlist" for name in sorted(macro.pins) if name not in names]

    for problem in problems[:20]:
        print(f"      {problem}")
    if len(problems) > 20:
        print(f"      and {len(problems) - 20} more")
    result("pins", not problems,
           f"{len(macro.pins)} LEF pins, {signal} signal and {supply} supply ports in the database, "
           f"{len(problems)} differences")


def check_supply(macro, block):
    scale = block.getDbUnitsPerMicron()
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        pin = macro.pins.get(name)
        if net is None or pin is None:
            result(f"{name} straps", False, "no net in the database" if net is None else "no LEF pin")
            continue
        straps = Counter()
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == SUPPLY_LAYER:
                    straps[box_tuple(box)] += 1
        ours = Counter(box for layer, box in pin.shapes if layer == SUPPLY_LAYER)
        other_layers = sorted({layer for layer, _ in pin.shapes if layer != SUPPLY_LAYER})
        missing = sorted((straps - ours).elements())
        extra = sorted((ours - straps).elements())
        for box in missing[:EXAMPLES]:
            print(f"      {name} strap {corners(box, scale)} missing")
        for box in extra[:EXAMPLES]:
            print(f"      {name} rectangle {corners(box, scale)} is no strap")
        widths = sorted({box[2] - box[0] for box in straps})
        result(f"{name} straps", bool(straps) and not missing and not extra and not other_layers,
               f"{sum(ours.values())} LEF rectangles, {sum(straps.values())} {SUPPLY_LAYER} straps "
               f"{'/'.join(um(width, scale) for width in widths)} um wide, {len(missing)} missing, "
               f"{len(extra)} extra" + (f", also on {' '.join(other_layers)}" if other_layers else ""))


# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

class Cover:
    """Union of rectangles, binned so a shape meets only its neighbours"""

    def __init__(self, boxes):
        self.bins = defaultdict(list)
        for left, bottom, right, top in boxes:
            box = db.Box(left, bottom, right, top)
            for key in self.keys(box):
                self.bins[key].append(box)

    @staticmethod
    def keys(box):
        return [(column, row)
                for column in range(box.left // BIN, box.right // BIN + 1)
                for row in range(box.bottom // BIN, box.top // BIN + 1)]

    def near(self, box):
        found = {}
        for key in self.keys(box):
            for rect in self.bins.get(key, ()):
                if rect.overlaps(box):
                    found[(rect.left, rect.bottom, rect.right, rect.top)] = rect
        return list(found.values())

    def holds(self, box):
        center = box.center()
        return any(box.inside(rect) for rect in self.bins.get((center.x // BIN, center.y // BIN), ()))


class Coverage:
    """Cells that no single rectangle holds are collected, and their own
    shapes are then tested in one boolean"""

    def __init__(self, layout, layers, boxes):
        self.layout = layout
        self.layers = layers
        self.cover = Cover(boxes)
        self.region = db.Region()
        for left, bottom, right, top in boxes:
            self.region.insert(db.Box(left, bottom, right, top))
        self.boxes = {}
        self.pending = db.Region()
        self.uncovered = []

    def cell_box(self, cell):
        if cell.cell_index() not in self.boxes:
            box = db.Box()
            for layer in self.layers:
                box += cell.bbox(layer)
            self.boxes[cell.cell_index()] = box
        return self.boxes[cell.cell_index()]

    def walk(self, cell, trans):
        box = trans * self.cell_box(cell)
        if box.empty() or self.cover.holds(box):
            return
        if not self.cover.near(box):
            self.uncovered.append((f"cell {cell.name}", box))
            return
        for layer in self.layers:
            own = db.RecursiveShapeIterator(self.layout, cell, layer)
            own.max_depth = 0
            self.pending.insert(db.Region(own).transformed(trans))
        for instance in cell.each_inst():
            child = instance.cell
            for member in instance.cell_inst.each_cplx_trans():
                self.walk(child, trans * member)

    def run(self, top):
        self.walk(top, db.ICplxTrans())
        tested = self.pending.count()
        for polygon in (self.pending - self.region).each():
            self.uncovered.append(("shape", polygon.bbox()))
        return tested


def check_obstructions(macro, block, layout, top):
    scale = block.getDbUnitsPerMicron()
    if abs(layout.dbu * scale - 1) > 1e-9:
        raise CheckError(f"GDS unit {layout.dbu} um differs from the database's 1/{scale} um")

    # Every master of the database must be in the GDS with as many
    # instances and with shapes of its own, or the GDS is not the layout.
    placed = Counter(instance.getMaster().getName() for instance in block.getInsts())
    streamed = Counter()
    for instance in top.each_inst():
        streamed[instance.cell.name] += instance.cell_inst.size()
    unequal = [name for name in placed if streamed.get(name) != placed[name]]
    hollow = [name for name in placed if layout.has_cell(name) and layout.cell(name).bbox().empty()]
    result("GDS holds the layout", not unequal and not hollow,
           f"{sum(placed.values())} instances of {len(placed)} masters in the database, "
           f"{len(unequal)} masters with another count in the GDS, {len(hollow)} empty"
           + (f" ({' '.join(sorted(unequal + hollow)[:EXAMPLES])})" if unequal or hollow else ""))

    # The GDS carries the cells' own layout, not their LEF views, so metal
    # inside standard cells and SRAMs is tested as well as routing and fill.
    info("layout source", f"GDS shapes through all {layout.cells()} cells, drawing, pin and filler datatypes")
    pins = [shape for pin in macro.pins.values() for shape in pin.shapes]
    for name, (number, datatypes) in GDS_METAL.items():
        obstructions = [box for layer, box in macro.obstructions if layer == name]
        layers = [index for index in (layout.find_layer(number, datatype) for datatype in datatypes)
                  if index is not None]
        coverage = Coverage(layout, layers, obstructions + [box for layer, box in pins if layer == name])
        tested = coverage.run(top)
        for what, box in coverage.uncovered[:EXAMPLES]:
            print(f"      {name} {what} at {corners(klayout_tuple(box), scale)} um outside OBS and pins")
        result(f"OBS {name}", not coverage.uncovered and bool(layers),
               f"{len(obstructions)} OBS rectangles, GDS {number}/{','.join(map(str, datatypes))}, "
               f"{len(coverage.uncovered)} parts or cells uncovered"
               + (f", {tested} shapes tested in the boolean" if tested else ""))


# ------------------------------------------------------------------------------
# TopMetal2
# ------------------------------------------------------------------------------

def check_free(macro, block, layout, top):
    pins = sorted({pin.name for pin in macro.pins.values() for layer, _ in pin.shapes if layer in FREE_LAYERS})
    obstructions = sum(1 for layer, _ in macro.obstructions if layer in FREE_LAYERS)
    streamed = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in GDS_FREE.values():
            streamed += sum(1 for _ in top.begin_shapes_rec(index).each())
    special = sum(1 for net in block.getNets() for swire in net.getSWires() for box in swire.getWires()
                  if not box.isVia() and box.getTechLayer().getName() in FREE_LAYERS)
    blocked = sum(1 for bterm in block.getBTerms() for layer, _ in bterm_shapes(bterm) if layer in FREE_LAYERS)
    result("TopMetal2 free", not pins and not obstructions and not streamed and not special and not blocked,
           f"LEF pins {len(pins)}, LEF OBS {obstructions}, GDS shapes on "
           f"{'/'.join(f'{number}/*' for number in GDS_FREE.values())} {streamed}, "
           f"database special wires {special} and block pins {blocked}")


# ------------------------------------------------------------------------------
# Antenna
# ------------------------------------------------------------------------------

# Figures are equal when they differ by less than this (um2)
AREA_TOLERANCE = 0.001


def kit_paths():
    refs = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    return {"tech": os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
            "cells": os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            "srams": os.path.join(refs, "sg13g2_sram", "lef")}


# The kit's views are read with OpenROAD's own LEF reader into a database of
# their own, apart from the views that the layout was built with.
def load_kit(block, tech_lef, cell_lef, sram_dir):
    kit = odb.dbDatabase.create()
    for path in (tech_lef, cell_lef):
        if not os.path.isfile(path):
            raise CheckError(f"no kit LEF {path}")
    odb.read_lef(kit, tech_lef)
    if kit.getTech() is None:
        raise CheckError(f"no technology in {tech_lef}")
    odb.read_lef(kit, cell_lef)
    for name in sorted({instance.getMaster().getName() for instance in block.getInsts()}):
        if kit.findMaster(name) is not None:
            continue
        path = os.path.join(sram_dir, f"{name}.lef")
        if not os.path.isfile(path):
            raise CheckError(f"master {name} is in neither {cell_lef} nor {sram_dir}")
        odb.read_lef(kit, path)
        if kit.findMaster(name) is None:
            raise CheckError(f"{path} holds no macro {name}")
    return kit


# A figure given for several layers is the area that each layer joins, so
# the pin as a whole reaches the largest.
def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return None
    areas = [area for area, _ in mterm.getDefaultAntennaModel().getGateArea()]
    return max(areas) if areas else None


def diffusion_area(mterm):
    areas = [area for area, _ in mterm.getDiffArea()]
    return max(areas) if areas else None


def port_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    return base.split("_")[0] if "_" in base else base


def span(values):
    if not values:
        return "-"
    low, high = min(values), max(values)
    return f"{low:.3f}" if abs(high - low) < 5e-4 else f"{low:.3f}-{high:.3f}"


def expected_antenna(block, kit):
    """{port: (direction, gate, diffusion, diodes, cells)} and what could not be found"""
    expected = {}
    unknown = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        direction = bterm.getIoType()
        net = bterm.getNet()
        if net is None:
            unknown.append(f"{name} has no net")
            continue
        gate = diffusion = 0.0
        diodes = 0
        cells = Counter()
        for iterm in net.getITerms():
            master = kit.findMaster(iterm.getInst().getMaster().getName())
            mterm = master.findMTerm(iterm.getMTerm().getName()) if master else None
            where = f"{iterm.getInst().getMaster().getName()}/{iterm.getMTerm().getName()}"
            if mterm is None:
                unknown.append(f"{name} reaches {where}, which the kit's LEF lacks")
                continue
            if master.getType() == "CORE_ANTENNACELL":
                diodes += 1
                area = diffusion_area(mterm)
                if area is None:
                    unknown.append(f"{name} reaches diode {where} without a diffusion area")
                diffusion += area or 0.0
                continue
            if (mterm.getIoType() == "INPUT") == (direction == "INPUT"):
                cells[master.getName()] += 1
            if mterm.getIoType() == "INPUT":
                area = gate_area(mterm)
                if area is None:
                    unknown.append(f"{name} reaches {where} without a gate area")
                gate += area or 0.0
            else:
                area = diffusion_area(mterm)
                if area is None:
                    unknown.append(f"{name} is driven by {where} without a diffusion area")
                diffusion += area or 0.0
                gate += gate_area(mterm) or 0.0
        if direction == "OUTPUT" and diffusion == 0:
            unknown.append(f"{name} has no driver")
        expected[name] = (direction, gate, diffusion, diodes, cells)
    return expected, unknown


def check_antenna(macro, block, kit):
    expected, unknown = expected_antenna(block, kit)

    # What the chip's wire meets at each port
    groups = defaultdict(lambda: {"ports": 0, "cells": Counter(), "gate": [], "diffusion": [], "diodes": 0})
    notes = []
    for name, (direction, gate, diffusion, diodes, cells) in sorted(expected.items()):
        group = groups[(port_group(name), direction)]
        group["ports"] += 1
        group["cells"].update(cells)
        group["gate"].append(gate)
        group["diffusion"].append(diffusion)
        group["diodes"] += diodes > 0
        if direction == "INPUT" and not cells and not diodes:
            notes.append(f"{name} (INPUT) reaches no cell, gate area 0")
        if diodes:
            notes.append(f"{name} ({direction}) has {diodes} antenna diodes")
    print("      group      direction  ports  gate um2      diffusion um2  diodes  loads of inputs, drivers of outputs")
    for (name, direction), group in sorted(groups.items()):
        cells = ", ".join(f"{cell} {count}" for cell, count in group["cells"].most_common())
        print(f"      {name:<10} {direction:<10} {group['ports']:>5}  {span(group['gate']):<13} "
              f"{span(group['diffusion']):<14} {group['diodes']:>6}  {cells or '-'}")
    for line in notes:
        print(f"      {line}")

    # Inputs carry their gate area and outputs their diffusion area, and
    # either carries the other figure too where the net has one.
    problems = list(unknown)
    compared = 0
    for pin in macro.pins.values():
        if pin.use in ("POWER", "GROUND") or pin.name not in expected:
            continue
        direction, gate, diffusion, _, _ = expected[pin.name]
        figures = {"ANTENNAGATEAREA": gate, "ANTENNADIFFAREA": diffusion}
        required = {"ANTENNAGATEAREA": direction in ("INPUT", "INOUT") or gate > 0,
                    "ANTENNADIFFAREA": direction in ("OUTPUT", "INOUT") or diffusion > 0}
        given = defaultdict(list)
        for word, words, line in pin.antenna:
            if word == "ANTENNAMODEL" and words == ["OXIDE1"]:
                continue
            if word not in figures or not words or (len(words) > 1 and (len(words) != 3 or words[1] != "LAYER")):
                problems.append(f"{pin.name}: line {line}: {word} {' '.join(words)} is not a figure derived here")
                continue
            try:
                given[word].append((float(words[0]), line))
            except ValueError:
                problems.append(f"{pin.name}: line {line}: {word} {words[0]} is not a number")
        for word, value in figures.items():
            if required[word] and not given[word]:
                problems.append(f"{pin.name} ({direction}) lacks {word}, expected {value:.4f} um2")
            for found, line in given[word]:
                compared += 1
                if abs(found - value) > AREA_TOLERANCE:
                    problems.append(f"{pin.name}: line {line}: {word} {found:.4f} um2, "
                                    f"the database and the kit give {value:.4f} um2")
    for problem in problems[:20]:
        print(f"      {problem}")
    if len(problems) > 20:
        print(f"      and {len(problems) - 20} more")
    result("antenna figures", not problems,
           f"{len(expected)} signal ports, {compared} LEF figures compared within {AREA_TOLERANCE} um2, "
           f"{len(problems)} wrong, missing or underivable")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the LEF abstract against the database and the GDS.")
    parser.add_argument("--lef", required=True, help="abstract with its antenna figures")
    parser.add_argument("--database", required=True, help="final database")
    parser.add_argument("--gds", required=True, help="final GDS")
    kit = kit_paths()
    parser.add_argument("--tech-lef", default=kit["tech"], help="kit's technology LEF")
    parser.add_argument("--cell-lef", default=kit["cells"], help="kit's standard-cell LEF")
    parser.add_argument("--sram-lef-dir", default=kit["srams"], help="folder of the kit's SRAM LEFs")
    args = parser.parse_args()

    _, block = load_database(args.database)
    scale = block.getDbUnitsPerMicron()
    lef = read_lef(args.lef, scale)
    if lef.units is not None and scale % lef.units:
        raise CheckError(f"LEF unit 1/{lef.units} um does not divide the database's 1/{scale} um")
    if list(lef.macros) != [TOP]:
        raise CheckError(f"{args.lef} holds macros {' '.join(lef.macros) or 'none'}, expected {TOP} alone")
    macro = lef.macros[TOP]
    if macro.size is None:
        raise CheckError(f"macro {TOP} has no SIZE")
    layout, top = load_gds(args.gds)
    print(f"check_abstract: {args.lef} against {args.database} and {args.gds}")

    check_size(macro, block, layout, top)
    check_pins(macro, block)
    check_supply(macro, block)
    check_obstructions(macro, block, layout, top)
    check_free(macro, block, layout, top)
    check_antenna(macro, block, load_kit(block, args.tech_lef, args.cell_lef, args.sram_lef_dir))

    if failures:
        print(f"check_abstract: FAIL ({len(failures)} failed: {', '.join(failures)})")
        return 1
    print("check_abstract: PASS")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except CheckError as error:
        print(f"check_abstract: error: {error}")
        print("check_abstract: FAIL")
        status = 2
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("check_abstract: FAIL")
        status = 3
    sys.exit(status)
