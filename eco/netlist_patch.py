#!/usr/bin/env python3
# ==============================================================================
# netlist_patch.py: changed cones of a resynthesis into a database
# ==============================================================================
# Runs under OpenROAD's Python:
#   openroad -python -no_init -exit eco/netlist_patch.py --old OLD.json --new NEW.json \
#       --liberty LIB ... --database IN.odb --output OUT.odb --report REPORT --start-cells LIST

import argparse
import json
import random
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

VECTOR_BITS = 4096
TOP = "fanbeam"


class PatchError(Exception):
    pass


# ==============================================================================
# Liberty functions
# ==============================================================================

def read_liberty(paths):
    """Per cell: output pin functions, input pins, clock pins and whether it holds state."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            depth = 0
            index = match.end() - 1
            while True:
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            body = text[match.end():index]
            cell = {"functions": {}, "inputs": [], "clocks": [], "outputs": [], "state": False}
            cell["state"] = bool(re.search(r'\n\s*(ff|latch|statetable|memory)\s*\(', body))
            for pin in re.finditer(r'\n\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body):
                start = pin.end()
                depth = 1
                end = start
                while depth:
                    if body[end] == "{":
                        depth += 1
                    elif body[end] == "}":
                        depth -= 1
                    end += 1
                pin_body = body[start:end]
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                direction = direction.group(1) if direction else ""
                pin_name = pin.group(2)
                if direction == "input":
                    cell["inputs"].append(pin_name)
                    if re.search(r'\bclock\s*:\s*"?true', pin_body):
                        cell["clocks"].append(pin_name)
                elif direction == "output":
                    cell["outputs"].append(pin_name)
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                    if function:
                        cell["functions"][pin_name] = function.group(1)
            cells[name] = cell
    return cells


def compile_function(expression):
    """A Liberty function as a Python expression over pin values held in v."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!&|^*+()']|\S", expression)
    out = []
    for token in tokens:
        if re.match(r"[A-Za-z_]", token):
            out.append(f"v['{token}']")
        elif token in ("&", "*"):
            out.append("&")
        elif token in ("|", "+"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "!":
            out.append("~")
        elif token in "()":
            out.append(token)
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("MASK")
        else:
            raise PatchError(f"unread Liberty function '{expression}'")
    return compile("".join(out), expression, "eval")


# ==============================================================================
# Synthesized netlists
# ==============================================================================

def base_name(cell_name):
    """A register's name without the mapper's suffix."""
    return cell_name.split("$")[0].replace("\\", "")


class Module:
    def __init__(self, name, data, library):
        self.name = name
        self.ports = {port: (info["direction"], info["bits"]) for port, info in data["ports"].items()}
        self.cells = {}
        for cell_name, cell in data["cells"].items():
            self.cells[cell_name] = {"type": cell["type"], "connections": cell["connections"],
                                     "directions": cell.get("port_directions", {})}
        self.library = library
        self.drivers = {}
        self.loads = defaultdict(list)
        for port, (direction, bits) in self.ports.items():
            for index, bit in enumerate(bits):
                if direction == "input":
                    self.drivers[bit] = ("in", port, index)
        for cell_name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = self.pin_direction(cell, pin)
                for index, bit in enumerate(bits):
                    if direction == "output":
                        self.drivers[bit] = ("cell", cell_name, pin, index)
                    else:
                        self.loads[bit].append((cell_name, pin, index))

    def pin_direction(self, cell, pin):
        master = self.library.get(cell["type"])
        if master is not None:
            if pin in master["outputs"]:
                return "output"
            return "input"
        return cell["directions"].get(pin, "input")

    def is_leaf(self, cell_name):
        return self.cells[cell_name]["type"] in self.library

    def is_combinational(self, cell_name):
        master = self.library.get(self.cells[cell_name]["type"])
        return master is not None and not master["state"] and master["functions"]

    def is_buffer(self, cell_name):
        """Synthesis buffers, which the floorplan stage removes, are not copied."""
        cell = self.cells[cell_name]
        master = self.library.get(cell["type"])
        return master is not None and master["functions"] == {"X": "A"}

    def is_register(self, cell_name):
        master = self.library.get(self.cells[cell_name]["type"])
        return master is not None and master["state"] and not cell_name.startswith("$")


def read_netlist(path, library):
    data = json.load(open(path))
    return {name: Module(name, module, library) for name, module in data["modules"].items()
            if "blackbox" not in module.get("attributes", {})}


def strip(module):
    """A module's cells and ports without source attributes."""
    return {"ports": module.ports,
            "cells": {name: (cell["type"], cell["connections"]) for name, cell in module.cells.items()}}


def hierarchy(modules):
    """Instance path (list of names) of every module below the top."""
    paths = {TOP: []}
    todo = [TOP]
    while todo:
        parent = todo.pop()
        for cell_name, cell in modules[parent].cells.items():
            if cell["type"] in modules:
                paths[cell["type"]] = paths[parent] + [cell_name]
                todo.append(cell["type"])
    return paths


# ==============================================================================
# Cone comparison
# ==============================================================================

def boundary_key(module, driver):
    """A source that both netlists share: port bit, register output or instance output."""
    if driver[0] == "in":
        return driver
    _, cell_name, pin, index = driver
    if module.is_register(cell_name):
        return ("register", base_name(cell_name), pin)
    return ("instance", cell_name, pin, index)


def boundary_value(key):
    """Vectors in which buses often agree or hold small values.

    Independent random bits almost never make two buses equal or a counter
    read 1, so comparators would look unchanged. A quarter of the vectors
    takes each bit from a pattern of its index that every bus shares, a
    quarter from a small value, and the rest are independent.
    """
    index = key[-1] if isinstance(key[-1], int) else 0
    bus = re.sub(r"\[\d+\]$", "", str(key[1]))
    own = random.Random(repr(key)).getrandbits(VECTOR_BITS)
    shared = random.Random(repr(("shared", index))).getrandbits(VECTOR_BITS)
    small = random.Random(repr(("small", index))).getrandbits(VECTOR_BITS)
    small &= random.Random(repr(("small", index, 1))).getrandbits(VECTOR_BITS) if index else -1
    lanes = random.Random(repr(("lanes", bus))).getrandbits(VECTOR_BITS)
    mask = (1 << VECTOR_BITS) - 1
    quarter = VECTOR_BITS // 4
    shared_lanes = ((1 << quarter) - 1) | (lanes & ~((1 << (2 * quarter)) - 1) & mask)
    small_lanes = ((1 << quarter) - 1) << quarter
    own_lanes = mask & ~shared_lanes & ~small_lanes
    return (shared & shared_lanes) | (small & small_lanes) | (own & own_lanes)


def simulate(module, bits):
    """Random vectors at the module's boundary, evaluated through its gates."""
    mask = (1 << VECTOR_BITS) - 1
    values = {}
    order = []

    def value(bit):
        if bit == "0":
            return 0
        if bit == "1":
            return mask
        if bit in ("x", "z"):
            return 0
        if bit in values:
            return values[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = module.drivers.get(current)
            if driver is None:
                raise PatchError(f"{module.name}: bit {current} has no driver")
            if driver[0] == "in" or not module.is_combinational(driver[1]):
                values[current] = boundary_value(boundary_key(module, driver))
                stack.pop()
                continue
            cell = module.cells[driver[1]]
            pending = [b for pin, bs in cell["connections"].items()
                       if module.pin_direction(cell, pin) == "input"
                       for b in bs if b not in values and b not in ("0", "1", "x", "z")]
            if pending:
                stack.extend(pending)
                continue
            master = module.library[cell["type"]]
            pins = {}
            for pin, bs in cell["connections"].items():
                if module.pin_direction(cell, pin) == "input":
                    b = bs[0]
                    pins[pin] = mask if b == "1" else 0 if b in ("0", "x", "z") else values[b]
            function = master["compiled"][driver[2]]
            values[current] = eval(function, {"MASK": mask}, {"v": pins}) & mask
            order.append(current)
            stack.pop()
        return values[bit]

    return {key: value(bit) for key, bit in bits.items()}


def endpoints(module):
    """Register inputs, output port bits and instance inputs, by name."""
    points = {}
    for cell_name, cell in module.cells.items():
        if module.is_leaf(cell_name) and module.is_combinational(cell_name):
            continue
        master = module.library.get(cell["type"])
        clocks = master["clocks"] if master else []
        for pin, bits in cell["connections"].items():
            if module.pin_direction(cell, pin) != "input" or pin in clocks:
                continue
            for index, bit in enumerate(bits):
                if module.is_register(cell_name):
                    points[("register", base_name(cell_name), pin)] = bit
                else:
                    points[("instance", cell_name, pin, index)] = bit
    for port, (direction, bits) in module.ports.items():
        if direction == "output":
            for index, bit in enumerate(bits):
                points[("out", port, index)] = bit
    return points


def cone(module, bit, cells):
    """Combinational cells behind a bit, up to the module's boundary."""
    stack = [bit]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or current in ("0", "1", "x", "z"):
            continue
        seen.add(current)
        driver = module.drivers.get(current)
        if driver is None or driver[0] == "in" or not module.is_combinational(driver[1]):
            continue
        cell = module.cells[driver[1]]
        if not module.is_buffer(driver[1]):
            cells.add(driver[1])
        for pin, bits in cell["connections"].items():
            if module.pin_direction(cell, pin) == "input":
                stack.extend(bits)


# ==============================================================================
# Database
# ==============================================================================

def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def db_path(path):
    return "/".join(escape(part) for part in path)


class Patch:
    def __init__(self, block, old, new, changed):
        self.block = block
        self.db = block.getDataBase()
        self.old = old
        self.new = new
        self.old_paths = hierarchy(old)
        self.new_paths = hierarchy(new)
        self.changed = changed
        self.created = []
        self.removed = []
        self.touched = set()
        self.cone_nets = {}
        self.sources = {}
        self.tie = {}
        self.registers = {}
        for inst in block.getInsts():
            if inst.getMaster().getName().startswith(("sg13g2_sdfrbp", "sg13g2_dfrbp")):
                prefix, _, leaf = inst.getName().rpartition("/")
                self.registers[(prefix, base_name(leaf))] = inst

    def master(self, name):
        master = self.db.findMaster(name)
        if master is None:
            raise PatchError(f"no master {name}")
        return master

    def touch(self, net):
        if net is not None:
            self.touched.add(net.getName())

    def new_net(self, name):
        net = odb.dbNet_create(self.block, name)
        if net is None:
            raise PatchError(f"net {name} exists already")
        self.touched.add(name)
        return net

    def net_of(self, inst, pin):
        iterm = inst.findITerm(pin)
        if iterm is None:
            raise PatchError(f"{inst.getName()} has no pin {pin}")
        net = iterm.getNet()
        if net is None:
            net = self.new_net(f"eco_{inst.getName()}_{pin}".replace("/", "_").replace("\\", ""))
            iterm.connect(net)
        return net

    def constant(self, level):
        if level not in self.tie:
            master = "sg13g2_tiehi" if level else "sg13g2_tielo"
            inst = odb.dbInst_create(self.block, self.master(master), f"eco_tie_{level}")
            net = self.new_net(f"eco_tie_{level}_net")
            inst.findITerm("L_HI" if level else "L_LO").connect(net)
            self.created.append(inst)
            self.tie[level] = net
        return self.tie[level]

    def port_net(self, name):
        """The net behind an input port's buffer, or the port's own net."""
        bterm = self.block.findBTerm(name)
        if bterm is None:
            raise PatchError(f"no port {name}")
        net = bterm.getNet()
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("sg13g2_buf"):
            for iterm in loads[0].getInst().getITerms():
                if iterm.isOutputSignal():
                    return iterm.getNet()
        return net

    def find_inst(self, path, cell_name):
        name = "/".join([db_path(path), escape(cell_name)]) if path else escape(cell_name)
        inst = self.block.findInst(name)
        if inst is None:
            raise PatchError(f"no instance {name} in the database")
        return inst

    def register(self, path, cell_name):
        key = (db_path(path), base_name(cell_name))
        if key not in self.registers:
            raise PatchError(f"no register {key[1]} under {key[0]} in the database")
        return self.registers[key]

    def parent(self, paths, module_name):
        path = paths[module_name]
        for name, other in paths.items():
            if other == path[:-1]:
                return name, path[-1]
        raise PatchError(f"no parent of {module_name}")

    # --------------------------------------------------------------------------
    # Resolution of a bit to a database net
    # --------------------------------------------------------------------------

    def old_net(self, module_name, bit):
        """A bit of the released netlist, found in the database by its driver."""
        module = self.old[module_name]
        path = self.old_paths[module_name]
        if bit in ("0", "1"):
            return self.constant(int(bit))
        driver = module.drivers.get(bit)
        if driver is None:
            raise PatchError(f"{module_name}: bit {bit} has no driver")
        if driver[0] == "in":
            _, port, index = driver
            if module_name == TOP:
                return self.port_net(port if len(module.ports[port][1]) == 1 else f"{port}[{index}]")
            parent, instance = self.parent(self.old_paths, module_name)
            return self.old_net(parent, self.old[parent].cells[instance]["connections"][port][index])
        _, cell_name, pin, index = driver
        if module.is_register(cell_name):
            return self.net_of(self.register(path, cell_name), pin)
        if module.is_leaf(cell_name):
            cell = module.cells[cell_name]
            width = len(cell["connections"][pin])
            name = "/".join([db_path(path), escape(cell_name)]) if path else escape(cell_name)
            if self.block.findInst(name) is None and self.old[module_name].library[cell["type"]]["functions"].get(pin) == "A":
                # the floorplan stage removed the synthesis buffers
                return self.old_net(module_name, cell["connections"]["A"][0])
            return self.net_of(self.find_inst(path, cell_name), pin if width == 1 else f"{pin}[{index}]")
        child = module.cells[cell_name]["type"]
        return self.old_net(child, self.old[child].ports[pin][1][index])

    def port_source(self, module_name, port, index):
        """An output port bit of a module as the patched netlist drives it."""
        if ("out", port, index) in self.changed.get(module_name, ()):
            key = (module_name, port, index)
            if key not in self.sources:
                raise PatchError(f"output {port}[{index}] of {module_name} is used before it is patched")
            return self.sources[key]
        return self.old_net(module_name, self.old[module_name].ports[port][1][index])

    def new_net_of(self, module_name, bit):
        """A bit of the patched netlist inside a changed module."""
        module = self.new[module_name]
        path = self.new_paths[module_name]
        if bit in ("0", "1"):
            return self.constant(int(bit))
        if (module_name, bit) in self.cone_nets:
            return self.cone_nets[(module_name, bit)]
        driver = module.drivers.get(bit)
        if driver is None:
            raise PatchError(f"{module_name}: bit {bit} has no driver")
        if driver[0] == "in":
            _, port, index = driver
            if module_name == TOP:
                return self.port_net(port if len(module.ports[port][1]) == 1 else f"{port}[{index}]")
            parent, instance = self.parent(self.new_paths, module_name)
            return self.new_net_of(parent, self.new[parent].cells[instance]["connections"][port][index])
        _, cell_name, pin, index = driver
        if module.is_register(cell_name):
            return self.net_of(self.register(path, cell_name), pin)
        if module.is_leaf(cell_name) and module.is_buffer(cell_name):
            return self.new_net_of(module_name, module.cells[cell_name]["connections"]["A"][0])
        if module.is_leaf(cell_name):
            if module_name in self.changed:
                raise PatchError(f"{module_name}: gate {cell_name} is outside every copied cone")
            width = len(module.cells[cell_name]["connections"][pin])
            return self.net_of(self.find_inst(path, cell_name), pin if width == 1 else f"{pin}[{index}]")
        child = module.cells[cell_name]["type"]
        return self.port_source(child, pin, index)

    # --------------------------------------------------------------------------
    # Edits
    # --------------------------------------------------------------------------

    def move_loads(self, old, new, keep):
        """Every load of old that keep() rejects goes to new."""
        if old.getName() == new.getName():
            return 0
        moved = 0
        for iterm in list(old.getITerms()):
            if iterm.isInputSignal() and not keep(iterm.getInst().getName()):
                iterm.disconnect()
                iterm.connect(new)
                moved += 1
        for bterm in list(old.getBTerms()):
            if not keep(""):
                bterm.disconnect()
                bterm.connect(new)
                moved += 1
        self.touch(old)
        self.touch(new)
        return moved

    def reconnect(self, iterm, net):
        if iterm.getNet() is not None and iterm.getNet().getName() == net.getName():
            return
        self.touch(iterm.getNet())
        iterm.disconnect()
        iterm.connect(net)
        self.touch(net)


# ==============================================================================
# Patch
# ==============================================================================

def unloaded(inst):
    """A logic cell whose outputs reach no pin."""
    master = inst.getMaster()
    if master.isBlock() or inst.isDoNotTouch() or master.getName().startswith(("sg13g2_sdfrbp", "sg13g2_dfrbp")):
        return False
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if not outputs:
        return False
    for iterm in outputs:
        net = iterm.getNet()
        if net is not None and (net.getBTerms() or len(net.getITerms()) > 1):
            return False
    return True


def apply(patch, scan_master):
    block = patch.block
    log = []
    patch.unloaded = {inst.getName() for inst in block.getInsts() if unloaded(inst)}
    log.append(f"cells without loads at the start: {len(patch.unloaded)}")

    # A register of both syntheses that release 1.0's flow removed as dead
    # logic (its output reached nothing but itself) stays out, as long as
    # nothing live reads it in the patched synthesis either: its changed
    # input is left out of the patch. Anything else missing fails.
    for module_name, keys in patch.changed.items():
        old_module = patch.old[module_name]
        new_module = patch.new[module_name]
        path = db_path(patch.new_paths[module_name])
        old_registers = {base_name(n) for n in old_module.cells if old_module.is_register(n)}
        missing = {key[1] for key in keys if key[0] == "register" and key[1] in old_registers
                   and (path, key[1]) not in patch.registers}
        for name in sorted(missing):
            cells = [n for n in new_module.cells if new_module.is_register(n) and base_name(n) == name]
            todo = [(module_name, bit) for n in cells for pin, bits in new_module.cells[n]["connections"].items()
                    if new_module.pin_direction(new_module.cells[n], pin) == "output" for bit in bits]
            seen = set()
            while todo:
                where, bit = todo.pop()
                if (where, bit) in seen:
                    continue
                seen.add((where, bit))
                module = patch.new[where]
                # up through an output port into the parent
                for port, (direction, bits) in module.ports.items():
                    if direction != "output" or bit not in bits:
                        continue
                    if where == TOP:
                        raise PatchError(f"{module_name}: register {name} is not in the database "
                                         f"but reaches the block's port {port}")
                    parent_name, instance = patch.parent(patch.new_paths, where)
                    parent = patch.new[parent_name]
                    connection = parent.cells[instance]["connections"][port]
                    todo.append((parent_name, connection[bits.index(bit)]))
                for cell_name, pin, index in module.loads.get(bit, []):
                    if module.is_register(cell_name):
                        if where != module_name or base_name(cell_name) not in missing:
                            raise PatchError(f"{module_name}: register {name} is not in the database "
                                             f"but reaches register {base_name(cell_name)} of {where}")
                        continue
                    cell = module.cells[cell_name]
                    if not module.is_leaf(cell_name):
                        # down through an input port into the child
                        child = patch.new.get(cell["type"])
                        if child is None:
                            raise PatchError(f"{module_name}: register {name} is not in the database "
                                             f"but reaches {cell['type']} {cell_name}")
                        todo.append((cell["type"], child.ports[pin][1][index]))
                        continue
                    for out_pin, bits in cell["connections"].items():
                        if module.pin_direction(cell, out_pin) == "output":
                            todo.extend((where, out_bit) for out_bit in bits)
        if missing:
            patch.changed[module_name] = [key for key in keys
                                          if not (key[0] == "register" and key[1] in missing)]
            log.append(f"{module_name}: registers removed by release 1.0's flow as dead logic, "
                       f"left out: {' '.join(sorted(missing))}")

    # Added registers first, so that every cone can find its sources
    for module_name, keys in patch.changed.items():
        old_module = patch.old[module_name]
        new_module = patch.new[module_name]
        path = db_path(patch.new_paths[module_name])
        old_registers = {base_name(n) for n in old_module.cells if old_module.is_register(n)}
        for cell_name, cell in new_module.cells.items():
            if not new_module.is_register(cell_name) or base_name(cell_name) in old_registers:
                continue
            name = f"{path}/{escape(cell_name)}"
            master = scan_master.get(cell["type"], cell["type"])
            inst = odb.dbInst_create(block, patch.master(master), name)
            patch.registers[(path, base_name(cell_name))] = inst
            patch.created.append(inst)
            log.append(f"added register  {name} ({master})")

    # Cells of the changed cones, each with a new output net
    cones = {}
    for module_name, keys in patch.changed.items():
        module = patch.new[module_name]
        points = endpoints(module)
        cells = set()
        for key in keys:
            if key in points:
                cone(module, points[key], cells)
        cones[module_name] = cells
        prefix = "eco_" + "_".join(patch.new_paths[module_name]).replace("[", "_").replace("]", "_").replace(".", "_")
        for cell_name in sorted(cells):
            cell = module.cells[cell_name]
            inst = odb.dbInst_create(block, patch.master(cell["type"]), f"{prefix}_{cell_name.strip('$').replace('$', '_')}")
            if inst is None:
                raise PatchError(f"instance {prefix}_{cell_name} exists already")
            patch.created.append(inst)
            for pin, bits in cell["connections"].items():
                if module.pin_direction(cell, pin) == "output":
                    net = patch.new_net(f"{inst.getName()}_{pin}")
                    inst.findITerm(pin).connect(net)
                    patch.cone_nets[(module_name, bits[0])] = net
        log.append(f"{module_name}: {len(cells)} cone cells")

    # Output ports of the changed modules, before anything reads them
    for module_name, keys in patch.changed.items():
        module = patch.new[module_name]
        for key in keys:
            if key[0] == "out" and key[1] in module.ports:
                patch.sources[(module_name, key[1], key[2])] = patch.new_net_of(module_name, module.ports[key[1]][1][key[2]])

    # Inputs of the cone cells
    for module_name, cells in cones.items():
        module = patch.new[module_name]
        prefix = "eco_" + "_".join(patch.new_paths[module_name]).replace("[", "_").replace("]", "_").replace(".", "_")
        for cell_name in sorted(cells):
            cell = module.cells[cell_name]
            inst = block.findInst(f"{prefix}_{cell_name.strip('$').replace('$', '_')}")
            for pin, bits in cell["connections"].items():
                if module.pin_direction(cell, pin) == "input":
                    inst.findITerm(pin).connect(patch.new_net_of(module_name, bits[0]))

    # Endpoints
    for module_name, keys in patch.changed.items():
        module = patch.new[module_name]
        old_module = patch.old[module_name]
        path = db_path(patch.new_paths[module_name])
        points = endpoints(module)
        old_points = endpoints(old_module)
        inside = lambda name, path=path: name.startswith(path + "/")
        for key in keys:
            if key not in points:
                continue
            source = patch.new_net_of(module_name, points[key])
            if key[0] == "register":
                inst = patch.registers[(path, key[1])]
                patch.reconnect(inst.findITerm(key[2]), source)
                log.append(f"register input  {inst.getName()}/{key[2]}")
            elif key[0] == "out":
                if key not in old_points:
                    raise PatchError(f"{module_name}: new output {key}")
                old = patch.old_net(module_name, old_points[key])
                moved = patch.move_loads(old, source, inside)
                log.append(f"output          {key[1]}[{key[2]}]: {moved} loads from {old.getName()} to {source.getName()}")
            else:
                cell = module.cells[key[1]]
                if module.is_leaf(key[1]):
                    width = len(cell["connections"][key[2]])
                    pin = key[2] if width == 1 else f"{key[2]}[{key[3]}]"
                    patch.reconnect(patch.find_inst(patch.new_paths[module_name], key[1]).findITerm(pin), source)
                else:
                    old = patch.old_net(module_name, old_points[key])
                    child = f"{path}/{escape(key[1])}/"
                    patch.move_loads(old, source, lambda name, child=child: not name.startswith(child))
                log.append(f"instance input  {key[1]}/{key[2]}[{key[3]}]")

    # Registers that the patched netlist no longer has, taken out of their
    # scan chain
    for module_name in patch.changed:
        old_module = patch.old[module_name]
        new_module = patch.new[module_name]
        path = db_path(patch.new_paths[module_name])
        new_registers = {base_name(n) for n in new_module.cells if new_module.is_register(n)}
        for cell_name in old_module.cells:
            if not old_module.is_register(cell_name) or base_name(cell_name) in new_registers:
                continue
            inst = patch.registers.pop((path, base_name(cell_name)))
            chain_in = inst.findITerm("SCD").getNet()
            output = inst.findITerm("Q").getNet()
            for iterm in list(output.getITerms()) if output else []:
                if iterm.getMTerm().getName() == "SCD":
                    patch.reconnect(iterm, chain_in)
            for iterm in inst.getITerms():
                patch.touch(iterm.getNet())
            patch.removed.append(inst.getName())
            log.append(f"removed register {inst.getName()}")
            odb.dbInst_destroy(inst)

    # Gates left without loads. Cells that had none in the start database
    # stay as they are.
    swept = 0
    while True:
        dead = [inst for inst in block.getInsts() if unloaded(inst) and inst.getName() not in patch.unloaded]
        if not dead:
            break
        for inst in dead:
            for iterm in inst.getITerms():
                patch.touch(iterm.getNet())
            if inst in patch.created:
                patch.created.remove(inst)
            else:
                patch.removed.append(inst.getName())
            odb.dbInst_destroy(inst)
            swept += 1
    log.append(f"gates without loads removed: {swept}")

    # Nets left without pins
    for name in sorted(patch.touched):
        net = block.findNet(name)
        if net is not None and not net.getITerms() and not net.getBTerms():
            odb.dbNet_destroy(net)
    return log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--start-cells", required=True, help="list of the start database's cells, written here")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    for cell in library.values():
        cell["compiled"] = {pin: compile_function(function) for pin, function in cell["functions"].items()}
    old = read_netlist(args.old, library)
    new = read_netlist(args.new, library)
    print(f"liberty cells {len(library)}, modules {len(old)} and {len(new)}")
    if set(old) != set(new):
        raise PatchError(f"module sets differ: {sorted(set(old) ^ set(new))}")

    # Modules whose netlists differ, and in them the endpoints whose function
    # of the module's boundary differs
    changed = {}
    for name in sorted(old):
        if json.dumps(strip(old[name])) == json.dumps(strip(new[name])):
            continue
        old_points = endpoints(old[name])
        new_points = endpoints(new[name])
        old_values = simulate(old[name], old_points)
        new_values = simulate(new[name], new_points)
        differ = sorted((key for key in set(old_points) | set(new_points)
                         if old_values.get(key) != new_values.get(key)), key=repr)
        changed[name] = differ
        print(f"{name}: {len(old_points)} and {len(new_points)} endpoints, {len(differ)} differ")
        for key in differ:
            print("   ", key, "old" if key in old_points else "", "new" if key in new_points else "")
    if not any(changed.values()):
        raise PatchError("the patched netlist changes no endpoint")

    # Endpoints are compared bit by bit, and a register whose bits differ
    # only in rare vectors would be split, so every bit of a changed register
    # bus is taken.
    for name, keys in changed.items():
        points = set(endpoints(new[name])) | set(endpoints(old[name]))
        buses = {(key[0], re.sub(r"\[\d+\]$", "", key[1]), key[2]) for key in keys if key[0] == "register"}
        for key in points:
            if key[0] == "register" and (key[0], re.sub(r"\[\d+\]$", "", key[1]), key[2]) in buses and key not in keys:
                keys.append(key)
    changed = {name: keys for name, keys in changed.items() if keys}

    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    with open(args.start_cells, "w") as listing:
        for inst in block.getInsts():
            listing.write(inst.getName() + "\n")
    patch = Patch(block, old, new, changed)
    scan_master = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
    log = apply(patch, scan_master)
    for line in log:
        print(line)

    with open(args.report, "w") as report:
        report.write("== Netlist patch\n\n")
        for line in log:
            report.write(line + "\n")
        report.write(f"\n{'cells added':<28} {len(patch.created):8d}\n")
        report.write(f"{'cells removed':<28} {len(patch.removed):8d}\n")
        report.write(f"{'nets touched':<28} {len(patch.touched):8d}\n")
        report.write("\n== Removed cells\n\n")
        for name in patch.removed:
            report.write(name + "\n")
        report.write("\n== Added cells\n\n")
        for inst in patch.created:
            report.write(f"{inst.getName()} {inst.getMaster().getName()}\n")
        report.write("\n== Touched nets\n\n")
        for name in sorted(patch.touched):
            report.write(name + "\n")
    design.writeDb(args.output)


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"FLOW-ERROR: {error}")
        sys.exit(1)
