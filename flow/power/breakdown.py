#!/usr/bin/env python3
"""Power breakdown by unit and kind"""

import argparse
import math
import re
import subprocess
import sys
import tempfile
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["registers", "clock tree", "clock gates", "logic", "data buffers", "SRAMs", "fill/decap"]

# Tree cell names given by flow/cts.tcl and the tree builder
# Repair on clock nets names its buffers like data repair (wire*, max_length*), so only a database can
# place those in the tree.
TREE_NAMES = re.compile(r"^(clkbuf_|clkload|clock_trunk_|delaybuf_|(south|west|east)_branch$|u_\w+_macro$|\w+_split_\d+$)")


def fail(message):
    print("BREAKDOWN FAIL: %s" % message, file=sys.stderr)
    sys.exit(1)


# Read the per-instance table
def read_table(path):
    rows = []
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail("cannot read %s: %s" % (path, error))
    if not lines or lines[0].split("\t") != COLUMNS:
        fail("%s line 1: header is not %s" % (path, "\t".join(COLUMNS)))
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail("%s line %d: %d fields, expected %d: %r" % (path, number, len(fields), len(COLUMNS), line[:120]))
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail("%s line %d: a power field is not a number: %r" % (path, number, line[:120]))
        if not all(math.isfinite(value) for value in values):
            fail("%s line %d: a power field is not finite: %r" % (path, number, line[:120]))
        if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
            fail("%s line %d: total_w is not the sum of its parts: %r" % (path, number, line[:120]))
        rows.append((fields[0], fields[1], values))
    if not rows:
        fail("%s holds no instance" % path)
    return rows


# List clock-net cells from a database
def clock_cells_from_database(database):
    script = Path(__file__).with_name("clock_cells.tcl")
    with tempfile.TemporaryDirectory() as folder:
        listing = Path(folder) / "clock_cells.txt"
        result = subprocess.run(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", str(script)],
                                env={**__import__("os").environ, "POWER_DATABASE": database,
                                     "POWER_CLOCK_CELLS": str(listing)},
                                capture_output=True, text=True)
        if result.returncode != 0 or not listing.exists():
            fail("clock cell listing of %s failed:\n%s%s" % (database, result.stdout[-2000:], result.stderr[-2000:]))
        return read_clock_cells(listing)


def read_clock_cells(path):
    cells = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in ("tree", "gate"):
            fail("%s line %d: not a clock cell line: %r" % (path, number, line[:120]))
        cells[fields[0]] = fields[1]
    if not cells:
        fail("%s lists no clock cell" % path)
    return cells


def kind_of(instance, cell, clock_cells):
    if cell.startswith("RM_IHPSG13_"):
        return "SRAMs"
    if re.match(r"sg13g2_(fill|decap|antenna)", cell):
        return "fill/decap"
    if re.match(r"sg13g2_s?lgcp_", cell):
        return "clock gates"
    if re.match(r"sg13g2_(s?dfr|sdfbb|dl[hl]r?q?_|dfrbp)", cell):
        return "registers"
    if clock_cells is not None:
        on_clock = clock_cells.get(instance) == "tree"
    else:
        on_clock = bool(TREE_NAMES.match(instance)) and re.match(r"sg13g2_(buf|inv)_", cell)
    if on_clock:
        return "clock tree"
    if re.match(r"sg13g2_(buf_|dlygate)", cell):
        return "data buffers"
    return "logic"


def unit_of(instance):
    match = re.match(r"^(u_[A-Za-z0-9_]+?)(\.|\[)", instance)
    return match.group(1) if match else "top"


# Write a reStructuredText grid of simple columns
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Group a per-instance power table by unit and kind")
    parser.add_argument("table", help="per-instance power table (instance, cell, internal_w, switching_w, leakage_w, total_w)")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--database", help="database whose clock nets decide the clock tree")
    source.add_argument("--clock-cells", help="clock cell list written by flow/power/clock_cells.tcl")
    parser.add_argument("--title", default=None, help="caption printed above the tables")
    arguments = parser.parse_args()

    rows = read_table(arguments.table)
    if arguments.database:
        clock_cells = clock_cells_from_database(arguments.database)
        membership = "clock tree from the clock nets of %s" % arguments.database
    elif arguments.clock_cells:
        clock_cells = read_clock_cells(arguments.clock_cells)
        membership = "clock tree from the clock nets listed in %s" % arguments.clock_cells
    else:
        clock_cells = None
        membership = "clock tree from the tree cell names of flow/cts.tcl (no database given)"

    # Sum by kind and by unit
    by_kind = {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind in KINDS}
    by_unit = {}
    total = 0.0
    for instance, cell, (internal, switching, leakage, power) in rows:
        kind = kind_of(instance, cell, clock_cells)
        entry = by_kind[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += power
        unit = by_unit.setdefault(unit_of(instance), {name: [0, 0.0] for name in KINDS})
        unit[kind][0] += 1
        unit[kind][1] += power
        total += power
    if clock_cells is not None:
        missing = set(name for name, kind in clock_cells.items() if kind == "tree") - set(row[0] for row in rows)
        if missing:
            fail("%d clock tree cells of the database are not in the table, e.g. %s" % (len(missing), sorted(missing)[0]))

    if arguments.title:
        print(arguments.title)
        print()
    print("Power by kind, %s, %d instances, %.2f mW in all." % (membership, len(rows), total * 1e3))
    print()
    kind_rows = []
    for kind in KINDS:
        count, internal, switching, leakage, power = by_kind[kind]
        kind_rows.append([kind, "{:,}".format(count), "%.2f" % (internal * 1e3), "%.2f" % (switching * 1e3),
                          "%.3f" % (leakage * 1e3), "%.2f" % (power * 1e3), "%.1f" % (100 * power / total if total else 0)])
    kind_rows.append(["total", "{:,}".format(len(rows)), "%.2f" % (sum(v[1] for v in by_kind.values()) * 1e3),
                      "%.2f" % (sum(v[2] for v in by_kind.values()) * 1e3),
                      "%.3f" % (sum(v[3] for v in by_kind.values()) * 1e3), "%.2f" % (total * 1e3), "100.0"])
    print(table(["kind", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "%"], kind_rows))
    print()

    # Units, registers first
    print("Power by unit (mW, with cell counts), units named by their top-level instance; cells of"
          " generated names are counted in top.")
    print()
    shown = [kind for kind in KINDS if kind != "fill/decap"]
    unit_rows = []
    ordered = sorted(by_unit.items(), key=lambda item: (item[0] == "top", -item[1]["registers"][1], item[0]))
    for unit, kinds in ordered:
        row = [unit]
        for kind in shown:
            count, power = kinds[kind]
            row.append("%.2f (%s)" % (power * 1e3, "{:,}".format(count)) if count else "")
        row.append("%.2f" % (sum(kinds[kind][1] for kind in KINDS) * 1e3))
        unit_rows.append(row)
    print(table(["unit"] + shown + ["total"], unit_rows))


main()
