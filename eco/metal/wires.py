# ==============================================================================
# wires.py: routed wiring of regular nets, read from DEF and written to odb
# ==============================================================================

import re

import odb


class WireError(Exception):
    pass


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

# OpenDB writes one segment, one via or one patch in each ROUTED or NEW
# statement, so only those three forms are read; anything else fails.
POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)"
SEGMENT = re.compile(rf"^(\w+)\s+{POINT}\s+{POINT}$")
VIA = re.compile(rf"^(\w+)\s+{POINT}\s+(\w+)$")
PATCH = re.compile(rf"^(\w+)\s+{POINT}\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)$")


def read_routing(def_file, wanted=None):
    """Elements of each net's routing: ('segment', layer, (x1, y1), (x2, y2), (extension1, extension2)),
    ('via', layer, via, (x, y)) and ('patch', layer, (x, y), (dx1, dy1, dx2, dy2))"""
    nets = {}
    text = open(def_file).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise WireError(f"{def_file} has no NETS section")
    for entry in text[start:end].split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        if wanted is not None and name not in wanted:
            continue
        body = entry.rstrip().rstrip(";")
        routed = body.find("+ ROUTED ")
        elements = []
        if routed >= 0:
            statements = re.split(r"\s+NEW\s+", body[routed + len("+ ROUTED "):])
            for statement in statements:
                elements.append(parse_statement(" ".join(statement.split()), name))
        nets[name] = elements
    if wanted is not None and set(wanted) - set(nets):
        raise WireError(f"{def_file} lacks nets {sorted(set(wanted) - set(nets))}")
    return nets


def parse_statement(statement, net):
    found = SEGMENT.match(statement)
    if found:
        layer, x1, y1, extension1, x2, y2, extension2 = found.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        if "*" in (x1, y1):
            raise WireError(f"{net}: segment starts at an unknown point: {statement}")
        extensions = tuple(None if value is None else int(value) for value in (extension1, extension2))
        return ("segment", layer, (int(x1), int(y1)), (int(x2), int(y2)), extensions)
    found = VIA.match(statement)
    if found:
        layer, x, y, extension, via = found.groups()
        if extension is not None:
            raise WireError(f"{net}: via with an extension: {statement}")
        return ("via", layer, via, (int(x), int(y)))
    found = PATCH.match(statement)
    if found:
        layer, x, y, extension, *box = found.groups()
        if extension is not None:
            raise WireError(f"{net}: patch with an extension: {statement}")
        return ("patch", layer, (int(x), int(y)), tuple(int(value) for value in box))
    raise WireError(f"{net}: unread routing statement: {statement}")


# ------------------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------------------

def via_layers(tech, name):
    via = tech.findVia(name)
    if via is None:
        raise WireError(f"no technology via {name}")
    return via, via.getBottomLayer().getName(), via.getTopLayer().getName()


# Nodes are (layer, x, y); a via joins its two layers at one point
def element_nodes(tech, element):
    kind = element[0]
    if kind == "segment":
        return [(element[1],) + element[2], (element[1],) + element[3]]
    if kind == "via":
        _, bottom, top = via_layers(tech, element[2])
        return [(bottom,) + element[3], (top,) + element[3]]
    return [(element[1],) + element[2]]


def element_layers(tech, element):
    if element[0] == "via":
        via, bottom, top = via_layers(tech, element[2])
        cuts = {box.getTechLayer().getName() for box in via.getBoxes()}
        return cuts | {bottom, top}
    return {element[1]}


# ------------------------------------------------------------------------------
# Trimming a lost branch
# ------------------------------------------------------------------------------

def pin_boxes(block, iterms, bterms):
    boxes = []
    for iterm in iterms:
        for layer, box in iterm.getGeometries():
            boxes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bterm in bterms:
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def on_pin(node, boxes):
    layer, x, y = node
    return any(layer == box[0] and box[1] <= x <= box[3] and box[2] <= y <= box[4] for box in boxes)


def on_segment(node, element):
    layer, x, y = node
    (x1, y1), (x2, y2) = element[2], element[3]
    return layer == element[1] and min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)


# A segment that another element joins between its ends is split there, so
# that pruning can shorten it
def split_segments(tech, elements):
    nodes = {node for element in elements if element[0] != "patch" for node in element_nodes(tech, element)}
    result = []
    for element in elements:
        if element[0] != "segment":
            result.append(element)
            continue
        layer, start, end, (first, last) = element[1:]
        inner = sorted({(x, y) for (node_layer, x, y) in nodes
                        if node_layer == layer and on_segment((node_layer, x, y), element)
                        and (x, y) not in (start, end)},
                       key=lambda point: abs(point[0] - start[0]) + abs(point[1] - start[1]))
        points = [start] + inner + [end]
        for index in range(len(points) - 1):
            extensions = (first if index == 0 else None, last if index == len(points) - 2 else None)
            result.append(("segment", layer, points[index], points[index + 1], extensions))
    return result


def trim(tech, elements, kept_boxes, lost_boxes, net):
    """Removes every dangling branch that ends off the net's remaining pins, and
    returns the elements kept and those removed"""
    elements = split_segments(tech, elements)
    alive = list(range(len(elements)))
    while True:
        degree = {}
        for index in alive:
            element = elements[index]
            if element[0] == "patch":
                continue
            for node in element_nodes(tech, element):
                degree[node] = degree.get(node, 0) + 1
        removed = []
        for index in alive:
            element = elements[index]
            if element[0] == "patch":
                continue
            ends = [node for node in element_nodes(tech, element)
                    if degree[node] == 1 and not on_pin(node, kept_boxes)]
            if ends:
                removed.append(index)
        if not removed:
            break
        alive = [index for index in alive if index not in removed]
    nodes = {node for index in alive if elements[index][0] != "patch"
             for node in element_nodes(tech, elements[index])}
    alive = [index for index in alive
             if elements[index][0] != "patch" or element_nodes(tech, elements[index])[0] in nodes]
    for node in nodes:
        if on_pin(node, lost_boxes) and not on_pin(node, kept_boxes):
            raise WireError(f"{net}: the trimmed wiring still reaches a pin that the net lost at {node}")
    kept = [elements[index] for index in alive]
    dropped = [elements[index] for index in range(len(elements)) if index not in alive]
    return kept, dropped


# ------------------------------------------------------------------------------
# Writing to odb
# ------------------------------------------------------------------------------

def encode(net, elements):
    block = net.getBlock()
    tech = block.getDataBase().getTech()
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    if not elements:
        return
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for element in elements:
        layer = tech.findLayer(element[1])
        if layer is None:
            raise WireError(f"no layer {element[1]}")
        encoder.newPath(layer, "ROUTED")
        if element[0] == "segment":
            for point, extension in zip(element[2:4], element[4]):
                if extension is None:
                    encoder.addPoint(*point)
                else:
                    encoder.addPoint(*point, extension)
        elif element[0] == "via":
            encoder.addPoint(*element[3])
            encoder.addTechVia(via_layers(tech, element[2])[0])
        else:
            encoder.addPoint(*element[2])
            encoder.addRect(*element[3])
    encoder.end()


# Special wiring of a held net: the segments' and vias' shapes as odb draws
# them, and the patches, which its path iterator leaves out
def hold(net, patches):
    tech = net.getBlock().getDataBase().getTech()
    special = odb.dbSWire_create(net, "FIXED")
    count = 0
    wire = net.getWire()
    if wire is not None:
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    x, y = box.getViaXY()
                    odb.dbSBox_create(special, box.getTechVia() or box.getVia(), x, y, "NONE")
                else:
                    odb.dbSBox_create(special, shape.layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
                count += 1
        odb.dbWire_destroy(wire)
    for _, layer, (x, y), (dx1, dy1, dx2, dy2) in patches:
        odb.dbSBox_create(special, tech.findLayer(layer), x + dx1, y + dy1, x + dx2, y + dy2, "NONE")
        count += 1
    net.setSpecial()
    return count
