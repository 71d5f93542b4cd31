# Metal-only ECO: sort the design rule violations of the spliced layout

import os
import re
import sys

out = os.environ["ECO_OUT"]
avoid_file = os.environ["ECO_AVOID"]

# Read the routed nets and the spares in use
routed = set()
with open(os.path.join(out, "nets.txt")) as handle:
    for line in handle:
        words = line.split()
        if words[0] in ("new", "lost"):
            routed.add(words[1])
boxes = {}
with open(os.path.join(out, "spares_box.txt")) as handle:
    for line in handle:
        name, *box = line.split()
        boxes[name] = [int(value) / 1000.0 for value in box]

# Sort each violation
# One at a spare in use on a routed net sends that spare to the avoid list. Anything else stops the
# stage.
pattern = re.compile(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def read_markers(name):
    count_file = os.path.join(out, name + ".count")
    if not os.path.exists(count_file):
        sys.exit(f"ECO SPLICE CHECK FAIL: the checker wrote no {name}.count")
    count = int(open(count_file).read().split()[0])
    text = open(os.path.join(out, name + ".rpt")).read() if count else ""
    markers = pattern.findall(text)
    if text.count("violation type:") != len(markers) or len(markers) != count:
        sys.exit(f"ECO SPLICE CHECK FAIL: {len(markers)} violations read of the {count} counted in {name}")
    return markers


# Leave out what the base layout has in the same area
base = set(read_markers("base_drc"))
markers = read_markers("splice_drc")
found = [marker for marker in markers if marker not in base]
print(f"ECO splice: {len(markers)} violations, {len(markers) - len(found)} of them in the base too")
avoid = []
other = []
for kind, sources, x1, y1, x2, y2, layer in found:
    nets = re.findall(r"net:(\S+)", sources)
    centre = ((float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2)
    covered = [name for name, box in boxes.items()
               if box[0] <= centre[0] <= box[2] and box[1] <= centre[1] <= box[3]]
    print(f"ECO splice: {kind} on {' '.join(nets)} at ({x1} {y1}) on {layer}")
    if covered and any(net in routed for net in nets):
        avoid.extend(covered)
    else:
        other.append(kind)
if other:
    sys.exit(f"ECO SPLICE CHECK FAIL: {len(other)} violations on no branch or spare")
if avoid:
    with open(avoid_file, "a") as handle:
        for name in sorted(set(avoid)):
            handle.write(name + "\n")
            print(f"ECO splice: {name} is avoided on the next pass")
    sys.exit(3)
print("ECO SPLICE CHECK PASS")
