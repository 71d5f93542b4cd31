# Metal-only ECO: scratch design for the router

import os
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

# Read the base pins that earlier passes found in the way
avoided_anchors = set()
avoid_file = os.environ.get("ECO_AVOID", "")
if avoid_file and os.path.exists(avoid_file):
    with open(avoid_file) as handle:
        avoided_anchors = {line.strip()[len("anchor:"):] for line in handle if line.startswith("anchor:")}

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


def wire_shapes(wire):
    shapes = []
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
# The branch joins the new pins to the base pin of the net nearest to them, and the base wiring stays
# held, so the old route is kept and only a branch is added. The router sees that pin under the held
# via of its own net as a short, which the route check drops.
def centre(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


with open(os.path.join(out, "branches.txt"), "w") as record:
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
        points = [centre(iterm) for iterm in iterms]
        target = (sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))
        base_pins = [iterm for iterm in net.getITerms() if iterm not in iterms
                     and f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" not in avoided_anchors]
        if not base_pins:
            sys.exit(f"ECO: tapped net {name} has no base pin")
        anchor = min(base_pins, key=lambda iterm: abs(centre(iterm)[0] - target[0]) + abs(centre(iterm)[1] - target[1]))
        make_special(net, wire_shapes(net.getWire()))
        branch = odb.dbNet_create(block, f"eco_branch_{index}")
        branch.setSigType("SIGNAL")
        for iterm in iterms + [anchor]:
            iterm.disconnect()
            iterm.connect(branch)
        anchor_name = f"{anchor.getInst().getName()}/{anchor.getMTerm().getName()}"
        record.write(f"{branch.getName()} {name} {anchor_name}\n")
        print(f"ECO: {name} branches from {anchor_name} to {' '.join(pins)}")

odb.write_def(block, os.path.join(out, "scratch.def"))
print(f"ECO: scratch design written to {out}/scratch.def")
