#!/usr/bin/env python3
# ==============================================================================
# check_table_inputs.py: channel-table pin registers against asynchronous clears
# ==============================================================================
#
#   python3 scripts/check_table_inputs.py --netlist final.v --liberty A.lib [B.lib ...]
#
# A register that drives a pin of the channel table must load, through
# combinational cells alone, from registers whose clear and preset pins are
# tied off, and must have them tied off itself, so that a core reset changes
# the table's pins only at clock edges. Scan inputs are left out, since scan_en
# is 0 in the functional mode.

import argparse
import re
import sys
from pathlib import Path

MACRO_PREFIX = "RM_IHPSG13_1P_512x64"
TABLE_PINS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM")
SCAN_PINS = {"SCD", "SCE"}


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def liberty_groups(text):
    # nested groups as (name, argument, attributes, children)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;\n{}]*)\s*;?|(\w+)\s*\(([^)]*)\)\s*;?|(\}))')
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if match is None:
            if text[position:].strip() == "":
                break
            raise CheckError(f"unparsed Liberty text: {text[position:position + 60]!r}")
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(7):
            stack.pop()
            if not stack:
                raise CheckError("unbalanced braces in Liberty")
    return root


def read_cells(paths):
    cells = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        root = liberty_groups(text)
        for library in root[3]:
            for cell in library[3]:
                if cell[0] != "cell":
                    continue
                pins = {}
                constant = False
                state = None
                for child in cell[3]:
                    if child[0] == "pin":
                        for name in child[1].split(","):
                            pins[name.strip()] = child[2].get("direction", "")
                        if child[2].get("function") in ("0", "1"):
                            constant = True
                    elif child[0] == "bus":
                        direction = child[2].get("direction", "")
                        for grandchild in child[3]:
                            if grandchild[0] == "pin":
                                pins[grandchild[1]] = grandchild[2].get("direction", direction)
                        pins[child[1]] = direction
                    elif child[0] in ("ff", "latch", "clock_gating_integrated_cell") or \
                            child[2].get("clock_gating_integrated_cell"):
                        state = child
                if cell[2].get("clock_gating_integrated_cell"):
                    state = ("latch", "", {}, [])
                asynchronous = set()
                if state is not None:
                    for key in ("clear", "preset"):
                        if key in state[2]:
                            asynchronous |= set(re.findall(r"\w+", state[2][key]))
                cells[cell[1]] = {"pins": pins, "sequential": state is not None or cell[1].startswith("RM_"),
                                  "constant": constant, "asynchronous": asynchronous}
    if not cells:
        raise CheckError("no cell in the Liberty files")
    return cells


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    return [item.strip() for item in expression.split(",") if item.strip()]


def read_netlist(path, cells):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    modules = re.findall(r"(?ms)^module\s+(\S+).*?^endmodule", text)
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules, a flat netlist holds one")
    body = re.search(r"(?ms)^module\s.*?;(.*)^endmodule", text).group(1)
    statement = re.compile(r"\s*((?:\\\S+|[^;])*?);", re.S)
    instance = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s)|[^()]*?)\s*\)", re.S)
    instances = {}
    drivers = {}
    for match in statement.finditer(body):
        text_of = match.group(1).strip()
        if not text_of or re.match(r"(wire|input|output|inout|assign)\b", text_of):
            continue
        found = instance.match(text_of)
        if found is None:
            raise CheckError(f"unparsed netlist statement: {text_of[:80]!r}")
        master, name, pins_text = found.groups()
        if master not in cells:
            raise CheckError(f"{name}: no Liberty cell {master}")
        pins = {}
        for pin, nets in connection.findall(pins_text):
            direction = cells[master]["pins"].get(pin)
            if direction is None:
                raise CheckError(f"{name}: cell {master} has no pin {pin}")
            pins[pin] = split_nets(nets)
            if direction == "output":
                for net in pins[pin]:
                    drivers[net] = (name, pin)
        instances[name] = (master, pins)
    return instances, drivers


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

def registers_behind(nets, instances, drivers, cells):
    found = set()
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            continue
        name, _ = drivers[net]
        master, pins = instances[name]
        if cells[master]["constant"]:
            continue
        if cells[master]["sequential"]:
            found.add(name)
            continue
        for pin, pin_nets in pins.items():
            if cells[master]["pins"][pin] == "input":
                stack.extend(pin_nets)
    return found


def cleared_by(name, instances, drivers, cells):
    master, pins = instances[name]
    live = []
    for pin in sorted(cells[master]["asynchronous"]):
        for net in pins.get(pin, []):
            source = drivers.get(net)
            if source is None or not cells[instances[source[0]][0]]["constant"]:
                live.append(f"{pin}={net}")
    return live


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    cells = read_cells(args.liberty)
    instances, drivers = read_netlist(args.netlist, cells)
    macros = [name for name, (master, _) in instances.items() if master.startswith(MACRO_PREFIX)]
    if len(macros) != 1:
        raise CheckError(f"expected one channel table ({MACRO_PREFIX}), found {len(macros)}")
    macro = macros[0]
    table_pins = {pin: nets for pin, nets in instances[macro][1].items() if pin in TABLE_PINS}
    missing = set(TABLE_PINS) - set(table_pins)
    if missing:
        raise CheckError(f"{macro} has no connection on {sorted(missing)}")

    pin_registers = {}
    for pin, nets in table_pins.items():
        for register in registers_behind(nets, instances, drivers, cells):
            pin_registers.setdefault(register, set()).add(pin)
    if not pin_registers:
        raise CheckError("no register drives the channel table's pins")

    # offending registers, each with the pin registers that load from it
    failures = {}
    sources_seen = set()
    for register in sorted(pin_registers):
        master, pins = instances[register]
        live = cleared_by(register, instances, drivers, cells)
        if live:
            failures.setdefault((register, " ".join(live)), set()).add("itself")
        data = [net for pin, nets in pins.items()
                if cells[master]["pins"][pin] == "input" and pin not in SCAN_PINS
                and pin not in cells[master]["asynchronous"] and pin != "CLK" for net in nets]
        for source in sorted(registers_behind(data, instances, drivers, cells)):
            sources_seen.add(source)
            live = cleared_by(source, instances, drivers, cells)
            if live:
                failures.setdefault((source, " ".join(live)), set()).add(register)

    print(f"channel table      {macro}")
    print(f"pin registers      {len(pin_registers)}")
    print(f"source registers   {len(sources_seen)}")
    if failures:
        print(f"FAIL {len(failures)} registers with an asynchronous clear or preset reach the table's pin registers:")
        for (source, live), loaded in sorted(failures.items()):
            reached = sorted({pin for register in loaded if register != "itself" for pin in pin_registers[register]})
            text = f"feeds {len(loaded - {'itself'})} pin registers ({' '.join(reached)})" if reached else ""
            if "itself" in loaded:
                text = ("drives " + " ".join(sorted(pin_registers[source])) + (", " + text if text else ""))
            print(f"  {source} cleared by {live}, {text}")
        sys.exit(1)
    print("PASS no register of the channel table's pins loads from a register with an asynchronous clear or preset")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL check_table_inputs: {error}")
        sys.exit(2)
