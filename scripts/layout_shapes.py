# ==========================================================================
# layout_shapes.py : cell boxes by unit and wire density
# ==========================================================================
# Run as: openroad -python -no_splash scripts/layout_shapes.py --db FILE --out FILE [--wires]

import argparse
import collections
import math
import os

import odb

import units


# openroad -python prints a traceback for sys.exit, so leave through os._exit
def fail(message):
    print(f"FAIL layout-shapes: {message}", flush=True)
    os._exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--wires", action="store_true")
args = parser.parse_args()

# read_db aborts the process on a missing file, so check first
if not os.access(args.db, os.R_OK):
    fail(f"no database {args.db}")
database = odb.dbDatabase.create()
odb.read_db(database, args.db)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"{args.db} holds no block")
block = chip.getBlock()
units_per_um = block.getDbUnitsPerMicron()


def microns(value):
    return value / units_per_um


# ==========================================================================
# Unit of every cell
# ==========================================================================

assignment = units.assign(block)
category = assignment.category
macros = assignment.macros
untraced = assignment.untraced
if not category:
    fail(f"{args.db} holds no standard cells")


# ==========================================================================
# Wire density
# ==========================================================================

# A bin is about three pixels of a picture 900 pixels wide.
die = block.getDieArea()
bin_um = max(1, round(microns(die.xMax() - die.xMin()) / 300))
columns = math.ceil(microns(die.xMax() - die.xMin()) / bin_um)
rows = math.ceil(microns(die.yMax() - die.yMin()) / bin_um)
density = [[0.0] * columns for _ in range(rows)]
wire_length = collections.Counter()


def add_length(fixed, start, end, horizontal):
    position = start
    while position < end:
        index = int(position // bin_um)
        stop = min(end, (index + 1) * bin_um)
        if horizontal:
            column, row = index, int(fixed // bin_um)
        else:
            column, row = int(fixed // bin_um), index
        if 0 <= row < rows and 0 <= column < columns:
            density[row][column] += stop - position
        position = stop


if args.wires:
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK") or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if not shape.shape.isSegment():
                    continue
                box = shape.shape.getBox()
                x0 = microns(box.xMin() - die.xMin())
                x1 = microns(box.xMax() - die.xMin())
                y0 = microns(box.yMin() - die.yMin())
                y1 = microns(box.yMax() - die.yMin())
                if x1 - x0 >= y1 - y0:
                    extension = (y1 - y0) / 2
                    add_length((y0 + y1) / 2, x0 + extension, x1 - extension, True)
                else:
                    extension = (x1 - x0) / 2
                    add_length((x0 + x1) / 2, y0 + extension, y1 - extension, False)
                wire_length[shape.layer.getName()] += max(x1 - x0, y1 - y0) - 2 * extension

# Density is wire length over the track length of every routing layer up
# to the highest one that carries a signal wire.
capacity = 0.0
if wire_length:
    routing = [layer for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    top = max(layer.getRoutingLevel() for layer in routing if layer.getName() in wire_length)
    for layer in routing:
        if layer.getRoutingLevel() <= top and layer.getPitch() > 0:
            capacity += bin_um * bin_um / microns(layer.getPitch())


# ==========================================================================
# Shapes file
# ==========================================================================

counts = collections.Counter()
with open(args.out, "w") as out:
    out.write(f"die {microns(die.xMin()):.2f} {microns(die.yMin()):.2f} "
              f"{microns(die.xMax()):.2f} {microns(die.yMax()):.2f}\n")
    for inst in macros:
        box = inst.getBBox()
        label = inst.getName().removesuffix(".u_macro").rsplit(".", 1)[-1]
        out.write(f"macro {label} {microns(box.xMin()):.2f} {microns(box.yMin()):.2f} "
                  f"{microns(box.xMax()):.2f} {microns(box.yMax()):.2f}\n")
    for inst in block.getInsts():
        name = category.get(inst.getId())
        if name is None:
            continue
        counts[name] += 1
        box = inst.getBBox()
        out.write(f"cell {name} {microns(box.xMin()):.2f} {microns(box.yMin()):.2f} "
                  f"{microns(box.xMax()):.2f} {microns(box.yMax()):.2f}\n")
    for name, count in sorted(counts.items()):
        out.write(f"count {name} {count}\n")
    if capacity > 0.0:
        out.write(f"density {bin_um:g} {columns} {rows}\n")
        for row in density:
            out.write(" ".join(f"{1000 * length / capacity:.0f}" for length in row) + "\n")

print(f"database         {args.db}")
print(f"macros           {len(macros):8d}")
for name, count in sorted(counts.items()):
    print(f"{name:16s} {count:8d}")
print(f"logic untraced   {untraced:8d}")
if args.wires and not wire_length:
    print("signal wire      none, so no routing density")
elif args.wires:
    print(f"signal wire      {sum(wire_length.values()):8.0f} um")
    for name, length in sorted(wire_length.items()):
        print(f"  {name:14s} {length:8.0f} um")
