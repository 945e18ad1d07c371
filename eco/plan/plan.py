#!/usr/bin/env python3
"""Planning step of a metal change"""

import argparse
import os
import re
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from change import OUTPUT_PIN, ChangedNetlist, Description, StartNetlist
from layout import Layout, Library, progress, read_spare_view
from logic import Circuit, Cones, prove
from place import Placement, read_spares

RESET_VALUE = re.compile(r"\$_[A-Z]+_[PN]*N([01])")
SHOWN_INPUTS = 16


def fail(message):
    print(f"eco-plan: FAIL {message}", flush=True)
    sys.exit(1)


def reference_node(circuit, cones, value, leaf=None):
    """A description's expression as a node of the circuit"""
    if value.op == "const":
        return circuit.constant(value.args[0])
    if value.op == "gate":
        fail(f"a reference reads gate {value.args[0]}; write it in the start layout's nets and registers")
    if value.op == "net":
        return leaf(value.args[0]) if leaf else cones.net(value.args[0])
    nodes = [reference_node(circuit, cones, item, leaf) for item in value.args]
    if value.op == "not":
        return circuit.invert(nodes[0])
    if value.op == "and":
        return circuit.both(*nodes)
    if value.op == "or":
        return circuit.either(*nodes)
    return circuit.differ(*nodes)


def show_inputs(inputs):
    ones = sorted(name for name, value in inputs.items() if value)
    text = " ".join(ones[:SHOWN_INPUTS]) + (" ..." if len(ones) > SHOWN_INPUTS else "")
    return f"{len(ones)} of {len(inputs)} inputs at 1: {text or 'none'}"


def prove_change(description, layout, threads, time_limit):
    circuit = Circuit()
    start = Cones(circuit, StartNetlist(layout), layout.library)
    changed_netlist = ChangedNetlist(layout, description)
    changed = Cones(circuit, changed_netlist, layout.library)

    # Hold the invariants, each proven at reset and inductive on the changed netlist
    assumptions = [reference_node(circuit, start, value) for value in description.invariants]
    for number, value in enumerate(description.invariants, 1):
        def reset_leaf(net):
            driver = layout.driver(net)
            if driver is None or not layout.is_register(driver[0]):
                fail(f"invariant {number} reads {net}, which no register drives")
            match = RESET_VALUE.search(driver[0])
            return circuit.constant(int(match.group(1))) if match else circuit.variable(net)

        def next_leaf(net):
            driver = layout.driver(net)
            data = changed_netlist.pin_net(driver[0], "D")
            if data is None:
                fail(f"invariant {number}: register {driver[0]} has no D net")
            return changed.net(data)

        reset = reference_node(circuit, start, value, reset_leaf)
        inputs = prove(circuit, circuit.invert(reset), [], time_limit, threads)
        if inputs is not None:
            fail(f"invariant {number} does not hold at reset ({show_inputs(inputs)})")
        step = reference_node(circuit, start, value, next_leaf)
        inputs = prove(circuit, circuit.invert(step), assumptions, time_limit, threads)
        if inputs is not None:
            fail(f"invariant {number} is not inductive on the changed netlist ({show_inputs(inputs)})")
        progress(f"invariant {number} holds at reset and is inductive")

    # Prove each expected function on the changed netlist
    for number, (target, value) in enumerate(description.expects, 1):
        if isinstance(target, tuple):
            label = f"{target[0]}/{target[1]}"
            net = changed_netlist.pin_net(*target)
            if net is None:
                fail(f"expect {number}: {label} is on no net after the change")
        elif target.op == "gate":
            label = f"gate {target.args[0]}"
            net = description.gates[target.args[0]].net
        else:
            label = f"net {target.args[0]}"
            net = target.args[0]
        implementation = changed.net(net)
        reference = reference_node(circuit, start, value)
        started = time.time()
        inputs = prove(circuit, circuit.differ(implementation, reference), assumptions, time_limit, threads)
        if inputs is not None:
            fail(f"miter {number} of {len(description.expects)}: {label} differs from its reference "
                 f"({show_inputs(inputs)})")
        progress(f"miter {number} of {len(description.expects)}: {label} equals its reference "
                 f"({time.time() - started:.1f} s)")
    progress(f"proved {len(description.expects)} functions over cones of {len(start.gates | changed.gates)} cells")


def tcl_pin(inst, pin):
    return f"{{pin {inst}/{pin}}}"


def source_target(layout, description, value):
    if value.op == "gate":
        return f"{{new {description.gates[value.args[0]].net}}}"
    driver = layout.driver(value.args[0])
    return tcl_pin(*driver) if driver else f"{{net {value.args[0]}}}"


def write_change(path, description, layout, placement):
    lines = [f"# {description.title or 'Metal change'}", "",
             "# Written by eco/plan/plan.py from its change description, which is the file to edit", ""]
    spare_regex = re.compile(r"^spare_[a-z]+[0-9]*_(gate)?[0-9]+$")
    flop_outputs = {}
    for item in description.gates.values():
        if item.is_flop:
            flop_outputs[item.name] = tcl_pin(placement.choice[item.name].name, "Q")

    def target(value):
        if value.op == "gate" and value.args[0] in flop_outputs:
            return flop_outputs[value.args[0]]
        return source_target(layout, description, value)

    lines.append("# Gates on spares")
    enabled = set()
    for item in description.gates.values():
        spare = placement.choice[item.name]
        pins = []
        for pin, value in zip(item.input_pins, item.inputs):
            current = layout.pins.get((spare.name, pin))
            if value.op == "const":
                wanted = spare.high if value.args[0] else spare.low
                if current != wanted:
                    pins.append(f"{pin} {tcl_pin(spare.tie, 'HI' if value.args[0] else 'LO')}")
            else:
                pins.append(f"{pin} {target(value)}")
        if not item.is_flop:
            pins.append(f"{OUTPUT_PIN[item.kind]} {{new {item.net}}}")
        entry = f"spare {spare.name} {{{' '.join(pins)}}}"
        if item.register:
            entry += f" -register {item.register}"
        lines.append(f"# {item.name}")
        lines.append(entry)
        if item.is_flop and spare.gate_cell and spare.gate_cell not in enabled:
            enabled.add(spare.gate_cell)
            enable = f"{tcl_pin(spare.tie, 'HI')}"
            if spare_regex.match(spare.gate_cell):
                lines.append(f"spare {spare.gate_cell} {{GATE {enable}}}")
            else:
                lines.append(f"move {{{spare.gate_cell}/GATE}} {enable}")
    lines.append("")
    lines.append("# Loads moved to the change")
    for inst, pin, value in description.moves:
        lines.append(f"move {{{inst}/{pin}}} {target(value)}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_report(path, description, placement, wall):
    lines = [f"Placement of {description.title or 'the change'}", "",
             f"{'gate':<32} {'kind':<7} {'spare':<20} {'cluster':<8} {'x_um':>9} {'y_um':>9}"]
    for name, spare in placement.choice.items():
        lines.append(f"{name:<32} {description.gates[name].kind:<7} {spare.name:<20} {spare.cluster:<8} "
                     f"{spare.place[0]:>9.1f} {spare.place[1]:>9.1f}")
    lines += ["", f"{'net':<48} {'pins':>5} {'wire_um':>8} {'reach_um':>9}"]
    for net in placement.nets.values():
        wire, reach = placement.wire[net.name]
        lines.append(f"{net.name:<48} {len(net.fixed) + len(net.gates):>5} {wire:>8.1f} {reach:>9.0f}")
    lines += ["", f"total added wire {placement.objective:.1f} um ({placement.status}), {wall:.0f} s"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", help="change description")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the start layout")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--spares", required=True, help="spare view of the start layout")
    parser.add_argument("--tcl", required=True, help="change file to write")
    parser.add_argument("--report", required=True, help="placement report to write")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--time-limit", type=float, default=120.0)
    args = parser.parse_args()
    started = time.time()

    # Read the start layout
    for path in (args.change, args.def_path, args.liberty, args.lef, args.spares):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    library = Library(args.liberty, args.lef)
    layout = Layout(args.def_path, library)
    spares = read_spares(read_spare_view(args.spares), layout)
    progress(f"read {args.spares}: {len(spares)} spares, {sum(s.free for s in spares)} free")

    # Read the change
    description = Description(layout)
    description.read(args.change)
    progress(f"read {args.change}: {len(description.gates)} gates, {len(description.moves)} moved pins, "
             f"{len(description.expects)} functions to prove")

    # Prove the change
    prove_change(description, layout, args.threads, args.time_limit)

    # Place the change
    placement = Placement(description, layout, spares, progress)
    if not placement.solve(args.time_limit, args.threads):
        for fault in placement.faults:
            print(f"eco-plan: {fault}", flush=True)
        fail(f"no placement of {len(description.gates)} gates under the net rule")
    worst = max(placement.wire.values(), key=lambda entry: entry[0] / entry[1])
    progress(f"placed {len(placement.choice)} gates on spares, {placement.objective:.0f} um of added wire "
             f"({placement.status.lower()}), the tightest net {worst[0]:.0f} of {worst[1]:.0f} um")

    # Write the change file and the report
    write_change(args.tcl, description, layout, placement)
    write_report(args.report, description, placement, time.time() - started)
    progress(f"wrote {args.tcl} and {args.report} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
