# Metal-only ECO: sort the router's violations

import os
import re
import sys

out = os.environ["ECO_OUT"]
avoid_file = os.environ["ECO_AVOID"]

# Read the branches and the spares in use
branch_of = {}
anchor_of = {}
with open(os.path.join(out, "branches.txt")) as handle:
    for line in handle:
        words = line.split()
        branch_of[words[0]] = words[1]
        anchor_of[words[0]] = words[2]
boxes = {}
with open(os.path.join(out, "spares_box.txt")) as handle:
    for line in handle:
        name, *box = line.split()
        boxes[name] = [int(value) / 1000.0 for value in box]
routed = set(branch_of)
with open(os.path.join(out, "nets.txt")) as handle:
    for line in handle:
        words = line.split()
        if words[0] in ("new", "lost"):
            routed.add(words[1])

# Sort each violation
# A branch starts at a base pin under its own net's held via, which the router sees as a short between
# two nets. Both are one net in the layout, so these are dropped. A violation at a spare in use that held
# wiring covers sends that spare to the avoid list, and one on a branch sends its base pin there, so the
# next pass takes another spare or starts the branch at another pin.
text = open(os.path.join(out, "route_drc.rpt")).read()
pattern = re.compile(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
found = pattern.findall(text)
if text.count("violation type:") != len(found):
    sys.exit("ECO ROUTE FAIL: a violation in route_drc.rpt could not be read")
same_net = 0
avoid = []
other = []
for kind, sources, x1, y1, x2, y2, layer in found:
    nets = re.findall(r"net:(\S+)", sources)
    if len(nets) == 2 and (branch_of.get(nets[0]) == nets[1] or branch_of.get(nets[1]) == nets[0]):
        same_net += 1
        continue
    centre = ((float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2)
    covered = [name for name, box in boxes.items()
               if box[0] <= centre[0] <= box[2] and box[1] <= centre[1] <= box[3]]
    branches = [net for net in nets if net in anchor_of]
    if covered and any(net in routed for net in nets) and not all(net in routed for net in nets):
        avoid.extend(covered)
    elif branches:
        avoid.extend("anchor:" + anchor_of[net] for net in branches)
    else:
        other.append(f"{kind} {' '.join(nets)} at ({x1} {y1}) on {layer}")
print(f"ECO route: {len(found)} violations, {same_net} between a branch pin and its own net")

# Report and decide
for line in other:
    print(f"ECO route: violation {line}")
if other:
    sys.exit(f"ECO ROUTE FAIL: {len(other)} violations outside the spares in use")
if avoid:
    with open(avoid_file, "a") as handle:
        for name in sorted(set(avoid)):
            handle.write(name + "\n")
            print(f"ECO route: {name} is in the way of a route; it is avoided on the next pass")
    sys.exit(3)
print("ECO ROUTE PASS")
