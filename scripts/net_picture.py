#!/usr/bin/env python3
# ==============================================================================
# net_picture.py: picture of a few nets' wiring over the block's outline
# ==============================================================================
#   openroad -python -no_init -exit scripts/net_picture.py --database final.odb
#     --edits edits.txt --output picture.png [--width 1000] [--area X1 Y1 X2 Y2]
#
# Draws the die, the macros and the cells that the nets connect, and each
# net's wiring in its own colour, by way of a scratch GDS that KLayout
# renders ($PYTHON_EXE must have the klayout module).

import argparse
import os
import subprocess
import sys
import tempfile

import odb
from openroad import Design, Tech

COLOURS = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4", "#f032e6",
           "#bfef45", "#fabed4", "#469990", "#dcbeff", "#9a6324", "#fffac8", "#800000",
           "#aaffc3", "#808000", "#ffd8b1", "#000075"]

RENDER = r'''
import sys
import klayout.db as db
import klayout.lay as lay
gds, output, width, count = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
colours = sys.argv[5].split(",")
area = [float(value) for value in sys.argv[6].split(",")] if len(sys.argv) > 6 else None
view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
layout = view.cellview(0).layout()
view.clear_layers()
def add(layer, fill, frame, dither, width=1):
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/0"
    props.fill_color = int(fill.lstrip("#"), 16)
    props.frame_color = int(frame.lstrip("#"), 16)
    props.dither_pattern = dither
    props.width = width
    view.insert_layer(view.end_layers(), props)
add(1, "#202020", "#808080", 1)
add(2, "#404040", "#a0a0a0", 2)
add(3, "#ffffff", "#ffffff", 0)
for index in range(count):
    add(100 + index, colours[index % len(colours)], colours[index % len(colours)], 0, 2)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
if area:
    box = db.DBox(*area)
    view.zoom_box(box)
else:
    view.zoom_fit()
    box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(output, width, height)
'''


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--area", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="window in um; the whole die by default")
    args = parser.parse_args()

    names = []
    for line in open(args.edits):
        fields = line.split()
        if len(fields) != 3:
            continue
        for name in fields[1:]:
            if name != "-" and not name.startswith("spare_g") and name not in names:
                names.append(name)
    if not names:
        print(f"FAIL no net in {args.edits}")
        sys.exit(1)

    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()

    gds_path = tempfile.mktemp(suffix=".gds")
    lines = []
    die = block.getDieArea()
    lines.append(("box", 1, die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    cells = set()
    for name in names:
        net = block.findNet(name)
        if net is None:
            print(f"FAIL no net {name}")
            sys.exit(1)
        for iterm in net.getITerms():
            cells.add(iterm.getInst().getName())
    for inst in block.getInsts():
        box = inst.getBBox()
        if inst.getMaster().isBlock():
            lines.append(("box", 2, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        elif inst.getName() in cells:
            lines.append(("box", 3, box.xMin() - 2000, box.yMin() - 2000, box.xMax() + 2000, box.yMax() + 2000))
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for index, name in enumerate(names):
        wire = block.findNet(name).getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                grow = 1000
                lines.append(("box", 100 + index, box.xMin() - grow, box.yMin() - grow,
                              box.xMax() + grow, box.yMax() + grow))

    # a scratch GDS through KLayout's own writer
    writer = "import sys, klayout.db as db\nlayout = db.Layout()\nlayout.dbu = 0.001\ntop = layout.create_cell('picture')\n"
    writer += "for line in open(sys.argv[1]):\n    layer, x1, y1, x2, y2 = map(int, line.split())\n"
    writer += "    top.shapes(layout.layer(layer, 0)).insert(db.Box(x1, y1, x2, y2))\nlayout.write(sys.argv[2])\n"
    shapes_path = tempfile.mktemp(suffix=".txt")
    with open(shapes_path, "w") as handle:
        for _, layer, x1, y1, x2, y2 in lines:
            handle.write(f"{layer} {x1} {y1} {x2} {y2}\n")
    python = os.environ.get("PYTHON_EXE", "python3")
    subprocess.run([python, "-c", writer, shapes_path, gds_path], check=True)
    env = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    command = [python, "-c", RENDER, gds_path, args.output, str(args.width), str(len(names)), ",".join(COLOURS)]
    if args.area:
        command.append(",".join(str(value) for value in args.area))
    subprocess.run(command, check=True, env=env)
    os.unlink(gds_path)
    os.unlink(shapes_path)
    print(f"net_picture: {len(names)} nets, {len(cells)} cells, written to {args.output}")
    for index, name in enumerate(names):
        print(f"  {COLOURS[index % len(COLOURS)]}  {name}")


if __name__ == "__main__":
    main()
