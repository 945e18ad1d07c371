#!/usr/bin/env python3
"""Slack correlation between timers"""

import argparse
import glob
import os
import re
import statistics
import sys
from collections import defaultdict

COMMANDS = ("signoff", "clocks", "spef")
MODES = ("func", "shift")
CORNERS = ("ss", "ff")
SIDES = (("max", "setup"), ("min", "hold"))
LARGE_NS = 0.05


def progress(message):
    print(f"slack_correlation: {message}", flush=True)


def fail(message):
    sys.exit(f"slack_correlation: FAIL {message}")


# Endpoint tables of slack_correlation.tcl
# The first two columns are the endpoint and its slack; later columns
# (clock, startpoint, check) are read where the table has them. An endpoint
# of several path groups keeps its worst row.
def read_table(path, side="max"):
    if os.path.basename(path) == "sta.tsv":
        return {name: row["slack"] for name, row in read_signoff(os.path.dirname(path), side).items()}
    slacks = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["endpoint", "slack_ns"]:
            fail(f"{path} has header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number} unparsed: {line.strip()}")
            slacks[fields[0]] = float(fields[1])
    return slacks


def read_rows(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "slack_ns", "clock", "startpoint", "check"]:
            fail(f"{path} has header {header}, not that of an endpoint table with clocks")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path} line {number} unparsed: {line.strip()}")
            slack = float(fields[1])
            if fields[0] not in rows or slack < rows[fields[0]]["slack"]:
                rows[fields[0]] = {"slack": slack, "clock": fields[2], "start": fields[3], "check": fields[4]}
    if not rows:
        fail(f"{path} has no endpoint")
    return rows


def percentile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, round(share * (len(ordered) - 1))))
    return ordered[index]


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if column else str(cell).ljust(width)
                       for column, (cell, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def figure(value):
    return "-" if value is None else f"{value:+.3f}"


# Placed against routed setup slack
def placed_routed(argv):
    parser = argparse.ArgumentParser(prog="slack_correlation.py")
    parser.add_argument("placed")
    parser.add_argument("routed", help="a table of the routed layout, or sign-off's sta.tsv of the same mode and corner")
    parser.add_argument("--worst", type=int, default=1000, help="endpoints taken, worst placed slack first")
    parser.add_argument("--side", choices=("max", "min"), default="max", help="side of sign-off's rows, min for hold")
    args = parser.parse_args(argv)

    placed = read_table(args.placed)
    routed = read_table(args.routed, args.side)
    common = sorted((name for name in placed if name in routed), key=lambda name: placed[name])[: args.worst]
    if len(common) < 30:
        fail(f"only {len(common)} endpoints in both tables")
    progress(f"{len(placed)} placed and {len(routed)} routed endpoints, {len(common)} compared")

    # Routed minus placed slack
    changes = [routed[name] - placed[name] for name in common]
    rows = [
        ("median", statistics.median(changes)),
        ("5th percentile", percentile(changes, 0.05)),
        ("1st percentile", percentile(changes, 0.01)),
        ("worst", min(changes)),
        ("95th percentile", percentile(changes, 0.95)),
    ]
    print(f"{'routed minus placed slack':28s} {'ns':>8s}")
    for label, value in rows:
        print(f"{label:28s} {value:8.3f}")
    print(f"{'worst placed slack':28s} {placed[common[0]]:8.3f}")
    print(f"{'worst routed slack':28s} {min(routed.values()):8.3f}")
    worst_drop = sorted(common, key=lambda name: routed[name] - placed[name])[:5]
    print()
    for name in worst_drop:
        print(f"{routed[name] - placed[name]:8.3f}  {placed[name]:8.3f} -> {routed[name]:8.3f}  {name}")


# Sign-off's endpoint slacks
# Each timing folder of a sign-off run holds sta.tsv, whose slack rows give
# the side, the check, whether the end is a port, the slack in ns, the
# endpoint and the startpoint.
def signoff_folder(out, mode, corner):
    found = sorted(glob.glob(os.path.join(out, "timing", mode, f"{corner}_*")))
    if len(found) != 1:
        fail(f"{len(found)} timing folders of {mode} at {corner} under {out}")
    return found[0]


def read_signoff(folder, side):
    path = os.path.join(folder, "sta.tsv")
    if not os.path.exists(path):
        fail(f"no {path}")
    slacks = {}
    worst = None
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == side:
                if len(fields) != 7:
                    fail(f"{path} line {number} unparsed: {line.strip()}")
                slack = float(fields[4])
                if fields[5] not in slacks or slack < slacks[fields[5]]["slack"]:
                    slacks[fields[5]] = {"slack": slack, "start": fields[6], "check": fields[2],
                                         "port": fields[3] == "1"}
            elif fields[0] == "worst" and fields[1] == side:
                worst = float(fields[2])
    if not slacks or worst is None:
        fail(f"{path} has no {side} slacks or no worst line")
    if abs(min(row["slack"] for row in slacks.values()) - worst) > 1e-6:
        fail(f"{path}: the worst of the rows differs from the worst line {worst}")
    return slacks


def clock_worst(rows, clocks):
    worst = defaultdict(lambda: None)
    for name, row in rows.items():
        clock = clocks.get(name)
        if clock is None:
            continue
        if worst[clock] is None or row["slack"] < worst[clock]:
            worst[clock] = row["slack"]
    return worst


# Expanded path reports
# Both timers write report_checks -format full_clock_expanded, so each
# path gives the launch and capture clock arrivals at the registers' clock
# pins, the data arrival, uncertainty, reconvergence credit and setup time.
POINT = re.compile(r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)")


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def read_paths(path):
    paths = {}
    if not os.path.exists(path):
        fail(f"no path report {path}")
    with open(path) as source:
        text = source.read()
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \(", block)
        if not (start and end and slack):
            continue
        launch_part, _, capture_part = block.partition("data arrival time")
        arrival = float(re.findall(r"(-?\d+\.\d+)\s+data arrival time", block)[0])
        path_row = {"start": start.group(1), "slack": float(slack.group(1)), "arrival": arrival}
        for line in launch_part.splitlines():
            point = POINT.search(line)
            if point and instance_of(point.group(3)) == start.group(1):
                path_row["launch"] = float(point.group(2))
                break
        edge = re.search(r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock \S+ \((?:rise|fall) edge\)", capture_part)
        for line in capture_part.splitlines():
            point = POINT.search(line)
            if point and edge and instance_of(point.group(3)) == end.group(1):
                path_row["capture"] = float(point.group(2)) - float(edge.group(2))
                break
        for key, label in (("uncertainty", "clock uncertainty"), ("crpr", "clock reconvergence pessimism"),
                           ("setup", "library setup time")):
            found = re.search(r"(-?\d+\.\d+)\s+-?\d+\.\d+\s+" + label, capture_part)
            path_row[key] = float(found.group(1)) if found else 0.0
        if "launch" in path_row and "capture" in path_row:
            path_row["data"] = path_row["arrival"] - path_row["launch"]
        data_pins = re.findall(r"[\^v] (\S+)(?: \(|\s*$)", launch_part, re.M)
        name = data_pins[-1] if data_pins else end.group(1)
        if name not in paths or path_row["slack"] < paths[name]["slack"]:
            paths[name] = path_row
    return paths


def compare_signoff(argv):
    parser = argparse.ArgumentParser(prog="slack_correlation.py signoff")
    parser.add_argument("--flow", required=True, help="tables of the flow's own timing (slack_correlation.tcl)")
    parser.add_argument("--also", action="append", default=[], metavar="LABEL=FOLDER",
                        help="tables of another session of the flow's timer")
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run with the slack item")
    parser.add_argument("--count", type=int, default=20, help="worst core_clk endpoints taken from each timer")
    parser.add_argument("--through", action="store_true", help="the flow's endpoints through the changed pins")
    parser.add_argument("--endpoints", help="file to write the union of endpoints to")
    args = parser.parse_args(argv)

    sessions = [("flow", args.flow)]
    for item in args.also:
        label, _, folder = item.partition("=")
        if not folder:
            fail(f"--also {item} is no LABEL=FOLDER")
        sessions.append((label, folder))

    # Worst slack by mode, corner and clock
    print("Worst slack by clock (ns)\n")
    header = ["mode", "corner", "check", "clock"] + [label for label, _ in sessions] + ["signoff", "signoff - flow"]
    rows = []
    unmapped = 0
    for mode in MODES:
        for corner in CORNERS:
            folder = signoff_folder(args.signoff, mode, corner)
            for side, word in SIDES:
                tables = [read_rows(os.path.join(path, f"{mode}_{corner}_{side}.tsv")) for _, path in sessions]
                clocks = {name: row["clock"] for name, row in tables[0].items()}
                signoff = read_signoff(folder, side)
                missing = [name for name in signoff if name not in clocks]
                unmapped += len(missing)
                if missing:
                    progress(f"{mode} {corner} {word}: {len(missing)} sign-off endpoints not in the flow's table, "
                             f"first {missing[0]}")
                worst = [clock_worst(table_rows, clocks) for table_rows in tables] + [clock_worst(signoff, clocks)]
                for clock in sorted(set(clocks.values())):
                    values = [entry[clock] for entry in worst]
                    difference = None if None in (values[0], values[-1]) else values[-1] - values[0]
                    rows.append([mode, corner, word, clock] + [figure(value) for value in values] + [figure(difference)])
    print(table(header, rows))
    if unmapped:
        fail(f"{unmapped} sign-off endpoints have no clock in the flow's tables")

    # Worst core_clk endpoints at ss
    prefix = "through_" if args.through else ""
    flow_rows = read_rows(os.path.join(args.flow, f"{prefix}func_ss_max.tsv"))
    flow_all = read_rows(os.path.join(args.flow, "func_ss_max.tsv"))
    signoff = read_signoff(signoff_folder(args.signoff, "func", "ss"), "max")
    core = [name for name, row in flow_rows.items() if row["clock"] == "core_clk"]
    flow_worst = sorted(core, key=lambda name: flow_rows[name]["slack"])[: args.count]
    signoff_worst = sorted((name for name in core if name in signoff), key=lambda name: signoff[name]["slack"])[: args.count]
    union = sorted(set(flow_worst) | set(signoff_worst), key=lambda name: signoff[name]["slack"])
    if len(flow_worst) < args.count or len(signoff_worst) < args.count:
        fail(f"fewer than {args.count} core_clk endpoints to compare")
    if args.endpoints:
        with open(args.endpoints, "w") as out:
            out.write("\n".join(union) + "\n")
    others = [(label, read_rows(os.path.join(path, f"{prefix}func_ss_max.tsv"))) for label, path in sessions[1:]]
    scope = "through the changed pins" if args.through else "of the layout"
    if args.through:
        progress("signoff - flow compares each endpoint's worst path, which need not pass the change")
    print(f"\nWorst {args.count} core_clk endpoints of each timer at func ss, {scope}: {len(union)} in all (ns)\n")
    # Sign-off gives each endpoint's worst path, so it is compared with the
    # flow's worst path of the same endpoint, through the change or not.
    if args.through:
        others = [(label, read_rows(os.path.join(path, "func_ss_max.tsv"))) for label, path in sessions[1:]]
    header = ["endpoint", "worst of"] + (["flow through", "flow any"] if args.through else ["flow"]) \
        + [label for label, _ in others] + ["signoff", "signoff - flow", "start same"]
    if args.through:
        header.append("worst passes change")
    rows = []
    differences = []
    for name in union:
        difference = signoff[name]["slack"] - flow_all[name]["slack"]
        differences.append(difference)
        owner = "+".join(label for label, chosen in (("flow", flow_worst), ("signoff", signoff_worst)) if name in chosen)
        row = [name, owner, figure(flow_rows[name]["slack"])]
        if args.through:
            row.append(figure(flow_all[name]["slack"]))
        row += [figure(rows_of[name]["slack"]) if name in rows_of else "-" for _, rows_of in others]
        row += [figure(signoff[name]["slack"]), figure(difference),
                "yes" if signoff[name]["start"] == flow_all[name]["start"] else "no"]
        if args.through:
            row.append("yes" if flow_all[name]["start"] == flow_rows[name]["start"]
                       and abs(flow_all[name]["slack"] - flow_rows[name]["slack"]) < 1e-4 else "no")
        rows.append(row)
    print(table(header, rows))
    print(f"\nsignoff minus flow over these endpoints: median {statistics.median(differences):+.3f}, "
          f"least {min(differences):+.3f}, most {max(differences):+.3f}, "
          f"{sum(abs(value) > LARGE_NS for value in differences)} of {len(differences)} over {LARGE_NS:.2f} ns")
    for label, rows_of in others:
        gaps = [signoff[name]["slack"] - rows_of[name]["slack"] for name in union if name in rows_of]
        if gaps:
            print(f"signoff minus {label}: median {statistics.median(gaps):+.3f}, least {min(gaps):+.3f}, "
                  f"most {max(gaps):+.3f}, {sum(abs(value) > LARGE_NS for value in gaps)} of {len(gaps)} "
                  f"over {LARGE_NS:.2f} ns")

    # Parts of each path
    parts = []
    for label, path in sessions:
        paths = {}
        for name in (f"{prefix}core_clk_paths.rpt", f"{prefix}listed_paths.rpt"):
            if os.path.exists(os.path.join(path, name)):
                paths.update(read_paths(os.path.join(path, name)))
        parts.append((label, paths))
    parts.append(("signoff", read_paths(os.path.join(signoff_folder(args.signoff, "func", "ss"), "setup.rpt"))))
    if len(parts) > 1:
        print("\nParts of the paths, each source less the flow's own (ns): launch and capture clock arrival, "
              "data delay, reconvergence credit, setup time\n")
        header = ["endpoint", "source", "launch", "capture", "data", "crpr", "setup", "slack"]
        rows = []
        base = dict(parts)["flow"] if "flow" in dict(parts) else None
        for name in union:
            if base is None or name not in base or "data" not in base[name]:
                continue
            for label, paths in parts:
                if label == "flow" or name not in paths or "data" not in paths[name]:
                    continue
                row = [name, label] + [figure(paths[name][key] - base[name][key])
                                       for key in ("launch", "capture", "data", "crpr", "setup", "slack")]
                rows.append(row)
        if rows:
            print(table(header, rows))
        else:
            progress("no endpoint of the union in the expanded reports of two sources")


# Worst endpoints of each clock against sign-off
# For each mode, corner, check and clock, the union of each timer's worst
# endpoints is compared, sign-off's endpoints taking the clock that the
# flow's table gives them.
def clock_unions(flow_dir, signoff_dir, count, corners, sides):
    groups = []
    for mode in MODES:
        for corner in corners:
            folder = signoff_folder(signoff_dir, mode, corner)
            for side, word in SIDES:
                if word not in sides:
                    continue
                flow = read_rows(os.path.join(flow_dir, f"{mode}_{corner}_{side}.tsv"))
                signoff = read_signoff(folder, side)
                for clock in sorted(set(row["clock"] for row in flow.values()) - {"-"}):
                    ends = [name for name, row in flow.items() if row["clock"] == clock and name in signoff]
                    if not ends:
                        continue
                    flow_worst = sorted(ends, key=lambda name: flow[name]["slack"])[:count]
                    signoff_worst = sorted(ends, key=lambda name: signoff[name]["slack"])[:count]
                    union = sorted(set(flow_worst) | set(signoff_worst), key=lambda name: signoff[name]["slack"])
                    rows = [{"endpoint": name, "flow": flow[name]["slack"], "signoff": signoff[name]["slack"],
                             "port": signoff[name]["port"]} for name in union]
                    groups.append({"mode": mode, "corner": corner, "check": word, "clock": clock, "rows": rows})
    if not groups:
        fail(f"no endpoint of {flow_dir} in {signoff_dir}")
    return groups


def compare_clocks(argv):
    parser = argparse.ArgumentParser(prog="slack_correlation.py clocks")
    parser.add_argument("--flow", required=True, help="tables of the flow's timing (slack_correlation.tcl, SLACK_CHECKS of all eight)")
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run with the slack item")
    parser.add_argument("--count", type=int, default=20, help="worst endpoints taken from each timer for each clock")
    parser.add_argument("--corners", default="ss,ff", help="corners compared, for example ss for setup estimates")
    parser.add_argument("--checks", default="setup,hold", help="checks compared")
    parser.add_argument("--tolerance", type=float, default=0.010, help="difference in ns that a row may have")
    parser.add_argument("--details", help="file to write every compared endpoint to")
    args = parser.parse_args(argv)

    groups = clock_unions(args.flow, args.signoff, args.count, args.corners.split(","), args.checks.split(","))
    progress(f"{len(groups)} groups of mode, corner, check and clock from {args.flow} against {args.signoff}")
    print(f"Worst {args.count} endpoints of each timer for each clock, sign-off less flow (ns)\n")
    header = ["mode", "corner", "check", "clock", "ends", "flow worst", "signoff worst", "least", "median", "most",
              f"over {args.tolerance:.3f}", "ports over"]
    rows = []
    every = []
    outside = []
    for group in groups:
        differences = [row["signoff"] - row["flow"] for row in group["rows"]]
        every += differences
        over = [row for row in group["rows"] if abs(row["signoff"] - row["flow"]) > args.tolerance]
        outside += [(group, row) for row in over]
        rows.append([group["mode"], group["corner"], group["check"], group["clock"], len(group["rows"]),
                     figure(min(row["flow"] for row in group["rows"])),
                     figure(min(row["signoff"] for row in group["rows"])),
                     figure(min(differences)), figure(statistics.median(differences)), figure(max(differences)),
                     len(over), sum(row["port"] for row in over)])
    print(table(header, rows))
    inside = [value for value in every if abs(value) <= args.tolerance]
    print(f"\n{len(every)} endpoint rows, {len(inside)} within {args.tolerance:.3f} ns, "
          f"1st percentile {percentile(every, 0.01):+.3f}, 99th {percentile(every, 0.99):+.3f}; "
          f"{len(every) - len(inside)} outside ({sum(row['port'] for _, row in outside)} of them ports); "
          f"sign-off less flow from {min(every):+.3f} to {max(every):+.3f}, median {statistics.median(every):+.3f}")
    if outside:
        print(f"\nEndpoints outside {args.tolerance:.3f} ns\n")
        print(table(["mode", "corner", "check", "clock", "endpoint", "flow", "signoff", "signoff - flow"],
                    [[group["mode"], group["corner"], group["check"], group["clock"], row["endpoint"]
                      + (" (port)" if row["port"] else ""), figure(row["flow"]), figure(row["signoff"]),
                      figure(row["signoff"] - row["flow"])]
                     for group, row in sorted(outside, key=lambda item: item[1]["flow"] - item[1]["signoff"])]))
    if args.details:
        with open(args.details, "w") as out:
            out.write("mode\tcorner\tcheck\tclock\tendpoint\tport\tflow_ns\tsignoff_ns\tdifference_ns\n")
            for group in groups:
                for row in group["rows"]:
                    out.write(f"{group['mode']}\t{group['corner']}\t{group['check']}\t{group['clock']}\t"
                              f"{row['endpoint']}\t{int(row['port'])}\t{row['flow']:.4f}\t{row['signoff']:.4f}\t"
                              f"{row['signoff'] - row['flow']:.4f}\n")
        progress(f"wrote every compared endpoint to {args.details}")


# Net parasitics of two extractions
def read_spef(path):
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as source:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                parts = line.split()
                if len(parts) == 2 and line.startswith("*") and not line.startswith("*D_NET"):
                    names[parts[0]] = parts[1].replace("\\", "")
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                parts = line.split()
                net = {"c": float(parts[2]) * 1e3, "r": 0.0, "pins": 0}
                nets[names.get(parts[1], parts[1].replace("\\", ""))] = net
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "conn" and (line.startswith("*I ") or line.startswith("*P ")):
                net["pins"] += 1
            elif section == "res" and net is not None:
                parts = line.split()
                if len(parts) == 4:
                    net["r"] += float(parts[3])
    if not nets:
        fail(f"no net in {path}")
    return nets


def compare_spef(argv):
    parser = argparse.ArgumentParser(prog="slack_correlation.py spef")
    parser.add_argument("flow", help="SPEF of the flow's extraction")
    parser.add_argument("signoff", help="SPEF of sign-off's extraction of the same layout")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for wire and vias by layer")
    args = parser.parse_args(argv)

    import numpy
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from wire_calibration import LAYERS, read_routes

    flow = read_spef(args.flow)
    signoff = read_spef(args.signoff)
    routes = read_routes(args.def_path)
    names = [name for name in signoff if name in flow and name in routes and sum(routes[name]["length"].values()) > 0]
    if len(names) < 0.9 * len(signoff):
        fail(f"only {len(names)} of {len(signoff)} sign-off nets routed and in the flow's SPEF")
    progress(f"{len(names)} routed nets in both extractions")

    # Totals and ratios by net
    rows = []
    for key, label, unit in (("c", "capacitance", "pF"), ("r", "resistance", "kohm")):
        flow_total = sum(flow[name][key] for name in names) / 1e3
        signoff_total = sum(signoff[name][key] for name in names) / 1e3
        ratios = [flow[name][key] / signoff[name][key] for name in names if signoff[name][key] > 0 and flow[name][key] > 0]
        rows.append([f"{label} ({unit})", f"{flow_total:.1f}", f"{signoff_total:.1f}", f"{flow_total / signoff_total:.4f}",
                     f"{statistics.median(ratios):.3f}", f"{percentile(ratios, 0.05):.3f}", f"{percentile(ratios, 0.95):.3f}"])
    print("Net totals, flow over sign-off\n")
    print(table(["sum", "flow", "signoff", "ratio", "net median", "net 5th", "net 95th"], rows))

    # Per-layer values
    # Each extraction's net capacitance is fitted on the pins, the wire of
    # each layer and the vias, and its resistance on the wire and vias.
    lengths = numpy.array([[routes[name]["length"].get(layer, 0.0) for layer in LAYERS] for name in names])
    vias = numpy.array([[sum(routes[name]["vias"].values())] for name in names])
    pins = numpy.array([[flow[name]["pins"]] for name in names])
    capacitance_matrix = numpy.hstack([pins, lengths, vias])
    resistance_matrix = numpy.hstack([lengths, vias])
    # The fit gives a pin a negative share, since the routed length leaves
    # out the wire inside pin shapes; only the difference row is read alone.
    rows = []
    fits = []
    for label, nets in (("flow", flow), ("signoff", signoff)):
        capacitance = numpy.linalg.lstsq(capacitance_matrix, numpy.array([nets[name]["c"] for name in names]), rcond=None)[0]
        resistance = numpy.linalg.lstsq(resistance_matrix, numpy.array([nets[name]["r"] for name in names]), rcond=None)[0]
        fits.append((label, capacitance, resistance))
    fits.append(("flow - signoff", fits[0][1] - fits[1][1], fits[0][2] - fits[1][2]))
    for label, capacitance, resistance in fits:
        rows.append([label, f"{capacitance[0]:+.4f}"] + [f"{value:+.4f}" for value in capacitance[1:5]]
                    + [f"{capacitance[5]:+.4f}"] + [f"{value:+.4f}" for value in resistance[:4]] + [f"{resistance[4]:+.2f}"])
    print("\nFitted values: capacitance a pin (fF), a um of each layer (fF/um) and a via (fF); "
          "resistance a um (ohm/um) and a via (ohm)\n")
    print(table(["extraction", "C pin"] + [f"C {layer}" for layer in LAYERS] + ["C via"]
                + [f"R {layer}" for layer in LAYERS] + ["R via"], rows))
    totals = capacitance_matrix.sum(axis=0)
    print(f"\n{totals[0]:.0f} pins, {totals[5]:.0f} vias, wire "
          + ", ".join(f"{layer} {length / 1e3:.0f} mm" for layer, length in zip(LAYERS, totals[1:5])))

    # Ratio by net size
    bounds = [0, 2, 5, 10, 20, 50, 100, None]
    rows = []
    for low, high in zip(bounds, bounds[1:]):
        group = [name for name in names if signoff[name]["c"] >= low and (high is None or signoff[name]["c"] < high)]
        if not group:
            continue
        ratios = [flow[name]["c"] / signoff[name]["c"] for name in group]
        rows.append([f"{low}-{high if high else ''}", len(group), f"{statistics.median(ratios):.3f}",
                     f"{sum(flow[name]['c'] - signoff[name]['c'] for name in group) / 1e3:+.2f}"])
    print("\nCapacitance by sign-off's net capacitance (fF), flow over sign-off\n")
    print(table(["net fF", "nets", "median", "flow - signoff pF"], rows))


def main():
    if len(sys.argv) > 1 and sys.argv[1] in COMMANDS:
        {"signoff": compare_signoff, "clocks": compare_clocks, "spef": compare_spef}[sys.argv[1]](sys.argv[2:])
    else:
        placed_routed(sys.argv[1:])


if __name__ == "__main__":
    main()
