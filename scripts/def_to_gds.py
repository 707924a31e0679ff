import argparse
import re
import sys

import klayout.db as kdb
import odb

parser = argparse.ArgumentParser(description="stream the final database to GDS")
parser.add_argument("--odb", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) naming the LEF files")
parser.add_argument("--top", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
parser.add_argument("--allow-empty", default="", help="masters that may stay without a layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# placement, pins, supply grid and vias from the DEF
# KLayout's DEF reader joins a path whose first or last segment is shorter than half the
# wire width and keeps only that end's extension, so it can lose the default extension of
# the point before. The signal wires are therefore not taken from the DEF, but drawn from
# the database segment by segment.
tech = kdb.Technology()
tech.load(args.tech)
options = tech.load_layout_options
config = options.lefdef_config
config.produce_routing = False
layers = {}
for line in config.layer_map.to_string().splitlines():
    found = re.fullmatch(r"\s*'?(\w+) : (\d+)/(\d+)'?\s*", line)
    if found:
        layers[found[1]] = (int(found[2]), int(found[3]))

layout = kdb.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)

# signal wires from the database
database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
scale = round(1 / (layout.dbu * block.getDbUnitsPerMicron()))
indices = {}


def draw(layer, x1, y1, x2, y2):
    name = layer.getName()
    if name not in indices:
        indices[name] = layout.layer(*layers[name])
    top.shapes(indices[name]).insert(kdb.Box(x1 * scale, y1 * scale, x2 * scale, y2 * scale))


path = odb.dbWirePath()
shape = odb.dbWirePathShape()
segments = 0
patches = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue

    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                box = shape.shape.getBox()
                draw(shape.layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
                segments += 1

    # The path iterator skips the router's patches, and the decoder's getRect has no Python
    # binding, so a patch's four offsets are read from the wire's data after its opcode.
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            draw(decoder.getLayer(), x + x1, y + y1, x + x2, y + y2)
            patches += 1
print(f"def_to_gds: {segments} wire segments and {patches} patches drawn from {args.odb}")

# cell layouts in place of the LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for library in args.gds:
    layout.read(library)

output = kdb.Layout()
output.dbu = layout.dbu
output.create_cell(args.top).copy_tree(top)
errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in output.each_cell():
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        print(f"def_to_gds: error: {cell.name} has no layout")
        errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"def_to_gds: error: {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)
output.write(args.out)
print(f"def_to_gds: wrote {args.out}")
