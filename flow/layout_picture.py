import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# groups from the bottom up, with colour and path width in um
groups = [
    ("die", 0x000000, None),
    ("cells", 0xDADADA, None),
    ("flow map", 0x4A7BD0, None),
    ("host table", 0x2E9E5B, None),
    ("range lists", 0xD08A2E, None),
    ("clock tree", 0xE8A0A0, 0.3),
    ("taps", 0x1030C0, 1.0),
    ("feeds", 0xC000C0, 1.4),
    ("trunk", 0xD00000, 2.0),
    ("labels", 0x000000, None),
]
macro_groups = {"fakeram7_2048x39": "flow map", "fakeram7_256x256": "host table", "fakeram_256x128": "range lists"}
bank_names = {"g_flow": "fm", "g_host": "hb", "g_range": "rb"}
physical = re.compile(r"(TAPCELL|FILLER|DECAP)")

# The trunk and branches, the feeds (splitter, feed and delay nets) and the tap nets are drawn by their names; the tree
# below the taps is drawn faint.
net_groups = [("clknet_trunk_", "trunk"), ("clknet_branch_", "trunk"), ("clknet_split_", "feeds"),
              ("clknet_feed_", "feeds"), ("clknet_delay_", "feeds"), ("clknet_tap_", "taps"), ("clknet_", "clock tree")]

sizes = {}
for lef in glob.glob(os.path.join(platform, "lef", "*.lef")):
    with open(lef) as text:
        master = None
        for line in text:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
                master = None

picture = db.Layout()
picture.dbu = 0.001
top = picture.create_cell("sav")
layers = {name: picture.layer(number, 0) for number, (name, colour, width) in enumerate(groups, start=1)}
widths = {name: width for name, colour, width in groups}


def points_of(words):
    points = []
    index = 0
    while index < len(words):
        if words[index] == "RECT":
            index += 7
            continue
        if words[index] == "(":
            close = words.index(")", index)
            x, y = words[index + 1:index + 3]
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            index = close + 1
            continue
        index += 1
    return points


def add_wiring(group, statement):
    width = int(widths[group] * 1000)
    parts = re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\b", statement)[1:]
    for part in parts:
        points = points_of(part.split())
        for begin, end in zip(points, points[1:]):
            if begin != end:
                top.shapes(layers[group]).insert(db.Path([db.Point(*begin), db.Point(*end)], width, width // 2, width // 2))


section = None
units = 1000
statement = None
group = None
with open(def_file) as text:
    for line in text:
        if statement is not None:
            statement += " " + line
            if line.rstrip().endswith(";"):
                add_wiring(group, statement.split(";")[0])
                statement = None
            continue
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            top.shapes(layers["die"]).insert(db.Box(*numbers[:4]))
        elif words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = words[1:3]
            if physical.match(master) or master not in sizes:
                continue
            place = words.index("(")
            x, y = int(words[place + 1]), int(words[place + 2])
            width, height = (round(size * units) for size in sizes[master])
            box = db.Box(x, y, x + width, y + height)
            if master in macro_groups:
                top.shapes(layers[macro_groups[master]]).insert(box)
                found = re.match(r"(g_flow|g_host|g_range)\\\[(\d+)\\\]", name)
                if found:
                    label = db.Text(bank_names[found.group(1)] + found.group(2), db.Trans(box.center()))
                    top.shapes(layers["labels"]).insert(label)
            else:
                top.shapes(layers["cells"]).insert(box)
        elif section == "NETS" and words[0] == "-":
            group = next((kind for prefix, kind in net_groups if words[1].startswith(prefix)), None)
            if group is not None:
                statement = line
                if line.rstrip().endswith(";"):
                    add_wiring(group, statement.split(";")[0])
                    statement = None

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "8")
view.show_layout(picture, True)
colours = {picture.get_info(layers[name]).layer: (name, colour) for name, colour, width in groups}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    name, colour = colours[properties.source_layer]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.text_color = colour
    properties.dither_pattern = 1 if name == "die" else 0
    properties.width = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.max_hier()
view.zoom_fit()
die = top.bbox()
view.save_image(png_file, 1200, round(1200 * die.height() / die.width()) + 20)
print(f"wrote {png_file}")
