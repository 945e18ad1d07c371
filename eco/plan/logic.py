"""Logic cones and miters of a metal change"""

import re
import sys

from ortools.sat.python import cp_model

sys.setrecursionlimit(100000)


class Circuit:
    """Shared and, or, xor and not nodes over free variables"""

    def __init__(self):
        self.table = {}
        self.nodes = []
        self.false = self._add("const", (0,))
        self.true = self._add("const", (1,))

    def _add(self, op, args):
        key = (op, args)
        found = self.table.get(key)
        if found is None:
            found = len(self.nodes)
            self.nodes.append(key)
            self.table[key] = found
        return found

    def variable(self, name):
        return self._add("var", (name,))

    def constant(self, value):
        return self.true if value else self.false

    def invert(self, a):
        op, args = self.nodes[a]
        if op == "not":
            return args[0]
        if op == "const":
            return self.constant(not args[0])
        return self._add("not", (a,))

    def both(self, a, b):
        if a == self.false or b == self.false:
            return self.false
        if a == self.true:
            return b
        if b == self.true or a == b:
            return a
        return self._add("and", tuple(sorted((a, b))))

    def either(self, a, b):
        return self.invert(self.both(self.invert(a), self.invert(b)))

    def differ(self, a, b):
        if a == b:
            return self.false
        if a == self.false:
            return b
        if b == self.false:
            return a
        if a == self.true:
            return self.invert(b)
        if b == self.true:
            return self.invert(a)
        return self._add("xor", tuple(sorted((a, b))))

    def select(self, s, a, b):
        return self.either(self.both(s, a), self.both(self.invert(s), b))


# Liberty functions
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def parse_function(text):
    """Liberty function text as a nested tuple"""
    tokens = [match.groups() for match in TOKEN.finditer(text) if any(match.groups())]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None, None)

    def primary():
        nonlocal position
        name, digit, symbol = peek()
        position += 1
        if symbol == "!":
            node = ("not", primary())
        elif symbol == "(":
            node = alternatives()
            if peek()[2] != ")":
                raise ValueError(f"unbalanced function {text!r}")
            position += 1
        elif name:
            node = ("pin", name)
        elif digit:
            node = ("const", int(digit))
        else:
            raise ValueError(f"unexpected {symbol!r} in function {text!r}")
        while peek()[2] == "'":
            position += 1
            node = ("not", node)
        return node

    def product():
        nonlocal position
        node = primary()
        while True:
            name, digit, symbol = peek()
            if symbol in ("&", "*"):
                position += 1
                node = ("and", node, primary())
            elif name or digit or symbol in ("!", "("):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        nonlocal position
        node = product()
        while peek()[2] == "^":
            position += 1
            node = ("xor", node, product())
        return node

    def alternatives():
        nonlocal position
        node = exclusive()
        while peek()[2] in ("|", "+"):
            position += 1
            node = ("or", node, exclusive())
        return node

    node = alternatives()
    if position != len(tokens):
        raise ValueError(f"trailing text in function {text!r}")
    return node


def build_function(circuit, tree, pins):
    op = tree[0]
    if op == "pin":
        return pins(tree[1])
    if op == "const":
        return circuit.constant(tree[1])
    if op == "not":
        return circuit.invert(build_function(circuit, tree[1], pins))
    a = build_function(circuit, tree[1], pins)
    b = build_function(circuit, tree[2], pins)
    if op == "and":
        return circuit.both(a, b)
    if op == "or":
        return circuit.either(a, b)
    return circuit.differ(a, b)


class Cones:
    """Functions of the nets of one netlist, cut at registers and ports"""

    def __init__(self, circuit, netlist, library):
        self.circuit = circuit
        self.netlist = netlist
        self.library = library
        self.memo = {}
        self.parsed = {}
        self.gates = set()

    def function_of(self, master, pin):
        key = (master, pin)
        if key not in self.parsed:
            text = self.library.functions.get(master, {}).get(pin)
            if text is None:
                raise SystemExit(f"eco-plan: no function of {master}/{pin} in the library")
            self.parsed[key] = parse_function(text)
        return self.parsed[key]

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        driver = self.netlist.driver(net)
        if driver is None or self.netlist.is_cut(driver[0]):
            node = self.circuit.variable(net)
        else:
            inst, pin = driver
            master = self.netlist.master(inst)
            self.gates.add(inst)

            def pin_node(name):
                source = self.netlist.pin_net(inst, name)
                if source is None:
                    raise SystemExit(f"eco-plan: input {inst}/{name} of {master} is on no net")
                return self.net(source)

            node = build_function(self.circuit, self.function_of(master, pin), pin_node)
        self.memo[net] = node
        return node


def prove(circuit, miter, assumptions, time_limit, threads):
    """Search for inputs that set the miter; return None when it is proven 0, else the inputs"""
    model = cp_model.CpModel()
    literals = {}

    def literal(node):
        if node in literals:
            return literals[node]
        stack = [node]
        while stack:
            current = stack[-1]
            if current in literals:
                stack.pop()
                continue
            op, args = circuit.nodes[current]
            pending = [a for a in args if op in ("not", "and", "xor") and a not in literals]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            if op == "var":
                literals[current] = model.NewBoolVar(args[0])
            elif op == "const":
                fixed = model.NewBoolVar("const")
                model.Add(fixed == args[0])
                literals[current] = fixed
            elif op == "not":
                literals[current] = literals[args[0]].Not()
            else:
                a, b = literals[args[0]], literals[args[1]]
                out = model.NewBoolVar("")
                if op == "and":
                    model.AddBoolOr([a.Not(), b.Not(), out])
                    model.AddImplication(out, a)
                    model.AddImplication(out, b)
                else:
                    model.AddBoolOr([a.Not(), b.Not(), out.Not()])
                    model.AddBoolOr([a, b, out.Not()])
                    model.AddBoolOr([a.Not(), b, out])
                    model.AddBoolOr([a, b.Not(), out])
                literals[current] = out
        return literals[node]

    model.AddBoolAnd([literal(miter)])
    for node in assumptions:
        model.AddBoolAnd([literal(node)])
    solver = cp_model.CpSolver()
    solver.parameters.max_time_in_seconds = time_limit
    solver.parameters.num_workers = threads
    status = solver.Solve(model)
    if status == cp_model.INFEASIBLE:
        return None
    if status not in (cp_model.OPTIMAL, cp_model.FEASIBLE):
        raise SystemExit(f"eco-plan: the miter ended {solver.StatusName(status)} within {time_limit} s, "
                         "which proves nothing")
    inputs = {}
    for node, value in literals.items():
        op, args = circuit.nodes[node]
        if op == "var":
            inputs[args[0]] = solver.Value(value)
    return inputs
