#!/usr/bin/env python3
"""Cell area of layout stages, by reason and by resizing"""

import argparse
import collections
import re
import sys

# Read the arguments
parser = argparse.ArgumentParser()
parser.add_argument("--lef", action="append", required=True, help="cell LEF, once a file")
parser.add_argument("--out")
parser.add_argument("defs", nargs="+", help="stage DEFs in flow order, the first one the baseline")
args = parser.parse_args()

# Reasons by the names that the layout steps give their cells
# The first pattern that matches decides; buffer_report.py uses the same.
REASONS = [
    ("clock tree", r"^(clk|clkbuf_|clkload)"),
    ("port buffers", r"^(input|output)\d"),
    ("slew", r"^(load_slew|eco_slew)\d"),
    ("capacitance", r"^max_cap\d"),
    ("fanout", r"^fanout\d"),
    ("wire length", r"^(max_length|wire)\d"),
    ("setup, buffers", r"^(rebuffer|split)\d"),
    ("setup, rebuilt logic", r"^remap\d"),
    ("hold", r"^hold\d"),
    ("antenna diodes", r"^ANTENNA_"),
    ("antenna buffers", r"^(antbuf|antload)\d"),
    ("tie cells", r"^tie"),
    ("control trees", r"^control"),
    ("spare cells", r"^spare"),
]
LEFT_OUT = re.compile(r"__(tapvpwrvgnd|fill_|decap)")


def reason_of(name):
    for reason, pattern in REASONS:
        if re.search(pattern, name):
            return reason
    return "synthesized"


# Read the cell sizes
sizes = {}
for path in args.lef:
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[:1] == ["CLASS"] and words[1] == "BLOCK":
                sizes.pop(macro, None)
                macro = None
if not sizes:
    sys.exit("cell_area: no cell sizes read")


def components(path):
    found = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    found[match.group(1)] = match.group(2)
    if not found:
        sys.exit(f"cell_area: no components in {path}")
    return found


# Count each stage
# A cell that kept its name but took another master counts as resized, up
# or down by area, since the stage before; the scan swap counts apart. The
# synthesized cells are also compared with the first stage.
def family(master):
    return re.sub(r"__s(df\w+)_\d+$", r"__\1", re.sub(r"_\d+$", "", master))


def changes(before, after):
    found = collections.defaultdict(lambda: [0, 0.0])
    for name, master in after.items():
        first = before.get(name)
        if first is None or first == master or master not in sizes or first not in sizes:
            continue
        if "__sdf" in master and "__sdf" not in first:
            kind = "scan swap"
        elif sizes[master] != sizes[first]:
            kind = "up" if sizes[master] > sizes[first] else "down"
        else:
            kind = "same size" if family(first) == family(master) else "swap"
        key = (reason_of(name), kind)
        found[key][0] += 1
        found[key][1] += sizes[master] - sizes[first]
    return found


baseline = None
previous = None
lines = []
for path in args.defs:
    start = len(lines)
    cells = {name: master for name, master in components(path).items()
             if not LEFT_OUT.search(master) and not master.startswith("sky130_sram")}
    unknown = sorted({master for master in cells.values() if master not in sizes})
    if unknown:
        sys.exit(f"cell_area: {path}: no size for {', '.join(unknown)}")
    baseline = baseline or cells
    counts = collections.Counter()
    areas = collections.Counter()
    for name, master in cells.items():
        counts[reason_of(name)] += 1
        areas[reason_of(name)] += sizes[master]
    lines.append(f"cell_area: {path}")
    lines.append(f"  {'reason':<24} {'cells':>7} {'area_um2':>11}")
    for reason in ["synthesized"] + [reason for reason, _ in REASONS]:
        if counts[reason]:
            lines.append(f"  {reason:<24} {counts[reason]:>7} {areas[reason]:>11.0f}")
    lines.append(f"  {'total':<24} {sum(counts.values()):>7} {sum(areas.values()):>11.0f}")
    if previous is not None:
        added = sum(sizes[master] for name, master in cells.items() if name not in previous)
        removed = sum(sizes[master] for name, master in previous.items() if name not in cells)
        lines.append(f"  since the stage before: {sum(1 for name in cells if name not in previous)} cells added "
                     f"({added:+.0f} um2), {sum(1 for name in previous if name not in cells)} removed ({-removed:+.0f} um2)")
        for (reason, kind), (count, delta) in sorted(changes(previous, cells).items()):
            lines.append(f"  since the stage before: {reason}, {kind}{' sized' if kind in ('up', 'down') else ''}: "
                         f"{count} cells, {delta:+.0f} um2")
    if cells is not baseline:
        for (reason, kind), (count, delta) in sorted(changes(baseline, cells).items()):
            if reason == "synthesized":
                lines.append(f"  since the first stage: {reason}, {kind}{' sized' if kind in ('up', 'down') else ''}: "
                             f"{count} cells, {delta:+.0f} um2")
    previous = cells
    print("\n".join(lines[start:]), flush=True)
if args.out:
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
