"""Layer RC least-squares fit"""

import argparse
import csv

import numpy

FITTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FITTED_VIAS = ["Via1", "Via2", "Via3", "Via4"]
TOP_VIAS = ["TopVia1", "TopVia2"]


def nonnegative_least_squares(matrix, target):
    """Lawson and Hanson's active-set method."""
    count = matrix.shape[1]
    solution = numpy.zeros(count)
    free = numpy.zeros(count, dtype=bool)
    gradient = matrix.T @ (target - matrix @ solution)
    tolerance = 1e-12 * max(1.0, numpy.abs(gradient).max())
    while not free.all() and gradient[~free].max() > tolerance:
        free[numpy.argmax(numpy.where(free, -numpy.inf, gradient))] = True
        while True:
            trial = numpy.zeros(count)
            trial[free] = numpy.linalg.lstsq(matrix[:, free], target, rcond=None)[0]
            if (trial[free] > 0).all():
                break
            blocked = free & (trial <= 0)
            step = numpy.min(solution[blocked] / (solution[blocked] - trial[blocked]))
            solution = solution + step * (trial - solution)
            free &= solution > tolerance
        solution = trial
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def spef_totals(path, resistance):
    """Each net's total capacitance (pF) and, if asked, the sum of its resistors (kohm)."""
    capacitance = {}
    resistors = {}
    net = None
    in_resistors = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                words = line.split()
                net = words[1]
                capacitance[net] = float(words[2])
                resistors[net] = 0.0
                in_resistors = False
            elif resistance and line.startswith("*RES"):
                in_resistors = True
            elif line.startswith("*END"):
                in_resistors = False
            elif in_resistors:
                words = line.split()
                if len(words) >= 4:
                    resistors[net] += float(words[3])
    return capacitance, resistors


def read_estimates(folder):
    """Per-net lengths (um) and via counts of the global-route estimate, and the placement estimate's length."""
    base_capacitance, base_resistance = spef_totals(f"{folder}/global_none.spef", True)
    lengths = {}
    for layer in FITTED_LAYERS:
        capacitance, _ = spef_totals(f"{folder}/global_{layer}.spef", False)
        lengths[layer] = {net: (value - base_capacitance[net]) * 1000 for net, value in capacitance.items()}
    vias = {}
    for via in FITTED_VIAS:
        _, resistance = spef_totals(f"{folder}/global_{via}.spef", True)
        vias[via] = {net: round((value - base_resistance[net]) * 1000) for net, value in resistance.items()}
    placement, _ = spef_totals(f"{folder}/placement.spef", False)
    steiner = {net: value * 1000 for net, value in placement.items()}
    return lengths, vias, steiner


def column(rows, name):
    return numpy.array([float(row[name]) for row in rows])


def borrow_missing(label, values, layer_length, names):
    """A layer without wire takes the values of the nearest layer above that has some."""
    borrowed = {}
    for index in reversed(range(len(names))):
        if layer_length[index] >= 1e-3 * layer_length.sum():
            continue
        source = next((above for above in range(index + 1, len(names)) if names[above] not in borrowed), None)
        if source is None:
            raise SystemExit(f"{names[index]} has no wire, and no layer above it has either")
        for array in values:
            array[index] = array[source]
        borrowed[names[index]] = names[source]
        print(f"{label}: {names[index]} has {layer_length[index]:.1f} um of wire and takes the values of {names[source]}")
    return borrowed


def median_error(predicted, measured):
    return numpy.median(numpy.abs(predicted - measured) / measured)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="routed lengths and extracted totals of each net")
    parser.add_argument("--estimates", required=True, help="folder of unit-RC estimate SPEFs")
    parser.add_argument("--database", required=True)
    parser.add_argument("--estimate-database", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--cuts", required=True, help="Tcl dict of cut layer and ohms")
    parser.add_argument("--slow-scale", type=float, required=True)
    parser.add_argument("--fast-scale", type=float, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    words = arguments.cuts.split()
    cut_ohms = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
    with open(arguments.table) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    print(f"reading the estimates in {arguments.estimates}", flush=True)
    estimate_lengths, estimate_vias, steiner = read_estimates(arguments.estimates)

    # Select the signal nets
    # Nets with wire above Metal5 would bias the fit, and nets under 1 um are pin-to-pin stubs.
    above = [name[len("length_"):] for name in rows[0] if name.startswith("length_")]
    above = [name for name in above if name not in FITTED_LAYERS]
    signal = [row for row in rows if row["kind"] == "signal" and row["net"] in steiner
              and all(float(row["length_" + name]) == 0 for name in above)]
    signal = [row for row in signal if sum(float(row["length_" + name]) for name in FITTED_LAYERS) >= 1.0]
    capacitance = column(signal, "capacitance_ff")
    resistance = column(signal, "resistance_ohm")
    routed = numpy.column_stack([column(signal, "length_" + name) for name in FITTED_LAYERS])
    routed_vias = numpy.column_stack([column(signal, "vias_" + name) for name in FITTED_VIAS])
    estimated = numpy.array([[estimate_lengths[layer].get(row["net"], 0.0) for layer in FITTED_LAYERS] for row in signal])
    estimated_vias = numpy.array([[estimate_vias[via].get(row["net"], 0) for via in FITTED_VIAS] for row in signal])
    print(f"fit over {len(signal)} signal nets, {routed.sum() / 1000:.1f} mm routed, "
          f"{estimated.sum() / 1000:.1f} mm in the global-route estimate")

    # Fit the routed wire
    # This is the layers' own RC. Vias are known here: the extractor takes the LEF cut resistance over the cut count.
    via_ohms = routed_vias @ numpy.array([cut_ohms[via] for via in FITTED_VIAS])
    routed_capacitance = nonnegative_least_squares(routed, capacitance)
    routed_resistance = nonnegative_least_squares(routed, resistance - via_ohms)
    routed_free = nonnegative_least_squares(numpy.column_stack([routed, routed_vias]), resistance)[len(FITTED_LAYERS):]

    # Fit the estimate's wire
    # The global-route estimate runs from gcell to gcell, so it puts about twice the routed length on Metal2 and
    # twice the vias on Via1. Fit against what the estimate sees, with via resistance free for the same reason.
    layer_capacitance = nonnegative_least_squares(estimated, capacitance)
    fitted = nonnegative_least_squares(numpy.column_stack([estimated, estimated_vias]), resistance)
    layer_resistance = fitted[:len(FITTED_LAYERS)]
    via_resistance = dict(zip(FITTED_VIAS, fitted[len(FITTED_LAYERS):]))
    for via in FITTED_VIAS:
        if numpy.sum(estimated_vias[:, FITTED_VIAS.index(via)]) == 0:
            via_resistance[via] = cut_ohms[via]
    borrowed = borrow_missing("estimate fit", [layer_capacitance, layer_resistance], estimated.sum(axis=0), FITTED_LAYERS)
    borrow_missing("routed fit", [routed_capacitance, routed_resistance], routed.sum(axis=0), FITTED_LAYERS)

    # Report both fits
    print(f"{'layer':8} {'routed mm':>10} {'estimate mm':>12} {'C routed':>9} {'C fitted':>9} {'R routed':>9} {'R fitted':>9}")
    for index, name in enumerate(FITTED_LAYERS):
        print(f"{name:8} {routed[:, index].sum() / 1000:10.1f} {estimated[:, index].sum() / 1000:12.1f} "
              f"{routed_capacitance[index]:9.4f} {layer_capacitance[index]:9.4f} "
              f"{routed_resistance[index]:9.4f} {layer_resistance[index]:9.4f}")
    print("units: fF/um and ohm/um, nominal")
    print(f"{'via':8} {'routed':>10} {'estimate':>12} {'LEF ohm':>9} {'routed fit':>10} {'fitted':>9}")
    for index, name in enumerate(FITTED_VIAS):
        print(f"{name:8} {routed_vias[:, index].sum():10.0f} {estimated_vias[:, index].sum():12.0f} "
              f"{cut_ohms[name]:9.1f} {routed_free[index]:10.1f} {via_resistance[name]:9.1f}")
    print(f"median net error of the routed fit: C {median_error(routed @ routed_capacitance, capacitance):.1%}, "
          f"R {median_error(routed @ routed_resistance + via_ohms, resistance):.1%}")
    print(f"median net error of the estimate fit: C {median_error(estimated @ layer_capacitance, capacitance):.1%}, "
          f"R {median_error(fitted @ numpy.column_stack([estimated, estimated_vias]).T, resistance):.1%}")

    # Average the placement estimate's wire
    # Placement estimates know no layers or vias, so their per-micron values lump both over the Steiner length.
    wire = {}
    for kind in ("signal", "clock"):
        nets = [row for row in rows if row["kind"] == kind and steiner.get(row["net"], 0.0) > 0]
        length = sum(steiner[row["net"]] for row in nets)
        if length:
            wire[kind] = (column(nets, "resistance_ohm").sum() / length, column(nets, "capacitance_ff").sum() / length)
            print(f"{kind} wire over {length / 1000:.1f} mm of Steiner length: {wire[kind][0]:.4f} ohm/um, "
                  f"{wire[kind][1]:.4f} fF/um")

    # Write the layer RC file
    # set_layer_rc takes the timer's units: kohm and pF per um.
    lines = [
        f"# Generated by flow/rc/fit_layer_rc.tcl from {arguments.database} and the estimate on "
        f"{arguments.estimate_database} ({arguments.rules}, {len(signal)} signal nets); do not edit",
    ]
    corners = [("slow", "Slow corner, max RC", arguments.slow_scale),
               ("fast", "Fast corner, min RC", arguments.fast_scale)]
    for corner, title, scale in corners:
        body = []
        for index, name in enumerate(FITTED_LAYERS):
            if name in borrowed:
                body.append(f"# {name} carries no estimated signal wire, so it takes the values of {borrowed[name]}")
            body.append(f"set_layer_rc -corner {corner} -layer {name} -resistance {layer_resistance[index] / 1000:.5E} "
                        f"-capacitance {layer_capacitance[index] * scale / 1000:.5E}")
        for name in FITTED_VIAS:
            body.append(f"set_layer_rc -corner {corner} -via {name} -resistance {via_resistance[name] / 1000:.5E}")
        for name in TOP_VIAS:
            body.append(f"set_layer_rc -corner {corner} -via {name} -resistance {cut_ohms[name] / 1000:.5E}")
        for kind, values in wire.items():
            body.append(f"set_wire_rc -corner {corner} -{kind} -resistance {values[0] / 1000:.5E} "
                        f"-capacitance {values[1] * scale / 1000:.5E}")
        lines += ["", f"# {title}"]
        if corner == "slow":
            lines += body
        else:
            lines.append("# Stages that time setup alone load no fast corner.")
            lines.append(f"if {{[sta::find_scene {corner}] ne \"NULL\"}} {{")
            lines += ["    " + line for line in body]
            lines.append("}")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"layer RC written to {arguments.output}")


if __name__ == "__main__":
    main()
