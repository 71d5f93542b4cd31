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
    kept[0] = "+ ROUTED " + kept[0][len("NEW "):]
    patched[name] = header + ["      " + statement for statement in kept + statements[:-1]] + ["      " + statements[-1] + " ;"]
    report.append(f"branched {name} {len(statements)}")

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
