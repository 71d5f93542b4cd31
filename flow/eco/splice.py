# Metal-only ECO: splice the routed nets into the patched DEF

import os
import re
import sys

out = os.environ["ECO_OUT"]
route_layers = {"Metal1", "Metal2", "Metal3", "Metal4"}
route_vias = ("Via1", "Via2", "Via3")


def read_nets(path):
    lines = open(path).read().split("\n")
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    nets = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            current = match.group(1)
            nets[current] = [line]
            order.append(current)
        elif current is None:
            sys.exit(f"ECO SPLICE FAIL: cannot read '{line}' in {path}")
        else:
            nets[current].append(line)
    return lines, start, end, nets, order


def split_entry(entry):
    # Return a net entry's header lines and routing statements, without the closing semicolon
    lines = [line.rstrip() for line in entry]
    start = next((index for index, line in enumerate(lines) if line.strip().startswith("+ ROUTED ")), len(lines))
    header = lines[:start]
    body = lines[start:]
    if body:
        body[-1] = re.sub(r"\s*;$", "", body[-1])
    else:
        header[-1] = re.sub(r"\s*;$", "", header[-1])
    statements = []
    for line in body:
        stripped = line.strip()
        if stripped.startswith("+ ROUTED "):
            statements.append("NEW " + stripped[len("+ ROUTED "):])
        elif stripped.startswith("NEW "):
            statements.append(stripped)
        elif stripped:
            sys.exit(f"ECO SPLICE FAIL: unexpected statement '{stripped}'")
    return header, statements


def parse_wire(statement):
    # Return the layer and the two points of a two-point wire statement, or None
    match = re.fullmatch(r"NEW (\S+) \( (-?\d+) (-?\d+)( -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)( -?\d+)? \)", statement)
    if not match:
        return None
    x1, y1 = int(match.group(2)), int(match.group(3))
    x2 = x1 if match.group(5) == "*" else int(match.group(5))
    y2 = y1 if match.group(6) == "*" else int(match.group(6))
    return match.group(1), (x1, y1), (x2, y2), bool(match.group(4) or match.group(7))


def branch_points(statements):
    # Return the points where a branch's wires and vias end, with their layers
    points = set()
    for statement in statements:
        wire = parse_wire(statement)
        if wire:
            points.add((wire[0], wire[1]))
            points.add((wire[0], wire[2]))
            continue
        via = re.fullmatch(r"NEW (\S+) \( (-?\d+) (-?\d+) \) Via(\d)\S*", statement)
        if via:
            level = int(via.group(4))
            for layer in (f"Metal{level}", f"Metal{level + 1}"):
                points.add((layer, (int(via.group(2)), int(via.group(3)))))
    return points


def split_at(kept, points):
    # Split base wires where a branch ends in their middle
    # Extraction joins wires only where their points meet, so a branch that lands halfway along a base
    # wire needs a point there. The two halves overlap by the wire's end extension, so no metal changes.
    result = []
    splits = 0
    for statement in kept:
        wire = parse_wire(statement)
        if wire is None or wire[3]:
            result.append(statement)
            continue
        layer, (x1, y1), (x2, y2), extended = wire
        inside = sorted(point for point_layer, point in points if point_layer == layer and (
            (y1 == y2 == point[1] and min(x1, x2) < point[0] < max(x1, x2)) or
            (x1 == x2 == point[0] and min(y1, y2) < point[1] < max(y1, y2))))
        if not inside:
            result.append(statement)
            continue
        corners = [(x1, y1)] + (inside if (x1, y1) <= (x2, y2) else inside[::-1]) + [(x2, y2)]
        for start, end in zip(corners, corners[1:]):
            result.append(f"NEW {layer} ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )")
        splits += len(inside)
    return result, splits


def base_points(kept):
    # Return the points of a base net's wires and vias, with their layers
    points = set()
    for statement in kept:
        wire = parse_wire(statement)
        if wire:
            points.add((wire[0], wire[1]))
            points.add((wire[0], wire[2]))
        via = re.fullmatch(r"NEW (\S+) \( (-?\d+) (-?\d+) \) Via(\d)\S*", statement)
        if via:
            level = int(via.group(4))
            for layer in (f"Metal{level}", f"Metal{level + 1}"):
                points.add((layer, (int(via.group(2)), int(via.group(3)))))
    return points


def covered(layer, start, end, figures, half_width):
    # Tell whether a wire from start to end lies inside the base metal on its layer
    steps = max(abs(end[0] - start[0]), abs(end[1] - start[1])) // 5 + 1
    for step in range(steps + 1):
        x = start[0] + (end[0] - start[0]) * step // steps
        y = start[1] + (end[1] - start[1]) * step // steps
        if start[1] == end[1]:
            need = (x, y - half_width, x, y + half_width)
        else:
            need = (x - half_width, y, x + half_width, y)
        if not any(figure[0] == layer and figure[1] <= need[0] and figure[2] <= need[1] and
                   figure[3] >= need[2] and figure[4] >= need[3] for figure in figures):
            return False
    return True


def connectors(statements, kept, figures):
    # Join branch ends that stop inside base metal to a point of the base wiring
    # The router may end a branch on a via's enclosure or a patch of the base net, away from any point
    # of its wires, and extraction then leaves the branch apart. A short wire to the nearest base point
    # on the same layer is added where it lies wholly inside base metal, so no metal changes.
    joins = []
    base = base_points(kept)
    for layer, point in sorted(branch_points(statements)):
        if (layer, point) in base:
            continue
        inside = [figure for figure in figures if figure[0] == layer and
                  figure[1] <= point[0] <= figure[3] and figure[2] <= point[1] <= figure[4]]
        if not inside:
            continue
        targets = sorted((abs(target[0] - point[0]) + abs(target[1] - point[1]), target)
                         for target_layer, target in base if target_layer == layer and
                         (target[0] == point[0] or target[1] == point[1]))
        for distance, target in targets:
            if covered(layer, point, target, figures, 100):
                joins.append(f"NEW {layer} ( {point[0]} {point[1]} ) ( {target[0]} {target[1]} )")
                break
    return joins


def check_layers(name, statements):
    for statement in statements:
        words = statement.split()
        if words[1] not in route_layers:
            sys.exit(f"ECO SPLICE FAIL: net {name} is routed on {words[1]}")
        for word in words[2:]:
            if word.startswith("Via") and not word.startswith(route_vias):
                sys.exit(f"ECO SPLICE FAIL: net {name} uses via {word}")


# Read both designs
patched_lines, start, end, patched, order = read_nets(os.path.join(out, "patched.def"))
routed_lines, _, _, routed, _ = read_nets(os.path.join(out, "routed.def"))
def vias(lines):
    start = next((index for index, line in enumerate(lines) if line.startswith("VIAS ")), None)
    if start is None:
        return []
    end = next(index for index, line in enumerate(lines) if line.startswith("END VIAS"))
    return lines[start:end]


if vias(routed_lines) != vias(patched_lines):
    sys.exit("ECO SPLICE FAIL: the router made vias of its own; they are not carried into the layout")
routed_names = []
with open(os.path.join(out, "nets.txt")) as handle:
    for line in handle:
        words = line.split()
        if words[0] in ("new", "lost"):
            routed_names.append(words[1])
branches = {}
with open(os.path.join(out, "branches.txt")) as handle:
    for line in handle:
        words = line.split()
        branches[words[0]] = words[1]
figures_of = {}
with open(os.path.join(out, "branch_shapes.txt")) as handle:
    for line in handle:
        words = line.split()
        figures_of.setdefault(words[0], []).append((words[1], *map(int, words[2:6])))

# Replace the wiring of new and lost nets
# The header with the net's pins is the patched design's; the router's copy also lists no branch pin.
report = []
for name in routed_names:
    if name not in routed or name not in patched:
        sys.exit(f"ECO SPLICE FAIL: net {name} is missing from a design")
    statements = split_entry(routed[name])[1]
    if not statements:
        sys.exit(f"ECO SPLICE FAIL: net {name} was not routed")
    check_layers(name, statements)
    header, kept = split_entry(patched[name])
    if kept:
        sys.exit(f"ECO SPLICE FAIL: net {name} kept wiring in the patched design")
    statements[0] = "+ ROUTED " + statements[0][len("NEW "):]
    patched[name] = header + ["      " + statement for statement in statements[:-1]] + ["      " + statements[-1] + " ;"]
    report.append(f"routed {name} {len(statements)}")

# Append each branch to its base net
for branch, name in sorted(branches.items()):
    if branch not in routed:
        sys.exit(f"ECO SPLICE FAIL: branch {branch} was not routed")
    statements = split_entry(routed[branch])[1]
    if not statements:
        sys.exit(f"ECO SPLICE FAIL: branch {branch} of {name} was not routed")
    check_layers(branch, statements)
    header, kept = split_entry(patched[name])
    if not kept:
        sys.exit(f"ECO SPLICE FAIL: base net {name} has no wiring to branch from")
    # Drop branch statements that repeat a base statement, such as the via on the anchor pin
    # The copy adds no metal, and extraction then splits the net at the repeated via.
    statements = [statement for statement in statements if statement not in kept]
    if not statements:
        sys.exit(f"ECO SPLICE FAIL: branch {branch} of {name} repeats its base wiring only")
    kept, splits = split_at(kept, branch_points(statements))
    joins = connectors(statements, kept, figures_of.get(branch, []))
    statements += joins
    kept[0] = "+ ROUTED " + kept[0][len("NEW "):]
    patched[name] = header + ["      " + statement for statement in kept + statements[:-1]] + ["      " + statements[-1] + " ;"]
    report.append(f"branched {name} {len(statements)} {splits} {len(joins)}")

# Write the spliced DEF
with open(os.path.join(out, "spliced.def"), "w") as handle:
    handle.write("\n".join(patched_lines[:start + 1]) + "\n")
    for name in order:
        handle.write("\n".join(patched[name]) + "\n")
    handle.write("\n".join(patched_lines[end:]))
with open(os.path.join(out, "splice.rpt"), "w") as handle:
    handle.write("\n".join(report) + "\n")
print(f"ECO: {len(routed_names)} nets routed and {len(branches)} branches spliced into {out}/spliced.def")
print("ECO SPLICE PASS")
