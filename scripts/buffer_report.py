#!/usr/bin/env python3
"""Cells added by the layout, by reason"""

import argparse
import collections
import re

# Read the arguments
parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--out")
args = parser.parse_args()

# Reasons by the names that the layout steps give their cells
# The first pattern that matches decides.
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
    ("spare cells and ties", r"^spare_"),
]

# Read the components and the nets
components = {}
nets = {}
section = None
current = None
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
        elif section == "components":
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if match:
                components[match.group(1)] = match.group(2)
        elif section == "nets":
            match = re.match(r"\s*- (\S+)", line)
            if match:
                current = match.group(1)
                nets[current] = []
            if current is not None:
                nets[current].extend(re.findall(r"\( (\S+) (\S+) \)", line))
if not components or not nets:
    raise SystemExit(f"buffer_report: no components or nets in {args.def_file}")

# Follow the scan enable tree from its port through buffers
pins_of = collections.defaultdict(list)
for net, pins in nets.items():
    for instance, pin in pins:
        pins_of[instance].append((pin, net))
buffer_master = re.compile(r"__(buf|clkbuf|inv|clkinv)_")
scan_tree = set()
pending = [net for net, pins in nets.items() if ("PIN", "scan_en") in pins]
if not pending:
    raise SystemExit("buffer_report: no net reaches the scan_en port")
while pending:
    net = pending.pop()
    for instance, pin in nets[net]:
        if instance in scan_tree or instance == "PIN" or pin != "A":
            continue
        if buffer_master.search(components.get(instance, "")):
            scan_tree.add(instance)
            pending.extend(other for output, other in pins_of[instance] if output in ("X", "Y"))

# Count by reason
counts = collections.Counter()
for instance, master in components.items():
    if "__tapvpwrvgnd" in master or "__fill_" in master or "__decap" in master:
        continue
    if instance in scan_tree:
        counts["scan_en tree"] += 1
        continue
    for reason, pattern in REASONS:
        if re.search(pattern, instance):
            counts[reason] += 1
            break
    else:
        counts["synthesized"] += 1

# Write the table
order = ["synthesized", "scan_en tree"] + [reason for reason, _ in REASONS]
lines = [f"{'reason':<24} {'cells':>7}"]
for reason in order:
    lines.append(f"{reason:<24} {counts[reason]:>7}")
lines.append(f"{'total, taps and fill aside':<24} {sum(counts.values()):>7}")
text = "\n".join(lines)
print(text)
if args.out:
    with open(args.out, "w") as handle:
        handle.write(text + "\n")
