#!/usr/bin/env python3
"""Spare-only trial of the change tier"""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from change import escape
from layout import Layout, Library, progress, read_spare_view
from place import REACH_SPARE, distance, kind_of, reach_of_driver, read_spares

# Gates of one lane's finder and of the loop's rate decode, as release 2.1's
# mappings needed them: the change tier's groups less one of each kind
SHAPES = {
    "tier": {
        "lane": {"buf": 12, "mux2": 8, "nor2": 5, "nand2": 4, "or2": 2, "o21ai": 2, "sdfxtp": 2},
        "loop": {"buf": 3, "nand2": 7, "nor2": 7},
    },
    "pieces": {
        "lane": {"buf": 5, "and2": 1, "or2": 1, "mux2": 1, "inv": 1, "o21ai": 1, "nand2": 2, "a21oi": 1,
                 "nor2": 1, "sdfxtp": 1},
        "loop": {"buf": 1, "nand2": 1, "nor2": 1},
    },
}
LANES = 4
LANE_SCOPE = "lane[{lane}].u_sync."
LANE_REGISTERS = ["tentative[0]", "tentative[1]", "stage1_extract", "shift[0]", "shift[1]", "zone[0]", "zone[1]",
                  "zone[2]", "arm_count[0]", "arm_count[1]", "arm_negative", "stage1_advanced", "stage1_retarded"]
LOOP_SCOPE = "u_timing_loop."
LOOP_REGISTERS = [f"loop_doppler[{bit}]" for bit in range(31, 20, -1)]
FLOP_CLOCK = "core_clk"
NON_INVERTING = ["and2", "or2", "mux2"]
# Strongest first, so that the gate that drives a branch's loads is a strong one
INVERTING = ["nand2", "inv", "nor2", "o21ai", "a21oi"]
SCAN_PINS = ("SCD", "SCE")


def plain(name):
    return name.replace("\\", "")


class Writer:
    def __init__(self, layout, spares, high, skip_short):
        self.skip_short = skip_short
        self.layout = layout
        self.spares = spares
        self.high = high
        self.lines = []
        self.counts = {}

    def register(self, scope, name):
        base = escape(scope + name)
        for inst in self.layout.masters:
            if inst.startswith(base + "$") or inst == base:
                return inst
        return None

    def functional_loads(self, net):
        return [(inst, pin) for inst, pin in self.layout.loads(net) if pin not in SCAN_PINS]

    def nearest(self, inst, kinds):
        place = self.layout.places[inst]
        return min(distance(place, spare.place) for spare in self.spares if spare.kind in kinds and spare.free)

    def site_reach(self, inst):
        # The farther of the register and its next-state driver from the nearest free gate
        driver = self.layout.driver(self.layout.pins[(inst, "D")])
        kinds = NON_INVERTING + INVERTING
        return max(self.nearest(inst, kinds), self.nearest(driver[0], kinds) if driver else 0.0)

    def tappable(self, label, name, inst):
        # The net rule lets a change tap a register or a cell of drive 2 or more
        driver = self.layout.driver(self.layout.pins[(inst, "D")])
        if driver is None:
            return False
        master = self.layout.masters[driver[0]]
        if not (self.layout.is_register(driver[0]) or kind_of(master)[1] >= 2):
            progress(f"{label}: next state of {name} comes from {plain(driver[0])} ({master.split('__')[-1]}), left out")
            return False

        # The next state enters the change through a buffer within the driver's reach
        if self.nearest(driver[0], ["buf"]) > reach_of_driver(master, False):
            progress(f"{label}: next state of {name} has no free buffer within reach of {plain(driver[0])}, left out")
            return False
        return True

    def short(self, label, name, inst, site):
        # A register out of the spares' reach, left out only when asked
        if not self.skip_short:
            return False
        if site:
            driver = self.layout.driver(self.layout.pins[(inst, "D")])
            kinds = NON_INVERTING + INVERTING
            out = self.nearest(driver[0], kinds) > reach_of_driver(self.layout.masters[driver[0]], False) or \
                self.nearest(inst, kinds) > max(REACH_SPARE.values()) / 2
        else:
            out = self.nearest(inst, ["buf"]) > reach_of_driver(self.layout.masters[inst], False)
        if out:
            progress(f"{label}: {'next state' if site else 'output'} of {name} has no free spare in reach, left out")
        return out

    def inputs(self, kind, value):
        # Set each gate to pass or invert its one signal
        one = "1" if self.high else value
        return {
            "buf": [value], "inv": [value],
            "and2": [value, one], "nand2": [value, one],
            "or2": [value, "0"], "nor2": [value, "0"],
            "mux2": [value, "0", "0"],
            "a21oi": [value, one, "0"], "o21ai": [value, "0", one],
        }[kind]

    def gate(self, name, kind, value):
        self.counts[kind] = self.counts.get(kind, 0) + 1
        self.lines.append(f'{name} = gate("{name}", "{kind}", {", ".join(self.inputs(kind, value))})')
        return name

    def branch(self, prefix, piece, value, loads, original):
        current = value
        for step, kind in enumerate(piece):
            current = self.gate(f"{prefix}_{step}", kind, current)
        for inst, pin in loads:
            path = plain(f"{inst}/{pin}")
            self.lines.append(f'move("{path}", {current})')
            self.lines.append(f'expect("{path}", {original})')
        return current

    def region(self, label, tag, scope, registers, shape):
        # Pair the inverting gates so that every branch passes its signal
        pool = dict(shape)
        pieces = []
        while any(pool.get(kind, 0) for kind in NON_INVERTING + INVERTING):
            for kind in NON_INVERTING:
                if pool.get(kind, 0):
                    pool[kind] -= 1
                    pieces.append([kind])
            inverting = [kind for kind in INVERTING for _ in range(pool.get(kind, 0))]
            if len(inverting) >= 2:
                pool[inverting[0]] -= 1
                pool[inverting[-1]] -= 1
                pieces.append([inverting[-1], inverting[0]])
            elif inverting:
                progress(f"{label}: one {inverting[0]} has no partner and is left out")
                pool[inverting[0]] = 0

        # Take the registers nearest a free buffer first
        found = [(name, self.register(scope, name)) for name in registers]
        missing = [scope + name for name, inst in found if inst is None]
        if missing:
            raise SystemExit(f"eco-trial: {label}: no register {', '.join(missing)}")
        found.sort(key=lambda item: self.nearest(item[1], ["buf"]))
        buffers = shape.get("buf", 0)
        taps = []
        for name, inst in found:
            if len(taps) == (buffers + 1) // 2 or self.short(label, name, inst, False):
                continue
            loads = self.functional_loads(self.layout.pins[(inst, "Q")])
            if loads:
                taps.append([name, inst, loads, []])
        sites = [[name, inst, None] for name, inst in found
                 if self.layout.pins.get((inst, "D")) and self.tappable(label, name, inst)
                 and not self.short(label, name, inst, True)]
        sites.sort(key=lambda site: self.site_reach(site[1]))

        # Give each tap a branch, then each next state, then the taps more branches
        # A next state is taken through a buffer, the one load that a start net may have.
        for tap in taps:
            if pieces:
                tap[3].append(pieces.pop(0))
        buffers -= len(taps)
        for site in sites:
            if pieces and buffers:
                site[2] = ["buf"] + pieces.pop(0)
                buffers -= 1
        while pieces and any(len(tap[2]) > len(tap[3]) for tap in taps):
            for tap in taps:
                if pieces and len(tap[2]) > len(tap[3]):
                    tap[3].append(pieces.pop(0))
        if pieces:
            progress(f"{label}: {len(pieces)} pieces have no register left to carry them")

        self.lines += ["", f"# {label}"]
        tap_gates = []
        for name, inst, loads, branches in taps:
            prefix = f"{tag}_{plain(name).replace('[', '').replace(']', '')}"
            self.lines.append(f"# Tap {plain(name)} through a buffer")
            self.lines.append(f'{prefix}_q = register("{plain(scope + name)}")')
            tap_gates.append(self.gate(f"{prefix}_tap", "buf", f"{prefix}_q"))
            groups = [loads[part::len(branches)] for part in range(len(branches))] if branches else [loads]
            for part, group in enumerate(groups):
                piece = branches[part] if branches else []
                self.branch(f"{prefix}_q{part}", piece, tap_gates[-1], group, f"{prefix}_q")
        for name, inst, piece in sites:
            if piece is None:
                continue
            prefix = f"{tag}_{plain(name).replace('[', '').replace(']', '')}"
            path = plain(f"{inst}/D")
            self.lines.append(f"# Pass the next state of {plain(name)} through spares")
            self.lines.append(f'{prefix}_d = pin("{path}")')
            self.branch(f"{prefix}_d", piece, f"{prefix}_d", [(inst, "D")], f"{prefix}_d")
        for tap in tap_gates[:shape.get("sdfxtp", 0)]:
            name = tap.rsplit("_tap", 1)[0] + "_flop"
            self.lines.append("# Hold the tap in a spare flop that nothing reads")
            self.lines.append(f'flop("{name}", {tap}, "{FLOP_CLOCK}")')
            self.counts["sdfxtp"] = self.counts.get("sdfxtp", 0) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the start layout")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--spares", required=True, help="spare view of the start layout")
    parser.add_argument("--shape", choices=sorted(SHAPES), default="tier")
    parser.add_argument("--tier", default="change", help="tier of the spare view that the trial uses")
    parser.add_argument("--regions", default="lane0,lane1,lane2,lane3,loop",
                        help="lanes and loop to build the trial in, by default all")
    parser.add_argument("--skip-short", action="store_true",
                        help="leave out the registers that no free spare reaches, to try the pieces on another layout")
    parser.add_argument("--out", required=True, help="change description to write")
    args = parser.parse_args()
    args.regions = args.regions.split(",")

    library = Library(args.liberty, args.lef)
    layout = Layout(args.def_path, library)
    rows = read_spare_view(args.spares)
    spares = read_spares(rows, layout)
    tiers = "tier" in rows[0]
    high = all(spare.high for spare in spares)
    progress(f"{len(spares)} spares, {'with' if tiers else 'without'} tiers, "
             f"{'every' if high else 'not every'} tie with a high output")

    # Judge reach among the spares that the trial may use
    if tiers:
        spares = [spare for spare in spares if spare.tier == args.tier]
    writer = Writer(layout, spares, high, args.skip_short)
    writer.lines = ["# Spare-only trial of the change tier", "",
                    f"# Written by eco/plan/trial.py (shape {args.shape}) from {args.def_path}.",
                    "# Every moved load keeps its function, and the spare flops are read by nothing.", "",
                    f'title("Spare-only trial of the change tier, shape {args.shape}")']
    if tiers:
        writer.lines.append(f'spares(tier="{args.tier}")')
    shape = SHAPES[args.shape]
    for lane in range(LANES):
        if f"lane{lane}" in args.regions:
            writer.region(f"Lane {lane}", f"lane{lane}", LANE_SCOPE.format(lane=lane), LANE_REGISTERS, shape["lane"])
    if "loop" in args.regions:
        writer.region("Loop rate", "rate", LOOP_SCOPE, LOOP_REGISTERS, shape["loop"])
    with open(args.out, "w") as handle:
        handle.write("\n".join(writer.lines) + "\n")
    counts = ", ".join(f"{count} {kind}" for kind, count in sorted(writer.counts.items()))
    progress(f"wrote {args.out}: {counts}")


if __name__ == "__main__":
    main()
