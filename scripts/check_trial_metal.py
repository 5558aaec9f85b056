# ----------------------------------------------------------------------
# check_trial_metal.py    trial top wires against the block's own metal
# ----------------------------------------------------------------------
# Run as: TRIAL_DB=trial_top.odb EDGE_SHAPES=edge_shapes.txt
#         openroad -python -exit scripts/check_trial_metal.py
# The abstract hides the block's wires. This places the block's own M4
# and M5 shapes near its outline (scripts/edge_shapes.py) in each copy and
# holds every top wire on those layers to the minimum spacing from the
# block's shapes of other nets. TRIAL_SHIFT_NM=DX,DY moves the block's
# shapes, which the selftest uses.

import os
import sys

import klayout.db as kdb
import odb

SPACING_NM = {"M4": 24, "M5": 24}
DESIGN     = os.environ.get("DESIGN", "tundra_elenc")


def fail(message):
    print(f"FAIL metal {message}")
    sys.exit(1)


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["TRIAL_DB"])
chip = db.getChip()
if chip is None:
    fail(f"cannot read {os.environ['TRIAL_DB']}")
block = chip.getBlock()
shift_x, shift_y = (int(value) for value in os.environ.get("TRIAL_SHIFT_NM", "0,0").split(","))

# block metal by net
metal = {}
with open(os.environ["EDGE_SHAPES"]) as handle:
    for number, line in enumerate(handle):
        words = line.split()
        if len(words) != 7 or words[0] != "shape":
            fail(f"unread line {number + 1} of {os.environ['EDGE_SHAPES']}")
        x0, y0, x1, y1 = (int(word) for word in words[2:6])
        metal.setdefault(words[1], []).append((kdb.Box(x0, y0, x1, y1).moved(shift_x, shift_y), words[6]))
if not metal:
    fail("no block shapes")

# each copy's shapes in the top, by layer, with the block net's name
placed = {layer: [] for layer in SPACING_NM}
copies = 0
for inst in block.getInsts():
    if inst.getMaster().getName() != DESIGN:
        continue
    copies += 1
    origin_x, origin_y = inst.getOrigin()
    if inst.getOrient() != "R0":
        fail(f"{inst.getName()} is not in R0")
    for layer in SPACING_NM:
        for box, net in metal.get(layer, []):
            placed[layer].append((box.moved(origin_x, origin_y), inst.getName(), net))
if copies != 2:
    fail(f"{copies} copies of the block in the top, expected 2")


# the block net that a top net joins in each copy
def own_nets(net):
    owned = set()
    for iterm in net.getITerms():
        owned.add((iterm.getInst().getName(), iterm.getMTerm().getName()))
    return owned


# top wires against the placed block shapes
checked = 0
near = []
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    owned = own_nets(net)
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            if layer not in SPACING_NM:
                continue
            checked += 1
            top = kdb.Box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            reach = top.enlarged(SPACING_NM[layer], SPACING_NM[layer])
            for box, inst, block_net in placed[layer]:
                if (inst, block_net) in owned or not reach.overlaps(box):
                    continue
                dx = max(0, box.left - top.right, top.left - box.right)
                dy = max(0, box.bottom - top.top, top.bottom - box.top)
                if dx * dx + dy * dy < SPACING_NM[layer] ** 2:
                    near.append(f"{layer} of {net.getName()} and {inst}/{block_net} at "
                                f"x {top.left / 1000:.3f}, y {top.bottom / 1000:.3f} um")

for line in near[:10]:
    print("  " + line)
shapes = sum(len(boxes) for boxes in placed.values())
if checked == 0:
    fail("no top wire on M4 or M5")
verdict = "PASS" if not near else "FAIL"
print(f"{verdict} metal {checked} top wire shapes on M4 and M5 against {shapes} block shapes, "
      f"{len(near)} closer than the minimum spacing to another net")
sys.exit(0 if not near else 1)
