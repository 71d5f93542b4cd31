# ECO layout picture

import os
import re
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")]
for master in ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"):
    lefs.append(os.path.join(kit, "sg13g2_sram", "lef", master + ".lef"))
folder = os.environ["PICTURE_FOLDER"]
design = os.path.join(folder, "fde.def")

# Read the spares in use and the routed nets
used = set()
with open(os.path.join(folder, "spares.map")) as handle:
    for line in handle:
        used.add(line.split()[1])
rerouted = set()
with open(os.path.join(folder, "nets.txt")) as handle:
    for line in handle:
        words = line.split()
        if words[0] in ("new", "lost"):
            rerouted.add(words[1])
with open(os.path.join(folder, "branches.txt")) as handle:
    for line in handle:
        rerouted.add(line.split()[0])
print("%d spares in use, %d nets and branches routed" % (len(used), len(rerouted)))

# Read the DEF with net names on the wires
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.net_property_name = 1
print("reading " + design)
view = pya.LayoutView()
view.load_layout(design, options, True)
layout = view.cellview(0).layout()
top = layout.top_cell()

# Draw the cells, the spares in use and the routed wires
# Spares in use are grown by 6 um and the routed wires by 0.4 um so that they show at this scale.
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
spares = pya.Region()
units = 1000.0
with open(design) as handle:
    for line in handle:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        if len(words) > 2 and words[0] == "-" and words[2] in sizes and "(" in words and not words[2].startswith("sg13g2_fill_"):
            at = words.index("(")
            x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
            width, height = sizes[words[2]]
            top.shapes(cells).insert(pya.DBox(x, y, x + width, y + height))
            if words[1] in used:
                spares.insert(pya.DBox(x, y, x + width, y + height).to_itype(layout.dbu))
# Take the wires from the router's own design, where a branch is still a net of its own
routed = pya.Layout()
routed.read(os.path.join(folder, "routed.def"), options)
wires = pya.Region()
for index in routed.layer_indexes():
    info = routed.get_info(index)
    if info.name not in ("Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"):
        continue
    for shape in routed.top_cell().shapes(index).each():
        if shape.property(1) in rerouted:
            wires.insert(shape.polygon.to_dtype(routed.dbu).to_itype(layout.dbu))
print("%d spares marked, %d wire shapes marked" % (spares.count(), wires.count()))
top.shapes(layout.layer(pya.LayerInfo(1001, 0, "SPARES"))).insert(spares.sized(int(6 / layout.dbu)).merged())
top.shapes(layout.layer(pya.LayerInfo(1002, 0, "ROUTED"))).insert(wires.sized(int(0.4 / layout.dbu)).merged())
view.add_missing_layers()
view.max_hier()
view.set_config("ghost-cells-visible", "false")
view.set_config("background-color", "#000000")

# Show the cells, the marks and the pins
styles = {
    "CELLS": (0x306030, 0),
    "SPARES": (0xff40ff, 0),
    "ROUTED": (0x40ffff, 0),
    "OUTLINE": (0xffffff, 1),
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

# Save the whole block and the patch's corner
view.zoom_fit()
view.save_image(os.path.join(folder, "fde_eco.png"), 1600, 1100)
box = (spares.bbox() + wires.bbox()).to_dtype(layout.dbu).enlarged(20, 20)
view.zoom_box(box)
view.save_image(os.path.join(folder, "fde_eco_zoom.png"), 1600, 1100)
print("pictures written to " + folder)
