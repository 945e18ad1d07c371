"""Placement of a metal change on free spares"""

import re

from ortools.sat.python import cp_model

# Net rule: added wire from each class of driver, in um
REACH_DRIVE_1 = 100.0
REACH_DRIVE_2 = 150.0
REACH_SPARE = {"buf": 300.0, "and2": 300.0, "or2": 300.0, "nand2": 300.0, "nor2": 80.0, "a21oi": 80.0,
               "o21ai": 80.0, "inv": 150.0, "mux2": 150.0}
SCALE = 100
START_NET_READERS = ("buf", "sdfxtp")


def kind_of(master):
    """Kind and drive of a cell, as nand2 and 4 for sky130_fd_sc_hd__nand2_4"""
    match = re.match(r"^(?:.*__)?(.*)_(\d+)$", master)
    if not match:
        return master, 1
    return match.group(1), int(match.group(2))


def reach_of_driver(master, spare):
    kind, drive = kind_of(master)
    if spare and kind in REACH_SPARE:
        return REACH_SPARE[kind]
    return REACH_DRIVE_1 if drive < 2 else REACH_DRIVE_2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Spare:
    def __init__(self, row, layout):
        self.name = row["name"]
        self.master = layout.masters.get(self.name, row["master"])
        self.kind, self.drive = kind_of(self.master)
        self.region = row["region"]
        self.cluster = row["cluster"]
        self.tier = row.get("tier", "-")
        self.clock = row.get("clock", "-")
        self.tie = row["tie"]
        self.place = layout.places[self.name]
        self.low = layout.pins.get((self.tie, "LO"))
        self.high = layout.pins.get((self.tie, "HI"))
        self.gate_cell = row.get("clock_gate", "-") if row.get("clock_gate", "-") != "-" else None
        self.free = self._is_free(layout)

    def _is_free(self, layout):
        # A flop is free while its D is on a tie, a gate while its output drives nothing
        if self.kind.startswith("sdf"):
            data = layout.pins.get((self.name, "D"))
            driver = layout.driver(data) if data else None
            clock = layout.pins.get((self.name, "CLK"))
            clock_driver = layout.driver(clock) if clock else None
            if self.gate_cell is None and clock_driver and "lclkp" in layout.masters[clock_driver[0]]:
                self.gate_cell = clock_driver[0]

            # An enable flop holds spare clock gates shut and is never free
            output = layout.pins.get((self.name, "Q"))
            if output and any(pin == "GATE" and "lclkp" in layout.masters[inst] for inst, pin in layout.loads(output)):
                return False
            return driver is None or layout.masters[driver[0]].endswith("conb_1")
        for pin, net in layout.cell_pins.get(self.name, ()):
            if layout.library.is_output(self.master, pin) and layout.loads(net):
                return False
        return True


def read_spares(rows, layout):
    spares = []
    for row in rows:
        if row["name"] not in layout.masters:
            raise SystemExit(f"eco-plan: spare {row['name']} of the spare view is not in the start layout")
        spares.append(Spare(row, layout))
    return spares


class Net:
    """A net that the change adds to or makes, with its fixed and placed pins"""

    def __init__(self, name, reach, driver_fixed=None, driver_gate=None):
        self.name = name
        self.reach = reach
        self.fixed = []
        self.gates = []
        self.readers = []
        self.start_driver = None
        self.weak_logic = False
        self.driver_fixed = driver_fixed
        self.driver_gate = driver_gate
        if driver_fixed:
            self.fixed.append(("driver", driver_fixed))
        if driver_gate:
            self.gates.append(driver_gate)


def plan_nets(description, layout):
    """Nets under the net rule: each gate's output and each start net that the change loads"""
    nets = {}
    for item in description.gates.values():
        nets[item.net] = Net(item.net, None, driver_gate=item.name)
    for item in description.gates.values():
        for value in item.inputs:
            if value.op == "gate":
                net = nets[description.gates[value.args[0]].net]
                if item.name not in net.gates:
                    net.gates.append(item.name)
            elif value.op == "net":
                name = value.args[0]
                if name not in nets:
                    driver = layout.driver(name)
                    if driver is None:
                        raise SystemExit(f"eco-plan: net {name} that gate {item.name} reads has no driver")
                    reach = reach_of_driver(layout.masters[driver[0]], driver[0].startswith("spare_"))
                    nets[name] = Net(name, reach, driver_fixed=layout.places[driver[0]])
                    nets[name].fixed[0] = (f"{driver[0]}/{driver[1]}", layout.places[driver[0]])
                    if not driver[0].startswith("spare_"):
                        nets[name].start_driver = f"{driver[0]} ({layout.masters[driver[0]].split('__')[-1]})"
                        nets[name].weak_logic = not layout.is_register(driver[0]) and \
                            kind_of(layout.masters[driver[0]])[1] < 2
                if item.name not in nets[name].gates:
                    nets[name].gates.append(item.name)
                nets[name].readers.append(item)
    for inst, pin, source in description.moves:
        if source.op == "gate":
            name = description.gates[source.args[0]].net
        else:
            name = source.args[0]
            if name not in nets:
                driver = layout.driver(name)
                reach = reach_of_driver(layout.masters[driver[0]], driver[0].startswith("spare_"))
                nets[name] = Net(name, reach, driver_fixed=layout.places[driver[0]])
                nets[name].fixed[0] = (f"{driver[0]}/{driver[1]}", layout.places[driver[0]])
        nets[name].fixed.append((f"{inst}/{pin}", layout.places[inst]))
    return nets


class Placement:
    def __init__(self, description, layout, spares, progress):
        self.description = description
        self.layout = layout
        self.progress = progress
        self.nets = plan_nets(description, layout)
        self.spares = spares
        self.candidates = {}
        self.choice = {}
        self.wire = {}
        self.faults = []

    def reach(self, net, choice=None):
        if net.reach is not None:
            return net.reach
        item = self.description.gates[net.driver_gate]
        if choice is not None:
            return reach_of_driver(choice.master, True)
        return REACH_SPARE.get(item.kind, REACH_DRIVE_1)

    def _fits(self, item, spare):
        if spare.kind != item.kind or not spare.free:
            return False
        if self.description.regions and spare.region not in self.description.regions:
            return False
        if self.description.tiers and spare.tier not in self.description.tiers:
            return False
        if item.is_flop:
            if spare.clock != item.clock:
                return False
            if spare.gate_cell and spare.high is None:
                return False
        if any(value.op == "const" and value.args[0] == 1 for value in item.inputs) and spare.high is None:
            return False
        for net in self.nets.values():
            if item.name in net.gates:
                reach = self.reach(net, spare if net.driver_gate == item.name else None)
                for _, point in net.fixed:
                    if distance(spare.place, point) > reach:
                        return False
        return True

    def _explain(self, item):
        # Name the nearest spare of the kind and the pins that it misses
        same = [s for s in self.spares if s.kind == item.kind and s.free]
        if self.description.regions:
            same = [s for s in same if s.region in self.description.regions]
        if item.is_flop:
            same = [s for s in same if s.clock == item.clock]
        if not same:
            return f"no free {item.kind} spare" + (f" of clock {item.clock}" if item.is_flop else "")
        worst = []
        for spare in same:
            misses = []
            for net in self.nets.values():
                if item.name in net.gates:
                    reach = self.reach(net, spare if net.driver_gate == item.name else None)
                    for label, point in net.fixed:
                        over = distance(spare.place, point) - reach
                        if over > 0:
                            misses.append((over, f"{label} {distance(spare.place, point):.1f}/{reach:.0f} um"))
            if any(value.op == "const" and value.args[0] == 1 for value in item.inputs) and spare.high is None:
                misses.append((0.0, f"no high tie in cluster {spare.tie}"))
            worst.append((sum(over for over, _ in misses), spare, misses))
        worst.sort(key=lambda entry: entry[0])
        _, spare, misses = worst[0]
        return f"nearest {spare.name}: " + ", ".join(text for _, text in misses)

    def solve(self, time_limit, threads):
        for item in self.description.gates.values():
            self.candidates[item.name] = [s for s in self.spares if self._fits(item, s)]
        self.progress(f"placement: {len(self.description.gates)} gates, "
                      f"{sum(map(len, self.candidates.values()))} spare choices, {len(self.nets)} nets")
        for name, choices in self.candidates.items():
            if not choices:
                self.faults.append(f"gate {name} ({self.description.gates[name].kind}) has no free spare in reach: "
                                   f"{self._explain(self.description.gates[name])}")
        for net in self.nets.values():
            # The reach of a start net holds for the load that trial TR21 measured it with
            if net.start_driver and net.weak_logic:
                self.faults.append(f"net {net.name} of {net.start_driver}, a logic cell of drive 0 or 1, "
                                   "has no reach under the net rule; take the signal from a register or a stronger cell")
            elif net.start_driver:
                kinds = [item.kind for item in net.readers]
                if len(kinds) > 1 or kinds[0] not in START_NET_READERS:
                    self.faults.append(f"net {net.name} of {net.start_driver} feeds {' and '.join(kinds)} inputs, "
                                       "where a start net may feed one spare buf or flop input")
            if not net.gates:
                points = [point for _, point in net.fixed]
                span = max(p[0] for p in points) - min(p[0] for p in points) + \
                    max(p[1] for p in points) - min(p[1] for p in points)
                if span > net.reach:
                    self.faults.append(f"net {net.name} spans {span:.0f} um over its reach of {net.reach:.0f} um")
        if self.faults:
            return False

        model = cp_model.CpModel()
        pick = {}
        for name, choices in self.candidates.items():
            pick[name] = {spare.name: model.NewBoolVar(f"{name}@{spare.name}") for spare in choices}
            model.AddExactlyOne(pick[name].values())
        users = {}
        for name, choices in pick.items():
            for spare_name, variable in choices.items():
                users.setdefault(spare_name, []).append(variable)
        for variables in users.values():
            if len(variables) > 1:
                model.AddAtMostOne(variables)
        spare_by_name = {spare.name: spare for spare in self.spares}
        span = int(max(max(s.place) for s in self.spares) * SCALE) + 1

        def coordinate(name, axis):
            return sum(int(spare_by_name[s].place[axis] * SCALE) * v for s, v in pick[name].items())

        total = []
        for net in self.nets.values():
            if not net.gates:
                continue
            length = []
            for axis in (0, 1):
                low = model.NewIntVar(0, span, f"{net.name}_low{axis}")
                high = model.NewIntVar(0, span, f"{net.name}_high{axis}")
                for _, point in net.fixed:
                    value = int(point[axis] * SCALE)
                    model.Add(low <= value)
                    model.Add(high >= value)
                for name in net.gates:
                    model.Add(low <= coordinate(name, axis))
                    model.Add(high >= coordinate(name, axis))
                length.append(high - low)
            if net.reach is not None:
                model.Add(sum(length) <= int(net.reach * SCALE))
            else:
                # A gate's reach follows the spare that drives it
                for spare_name, variable in pick[net.driver_gate].items():
                    reach = reach_of_driver(spare_by_name[spare_name].master, True)
                    model.Add(sum(length) <= int(reach * SCALE)).OnlyEnforceIf(variable)
            total.extend(length)
        model.Minimize(sum(total))

        solver = cp_model.CpSolver()
        # Interleave the workers in one thread, so that a run repeats exactly
        solver.parameters.num_workers = threads
        solver.parameters.interleave_search = True
        solver.parameters.max_deterministic_time = time_limit
        solver.parameters.random_seed = 1
        status = solver.Solve(model)
        self.status = solver.StatusName(status)
        if status == cp_model.INFEASIBLE:
            self.faults.append("the integer program has no placement that keeps the net rule with each spare used once")
            return False
        if status not in (cp_model.OPTIMAL, cp_model.FEASIBLE):
            self.faults.append(f"the integer program ended {self.status} within {time_limit} s")
            return False
        for name, choices in pick.items():
            for spare_name, variable in choices.items():
                if solver.Value(variable):
                    self.choice[name] = spare_by_name[spare_name]
        for net in self.nets.values():
            points = [point for _, point in net.fixed] + [self.choice[name].place for name in net.gates]
            span_um = max(p[0] for p in points) - min(p[0] for p in points) + \
                max(p[1] for p in points) - min(p[1] for p in points)
            reach = net.reach if net.reach is not None else reach_of_driver(self.choice[net.driver_gate].master, True)
            self.wire[net.name] = (span_um, reach)
        self.objective = solver.ObjectiveValue() / SCALE
        return True
