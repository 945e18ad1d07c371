"""Routed layout of a metal change"""

import re
import time

SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB"}


def progress(message):
    print(f"eco-plan: {message}", flush=True)


class Library:
    """Pin directions, output functions and sizes of the standard cells"""

    def __init__(self, liberty_path, lef_path):
        self.directions = {}
        self.functions = {}
        self.sequential = set()
        self.sizes = {}
        self._read_liberty(liberty_path)
        self._read_lef(lef_path)

    def _read_liberty(self, path):
        cell = pin = None
        cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)')
        pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([\w]+)"?\s*\)')
        with open(path) as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    pin = None
                    self.directions[cell] = {}
                    self.functions[cell] = {}
                    continue
                if cell is None:
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                stripped = line.strip()
                if stripped.startswith(("ff (", "ff(", "latch (", "latch(", "statetable")):
                    self.sequential.add(cell)
                elif pin and stripped.startswith("direction"):
                    self.directions[cell][pin] = stripped.split(":")[1].strip(' ";')
                elif pin and stripped.startswith("function"):
                    self.functions[cell][pin] = stripped.split(":", 1)[1].strip(' ";')
        if not self.directions:
            raise SystemExit(f"eco-plan: no cell in {path}")

    def _read_lef(self, path):
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    self.sizes[macro] = (float(words[1]), float(words[3]))

    def is_output(self, master, pin):
        return self.directions.get(master, {}).get(pin) == "output"

    def is_input(self, master, pin):
        return self.directions.get(master, {}).get(pin) == "input"


class Layout:
    """Cells, places and nets of a routed DEF"""

    def __init__(self, def_path, library):
        self.library = library
        self.masters = {}
        self.places = {}
        self.nets = {}
        self.pins = {}
        self.cell_pins = {}
        self.ports = {}
        started = time.time()
        self._read_def(def_path)
        progress(f"read {def_path}: {len(self.masters)} cells, {len(self.nets)} nets "
                 f"in {time.time() - started:.0f} s")

    def _read_def(self, path):
        section = None
        units = 1000.0
        net = None
        connections_open = False
        component = ""
        connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        with open(path) as handle:
            for line in handle:
                if section is None:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        units = float(line.split()[3])
                    elif line.startswith("COMPONENTS"):
                        section = "components"
                    elif line.startswith("NETS"):
                        section = "nets"
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                if section == "components":
                    component += line
                    if ";" not in line:
                        continue
                    words = component.split()
                    component = ""
                    name, master = words[1], words[2]
                    self.masters[name] = master
                    for status in ("PLACED", "FIXED"):
                        if status in words:
                            at = words.index(status)
                            width, height = self.library.sizes.get(master, (0.0, 0.0))
                            self.places[name] = (float(words[at + 2]) / units + width / 2,
                                                 float(words[at + 3]) / units + height / 2)
                elif section == "nets":
                    stripped = line.lstrip()
                    if stripped.startswith("- "):
                        words = stripped.split(None, 2)
                        net = words[1]
                        self.nets[net] = []
                        connections_open = True
                        stripped = words[2] if len(words) > 2 else ""
                    if not connections_open:
                        continue
                    head = stripped.split("+", 1)[0]
                    for inst, pin in connection.findall(head.split(";", 1)[0]):
                        if inst == "PIN":
                            self.ports[pin] = net
                        else:
                            self.nets[net].append((inst, pin))
                            self.pins[(inst, pin)] = net
                            self.cell_pins.setdefault(inst, []).append((pin, net))
                    if "+" in stripped or ";" in stripped:
                        connections_open = False

    def master(self, inst):
        return self.masters[inst]

    def driver(self, net):
        for inst, pin in self.nets.get(net, ()):
            if self.library.is_output(self.masters[inst], pin):
                return inst, pin
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, ())
                if self.library.is_input(self.masters[inst], pin) and pin not in SUPPLY_PINS]

    def is_register(self, inst):
        return self.masters[inst] in self.library.sequential


def read_spare_view(path):
    """Rows of the spare view by its header's column names"""
    rows = []
    header = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if header is None:
                header = words
                for column in ("name", "master", "cluster", "tie"):
                    if column not in header:
                        raise SystemExit(f"eco-plan: {path} has no column {column}")
                if "region" not in header and "group" not in header:
                    raise SystemExit(f"eco-plan: {path} has no column region or group")
                continue
            if len(words) != len(header):
                raise SystemExit(f"eco-plan: {path}: {len(words)} fields where the header has {len(header)}")
            row = dict(zip(header, words))
            row.setdefault("region", row.get("group"))
            rows.append(row)
    if not rows:
        raise SystemExit(f"eco-plan: {path} lists no spare")
    return rows
