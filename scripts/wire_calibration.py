#!/usr/bin/env python3
"""Wire calibration against extraction"""

import argparse
import math
import re
import statistics
from collections import defaultdict
from pathlib import Path

LAYERS = ["met1", "met2", "met3", "met4"]
VIA_LAYERS = {"L1M1": "mcon", "M1M2": "via", "M2M3": "via2", "M3M4": "via3", "M4M5": "via4"}
DIODE = "sky130_fd_sc_hd__diode_2"


def progress(message):
    print(f"wire_calibration: {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


# Routed wire by layer
def read_routes(def_path):
    routes = {}
    units = 1000.0
    in_nets = False
    net = None
    with open(def_path) as source:
        for line in source:
            if not in_nets:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = {"length": defaultdict(float), "vias": defaultdict(int)}
                routes[plain(text.split()[1])] = net
            statement = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(.*)", text)
            if not statement or net is None:
                continue
            layer, rest = statement.groups()
            rest = re.sub(r"RECT \([^)]*\)", "", rest)
            points = []
            for point in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
                x = points[-1][0] if point.group(1) == "*" else float(point.group(1))
                y = points[-1][1] if point.group(2) == "*" else float(point.group(2))
                points.append((x, y))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                net["length"][layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
            via = re.search(r"\)\s+([A-Za-z0-9]+?)_PR", rest)
            if via and via.group(1) in VIA_LAYERS:
                net["vias"][VIA_LAYERS[via.group(1)]] += 1
    return routes


# Net totals of a SPEF
def read_spef(path):
    names = {}
    totals = {}
    section = None
    net = None
    with open(path) as source:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith("*PORTS") and not line.startswith("*D_NET"):
                    parts = line.split()
                    if len(parts) == 2:
                        names[parts[0]] = plain(parts[1])
                        continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                parts = line.split()
                name = names.get(parts[1], plain(parts[1]))
                net = [float(parts[2]), 0.0]
                totals[name] = net
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "res" and net is not None:
                parts = line.split()
                if len(parts) == 4:
                    net[1] += float(parts[3])
    return totals


# Pin slews and wire delays
def read_pins(path):
    nets = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        for line in source:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            name = plain(row["net"])
            net = nets.setdefault(name, {"kind": row["kind"], "driver": None, "loads": {}})
            if row["role"] == "driver":
                net["driver"] = (plain(row["pin"]), row["master"], float(row["slew_ns"]))
            elif row["master"] != DIODE:
                net["loads"][plain(row["pin"])] = (float(row["slew_ns"]), float(row["delay_ns"]), float(row["cap_pf"]))
    return nets


# One record a net
def nets_of(pins, spef, routes):
    records = {}
    for name, net in pins.items():
        if net["driver"] is None or not net["loads"] or name not in spef or name not in routes:
            continue
        capacitance, resistance = spef[name]
        route = routes[name]
        records[name] = {
            "kind": net["kind"],
            "driver": net["driver"][1],
            "loads": net["loads"],
            "pin_cap": sum(load[2] for load in net["loads"].values()),
            "c": capacitance,
            "r": resistance,
            "length": sum(route["length"].get(layer, 0.0) for layer in LAYERS),
            "layers": {layer: route["length"].get(layer, 0.0) for layer in LAYERS},
            "vias": dict(route["vias"]),
        }
    return records


def read_table(path, spef, routes):
    return nets_of(read_pins(path), read_spef(spef), routes)


def percentile(values, share):
    ordered = sorted(values)
    if not ordered:
        return float("nan")
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def worst_load(net):
    return max(net["loads"], key=lambda pin: net["loads"][pin][0])


# Pairs of extracted and estimated figures
# Slews are compared at the extraction's worst load pin, and only where
# the driver is the same cell in both. Wire delays are compared pin by pin.
def pairs(extracted, estimated, names):
    rows = []
    for name in names:
        ext = extracted[name]
        est = estimated.get(name)
        if est is None or set(est["loads"]) != set(ext["loads"]):
            continue
        pin = worst_load(ext)
        same_driver = est["driver"] == ext["driver"]
        delays = [(ext["loads"][load][1], est["loads"][load][1]) for load in ext["loads"]
                  if ext["loads"][load][1] >= 0 and est["loads"][load][1] >= 0]
        rows.append({
            "name": name,
            "length": ext["length"],
            "r": (ext["r"], est["r"]),
            "c": (ext["c"], est["c"]),
            "load": (ext["c"] + ext["pin_cap"], est["c"] + est["pin_cap"]),
            "slew": (ext["loads"][pin][0], est["loads"][pin][0]) if same_driver else None,
            "delay": (max(pair[0] for pair in delays), max(pair[1] for pair in delays)) if delays else None,
            "delays": delays,
        })
    return rows


def ratios(rows, key):
    values = []
    for row in rows:
        if key == "delays":
            values += [ext / est for ext, est in row["delays"] if est > 0.001]
        elif row[key] is not None and row[key][1] > 0:
            values.append(row[key][0] / row[key][1])
    return values


def bins_of(bounds, longest):
    edges = [edge for edge in bounds if edge < longest] + [None]
    return list(zip(edges, edges[1:]))


def bin_label(low, high):
    return f"{low:g}+" if high is None else f"{low:g}-{high:g}"


def in_bin(length, low, high):
    return length >= low and (high is None or length < high)


# reStructuredText table
def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def median(values):
    return statistics.median(values) if values else float("nan")


BOUNDS = [0, 100, 300, 600, 1000, 1600]
ESTIMATED_BOUNDS = [0, 100, 300, 500, 700, 900]


def longest(records, count):
    names = [name for name, net in records.items() if net["kind"] == "SIGNAL"]
    return sorted(names, key=lambda name: records[name]["length"], reverse=True)[:count]


# Estimates against extraction by length
def compare_table(rows, bounds):
    lines = []
    groups = [(bin_label(low, high), [row for row in rows if in_bin(row["length"], low, high)])
              for low, high in bins_of(bounds, max(row["length"] for row in rows))]
    groups.append(("all", rows))
    for label, group in groups:
        if not group:
            continue
        slews = [row["slew"] for row in group if row["slew"]]
        delays = [row["delay"] for row in group if row["delay"]]
        slew_ratios = ratios(group, "slew")
        delay_ratios = ratios(group, "delays")
        lines.append([
            label, len(group),
            f"{median([row['r'][1] for row in group]):.0f} / {median([row['r'][0] for row in group]):.0f}",
            f"{1e3 * median([row['c'][1] for row in group]):.0f} / {1e3 * median([row['c'][0] for row in group]):.0f}",
            f"{median([pair[1] for pair in slews]):.3f} / {median([pair[0] for pair in slews]):.3f}",
            f"{median([pair[1] for pair in delays]):.3f} / {median([pair[0] for pair in delays]):.3f}",
            f"{median(ratios(group, 'r')):.2f}", f"{median(ratios(group, 'c')):.2f}",
            f"{median(slew_ratios):.2f} / {percentile(slew_ratios, 0.95):.2f}",
            f"{median(delay_ratios):.2f} / {percentile(delay_ratios, 0.95):.2f}",
        ])
    header = ["length um", "nets", "R ohm", "C fF", "slew ns", "delay ns", "R x", "C x", "slew x", "delay x"]
    return table(header, lines)


def spread(rows):
    figures = {}
    for key in ("r", "c", "load", "slew", "delays"):
        values = ratios(rows, key)
        figures[key] = (len(values), median(values), percentile(values, 0.95), max(values) if values else float("nan"))
    return figures


def spread_table(spreads):
    lines = []
    for label, figures in spreads:
        for key, title in (("r", "R"), ("c", "C"), ("load", "load"), ("slew", "slew"), ("delays", "wire delay")):
            count, middle, high, top = figures[key]
            lines.append([label, title, count, f"{middle:.2f}", f"{high:.2f}", f"{top:.2f}"])
    return table(["estimate", "figure", "pairs", "median", "95th", "max"], lines)


def compare(args):
    routes = read_routes(args.routes)
    progress(f"read the routes of {len(routes)} nets from {args.routes}")
    extracted = read_table(args.extracted[0], args.extracted[1], routes)
    names = longest(extracted, args.count)
    progress(f"{len(names)} longest nets, {extracted[names[0]]['length']:.0f} to {extracted[names[-1]]['length']:.0f} um")
    spreads = []
    for label, pin_table, spef in args.estimate:
        estimated = read_table(pin_table, spef, routes)
        rows = pairs(extracted, estimated, names)
        progress(f"{label}: {len(rows)} of {len(names)} nets with the same loads, "
                 f"{sum(1 for row in rows if row['slew'])} with the same driver")
        print(f"\n{label} ({pin_table}) against {args.extracted[0]}, extracted/estimated\n")
        print(compare_table(rows, BOUNDS))
        spreads.append((label, spread(rows)))
    print(f"\nSpread of extracted/estimated over the {len(names)} longest nets\n")
    print(spread_table(spreads))


# Platform wire values
def read_platform_rc(path):
    layers = {}
    signal_layer = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["set_layer_rc"] and "-layer" in words:
                options = dict(zip(words[1::2], words[2::2]))
                layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
            elif words[:2] == ["set_wire_rc", "-signal"] and "-layer" in words:
                signal_layer = words[words.index("-layer") + 1]
    return layers, signal_layer


# Per-layer values of a group of nets
# Capacitance is fitted on the wire of each layer, resistance on the wire
# and the vias. A layer with under 2% of the group's wire is left out.
def fit_layers(group):
    import numpy

    lengths = numpy.array([[net["layers"][layer] for layer in LAYERS] for net in group])
    vias = numpy.array([[net["vias"].get(via, 0) for via in VIA_LAYERS.values()] for net in group])
    shares = lengths.sum(axis=0) / lengths.sum()
    kept = [index for index, share in enumerate(shares) if share >= 0.02]
    used_vias = [index for index in range(vias.shape[1]) if vias[:, index].sum() > 0]
    capacitance = numpy.linalg.lstsq(lengths[:, kept], numpy.array([net["c"] for net in group]), rcond=None)[0]
    matrix = numpy.hstack([lengths[:, kept], vias[:, used_vias]])
    resistance = numpy.linalg.lstsq(matrix, numpy.array([net["r"] for net in group]), rcond=None)[0]
    layers = {LAYERS[index]: (resistance[position], capacitance[position]) for position, index in enumerate(kept)}
    via_names = list(VIA_LAYERS.values())
    via_values = {via_names[index]: resistance[len(kept) + position] for position, index in enumerate(used_vias)}
    return shares, layers, via_values


def fitted(net, layers, vias):
    resistance = sum(layers[layer][0] * net["layers"][layer] for layer in LAYERS)
    resistance += sum(vias.get(via, 0.0) * count for via, count in net["vias"].items())
    capacitance = sum(layers[layer][1] * net["layers"][layer] for layer in LAYERS)
    return resistance, capacitance


def fit(args):
    routes = read_routes(args.routes)
    progress(f"read the routes of {len(routes)} nets from {args.routes}")
    extracted = read_table(args.extracted[0], args.extracted[1], routes)
    placement = read_table(args.placement[0], args.placement[1], routes)
    platform, signal_layer = read_platform_rc(args.platform_rc)
    signal = [net for net in extracted.values() if net["kind"] == "SIGNAL" and net["length"] > 0]
    clock = [net for net in extracted.values() if net["kind"] == "CLOCK" and net["length"] > 0]
    longest_net = max(net["length"] for net in signal)
    progress(f"{len(signal)} signal and {len(clock)} clock nets, the longest {longest_net:.0f} um")

    # Layers and values by length
    layer_rows = []
    value_rows = []
    for low, high in bins_of(BOUNDS, longest_net):
        group = [net for net in signal if in_bin(net["length"], low, high)]
        if not group:
            continue
        shares, layers, vias = fit_layers(group)
        label = bin_label(low, high)
        via_count = sum(sum(net["vias"].values()) for net in group) / len(group)
        layer_rows.append([label, len(group), f"{median([net['length'] for net in group]):.0f}"]
                          + [f"{100 * share:.0f}" for share in shares] + [f"{via_count:.1f}"])
        if len(group) >= args.least_nets:
            value_rows.append([label] + [f"{layers[layer][0]:.3f}" if layer in layers else "-" for layer in LAYERS]
                              + [f"{1e3 * layers[layer][1]:.4f}" if layer in layers else "-" for layer in LAYERS])
    shares, _, _ = fit_layers(clock)
    layer_rows.append(["clock", len(clock), f"{median([net['length'] for net in clock]):.0f}"]
                      + [f"{100 * share:.0f}" for share in shares]
                      + [f"{sum(sum(net['vias'].values()) for net in clock) / len(clock):.1f}"])
    shares, layers, vias = fit_layers(signal)
    value_rows.append(["all"] + [f"{layers[layer][0]:.3f}" for layer in LAYERS]
                      + [f"{1e3 * layers[layer][1]:.4f}" for layer in LAYERS])
    value_rows.append(["platform"] + [f"{1e3 * platform[layer][0]:.3f}" for layer in LAYERS]
                      + [f"{1e3 * platform[layer][1]:.4f}" for layer in LAYERS])
    print("\nRouted wire by layer (% of the length) and vias a net\n")
    print(table(["length um", "nets", "median um"] + LAYERS + ["vias"], layer_rows))
    print("\nFitted resistance (ohm/um) and capacitance (fF/um) by layer\n")
    print(table(["length um"] + [f"R {layer}" for layer in LAYERS] + [f"C {layer}" for layer in LAYERS], value_rows))
    print(f"\nBins of fewer than {args.least_nets} nets get no fit of their own.")
    check_rows = []
    for low, high in bins_of(BOUNDS, longest_net) + [(0, None)]:
        group = [net for net in signal if in_bin(net["length"], low, high)]
        if not group:
            continue
        resistance = [net["r"] / fitted(net, layers, vias)[0] for net in group]
        capacitance = [net["c"] / fitted(net, layers, vias)[1] for net in group]
        check_rows.append([bin_label(low, high) if high or low else "all", len(group),
                           f"{median(resistance):.2f}", f"{percentile(resistance, 0.05):.2f}", f"{percentile(resistance, 0.95):.2f}",
                           f"{median(capacitance):.2f}", f"{percentile(capacitance, 0.05):.2f}", f"{percentile(capacitance, 0.95):.2f}"])
    print("\nExtracted over fitted (the values of all nets), by length\n")
    print(table(["length um", "nets", "R median", "R 5th", "R 95th", "C median", "C 5th", "C 95th"], check_rows))
    print("\nFitted via resistance (ohm a cut)\n")
    print(table(["via"] + list(vias), [["fitted"] + [f"{value:.2f}" for value in vias.values()]]))

    # Placement values per estimated length
    # The placement estimate prices its own wire length at the signal
    # layer's values, so that length is its capacitance over that value.
    estimate_c = platform[signal_layer][1]
    per_length = []
    chosen = None
    for low, high in bins_of(BOUNDS, longest_net) + [(args.fit_from, None)]:
        group = [(net, placement[name]) for name, net in extracted.items()
                 if net["kind"] == "SIGNAL" and name in placement and in_bin(net["length"], low, high)
                 and set(placement[name]["loads"]) == set(net["loads"]) and placement[name]["c"] > 0]
        if not group:
            continue
        estimated = sum(est["c"] / estimate_c for _, est in group)
        routed = sum(net["length"] for net, _ in group)
        resistance = sum(net["r"] for net, _ in group) / estimated
        capacitance = sum(net["c"] for net, _ in group) / estimated
        label = bin_label(low, high) if (low, high) != (args.fit_from, None) else f"fit, {args.fit_from:g}+"
        per_length.append([label, len(group), f"{routed / estimated:.2f}", f"{resistance:.3f}", f"{1e3 * capacitance:.4f}"])
        if (low, high) == (args.fit_from, None):
            chosen = (resistance, capacitance)
    print("\nSignal values per um of the placement estimate's length\n")
    print(table(["length um", "nets", "routed/estimated", "R ohm/um", "C fF/um"], per_length))

    # Spread by estimated length
    # Repair cuts wires by the estimate's length, so a cut is judged on
    # bins of that length: detours and the spread of the fitted estimate.
    if args.check:
        checked = read_table(args.check[0], args.check[1], routes)
        rows = []
        names = [name for name, net in extracted.items()
                 if net["kind"] == "SIGNAL" and name in placement and placement[name]["c"] > 0]
        for low, high in bins_of(ESTIMATED_BOUNDS, float("inf")):
            group = [name for name in names if in_bin(placement[name]["c"] / estimate_c, low, high)]
            if not group:
                continue
            detours = [extracted[name]["length"] / (placement[name]["c"] / estimate_c) for name in group]
            compared = pairs(extracted, checked, group)
            slew = ratios(compared, "slew")
            load = ratios(compared, "load")
            rows.append([bin_label(low, high), len(group), f"{median(detours):.2f}", f"{percentile(detours, 0.95):.2f}",
                         f"{max(detours):.2f}", sum(1 for detour in detours if detour > 1.5),
                         f"{median(slew):.2f}", f"{percentile(slew, 0.95):.2f}",
                         f"{median(load):.2f}", f"{percentile(load, 0.95):.2f}"])
        print(f"\nBy the placement estimate's length: routed/estimated length, and extracted/estimated slew and load of {args.check[0]}\n")
        print(table(["estimated um", "nets", "length median", "95th", "max", "over 1.5",
                     "slew median", "95th", "load median", "95th"], rows))

    # Clock values per routed length
    clock_length = sum(net["length"] for net in clock)
    clock_values = (sum(net["r"] for net in clock) / clock_length, sum(net["c"] for net in clock) / clock_length)
    print(f"\nClock nets: {len(clock)}, {clock_length:.0f} um, {clock_values[0]:.3f} ohm/um, "
          f"{1e3 * clock_values[1]:.4f} fF/um")

    if args.rc_out:
        write_rc(args.rc_out, args.source, layers, vias, chosen, clock_values)
        progress(f"wrote {args.rc_out}")


# Wire values for the flow
# The timer's units are kilohm and picofarad.
def write_rc(path, source, layers, vias, signal, clock):
    lines = [
        "# Wire values fitted to extraction",
        f"# Generated by 'scripts/wire_calibration.py fit' from {source}.",
        "# Regenerate it rather than edit it.",
        "",
        "# Routing layers",
    ]
    for layer in LAYERS:
        resistance, capacitance = layers[layer]
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance * 1e-3:.4e} -capacitance {capacitance:.4e}")
    lines += ["", "# Vias"]
    for via, resistance in vias.items():
        lines.append(f"set_layer_rc -via {via} -resistance {resistance * 1e-3:.4e}")
    lines += ["", "# Placement estimates",
              f"set_wire_rc -signal -resistance {signal[0] * 1e-3:.4e} -capacitance {signal[1]:.4e}",
              f"set_wire_rc -clock -resistance {clock[0] * 1e-3:.4e} -capacitance {clock[1]:.4e}"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--routes", required=True, help="routed DEF")
    common.add_argument("--extracted", nargs=2, required=True, metavar=("TABLE", "SPEF"))
    check = commands.add_parser("compare", parents=[common])
    check.add_argument("--estimate", nargs=3, action="append", required=True, metavar=("LABEL", "TABLE", "SPEF"))
    check.add_argument("--count", type=int, default=200)
    fitting = commands.add_parser("fit", parents=[common])
    fitting.add_argument("--placement", nargs=2, required=True, metavar=("TABLE", "SPEF"))
    fitting.add_argument("--platform-rc", required=True)
    fitting.add_argument("--fit-from", type=float, default=300.0)
    fitting.add_argument("--least-nets", type=int, default=30)
    fitting.add_argument("--check", nargs=2, metavar=("TABLE", "SPEF"), help="a fitted estimate of the same database")
    fitting.add_argument("--rc-out")
    fitting.add_argument("--source", default="")
    args = parser.parse_args()
    if args.command == "compare":
        compare(args)
    else:
        fit(args)


if __name__ == "__main__":
    main()
