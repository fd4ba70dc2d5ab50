import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1:3]

groups = {
    "flow map": 0x4A7BD0,
    "host table": 0x2E9E5B,
    "range lists": 0xD08A2E,
    "logic": 0xA0A0A0,
    "buffers": 0x9060C0,
    "flops": 0xC03030,
    "clock gates": 0x000000,
    "pins": 0x00A0A0,
    "die": 0x000000,
}


def group_of(master):
    if master in ("die", "pin"):
        return "pins" if master == "pin" else "die"
    if master == "fakeram7_2048x39":
        return "flow map"
    if master == "fakeram7_256x256":
        return "host table"
    if master == "fakeram_256x128":
        return "range lists"
    if master.startswith("TAPCELL"):
        return None
    if master.startswith(("SDF", "DFF")):
        return "flops"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("BUF", "HB")):
        return "buffers"
    return "logic"


picture = db.Layout()
picture.dbu = 0.001
cell = picture.create_cell("sav")
layers = {name: picture.layer(number, 0) for number, name in enumerate(groups, start=1)}
with open(boxes_file) as boxes:
    for line in boxes:
        master, *corners = line.split()
        group = group_of(master)
        if group is None:
            continue
        box = db.Box(*(int(value) for value in corners))
        if group == "pins":
            box = box.enlarged(800, 800)
        cell.shapes(layers[group]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)
colours = {picture.get_info(layer).layer: (name, groups[name]) for name, layer in layers.items()}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    name, colour = colours[properties.source_layer]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name in ("die", "flow map", "host table", "range lists") else 0
    properties.width = 2 if name in ("flow map", "host table", "range lists") else 1
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1250, 1000)
