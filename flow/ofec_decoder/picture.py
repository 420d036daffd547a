# Layout picture of the top, drawn by KLayout from picture.tcl's outlines
import pya

order = ["die", "engine", "tap", "cell", "keep_out", "clock", "pin", "VDD", "VSS"]
look = {
    "die": (0x000000, 0xffffff, 1),
    "engine": (0x606060, 0xdde6f0, 0),
    "tap": (0xa0a0a0, 0xa0a0a0, 0),
    "cell": (0x1a7f1a, 0x2ca02c, 0),
    "keep_out": (0xd02020, 0xd02020, 9),
    "clock": (0xe08000, 0xe08000, 0),
    "pin": (0x0000c0, 0x0000c0, 0),
    "VDD": (0xd62728, 0xd62728, 1),
    "VSS": (0x1f4fd6, 0x1f4fd6, 1),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ofec_decoder")
layers = {name: layout.layer(pya.LayerInfo(number + 1, 0, name)) for number, name in enumerate(order)}

for line in open(dump):
    kind, *box = line.split()
    top.shapes(layers[kind]).insert(pya.DBox(*[float(value) for value in box]))

# Bump pads from the grid step's report, 25 um across
for line in open(bumps).read().splitlines()[1:]:
    _, net, x, y, *_ = line.split()
    x, y = float(x), float(y)
    pad = pya.DBox(x - 12.5, y - 12.5, x + 12.5, y + 12.5)
    top.shapes(layers[net]).insert(pya.DPolygon.ellipse(pad, 48))

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.clear_layers()
for name in order:
    frame, fill, pattern = look[name]
    node = pya.LayerPropertiesNode()
    node.source = f"{order.index(name) + 1}/0@{index + 1}"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    node.width = 2 if name in ("VDD", "VSS") else 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()

area = top.dbbox().enlarged(3, 3)
width = 600
height = int(width * area.height() / area.width())
view.resize(width, height)
view.zoom_box(area)
view.save_image(out, width, height)
