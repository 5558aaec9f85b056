#!/usr/bin/env python3
# ----------------------------------------------------------------------
# abstract_access.py    opens the abstract's obstructions at signal pins
# ----------------------------------------------------------------------

import math
import re
import sys

import klayout.db as kdb

# pin layer of each edge
EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}

# The obstruction is wider than 25 nm, and the technology LEF says
# USEMINSPACING OBS OFF, so a router spaces a wire from it by the wide-metal
# row of the M4 and M5 SPACINGTABLE, 72 nm. That also covers the 24 nm
# end-of-line spacing and the 48 nm end-of-line keep-out, so the pin is
# grown by 72 nm on every side.
KEEPOUT_UM = {"M4": 0.072, "M5": 0.072}

SUPPLY_USES = {"POWER", "GROUND"}


def fail(message):
    sys.exit(f"abstract_access: {message}")


def to_dbu(text, dbu, what):
    value = float(text) * dbu
    if abs(value - round(value)) > 1e-6:
        fail(f"{what}: {text} is off the {1 / dbu} um grid")
    return int(round(value))


def format_um(value, dbu):
    text = f"{value / dbu:.6f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


# ----------------------------------------------------------------------
# reading
# ----------------------------------------------------------------------
def read_abstract(lines):
    dbu = None
    macro = None
    size = None
    pins = {}
    obstructions = {}
    obs_lines = None

    section = None
    pin = None
    layer = None
    for number, line in enumerate(lines):
        words = line.split()
        where = f"line {number + 1}"
        if not words or words[0].startswith("#"):
            continue

        if words[:2] == ["DATABASE", "MICRONS"]:
            dbu = int(words[2])
        elif words[0] == "MACRO":
            if macro is not None:
                fail(f"{where}: a second macro {words[1]}")
            macro = words[1]
        elif words[0] == "SIZE" and section is None:
            size = (to_dbu(words[1], dbu, where), to_dbu(words[3], dbu, where))
        elif words[0] == "PIN" and section is None:
            if words[1] in pins:
                fail(f"{where}: pin {words[1]} given twice")
            pin = {"name": words[1], "use": None, "ports": 0, "shapes": []}
            pins[words[1]] = pin
            section = "pin"
        elif section == "pin" and words[0] == "END" and len(words) == 2 and words[1] == pin["name"]:
            section = None
        elif section == "pin" and words[0] == "USE":
            pin["use"] = words[1].rstrip(";")
        elif section == "pin" and words[0] == "PORT":
            pin["ports"] += 1
        elif section == "pin" and words[0] == "LAYER":
            layer = words[1]
        elif section == "pin" and words[0] == "RECT":
            pin["shapes"].append((layer, parse_rect(words, dbu, where)))
        elif section == "pin" and words[0] in ("POLYGON", "VIA"):
            fail(f"{where}: pin {pin['name']} has a {words[0]}, only RECT is read")
        elif words == ["OBS"]:
            section = "obs"
            obs_lines = [number, None]
            layer = None
        elif section == "obs" and words == ["END"]:
            section = None
            obs_lines[1] = number
        elif section == "obs" and words[0] == "LAYER":
            layer = words[1]
            if layer in obstructions:
                fail(f"{where}: obstruction layer {layer} given twice")
            obstructions[layer] = []
        elif section == "obs" and words[0] == "RECT":
            if layer is None:
                fail(f"{where}: obstruction RECT before any LAYER")
            obstructions[layer].append(parse_rect(words, dbu, where))
        elif section == "obs":
            fail(f"{where}: unexpected '{line.strip()}' in the obstructions")

    if dbu is None or macro is None or size is None:
        fail("no units, macro or size in the abstract")
    if obs_lines is None or obs_lines[1] is None:
        fail("no complete OBS section in the abstract")
    return dbu, macro, size, pins, obstructions, obs_lines


def parse_rect(words, dbu, where):
    if len(words) != 6 or words[5] != ";":
        fail(f"{where}: cannot read '{' '.join(words)}'")
    x0, y0, x1, y1 = (to_dbu(word, dbu, where) for word in words[1:5])
    if x0 >= x1 or y0 >= y1:
        fail(f"{where}: empty or inverted rectangle")
    return (x0, y0, x1, y1)


# ----------------------------------------------------------------------
# pins
# ----------------------------------------------------------------------
def pin_edge(name, box, size):
    x0, y0, x1, y1 = box
    width, height = size
    if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
        fail(f"pin {name} reaches outside the outline")
    edges = [edge for edge, touches in (("west", x0 == 0), ("east", x1 == width),
                                        ("south", y0 == 0), ("north", y1 == height)) if touches]
    if len(edges) != 1:
        fail(f"pin {name} touches {len(edges)} edges of the outline, expected one")
    return edges[0]


def keepouts(pins, size, dbu):
    holes = {}
    counts = {}
    outline = kdb.Box(0, 0, size[0], size[1])
    for name in sorted(pins):
        pin = pins[name]
        if pin["use"] is None:
            fail(f"pin {name} has no USE")
        if pin["use"] in SUPPLY_USES:
            continue
        if pin["ports"] != 1 or len(pin["shapes"]) != 1:
            fail(f"pin {name} has {pin['ports']} ports and {len(pin['shapes'])} shapes, expected one of each")
        layer, box = pin["shapes"][0]
        edge = pin_edge(name, box, size)
        if layer != EDGE_LAYERS[edge]:
            fail(f"pin {name} on the {edge} edge is on {layer}, expected {EDGE_LAYERS[edge]}")
        grow = int(round(KEEPOUT_UM[layer] * dbu))
        hole = kdb.Box(*box).enlarged(grow, grow) & outline
        holes.setdefault(layer, kdb.Region()).insert(hole)
        counts[(edge, layer)] = counts.get((edge, layer), 0) + 1
    if not holes:
        fail("no signal pin in the abstract")
    return holes, counts


# ----------------------------------------------------------------------
# obstructions
# ----------------------------------------------------------------------
def rectangles(region):
    # the decomposition with fewer rectangles, in a fixed order
    best = None
    for mode in (kdb.Polygon.TD_htrapezoids, kdb.Polygon.TD_vtrapezoids):
        boxes = []
        for polygon in region.merged().each():
            for piece in polygon.decompose_trapezoids(mode):
                if not piece.is_box():
                    fail("an obstruction piece is not a rectangle")
                box = piece.bbox()
                boxes.append((box.left, box.bottom, box.right, box.top))
        boxes.sort()
        if best is None or len(boxes) < len(best):
            best = boxes
    return best


def read_metal(path, size, pins, dbu):
    # The block's own metal near the outline, from scripts/edge_shapes.py.
    # A pin's own net is left open within the pin's keep-out, where the
    # chip's wire joins it; the router finds no access to a pin that its
    # own wire, obstructed, abuts.
    metal = {}
    pieces = {}
    with open(path) as handle:
        for number, line in enumerate(handle):
            words = line.split()
            if len(words) != 7 or words[0] != "shape":
                fail(f"{path} line {number + 1}: cannot read {line.strip()!r}")
            layer, net = words[1], words[6]
            x0, y0, x1, y1 = (int(word) for word in words[2:6])
            if x0 >= x1 or y0 >= y1 or x0 < 0 or y0 < 0 or x1 > size[0] or y1 > size[1]:
                fail(f"{path} line {number + 1}: a shape that is empty or outside the outline")
            shape = kdb.Region(kdb.Box(x0, y0, x1, y1))
            pin = pins.get(net)
            if pin is not None and pin["use"] not in SUPPLY_USES and pin["shapes"][0][0] == layer:
                grow = int(round(KEEPOUT_UM[layer] * dbu))
                shape -= kdb.Region(kdb.Box(*pin["shapes"][0][1]).enlarged(grow, grow))
            metal.setdefault(layer, kdb.Region()).insert(shape)
            pieces.setdefault(layer, []).append((shape, net, min(x1 - x0, y1 - y0)))
    if not metal:
        fail(f"no shapes in {path}")
    return metal, pieces


def pin_ends(pins, size, layer):
    # each signal pin's end on the outline, where the chip's wire joins it
    ends = []
    for name in sorted(pins):
        pin = pins[name]
        if pin["use"] in SUPPLY_USES or pin["shapes"][0][0] != layer:
            continue
        x0, y0, x1, y1 = box = pin["shapes"][0][1]
        edge = pin_edge(name, box, size)
        ends.append((name, {"west": (x0, y0, x0, y1), "east": (x1, y0, x1, y1),
                            "south": (x0, y0, x1, y0), "north": (x0, y1, x1, y1)}[edge]))
    return ends


def distance(first, second):
    dx = max(0, second[0] - first[2], first[0] - second[2])
    dy = max(0, second[1] - first[3], first[1] - second[3])
    return math.hypot(dx, dy)


def cut(obstructions, holes, pins, size, metal, pieces, dbu):
    cut_layers = {}
    for layer, hole in sorted(holes.items()):
        if layer not in obstructions:
            fail(f"signal pins on {layer}, but no obstruction on {layer}")
        before = kdb.Region()
        for box in obstructions[layer]:
            before.insert(kdb.Box(*box))
        before.merge()

        # The keep-outs of neighbouring pins merge, and the block's wires
        # and vias reach into them. Those of other nets stay obstructed,
        # so that the chip places nothing on them.
        pin_region = kdb.Region()
        for name in sorted(pins):
            pin = pins[name]
            if pin["use"] not in SUPPLY_USES and pin["shapes"][0][0] == layer:
                pin_region.insert(kdb.Box(*pin["shapes"][0][1]))
        kept = (metal.get(layer, kdb.Region()) & hole) - pin_region

        # Kept metal merges into the wide obstruction, from which the chip
        # keeps the wide-metal spacing. Where that spacing would reach
        # another pin's end on the edge, the pin could not be joined,
        # though the block's wire there needs only the spacing of its own
        # width. Such a shape is obstructed at its own width instead.
        grow = int(round(KEEPOUT_UM[layer] * dbu))
        ends = pin_ends(pins, size, layer)
        narrow = kdb.Region()
        narrow_boxes = set()
        for shape, net, width in pieces.get(layer, []):
            piece = (shape & hole) - pin_region
            if piece.is_empty():
                continue
            for box in rectangles(piece):
                if any(name != net and distance(box, end) < grow for name, end in ends):
                    narrow_boxes.add((width, box))
                    narrow.insert(kdb.Box(*box))
        after = (before - hole) + (kept - narrow)
        after.merge()
        obstructed = (after + narrow).merged()

        # Every pin must be open on its own layer, from the edge inwards.
        for name in sorted(pins):
            pin = pins[name]
            if pin["use"] in SUPPLY_USES or pin["shapes"][0][0] != layer:
                continue
            if not (obstructed & kdb.Region(kdb.Box(*pin["shapes"][0][1]))).is_empty():
                fail(f"pin {name} is still under the {layer} obstruction")

        # nothing but the keep-outs is opened, and no metal but the pins
        opened = before - obstructed
        if not (opened - hole).is_empty():
            fail(f"{layer}: the cut opens more than the pin keep-outs")
        if not (opened & metal.get(layer, kdb.Region())).is_empty():
            fail(f"{layer}: the cut opens block metal of another net than the pin's")
        cut_layers[layer] = (rectangles(after), before.area() - obstructed.area(), kept.area(),
                             sorted(narrow_boxes))
    return cut_layers


# ----------------------------------------------------------------------
# writing
# ----------------------------------------------------------------------
def write_abstract(lines, obs_lines, cut_layers, dbu, keepout_text):
    out = []
    header_done = False
    layer = None
    for number, line in enumerate(lines):
        if not header_done and not line.startswith("#"):
            out.append(keepout_text)
            header_done = True
        inside = obs_lines[0] < number < obs_lines[1]
        words = line.split()
        if inside and words and words[0] == "LAYER":
            layer = words[1]
            out.append(line)
            if layer in cut_layers:
                for x0, y0, x1, y1 in cut_layers[layer][0]:
                    out.append("     RECT  " + " ".join(format_um(value, dbu) for value in (x0, y0, x1, y1)) + " ;")
                narrow = cut_layers[layer][3]
                for width in sorted({width for width, _ in narrow}):
                    out.append(f"    LAYER {layer} DESIGNRULEWIDTH {format_um(width, dbu)} ;")
                    for _, box in (item for item in narrow if item[0] == width):
                        out.append("     RECT  " + " ".join(format_um(value, dbu) for value in box) + " ;")
            continue
        if inside and words and words[0] == "RECT" and layer in cut_layers:
            continue
        out.append(line)
    return "\n".join(out) + "\n"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: abstract_access.py INPUT.lef EDGE_SHAPES.txt OUTPUT.lef")
    with open(sys.argv[1]) as source:
        lines = source.read().rstrip("\n").split("\n")

    dbu, macro, size, pins, obstructions, obs_lines = read_abstract(lines)
    metal, pieces = read_metal(sys.argv[2], size, pins, dbu)
    holes, counts = keepouts(pins, size, dbu)
    cut_layers = cut(obstructions, holes, pins, size, metal, pieces, dbu)

    keepout_text = "# M4 and M5 are open {} um around each signal pin, but over other nets.".format(
        " and ".join(sorted({format_um(int(round(KEEPOUT_UM[layer] * dbu)), dbu) for layer in cut_layers})))
    if any(narrow for _, _, _, narrow in cut_layers.values()):
        keepout_text += ("\n# Their metal near a pin's end on the edge is obstructed at its own width"
                         "\n# (DESIGNRULEWIDTH), so that the chip can join the pin.")
    text = write_abstract(lines, obs_lines, cut_layers, dbu, keepout_text)
    with open(sys.argv[3], "w") as target:
        target.write(text)

    for (edge, layer), count in sorted(counts.items()):
        print(f"abstract: {count:4d} pins on the {edge:5s} edge, {layer}")
    for layer, (boxes, opened, kept, narrow) in sorted(cut_layers.items()):
        print(f"abstract: {layer} obstruction in {len(boxes)} rectangles, {opened / dbu / dbu:.4f} um2 opened, "
              f"{kept / dbu / dbu:.4f} um2 of block metal kept obstructed in the keep-outs, "
              f"{len(narrow)} rectangles of it near a pin's end at their own width")
    print(f"abstract: {macro} written to {sys.argv[3]}")


if __name__ == "__main__":
    main()
