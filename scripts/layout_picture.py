# ----------------------------------------------------------------------
# layout_picture.py    placed layout as a small PNG
# ----------------------------------------------------------------------

# Run as: klayout -zz -r scripts/layout_picture.py -rd shapes=FILE -rd png=FILE
import pya

# unit colours follow the data flow, west to east
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
           0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f, 0x393b79, 0x637939,
           0x8c6d31, 0x843c39, 0x7b4173, 0xff9896, 0xe6550d, 0x31a354]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tundra_elenc")
layers = {}
order = []


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
        order.append(name)
    return layers[name]


units = {}
with open(shapes) as text:
    for line in text:
        kind, name, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "cell":
            x, y = box.center().x, box.center().y
            units.setdefault(name, [0.0, 0])
            units[name][0] += x
            units[name][1] += 1
            key = "unit " + name
        else:
            key = kind
        top.shapes(layer(key)).insert(box)

# each unit's colour by the mean x of its cells, so neighbours differ
ranked = sorted((unit for unit in units if unit != "top"), key=lambda unit: units[unit][0] / units[unit][1])
colour = {"unit " + unit: palette[index % len(palette)] for index, unit in enumerate(ranked)}
colour["unit top"] = 0xb0b0b0

# legend column east of the die: one swatch and label a unit, west to
# east, then the macros, the channel and the M7 wires
die = top.dbbox()
entries = [("unit " + unit, unit) for unit in ranked]
entries += [("unit top", "top level, taps"), ("macro", "SRAM macro"),
            ("keepout", "macro keep-out"), ("channel", "reserved M7 channel"),
            ("m7wire", "signal wire on M7")]
step = die.height() / (len(entries) + 1)
left = die.right + 6.0
for row, (key, label) in enumerate(entries):
    y = die.top - (row + 1) * step
    top.shapes(layer(key)).insert(pya.DBox(left, y, left + 0.6 * step, y + 0.6 * step))
    text = pya.DText(label, left + 0.9 * step, y + 0.3 * step)
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(layer("legend")).insert(text)

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.clear_layers()
view.active_cellview_index = index
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("default-text-size", "%.3f" % (0.45 * step))
view.set_config("text-color", "#000000")

style = {
    "die":     (0x000000, 0xffffff, 1, 2),
    "macro":   (0x202020, 0x606060, 0, 2),
    "keepout": (0x909090, 0xd0d0d0, 5, 1),
    "channel": (0xc00000, 0xc00000, 9, 3),
    "pin":     (0x000000, 0x000000, 0, 1),
    "m7wire":  (0x000000, 0x000000, 0, 1),
    "legend":  (0x000000, 0x000000, 0, 1),
}
for name in order:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (order.index(name) + 1, index + 1)
    if name in style:
        frame, fill, pattern, width = style[name]
    else:
        frame, fill, pattern, width = colour[name], colour[name], 0, 0
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    node.width = width
    node.name = name
    view.insert_layer(view.end_layers(), node)

view.max_hier()
frame = top.dbbox().enlarged(2.0, 2.0)
frame.right = die.right + 60.0
view.zoom_box(frame)
width = 900
height = int(width * frame.height() / frame.width())
view.save_image(png, width, height)
