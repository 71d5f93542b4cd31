# Register names of the resynthesized netlist

import re
import sys

if len(sys.argv) != 6:
    sys.exit("usage: synth_names.py NEW_NETLIST BASE_NETLIST PATCH SPARE_MAP OUTPUT")
new_path, base_path, patch_path, map_path, out_path = sys.argv[1:]
declaration = re.compile(r"^(\s*)(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)(\s*\()")
flop = re.compile(r"^sg13g2_s?dfr")
generated = re.compile(r"^_\d+_$")


def instances(lines):
    found = []
    for index, line in enumerate(lines):
        match = declaration.match(line)
        if match:
            found.append((index, match.group(2), match.group(3)))
    return found


def plain(name):
    return name[1:] if name.startswith("\\") else name


new_lines = open(new_path).read().split("\n")
base_lines = open(base_path).read().split("\n")
new_instances = instances(new_lines)
base_instances = instances(base_lines)

# Pair the generated register names in netlist order
# Synthesis recodes the tap input's slot register into flops with generated names, which follow the
# numbering of the whole netlist and so shift with any change of the RTL. They are taken in order.
renames = {}
new_generated = [name for index, master, name in new_instances if flop.match(master) and generated.match(name)]
base_generated = [name for index, master, name in base_instances if flop.match(master) and generated.match(name)]
if len(new_generated) != len(base_generated):
    sys.exit(f"SYNTH NAMES FAIL: {len(new_generated)} generated register names against {len(base_generated)} in the base")
renames.update(zip(new_generated, base_generated))

# Name the patch's registers after the spares that hold them
spare_of = {}
with open(map_path) as handle:
    for line in handle:
        words = line.split()
        if len(words) != 4:
            sys.exit(f"SYNTH NAMES FAIL: cannot read '{line.strip()}' in {map_path}")
        spare_of[words[0]] = words[1]
with open(patch_path) as handle:
    for line in handle:
        words = line.split()
        if not words or words[0] != "cell":
            continue
        register = [word.split("=", 1)[1] for word in words if word.startswith("register=")]
        if register:
            if words[1] not in spare_of:
                sys.exit(f"SYNTH NAMES FAIL: patch flop {words[1]} has no spare in {map_path}")
            renames["\\" + register[0]] = spare_of[words[1]]
new_names = {name for index, master, name in new_instances}
for old in renames:
    if old not in new_names:
        sys.exit(f"SYNTH NAMES FAIL: register {plain(old)} is not in {new_path}")

# Move aside any other instance that holds a name taken here
taken = set(renames.values())
for index, master, name in new_instances:
    if name in taken and name not in renames:
        renames[name] = name + "_resynthesized"

# Write the renamed netlist
for index, master, name in new_instances:
    if name in renames:
        match = declaration.match(new_lines[index])
        new_lines[index] = match.group(1) + master + " " + renames[name] + " " + new_lines[index][match.end(3):].lstrip()
with open(out_path, "w") as handle:
    handle.write("\n".join(new_lines))
for old, new in sorted(renames.items()):
    print(f"renamed {plain(old)} to {new}")
print(f"SYNTH NAMES PASS: {len(renames)} instances renamed in {out_path}")
