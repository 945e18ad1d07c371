#!/usr/bin/env python3
"""Spare reach"""

import argparse
import csv
import sys

import numpy as np

COLUMNS = ["name", "master", "class", "kind", "x_um", "y_um", "area_um2", "region", "clock", "tie", "free"]
SETTINGS = ["def", "reach", "gates", "lane_mix", "regions"]
CLASSES = {"register", "logic", "spare", "tie", "diode"}
BUDGET_SHARE = 0.03
BUDGET_CELLS = 37000
CHUNK = 4096


def fail(message):
    print(f"spare_reach: FAIL {message}")
    sys.exit(1)


def read_table(path):
    settings = {}
    lines = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("# setting "):
                key, _, value = line[len("# setting "):].strip().partition(" ")
                settings[key] = value
            elif not line.startswith("#"):
                lines.append((number, line))
    missing = [key for key in SETTINGS if key not in settings]
    if missing:
        fail(f"{path} has no setting {', '.join(missing)}")
    if not lines or lines[0][1].rstrip("\n").split("\t") != COLUMNS:
        fail(f"{path} has no header line of the columns {' '.join(COLUMNS)}")
    rows = []
    for number, line in lines[1:]:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        rows.append(dict(zip(COLUMNS, fields)))
    if not rows:
        fail(f"{path} lists no cell")
    return settings, rows


def within(x, y, cells, members, reach):
    # Count the members within reach of each cell, a block of cells at a time
    total = np.zeros(len(cells), dtype=int)
    for start in range(0, len(cells), CHUNK):
        part = cells[start:start + CHUNK]
        distance = np.hypot(x[part][:, None] - x[members][None, :], y[part][:, None] - y[members][None, :])
        total[start:start + CHUNK] = (distance <= reach).sum(axis=1)
    return total


def nearest(x, y, cells, members):
    distance = np.full(len(cells), np.inf)
    if members.size == 0:
        return distance
    for start in range(0, len(cells), CHUNK):
        part = cells[start:start + CHUNK]
        distance[start:start + CHUNK] = np.hypot(x[part][:, None] - x[members][None, :],
                                                 y[part][:, None] - y[members][None, :]).min(axis=1)
    return distance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--short", help="table of the cells short of spares")
    args = parser.parse_args()

    settings, rows = read_table(args.table)
    reach = float(settings["reach"])
    gates = settings["gates"].split()
    mix_items = settings["lane_mix"].split()
    lane_mix = dict(zip(mix_items[0::2], (int(count) for count in mix_items[1::2])))
    regions = settings["regions"].split()
    print(f"spare_reach: {len(rows)} cells of {settings['def']}, reach {reach:g} um")

    # Check the rows
    for row in rows:
        if row["class"] not in CLASSES:
            fail(f"{row['name']} has the unknown class {row['class']}")
        if row["region"] not in regions:
            fail(f"{row['name']} lies in the unknown region {row['region']}")
        if row["class"] == "spare" and row["kind"] not in gates + ["flop"]:
            fail(f"spare {row['name']} is of the unknown kind {row['kind']}")
        if row["class"] in {"register", "spare"} and row["kind"] in {"-", "flop"} and row["clock"] == "-":
            fail(f"{row['name']} has no clock")
    unknown = [kind for kind in lane_mix if kind not in gates]
    if unknown:
        fail(f"the lane mix names {', '.join(unknown)}, which are no spare gates")

    x = np.array([float(row["x_um"]) for row in rows])
    y = np.array([float(row["y_um"]) for row in rows])
    cell_class = np.array([row["class"] for row in rows])
    kind = np.array([row["kind"] for row in rows])
    region = np.array([row["region"] for row in rows])
    clock = np.array([row["clock"] for row in rows])
    area = np.array([float(row["area_um2"]) for row in rows])
    free = np.array([row["free"] == "1" for row in rows])

    # Count the free spares of each kind within reach
    spare = (cell_class == "spare") & free
    print(f"spare_reach: {int(spare.sum())} free spares, {int(((cell_class == 'spare') & ~free).sum())} used, "
          f"{int((cell_class == 'tie').sum())} ties")
    checked = np.flatnonzero((cell_class == "register") | (cell_class == "logic"))
    counts = {gate: within(x, y, checked, np.flatnonzero(spare & (kind == gate)), reach) for gate in gates}

    # Find each register's nearest free spare flop of its clock
    register = cell_class[checked] == "register"
    flops = spare & (kind == "flop")
    register_clocks = sorted(set(clock[checked][register]))
    flop_distance = np.full(len(checked), np.inf)
    for name in register_clocks:
        owners = np.flatnonzero(register & (clock[checked] == name))
        flop_distance[owners] = nearest(x, y, checked[owners], np.flatnonzero(flops & (clock == name)))

    # Judge each region
    # Every register and logic cell needs one spare of each gate kind, and
    # a register of a lane region the lane mix.
    passed = 0
    failed = 0
    short_cells = []
    for name in regions:
        here = region[checked] == name
        if not here.any():
            failed += 1
            print(f"spare_reach: FAIL {name}: no registers or logic cells, so the region can't be judged")
            continue
        lane = name.startswith("lane")
        need = {gate: lane_mix.get(gate, 1) if lane else 1 for gate in gates}
        register_here = here & register
        logic_here = here & ~register
        short = np.zeros(len(checked), dtype=bool)
        worst = []
        shortfalls = []
        for gate in gates:
            register_gate = register_here & (counts[gate] < need[gate])
            logic_gate = logic_here & (counts[gate] < 1)
            short |= register_gate | logic_gate
            low = int(counts[gate][register_here].min()) if register_here.any() else None
            low_logic = int(counts[gate][logic_here].min()) if logic_here.any() else None
            worst.append(f"{gate} {'-' if low is None else low}/{'-' if low_logic is None else low_logic}")
            if register_gate.any():
                shortfalls.append(f"{gate} {int(register_gate.sum())} registers, fewest {low} of {need[gate]}, "
                                  f"and {int(logic_gate.sum())} logic cells")
            elif logic_gate.any():
                shortfalls.append(f"{gate} {int(logic_gate.sum())} logic cells")
        distances = []
        for clock_name in sorted(set(clock[checked][register_here])):
            reached = flop_distance[register_here & (clock[checked] == clock_name)]
            distances.append(f"{clock_name} {reached.max():.1f} um" if np.isfinite(reached).all()
                             else f"{clock_name} none")
        print(f"spare_reach: {name}: {int(register_here.sum())} registers, {int(logic_here.sum())} logic cells, "
              f"fewest spares (register/logic) {', '.join(worst)}")
        print(f"spare_reach: {name}: nearest spare flop of the same clock, worst "
              f"{', '.join(distances) or 'no register'}")

        rule = "the lane mix" if lane else "one spare of each kind"
        for index in np.flatnonzero(short):
            cell = rows[checked[index]]
            lacking = [f"{gate}:{counts[gate][index]}" for gate in gates
                       if counts[gate][index] < (need[gate] if register[index] else 1)]
            short_cells.append([name, cell["name"], cell["master"], cell["class"], cell["x_um"], cell["y_um"],
                                ",".join(lacking)])
        if short.any():
            failed += 1
            example = rows[checked[np.flatnonzero(short)[0]]]
            print(f"spare_reach: FAIL {name}: {int((short & register).sum())} of {int(register_here.sum())} registers "
                  f"and {int((short & ~register).sum())} of {int(logic_here.sum())} logic cells short of {rule} "
                  f"({'; '.join(shortfalls)}), for example {example['name']} at {example['x_um']} {example['y_um']}")
        else:
            passed += 1
            print(f"spare_reach: pass {name}: every register and logic cell reaches {rule}")

    # Judge each clock
    for name in register_clocks:
        owners = int((register & (clock[checked] == name)).sum())
        count = int((flops & (clock == name)).sum())
        if count == 0:
            failed += 1
            print(f"spare_reach: FAIL {name}: {owners} registers and no free spare flop on {name}")
        else:
            passed += 1
            print(f"spare_reach: pass {name}: {owners} registers, {count} free spare flops")

    if args.short:
        with open(args.short, "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
            writer.writerow(["region", "name", "master", "class", "x_um", "y_um", "short_of"])
            writer.writerows(short_cells)
        print(f"spare_reach: {len(short_cells)} cells short, listed in {args.short}")

    # Report the budget
    # The figures are reported and never judged.
    spare_cells = (cell_class == "spare") | (cell_class == "tie")
    placed = len(rows)
    print(f"spare_reach: budget {int(spare_cells.sum())} spares and ties of {placed} placed cells, "
          f"{100 * spare_cells.sum() / placed:.2f}% of the cells and "
          f"{100 * area[spare_cells].sum() / area.sum():.2f}% of the cell area "
          f"({area[spare_cells].sum():.0f} of {area.sum():.0f} um2), against {100 * BUDGET_SHARE:.0f}%")
    print(f"spare_reach: budget {placed} placed cells against {BUDGET_CELLS}, {placed - BUDGET_CELLS:+d}")

    print(f"spare_reach: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
