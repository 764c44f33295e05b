#!/usr/bin/env python3
# ==============================================================================
# celllist.py: restricted standard-cell views from the kit
# ==============================================================================

import argparse
import itertools
import os
import re
import sys
from pathlib import Path

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")

MACROS = (
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
)

# Buffers and inverters take their drive from the _N suffix of the cell name.
MAX_DRIVE = 8

# Delay cells are told from buffers by their delay near no load, where a cell's
# own stages dominate. The kit's shortest delay cell is 2.4 times its buffer there.
PROBE_SLEW_NS = 0.02
PROBE_LOAD_PF = 0.001
DELAY_CELL_RATIO = 2.0


class ParseError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"""
      (?P<space>(?:[ \t\r\n]|\\\r?\n)+)
    | (?P<comment>/\*.*?\*/)
    | (?P<string>"(?:[^"\\]|\\.)*")
    | (?P<punct>[(){}:;,])
    | (?P<word>[^\s(){}:;,"\\]+)
""", re.S | re.X)


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def walk(self):
        yield self
        for group in self.groups:
            yield from group.walk()


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            value = match.group()
            if kind == "string":
                value = value[1:-1]
            tokens.append((kind, value, match.start(), match.end()))
        position = match.end()
    return tokens


def parse_liberty(path):
    text = Path(path).read_text()
    tokens = tokenize(text, path)
    index = 0

    def fail(message):
        offset = tokens[min(index, len(tokens) - 1)][2]
        line = text.count("\n", 0, offset) + 1
        raise ParseError(f"{path}:{line}: {message}")

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][1] != value or tokens[index][0] != "punct":
            fail(f"expected '{value}'")
        index += 1

    def statements(group):
        nonlocal index
        while True:
            if index >= len(tokens):
                fail(f"group {group.kind} ({group.name()}) is not closed")
            kind, value, start, end = tokens[index]
            if kind == "punct" and value == "}":
                group.end = end
                index += 1
                return
            if kind not in ("word", "string"):
                fail(f"unexpected '{value}'")
            index += 1
            following = tokens[index][1] if index < len(tokens) else ""
            if following == ":":
                index += 1
                parts = []
                while index < len(tokens) and tokens[index][1] != ";":
                    if tokens[index][0] == "punct" and tokens[index][1] in "{}":
                        fail(f"attribute {value} has no ';'")
                    parts.append(tokens[index][1])
                    index += 1
                expect(";")
                group.attributes[value] = " ".join(parts)
            elif following == "(":
                index += 1
                args = []
                while index < len(tokens) and tokens[index][1] != ")":
                    if tokens[index][1] != ",":
                        args.append(tokens[index][1])
                    index += 1
                expect(")")
                if index < len(tokens) and tokens[index][1] == "{":
                    index += 1
                    child = Group(value, args, start)
                    group.groups.append(child)
                    statements(child)
                else:
                    expect(";")
                    group.complex.setdefault(value, []).append(args)
            else:
                fail(f"statement {value} is neither an attribute nor a group")

    if not tokens or tokens[0][1] != "library":
        raise ParseError(f"{path}: no library group")
    index = 1
    expect("(")
    args = []
    while index < len(tokens) and tokens[index][1] != ")":
        args.append(tokens[index][1])
        index += 1
    expect(")")
    expect("{")
    library = Group("library", args, tokens[0][2])
    statements(library)
    if index != len(tokens):
        fail("text after the library group")
    return text, library


# ------------------------------------------------------------------------------
# Boolean functions
# ------------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|(.))")


def parse_function(text):
    """Returns an expression tree of ('var', name), ('const', bit), ('not', x), ('and'|'or'|'xor', a, b)."""
    items = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text):
        if name:
            items.append(("var", name))
        elif constant:
            items.append(("const", int(constant)))
        elif symbol.strip():
            items.append(("op", symbol))
    position = 0

    def peek():
        return items[position] if position < len(items) else ("end", "")

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def starts_operand(item):
        return item[0] in ("var", "const") or item == ("op", "(") or item == ("op", "!")

    def parse_or():
        left = parse_and()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            left = ("or", left, parse_and())
        return left

    def parse_and():
        left = parse_xor()
        while peek() in (("op", "*"), ("op", "&")) or starts_operand(peek()):
            if peek()[0] == "op" and peek()[1] in "*&":
                take()
            left = ("and", left, parse_xor())
        return left

    def parse_xor():
        left = parse_unary()
        while peek() == ("op", "^"):
            take()
            left = ("xor", left, parse_unary())
        return left

    def parse_unary():
        item = take()
        if item == ("op", "!"):
            node = ("not", parse_unary())
        elif item == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise ParseError(f"function {text!r}: missing ')'")
        elif item[0] in ("var", "const"):
            node = item
        else:
            raise ParseError(f"function {text!r}: unexpected {item[1]!r}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(items):
        raise ParseError(f"function {text!r}: unread text after {position} tokens")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def truth_table(tree, inputs):
    return {bits: evaluate(tree, dict(zip(inputs, bits)))
            for bits in itertools.product((0, 1), repeat=len(inputs))}


def is_mux4(tree, inputs):
    """Two of the inputs select one of the other four, each passed unchanged."""
    if len(inputs) != 6:
        return False
    table = truth_table(tree, inputs)
    for first, second in itertools.permutations(range(6), 2):
        data = [position for position in range(6) if position not in (first, second)]
        chosen = set()
        for select in itertools.product((0, 1), repeat=2):
            passed = None
            for candidate in data:
                follows = all(
                    table[bits] == bits[candidate]
                    for bits in table
                    if (bits[first], bits[second]) == select)
                if follows:
                    passed = candidate
                    break
            if passed is None:
                break
            chosen.add(passed)
        if len(chosen) == 4:
            return True
    return False


def is_complex_inverting(tree, inputs):
    """Negative unate in every input and not a plain NAND, NOR or inverter: an AOI or OAI."""
    table = truth_table(tree, inputs)
    for position in range(len(inputs)):
        for bits, value in table.items():
            if bits[position] == 0:
                raised = bits[:position] + (1,) + bits[position + 1:]
                if table[raised] > value:
                    return False
        if all(table[bits] == table[bits[:position] + (1 - bits[position],) + bits[position + 1:]]
               for bits in table):
            return False
    nand = all(value == 1 - min(bits) for bits, value in table.items())
    nor = all(value == 1 - max(bits) for bits, value in table.items())
    return not (nand or nor)


# ------------------------------------------------------------------------------
# Cell figures
# ------------------------------------------------------------------------------

def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table_value(table, templates, slew, load):
    template = templates.get(table.name())
    axes = {}
    for axis in ("1", "2"):
        source = table.complex.get(f"index_{axis}") or (template.complex.get(f"index_{axis}") if template else None)
        variable = template.attributes.get(f"variable_{axis}") if template else None
        if not source or not variable:
            raise ParseError(f"table {table.kind} ({table.name()}) has no index_{axis} or variable_{axis}")
        axes[variable] = numbers(source[0][0])
    rows = [numbers(row) for row in table.complex["values"][0]]
    order = list(axes)
    if set(order) != {"input_net_transition", "total_output_net_capacitance"}:
        raise ParseError(f"table {table.kind} ({table.name()}) has axes {order}")
    first, second = axes[order[0]], axes[order[1]]
    point = {"input_net_transition": slew, "total_output_net_capacitance": load}

    def bracket(axis, value):
        upper = next((position for position, index in enumerate(axis) if index >= value), len(axis) - 1)
        upper = max(upper, 1)
        lower = upper - 1
        weight = (value - axis[lower]) / (axis[upper] - axis[lower])
        return lower, upper, weight

    row_low, row_high, row_weight = bracket(first, point[order[0]])
    column_low, column_high, column_weight = bracket(second, point[order[1]])
    low = rows[row_low][column_low] * (1 - column_weight) + rows[row_low][column_high] * column_weight
    high = rows[row_high][column_low] * (1 - column_weight) + rows[row_high][column_high] * column_weight
    return low * (1 - row_weight) + high * row_weight


class Cell:
    def __init__(self, group, templates):
        self.group = group
        self.name = group.name()
        try:
            self.read_pins(group)
        except ParseError as error:
            raise ParseError(f"cell {self.name}: {error}")
        self.sequential = any(node.kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable")
                              for node in group.walk() if node is not group)
        self.flops = [node for node in group.walk() if node.kind in ("ff", "ff_bank")]
        self.templates = templates
        suffix = re.search(r"_(\d+)$", self.name)
        self.drive = int(suffix.group(1)) if suffix else None

    def read_pins(self, group):
        self.inputs = []
        self.outputs = {}
        self.tristate = False
        self.timing = {}
        for pin in group.find("pin"):
            direction = pin.attributes.get("direction", "")
            if direction == "input":
                self.inputs.append(pin.name())
            elif direction in ("output", "inout"):
                function = pin.attributes.get("function")
                self.outputs[pin.name()] = parse_function(function) if function else None
                if "three_state" in pin.attributes:
                    self.tristate = True
                for timing in pin.find("timing"):
                    for kind in ("cell_rise", "cell_fall"):
                        for table in timing.find(kind):
                            self.timing.setdefault(kind, []).append(table)
        if group.find("bus") or group.find("bundle"):
            raise ParseError("buses and bundles are not read")

    def combinational_functions(self):
        """Output functions over input pins only, for cells with no state."""
        if self.sequential:
            return {}
        found = {}
        for pin, tree in self.outputs.items():
            if tree is not None and variables(tree) <= set(self.inputs):
                found[pin] = tree
        return found

    def single_input_kind(self):
        """'buffer' or 'inverter' for a one-input, one-output cell without enable; else None."""
        functions = self.combinational_functions()
        if self.tristate or len(self.inputs) != 1 or len(self.outputs) != 1 or len(functions) != 1:
            return None
        tree = next(iter(functions.values()))
        table = truth_table(tree, self.inputs)
        if table == {(0,): 0, (1,): 1}:
            return "buffer"
        if table == {(0,): 1, (1,): 0}:
            return "inverter"
        return None

    def delay(self):
        values = [table_value(table, self.templates, PROBE_SLEW_NS, PROBE_LOAD_PF)
                  for kind in ("cell_rise", "cell_fall") for table in self.timing.get(kind, [])]
        if not values:
            raise ParseError(f"cell {self.name} has no cell_rise or cell_fall table")
        return sum(values) / len(values)


# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

def removals(library):
    """Maps each removed cell to its reason, decided by function, pins and drive."""
    templates = {group.name(): group for group in library.groups if group.kind == "lu_table_template"}
    cells = [Cell(group, templates) for group in library.find("cell")]
    if not cells:
        raise ParseError("no cells")
    removed = {}

    for cell in cells:
        for pin, tree in cell.combinational_functions().items():
            inputs = sorted(variables(tree))
            if is_mux4(tree, inputs):
                removed[cell.name] = f"{pin} selects one of 4 data inputs by 2 selects"
            elif len(inputs) > 4 and is_complex_inverting(tree, inputs):
                removed[cell.name] = f"inverting and-or function of {len(inputs)} inputs on {pin}"

    for cell in cells:
        for flop in cell.flops:
            if "clear" in flop.attributes and "preset" in flop.attributes:
                removed[cell.name] = "flip-flop with both clear and preset"

    buffers = []
    for cell in cells:
        kind = cell.single_input_kind()
        if kind is None:
            continue
        if cell.drive is None:
            raise ParseError(f"{kind} {cell.name} has no _N drive suffix")
        if cell.drive > MAX_DRIVE:
            removed[cell.name] = f"{kind} of drive {cell.drive}, above {MAX_DRIVE}"
        elif kind == "buffer":
            buffers.append(cell)

    fastest = {}
    for cell in buffers:
        fastest[cell.drive] = min(fastest.get(cell.drive, float("inf")), cell.delay())
    delay_cells = [cell for cell in buffers if cell.delay() > DELAY_CELL_RATIO * fastest[cell.drive]]
    if delay_cells:
        shortest = min(delay_cells, key=Cell.delay)
        for cell in delay_cells:
            if cell is not shortest:
                removed[cell.name] = (
                    f"delay cell of {cell.delay():.3f} ns, longer than {shortest.name} "
                    f"({shortest.delay():.3f} ns)")
    return cells, removed


# ------------------------------------------------------------------------------
# Writers
# ------------------------------------------------------------------------------

def cut_spans(text, spans):
    """Removes each span together with its own line's indent and newline."""
    pieces = []
    position = 0
    for start, end in sorted(spans):
        line_start = text.rfind("\n", 0, start) + 1
        if text[line_start:start].strip() == "":
            start = line_start
        line_end = text.find("\n", end)
        if line_end != -1 and text[end:line_end].strip() == "":
            end = line_end + 1
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def restrict_lef(path, removed):
    text = Path(path).read_text()
    spans = []
    macros = []
    for match in re.finditer(r"^MACRO\s+(\S+)\s*$", text, re.M):
        name = match.group(1)
        macros.append(name)
        end = re.compile(rf"^END\s+{re.escape(name)}\s*$", re.M).search(text, match.end())
        if not end:
            raise ParseError(f"{path}: MACRO {name} has no END")
        if name in removed:
            spans.append((match.start(), end.end()))
    if not macros:
        raise ParseError(f"{path}: no MACRO")
    return cut_spans(text, spans), macros


def main():
    parser = argparse.ArgumentParser(description="Write the restricted Liberty, LEF and approved cell list.")
    parser.add_argument("out", type=Path, help="output folder, e.g. build/kit")
    parser.add_argument("--kit", type=Path, help="kit folder (default $PDK_ROOT/ihp-sg13g2)")
    arguments = parser.parse_args()

    kit = arguments.kit
    if kit is None:
        if "PDK_ROOT" not in os.environ:
            sys.exit("celllist: PDK_ROOT is not set and --kit was not given")
        kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    cells_folder = kit / "libs.ref" / "sg13g2_stdcell"
    arguments.out.mkdir(parents=True, exist_ok=True)

    # Liberty by corner
    decided = {}
    kept_cells = set()
    for corner in CORNERS:
        source = cells_folder / "lib" / f"sg13g2_stdcell_{corner}.lib"
        text, library = parse_liberty(source)
        cells, removed = removals(library)
        decided[corner] = removed
        spans = [(cell.group.start, cell.group.end) for cell in cells if cell.name in removed]
        (arguments.out / source.name).write_text(cut_spans(text, spans))
        kept_cells |= {cell.name for cell in cells if cell.name not in removed}
        print(f"celllist: {source.name}: {len(cells)} cells, {len(removed)} removed")

    reference = decided[CORNERS[0]]
    for corner in CORNERS[1:]:
        if set(decided[corner]) != set(reference):
            raise ParseError(f"corners disagree: {CORNERS[0]} removes {sorted(reference)}, "
                             f"{corner} removes {sorted(decided[corner])}")
    for name in sorted(reference):
        print(f"celllist: removed {name}: {reference[name]}")

    # Cell LEF
    lef = cells_folder / "lef" / "sg13g2_stdcell.lef"
    text, macros = restrict_lef(lef, reference)
    (arguments.out / lef.name).write_text(text)
    for name in sorted(set(reference) - set(macros)):
        print(f"celllist: note: {name} has no LEF macro")
    kept_macros = set(macros) - set(reference)
    for name in sorted(kept_macros ^ kept_cells):
        print(f"celllist: note: {name} is in only one of Liberty and LEF")

    # Approved masters
    for name in MACROS:
        view = kit / "libs.ref" / "sg13g2_sram" / "lef" / f"{name}.lef"
        if not view.is_file():
            raise ParseError(f"macro {name} has no LEF at {view}")
    approved = sorted(kept_cells | kept_macros) + list(MACROS)
    (arguments.out / "approved_cells.txt").write_text("".join(f"{name}\n" for name in approved))
    print(f"celllist: {len(approved)} approved masters in {arguments.out / 'approved_cells.txt'}")


if __name__ == "__main__":
    try:
        main()
    except (ParseError, OSError) as error:
        sys.exit(f"celllist: error: {error}")
