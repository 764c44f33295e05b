# ==============================================================================
# check_floorplan.py: placed design against floorplan and scan targets
# ==============================================================================
# Runs under OpenROAD's Python, which provides odb:
#   openroad -python -no_init -exit scripts/check_floorplan.py --settings flow/settings.tcl \
#       --floorplan build/flow/2_floorplan.odb --placed build/flow/5_place.odb

import argparse
import re
import sys

import odb

ASPECT = 1.5
UTILIZATION = 0.52
HALO_RANGE = (20.0, 40.0)
SCAN_CHAINS = 8
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_SIDES = [
    (r"^(proj_|win_)", "west"),
    (r"^res_", "east"),
    (r"^(ahb_|hclk$|hresetn$)", "north"),
    (r"^(clk|rst_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$", "south"),
]
# Orientation and column of every SRAM, by kind and index
MASTERS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": "table",
    "RM_IHPSG13_2P_256x32_c2_bm_bist": "window",
    "RM_IHPSG13_2P_512x32_c2_bm_bist": "bank",
}
MACRO_PLAN = {
    ("window", "0"): ("MX", "west"),
    ("window", "1"): ("R0", "west"),
    ("table", ""): ("R0", "west"),
    ("bank", "0"): ("MX", "east"),
    ("bank", "1"): ("R0", "east"),
    ("bank", "2"): ("MX", "east"),
    ("bank", "3"): ("R0", "east"),
}

failures = []


def result(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")
    if not passed:
        failures.append(name)


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"check_floorplan: cannot read {path}")
    return database.getChip().getBlock()


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def area(box):
    return float(box.dx()) * box.dy()


def utilization(block):
    cells = sum(float(inst.getMaster().getWidth()) * inst.getMaster().getHeight()
                for inst in block.getInsts() if inst.getMaster().getType() in ("CORE", "BLOCK"))
    return cells / area(block.getCoreArea())


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]


# ------------------------------------------------------------------------------
# Outline, utilization and layers
# ------------------------------------------------------------------------------

def check_outline(floorplan, placed, settings, um):
    die = placed.getDieArea()
    aspect = die.dx() / die.dy()
    result("outline", abs(aspect - ASPECT) < 0.005 * ASPECT,
           f"{die.dx() / um:.2f} x {die.dy() / um:.2f} um, ratio {aspect:.4f}")

    start = utilization(floorplan)
    result("starting utilization", abs(start - UTILIZATION) < 0.005,
           f"{start:.4f} from the synthesized netlist, target {UTILIZATION}")
    print(f"INFO  {'placed utilization':<24} {utilization(placed):.4f} with scan and repair buffers")

    for key, target in (("core_utilization", UTILIZATION), ("outline_aspect", ASPECT)):
        value = float(settings.get(key, "nan"))
        result(f"setting {key}", value == target, f"{value}")

    low, high = settings.get("signal_layer_min"), settings.get("signal_layer_max")
    result("routing layers", low in SIGNAL_LAYERS and high in SIGNAL_LAYERS,
           f"signals on {low} to {high}")


# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

def pin_edge(inst):
    """Which edge of the placed macro holds its signal pins"""
    box = inst.getBBox()
    ys = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            ys.append(y)
    if not ys:
        return None
    mean = sum(ys) / len(ys)
    return "bottom" if mean < (box.yMin() + box.yMax()) / 2 else "top"


def macro_role(inst):
    """Kind from the master, index from the last number in the path above the macro"""
    kind = MASTERS.get(inst.getMaster().getName())
    parent = inst.getName().rsplit("/", 1)[0]
    numbers = re.findall(r"\d+", parent)
    return kind, (numbers[-1] if numbers and kind != "table" else "")


def check_macros(placed, um):
    core = placed.getCoreArea()
    placed_macros = macros(placed)
    roles = {macro_role(inst): inst for inst in placed_macros}
    result("macro set", sorted(roles) == sorted(MACRO_PLAN) and len(placed_macros) == len(MACRO_PLAN),
           f"{len(placed_macros)} SRAMs: " + " ".join(f"{kind}{index}" for kind, index in sorted(roles)))

    columns = {"west": [], "east": []}
    for role, (orient, column) in MACRO_PLAN.items():
        inst = roles.get(role)
        if inst is None:
            continue
        name = inst.getName()
        box = inst.getBBox()
        halo = inst.getHalo()
        columns[column].append(inst)

        result(f"orientation {name}", inst.getOrient() == orient,
               f"{inst.getOrient()}, planned {orient}")

        if halo is None:
            result(f"keep-out {name}", False, "no keep-out")
            continue
        sides = [halo.xMin() / um, halo.yMin() / um, halo.xMax() / um, halo.yMax() / um]
        result(f"keep-out {name}", all(HALO_RANGE[0] <= side <= HALO_RANGE[1] for side in sides),
               "left, bottom, right, top " + ", ".join(f"{side:.0f}" for side in sides) + " um")

        # The pin edge must face the core, with its keep-out in front of it
        edge = pin_edge(inst)
        if edge == "bottom":
            room = (box.yMin() - core.yMin()) / um
        else:
            room = (core.yMax() - box.yMax()) / um
        result(f"pin edge {name}", edge is not None and room >= HALO_RANGE[0],
               f"pins on the {edge} edge, {room:.1f} um of core in front")

        grid = 5
        result(f"grid {name}", box.xMin() % grid == 0 and box.yMin() % grid == 0
               and inst.getPlacementStatus() in ("FIRM", "LOCKED"),
               f"origin ({box.xMin() / um:.3f}, {box.yMin() / um:.3f}) {inst.getPlacementStatus()}")

    # Columns: west macros against the west edge, banks against the east
    # edge, and a middle column free of macros between them
    west_edge = max((inst.getBBox().xMax() + inst.getHalo().xMax() for inst in columns["west"]
                     if inst.getHalo()), default=core.xMin())
    east_edge = min((inst.getBBox().xMin() - inst.getHalo().xMin() for inst in columns["east"]
                     if inst.getHalo()), default=core.xMax())
    in_west = all(inst.getBBox().xMin() == core.xMin() for inst in columns["west"])
    in_east = all(core.xMax() - inst.getBBox().xMax() < 0.48 * um for inst in columns["east"])
    middle = (east_edge - west_edge) / um
    result("columns", in_west and in_east and middle > 0,
           f"west {(west_edge - core.xMin()) / um:.1f}, middle {middle:.1f}, "
           f"east {(core.xMax() - east_edge) / um:.1f} um")

    order = sorted(columns["east"], key=lambda inst: inst.getBBox().yMin())
    names = [macro_role(inst)[1] for inst in order]
    result("bank order", names == ["0", "1", "2", "3"], "south to north " + " ".join(names))

    # No standard cell inside a keep-out
    blocked = []
    for inst in placed_macros:
        box, halo = inst.getBBox(), inst.getHalo()
        if halo is None:
            continue
        blocked.append((box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                        box.xMax() + halo.xMax(), box.yMax() + halo.yMax()))
    intruders = 0
    for inst in placed.getInsts():
        if inst.getMaster().getType() != "CORE":
            continue
        box = inst.getBBox()
        for xl, yl, xh, yh in blocked:
            if box.xMin() < xh and xl < box.xMax() and box.yMin() < yh and yl < box.yMax():
                intruders += 1
                break
    result("keep-outs clear", intruders == 0, f"{intruders} cells inside SRAM keep-outs")


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

def check_pins(placed):
    die = placed.getDieArea()
    wrong = []
    counts = {}
    for bterm in placed.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        expected = next((side for pattern, side in PIN_SIDES if re.search(pattern, name)), None)
        pins = bterm.getBPins()
        if not pins:
            wrong.append(f"{name} unplaced")
            continue
        box = pins[0].getBBox()
        layer = pins[0].getBoxes()[0].getTechLayer().getName()
        side = ("west" if box.xMin() <= die.xMin() else "east" if box.xMax() >= die.xMax()
                else "south" if box.yMin() <= die.yMin() else "north" if box.yMax() >= die.yMax()
                else "inside")
        if side != expected or layer not in SIGNAL_LAYERS:
            wrong.append(f"{name} on {side} {layer}, expected {expected}")
        counts[side] = counts.get(side, 0) + 1
    for line in wrong[:10]:
        print(f"      {line}")
    result("pin sides", not wrong,
           ", ".join(f"{side} {count}" for side, count in sorted(counts.items())))


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(inst):
    return re.match(r"sg13g2_(buf|inv)_", inst.getMaster().getName()) is not None


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        upstream = inst.findITerm("CLK") or inst.findITerm("A")
        if upstream is None:
            return inst.getName()
        net = upstream.getNet()
    return None


def scan_loads(net):
    """Scan inputs, latch inputs and scan outputs reached through buffers"""
    found = []
    stack = [net]
    while stack:
        current = stack.pop()
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out"):
                found.append(bterm)
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            if pin == "SCD" or (pin == "D" and inst.findITerm("GATE_N")):
                found.append(iterm)
            elif is_buffer(inst):
                output = next(t for t in inst.getITerms() if t.isOutputSignal())
                if output.getNet():
                    stack.append(output.getNet())
    return found


def first_stage(inst, domains):
    """D from another clock's register within four gates, or from a constant"""
    own = domains[inst.getName()]
    nets = [inst.findITerm("D").getNet()]
    for _ in range(4):
        upstream = []
        for net in nets:
            if net is None:
                return True
            source = driver(net)
            if source is None:
                continue
            other = source.getInst()
            if other.getMaster().getName() in ("sg13g2_tielo", "sg13g2_tiehi"):
                return True
            if other.getName() in domains:
                if domains[other.getName()] != own:
                    return True
                continue
            if other.getMaster().isSequential() or other.getMaster().getType() == "BLOCK":
                continue
            upstream += [iterm.getNet() for iterm in other.getITerms() if iterm.isInputSignal()]
        nets = upstream
    return False


def check_chains(placed):
    flops = [inst for inst in placed.getInsts() if inst.findITerm("SCD") and inst.findITerm("CLK")]
    domains = {inst.getName(): clock_root(inst.findITerm("CLK")) for inst in flops}
    chains = []
    problems = []
    seen = set()
    for index in range(SCAN_CHAINS):
        port = placed.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            problems.append(f"scan_in[{index}] missing")
            continue
        chain = []
        net = port.getNet()
        while True:
            loads = scan_loads(net)
            if len(loads) != 1:
                problems.append(f"chain {index} forks or breaks after {len(chain)} cells")
                break
            load = loads[0]
            if isinstance(load, odb.dbBTerm):
                if load.getName() != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on {load.getName()}")
                break
            inst = load.getInst()
            if inst.getName() in seen:
                problems.append(f"chain {index} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            chain.append(inst)
            net = inst.findITerm("Q").getNet()
        chains.append(chain)

    lengths = [sum(1 for inst in chain if inst.findITerm("SCD")) for chain in chains]
    stitched = sum(lengths)
    result("scan chains", len(chains) == SCAN_CHAINS and not problems,
           f"{len(chains)} chains" + ("" if not problems else "; " + "; ".join(problems[:4])))
    result("scan coverage", stitched == len(flops), f"{stitched} of {len(flops)} flops on chains")
    result("scan balance", lengths and max(lengths) - min(lengths) <= 1,
           "lengths " + " ".join(str(length) for length in lengths))

    # hclk flops lead one chain, behind a lockup latch
    hclk_chains = [chain for chain in chains
                   if any(domains.get(inst.getName()) == "hclk" for inst in chain)]
    lockup_ok = False
    if len(hclk_chains) == 1:
        chain = hclk_chains[0]
        kinds = ["latch" if inst.findITerm("GATE_N") else domains[inst.getName()] for inst in chain]
        head = kinds.count("hclk")
        lockup_ok = (kinds[:head] == ["hclk"] * head and kinds[head:head + 1] == ["latch"]
                     and all(kind == "clk" for kind in kinds[head + 1:]))
    hclk_total = sum(1 for domain in domains.values() if domain == "hclk")
    result("hclk chain head", hclk_total == 0 or lockup_ok,
           f"{hclk_total} hclk flops in {len(hclk_chains)} chain(s), lockup latch between domains")

    bad_ends = [chain[-1].getName() for chain in chains if chain and first_stage(chain[-1], domains)]
    result("chain ends", not bad_ends,
           "no chain ends on a synchronizer's first stage" if not bad_ends else " ".join(bad_ends))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="database before scan and repair")
    parser.add_argument("--placed", required=True, help="placed database")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    args = parser.parse_args()

    floorplan = load(args.floorplan)
    placed = load(args.placed)
    settings = read_settings(args.settings)
    um = placed.getDbUnitsPerMicron()

    check_outline(floorplan, placed, settings, um)
    check_macros(placed, um)
    check_pins(placed)
    check_chains(placed)

    if failures:
        print(f"check_floorplan: {len(failures)} failed: {' '.join(failures)}")
        sys.exit(1)
    print("check_floorplan: all checks passed")


if __name__ == "__main__":
    main()
