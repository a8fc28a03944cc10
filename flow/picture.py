# A small picture of a placement for the run records: the die, the SRAMs, the
# standard cells and, given a chain plan, every scan chain as a polyline.
# klayout -zz -r flow/picture.py -rd def_file=BLOCK.def -rd out=BLOCK.png \
#         [-rd plan=plan.json] [-rd size=700]
import glob
import json
import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef")] + glob.glob(
    os.path.join(platform, "lef", "fakeram7_256x32.lef"))
options.lefdef_config.read_lef_with_def = False
# An SRAM abstract has no layout, so its outline gives it a size
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
source = pya.Layout()
source.read(def_file, options)  # noqa: F821 (set by -rd def_file=...)
top = source.top_cell()

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("placement")
die_layer = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
cell_layer = picture.layer(3, 0)
chain_layer = picture.layer(4, 0)

canvas.shapes(die_layer).insert(pya.Box(top.bbox()))
for instance in top.each_inst():
    if not instance.cell.name.startswith(("fakeram", "TAPCELL", "FILLER", "DECAP")):
        canvas.shapes(cell_layer).insert(instance.bbox())

# KLayout leaves an SRAM without a layout as an empty ghost cell, so its box
# comes from the DEF placement and the LEF size; N, S, FN and FS keep it upright
sizes = {}
for lef in options.lefdef_config.lef_files:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
units = 1000.0
for line in open(def_file):  # noqa: F821
    words = line.split()
    if words[:1] == ["UNITS"]:
        units = float(words[3])
    if len(words) > 8 and words[0] == "-" and words[2] in sizes and "(" in words:
        at = words.index("(")
        x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
        width, height = sizes[words[2]]
        canvas.shapes(macro_layer).insert(pya.DBox(x, y, x + width, y + height).to_itype(picture.dbu))

plan_file = globals().get("plan")
if plan_file:
    with open(plan_file) as handle:
        plan = json.load(handle)
    scale = 1.0 / picture.dbu
    for chain in plan["chains"]:
        points = []
        for element in chain["elements"]:
            where = element.get("cell") or element.get("lockup") or element
            if "x" in where and "y" in where:
                points.append(pya.Point(int(where["x"] * scale), int(where["y"] * scale)))
        if len(points) > 1:
            canvas.shapes(chain_layer).insert(pya.Path(points, int(0.3 * scale)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().cell("placement").cell_index(), index)
colors = {1: (0x000000, False), 2: (0x3060c0, True), 3: (0xb0b0b0, True), 4: (0xd02020, True)}
for layer_number, (color, filled) in colors.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer_number}/0@{index + 1}"
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
size = int(globals().get("size", 700))
view.save_image(out, size, size)  # noqa: F821 (set by -rd out=...)
