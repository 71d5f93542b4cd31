# Layout picture

import os
import re
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")]
for master in ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"):
    lefs.append(os.path.join(kit, "sg13g2_sram", "lef", master + ".lef"))

# Read the DEF with the kit's LEF views
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
print("reading " + os.environ["PICTURE_DEF"])
view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
layout = view.cellview(0).layout()
top = layout.top_cell()

# Draw standard cells as filled boxes
# The LEF cells come in as ghost cells without a size, so take the sizes from the cell LEF and
# the places from the DEF.
sizes = {}
name = None
with open(lefs[1]) as lef:
    for line in lef:
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = (float(words[1]), float(words[3]))
cells = layout.layer(pya.LayerInfo(1000, 0, "CELLS"))
skipped = re.compile(os.environ.get("PICTURE_SKIP", "^$"))

# Mark chosen instances
# Cells whose instance names match PICTURE_MARK are drawn in magenta, grown by 8 um so that a small
# cluster shows at the picture's scale.
marked = layout.layer(pya.LayerInfo(1001, 0, "MARKED"))
marking = re.compile(os.environ["PICTURE_MARK"]) if os.environ.get("PICTURE_MARK") else None
marks = pya.Region()
units = 1000.0
with open(os.environ["PICTURE_DEF"]) as design:
    for line in design:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        if len(words) > 2 and words[0] == "-" and words[2] in sizes and "(" in words and not skipped.search(words[2]):
            at = words.index("(")
            x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
            width, height = sizes[words[2]]
            top.shapes(cells).insert(pya.DBox(x, y, x + width, y + height))
            if marking and marking.search(words[1]):
                marks.insert(pya.DBox(x, y, x + width, y + height).to_itype(layout.dbu))
if marking:
    top.shapes(marked).insert(marks.sized(int(8 / layout.dbu)).merged())
    print("marked %d cells matching %s" % (marks.count(), marking.pattern))
view.add_missing_layers()
view.max_hier()
view.set_config("ghost-cells-visible", "false")
view.set_config("background-color", "#000000")
view.zoom_fit()

# Show outlines, blockages, pins and straps
styles = {
    "CELLS": (0x40c040, 0),
    "MARKED": (0xff40ff, 0),
    "OUTLINE": (0xffffff, 1),
    "PLACEMENT_BLK": (0xff4040, 2),
    "Metal5": (0x4080ff, 5),
    "TopMetal1": (0x808080, 1),
    "Metal2.PIN": (0xffff00, 0),
    "Metal3.PIN": (0xffff00, 0),
}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = layout.get_info(properties.layer_index()).name
    properties.visible = name in styles
    if name in styles:
        color, pattern = styles[name]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
    iterator.next()

view.save_image(os.environ["PICTURE_FILE"], 1600, 1100)
print("picture written to " + os.environ["PICTURE_FILE"])
