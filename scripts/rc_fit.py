#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

import numpy


ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
VIA_LAYERS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Wire length per layer in um and via count per cut layer of every routed net."""
    nets = {}
    use = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("NETS "):
                break
        text = []
        for line in handle:
            if line.startswith("END NETS"):
                break
            text.append(line)
    for record in "".join(text).split(";"):
        words = record.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = plain(words[1])
        lengths = dict.fromkeys(ROUTING_LAYERS + VIA_LAYERS, 0.0)
        kind = "SIGNAL"
        for index, word in enumerate(words):
            if word == "USE":
                kind = words[index + 1]
        for segment in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", record)[1:]:
            parts = segment.split()
            if not parts or parts[0] not in lengths:
                continue
            layer = parts[0]
            points = []
            via = None
            index = 1
            while index < len(parts):
                if parts[index] == "(":
                    close = parts.index(")", index)
                    coordinates = parts[index + 1:close]
                    x = coordinates[0]
                    y = coordinates[1]
                    if points:
                        x = points[-1][0] if x == "*" else float(x)
                        y = points[-1][1] if y == "*" else float(y)
                    else:
                        x = float(x)
                        y = float(y)
                    points.append((x, y))
                    index = close + 1
                elif parts[index].startswith("+") or parts[index] == "RECT":
                    break
                elif re.match(r"(?i)via", parts[index]):
                    via = parts[index]
                    index += 1
                else:
                    index += 1
            for first, second in zip(points, points[1:]):
                lengths[layer] += (abs(second[0] - first[0]) + abs(second[1] - first[1])) / scale
            if via:
                match = re.match(r"(?i)via(\d)", via)
                if match and "V" + match.group(1) in lengths:
                    lengths["V" + match.group(1)] += 1
        nets[name] = lengths
        use[name] = kind
    return nets, use


def read_spef(path):
    """Total capacitance in fF and summed resistance in kOhm of every net."""
    names = {}
    totals = {}
    resistance = {}
    c_scale = {"PF": 1e3, "FF": 1.0}
    r_scale = {"OHM": 1e-3, "KOHM": 1.0}
    c_unit = 1e3
    r_unit = 1e-3
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                c_unit = float(words[1]) * c_scale[words[2].upper()]
            elif head == "*R_UNIT":
                r_unit = float(words[1]) * r_scale[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                net = plain(names.get(words[1], words[1]))
                totals[net] = float(words[2]) * c_unit
                resistance[net] = 0.0
                section = None
            elif head == "*RES":
                section = "res"
            elif head in ("*CAP", "*CONN"):
                section = None
            elif head == "*END":
                section = None
                net = None
            elif section == "map" and head.startswith("*") and len(words) == 2:
                names[head] = words[1]
            elif section == "res" and net is not None and len(words) == 4:
                resistance[net] += float(words[3]) * r_unit
            elif head.startswith("*") and section == "map":
                section = None
    return totals, resistance


def read_routes(arguments):
    """The unit-value sessions' SPEF of each layer and via layer, by what they measured."""
    return {measured: read_spef("%s.%s.spef" % (arguments.routes, measured))
            for measured in arguments.layers + arguments.vias}


def nonnegative_fit(matrix, target):
    """Least squares with every coefficient 0 or more, by dropping the negative ones in turn."""
    free = list(range(matrix.shape[1]))
    while True:
        solution = numpy.zeros(matrix.shape[1])
        if free:
            solution[free] = numpy.linalg.lstsq(matrix[:, free], target, rcond=None)[0]
        negative = [column for column in free if solution[column] < 0]
        if not negative:
            return solution
        free.remove(min(negative, key=lambda column: solution[column]))


def read_stock(path):
    """The kit's values, as set_layer_rc and set_wire_rc lines of a Tcl file."""
    layers = {}
    wires = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            options = {}
            index = 1
            while index < len(words):
                if words[index] in ("-signal", "-clock"):
                    options["kind"] = words[index][1:]
                    index += 1
                else:
                    options[words[index][1:]] = words[index + 1]
                    index += 2
            if words[0] == "set_layer_rc":
                key = options.get("layer", options.get("via"))
                layers[key] = (float(options.get("resistance", 0)), float(options.get("capacitance", 0)))
            else:
                wires[options.get("kind", "signal")] = (float(options["resistance"]), float(options["capacitance"]))
    return layers, wires


def scale_fit(estimate, extracted):
    estimate = numpy.array(estimate)
    extracted = numpy.array(extracted)
    return float(estimate @ extracted / (estimate @ estimate))


def error_line(label, estimate, extracted):
    if len(estimate) == 0:
        return "%-26s no nets" % label
    estimate = numpy.array(estimate)
    extracted = numpy.array(extracted)
    ratio = estimate.sum() / extracted.sum()
    relative = (estimate - extracted) / numpy.maximum(extracted, 1e-9)
    return "%-26s total %6.3f  relative mean %+6.3f  spread %5.3f" % (label, ratio, relative.mean(), relative.std())


def fit(arguments):
    nets, use = read_def(arguments.def_file)
    extracted_c, extracted_r = read_spef(arguments.extracted)
    stock_layers, stock_wires = read_stock(arguments.stock)
    placement_c, placement_r = read_spef(arguments.placement)
    routes = read_routes(arguments)
    report = open(arguments.report, "w")

    # nets that extraction and every estimate know, with a micron of wire or more
    signal = []
    clock = []
    for name, lengths in nets.items():
        if name not in extracted_c or name not in placement_c or name not in routes[arguments.layers[0]][0]:
            continue
        if sum(lengths[layer] for layer in ROUTING_LAYERS) < 1.0:
            continue
        if use[name] == "SIGNAL":
            signal.append(name)
        elif use[name] == "CLOCK":
            clock.append(name)
    extracted_signal_c = numpy.array([extracted_c[name] for name in signal])
    extracted_signal_r = numpy.array([extracted_r[name] for name in signal])
    report.write("signal nets %d, clock nets %d\n\n" % (len(signal), len(clock)))

    # routed geometry, for the values per micron of finished wire
    routed = numpy.array([[nets[name][layer] for layer in arguments.layers] for name in signal])
    routed_vias = numpy.array([[nets[name][via] for via in arguments.vias] for name in signal])
    routed_c = nonnegative_fit(routed, extracted_signal_c)
    routed_r = nonnegative_fit(numpy.hstack([routed, routed_vias]), extracted_signal_r)

    # global routes, with the kit's via values taken off the resistance before the fit
    global_lengths = numpy.array([[routes[layer][0][name] for layer in arguments.layers] for name in signal])
    global_vias = numpy.array([[routes[via][1][name] for via in arguments.vias] for name in signal])
    via_stock = numpy.array([stock_layers[via][0] for via in arguments.vias])
    global_c = nonnegative_fit(global_lengths, extracted_signal_c)
    global_r = nonnegative_fit(global_lengths, extracted_signal_r - global_vias @ via_stock)

    report.write("%-6s %10s %10s %10s %10s %10s %10s %10s %10s\n" % (
        "layer", "routed um", "global um", "R kit", "R routed", "R global", "C kit", "C routed", "C global"))
    for index, layer in enumerate(arguments.layers):
        report.write("%-6s %10.0f %10.0f %10.5f %10.5f %10.5f %10.5f %10.5f %10.5f\n" % (
            layer, routed[:, index].sum(), global_lengths[:, index].sum(), stock_layers[layer][0], routed_r[index],
            global_r[index], stock_layers[layer][1], routed_c[index], global_c[index]))
    for index, via in enumerate(arguments.vias):
        report.write("%-6s %10.0f %10.0f %10.5f %10.5f\n" % (
            via, routed_vias[:, index].sum(), global_vias[:, index].sum(), stock_layers[via][0], routed_r[len(arguments.layers) + index]))
    report.write("\n")
    report.write(error_line("routed fit C", routed @ routed_c, extracted_signal_c) + "\n")
    report.write(error_line("routed fit R", numpy.hstack([routed, routed_vias]) @ routed_r, extracted_signal_r) + "\n")
    report.write(error_line("global fit C", global_lengths @ global_c, extracted_signal_c) + "\n")
    report.write(error_line("global fit R", global_lengths @ global_r + global_vias @ via_stock, extracted_signal_r) + "\n")

    # signal wires before global routing, as a scale on the placement estimate with the kit's values
    c_scale = scale_fit([placement_c[name] for name in signal], extracted_signal_c)
    r_scale = scale_fit([placement_r[name] for name in signal], extracted_signal_r)
    signal_values = (stock_wires["signal"][0] * r_scale, stock_wires["signal"][1] * c_scale)
    report.write("placement, signal: scale C %.3f R %.3f\n" % (c_scale, r_scale))

    # clock wires before global routing, per micron of the routed tree with its vias, since
    # estimates of clock trunks go by the layer values and this line reaches only what is left
    clock_lengths = [sum(nets[name][layer] for layer in arguments.layers) for name in clock]
    clock_values = (scale_fit(clock_lengths, [extracted_r[name] for name in clock]),
                    scale_fit(clock_lengths, [extracted_c[name] for name in clock]))
    clock_stock = stock_layers[arguments.clock_layer]
    report.write("placement, clock: %.0f um of routed tree, kit values of %s\n" % (sum(clock_lengths), arguments.clock_layer))
    report.write("%-6s %10.5f %10.5f %10.5f %10.5f\n" % ("signal", stock_wires["signal"][0], signal_values[0], stock_wires["signal"][1], signal_values[1]))
    report.write("%-6s %10.5f %10.5f %10.5f %10.5f\n" % ("clock", clock_stock[0], clock_values[0], clock_stock[1], clock_values[1]))
    report.close()

    with open(arguments.values, "w") as values:
        values.write("# routing layers, for estimates on global routes\n")
        for index, layer in enumerate(arguments.layers):
            values.write("set_layer_rc -layer %s -resistance %.4e -capacitance %.4e\n" % (layer, global_r[index], global_c[index]))
        values.write("\n# wires before global routing\n")
        values.write("set_wire_rc -signal -resistance %.4e -capacitance %.4e\n" % signal_values)
        values.write("set_wire_rc -clock -resistance %.4e -capacitance %.4e\n" % clock_values)


def read_nets(path):
    table = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            name, slack, delay, wire = line.split()
            table[name] = (float(slack), float(delay), float(wire))
    return table


def read_path(path):
    """Arrival, required and slack of a path, with its start and its wire delay."""
    figures = {}
    points = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] in ("arrival", "required", "slack"):
                figures[words[0]] = float(words[1])
            elif words[0] == "pin":
                points.append((words[1], float(words[2])))
    figures["start"] = points[0][1]
    figures["wire"] = 0.0
    for (first, first_time), (second, second_time) in zip(points, points[1:]):
        if first.rpartition("/")[0] != second.rpartition("/")[0] or "/" not in first:
            figures["wire"] += second_time - first_time
    return figures


def read_clocks(path):
    clocks = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "clock":
                clocks[words[1]] = [float(word) for word in words[3:]]
    return clocks


def spread(values):
    values = numpy.array(values)
    return "%+7.2f %6.2f %+8.2f %+8.2f" % (values.mean(), values.std(), values.min(), values.max())


def compare(arguments):
    reference = read_nets(arguments.reference + ".nets")
    reference_path = read_path(arguments.reference + ".path")
    reference_wns = open(arguments.reference + ".wns").read().split()[1]
    extracted_c, extracted_r = read_spef(arguments.extracted)
    nets, use = read_def(arguments.def_file)
    signal = [name for name in nets if use[name] == "SIGNAL" and name in extracted_c]
    clock = [name for name in nets if use[name] == "CLOCK" and name in extracted_c]
    report = open(arguments.report, "w")

    report.write("nets %d, worst setup slack %.1f to %.1f ps extracted\n\n" % (
        len(reference), min(row[0] for row in reference.values()), max(row[0] for row in reference.values())))
    report.write("%-30s %30s %30s\n" % ("", "net delay ps (est - ext)", "slack ps (est - ext)"))
    report.write("%-30s %7s %6s %8s %8s %7s %6s %8s %8s\n" % ("estimate", "mean", "sd", "min", "max", "mean", "sd", "min", "max"))
    for label in arguments.estimate:
        table = read_nets(label + ".nets")
        names = [name for name in reference if name in table and not math.isnan(table[name][0]) and not math.isnan(reference[name][0])]
        delay = [table[name][1] - reference[name][1] for name in names]
        slack = [table[name][0] - reference[name][0] for name in names]
        report.write("%-30s %s %s\n" % (label.split("/")[-1], spread(delay), spread(slack)))

    report.write("\n%-30s %8s %8s %8s %8s %8s %8s\n" % ("worst path", "start", "wire", "arrival", "required", "slack", "wns"))
    for label in [arguments.reference] + arguments.estimate:
        path = read_path(label + ".path")
        wns = float(open(label + ".wns").read().split()[1])
        report.write("%-30s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f\n" % (
            label.split("/")[-1], path["start"], path["wire"], path["arrival"], path["required"], path["slack"], wns))

    report.write("\n%-30s %-9s %8s %8s %8s %8s\n" % ("late clock arrival", "clock", "earliest", "mean", "latest", "spread"))
    for label in [arguments.reference] + arguments.estimate:
        for name, (earliest, mean, latest) in read_clocks(label + ".wns").items():
            report.write("%-30s %-9s %8.1f %8.1f %8.1f %8.1f\n" % (label.split("/")[-1], name, earliest, mean, latest, latest - earliest))

    report.write("\nwire capacitance and resistance of %d signal and %d clock nets against extraction\n" % (len(signal), len(clock)))
    for label in arguments.estimate:
        if not os.path.exists(label + ".spef"):
            continue
        estimate_c, estimate_r = read_spef(label + ".spef")
        names = [name for name in signal if name in estimate_c]
        report.write(error_line(label.split("/")[-1] + " C", [estimate_c[name] for name in names], [extracted_c[name] for name in names]) + "\n")
        report.write(error_line(label.split("/")[-1] + " R", [estimate_r[name] for name in names], [extracted_r[name] for name in names]) + "\n")
        names = [name for name in clock if name in estimate_c]
        report.write(error_line(label.split("/")[-1] + " clock C", [estimate_c[name] for name in names], [extracted_c[name] for name in names]) + "\n")
        report.write(error_line(label.split("/")[-1] + " clock R", [estimate_r[name] for name in names], [extracted_r[name] for name in names]) + "\n")
    report.close()


def fit_layer(arguments):
    nets, use = read_def(arguments.def_file)
    extracted_c, extracted_r = read_spef(arguments.extracted)
    stock_layers, _ = read_stock(arguments.stock)
    base_layers, _ = read_stock(arguments.base)
    routes = read_routes(arguments)
    report = open(arguments.report, "w")

    signal = [name for name, lengths in nets.items()
              if use[name] == "SIGNAL" and name in extracted_c and name in routes[arguments.layers[0]][0]
              and sum(lengths[layer] for layer in ROUTING_LAYERS) >= 1.0]
    extracted_signal_c = numpy.array([extracted_c[name] for name in signal])
    extracted_signal_r = numpy.array([extracted_r[name] for name in signal])
    global_lengths = numpy.array([[routes[layer][0][name] for layer in arguments.layers] for name in signal])
    global_vias = numpy.array([[routes[via][1][name] for via in arguments.vias] for name in signal])
    via_stock = numpy.array([stock_layers[via][0] for via in arguments.vias])
    fitted = arguments.layers.index(arguments.layer)
    report.write("signal nets %d, %d with global routes on %s\n\n" % (
        len(signal), int((global_lengths[:, fitted] > 0).sum()), arguments.layer))

    # the other layers keep the values fitted on the slice, so only this layer's line is fitted here
    fixed_r = numpy.array([0.0 if layer == arguments.layer else base_layers.get(layer, stock_layers[layer])[0]
                           for layer in arguments.layers])
    fixed_c = numpy.array([0.0 if layer == arguments.layer else base_layers.get(layer, stock_layers[layer])[1]
                           for layer in arguments.layers])
    rest_c = extracted_signal_c - global_lengths @ fixed_c
    rest_r = extracted_signal_r - global_lengths @ fixed_r - global_vias @ via_stock
    layer_c = scale_fit(global_lengths[:, fitted], rest_c)
    layer_r = scale_fit(global_lengths[:, fitted], rest_r)

    # all layers fitted on this level alone, to show how far its other layers lie from the base values
    alone_c = nonnegative_fit(global_lengths, extracted_signal_c)
    alone_r = nonnegative_fit(global_lengths, extracted_signal_r - global_vias @ via_stock)

    report.write("%-6s %10s %10s %10s %10s %10s %10s %10s %10s %10s\n" % (
        "layer", "global um", "R kit", "R base", "R fitted", "R alone", "C kit", "C base", "C fitted", "C alone"))
    for index, layer in enumerate(arguments.layers):
        base = base_layers.get(layer, ("-", "-"))
        value_r = layer_r if layer == arguments.layer else fixed_r[index]
        value_c = layer_c if layer == arguments.layer else fixed_c[index]
        report.write("%-6s %10.0f %10.5f %10s %10.5f %10.5f %10.5f %10s %10.5f %10.5f\n" % (
            layer, global_lengths[:, index].sum(), stock_layers[layer][0],
            base[0] if base[0] == "-" else "%.5f" % base[0], value_r, alone_r[index], stock_layers[layer][1],
            base[1] if base[1] == "-" else "%.5f" % base[1], value_c, alone_c[index]))
    report.write("\n")
    stock_r = numpy.array([stock_layers[layer][0] for layer in arguments.layers])
    stock_c = numpy.array([stock_layers[layer][1] for layer in arguments.layers])
    fitted_r = fixed_r.copy()
    fitted_r[fitted] = layer_r
    fitted_c = fixed_c.copy()
    fitted_c[fitted] = layer_c
    report.write(error_line("kit values C", global_lengths @ stock_c, extracted_signal_c) + "\n")
    report.write(error_line("kit values R", global_lengths @ stock_r + global_vias @ via_stock, extracted_signal_r) + "\n")
    report.write(error_line("fitted values C", global_lengths @ fitted_c, extracted_signal_c) + "\n")
    report.write(error_line("fitted values R", global_lengths @ fitted_r + global_vias @ via_stock, extracted_signal_r) + "\n")
    report.close()

    # the base file with this layer's line added in layer order
    line = "set_layer_rc -layer %s -resistance %.4e -capacitance %.4e\n" % (arguments.layer, layer_r, layer_c)
    with open(arguments.base) as handle:
        lines = handle.readlines()
    last = max(index for index, text in enumerate(lines) if text.startswith("set_layer_rc -layer"))
    lines.insert(last + 1, line)
    with open(arguments.values, "w") as values:
        values.writelines(lines)


def table(arguments):
    reference = read_nets(arguments.reference + ".nets")
    extracted_c, extracted_r = read_spef(arguments.extracted)
    estimates = []
    for given in arguments.estimate:
        label, stem = given.split("=", 1)
        c, r = read_spef(stem + ".spef")
        estimates.append((label, stem, read_nets(stem + ".nets"), c, r))

    pins = [line.split()[1] for line in open(arguments.reference + ".path") if line.startswith("pin ")]
    with open(arguments.out, "w") as out:
        out.write("level %s\n" % arguments.level)
        out.write("nets %d\n" % len(reference))
        out.write("estimates %s\n" % " ".join(label for label, *_ in estimates))
        out.write("path %s %s\n" % (pins[0], pins[-1]))
        out.write("path_slack_ps extracted %.3f\n" % read_path(arguments.reference + ".path")["slack"])
        for label, stem, *_ in estimates:
            out.write("path_slack_ps %s %.3f\n" % (label, read_path(stem + ".path")["slack"]))

        def figure(value, scale=1.0):
            return "-" if value is None or math.isnan(value) else "%.4f" % (value * scale)

        columns = ["net", "slack_ps"]
        for quantity in ("delay_ps", "r_ohm", "c_ff"):
            columns += ["%s:%s" % (quantity, label) for label in ["extracted"] + [label for label, *_ in estimates]]
        out.write(" ".join(columns) + "\n")
        for name, (slack, delay, _) in reference.items():
            row = [name, figure(slack)]
            row += [figure(delay)] + [figure(nets[name][1] if name in nets else None) for _, _, nets, _, _ in estimates]
            row += [figure(extracted_r.get(name), 1e3)] + [figure(r.get(name), 1e3) for *_, r in estimates]
            row += [figure(extracted_c.get(name))] + [figure(c.get(name)) for _, _, _, c, _ in estimates]
            out.write(" ".join(row) + "\n")


def geometry(arguments):
    """Routed against global-route geometry of the critical nets, by routed length, to show
    where the estimate's resistance departs from extraction."""
    nets, _ = read_def(arguments.def_file)
    _, extracted_r = read_spef(arguments.extracted)
    stock_layers, _ = read_stock(arguments.stock)
    routes = read_routes(arguments)
    header = None
    estimate_r = {}
    with open(arguments.table) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "net":
                header = words
            elif header and len(words) == len(header):
                row = dict(zip(header, words))
                if row["r_ohm:global_route"] != "-":
                    estimate_r[row["net"]] = float(row["r_ohm:global_route"]) * 1e-3
    names = [name for name in estimate_r if name in nets and name in extracted_r and name in routes[arguments.layers[0]][0]]
    if not names:
        raise SystemExit("rc_fit geometry: no net of %s is in the layout, the extraction and the global routes" % arguments.table)
    layer_r = numpy.array([stock_layers[layer][0] for layer in arguments.layers])
    via_r = numpy.array([stock_layers[via][0] for via in arguments.vias])
    routed = numpy.array([[nets[name][layer] for layer in arguments.layers] for name in names])
    routed_vias = numpy.array([[nets[name][via] for via in arguments.vias] for name in names])
    global_lengths = numpy.array([[routes[layer][0][name] for layer in arguments.layers] for name in names])
    global_vias = numpy.array([[routes[via][1][name] for via in arguments.vias] for name in names])
    extracted = numpy.array([extracted_r[name] for name in names])
    estimate = numpy.array([estimate_r[name] for name in names])
    length = routed.sum(axis=1)
    first = arguments.layers.index(arguments.low_layer)

    report = open(arguments.report, "w")
    report.write("%d of the critical nets; lengths in um, resistance as extracted over the global-route estimate\n\n" % len(names))
    report.write("%-14s %6s %9s %9s %9s %9s %9s %9s %9s\n" % (
        "routed length", "nets", "routed", "global", "%s share" % arguments.low_layer, "global", "vias", "global", "R ratio"))
    bands = [float(edge) for edge in arguments.bands]
    for low, high in zip([0.0] + bands, bands + [math.inf]):
        chosen = (length >= low) & (length < high)
        if not chosen.any():
            continue
        report.write("%-14s %6d %9.0f %9.0f %9.2f %9.2f %9.1f %9.1f %9.2f\n" % (
            "%g-%g" % (low, high) if high != math.inf else "%g up" % low, chosen.sum(),
            routed[chosen].sum(), global_lengths[chosen].sum(),
            routed[chosen, first].sum() / routed[chosen].sum(), global_lengths[chosen, first].sum() / global_lengths[chosen].sum(),
            routed_vias[chosen].sum(axis=1).mean(), global_vias[chosen].sum(axis=1).mean(),
            extracted[chosen].sum() / estimate[chosen].sum()))

    # extraction against the routed geometry priced at the kit's values, wires and vias apart
    kit_wire = routed @ layer_r
    kit_via = routed_vias @ via_r
    report.write("\n" + error_line("routed geometry, kit R", kit_wire + kit_via, extracted) + "\n")
    scales = numpy.linalg.lstsq(numpy.vstack([kit_wire, kit_via]).T, extracted, rcond=None)[0]
    report.write(error_line("  scaled wire %.2f via %.2f" % tuple(scales), scales[0] * kit_wire + scales[1] * kit_via, extracted) + "\n")
    report.write(error_line("global-route estimate R", estimate, extracted) + "\n")
    report.write("vias, share of the kit R of routed geometry: %.2f\n" % (kit_via.sum() / (kit_wire + kit_via).sum()))

    # wire delay of each net of the worst path, extracted and estimated on the global routes
    reference = [line.split()[1:3] for line in open(arguments.reference + ".path") if line.startswith("pin ")]
    timed = {words[1]: float(words[2]) for words in (line.split() for line in open(arguments.estimate + ".path")) if words[0] == "pin"}
    report.write("\nworst path wires, ps: extracted, global-route estimate, driver pin\n")
    total = [0.0, 0.0]
    for (driver, driven_at), (load, load_at) in zip(reference, reference[1:]):
        if driver.rpartition("/")[0] == load.rpartition("/")[0] or driver not in timed or load not in timed:
            continue
        extracted_wire = float(load_at) - float(driven_at)
        estimated_wire = timed[load] - timed[driver]
        total[0] += extracted_wire
        total[1] += estimated_wire
        report.write("%8.1f %8.1f  %s\n" % (extracted_wire, estimated_wire, driver))
    report.write("%8.1f %8.1f  all wires of the path\n" % tuple(total))
    report.close()


def add_route_inputs(command):
    """The options of the steps that read the layout, its extraction and the unit-value sessions."""
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--extracted", required=True)
    command.add_argument("--routes", required=True)
    command.add_argument("--layers", nargs="+", required=True)
    command.add_argument("--vias", nargs="+", required=True)
    command.add_argument("--stock", required=True)
    command.add_argument("--report", required=True)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    fit_parser = commands.add_parser("fit")
    add_route_inputs(fit_parser)
    fit_parser.add_argument("--placement", required=True)
    fit_parser.add_argument("--values", required=True)
    fit_parser.add_argument("--clock-layer", required=True)
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--def", dest="def_file", required=True)
    compare_parser.add_argument("--extracted", required=True)
    compare_parser.add_argument("--reference", required=True)
    compare_parser.add_argument("--estimate", action="append", required=True)
    compare_parser.add_argument("--report", required=True)
    layer_parser = commands.add_parser("fit-layer")
    add_route_inputs(layer_parser)
    layer_parser.add_argument("--layer", required=True)
    layer_parser.add_argument("--base", required=True)
    layer_parser.add_argument("--values", required=True)
    table_parser = commands.add_parser("table")
    table_parser.add_argument("--level", required=True)
    table_parser.add_argument("--extracted", required=True)
    table_parser.add_argument("--reference", required=True)
    table_parser.add_argument("--estimate", action="append", required=True)
    table_parser.add_argument("--out", required=True)
    geometry_parser = commands.add_parser("geometry")
    add_route_inputs(geometry_parser)
    geometry_parser.add_argument("--low-layer", default="M2")
    geometry_parser.add_argument("--bands", nargs="+", default=["20", "60"])
    geometry_parser.add_argument("--table", required=True)
    geometry_parser.add_argument("--reference", required=True)
    geometry_parser.add_argument("--estimate", required=True)
    arguments = parser.parse_args()
    {"fit": fit, "fit-layer": fit_layer, "table": table, "compare": compare,
     "geometry": geometry}[arguments.command](arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
