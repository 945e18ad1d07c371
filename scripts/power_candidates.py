#!/usr/bin/env python3
"""Power of synthesized candidates against a reference netlist"""

import argparse
import ast
import collections
import csv
import math
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="NAME=NETLIST of the reference")
parser.add_argument("candidates", nargs="+", help="NAME=NETLIST of each candidate")
parser.add_argument("--registers", required=True, help="registers.tsv of the reference layout's power run")
parser.add_argument("--table", required=True, help="sign-off's instances.tsv of the same run")
parser.add_argument("--model", required=True, help="gate_model.tsv of the clock gate model")
parser.add_argument("--strobe", type=float, required=True, help="share of core cycles with a symbol strobe in a lane")
parser.add_argument("--out")
args = parser.parse_args()


def fail(message):
    print(f"power_candidates: FAIL {message}")
    sys.exit(1)


CLOCK_PORTS = {"core_clk", "lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk", "reg_clk"}
FLOP = re.compile(r"^sky130_fd_sc_hd__(s?e?df[a-z]+|dl[xr][a-z]+)_\d+$")
GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


# Read a netlist
# Each flop is classed by its clock: a clock port, or the gate that drives
# its clock net.
def read_netlist(label):
    name, _, path = label.partition("=")
    if not path:
        fail(f"{label} is not NAME=NETLIST")
    print(f"power_candidates: reading {path}")
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")
    instances = []
    for master, instance, body in INSTANCE.findall(text):
        instances.append((master, instance.lstrip("\\"), dict(PIN.findall(body))))
    if not instances:
        fail(f"no cell instances in {path}")
    gate_of_net = {pins.get("GCLK"): instance for master, instance, pins in instances if GATE.match(master)}
    counts = collections.Counter()
    gated = collections.Counter()
    gates = set()
    logic = 0
    for master, instance, pins in instances:
        if master.startswith("sky130_sram_"):
            continue
        if GATE.match(master):
            gates.add(instance)
        elif FLOP.match(master):
            clock = pins.get("CLK", pins.get("GATE", pins.get("GATE_N")))
            if clock in CLOCK_PORTS:
                counts[clock] += 1
            elif clock in gate_of_net:
                gated[gate_of_net[clock]] += 1
            else:
                fail(f"flop {instance} of {path} has clock {clock}, neither a port nor a gate")
        else:
            logic += 1
    print(f"power_candidates: {name}: {sum(counts.values())} flops on clock ports, {sum(gated.values())} behind "
          f"{len(gated)} gates, {len(gates)} gates, {logic} logic cells")
    return name, counts, gated, gates, logic


# Price the parts from the reference layout
# A flop costs its clock pin, its share of the clock tree and its data
# pins, each the mean of the layout's registers of that clock. The tree's
# share is the clock network's power over the registers' clock pins.
table = {}
with open(args.table) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        table[row["instance"]] = (row["cell"], float(row["total_w"]))
registers = list(csv.DictReader(open(args.registers), delimiter="\t"))
if not registers:
    fail(f"no registers in {args.registers}")
clock_network = math.fsum(power for instance, (cell, power) in table.items()
                          if re.match(r"^(clk|clkbuf_|clkload)", instance) or GATE.match(cell))
clock_pins = math.fsum(float(row["clock_w"]) for row in registers)
tree_ratio = clock_network / clock_pins

# Take the synthesized logic
# Cells that the layout added are known by the names that the buffer
# report reads, so both class a cell alike.
report_script = pathlib.Path(__file__).with_name("buffer_report.py")
REASONS = None
for node in ast.parse(report_script.read_text()).body:
    if isinstance(node, ast.Assign) and any(getattr(target, "id", "") == "REASONS" for target in node.targets):
        REASONS = ast.literal_eval(node.value)
if not REASONS:
    fail(f"no REASONS list in {report_script}")
added_cell = re.compile("|".join(f"(?:{pattern})" for _, pattern in REASONS))
logic_cells = [power for instance, (cell, power) in table.items()
               if not FLOP.match(cell) and not GATE.match(cell) and not cell.startswith("sky130_sram_")
               and not added_cell.search(instance) and not re.search(r"__(tapvpwrvgnd|fill|decap|diode)_", cell)]
if not logic_cells:
    fail(f"no synthesized logic cells in {args.table}")
logic_price = math.fsum(logic_cells) / len(logic_cells)
density_of = {"core_clk": 1.66667e8, "lane0_clk": 1.25e8, "lane1_clk": 1.25e8, "lane2_clk": 1.25e8,
              "lane3_clk": 1.25e8, "reg_clk": 5.0e7}
flop_price = {}
for clock, density in density_of.items():
    rows = [row for row in registers if abs(float(row["clock_density"]) / density - 1.0) < 0.01
            and not row["instance"].startswith("spare_")]
    if not rows:
        fail(f"no registers of {clock} in {args.registers}")
    clock_part = math.fsum(float(row["clock_w"]) for row in rows) / len(rows)
    data_part = math.fsum(float(row["total_w"]) - float(row["clock_w"]) for row in rows) / len(rows)
    flop_price[clock] = (clock_part, data_part)

# Take the gate's own cost from the model
# The cost of a gate on the strobe is its power and the leaf's rise over
# a leaf with no gate.
model = {row["case"]: row for row in csv.DictReader(open(args.model), delimiter="\t")}
for case in ("keep_gated", "keep_free"):
    if case not in model:
        fail(f"no case {case} in {args.model}")
gate_price = float(model["keep_gated"]["gate_uw"]) * 1e-6 + (
    float(model["keep_gated"]["leaf_uw"]) - float(model["keep_free"]["leaf_uw"])) * 1e-6

core_clock, core_data = flop_price["core_clk"]
free_flop = core_clock * (1.0 + tree_ratio) + core_data
gated_flop = core_clock * (1.0 + tree_ratio) * args.strobe + core_data
lines = [
    "power_candidates: prices from the reference layout",
    f"  clock tree over clock pins   {tree_ratio:.4f}",
    f"  core_clk flop, clock pin     {core_clock * 1e6:.3f} uW",
    f"  core_clk flop, data          {core_data * 1e6:.3f} uW",
    f"  core_clk flop, free-running  {free_flop * 1e6:.3f} uW with its tree share",
    f"  core_clk flop on the strobe  {gated_flop * 1e6:.3f} uW with its tree share, strobe {args.strobe:.3f}",
    f"  gate on the strobe           {gate_price * 1e6:.3f} uW",
    f"  logic cell, mean             {logic_price * 1e6:.4f} uW over {len(logic_cells)} cells",
]

# Compare each candidate with the reference
reference = read_netlist(args.reference)
results = []
for label in args.candidates:
    name, counts, gated, gates, logic = read_netlist(label)
    free_change = {clock: counts[clock] - reference[1][clock] for clock in CLOCK_PORTS}
    new_gates = gates - reference[3]
    gated_change = sum(gated.values()) - sum(reference[2].values())
    if any(free_change[clock] for clock in CLOCK_PORTS - {"core_clk"}):
        fail(f"{name} changes flops on {sorted(clock for clock in CLOCK_PORTS - {'core_clk'} if free_change[clock])}, "
             "which these prices do not cover")
    parts = {
        "free flops": free_change["core_clk"] * free_flop,
        "gated flops": gated_change * gated_flop,
        "gates": (len(gates) - len(reference[3])) * gate_price,
        "logic": (logic - reference[4]) * logic_price,
    }
    total = math.fsum(parts.values())
    results.append((name, free_change["core_clk"], gated_change, len(new_gates), logic - reference[4], parts, total))

lines += ["", f"power_candidates: against {reference[0]}, mW at tt",
          f"{'candidate':<14} {'free':>6} {'gated':>6} {'gates':>5} {'logic':>6} "
          f"{'free_mW':>8} {'gated_mW':>9} {'gates_mW':>9} {'logic_mW':>9} {'total_mW':>9}"]
for name, free, gated, gates, logic, parts, total in results:
    lines.append(f"{name:<14} {free:>+6d} {gated:>+6d} {gates:>+5d} {logic:>+6d} "
                 f"{parts['free flops'] * 1e3:>+8.3f} {parts['gated flops'] * 1e3:>+9.3f} "
                 f"{parts['gates'] * 1e3:>+9.3f} {parts['logic'] * 1e3:>+9.3f} {total * 1e3:>+9.3f}")
text = "\n".join(lines)
print(text)
if args.out:
    with open(args.out, "w") as handle:
        handle.write(text + "\n")
