#!/usr/bin/env python3
"""Power of sign-off's instance table by group"""

import argparse
import ast
import collections
import math
import pathlib
import re
import sys

# Read the arguments
parser = argparse.ArgumentParser()
parser.add_argument("table", help="sign-off's per-instance power table (instances.tsv)")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout, for the scan control trees")
parser.add_argument("--registers", help="clock-pin power of each register from the same run (registers.tsv)")
parser.add_argument("--out")
args = parser.parse_args()


def fail(message):
    print(f"power_groups: FAIL {message}")
    sys.exit(1)


# Take the repair reasons from the buffer report
# Both scripts must class a cell alike, so the patterns are read from there.
report_script = pathlib.Path(__file__).with_name("buffer_report.py")
REASONS = None
for node in ast.parse(report_script.read_text()).body:
    if isinstance(node, ast.Assign) and any(getattr(target, "id", "") == "REASONS" for target in node.targets):
        REASONS = ast.literal_eval(node.value)
if not REASONS:
    fail(f"no REASONS list in {report_script}")

# Read the registers' clock-pin power
# The rest of a register's power is its data pins' and output's.
clock_parts = None
register_rows = {}
if args.registers:
    print(f"power_groups: reading {args.registers}")
    try:
        handle = open(args.registers)
    except OSError as error:
        fail(f"can't read {args.registers}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "clock_density", "q_density", "enable_duty", "clock_w", "total_w"]:
            fail(f"line 1 of {args.registers} is not the header of a register table")
        clock_parts = {}
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or not fields[0]:
                fail(f"line {number} of {args.registers} is unparsed: {line.strip()[:80]}")
            name = fields[0]
            try:
                clock_density, q_density, clock_power, total_power = (float(fields[index]) for index in (2, 3, 5, 6))
                enable_duty = None if fields[4] == "-" else float(fields[4])
            except ValueError:
                fail(f"line {number} of {args.registers} has a figure that is no number: {line.strip()[:80]}")
            if not 0.0 <= clock_power <= total_power * (1 + 1e-9) + 1e-18:
                fail(f"line {number} of {args.registers}: clock-pin power {clock_power} W outside 0 to the total {total_power} W")
            if name in clock_parts:
                fail(f"line {number} of {args.registers} repeats {name}")
            clock_parts[name] = clock_power
            register_rows[name] = (fields[1], clock_density, q_density, enable_duty, clock_power, total_power)
    if not clock_parts:
        fail(f"no registers in {args.registers}")

# Read the table
# Every line after the header must hold exactly six fields, and each row's
# total must be the sum of its three parts. Internal power may be negative,
# as the library's tables allow.
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
rows = {}
print(f"power_groups: reading {args.table}")
try:
    handle = open(args.table)
except OSError as error:
    fail(f"can't read {args.table}: {error.strerror}")
with handle:
    for number, line in enumerate(handle, 1):
        fields = line.rstrip("\n").split("\t")
        if number == 1:
            if fields != HEADER:
                fail(f"line 1 of {args.table} is not the header {' '.join(HEADER)}")
            continue
        if len(fields) != 6 or not fields[0] or not fields[1]:
            fail(f"line {number} of {args.table} is unparsed: {line.strip()[:80]}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"line {number} of {args.table} has a power that is no number: {line.strip()[:80]}")
        if not all(math.isfinite(value) for value in values):
            fail(f"line {number} of {args.table} has a power that is not finite")
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
            fail(f"line {number} of {args.table}: total {total} is not the sum of its parts")
        if fields[0] in rows:
            fail(f"line {number} of {args.table} repeats instance {fields[0]}")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
if not rows:
    fail(f"no instances in {args.table}")
print(f"power_groups: {len(rows)} instances")

# Match the register table to the power table
# Both must come from one run, so each register keeps the table's total.
for name, (cell, clock_density, q_density, enable_duty, clock_power, total_power) in register_rows.items():
    if name not in rows:
        fail(f"{args.registers} names {name}, which {args.table} lacks")
    if abs(rows[name][4] - total_power) > 1e-6 * abs(total_power) + 1e-15:
        fail(f"{args.registers} gives {name} {total_power} W, {args.table} {rows[name][4]} W")

# Read the components and nets of the layout
# The DEF escapes brackets and dots in names, which the table does not.
components = {}
nets = {}
section = None
current = None
print(f"power_groups: reading {args.def_file}")
try:
    handle = open(args.def_file)
except OSError as error:
    fail(f"can't read {args.def_file}: {error.strerror}")
with handle:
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
                components[match.group(1).replace("\\", "")] = match.group(2)
        elif section == "nets":
            match = re.match(r"\s*- (\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
                nets[current] = []
            if current is not None:
                nets[current].extend((instance.replace("\\", ""), pin)
                                     for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line))
if not components or not nets:
    fail(f"no components or nets in {args.def_file}")

# Match the layout to the table
missing = [name for name in rows if name not in components]
extra = [name for name in components if name not in rows]
if missing or extra:
    fail(f"{args.def_file} is not the table's layout: {len(missing)} table instances not in it "
         f"(first {missing[:1]}), {len(extra)} of its components not in the table (first {extra[:1]})")

# Follow each scan control from its port through buffers and inverters
pins_of = collections.defaultdict(list)
for net, pins in nets.items():
    for instance, pin in pins:
        pins_of[instance].append((pin, net))
buffer_master = re.compile(r"__(buf|clkbuf|inv|clkinv)_")
control_tree = {}
for port in ("scan_en", "scan_mode"):
    pending = [net for net, pins in nets.items() if ("PIN", port) in pins]
    if not pending:
        fail(f"no net reaches the {port} port")
    while pending:
        net = pending.pop()
        for instance, pin in nets[net]:
            if instance in control_tree or instance == "PIN" or pin != "A":
                continue
            if buffer_master.search(components.get(instance, "")):
                control_tree[instance] = port
                pending.extend(other for output, other in pins_of[instance] if output in ("X", "Y"))

# Class each instance
# Clock gates belong to the clock network, not to the registers, although
# they hold a latch. Tie cells carry the names of the loads that
# repair_tie_fanout gave them, so they are known by their master.
register_master = re.compile(r"__(s?e?df[a-z]+|dl[xr][a-z]+)_\d+$")
clock_gate_master = re.compile(r"__s?dlclkp_\d+$")
other_master = re.compile(r"__(tapvpwrvgnd|fill|decap|diode)_")
repair_reasons = [(reason, re.compile(pattern)) for reason, pattern in REASONS if reason != "clock tree"]
clock_pattern = re.compile(dict(REASONS)["clock tree"])


def classify(instance, cell):
    if cell.startswith("sky130_sram_"):
        return ("memories", "SRAM macros")
    if clock_gate_master.search(cell):
        return ("clock network", "clock gates")
    if clock_pattern.search(instance):
        return ("clock network", "tree buffers and inverters")
    if register_master.search(cell):
        if instance.startswith("spare_"):
            return ("registers", "spare flops")
        if clock_parts is not None:
            return ("registers", "clock pins")
        return ("registers", "flip-flops" if "__dl" not in cell else "latches")
    if instance in control_tree:
        return ("scan control trees", f"{control_tree[instance]} tree")
    for reason, pattern in repair_reasons:
        if pattern.search(instance):
            return ("repair cells", reason)
    if "__conb_" in cell:
        return ("repair cells", "tie cells")
    if other_master.search(cell):
        return ("other", {"tapvpwrvgnd": "taps", "fill": "fill", "decap": "fill", "diode": "diodes"}[
            other_master.search(cell).group(1)])
    return ("combinational logic", "synthesized gates")


# Roles in the clock tree
# By the names that the tree builder and the flow's own trunk give.
CLOCK_ROLES = [
    ("leaf buffers", r"^clkbuf_leaf_"),
    ("branch buffers", r"^clkbuf_\d"),
    ("trunk and taps", r"^clk_(trunk|tap)_"),
    ("clock roots", r"^clk_root_"),
    ("memory clock buffers", r"^clk_u_"),
    ("balance pads", r"^clk_pad_"),
]


def clock_role(instance, cell):
    if clock_gate_master.search(cell):
        return "clock gates"
    return next((name for name, pattern in CLOCK_ROLES if re.search(pattern, instance)), "other clock cells")


# Add up by group, subgroup, role and master
# Each sum keeps its terms, which math.fsum adds without rounding loss.
def new_sums():
    return [0, [], [], [], []]


groups = collections.defaultdict(new_sums)
subgroups = collections.defaultdict(new_sums)
roles = collections.defaultdict(new_sums)
masters = collections.defaultdict(lambda: collections.defaultdict(new_sums))


def add(sums, values, count=1):
    sums[0] += count
    for index, value in enumerate(values, 1):
        sums[index].append(value)


for instance, (cell, *values) in rows.items():
    group, subgroup = classify(instance, cell)
    targets = [groups[group], masters[group][cell.replace("sky130_fd_sc_hd__", "")]]
    if group == "clock network":
        targets.append(roles[clock_role(instance, cell)])
    for sums in targets:
        add(sums, values)

    # Split a register into its clock pin and the rest
    # The clock pin's share is taken from internal power, where the table
    # books it. Switching power belongs to the output's net.
    if subgroup == "clock pins":
        if instance not in clock_parts:
            fail(f"register {instance} of the table is not in {args.registers}")
        internal, switching, leakage, total = values
        clock = clock_parts[instance]
        add(subgroups[(group, "clock pins")], (clock, 0.0, 0.0, clock))
        add(subgroups[(group, "data and outputs")], (internal - clock, switching, leakage, total - clock), count=0)
    else:
        add(subgroups[(group, subgroup)], values)


if clock_parts is not None and len(clock_parts) != groups["registers"][0]:
    fail(f"{args.registers} holds {len(clock_parts)} registers, the table {groups['registers'][0]}")


def milliwatts(sums):
    return [sums[0]] + [math.fsum(terms) * 1e3 for terms in sums[1:]]


# Check the sum against the table
table_figures = [len(rows)] + [math.fsum(values[index] for values in rows.values()) * 1e3 for index in range(1, 5)]
table_total = table_figures[4]
group_figures = [milliwatts(sums) for sums in groups.values()]
sum_figures = [sum(figures[index] for figures in group_figures) for index in range(5)]
if sum_figures[0] != table_figures[0] or abs(sum_figures[4] - table_total) > 1e-9 * max(1.0, abs(table_total)):
    fail(f"groups add up to {sum_figures[0]} instances and {sum_figures[4]:.6f} mW, "
         f"the table to {table_figures[0]} and {table_total:.6f} mW")

# Write the group table
ORDER = {
    "memories": [],
    "clock network": ["tree buffers and inverters", "clock gates"],
    "registers": ["clock pins", "data and outputs", "flip-flops", "latches", "spare flops"],
    "combinational logic": [],
    "repair cells": list(dict.fromkeys([reason for reason, _ in repair_reasons] + ["tie cells"])),
    "scan control trees": ["scan_en tree", "scan_mode tree"],
    "other": ["taps", "fill", "diodes"],
}
unknown = set(groups) - set(ORDER)
if unknown:
    fail(f"groups without a place in the table: {sorted(unknown)}")


def heading(first):
    return f"{first:<32} {'cells':>8} {'int_mW':>10} {'switch_mW':>10} {'leak_mW':>10} {'total_mW':>10} {'share':>6}"


def line(name, figures):
    cells, internal, switching, leakage, total = figures
    share = 100.0 * total / table_total if table_total else 0.0
    return f"{name:<32} {cells:>8} {internal:>10.3f} {switching:>10.3f} {leakage:>10.4f} {total:>10.3f} {share:>6.1f}"


lines = [f"power_groups: {args.table}", heading("group")]
for group, parts in ORDER.items():
    lines.append(line(group, milliwatts(groups[group])))
    for part in parts:
        if subgroups[(group, part)][4]:
            lines.append(line(f"  {part}", milliwatts(subgroups[(group, part)])))
lines.append(line("sum of groups", sum_figures))
lines.append(line("table total", table_figures))

# Write the clock network by role, and it and the registers by master
# The last column is the mean total of one cell in uW.
for title, first, sums_by_name in (("clock network by role", "role", roles),
                                   ("clock network by master", "master", masters["clock network"]),
                                   ("registers by master", "master", masters["registers"])):
    lines += ["", title, heading(first) + f" {'cell_uW':>8}"]
    for name in sorted(sums_by_name, key=lambda item: -math.fsum(sums_by_name[item][4])):
        figures = milliwatts(sums_by_name[name])
        lines.append(line(name, figures) + f" {1e3 * figures[4] / figures[0]:>8.2f}")

# Write the registers by bus
# Lanes and deskew buffers are folded together. Q transitions are counted
# per cycle of the register's own clock, so a bus that holds most of the
# time shows a small figure, and the enable duty is the DE pin's where the
# flop has one.
if register_rows:
    buses = collections.defaultdict(lambda: [0, [], [], []])
    for instance, (cell, clock_density, q_density, enable_duty, clock_power, _) in register_rows.items():
        bus = re.sub(r"\$.*$", "", instance)
        bus = re.sub(r"\[\d+\]$", "", bus)
        bus = re.sub(r"^(lane|.*deskew|.*bank)\[\d+\]", r"\1[*]", bus)
        entry = buses[bus]
        entry[0] += 1
        entry[1].append(clock_power)
        entry[2].append(2.0 * q_density / clock_density if clock_density > 0 else 0.0)
        if enable_duty is not None:
            entry[3].append(enable_duty)
    lines += ["", "registers by bus, largest clock-pin power first",
              f"{'bus':<56} {'flops':>6} {'clock_mW':>9} {'q_per_cycle':>11} {'enable':>7}"]
    for bus, (count, powers, rates, duties) in sorted(buses.items(), key=lambda item: -math.fsum(item[1][1]))[:40]:
        duty = f"{sum(duties) / len(duties):7.3f}" if duties else f"{'-':>7}"
        lines.append(f"{bus:<56} {count:>6} {math.fsum(powers) * 1e3:>9.3f} {sum(rates) / count:>11.4f} {duty}")

lines.append(f"power_groups: sum {sum_figures[4]:.3f} mW equals the table's total {table_total:.3f} mW")
text = "\n".join(lines)
print(text)
if args.out:
    with open(args.out, "w") as handle:
        handle.write(text + "\n")
