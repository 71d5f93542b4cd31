# GDS stream-out

import os
import re
import sys
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
srams = os.path.join(kit, "libs.ref", "sg13g2_sram")
masters = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
design = os.environ["STREAM_TOP"]
source = os.environ["STREAM_DEF"]
target = os.environ["STREAM_GDS"]

# Read the DEF with the kit's layer map
# The LEF files are named by absolute path, because a technology file's own list is read relative to the
# DEF, and a DEF streamed from another folder then loses its vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.join(cells, "lef", "sg13g2_tech.lef"), os.path.join(cells, "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(srams, "lef", master + ".lef") for master in masters
]
print("reading " + source)
layout = pya.Layout()
layout.read(source, options)
top = layout.cell(design)

# Replace the LEF abstracts with the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
streams = [os.path.join(cells, "gds", "sg13g2_stdcell.gds")] + [os.path.join(srams, "gds", master + ".gds") for master in masters]
for stream in streams:
    print("merging " + stream)
    layout.read(stream)

# Keep only the design's own tree
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

# Check every cell has a layout
# The SRAM views contain empty placeholder cells of the bit-cell kit, which are allowed.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_")
empty = [cell.name for cell in final.each_cell() if cell.is_empty() and not placeholder.match(cell.name)]
orphans = [cell.name for cell in final.each_cell() if cell.name != design and cell.parent_cells() == 0]
for name in empty:
    print("cell without layout: " + name)
for name in orphans:
    print("cell without parent: " + name)
if empty or orphans:
    sys.exit(1)

final.write(target)
print("written %s with %d cells" % (target, final.cells()))
