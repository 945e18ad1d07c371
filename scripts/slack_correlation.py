#!/usr/bin/env python3
"""Placed against routed setup slack"""

import argparse
import statistics
import sys


def progress(message):
    print(f"slack_correlation: {message}", flush=True)


def read_table(path):
    slacks = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "slack_ns"]:
            sys.exit(f"slack_correlation: FAIL {path} has header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"slack_correlation: FAIL {path} line {number} unparsed: {line.strip()}")
            slacks[fields[0]] = float(fields[1])
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, round(share * (len(ordered) - 1))))
    return ordered[index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("routed")
    parser.add_argument("--worst", type=int, default=1000, help="endpoints taken, worst placed slack first")
    args = parser.parse_args()

    placed = read_table(args.placed)
    routed = read_table(args.routed)
    common = sorted((name for name in placed if name in routed), key=lambda name: placed[name])[: args.worst]
    if len(common) < 30:
        sys.exit(f"slack_correlation: FAIL only {len(common)} endpoints in both tables")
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


if __name__ == "__main__":
    main()
