import argparse
import json
import os
import re
import statistics
import sys
import textwrap

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
# M7 carries too little path wire for a resistance of its own (0.64 of the platform's on 1,659 um
# of the fifth pass), so it shares M6's factor.
RESISTANCE_GROUPS = [["M2"], ["M3"], ["M4"], ["M5"], ["M6", "M7"]]
SESSIONS = ["platform", "capacitance", "calibrated"]


def stop(message):
    print("rc-fit: " + message)
    sys.exit(1)


def lines(path):
    if not os.path.isfile(path):
        stop("cannot read " + path)
    with open(path) as handle:
        result = [line.rstrip("\n") for line in handle if line.strip()]
    if not result:
        stop(path + " is empty")
    return result


def platform_figures(path):
    figures = {}
    for line in lines(path):
        match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            figures[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    missing = [layer for layer in LAYERS if layer not in figures]
    if missing:
        stop("no platform figures for %s in %s" % (", ".join(missing), path))
    return figures


def net_records(work, session):
    path = os.path.join(work, session, "nets.tsv")
    records = {}
    for line in lines(path):
        fields = line.split("\t")
        try:
            delays = {}
            for item in fields[3].split(";") if fields[3] else []:
                load, value = item.rsplit("=", 1)
                delays[load] = float(value)
            records[fields[0]] = {"net": fields[1], "wire": float(fields[2]), "delays": delays}
        except (IndexError, ValueError):
            stop("unparsed line in %s: %s" % (path, line))
    return records


def record(records, driver, session):
    if driver not in records:
        stop("no %s record of the net of %s" % (session, driver))
    return records[driver]


def route_lengths(work):
    path = os.path.join(work, "platform", "wires.txt")
    lengths = {}
    for line in lines(path)[1:]:
        fields = line.split()
        try:
            if len(fields) != 15 or fields[0] != "grt:":
                raise ValueError
            lengths[fields[1]] = dict(zip(["M1"] + LAYERS, [float(value) for value in fields[5:12]]))
        except ValueError:
            stop("unparsed line in %s: %s" % (path, line))
    return lengths


def endpoints(work, session, name):
    path = os.path.join(work, session, name)
    result = {}
    for line in lines(path):
        fields = line.split("\t")
        try:
            launch = float(fields[3]) if fields[3] else None
            result[fields[0]] = {"slack": float(fields[1]), "start": fields[2], "launch": launch, "capture": float(fields[4])}
        except (IndexError, ValueError):
            stop("unparsed line in %s: %s" % (path, line))
    return result


def summary(work, session):
    path = os.path.join(work, session, "summary.tsv")
    result = {}
    for line in lines(path):
        try:
            key, value = line.split("\t")
            result[key] = float(value)
        except ValueError:
            stop("unparsed line in %s: %s" % (path, line))
    if sorted(result) != ["failing", "total", "worst"]:
        stop("%s holds %s, not the worst slack, failing endpoints and total" % (path, ", ".join(sorted(result))))
    return result


def solve(matrix, vector):
    size = len(vector)
    rows = [matrix[index][:] + [vector[index]] for index in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if rows[pivot][column] == 0.0:
            stop("the fit is singular: a layer has no wire")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(column + 1, size):
            scale = rows[row][column] / rows[column][column]
            for index in range(column, size + 1):
                rows[row][index] -= scale * rows[column][index]
    result = [0.0] * size
    for row in reversed(range(size)):
        result[row] = (rows[row][size] - sum(rows[row][index] * result[index] for index in range(row + 1, size))) / rows[row][row]
    return result


# least squares without intercept and with no negative factor
# A negative factor leaves the fit, the most negative first, and the rest is solved again.
def nonnegative_fit(columns, targets):
    active = list(range(len(columns[0])))
    while True:
        normal = [[sum(row[i] * row[j] for row in columns) for j in active] for i in active]
        right = [sum(row[i] * target for row, target in zip(columns, targets)) for i in active]
        solution = solve(normal, right)
        if min(solution) >= 0.0:
            factors = [0.0] * len(columns[0])
            for index, value in zip(active, solution):
                factors[index] = value
            return factors
        active.pop(solution.index(min(solution)))


# factors scaled so that the fitted figures match the extraction in sum
def matched(columns, targets, factors):
    fitted = sum(sum(value * factor for value, factor in zip(row, factors)) for row in columns)
    return [factor * sum(targets) / fitted for factor in factors]


def write_figures(path, platform, capacitance, resistance):
    with open(path, "w") as handle:
        for layer in LAYERS:
            handle.write("set_layer_rc -layer %s -resistance %.5e -capacitance %.5e\n" % (
                layer, platform[layer][0] * resistance[layer], platform[layer][1] * capacitance[layer]))


def fit_capacitance(work, platform):
    extracted = net_records(work, "extraction")
    estimated = net_records(work, "platform")
    lengths = route_lengths(work)
    columns = []
    targets = []
    for driver, estimate in estimated.items():
        extract = record(extracted, driver, "extraction")
        layers = lengths.get(estimate["net"])
        if layers is None or estimate["wire"] <= 0.0 or sum(layers[layer] for layer in LAYERS) <= 0.0:
            continue
        weights = [layers[layer] * platform[layer][1] for layer in LAYERS]
        columns.append([estimate["wire"] * weight / sum(weights) for weight in weights])
        targets.append(extract["wire"])
    factors = matched(columns, targets, nonnegative_fit(columns, targets))
    result = dict(zip(LAYERS, factors))
    with open(os.path.join(work, "capacitance.json"), "w") as handle:
        json.dump({"nets": len(targets), "factors": result}, handle, indent=1)
    write_figures(os.path.join(work, "capacitance.tcl"), platform, result, dict.fromkeys(LAYERS, 1.0))
    print("rc-fit: capacitance factors on %d nets: %s" % (len(targets), ", ".join("%s %.3f" % item for item in result.items())))


def fit_resistance(work, platform):
    extracted = net_records(work, "extraction")
    estimated = net_records(work, "capacitance")
    lengths = route_lengths(work)
    columns = []
    targets = []
    for driver, estimate in estimated.items():
        layers = lengths.get(estimate["net"])
        if layers is None or sum(layers[layer] for layer in LAYERS) <= 0.0:
            continue
        weights = [sum(layers[layer] * platform[layer][0] for layer in group) for group in RESISTANCE_GROUPS]
        for load, delay in record(extracted, driver, "extraction")["delays"].items():
            if load in estimate["delays"]:
                columns.append([estimate["delays"][load] * weight / sum(weights) for weight in weights])
                targets.append(delay)
    factors = matched(columns, targets, nonnegative_fit(columns, targets))
    result = {layer: factor for group, factor in zip(RESISTANCE_GROUPS, factors) for layer in group}
    with open(os.path.join(work, "capacitance.json")) as handle:
        capacitance = json.load(handle)["factors"]
    with open(os.path.join(work, "resistance.json"), "w") as handle:
        json.dump({"loads": len(targets), "factors": result}, handle, indent=1)
    write_figures(os.path.join(work, "calibrated.tcl"), platform, capacitance, result)
    print("rc-fit: resistance factors on %d loads: %s" % (len(targets), ", ".join("%s %.3f" % item for item in result.items())))


def spread(values):
    return statistics.mean(values), statistics.pstdev(values)


def session_figures(work, session, reference):
    figures = {"summary": summary(work, session)}
    for name in ("endpoints.tsv", "design.tsv"):
        own = endpoints(work, session, name)
        missing = [end for end in reference[name] if end not in own]
        if missing:
            stop("%s: no path to %d endpoints of the extraction, %s among them" % (session, len(missing), missing[0]))
        figures[name] = [own[end]["slack"] - reference[name][end]["slack"] for end in reference[name]]
        if name == "endpoints.tsv":
            same = [end for end in reference[name] if own[end]["start"] == reference[name][end]["start"] and own[end]["launch"] is not None]
            if not same:
                stop("%s: no fitted endpoint's worst path starts at the same register as in the extraction" % session)
            figures["same"] = len(same)
            figures["launch"] = statistics.mean(own[end]["launch"] - reference[name][end]["launch"] for end in same)
            figures["capture"] = statistics.mean(own[end]["capture"] - reference[name][end]["capture"] for end in same)
    extracted = reference["nets"]
    estimated = net_records(work, session)
    capacitance = []
    delays = []
    for driver, extract in extracted.items():
        estimate = record(estimated, driver, session)
        if extract["wire"] > 1.0:
            capacitance.append(estimate["wire"] / extract["wire"] - 1)
        for load, delay in extract["delays"].items():
            if delay > 1.0 and load in estimate["delays"]:
                delays.append(estimate["delays"][load] / delay - 1)
    if not capacitance or not delays:
        stop("%s: no net over 1 fF or no load over 1 ps in the extraction" % session)
    figures["capacitance"] = capacitance
    figures["delays"] = delays
    return figures


def report(work, out, inputs):
    reference = {name: endpoints(work, "paths", name) for name in ("endpoints.tsv", "design.tsv")}
    reference["nets"] = net_records(work, "extraction")
    extraction = summary(work, "paths")
    figures = {session: session_figures(work, session, reference) for session in SESSIONS}
    kinds = [line.split("\t")[0] for line in lines(os.path.join(work, "paths", "pairs.tsv"))]
    calibrated = figures["calibrated"]

    rows = [("figure", "platform", "capacitance only", "calibrated", "extraction")]
    rows.append(("worst slack (ps)",) + tuple("%.1f" % figures[s]["summary"]["worst"] for s in SESSIONS) + ("%.1f" % extraction["worst"],))
    rows.append(("TNS (ps)",) + tuple("%.1f" % figures[s]["summary"]["total"] for s in SESSIONS) + ("%.1f" % extraction["total"],))
    rows.append(("endpoints missing setup",) + tuple("%d" % figures[s]["summary"]["failing"] for s in SESSIONS) + ("%d" % extraction["failing"],))
    for name, label in (("endpoints.tsv", "fitted endpoints (%d)" % len(reference["endpoints.tsv"])),
                        ("design.tsv", "design-wide endpoints (%d)" % len(reference["design.tsv"]))):
        rows.append(("slack error, " + label + ", mean (sd)",) + tuple("%+.1f (%.1f)" % spread(figures[s][name]) for s in SESSIONS) + ("-",))
        rows.append(("largest under-estimate, " + label,) + tuple("%.1f" % max(figures[s][name]) for s in SESSIONS) + ("-",))
        rows.append(("largest over-estimate, " + label,) + tuple("%.1f" % -min(figures[s][name]) for s in SESSIONS) + ("-",))
    rows.append(("capacitance error, %d nets over 1 fF, mean (sd)" % len(calibrated["capacitance"]),) + tuple(
        "%+.1f%% (%.1f%%)" % tuple(100 * value for value in spread(figures[s]["capacitance"])) for s in SESSIONS) + ("-",))
    rows.append(("Elmore delay error, %d loads over 1 ps, mean (sd)" % len(calibrated["delays"]),) + tuple(
        "%+.1f%% (%.1f%%)" % tuple(100 * value for value in spread(figures[s]["delays"])) for s in SESSIONS) + ("-",))
    rows.append(("launch and capture clock arrival error, mean",) + tuple(
        "%+.1f, %+.1f" % (figures[s]["launch"], figures[s]["capture"]) for s in SESSIONS) + ("-",))
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    for row in rows:
        print("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width) for column, (cell, width) in enumerate(zip(row, widths))))
    print("rc-fit: slack errors are the estimate minus the extraction; clock arrivals over the %d fitted endpoints whose worst path starts at the same register in both" % calibrated["same"])

    with open(os.path.join(work, "capacitance.json")) as handle:
        nets = json.load(handle)["nets"]
    mean, deviation = spread(calibrated["endpoints.tsv"])
    capacitance = spread(calibrated["capacitance"])
    delays = spread(calibrated["delays"])
    text = ("Fitted at SS on the %s data nets with a global route on the paths to %d setup endpoints of the extraction "
            "(the %d worst and the queue_valid cone). Per net, capacitance then errs by %+.1f%% on average with %.1f%% "
            "spread on nets over 1 fF, and the Elmore delay to each load by %+.1f%% with %.1f%% spread on loads over 1 ps. "
            "Endpoint slack reads %.1f ps %s the extraction on average, with %.1f ps spread and at most %.1f ps above it. "
            "Clock arrivals come out %.1f ps %s at launch and %.1f ps %s at capture." % (
                "{:,}".format(nets), len(reference["endpoints.tsv"]), kinds.count("worst"), 100 * capacitance[0], 100 * capacitance[1],
                100 * delays[0], 100 * delays[1], abs(mean), "below" if mean < 0 else "above", deviation,
                max(calibrated["endpoints.tsv"]), abs(calibrated["launch"]), "late" if calibrated["launch"] > 0 else "early",
                abs(calibrated["capture"]), "late" if calibrated["capture"] > 0 else "early"))
    with open(os.path.join(work, "calibrated.tcl")) as handle:
        body = handle.read()
    with open(out, "w") as handle:
        handle.write("# written by make rc-fit (scripts/rc_fit.tcl, scripts/rc_fit.py) from %s\n" % ", ".join(os.path.basename(path) for path in inputs))
        handle.write("# wire resistance and capacitance by layer for the global route's estimate\n")
        handle.write(textwrap.fill(text, width=100, initial_indent="# ", subsequent_indent="# ") + "\n")
        handle.write(body)
    print("rc-fit: wrote " + out)


parser = argparse.ArgumentParser()
parser.add_argument("step", choices=["capacitance", "resistance", "report"])
parser.add_argument("--work", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--out")
parser.add_argument("--inputs", nargs="*", default=[])
arguments = parser.parse_args()
platform = platform_figures(arguments.platform)
if arguments.step == "capacitance":
    fit_capacitance(arguments.work, platform)
elif arguments.step == "resistance":
    fit_resistance(arguments.work, platform)
else:
    if not arguments.out:
        stop("no output file")
    report(arguments.work, arguments.out, arguments.inputs)
