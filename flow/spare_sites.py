#!/usr/bin/env python3
"""Spare cluster sites"""

import argparse
import csv
import sys

import numpy as np

BIN_UM = 20.0


def read_cells(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"spare_sites: no cells in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--plan-reach", type=float, required=True)
    parser.add_argument("--lane-mix", required=True)
    parser.add_argument("--lane-clocks", required=True)
    parser.add_argument("--register-clock", required=True)
    parser.add_argument("--core-clock", default="core_clk")
    args = parser.parse_args()

    rows = read_cells(args.cells)
    mix = args.lane_mix.split(",")
    mix = dict(zip(mix[0::2], (int(count) for count in mix[1::2])))
    lane_clocks = args.lane_clocks.split(",")
    reach = args.plan_reach

    x = np.array([float(row["x_um"]) for row in rows])
    y = np.array([float(row["y_um"]) for row in rows])
    region = np.array([row["region"] for row in rows])
    register = np.array([row["register"] == "1" for row in rows])
    clock = np.array([row["clock"] for row in rows])
    host = np.array([row["host"] == "1" for row in rows])
    lane = np.char.startswith(region, "lane")
    need = np.ones(len(rows))

    # Bin the demand
    # A bin's cells count as covered only when the site reaches the cell of
    # the bin that lies farthest from the bin's centre.
    keys = np.stack([np.floor(x / BIN_UM), np.floor(y / BIN_UM), need]).T
    unique, inverse = np.unique(keys, axis=0, return_inverse=True)
    inverse = inverse.ravel()
    count = np.bincount(inverse).astype(float)
    bin_x = np.bincount(inverse, x) / count
    bin_y = np.bincount(inverse, y) / count
    spread = np.zeros(len(unique))
    np.maximum.at(spread, inverse, np.hypot(x - bin_x[inverse], y - bin_y[inverse]))
    deficit = unique[:, 2].astype(float)
    print(f"spare_sites: {len(rows)} cells in {len(unique)} bins")

    # Offer one host cell a bin as a site
    host_index = np.flatnonzero(host)
    host_keys = np.stack([np.floor(x[host_index] / BIN_UM), np.floor(y[host_index] / BIN_UM)]).T
    _, first = np.unique(host_keys, axis=0, return_index=True)
    candidates = host_index[np.sort(first)]
    reach_matrix = (np.hypot(bin_x[:, None] - x[candidates][None, :], bin_y[:, None] - y[candidates][None, :])
                    <= (reach - spread)[:, None])
    print(f"spare_sites: {len(candidates)} candidate sites")

    # Seed a cluster among each lane clock's and the register clock's flops
    centres = {}
    seeds = []
    for name in lane_clocks + [args.register_clock]:
        members = np.flatnonzero(register & (clock == name))
        if members.size == 0:
            sys.exit(f"spare_sites: no register on {name}")
        centre_x = x[members].mean()
        centre_y = y[members].mean()
        distance = np.hypot(x[members] - centre_x, y[members] - centre_y)
        centres[name] = (centre_x, centre_y, float(np.median(distance)))
        hosted = members[host[members]]
        best = hosted[np.argmin(np.hypot(x[hosted] - centre_x, y[hosted] - centre_y))]
        seeds.append(int(np.flatnonzero(candidates == best)[0]) if best in candidates else None)
        if seeds[-1] is None:
            candidates = np.append(candidates, best)
            reach_matrix = np.hstack([reach_matrix, (np.hypot(bin_x - x[best], bin_y - y[best]) <= reach - spread)[:, None]])
            seeds[-1] = len(candidates) - 1

    def cover(start):
        # Add the site that reaches the most bins still short, until none is
        # short, then drop every site but the seeds that the rest can spare.
        chosen = list(start)
        coverage = reach_matrix[:, chosen].sum(axis=1).astype(float)
        while (coverage < demand).any():
            gain = (coverage < demand).astype(float) @ reach_matrix
            column = int(np.argmax(gain))
            if gain[column] <= 0:
                short = np.flatnonzero(coverage < demand)
                sys.exit(f"spare_sites: {len(short)} bins can't be reached, first at "
                         f"{bin_x[short[0]]:.1f} {bin_y[short[0]]:.1f}")
            chosen.append(column)
            coverage += reach_matrix[:, column]
        for column in reversed(chosen[len(seeds):]):
            if (coverage - reach_matrix[:, column] >= demand).all():
                chosen.remove(column)
                coverage -= reach_matrix[:, column]
        return chosen

    # Start from triangular lattices of several offsets
    # A lattice of pitch reach times the square root of 3 covers the plane,
    # so each lattice point is moved to the nearest host and the gaps that
    # the moves leave are filled greedily. The smallest cover is kept.
    demand = deficit
    pitch = reach * np.sqrt(3.0)
    row = pitch * np.sqrt(3.0) / 2
    best_sites = cover(seeds)
    print(f"spare_sites: greedy cover {len(best_sites)} sites")
    for offset_x in np.arange(0.0, 1.0, 0.25):
        for offset_y in np.arange(0.0, 1.0, 0.25):
            start = list(seeds)
            for line, lattice_y in enumerate(np.arange(y.min() - row + offset_y * row, y.max() + row, row)):
                shift = (offset_x + 0.5 * (line % 2)) * pitch
                for lattice_x in np.arange(x.min() - pitch + shift, x.max() + pitch, pitch):
                    distance = np.hypot(x[candidates] - lattice_x, y[candidates] - lattice_y)
                    column = int(np.argmin(distance))
                    if distance[column] <= pitch / 3 and column not in start:
                        start.append(column)
            sites = cover(start)
            if len(sites) < len(best_sites):
                best_sites = sites
    print(f"spare_sites: smallest cover {len(best_sites)} sites")
    sites = [int(candidates[column]) for column in best_sites]

    # Add gates of the sized kinds round the lane regions
    # Every lane register must reach the sized change's count of each kind.
    # A cluster holds one gate of a kind, and each further gate goes to the
    # cluster that brings the most lane registers still short up by one,
    # which is a lane region's cluster but at a region's edge.
    lane_registers = np.flatnonzero(lane & register)
    lane_sites = list(range(len(sites)))
    site_x = x[sites]
    site_y = y[sites]
    register_reach = (np.hypot(x[lane_registers][:, None] - site_x[None, :],
                               y[lane_registers][:, None] - site_y[None, :]) <= reach)
    extras = [dict() for _ in sites]
    for kind, count in mix.items():
        gates = np.ones(len(sites))
        while True:
            short = register_reach @ gates < count
            if not short.any():
                break
            gain = short.astype(float) @ register_reach[:, lane_sites]
            if gain.max() <= 0:
                sys.exit(f"spare_sites: {short.sum()} lane registers reach no cluster for {kind}")
            index = lane_sites[int(np.argmax(gain))]
            gates[index] += 1
            extras[index][kind] = extras[index].get(kind, 0) + 1
        print(f"spare_sites: {int(gates.sum()) - len(sites)} more {kind} in the lane clusters")

    # Choose each cluster's flop clock
    # A lane clock's spare flop stands only within the median distance of
    # that clock's registers from their centre, since a flop farther out
    # adds a level to the lane tree. Elsewhere the flop takes the clock of
    # most registers within reach.
    with open(args.out, "w") as output:
        output.write("region\tcluster\tx_um\ty_um\tclock\tneighbour\textra\n")
        clusters = {}
        for cell, extra in zip(sites, extras):
            near = register & (np.hypot(x - x[cell], y - y[cell]) <= reach)
            names, counts = np.unique(clock[near & (clock != "-")], return_counts=True)
            chosen = args.core_clock
            for name in names[np.argsort(-counts, kind="stable")]:
                if name in lane_clocks:
                    centre_x, centre_y, half = centres[name]
                    if np.hypot(x[cell] - centre_x, y[cell] - centre_y) > half:
                        continue
                chosen = name
                break
            number = clusters.get(region[cell], 0)
            clusters[region[cell]] = number + 1
            output.write(f"{region[cell]}\t{number}\t{x[cell]:.3f}\t{y[cell]:.3f}\t{chosen}\t{rows[cell]['name']}\t"
                         f"{','.join(f'{kind}:{count}' for kind, count in extra.items()) or '-'}\n")
    for name, number in sorted(clusters.items()):
        print(f"spare_sites: {name} {number} clusters")
    print(f"spare_sites: {len(sites)} clusters in all")


if __name__ == "__main__":
    main()
