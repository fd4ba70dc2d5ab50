import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_2048x39.lef",
    "fakeram7_256x256.lef",
    "fakeram_256x128.lef",
)]
gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
black_boxes = re.compile(r"fakeram")

# layer map and reader options of the platform
# The LEF paths are given absolute, since the technology file counts them from the DEF's folder and loses the vias
# without an error when they are not found.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell("sav")

# joined wires
# The reader joins a wire into one path when its first or last segment is shorter than the extension, and the
# inner points then lose their half-width extension. Each segment of such a path is added back as the DEF gives it.
for layer in layout.layer_indexes():
    shapes = top.shapes(layer)
    joined = [(shape.path, shape.prop_id) for shape in shapes.each(pya.Shapes.SPaths) if shape.path.num_points() > 2]
    for path, prop_id in joined:
        points = list(path.each_point())
        half = path.width // 2
        for index in range(len(points) - 1):
            begin = path.bgn_ext if index == 0 else half
            end = path.end_ext if index == len(points) - 2 else half
            shapes.insert(pya.Path(points[index:index + 2], path.width, begin, end), prop_id)

# The cells keep only their names from the LEF, and take their layout from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files:
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell("sav")
result_top.copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not black_boxes.match(cell.name):
        print(f"cell {cell.name} has no layout in the kit's GDS")
        errors += 1
    if cell.name != "sav" and cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed")
        errors += 1
if errors:
    raise SystemExit(f"stream failed: {errors}")
result.write(gds_file)
print(f"wrote {gds_file} with {result.cells()} cells")

# picture
if "picture" in globals():
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(gds_file, True)
    view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
    view.set_config("text-visible", "false")

    # Only the signal layers are shown, since the M8 and M9 straps cover the whole block.
    shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current().dup()
        properties.visible = (properties.source_layer, properties.source_datatype) in shown
        view.set_layer_properties(layers, properties)
        layers.next()
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 1250, 1000)
    print(f"wrote {picture}")
