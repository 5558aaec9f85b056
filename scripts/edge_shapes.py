# ----------------------------------------------------------------------
# edge_shapes.py    routed shapes near the outline, for the abstract
# ----------------------------------------------------------------------
# Run as: EDGE_DB=6_final.odb EDGE_OUT=FILE openroad -python -exit scripts/edge_shapes.py
# Writes 'shape LAYER X0 Y0 X1 Y1 NET' in database units for every wire,
# via and special wire on M4 and M5 within 0.5 um of the outline, where
# the abstract opens its obstructions at the pins.

import os
import sys

import odb

LAYERS = ("M4", "M5")
BAND_UM = 0.5

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["EDGE_DB"])
block = db.getChip().getBlock()
die = block.getDieArea()
band = int(round(BAND_UM * block.getDbUnitsPerMicron()))


def near_edge(x0, y0, x1, y1):
    return (x0 < die.xMin() + band or y0 < die.yMin() + band or
            x1 > die.xMax() - band or y1 > die.yMax() - band)


# wires and special wires; a path shape is read before the next one
# overwrites it
def keep_box(layer, box, net, lines):
    if layer in LAYERS and near_edge(*box):
        lines.append("shape %s %d %d %d %d %s" % ((layer,) + box + (net.getName(),)))


# a via as its boxes on each layer, placed where the via stands
def keep(shape, net, lines):
    if not shape.isVia():
        keep_box(shape.getTechLayer().getName(),
                 (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), net, lines)
        return
    via = shape.getTechVia()
    if via is None:
        via = shape.getBlockVia() if isinstance(shape, odb.dbSBox) else shape.getVia()
    frame = via.getBBox()
    dx = shape.xMin() - frame.xMin()
    dy = shape.yMin() - frame.yMin()
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None:
            keep_box(layer.getName(), (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy),
                     net, lines)


lines = []
for net in block.getNets():
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                keep(piece.shape, net, lines)
    for special in net.getSWires():
        for shape in special.getWires():
            keep(shape, net, lines)

if not lines:
    sys.exit("edge_shapes: no M4 or M5 shape near the outline")
with open(os.environ["EDGE_OUT"], "w") as out:
    out.write("\n".join(sorted(lines)) + "\n")
print("edge_shapes: %d shapes within %.1f um of the outline" % (len(lines), BAND_UM))
