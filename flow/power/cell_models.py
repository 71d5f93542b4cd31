#!/usr/bin/env python3
"""Zero-delay cell models from the kit's Liberty"""

import re
import sys

# Read the Liberty and drop test_cell groups
# Scan cells repeat their flop inside test_cell without the scan path, so the group is removed first.
def strip_group(text, keyword):
    out = []
    position = 0
    for match in re.finditer(r"\b%s\s*\([^)]*\)\s*\{" % keyword, text):
        if match.start() < position:
            continue
        depth = 1
        index = match.end()
        while depth:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        out.append(text[position:match.start()])
        position = index
    out.append(text[position:])
    return "".join(out)


def groups(text, keyword):
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % keyword, text):
        depth = 1
        index = match.end()
        while depth:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1).strip().strip('"'), text[match.end():index - 1]


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


# Translate Liberty expressions
def expression(text):
    text = text.strip()
    text = re.sub(r"(\w)\s+(?=[\w!(])", r"\1 & ", text)
    text = text.replace("!", "~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\s+", " ", text)


def edge(text):
    text = text.strip().strip("()")
    if text.startswith("!"):
        return "negedge " + text[1:].strip(), "~" + text[1:].strip()
    return "posedge " + text, text


def model(name, body):
    pins = []
    functions = {}
    for pin, pin_body in groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction not in ("input", "output"):
            continue
        pins.append((pin, direction))
        function = attribute(pin_body, "function") or attribute(pin_body, "state_function")
        if direction == "output" and function:
            functions[pin] = function
    if not pins:
        return None
    lines = ["module %s (%s);" % (name, ", ".join(pin for pin, _ in pins))]
    for pin, direction in pins:
        lines.append("  %s %s;" % (direction, pin))

    gate = attribute(body, "clock_gating_integrated_cell")
    flops = list(groups(body, "ff"))
    latches = list(groups(body, "latch"))
    if gate:
        # Clock gate: enable latched while CLK is low
        enables = [pin for pin, direction in pins if direction == "input" and pin in ("GATE", "SCE")]
        output = [pin for pin, direction in pins if direction == "output"][0]
        lines.append("  reg enable;")
        lines.append("  always_latch if (!CLK) enable = %s;" % " | ".join(enables))
        lines.append("  assign %s = CLK & enable;" % output)
    elif flops or latches:
        names, state_body = (flops or latches)[0]
        state, inverse = [part.strip() for part in names.split(",")]
        clear = attribute(state_body, "clear")
        preset = attribute(state_body, "preset")
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (inverse, state))
        if flops:
            clock = attribute(state_body, "clocked_on")
            data = expression(attribute(state_body, "next_state"))
            events = [edge(clock)[0]]
            branches = []
            if clear:
                event, level = edge(clear)
                events.append(event)
                branches.append("if (%s) %s <= 1'b0;" % (expression(level), state))
            if preset:
                event, level = edge(preset)
                events.append(event)
                branches.append("if (%s) %s <= 1'b1;" % (expression(level), state))
            branches.append("%s <= %s;" % (state, data))
            lines.append("  always @(%s)" % " or ".join(events))
            lines.append("    " + "\n    else ".join(branches))
        else:
            enable = expression(attribute(state_body, "enable"))
            data = expression(attribute(state_body, "data_in"))
            branches = []
            if clear:
                branches.append("if (%s) %s = 1'b0;" % (expression(clear), state))
            if preset:
                branches.append("if (%s) %s = 1'b1;" % (expression(preset), state))
            branches.append("if (%s) %s = %s;" % (enable, state, data))
            lines.append("  always_latch")
            lines.append("    " + "\n    else ".join(branches))
        # Stored outputs are not delayed. Verilator settles every clock derived from clk, the gated
        # ones included, before it updates any flop, so a flop behind a gate samples the values from
        # before the edge, and the delays would multiply the run time.
        for pin, function in functions.items():
            lines.append("  assign %s = %s;" % (pin, expression(function)))
    else:
        for pin, function in functions.items():
            value = {"0": "1'b0", "1": "1'b1"}.get(function, None)
            lines.append("  assign %s = %s;" % (pin, value or expression(function)))
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_models.py LIBERTY OUTPUT")
    text = strip_group(open(sys.argv[1]).read(), "test_cell")
    written = 0
    with open(sys.argv[2], "w") as out:
        out.write("// Generated by flow/power/cell_models.py from %s\n`timescale 1ns/1ps\n\n" % sys.argv[1].split("/")[-1])
        for name, body in groups(text, "cell"):
            if re.match(r"sg13g2_(IOPad|fill|decap|antenna)", name):
                continue
            text_model = model(name, body)
            if text_model:
                out.write(text_model + "\n\n")
                written += 1
    print("cell models: %d written to %s" % (written, sys.argv[2]))


main()
