# Draws the boxes written by flow/save_image.tcl into a PNG (klayout -b -r)
import pya

boxes_path = BOXES  # noqa: F821 (set by klayout -rd)
image_path = IMAGE  # noqa: F821
width = int(WIDTH)  # noqa: F821

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
kinds = ["die", "cell", "flop", "macro", "block", "pin"]
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(kinds)}
with open(boxes_path) as boxes:
    for line in boxes:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (int(value) for value in numbers)
        if kind == "pin":
            grow = 400
            x0, y0, x1, y1 = x0 - grow, y0 - grow, x1 + grow, y1 + grow
        top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
styles = {
    "die": (0x202020, 0x000000, 1),
    "cell": (0x3a6ea5, 0x3a6ea5, 1),
    "flop": (0xe0a030, 0xe0a030, 1),
    "macro": (0xc04040, 0xc04040, 1),
    "block": (0x50a050, 0x50a050, 1),
    "pin": (0x000000, 0x000000, 1),
}
for kind in kinds:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{kinds.index(kind) + 1}/0@{index + 1}"
    frame, fill, _ = styles[kind]
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = {"die": 1, "macro": 5, "block": 9}.get(kind, 0)
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = top.dbbox().enlarged(2.0, 2.0)
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(image_path, width, height)
