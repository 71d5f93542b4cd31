"""Stage setup margins"""

import argparse
import json
import math
import os
import re
import subprocess
import sys

PERIOD_NS = 8.680
MARGIN_LIMIT_NS = 0.1 * PERIOD_NS
AGREEMENT_NS = 0.03
ENDPOINT_COUNT = 1000
TOP = "fde"

# Stage, clocks and parasitics as the stage's own script times them
STAGES = [
    ("place", "ideal", "placement"),
    ("scan", "ideal", "placement"),
    ("cts", "propagated", "placement"),
    ("groute", "propagated", "global_routing"),
]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def time_stage(name, database, clocks, parasitics, layer_rc, folder):
    output = f"{folder}/{name}.tsv"
    log = f"{folder}/{name}.log"
    print(f"timing {name}: {database} with {os.path.basename(parasitics)} parasitics", flush=True)
    environment = dict(os.environ, STAGE_DATABASE=database, STAGE_CLOCKS=clocks, STAGE_PARASITICS=parasitics,
                       STAGE_OUTPUT=output, LAYER_RC=layer_rc)
    with open(log, "w") as log_file:
        result = subprocess.run(["openroad", "-threads", "4", "-no_init", "-no_splash", "-exit", "flow/rc/stage_timing.tcl"],
                                env=environment, stdout=log_file, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(output):
        fail(f"timing {name} stopped with exit code {result.returncode}; see {log}")
    slacks = {}
    with open(output) as table:
        for line in table:
            endpoint, slack = line.rstrip("\n").split("\t")
            slacks[endpoint] = float(slack)
    if not slacks:
        fail(f"{name} has no setup endpoint; see {log}")
    return slacks


def signoff_slack(path):
    with open(path) as report:
        figures = json.load(report).get("figures", {})
    keys = sorted(key for key in figures if re.fullmatch(r"setup_slack_func_slow\w*_ns", key))
    key = keys[0] if keys else "setup_slack_ns"
    if key not in figures:
        fail(f"{path} holds no setup slack figure")
    print(f"sign-off slack from {path}: {key} = {figures[key]} ns")
    return float(figures[key])


def committed_margins(path):
    margins = {}
    with open(path) as margin_file:
        for line in margin_file:
            match = re.fullmatch(r"set (\w+)_setup_margin ([0-9.]+)\s*", line)
            if match:
                margins[match.group(1)] = float(match.group(2))
            elif line.strip() and not line.startswith("#"):
                fail(f"{path}: cannot read '{line.strip()}'")
    missing = [stage for stage, _, _ in STAGES if stage not in margins]
    if missing:
        fail(f"{path} sets no margin for {', '.join(missing)}")
    over = [stage for stage, margin in margins.items() if margin > MARGIN_LIMIT_NS]
    if over:
        fail(f"{path} sets margins above {MARGIN_LIMIT_NS:.3f} ns at {', '.join(over)}")
    return margins


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, math.ceil(fraction * len(ordered)) - 1)]


def main():
    default_reference = f"build/final/{TOP}.odb" if os.path.exists(f"build/final/{TOP}.odb") else f"build/droute/{TOP}.odb"
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", help="sign-off report.json")
    parser.add_argument("--reference", default=default_reference, help="routed database timed with extraction")
    parser.add_argument("--spef", help="slow-corner SPEF of the reference (default from flow/rc/fit_layer_rc.tcl)")
    parser.add_argument("--layer-rc", default="flow/rc/layer_rc_fitted.tcl", help="layer RC that the stages used")
    parser.add_argument("--margins", default="flow/rc/stage_margins.tcl", help="committed margins")
    parser.add_argument("--output", default="build/rc/stage_margins.tcl", help="measured losses as margins")
    arguments = parser.parse_args()

    reference_stage = os.path.basename(os.path.dirname(arguments.reference))
    spef = arguments.spef or f"build/rc/{reference_stage}/{TOP}_slow.spef"
    margins = committed_margins(arguments.margins)
    for path in [arguments.reference, spef, arguments.layer_rc, *(f"build/{stage}/{TOP}.odb" for stage, _, _ in STAGES)]:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    if os.path.getmtime(spef) < os.path.getmtime(arguments.reference):
        fail(f"{spef} is older than {arguments.reference}; run flow/rc/fit_layer_rc.tcl again")
    folder = "build/rc/margins"
    os.makedirs(folder, exist_ok=True)

    # Time the reference with extraction
    reference = time_stage(reference_stage, arguments.reference, "propagated", spef, arguments.layer_rc, folder)
    worst = sorted(reference, key=reference.get)[:ENDPOINT_COUNT]
    reference_wns = reference[worst[0]]
    print(f"{reference_stage} extracted: worst setup slack {reference_wns:.3f} ns over {len(reference)} endpoints")
    if arguments.report:
        wns = signoff_slack(arguments.report)
        print(f"extraction here against sign-off: {reference_wns - wns:+.3f} ns")
        # Stop when the reference and sign-off disagree
        # The WNS loss takes stage slack from this timer and the worst slack from sign-off, so any
        # disagreement between the two (a Liberty view, an SDC setting) would enter every margin.
        if abs(reference_wns - wns) > AGREEMENT_NS:
            fail(f"{reference_stage} reads {reference_wns:.3f} ns here and {wns:.3f} ns at sign-off, "
                 f"more than {AGREEMENT_NS:.2f} ns apart; time the stages as sign-off does")
        source = arguments.report
    else:
        wns = reference_wns
        source = f"{arguments.reference} with extracted parasitics"

    # Measure each stage's slack loss
    # The loss is the larger of the WNS change and the 95th percentile of the change at the endpoints that
    # are worst at sign-off, so that one endpoint repaired late cannot hide the rest.
    rows = []
    for stage, clocks, parasitics in STAGES:
        slacks = time_stage(stage, f"build/{stage}/{TOP}.odb", clocks, parasitics, arguments.layer_rc, folder)
        stage_wns = min(slacks.values())
        changes = [slacks[endpoint] - reference[endpoint] for endpoint in worst if endpoint in slacks]
        if len(changes) < 0.9 * len(worst):
            fail(f"{stage} times only {len(changes)} of the {len(worst)} worst endpoints")
        wns_loss = stage_wns - wns
        endpoint_loss = percentile(changes, 0.95)
        loss = max(wns_loss, endpoint_loss)
        margin = math.ceil(max(loss, 0.0) * 100 - 1e-6) / 100
        rows.append((stage, stage_wns, wns_loss, endpoint_loss, max(changes), loss, margin))
        print(f"{stage}: worst slack {stage_wns:.3f} ns, loss {loss:.3f} ns", flush=True)

    # Report the margins
    print(f"\n{'stage':8} {'WNS':>7} {'WNS loss':>9} {'p95 loss':>9} {'max loss':>9} {'margin':>7} {'committed':>9}")
    for stage, stage_wns, wns_loss, endpoint_loss, largest, loss, margin in rows:
        print(f"{stage:8} {stage_wns:7.3f} {wns_loss:9.3f} {endpoint_loss:9.3f} {largest:9.3f} {margin:7.2f} {margins[stage]:9.2f}")
    print(f"sign-off {wns:7.3f}   limit {MARGIN_LIMIT_NS:.3f} ns (10% of {PERIOD_NS} ns)")
    over = [row[0] for row in rows if row[5] > MARGIN_LIMIT_NS]
    if over:
        fail(f"slack loss above {MARGIN_LIMIT_NS:.3f} ns at {', '.join(over)}; no margins written")
    short = [row[0] for row in rows if margins[row[0]] < row[5]]
    if short:
        fail(f"the margins of {arguments.margins} are below the measured loss at {', '.join(short)}")

    # Write the margins
    stages = ",".join(stage for stage, _, _ in STAGES)
    lines = [f"# Generated by flow/checks/stage_margins.py from build/{{{stages}}}/{TOP}.odb estimated with "
             f"{arguments.layer_rc}, against {source}; do not edit", "", "# Setup margins by stage"]
    lines += [f"set {stage}_setup_margin {margin:.2f}" for stage, *_, margin in rows]
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"PASS: every committed margin covers its loss; measured margins written to {arguments.output}")


if __name__ == "__main__":
    main()
