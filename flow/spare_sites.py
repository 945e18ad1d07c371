#!/usr/bin/env python3
"""Spare cluster sites"""

import argparse
import csv
import sys

import numpy as np

BIN_UM = 10.0
SITE_BIN_UM = 40.0
RESCUE_MARGIN = 1.0


def read_tsv(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"spare_sites: nothing in {path}")
    return rows


def parse_counts(text):
    counts = {}
    for item in text.split(","):
        kind, _, count = item.partition("=")
        counts[kind] = int(count)
    return counts


def inside(x, y, boxes):
    hit = np.zeros(len(x), dtype=bool)
    for x0, y0, x1, y1 in boxes:
        hit |= (x >= x0) & (x < x1) & (y >= y0) & (y < y1)
    return hit


def bin_points(x, y):
    # Bin the points, keeping each bin's centre and the distance to its
    # farthest point, so that a site covers a bin only when it reaches that
    # point.
    keys = np.stack([np.floor(x / BIN_UM), np.floor(y / BIN_UM)]).T
    _, inverse = np.unique(keys, axis=0, return_inverse=True)
    inverse = inverse.ravel()
    count = np.bincount(inverse).astype(float)
    centre_x = np.bincount(inverse, x) / count
    centre_y = np.bincount(inverse, y) / count
    spread = np.zeros(len(count))
    np.maximum.at(spread, inverse, np.hypot(x - centre_x[inverse], y - centre_y[inverse]))
    return centre_x, centre_y, spread


def one_per_bin(x, y, pick):
    # Keep the picked point nearest each bin's centre
    index = np.flatnonzero(pick)
    if index.size == 0:
        return index
    keys = np.floor(x[index] / SITE_BIN_UM) * 1e6 + np.floor(y[index] / SITE_BIN_UM)
    centre_x = (np.floor(x[index] / SITE_BIN_UM) + 0.5) * SITE_BIN_UM
    centre_y = (np.floor(y[index] / SITE_BIN_UM) + 0.5) * SITE_BIN_UM
    order = np.lexsort((np.hypot(x[index] - centre_x, y[index] - centre_y), keys))
    _, first = np.unique(keys[order], return_index=True)
    return index[order[first]]


def cover(bins, sites_x, sites_y, reach, fixed_x, fixed_y, label, fixed_reach=None):
    # Choose sites until every bin is reached
    # Sites already placed count first. Lattices of pitch reach times the
    # square root of 3 at several offsets seed the choice, each lattice
    # point moved to the nearest offered site, and the gaps are filled by
    # the site that reaches the most bins still short. Sites that the rest
    # can spare are then dropped, and the smallest cover is kept.
    centre_x, centre_y, spread = bins
    limit = (reach - spread)[:, None]
    fixed_limit = limit if fixed_reach is None else (fixed_reach - spread)[:, None]
    covered = np.zeros(len(centre_x), dtype=bool)
    if len(fixed_x):
        covered = (np.hypot(centre_x[:, None] - np.asarray(fixed_x)[None, :],
                            centre_y[:, None] - np.asarray(fixed_y)[None, :]) <= fixed_limit).any(axis=1)
    short = ~covered
    if not short.any():
        print(f"spare_sites: {label}: every bin already reached")
        return []
    centre_x, centre_y, limit = centre_x[short], centre_y[short], limit[short]
    matrix = (np.hypot(centre_x[:, None] - sites_x[None, :], centre_y[:, None] - sites_y[None, :]) <= limit)
    matrix = matrix.astype(np.float32)
    unreachable = matrix.sum(axis=1) == 0
    if unreachable.any():
        first = np.flatnonzero(unreachable)[0]
        sys.exit(f"spare_sites: {label}: {int(unreachable.sum())} bins reach no offered site, first at "
                 f"{centre_x[first]:.1f} {centre_y[first]:.1f}")

    def fill(start):
        chosen = list(dict.fromkeys(start))
        coverage = matrix[:, chosen].sum(axis=1) if chosen else np.zeros(len(centre_x), dtype=np.float32)
        while (coverage < 1).any():
            gain = (coverage < 1).astype(np.float32) @ matrix
            column = int(np.argmax(gain))
            chosen.append(column)
            coverage += matrix[:, column]
        for column in reversed(list(chosen)):
            if (coverage - matrix[:, column] >= 1).all():
                chosen.remove(column)
                coverage -= matrix[:, column]
        return chosen

    best = fill([])
    pitch = reach * np.sqrt(3.0)
    row = pitch * np.sqrt(3.0) / 2
    for offset_x in (0.0, 0.5):
        for offset_y in (0.0, 0.5):
            start = []
            for line, lattice_y in enumerate(np.arange(centre_y.min() - row + offset_y * row, centre_y.max() + row, row)):
                shift = (offset_x + 0.5 * (line % 2)) * pitch
                for lattice_x in np.arange(centre_x.min() - pitch + shift, centre_x.max() + pitch, pitch):
                    distance = np.hypot(sites_x - lattice_x, sites_y - lattice_y)
                    column = int(np.argmin(distance))
                    if distance[column] <= pitch / 3:
                        start.append(column)
            chosen = fill(start)
            if len(chosen) < len(best):
                best = chosen

    # Trade two near sites for one that reaches all that only they reach
    coverage = matrix[:, best].sum(axis=1)
    traded = True
    while traded:
        traded = False
        for first in list(best):
            for second in list(best):
                if second <= first or first not in best or second not in best:
                    continue
                if np.hypot(sites_x[first] - sites_x[second], sites_y[first] - sites_y[second]) > 2.2 * reach:
                    continue
                alone = coverage - matrix[:, first] - matrix[:, second] < 1
                fits = np.flatnonzero(matrix[alone].min(axis=0) > 0) if alone.any() else np.array([], dtype=int)
                if alone.any() and fits.size == 0:
                    continue
                best.remove(first)
                best.remove(second)
                coverage -= matrix[:, first] + matrix[:, second]
                if fits.size:
                    best.append(int(fits[0]))
                    coverage += matrix[:, int(fits[0])]
                traded = True
    print(f"spare_sites: {label}: {len(best)} sites for {int(short.sum())} bins")
    return best


def read_spares(path):
    # Spares already placed, with the kinds that each tie's cluster holds
    spares = read_tsv(path)
    placed = {}
    for row in spares:
        placed.setdefault(row["kind"], []).append((float(row["x_um"]), float(row["y_um"])))
    full = {}
    for row in spares:
        full.setdefault(row["cluster"], set()).add(row["kind"])
    return spares, placed, full


def within(x, y, cells_x, cells_y, reach):
    # Cells within reach of a point
    return np.flatnonzero(np.hypot(cells_x - x, cells_y - y) <= reach)


def prune(args):
    # Drop the late spares that the placed ones can spare
    # Each cell counts the placed spares of each kind within reach. A late
    # cluster goes when every cell that its gates reach keeps another of
    # each kind, and a lone buffer when every cell that it reaches keeps
    # another buffer. The sparest go first, and the reach is cut by the
    # prune margin for the cells that the repair after routing adds.
    cells = read_tsv(args.cells)
    spares = read_tsv(args.spares)
    kinds = args.kinds.split(",")
    cells_x = np.array([float(row["x_um"]) for row in cells])
    cells_y = np.array([float(row["y_um"]) for row in cells])
    reach = args.reach - args.margin
    buffer_reach = args.buffer_reach - args.margin
    counts = {kind: np.zeros(len(cells), dtype=int) for kind in kinds + ["near buf"]}
    reached = []
    for row in spares:
        x, y = float(row["x_um"]), float(row["y_um"])
        reached.append({"kind": within(x, y, cells_x, cells_y, reach)})
        counts[row["kind"]][reached[-1]["kind"]] += 1
        if row["kind"] == "buf":
            reached[-1]["near buf"] = within(x, y, cells_x, cells_y, buffer_reach)
            counts["near buf"][reached[-1]["near buf"]] += 1
    short = {kind: int((count < 1).sum()) for kind, count in counts.items()}
    if any(short.values()):
        print(f"spare_sites: cells short of the pruning reach before pruning, kept as they are: "
              f"{', '.join(f'{count} of {kind}' for kind, count in short.items() if count)}")
    units = {}
    for index, row in enumerate(spares):
        if row["late"] == "1":
            unit = row["cluster"] if row["lone"] == "0" else row["name"]
            units.setdefault(unit, []).append(index)
    dropped = []
    for lone in ("0", "1"):
        order = sorted((unit for unit, members in units.items() if spares[members[0]]["lone"] == lone),
                       key=lambda unit: (sum(reached[i]["kind"].size for i in units[unit]), unit))
        for unit in order:
            members = units[unit]
            needed = {}
            for index in members:
                for key, cells_reached in reached[index].items():
                    kind = spares[index]["kind"] if key == "kind" else key
                    needed.setdefault(kind, []).append(cells_reached)
            if all((counts[kind][np.concatenate(parts)] - np.bincount(np.concatenate(parts),
                    minlength=len(cells))[np.concatenate(parts)] >= 1).all() for kind, parts in needed.items()):
                for kind, parts in needed.items():
                    for part in parts:
                        counts[kind][part] -= 1
                dropped.extend(spares[index]["name"] for index in members)
        print(f"spare_sites: pruned {sum(1 for unit in order if spares[units[unit][0]]['name'] in dropped)} of "
              f"{len(order)} late {'buffers' if lone == '1' else 'clusters'}")
    with open(args.out, "w") as output:
        output.write("name\n")
        for name in dropped:
            output.write(f"{name}\n")

    # Add a lone spare beside each cell still short
    # A cell that no placed spare of a kind reaches gets one of that kind at
    # its own place, which also serves the short cells round it.
    additions = []
    for kind, limit in [(kind, args.reach - RESCUE_MARGIN) for kind in kinds] + [("near buf", args.buffer_reach - RESCUE_MARGIN)]:
        points = [(float(row["x_um"]), float(row["y_um"])) for row in spares
                  if row["name"] not in dropped and row["kind"] == ("buf" if kind == "near buf" else kind)]
        reached_now = np.zeros(len(cells), dtype=bool)
        for x, y in points:
            reached_now[within(x, y, cells_x, cells_y, limit)] = True
        for index in np.flatnonzero(~reached_now):
            if reached_now[index]:
                continue
            additions.append(("buf" if kind == "near buf" else kind, cells_x[index], cells_y[index]))
            reached_now[within(cells_x[index], cells_y[index], cells_x, cells_y, limit - args.plan_margin)] = True
    print(f"spare_sites: {len(additions)} lone spares added for the cells still short"
          + (f" ({', '.join(f'{kind} at {x:.1f} {y:.1f}' for kind, x, y in additions[:5])})" if additions else ""))
    with open(args.additions, "w") as output:
        output.write("kind\tx_um\ty_um\n")
        for kind, x, y in additions:
            output.write(f"{kind}\t{x:.3f}\t{y:.3f}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tier", choices=["early", "late", "prune"], required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--blocks", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--kinds", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--buffer-reach", type=float, required=True)
    parser.add_argument("--flop-reach", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--grid", type=float, required=True)
    parser.add_argument("--change", action="append", default=[], help="group:kind=count,...")
    parser.add_argument("--change-clock")
    parser.add_argument("--lane-clocks")
    parser.add_argument("--flops-per-gate", type=int)
    parser.add_argument("--gate-span", type=float)
    parser.add_argument("--enable-span", type=float)
    parser.add_argument("--tree-span", type=float)
    parser.add_argument("--spares", help="spares already placed (late tier)")
    parser.add_argument("--first-cluster", type=int, default=0)
    parser.add_argument("--additions", help="lone spares to add (pruning)")
    parser.add_argument("--plan-margin", type=float, default=0.0)
    args = parser.parse_args()
    if args.tier == "prune":
        if not args.additions:
            sys.exit("spare_sites: pruning needs a file for the spares it adds")
        prune(args)
        return
    if args.tier == "early" and None in (args.change_clock, args.lane_clocks, args.flops_per_gate, args.gate_span,
                                         args.enable_span, args.tree_span):
        sys.exit("spare_sites: the early tier needs the change clock, lane clocks, gate and enable settings")
    if args.tier == "late" and not args.spares:
        sys.exit("spare_sites: the late tier needs the spares already placed")

    rows = read_tsv(args.cells)
    kinds = args.kinds.split(",")
    x = np.array([float(row["x_um"]) for row in rows])
    y = np.array([float(row["y_um"]) for row in rows])
    register = np.array([row["register"] == "1" for row in rows])
    clock = np.array([row["clock"] for row in rows])
    host = np.array([row["host"] == "1" for row in rows])
    target = np.array([row["target"] for row in rows])
    reach = np.array([float(row["reach_um"]) for row in rows])

    macros, fences, fence_names, core = [], [], [], None
    for block in read_tsv(args.blocks):
        box = tuple(float(block[key]) for key in ("x0", "y0", "x1", "y1"))
        if block["kind"] == "macro":
            macros.append(box)
        elif block["kind"] == "fence":
            fences.append(box)
            fence_names.append(block["name"])
        elif block["kind"] == "core":
            core = box
    if core is None:
        sys.exit(f"spare_sites: no core in {args.blocks}")

    # Offer one host cell a bin, and a grid point clear of the macros
    # A cluster joins the fence of the cell that it stands beside, so only a
    # cell inside its own fence, or a free cell, can host one. A grid point
    # inside a fence joins that fence.
    grid_x, grid_y = np.meshgrid(np.arange(core[0] + args.grid / 2, core[2], args.grid),
                                 np.arange(core[1] + args.grid / 2, core[3], args.grid))
    grid_x, grid_y = grid_x.ravel(), grid_y.ravel()
    edge = args.grid / 4
    keep_out = [(x0 - edge, y0 - edge, x1 + edge, y1 + edge) for x0, y0, x1, y1 in macros]
    open_grid = ~inside(grid_x, grid_y, keep_out)
    open_grid &= ((grid_x > core[0] + edge) & (grid_x < core[2] - edge) &
                  (grid_y > core[1] + edge) & (grid_y < core[3] - edge))
    offered = one_per_bin(np.concatenate([x, grid_x]), np.concatenate([y, grid_y]),
                          np.concatenate([host, open_grid]))
    site_x = np.concatenate([x, grid_x])[offered]
    site_y = np.concatenate([y, grid_y])[offered]
    grid_fence = np.full(len(grid_x), "-", dtype=object)
    for name, box in zip(fence_names, fences):
        grid_fence[inside(grid_x, grid_y, [box])] = f"fence:{name}"
    site_neighbour = [rows[index]["name"] if index < len(rows) else grid_fence[index - len(rows)] for index in offered]
    print(f"spare_sites: {len(rows)} cells, {len(offered)} offered sites")

    sites = []

    def add_site(group, px, py, neighbour, gates):
        sites.append({"group": group, "x": px, "y": py, "neighbour": neighbour, "gates": gates, "flops": {},
                      "enables": []})
        return len(sites) - 1

    if args.tier == "late":
        plan_late(args, rows, x, y, kinds, sites, add_site, site_x, site_y, site_neighbour)
    else:
        plan_early(args, rows, x, y, register, clock, host, target, reach, kinds, sites, add_site)


def plan_late(args, rows, x, y, kinds, sites, add_site, site_x, site_y, site_neighbour):
    # Cover the cells with plain clusters, then with buffers
    # The cells are those of the repaired layout, so no room is kept for
    # cells that come later. A change group with every kind counts as a
    # plain cluster, and every spare buffer already placed counts for the
    # buffers.
    spares, placed, full = read_spares(args.spares)
    demand = bin_points(x, y)
    complete = [cluster for cluster, held in full.items() if all(kind in held for kind in kinds)]
    fixed_x = [np.mean([float(row["x_um"]) for row in spares if row["cluster"] == cluster]) for cluster in complete]
    fixed_y = [np.mean([float(row["y_um"]) for row in spares if row["cluster"] == cluster]) for cluster in complete]
    chosen = cover(demand, site_x, site_y, args.reach - args.margin, fixed_x, fixed_y, "plain clusters")
    for c in chosen:
        add_site("base", float(site_x[c]), float(site_y[c]), site_neighbour[c], {kind: 1 for kind in kinds})

    # A lone buffer moves less than a cluster's cells, so it keeps half the
    # margin.
    buffers = placed.get("buf", []) + [(sites[i]["x"], sites[i]["y"]) for i in range(len(sites))]
    chosen = cover(demand, site_x, site_y, args.buffer_reach - args.margin / 2, [point[0] for point in buffers],
                   [point[1] for point in buffers], "buffers", fixed_reach=args.buffer_reach - args.margin)
    for c in chosen:
        add_site("base", float(site_x[c]), float(site_y[c]), site_neighbour[c], {"buf": 1})

    # Share the ties
    # A lone buffer takes the tie of the nearest plain cluster.
    owners = [index for index, site in enumerate(sites) if len(site["gates"]) > 1]
    for index, site in enumerate(sites):
        site["tie"] = index
        if index not in owners and owners:
            site["tie"] = min(owners, key=lambda i: np.hypot(sites[i]["x"] - site["x"], sites[i]["y"] - site["y"]))
    owners = sorted({site["tie"] for site in sites})
    write_sites(args.out, sites, owners, [], {}, args.first_cluster)


def plan_early(args, rows, x, y, register, clock, host, target, reach, kinds, sites, add_site):
    lane_clocks = args.lane_clocks.split(",")

    # Put the change tier beside its targets
    # Each group stands at the middle of the region that every target
    # reaches under its net rule, counted in wire length, and joins the
    # fence of the host cell nearest to it. Wire length is a square turned
    # by 45 degrees, so the region is a box in x + y and x - y.
    host_index = np.flatnonzero(host)
    change_sites = []
    for item in args.change:
        group, _, text = item.partition(":")
        counts = parse_counts(text)
        members = np.flatnonzero(target == group)
        if members.size == 0:
            sys.exit(f"spare_sites: no target cell for the change group {group}")
        u = x[members] + y[members]
        v = x[members] - y[members]
        low_u, high_u = (u - reach[members]).max(), (u + reach[members]).min()
        low_v, high_v = (v - reach[members]).max(), (v + reach[members]).min()
        middle_u, middle_v = (low_u + high_u) / 2, (low_v + high_v) / 2
        middle_x, middle_y = (middle_u + middle_v) / 2, (middle_u - middle_v) / 2
        slack = min(high_u - low_u, high_v - low_v) / 2
        nearest = host_index[np.argmin(np.abs(x[host_index] - middle_x) + np.abs(y[host_index] - middle_y))]
        gates = {kind: count for kind, count in counts.items() if kind != "flop"}
        index = add_site(group, float(middle_x), float(middle_y), rows[nearest]["name"], gates)
        if counts.get("flop"):
            sites[index]["flops"][args.change_clock] = counts["flop"]
        change_sites.append(index)
        print(f"spare_sites: {group}: {members.size} targets, site {middle_x:.1f} {middle_y:.1f} with {slack:.1f} um "
              f"of wire to spare, {sum(gates.values())} gates and {counts.get('flop', 0)} flops")
        if slack < 0:
            print(f"spare_sites: {group}: no point lies within the net rule's reach of every target")

    # Cover each clock's registers with spare flops of that clock
    # A lane clock's flops stand beside its own registers, since a flop
    # farther out adds a level to the lane tree. Other clocks take the
    # change clusters where they can, and their own registers otherwise.
    flop_reach = args.flop_reach - args.margin
    for name in sorted(set(clock[register]) - {"-"}):
        members = np.flatnonzero(register & (clock == name))
        bins = bin_points(x[members], y[members])
        holders = [index for index in range(len(sites)) if sites[index]["flops"].get(name)]
        own = one_per_bin(x, y, host & register & (clock == name))
        if name in lane_clocks:
            offer_x, offer_y = x[own], y[own]
            offer = [("new", int(index)) for index in own]
        else:
            placed = [index for index in range(len(sites)) if index not in holders]
            offer_x = np.concatenate([[sites[i]["x"] for i in placed], x[own]])
            offer_y = np.concatenate([[sites[i]["y"] for i in placed], y[own]])
            offer = [("site", index) for index in placed] + [("new", int(index)) for index in own]
        if not offer:
            sys.exit(f"spare_sites: no site can take a spare flop of {name}")
        chosen = cover(bins, np.asarray(offer_x, dtype=float), np.asarray(offer_y, dtype=float), flop_reach,
                       [sites[i]["x"] for i in holders], [sites[i]["y"] for i in holders], f"flops of {name}")
        for column in chosen:
            source, index = offer[column]
            if source == "new":
                index = add_site("base", float(x[index]), float(y[index]), rows[index]["name"], {})
            sites[index]["flops"][name] = sites[index]["flops"].get(name, 0) + 1

    # Put the flops of each clock behind gates
    # A change group's flops have a gate of their own. Elsewhere a gate
    # takes the flops of its clock nearest to the farthest flop left, up to
    # the flops a gate may clock and within its span, and stands at the
    # member nearest their middle. A lane clock's tree is too short to hide
    # a tree below a gate, so its gates take only the flops that need none.
    gates = []
    for index in change_sites:
        for name in sites[index]["flops"]:
            gates.append({"site": index, "clock": name, "members": [index]})
    for name in sorted({name for site in sites for name in site["flops"]}):
        left = [index for index, site in enumerate(sites) if name in site["flops"] and index not in change_sites]
        span = args.tree_span if name in lane_clocks else args.gate_span
        for members in gather(sites, left, lambda i: sites[i]["flops"][name], args.flops_per_gate, span):
            gates.append({"site": head_of(sites, members), "clock": name, "members": members})
    gate_of = {}
    for number, gate in enumerate(gates):
        for index in gate["members"]:
            gate_of[(index, gate["clock"])] = number
    flop_count = sum(sum(site["flops"].values()) for site in sites)
    print(f"spare_sites: {flop_count} spare flops behind {len(gates)} clock gates")

    # Share an enable flop among the gates of each clock
    # Each enable flop drives the gates of its clock within the enable span
    # and stands at the gate nearest their middle.
    enables = []
    for name in sorted({gate["clock"] for gate in gates}):
        numbers = [number for number, gate in enumerate(gates) if gate["clock"] == name]
        heads = {gates[number]["site"]: [] for number in numbers}
        for number in numbers:
            heads[gates[number]["site"]].append(number)
        for members in gather(sites, list(heads), lambda i: len(heads[i]), len(numbers), args.enable_span):
            head = head_of(sites, members)
            enables.append({"site": head, "clock": name, "gates": [n for i in members for n in heads[i]]})
            sites[head]["enables"].append(len(enables) - 1)
    for number, enable in enumerate(enables):
        for gate in enable["gates"]:
            gates[gate]["enable"] = number
    print(f"spare_sites: {len(gates)} clock gates on {len(enables)} enable flops")

    # Share the ties
    # The base tier's gates come after repair, so the flop sites of one
    # clock gate take the tie at the gate's own site, and a change group has
    # a tie of its own.
    for index, site in enumerate(sites):
        site["tie"] = index
    for gate in gates:
        for index in gate["members"]:
            if index not in change_sites:
                sites[index]["tie"] = gate["site"]
    owners = sorted({site["tie"] for site in sites})
    write_sites(args.out, sites, owners, gates, gate_of)


def gather(sites, left, weight, most, span):
    # Group sites, each group seeded by the site farthest from the middle of
    # those left and filled with its nearest sites, up to the weight and span
    groups = []
    left = list(left)
    while left:
        middle_x = np.mean([sites[i]["x"] for i in left])
        middle_y = np.mean([sites[i]["y"] for i in left])
        seed = max(left, key=lambda i: np.hypot(sites[i]["x"] - middle_x, sites[i]["y"] - middle_y))
        members = [seed]
        total = weight(seed)
        for index in sorted(left, key=lambda i: np.hypot(sites[i]["x"] - sites[seed]["x"],
                                                         sites[i]["y"] - sites[seed]["y"])):
            if index == seed:
                continue
            if total + weight(index) > most:
                break
            if np.hypot(sites[index]["x"] - sites[seed]["x"], sites[index]["y"] - sites[seed]["y"]) > span:
                break
            members.append(index)
            total += weight(index)
        groups.append(members)
        left = [index for index in left if index not in members]
    return groups


def head_of(sites, members):
    centre_x = np.mean([sites[i]["x"] for i in members])
    centre_y = np.mean([sites[i]["y"] for i in members])
    return min(members, key=lambda i: np.hypot(sites[i]["x"] - centre_x, sites[i]["y"] - centre_y))


def write_sites(path, sites, owners, gates, gate_of, first=0):
    # Write the sites
    # Each group numbers its clusters from the first number given.
    numbers = {}
    for index in owners:
        site = sites[index]
        site["cluster"] = numbers.get(site["group"], first)
        numbers[site["group"]] = site["cluster"] + 1
    with open(path, "w") as output:
        output.write("group\tcluster\tx_um\ty_um\tneighbour\tgates\tflops\tclock_gates\tenables\ttie\n")
        for index, site in enumerate(sites):
            owner = sites[site["tie"]]
            cluster = owner["cluster"]
            gate_text = ",".join(f"{kind}:{count}" for kind, count in site["gates"].items()) or "-"
            flop_text = ",".join(f"{name}:{count}:{gate_of[(index, name)]}" for name, count in site["flops"].items()) or "-"
            heads = ",".join(f"{number}:{gate['clock']}:{gate['enable']}" for number, gate in enumerate(gates)
                             if gate["site"] == index) or "-"
            enable_text = ",".join(str(number) for number in site["enables"]) or "-"
            output.write(f"{site['group']}\t{cluster}\t{site['x']:.3f}\t{site['y']:.3f}\t{site['neighbour']}\t"
                         f"{gate_text}\t{flop_text}\t{heads}\t{enable_text}\t"
                         f"{'own' if site['tie'] == index else 'shared'}\n")
    for group in numbers:
        print(f"spare_sites: {group} {numbers[group] - first} clusters")
    print(f"spare_sites: {len(sites)} sites, {len(sites) - len(owners)} of them on the tie of a nearby cluster")


if __name__ == "__main__":
    main()
