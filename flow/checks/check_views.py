#!/usr/bin/env python3
# Read-back check of the hand-off views

import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from pin_table import read_def_pins, side_of  # noqa: E402

TOP = "fde"
CORNERS = {
    "slow": {"library": "fde_slow_1p08V_125C", "voltage": 1.08, "temperature": 125.0, "capacitance": "1.12", "output": "late"},
    "typ": {"library": "fde_typ_1p20V_25C", "voltage": 1.20, "temperature": 25.0, "capacitance": "1.00", "output": "late"},
    "fast": {"library": "fde_fast_1p32V_m40C", "voltage": 1.32, "temperature": -40.0, "capacitance": "0.88", "output": "early"},
}
# The model's arcs come from the same delay calculation as the flat timing, so they differ only where the
# model reduces it: scalar checks, rise and fall merged per arc, and output delays re-tabled on the load.
# 10 ps is a fifth of the hold uncertainty and about 0.1% of the core period.
TOLERANCE_NS = 0.010
SUPPLY_LAYER = "TopMetal1"
OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

results = []


def report(passed, item, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise FileNotFoundError(path)
    return open(path, errors="replace").read()


# Read the pins and the obstructions of a LEF macro
def read_lef(path):
    text = read_text(path)
    macro = re.search(rf"^MACRO {TOP}\n(.*?)^END {TOP}", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"{path}: no MACRO {TOP}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, re.M)
    if not size:
        raise SystemExit(f"{path}: no SIZE")
    pins = {}
    for name, block in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", block)
        use = re.search(r"USE (\w+) ;", block)
        shapes = []
        layer = None
        for line in block.splitlines():
            line = line.strip()
            found = re.match(r"LAYER (\w+) ;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"RECT\s+(-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) ;", line)
            if found:
                shapes.append((layer, tuple(float(value) for value in found.groups())))
            elif line.startswith("RECT") or line.startswith("POLYGON"):
                raise SystemExit(f"{path}: unparsed shape of pin {name}: {line}")
        pins[name] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1).lower() if use else None,
            "shapes": shapes,
        }
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructions = {}
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            line = line.strip()
            found = re.match(r"LAYER (\w+) ;", line)
            if found:
                layer = found.group(1)
                obstructions.setdefault(layer, [])
                continue
            found = re.match(r"RECT\s+(-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) ;", line)
            if found:
                obstructions[layer].append(tuple(float(value) for value in found.groups()))
            elif line:
                raise SystemExit(f"{path}: unparsed obstruction line: {line}")
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def rounded(shapes):
    return sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in shapes)


# Compare the abstract with the final DEF
def check_lef(views, final_def):
    die_box, def_pins = read_def_pins(final_def)
    size, lef_pins, obstructions = read_lef(os.path.join(views, f"{TOP}.lef"))
    die_size = (round(die_box[2] - die_box[0], 3), round(die_box[3] - die_box[1], 3))
    report(size == die_size, "lef/size", f"LEF {size[0]} x {size[1]}, DEF {die_size[0]} x {die_size[1]} um")

    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    report(not missing and not extra, "lef/names",
           f"{len(lef_pins)} LEF pins, {len(def_pins)} DEF pins, missing {missing[:5]}, extra {extra[:5]}")

    # Pin shapes are moved to the die origin, so the two must agree to the database unit
    wrong = []
    for name in sorted(set(def_pins) & set(lef_pins)):
        expected = [(layer, (box[0] - die_box[0], box[1] - die_box[1], box[2] - die_box[0], box[3] - die_box[1]))
                    for layer, box in def_pins[name]["shapes"]]
        lef_pin = lef_pins[name]
        if rounded(lef_pin["shapes"]) != rounded(expected):
            wrong.append(f"{name} shapes")
        if lef_pin["direction"] != def_pins[name]["direction"] or lef_pin["use"] != def_pins[name]["use"]:
            wrong.append(f"{name} direction or use")
        if def_pins[name]["use"] == "signal" and lef_pin["shapes"]:
            lef_box = lef_pin["shapes"][0][1]
            origin_die = (0.0, 0.0, die_size[0], die_size[1])
            if side_of(lef_box, origin_die) != side_of(def_pins[name]["shapes"][0][1], die_box):
                wrong.append(f"{name} side")
    report(not wrong, "lef/pins", f"layers, positions, sides and directions of {len(lef_pins)} pins, {len(wrong)} differ {wrong[:5]}")

    supply = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("power", "ground")}
    layers = sorted({layer for pin in supply.values() for layer, box in pin["shapes"]})
    report(sorted(supply) == ["VDD", "VSS"] and layers == [SUPPLY_LAYER], "lef/supply",
           f"supply pins {sorted(supply)} on {layers}")

    full = [layer for layer in OBSTRUCTED_LAYERS
            if (0.0, 0.0, die_size[0], die_size[1]) in [tuple(round(v, 3) for v in box) for box in obstructions.get(layer, [])]]
    report(full == OBSTRUCTED_LAYERS, "lef/obstructions", f"full obstruction on {full} of {OBSTRUCTED_LAYERS}")


# Check a Liberty model's corner and ports
def check_liberty(views, corner, port_names):
    settings = CORNERS[corner]
    path = os.path.join(views, settings["library"] + ".lib")
    text = read_text(path)
    library = re.search(r"^library \((\S+)\)", text, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([-0-9.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-0-9.]+)", text)
    if not (library and voltage and temperature):
        raise SystemExit(f"{path}: no library name or nominal conditions")
    right = (library.group(1) == settings["library"] and abs(float(voltage.group(1)) - settings["voltage"]) < 1e-3
             and abs(float(temperature.group(1)) - settings["temperature"]) < 1e-3)
    report(right, f"liberty/{corner}/corner",
           f"{library.group(1)} at {voltage.group(1)} V, {temperature.group(1)} C")
    cell = re.search(rf'cell \("{TOP}"\)', text)
    pins = set(re.findall(r'pin\("([^"]+)"\)', text))
    report(bool(cell) and pins == port_names, f"liberty/{corner}/pins",
           f"{len(pins)} pins, {len(port_names)} ports, differ {sorted(pins ^ port_names)[:5]}")


def read_ports(path):
    table = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) != 4:
            raise SystemExit(f"{path}: unparsed line: {line}")
        name, direction, late, early = fields
        table[name] = (direction, None if late == "none" else float(late), None if early == "none" else float(early))
    return table


# Find the ports bounded only by a latency-free delay limit
# A Liberty arc counts from the clock pin, so set_max_delay -ignore_clock_latency on a port cannot be carried
# into the model; these ports are listed and left out of the comparison, and clock ports have no arc to compare.
def uncomparable_ports(sdc_path, names):
    text = read_text(sdc_path)
    patterns = []
    for found in re.finditer(r"^set_max_delay .*-ignore_clock_latency -(?:from|to) \[get_ports \{?([^}\]]+)\}?\]", text, re.M):
        patterns += found.group(1).split()
    clocks = re.findall(r"^create_clock .*\[get_ports (\w+)\]", text, re.M)
    excluded = {}
    for name in names:
        if name in clocks:
            excluded[name] = "clock port"
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            excluded[name] = "bounded by set_max_delay -ignore_clock_latency"
    return excluded


# Compare the model's port slacks with the flat netlist's
def check_timing(views, corner):
    flat = read_ports(os.path.join(views, "check", f"ports_flat_{corner}.txt"))
    model = read_ports(os.path.join(views, "check", f"ports_model_{corner}.txt"))
    report(set(flat) == set(model), f"timing/{corner}/ports", f"{len(flat)} flat, {len(model)} model")
    excluded = uncomparable_ports(os.path.join(views, "model", f"{TOP}_func.sdc"), flat)
    for name in sorted(excluded):
        print(f"NOTE timing/{corner} {name}: not compared, {excluded[name]} "
              f"(flat {flat[name][1:]}, model {model.get(name, (None, None, None))[1:]})")
    # A model carries one clock-to-output per arc: the late one at slow and typical, the early one at fast
    carried = CORNERS[corner]["output"]
    print(f"NOTE timing/{corner}: outputs compared at their {carried} arrival, which this model carries")
    worst = {"setup": 0.0, "hold": 0.0}
    unconstrained = 0
    for name in sorted((set(flat) & set(model)) - set(excluded)):
        direction = flat[name][0]
        for index, check in ((1, "setup"), (2, "hold")):
            label = check if direction == "input" else {"setup": "late", "hold": "early"}[check]
            if direction == "output" and label != carried:
                continue
            flat_slack, model_slack = flat[name][index], model[name][index]
            item = f"timing/{corner}/{label} {name}"
            if flat_slack is None and model_slack is None:
                unconstrained += 1
                continue
            if flat_slack is None or model_slack is None:
                report(False, item, f"flat {flat_slack}, model {model_slack}: constrained on one side only")
                continue
            difference = model_slack - flat_slack
            worst[check] = max(worst[check], difference, key=abs)
            report(abs(difference) <= TOLERANCE_NS, item,
                   f"flat {flat_slack:.4f}, model {model_slack:.4f}, difference {difference * 1000:+.1f} ps")
    print(f"{corner}: worst difference setup/late {worst['setup'] * 1000:+.1f} ps, hold/early {worst['hold'] * 1000:+.1f} ps, "
          f"{unconstrained} port checks unconstrained on both sides, tolerance {TOLERANCE_NS * 1000:.0f} ps")
    return worst


# Check the constraints, parasitics, netlists and pin table
def check_files(views, corners):
    for mode in ("func", "shift"):
        text = read_text(os.path.join(views, f"{TOP}_{mode}.sdc"))
        generated = "Generated by flow/views_sdc.tcl" in text
        standalone = "$" not in text and "source " not in text and "at_mean_arrival" not in text
        clocks = all(re.search(rf"^create_clock -name {clock} ", text, re.M) for clock in ("clk", "hclk"))
        table = all(re.search(rf"^#\s+{clock}\s+{corner}\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+$", text, re.M)
                    for clock in ("clk", "hclk") for corner in corners)
        report(generated and standalone and clocks and table, f"sdc/{mode}",
               f"generated {generated}, stand-alone {standalone}, clocks {clocks}, insertion delay table {table}")
    for corner in corners:
        path = os.path.join(views, f"{TOP}.{corner}.spef")
        with open(path, errors="replace") as spef:
            head = "".join(spef.readline() for _ in range(40))
        scale = CORNERS[corner]["capacitance"]
        report(f'*DESIGN "{TOP}"' in head and f"*C_UNIT {scale} PF" in head, f"spef/{corner}",
               f"design and capacitance unit {scale} PF in the header")
    netlist = read_text(os.path.join(views, f"{TOP}.v"))
    physical = len(re.findall(r"^\s*sg13g2_(?:fill|decap)_\d+ ", netlist, re.M))
    report(f"module {TOP} " in netlist and physical == 0, "verilog/logic", f"{physical} fill or decap instances")
    supplied = read_text(os.path.join(views, f"{TOP}.pwr.v"))
    supply_ports = all(re.search(rf"^\s*inout {net};", supplied, re.M) for net in ("VDD", "VSS"))
    report(f"module {TOP} " in supplied and supply_ports and ".VDD(VDD)" in supplied, "verilog/supply",
           f"VDD and VSS ports {supply_ports}")
    with open(os.path.join(views, f"{TOP}.gds"), "rb") as gds:
        header = gds.read(4)
    report(header == b"\x00\x06\x00\x02", "gds/header", f"record {header.hex()}")
    pins = read_text(os.path.join(views, "pins.rst"))
    report("Generated by flow/pin_table.py" in pins, "pins/table", "generated table present")


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_views.py VIEWS FINAL_DEF")
    views, final_def = sys.argv[1:]
    corners = list(CORNERS)
    try:
        check_files(views, corners)
        check_lef(views, final_def)
        die_box, def_pins = read_def_pins(final_def)
        port_names = set(def_pins)
        worst = {}
        for corner in corners:
            check_liberty(views, corner, port_names)
            worst[corner] = check_timing(views, corner)
        for corner in corners:
            print(f"{corner}: worst Liberty-against-flat difference setup/late {worst[corner]['setup'] * 1000:+.1f} ps, "
                  f"hold/early {worst[corner]['hold'] * 1000:+.1f} ps")
    except (OSError, SystemExit, ValueError) as error:
        print(f"FAIL views: {error}")
        results.append(False)
    failed = results.count(False)
    print(f"{len(results)} items, {failed} failed")
    print("VIEWS PASS" if results and not failed else "VIEWS FAIL")
    sys.exit(0 if results and not failed else 1)


if __name__ == "__main__":
    main()
