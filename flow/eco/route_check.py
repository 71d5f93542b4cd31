# Metal-only ECO: sort the router's violations

import os
import re
import sys

out = os.environ["ECO_OUT"]
avoid_file = os.environ["ECO_AVOID"]

# Read the branches and the spares in use
branch_of = {}
with open(os.path.join(out, "branches.txt")) as handle:
    for line in handle:
        words = line.split()
        branch_of[words[0]] = words[1]
boxes = {}
with open(os.path.join(out, "spares_box.txt")) as handle:
    for line in handle:
        name, *box = line.split()
        boxes[name] = [int(value) / 1000.0 for value in box]
# Find the vias of each tapped net's base wiring
base_vias = {name: set() for name in branch_of.values()}
with open(os.path.join(out, "patched.def")) as handle:
    current = None
    for line in handle:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            current = match.group(1) if match.group(1) in base_vias else None
        elif current:
            via = re.search(r"(?:ROUTED|NEW) \S+ \( (-?\d+) (-?\d+) \) (Via\d)\S*", line)
            if via:
                base_vias[current].add((int(via.group(1)), int(via.group(2)), via.group(3)))
routed = set(branch_of)
with open(os.path.join(out, "nets.txt")) as handle:
    for line in handle:
        words = line.split()
        if words[0] in ("new", "lost"):
            routed.add(words[1])

# Sort each violation
# A branch's pin is its base net's wire below Metal5, so a metal overlap with the base net's held wiring
# above it is one net in the layout and is dropped, as is a cut that copies one of its vias, which the
# splice leaves out. A violation at a spare in use that held wiring covers sends that spare to the avoid
# list, so the next pass takes another spare. Any other violation stops the stage.
text = open(os.path.join(out, "route_drc.rpt")).read()
pattern = re.compile(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
found = pattern.findall(text)
if text.count("violation type:") != len(found):
    sys.exit("ECO ROUTE FAIL: a violation in route_drc.rpt could not be read")
same_net = 0
copies = 0
avoid = []
other = []
for kind, sources, x1, y1, x2, y2, layer in found:
    nets = re.findall(r"net:(\S+)", sources)
    centre = ((float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2)
    own = [net for net in nets if net in branch_of and branch_of[net] in nets]
    if len(nets) == 2 and own:
        point = (round(centre[0] * 1000), round(centre[1] * 1000), layer)
        if kind == "Short":
            same_net += 1
            continue
        if kind == "Cut Short" and point in base_vias[branch_of[own[0]]]:
            copies += 1
            continue
        other.append(f"{kind} between {own[0]} and its own net {branch_of[own[0]]} at ({x1} {y1}) on {layer}")
        continue
    covered = [name for name, box in boxes.items()
               if box[0] <= centre[0] <= box[2] and box[1] <= centre[1] <= box[3]]
    if covered and any(net in routed for net in nets) and not all(net in routed for net in nets):
        avoid.extend(covered)
    else:
        other.append(f"{kind} {' '.join(nets)} at ({x1} {y1}) on {layer}")
print(f"ECO route: {len(found)} violations, {same_net} overlaps of a branch with its own net, "
      f"{copies} copies of its own vias")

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
