import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, png_file = sys.argv[1:3]

# layers from the bottom up, with fill colour, frame colour and dither pattern (0 solid, 1 hollow)
layers = [
    ("row gaps", 0xF3EDC8, 0xF3EDC8, 0),
    ("keep-outs", 0xB0B0B0, 0x909090, 5),
    ("flow map", 0x4A7BD0, 0x4A7BD0, 0),
    ("host table", 0x2E9E5B, 0x2E9E5B, 0),
    ("range lists", 0xD08A2E, 0xD08A2E, 0),
    ("straps", 0xFFFFFF, 0xFFFFFF, 2),
    ("core", 0x808080, 0x808080, 1),
    ("die", 0x000000, 0x000000, 1),
    ("desc", 0x7030A0, 0x7030A0, 0),
    ("verdict", 0xE00000, 0xE00000, 0),
    ("lease", 0x008080, 0x008080, 0),
    ("control", 0x606000, 0x606000, 0),
    ("clock", 0x000000, 0x000000, 0),
    ("scan", 0xE000E0, 0xE000E0, 0),
    ("labels", 0x000000, 0x000000, 0),
]
macro_layers = {"fakeram7_2048x39": "flow map", "fakeram7_256x256": "host table", "fakeram_256x128": "range lists"}
pin_groups = {"desc", "verdict", "lease", "control", "clock", "scan"}

# fields after the kind: names, then four corners in um
fields = {"die": 0, "core": 0, "gap": 0, "keepout": 1, "strap": 1, "pin": 2, "macro": 2}

picture = db.Layout()
picture.dbu = 0.001
top = picture.create_cell("sav")
indices = {name: picture.layer(number, 0) for number, (name, fill, frame, pattern) in enumerate(layers, start=1)}
die = None
count = 0


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


with open(shapes_file) as text:
    for number, line in enumerate(text, start=1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        names = fields.get(kind)
        if names is None or len(words) < 5 + names:
            fail(f"{shapes_file}:{number}: cannot parse: {line.strip()}")
        try:
            corners = [float(word) for word in words[1 + names:5 + names]]
        except ValueError:
            fail(f"{shapes_file}:{number}: cannot parse: {line.strip()}")
        box = db.DBox(*corners)
        extra = words[5 + names:]
        if kind == "macro":
            name, master = words[1:3]
            if len(extra) != 1:
                fail(f"{shapes_file}:{number}: cannot parse: {line.strip()}")
            if master not in macro_layers:
                fail(f"{shapes_file}:{number}: unknown macro kind: {line.strip()}")
            layer = macro_layers[master]
            label = db.DText(name, db.DTrans(box.center()))
            label.halign = db.HAlign.HAlignCenter
            label.valign = db.VAlign.VAlignCenter
            top.shapes(indices["labels"]).insert(label)
        elif extra:
            fail(f"{shapes_file}:{number}: cannot parse: {line.strip()}")
        elif kind == "pin":
            layer = words[1]
            if layer not in pin_groups:
                fail(f"{shapes_file}:{number}: unknown pin group: {line.strip()}")
            # Pins are 24 nm wide, so each is drawn 4 um across to show at the picture's scale.
            box = box.enlarged(2.0, 2.0)
        else:
            layer = {"gap": "row gaps", "keepout": "keep-outs", "strap": "straps"}.get(kind, kind)
        if kind == "die":
            die = box
        top.shapes(indices[layer]).insert(box)
        count += 1

if count == 0:
    fail(f"no shapes in {shapes_file}")
if die is None:
    fail(f"no die outline in {shapes_file}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("default-text-size", "7")
view.show_layout(picture, True)

styles = {picture.get_info(indices[name]).layer: (name, fill, frame, pattern) for name, fill, frame, pattern in layers}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    name, fill, frame, pattern = styles[properties.source_layer]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.text_color = frame
    properties.dither_pattern = pattern
    properties.width = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.max_hier()
width = 1000
margin = die.width() / 100
height = round(width * (die.height() + 2 * margin) / (die.width() + 2 * margin))
view.zoom_box(die.enlarged(margin, margin))
view.save_image(png_file, width, height)
print(f"wrote {png_file} from {count} shapes")
