# Metal-only ECO: scratch design for the router

import os
import re
import sys

import odb
from openroad import Design, Tech

out = os.environ["ECO_OUT"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
masters = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# Read the patched DEF
# The router is run from the DEF, since a session that starts from the database crashes in it.
tech = Tech()
tech.readLef(os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"))
tech.readLef(os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"))
for master in masters:
    tech.readLef(os.path.join(kit, "sg13g2_sram", "lef", master + ".lef"))
design = Design(tech)
design.readDef(os.path.join(out, "patched.def"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
layers = {layer.getName(): layer for layer in block.getDataBase().getTech().getLayers()}


def tech_layer(name):
    if name not in layers:
        sys.exit(f"ECO: unknown layer {name} in the patched DEF")
    return layers[name]

# Read the nets to route
routed = set()
taps = {}
with open(os.path.join(out, "nets.txt")) as handle:
    for line in handle:
        words = line.split()
        if words[0] in ("new", "lost"):
            routed.add(words[1])
        elif words[0] == "tap":
            taps[words[1]] = words[2:]
        else:
            sys.exit(f"ECO: cannot read '{line.strip()}' in nets.txt")


# Read the router's patches from the DEF
# The wire path iterator leaves out the RECT patches that the router adds for minimum area, so they
# are taken from the patched DEF's text.
patches = {}
with open(os.path.join(out, "patched.def")) as handle:
    in_nets = False
    current = None
    for line in handle:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                current = match.group(1)
            rect = re.search(r"(?:ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", line)
            if rect and current:
                x, y = int(rect.group(2)), int(rect.group(3))
                patches.setdefault(current, []).append((rect.group(1), x + int(rect.group(4)), y + int(rect.group(5)),
                                                        x + int(rect.group(6)), y + int(rect.group(7))))


def wire_shapes(wire):
    shapes = []
    for layer, x1, y1, x2, y2 in patches.get(wire.getNet().getName(), []):
        shapes.append(("rect", tech_layer(layer), x1, y1, x2, y2))
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    sys.exit(f"ECO: net {wire.getNet().getName()} holds a block via")
                shapes.append(("via", via, item.point.x(), item.point.y()))
            else:
                shapes.append(("rect", item.layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def make_special(net, shapes):
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes:
        if shape[0] == "via":
            odb.dbSBox_create(swire, shape[1], shape[2], shape[3], "STRIPE")
        else:
            odb.dbSBox_create(swire, shape[1], shape[2], shape[3], shape[4], shape[5], "STRIPE")
    odb.dbWire_destroy(net.getWire())
    net.setSpecial()


# Hold every other routed net as special wiring
# Held wires are drawn exactly, with no end extension, and the router only routes around them.
held = 0
for net in block.getNets():
    name = net.getName()
    if name in routed or net.isSpecial() or net.getWire() is None:
        continue
    if name in taps:
        continue
    make_special(net, wire_shapes(net.getWire()))
    held += 1
print(f"ECO: {held} nets held as special wiring")

# Give each tapped net a branch net
# The branch joins the new pins to the base wire itself: every Metal2 to Metal4 shape of the base wire,
# via enclosures included, becomes a figure of one pin of the branch, so the router takes the base wire
# for the branch's own metal and keeps same-net rules where the two meet. The base net keeps only its
# wiring above Metal4 as special wiring. Via1 enclosures sit on the base net's cell pins, and the cuts
# have metal of the branch's pin on both sides.
pin_layers = {"Metal2", "Metal3", "Metal4"}

with open(os.path.join(out, "branches.txt"), "w") as record, open(os.path.join(out, "branch_shapes.txt"), "w") as shapes_record:
    for index, (name, pins) in enumerate(sorted(taps.items())):
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            sys.exit(f"ECO: tapped net {name} has no wire")
        iterms = []
        for reference in pins:
            instance, pin = reference.rsplit("/", 1)
            inst = block.findInst(instance)
            iterm = inst.findITerm(pin) if inst else None
            if iterm is None or iterm.getNet() is None or iterm.getNet().getName() != name:
                sys.exit(f"ECO: {reference} is not on tapped net {name}")
            iterms.append(iterm)
        figures = []
        above = []
        for shape in wire_shapes(net.getWire()):
            if shape[0] == "via":
                for box in shape[1].getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() in pin_layers:
                        figures.append((layer, box.xMin() + shape[2], box.yMin() + shape[3], box.xMax() + shape[2], box.yMax() + shape[3]))
            elif shape[1].getName() in pin_layers:
                figures.append(shape[1:])
            elif shape[1].getName() != "Metal1":
                above.append(shape)
        if not figures:
            sys.exit(f"ECO: tapped net {name} has no wire on {sorted(pin_layers)} to branch from")
        make_special(net, above)
        branch = odb.dbNet_create(block, f"eco_branch_{index}")
        branch.setSigType("SIGNAL")
        for iterm in iterms:
            iterm.disconnect()
            iterm.connect(branch)
        bterm = odb.dbBTerm_create(branch, f"eco_branch_{index}")
        bterm.setIoType("INOUT")
        bterm.setSigType("SIGNAL")
        bpin = odb.dbBPin_create(bterm)
        bpin.setPlacementStatus("FIRM")
        for figure in figures:
            odb.dbBox_create(bpin, *figure)
            shapes_record.write(f"{branch.getName()} {figure[0].getName()} {figure[1]} {figure[2]} {figure[3]} {figure[4]}\n")
        record.write(f"{branch.getName()} {name} wire\n")
        print(f"ECO: {name} branches from its wire ({len(figures)} shapes) to {' '.join(pins)}")

odb.write_def(block, os.path.join(out, "scratch.def"))
print(f"ECO: scratch design written to {out}/scratch.def")
