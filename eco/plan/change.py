"""Change description of a metal change"""

import re

# Input pins of each spare kind, in the order that gate() takes them
INPUT_PINS = {
    "inv": ["A"],
    "buf": ["A"],
    "nand2": ["A", "B"],
    "nor2": ["A", "B"],
    "and2": ["A", "B"],
    "or2": ["A", "B"],
    "mux2": ["A0", "A1", "S"],
    "a21oi": ["A1", "A2", "B1"],
    "o21ai": ["A1", "A2", "B1"],
}
OUTPUT_PIN = {"inv": "Y", "buf": "X", "nand2": "Y", "nor2": "Y", "and2": "X", "or2": "X", "mux2": "X", "a21oi": "Y",
              "o21ai": "Y", "sdfxtp": "Q"}
FLOP_KIND = "sdfxtp"


def escape(name):
    """A name as the routed database writes it, with its brackets escaped"""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


class Signal:
    """A Boolean function of the start layout's nets and the change's gates"""

    def __init__(self, op, *args):
        self.op = op
        self.args = args

    def __invert__(self):
        return Signal("not", self)

    def __and__(self, other):
        return Signal("and", self, signal(other))

    def __rand__(self, other):
        return Signal("and", signal(other), self)

    def __or__(self, other):
        return Signal("or", self, signal(other))

    def __ror__(self, other):
        return Signal("or", signal(other), self)

    def __xor__(self, other):
        return Signal("xor", self, signal(other))

    def __rxor__(self, other):
        return Signal("xor", signal(other), self)

    def __bool__(self):
        raise TypeError("a signal has no truth value here; use &, | and ~")

    @property
    def is_wire(self):
        return self.op in ("net", "gate", "const")

    def __repr__(self):
        if self.is_wire:
            return f"{self.op} {self.args[0]}"
        return f"{self.op}({', '.join(map(repr, self.args))})"


def signal(value):
    if isinstance(value, Signal):
        return value
    if value in (0, 1, False, True):
        return Signal("const", int(value))
    raise TypeError(f"{value!r} is no signal")


def mux(select, one, zero):
    select, one, zero = signal(select), signal(one), signal(zero)
    return (select & one) | (~select & zero)


def any_of(signals):
    result = signal(0)
    for item in signals:
        result = result | item
    return result


def all_of(signals):
    result = signal(1)
    for item in signals:
        result = result & item
    return result


class Gate:
    def __init__(self, name, kind, inputs, clock=None, register=None):
        self.name = name
        self.kind = kind
        self.inputs = inputs
        self.clock = clock
        self.register = register

    @property
    def is_flop(self):
        return self.kind == FLOP_KIND

    @property
    def input_pins(self):
        return ["D"] if self.is_flop else INPUT_PINS[self.kind]

    @property
    def net(self):
        return f"eco_{self.name}"


class Description:
    """What a change description file names, checked against the start layout"""

    def __init__(self, layout):
        self.layout = layout
        self.title = None
        self.prefix = ""
        self.regions = []
        self.tiers = []
        self.gates = {}
        self.moves = []
        self.expects = []
        self.invariants = []
        self.registers = {}
        for inst in layout.masters:
            if "$" in inst and layout.is_register(inst):
                self.registers.setdefault(inst.split("$", 1)[0], inst)

    # Names of the start layout
    def _instance(self, name):
        for candidate in (self.prefix + name, name):
            for form in (candidate, escape(candidate)):
                if form in self.layout.masters:
                    return form
                if form in self.registers:
                    return self.registers[form]
        raise SystemExit(f"eco-plan: no cell or register {name} in the start layout")

    def _pin(self, path):
        if "/" not in path:
            raise SystemExit(f"eco-plan: {path} is no CELL/PIN")
        name, pin = path.rsplit("/", 1)
        inst = self._instance(name)
        master = self.layout.master(inst)
        if pin not in self.layout.library.directions.get(master, {}):
            raise SystemExit(f"eco-plan: {inst} ({master}) has no pin {pin}")
        return inst, pin

    def api(self):
        """The names that a description file uses"""

        def title(text):
            self.title = text

        def scope(prefix):
            self.prefix = prefix

        def spares(*regions, tier=None):
            self.regions = list(regions)
            self.tiers = [tier] if tier else []

        def register(name):
            inst = self._instance(name)
            if not self.layout.is_register(inst):
                raise SystemExit(f"eco-plan: {inst} is no register")
            net = self.layout.pins.get((inst, "Q"))
            if net is None:
                raise SystemExit(f"eco-plan: register {inst} has no net on Q")
            return Signal("net", net)

        def net(name):
            for candidate in (name, escape(name), self.prefix + name, escape(self.prefix + name)):
                if candidate in self.layout.nets:
                    return Signal("net", candidate)
            raise SystemExit(f"eco-plan: no net {name} in the start layout")

        def pin(path):
            inst, name = self._pin(path)
            net_name = self.layout.pins.get((inst, name))
            if net_name is None:
                raise SystemExit(f"eco-plan: {inst}/{name} is on no net")
            return Signal("net", net_name)

        def gate(name, kind, *inputs):
            if kind not in INPUT_PINS:
                raise SystemExit(f"eco-plan: gate {name}: no spare kind {kind} ({', '.join(INPUT_PINS)})")
            return add(Gate(name, kind, [signal(item) for item in inputs]))

        def flop(name, data, clock, register=None):
            return add(Gate(name, FLOP_KIND, [signal(data)], clock=clock, register=register))

        def add(item):
            if item.name in self.gates:
                raise SystemExit(f"eco-plan: gate {item.name} is named twice")
            if len(item.inputs) != len(item.input_pins):
                raise SystemExit(f"eco-plan: gate {item.name} ({item.kind}) takes {len(item.input_pins)} inputs "
                                 f"({' '.join(item.input_pins)}), not {len(item.inputs)}")
            for value in item.inputs:
                if not value.is_wire:
                    raise SystemExit(f"eco-plan: gate {item.name}: an input must be a net, a gate or 0 or 1")
            self.gates[item.name] = item
            return Signal("gate", item.name)

        def move(path, source):
            inst, name = self._pin(path)
            source = signal(source)
            if not source.is_wire or source.op == "const":
                raise SystemExit(f"eco-plan: move {path}: the target must be a net or a gate")
            if not self.layout.library.is_input(self.layout.master(inst), name):
                raise SystemExit(f"eco-plan: move {path}: {name} is no input")
            if (inst, name) in [(m[0], m[1]) for m in self.moves]:
                raise SystemExit(f"eco-plan: {path} is moved twice")
            self.moves.append((inst, name, source))

        def loads_of(source):
            source = signal(source)
            if source.op != "net":
                raise SystemExit("eco-plan: loads_of takes a net of the start layout")
            return [(inst, name) for inst, name in self.layout.loads(source.args[0])
                    if not (self.layout.masters[inst].split("__")[-1].startswith("sdf") and name in ("SCD", "SCE"))]

        def move_loads(source, target):
            for inst, name in loads_of(source):
                move(f"{inst}/{name}", target)

        def expect(target, reference):
            if isinstance(target, str):
                target = self._pin(target)
            elif not (isinstance(target, Signal) and target.op in ("net", "gate")):
                raise SystemExit("eco-plan: expect names a CELL/PIN, a net or a gate")
            self.expects.append((target, signal(reference)))

        def invariant(reference):
            self.invariants.append(signal(reference))

        def input_pin(name):
            return self._instance(name) + "/D"

        return dict(title=title, scope=scope, spares=spares, register=register, net=net, pin=pin, gate=gate,
                    flop=flop, move=move, move_loads=move_loads, loads_of=loads_of, expect=expect, invariant=invariant,
                    register_input=input_pin, mux=mux, any_of=any_of, all_of=all_of)

    def read(self, path):
        names = self.api()
        with open(path) as handle:
            code = compile(handle.read(), path, "exec")
        exec(code, names)
        if not self.gates:
            raise SystemExit(f"eco-plan: {path} adds no gate")
        if not self.expects:
            raise SystemExit(f"eco-plan: {path} expects nothing, so there is nothing to prove")
        used = {value.args[0] for item in self.gates.values() for value in item.inputs if value.op == "gate"}
        used |= {source.args[0] for _, _, source in self.moves if source.op == "gate"}
        for name, item in self.gates.items():
            if name not in used and not item.is_flop:
                raise SystemExit(f"eco-plan: gate {name} drives nothing")
        for item in self.gates.values():
            for value in item.inputs:
                if value.op == "gate" and value.args[0] not in self.gates:
                    raise SystemExit(f"eco-plan: gate {item.name} reads no gate {value.args[0]}")


def constant_driver(net):
    if net.startswith("const_"):
        return (net, "HI" if net == "const_1" else "LO")
    return None


class ChangedNetlist:
    """The start layout's netlist with the change's gates and moved pins"""

    def __init__(self, layout, description):
        self.layout = layout
        self.description = description
        self.moved = {(inst, pin): source for inst, pin, source in description.moves}
        self.gate_nets = {item.net: item for item in description.gates.values()}

    def net_of(self, source):
        if source.op == "net":
            return source.args[0]
        if source.op == "gate":
            return self.description.gates[source.args[0]].net
        return f"const_{source.args[0]}"

    def driver(self, net):
        if net in self.gate_nets:
            item = self.gate_nets[net]
            return (f"+{item.name}", OUTPUT_PIN[item.kind])
        return constant_driver(net) or self.layout.driver(net)

    def is_cut(self, inst):
        if inst.startswith("+"):
            return self.description.gates[inst[1:]].is_flop
        if inst.startswith("const_"):
            return False
        return self.layout.is_register(inst)

    def master(self, inst):
        if inst.startswith("+"):
            return f"sky130_fd_sc_hd__{self.description.gates[inst[1:]].kind}_4"
        if inst.startswith("const_"):
            return "sky130_fd_sc_hd__conb_1"
        return self.layout.master(inst)

    def pin_net(self, inst, pin):
        if inst.startswith("+"):
            item = self.description.gates[inst[1:]]
            return self.net_of(item.inputs[item.input_pins.index(pin)])
        if (inst, pin) in self.moved:
            return self.net_of(self.moved[(inst, pin)])
        return self.layout.pins.get((inst, pin))


class StartNetlist:
    """The start layout's netlist as it is"""

    def __init__(self, layout):
        self.layout = layout

    def driver(self, net):
        return constant_driver(net) or self.layout.driver(net)

    def is_cut(self, inst):
        return not inst.startswith("const_") and self.layout.is_register(inst)

    def master(self, inst):
        return "sky130_fd_sc_hd__conb_1" if inst.startswith("const_") else self.layout.master(inst)

    def pin_net(self, inst, pin):
        return self.layout.pins.get((inst, pin))
