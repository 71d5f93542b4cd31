"""Worst timing paths from sign-off"""

import argparse
import pathlib
import re
import sys
import textwrap

# Report, mode, corner prefix and title
SECTIONS = [
    ("setup", "func", "slow_", "Setup, functional mode, slow corner"),
    ("hold", "func", "fast_", "Hold, functional mode, fast corner"),
    ("hold", "shift", "fast_", "Hold, scan shift mode, fast corner"),
]

NUMBERS = re.compile(r"^\s*((?:-?\d+\.\d+\s+|\d+\s+)+)(\S.*)$")
PIN = re.compile(r"^[v^] (\S+) \((.+)\)$")
EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
STEPS = re.compile(r"^(clock source latency|clock uncertainty|clock reconvergence pessimism|"
                   r"library (setup|hold|recovery|removal) time|clock gating (setup|hold) time|"
                   r"(input|output) external delay|max_delay|min_delay|data (arrival|required) time|"
                   r"slack \((MET|VIOLATED)\))$")


class ReportError(Exception):
    pass


def step_line(text, where):
    """Split a path line into its numbers and description, or fail on a line of no known form."""
    match = NUMBERS.match(text)
    if not match:
        raise ReportError(f"{where}: unparsed line: {text.strip()}")
    numbers = [float(word) for word in match.group(1).split()]
    description = match.group(2).strip()
    pin = PIN.match(description)
    if pin:
        return numbers, description, pin.group(1)
    description = re.sub(r"^[v^] ", "", description)
    if EDGE.match(description) or STEPS.match(description):
        return numbers, description, None
    raise ReportError(f"{where}: unparsed line: {text.strip()}")


def read_paths(report):
    """Parse every path of a report_checks -format full_clock_expanded report."""
    if not report.is_file():
        raise ReportError(f"{report} is missing")
    lines = report.read_text().splitlines()
    paths = []
    index = 0
    while index < len(lines):
        if not lines[index].startswith("Startpoint: "):
            if lines[index].strip():
                raise ReportError(f"{report}:{index + 1}: unparsed line: {lines[index].strip()}")
            index += 1
            continue
        path = {"line": index + 1, "header": [], "steps": []}
        for key in ("Startpoint", "Endpoint"):
            text = lines[index]
            if not text.startswith(key + ": "):
                raise ReportError(f"{report}:{index + 1}: expected {key}")
            name = text[len(key) + 2:].split(" (")[0]
            detail = text[len(key) + 2 + len(name):].strip()
            index += 1
            if not detail and lines[index].startswith("  "):
                detail = lines[index].strip()
                index += 1
            path[key.lower()] = name
            path[key.lower() + "_kind"] = detail
            path["header"].append(f"{key}: {name} {detail}".rstrip())
        for key in ("Path Group", "Path Type"):
            if not lines[index].startswith(key + ": "):
                raise ReportError(f"{report}:{index + 1}: expected {key}")
            path[key] = lines[index].split(": ", 1)[1].strip()
            path["header"].append(lines[index])
            index += 1
        while index < len(lines) and not lines[index].startswith("Startpoint: "):
            text = lines[index]
            where = f"{report}:{index + 1}"
            index += 1
            if not text.strip() or set(text.strip()) == {"-"} or text.startswith("Fanout "):
                continue
            numbers, description, pin = step_line(text, where)
            path["steps"].append({"text": text.rstrip(), "time": numbers[-1], "description": description,
                                  "pin": pin})
        summarize(path, report)
        paths.append(path)
    if not paths:
        raise ReportError(f"{report} holds no path")
    return paths


def summarize(path, report):
    """Find the launch and capture clock arrivals and the slack of one path."""
    where = f"{report}:{path['line']}"
    steps = path["steps"]
    arrivals = [number for number, step in enumerate(steps) if step["description"] == "data arrival time"]
    slacks = [step for step in steps if step["description"].startswith("slack (")]
    if not arrivals or len(slacks) != 1:
        raise ReportError(f"{where}: path without data arrival time or slack")
    launch, capture = steps[:arrivals[0]], steps[arrivals[0] + 1:]
    path["slack"] = slacks[0]["time"]
    path["kept"] = []

    # Launch clock at the start register, or at the reference pin of an input delay
    path["launch"] = None
    edges = [step for step in launch if EDGE.match(step["description"])]
    if edges:
        path["kept"].append(edges[0])
        clock_pin = None
        for number, step in enumerate(launch):
            if step["description"] == "input external delay":
                earlier = [before for before in launch[:number] if before["pin"]]
                clock_pin = earlier[-1] if earlier else None
                break
            if step["pin"] and step["pin"].startswith(path["startpoint"] + "/"):
                clock_pin = step
                break
        if clock_pin is None and "input port" not in path["startpoint_kind"]:
            raise ReportError(f"{where}: no launch clock pin on the startpoint {path['startpoint']}")
        if clock_pin is not None:
            path["kept"].append(clock_pin)
            reference = " (input delay reference)" if "input port" in path["startpoint_kind"] else ""
            path["launch"] = (clock_pin["time"] - edges[0]["time"], clock_pin["pin"] + reference)
    path["kept"].append(steps[arrivals[0]])

    # Capture clock at the end register, or at the reference pin of an output delay
    path["capture"] = None
    edges = [step for step in capture if EDGE.match(step["description"])]
    pins = [step for step in capture if step["pin"]]
    if edges and pins:
        reference = " (output delay reference)" if "output port" in path["endpoint_kind"] else ""
        path["capture"] = (pins[-1]["time"] - edges[0]["time"], pins[-1]["pin"] + reference)
        path["kept"] += [edges[0], pins[-1]]
    elif edges:
        raise ReportError(f"{where}: capture clock {edges[0]['description']} reaches no pin")
    required = [number for number, step in enumerate(capture) if step["description"] == "data required time"]
    if not required:
        raise ReportError(f"{where}: path without data required time")
    after_clock = capture.index(pins[-1]) + 1 if path["capture"] else 0
    path["kept"] += capture[after_clock:required[0] + 1]
    path["kept"].append(slacks[0])


def paragraph(out, text):
    out.write(textwrap.fill(text, width=105, break_long_words=False, break_on_hyphens=False) + "\n\n")


def latency_text(arrival):
    if arrival is None:
        return "not counted"
    return f"{arrival[0]:.4f} ns at {arrival[1]}"


def write_section(title, report, paths, out):
    groups = {}
    for path in paths:
        group = path["Path Group"]
        if group not in groups or path["slack"] < groups[group]["slack"]:
            groups[group] = path
    ordered = sorted(groups.values(), key=lambda path: path["slack"])
    out.write(f"{title}\n{'~' * len(title)}\n\n")
    paragraph(out, f"From {report}, the worst path of each of its {len(ordered)} path groups, worst first.")
    for path in ordered:
        paragraph(out, f"Path group {path['Path Group']}: slack {path['slack']:+.4f} ns, clock latency at launch "
                       f"{latency_text(path['launch'])}, at capture {latency_text(path['capture'])}.")
        out.write(".. code-block:: text\n\n")
        for text in path["header"]:
            out.write(f"   {text}\n")
        out.write("\n")
        indent = min(len(step["text"]) - len(step["text"].lstrip()) for step in path["kept"])
        for step in path["kept"]:
            out.write(f"   {step['text'][indent:]}\n")
        out.write("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder, for example build/signoff/fde")
    arguments = parser.parse_args()
    timing = pathlib.Path(arguments.run) / "timing"
    out = sys.stdout
    try:
        sections = []
        for kind, mode, prefix, title in SECTIONS:
            corners = sorted((timing / mode).glob(prefix + "*")) if (timing / mode).is_dir() else []
            if len(corners) != 1:
                raise ReportError(f"expected one {prefix}* corner under {timing / mode}, found {len(corners)}")
            report = corners[0] / f"{kind}.rpt"
            paths = read_paths(report)
            print(f"paths: {report}: {len(paths)} paths read", file=sys.stderr)
            sections.append((f"{title} ({corners[0].name})", report, paths))
    except ReportError as error:
        print(f"PATHS FAIL: {error}", file=sys.stderr)
        sys.exit(1)
    out.write("Worst paths\n-----------\n\n")
    paragraph(out, "The lines below are sign-off's own, taken from its setup.rpt and hold.rpt and cut down to the "
                   "clock edges, the clock pins at both ends and the check. The clock latency of a path end is "
                   "the arrival at its clock pin less the clock edge. A set_max_delay path counts no clock latency.")
    for title, report, paths in sections:
        write_section(title, report, paths, out)


if __name__ == "__main__":
    main()
