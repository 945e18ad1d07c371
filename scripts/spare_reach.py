#!/usr/bin/env python3
"""Spare reach"""

import argparse
import csv
import sys

import numpy as np

COLUMNS = ["name", "master", "class", "kind", "tier", "group", "x_um", "y_um", "area_um2", "region", "clock", "tie",
           "gate", "free", "target", "reach_um"]
SETTINGS = ["def", "reach", "buffer_reach", "flop_reach", "flop_among", "gates", "regions", "lane_clocks",
            "change_clock", "change"]
CLASSES = {"register", "logic", "spare", "tie", "clock_gate", "clock_enable", "diode", "constant"}
SPARE_CLASSES = {"spare", "tie", "clock_gate", "clock_enable"}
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


def parse_change(text):
    groups = {}
    for item in text.split():
        group, _, counts = item.partition(":")
        values = counts.split(",")
        try:
            groups[group] = dict(zip(values[0::2], (int(count) for count in values[1::2])))
        except ValueError:
            fail(f"the change setting {item} is no list of kinds and counts")
    if not groups:
        fail("the change setting names no group")
    return groups


def count_within(x, y, cells, members, reach):
    # Count the members within reach of each cell, a block of cells at a time
    total = np.zeros(len(cells), dtype=int)
    if members.size == 0:
        return total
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
    buffer_reach = float(settings["buffer_reach"])
    flop_reach = float(settings["flop_reach"])
    flop_among = float(settings["flop_among"])
    gates = settings["gates"].split()
    regions = settings["regions"].split()
    lane_clocks = settings["lane_clocks"].split()
    change_clock = settings["change_clock"]
    change = parse_change(settings["change"])
    print(f"spare_reach: {len(rows)} cells of {settings['def']}, reach {reach:g} um, buffers {buffer_reach:g} um, "
          f"flops {flop_reach:g} um")

    # Check the rows
    if "buf" not in gates:
        fail("the spare kinds have no buf")
    for row in rows:
        if row["class"] not in CLASSES:
            fail(f"{row['name']} has the unknown class {row['class']}")
        if row["region"] not in regions:
            fail(f"{row['name']} lies in the unknown region {row['region']}")
        if row["class"] == "spare" and row["kind"] not in gates + ["flop"]:
            fail(f"spare {row['name']} is of the unknown kind {row['kind']}")
        if row["class"] in SPARE_CLASSES and row["tier"] not in {"base", "change"}:
            fail(f"{row['name']} belongs to the unknown tier {row['tier']}")
        if (row["class"] == "register" or row["kind"] == "flop") and row["clock"] == "-":
            fail(f"{row['name']} has no clock")
        if row["target"] != "-" and row["target"] not in change:
            fail(f"{row['name']} is a target of the unknown change group {row['target']}")
    for group, counts in change.items():
        unknown = [kind for kind in counts if kind not in gates + ["flop"]]
        if unknown:
            fail(f"the change group {group} names {', '.join(unknown)}, which are no spare kinds")

    x = np.array([float(row["x_um"]) for row in rows])
    y = np.array([float(row["y_um"]) for row in rows])
    cell_class = np.array([row["class"] for row in rows])
    kind = np.array([row["kind"] for row in rows])
    tier = np.array([row["tier"] for row in rows])
    region = np.array([row["region"] for row in rows])
    clock = np.array([row["clock"] for row in rows])
    area = np.array([float(row["area_um2"]) for row in rows])
    free = np.array([row["free"] == "1" for row in rows])
    target = np.array([row["target"] for row in rows])
    target_reach = np.array([float(row["reach_um"]) for row in rows])
    passed = 0
    failed = 0

    def judge(ok, message):
        nonlocal passed, failed
        if ok:
            passed += 1
            print(f"spare_reach: pass {message}")
        else:
            failed += 1
            print(f"spare_reach: FAIL {message}")

    # Count the spares by tier and kind
    spare = (cell_class == "spare") & free
    for name in ("base", "change"):
        here = (cell_class == "spare") & (tier == name)
        counted = {item: int((here & (kind == item)).sum()) for item in gates + ["flop"]}
        print(f"spare_reach: {name} tier: {int(here.sum())} spares ("
              f"{', '.join(f'{count} {item}' for item, count in counted.items() if count)}), "
              f"{int((here & ~free).sum())} used, {int(((cell_class == 'tie') & (tier == name)).sum())} ties, "
              f"{int(((cell_class == 'clock_gate') & (tier == name)).sum())} clock gates, "
              f"{int(((cell_class == 'clock_enable') & (tier == name)).sum())} enable flops")

    # Ties and clock gates
    # Each tie must give its spares a high and a low net, every spare must
    # hang on a tie, and every spare flop must sit behind a spare clock gate
    # whose enable is tied off.
    ties = cell_class == "tie"
    judge(ties.any() and (kind[ties] == "low+high").all(),
          f"ties: {int((kind[ties] == 'low+high').sum())} of {int(ties.sum())} give a high and a low net")
    untied = np.flatnonzero((cell_class == "spare") & free & (np.array([row["tie"] for row in rows]) == "-"))
    judge(untied.size == 0, f"ties: {untied.size} free spares on no tie"
          + (f", for example {rows[untied[0]]['name']}" if untied.size else ""))
    flops = (cell_class == "spare") & (kind == "flop")
    ungated = np.flatnonzero(flops & (np.array([row["gate"] for row in rows]) == "-"))
    clock_gates = cell_class == "clock_gate"
    judge(ungated.size == 0, f"clock gates: {int(clock_gates.sum())} gates, {int(flops.sum())} spare flops, "
          f"{ungated.size} behind no gate" + (f", for example {rows[ungated[0]]['name']}" if ungated.size else ""))
    # A gate with a constant enable stops the clock in the timer, so each
    # gate must be held shut by an enable flop of its clock whose data input
    # is tied.
    enables = cell_class == "clock_enable"
    unheld = np.flatnonzero(clock_gates & (np.array([row["gate"] for row in rows]) == "-"))
    judge(unheld.size == 0, f"clock gates: {int(enables.sum())} enable flops, {unheld.size} gates on no enable flop"
          + (f", for example {rows[unheld[0]]['name']}" if unheld.size else ""))
    enable_clock = {rows[index]["name"]: rows[index]["clock"] for index in np.flatnonzero(enables)}
    astray = [rows[index]["name"] for index in np.flatnonzero(clock_gates)
              if rows[index]["gate"] in enable_clock and enable_clock[rows[index]["gate"]] != rows[index]["clock"]]
    untied_enables = [rows[index]["name"] for index in np.flatnonzero(enables & ~free)]
    judge(not astray and not untied_enables, f"clock gates: {len(astray)} gates held by an enable flop of another "
          f"clock, {len(untied_enables)} enable flops without a tied data input"
          + (f", for example {(astray + untied_enables)[0]}" if astray or untied_enables else ""))
    gated = [row["gate"] for row in rows if row["class"] == "spare" and row["kind"] == "flop" and row["gate"] != "-"]
    if gated:
        sizes = np.bincount(np.unique(gated, return_inverse=True)[1].ravel())
        print(f"spare_reach: clock gates: {len(sizes)} gates clock {len(gated)} flops, {sizes.min()} to {sizes.max()} "
              f"a gate, {len(gated) / len(sizes):.2f} on average")

    # Base tier: the gates within reach of every register and logic cell
    checked = np.flatnonzero((cell_class == "register") | (cell_class == "logic"))
    buffers = count_within(x, y, checked, np.flatnonzero(spare & (kind == "buf")), buffer_reach)
    counts = {gate: count_within(x, y, checked, np.flatnonzero(spare & (kind == gate)), reach) for gate in gates}
    register = cell_class[checked] == "register"
    spare_flops = spare & (kind == "flop")
    register_clocks = sorted(set(clock[checked][register]))
    flop_distance = np.full(len(checked), np.inf)
    for name in register_clocks:
        owners = np.flatnonzero(register & (clock[checked] == name))
        flop_distance[owners] = nearest(x, y, checked[owners], np.flatnonzero(spare_flops & (clock == name)))

    short_cells = []
    for name in regions:
        here = region[checked] == name
        if not here.any():
            judge(False, f"base {name}: no registers or logic cells, so the region can't be judged")
            continue
        lacking_buffer = here & (buffers < 1)
        lacking = {gate: here & (counts[gate] < 1) for gate in gates}
        lacking_flop = here & register & (flop_distance > flop_reach)
        short = lacking_buffer | lacking_flop
        for gate in gates:
            short |= lacking[gate]
        worst = min(float(flop_distance[here & register].max()) if (here & register).any() else 0.0, 1e9)
        print(f"spare_reach: base {name}: {int((here & register).sum())} registers, {int((here & ~register).sum())} "
              f"logic cells, fewest buf within {buffer_reach:g} um {int(buffers[here].min())}, fewest of a kind "
              f"within {reach:g} um {min(int(counts[gate][here].min()) for gate in gates)}, farthest spare flop of "
              f"the own clock {worst:.1f} um")
        for index in np.flatnonzero(short):
            cell = rows[checked[index]]
            items = ([f"buf within {buffer_reach:g}"] if lacking_buffer[index] else []) + \
                [gate for gate in gates if lacking[gate][index]] + (["flop"] if lacking_flop[index] else [])
            short_cells.append(["base", name, cell["name"], cell["master"], cell["class"], cell["x_um"], cell["y_um"],
                                ",".join(items)])
        parts = []
        if lacking_buffer.any():
            parts.append(f"{int(lacking_buffer.sum())} without a buf")
        for gate in gates:
            if lacking[gate].any():
                parts.append(f"{int(lacking[gate].sum())} without {gate}")
        if lacking_flop.any():
            parts.append(f"{int(lacking_flop.sum())} registers without a spare flop of their clock")
        example = rows[checked[np.flatnonzero(short)[0]]] if short.any() else None
        judge(not short.any(), f"base {name}: " + (
            f"{int(short.sum())} cells short ({'; '.join(parts)}), for example {example['name']} at "
            f"{example['x_um']} {example['y_um']}" if short.any() else "every register and logic cell reached"))

    # Lane-clock spare flops stand among their own clock's registers
    registers = np.flatnonzero(cell_class == "register")
    for name in lane_clocks:
        own = np.flatnonzero(spare_flops & (clock == name))
        among = nearest(x, y, own, registers[clock[registers] == name])
        judge(own.size > 0 and (among <= flop_among).all(),
              f"base {name}: {own.size} spare flops, farthest {among.max() if own.size else float('inf'):.1f} um "
              f"from a register of the clock against {flop_among:g} um")

    # Change tier
    # A spare counts for a group when the wire from every target to it
    # stays within that target's reach under the net rule.
    for group, needs in change.items():
        members = np.flatnonzero(target == group)
        if members.size == 0:
            judge(False, f"change {group}: no target cells, so the group can't be judged")
            continue
        candidates = np.flatnonzero(spare)
        wire = np.abs(x[candidates][:, None] - x[members][None, :]) + np.abs(y[candidates][:, None] - y[members][None, :])
        fits = candidates[(wire <= target_reach[members][None, :]).all(axis=1)]
        found = {}
        for item in needs:
            pool = fits[kind[fits] == item]
            if item == "flop":
                pool = pool[clock[pool] == change_clock]
            found[item] = pool.size
        short = {item: (found[item], count) for item, count in needs.items() if found[item] < count}
        summary = ", ".join(f"{item} {found[item]}/{count}" for item, count in needs.items())
        judge(not short, f"change {group}: {members.size} targets, spares within the net rule's reach {summary}")
        for item, (have, count) in short.items():
            short_cells.append(["change", group, "-", "-", "-", "-", "-", f"{item}:{have}/{count}"])

    if args.short:
        with open(args.short, "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
            writer.writerow(["tier", "group", "name", "master", "class", "x_um", "y_um", "short_of"])
            writer.writerows(short_cells)
        print(f"spare_reach: {len(short_cells)} shortfalls listed in {args.short}")

    # Budget
    # Spares, their ties, clock gates and enable flops against the standard-cell
    # area, taps, fill and decap aside, and the placed cells against the cap.
    spare_cells = np.isin(cell_class, list(SPARE_CLASSES))
    placed = len(rows)
    share = area[spare_cells].sum() / area.sum()
    for name in ("base", "change"):
        here = spare_cells & (tier == name)
        print(f"spare_reach: budget {name} tier {int(here.sum())} cells, {area[here].sum():.0f} um2")
    print(f"spare_reach: budget {int(spare_cells.sum())} spares, ties, clock gates and enable flops of {placed} "
          f"placed cells, "
          f"{100 * spare_cells.sum() / placed:.2f}% of the cells")
    trees = (cell_class == "logic") & (tier != "-")
    print(f"spare_reach: budget the trees below the spare clock gates hold {int(trees.sum())} cells, "
          f"{area[trees].sum():.0f} um2, outside the budget")
    judge(share <= BUDGET_SHARE, f"budget area {area[spare_cells].sum():.0f} of {area.sum():.0f} um2, "
          f"{100 * share:.2f}% against {100 * BUDGET_SHARE:.0f}%")
    judge(placed <= BUDGET_CELLS, f"budget {placed} placed cells against {BUDGET_CELLS}")

    print(f"spare_reach: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
