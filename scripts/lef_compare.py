#!/usr/bin/env python3
# Abstract interface comparison

import argparse
import re
import sys
from collections import Counter, defaultdict
from decimal import Decimal, InvalidOperation

NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
BIN = 20000  # nm
passed = 0
failed = 0


def report(ok, text):
    global passed, failed
    if ok:
        passed += 1
        print(f"lef_compare: pass {text}")
    else:
        failed += 1
        print(f"lef_compare: FAIL {text}")


def numbers(text):
    return tuple(Decimal(value) for value in text.split())


def nanometres(value):
    scaled = value * 1000
    if scaled != scaled.to_integral_value():
        raise ValueError
    return int(scaled)


def shape(words):
    kind = words[0]
    mask = ""
    rest = words[1:]
    if rest[:1] == ["MASK"]:
        mask = rest[1]
        rest = rest[2:]
    values = numbers(" ".join(rest))
    if kind == "RECT" and len(values) != 4:
        raise ValueError
    if kind == "POLYGON" and (len(values) < 6 or len(values) % 2):
        raise ValueError
    for value in values:
        nanometres(value)
    return (kind, mask, values)


def show(key):
    kind, mask, values = key
    return " ".join([kind] + (["MASK", mask] if mask else []) + [str(value) for value in values])


def parse(path):
    macro = {"name": None, "class": None, "foreign": None, "origin": None, "size": None, "symmetry": None,
             "site": None, "pins": {}, "obs": {}}
    unparsed = []
    state = ["top"]
    pin = port = layer = None
    with open(path) as file:
        lines = file.read().split("\n")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.rstrip(";").split()
        where = state[-1]
        try:
            if where == "top":
                if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") and text.endswith(";"):
                    pass
                elif text == "UNITS":
                    state.append("units")
                elif words[0] == "MACRO" and len(words) == 2 and macro["name"] is None:
                    macro["name"] = words[1]
                    state.append("macro")
                elif text == "END LIBRARY":
                    state.append("end")
                else:
                    raise ValueError
            elif where == "units":
                if re.fullmatch(rf"DATABASE MICRONS {NUMBER} ;", text):
                    pass
                elif text == "END UNITS":
                    state.pop()
                else:
                    raise ValueError
            elif where == "macro":
                if words[0] in ("CLASS", "SYMMETRY", "SITE") and text.endswith(";"):
                    macro[words[0].lower()] = " ".join(words[1:])
                elif words[0] == "FOREIGN" and text.endswith(";"):
                    macro["foreign"] = (words[1], numbers(" ".join(words[2:])))
                elif re.fullmatch(rf"ORIGIN {NUMBER} {NUMBER} ;", text):
                    macro["origin"] = numbers(" ".join(words[1:]))
                elif re.fullmatch(rf"SIZE {NUMBER} BY {NUMBER} ;", text):
                    macro["size"] = (Decimal(words[1]), Decimal(words[3]))
                elif words[0] == "PIN" and len(words) == 2 and words[1] not in macro["pins"]:
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": None, "shape": None, "ports": [], "antenna": {}}
                    model = "-"
                    state.append("pin")
                elif text == "OBS":
                    layer = None
                    state.append("obs")
                elif text == f"END {macro['name']}":
                    state.pop()
                else:
                    raise ValueError
            elif where == "pin":
                if words[0] in ("DIRECTION", "USE", "SHAPE") and len(words) == 2 and text.endswith(";"):
                    macro["pins"][pin][words[0].lower()] = words[1]
                elif text.startswith("ANTENNAMODEL ") and len(words) == 2 and text.endswith(";"):
                    model = words[1]
                elif words[0].startswith("ANTENNA") and text.endswith(";"):
                    layer_name = words[3] if len(words) == 4 and words[2] == "LAYER" else "-"
                    if len(words) not in (2, 4):
                        raise ValueError
                    macro["pins"][pin]["antenna"][(model, words[0], layer_name)] = Decimal(words[1])
                elif text == "PORT":
                    port = []
                    layer = None
                    state.append("port")
                elif text == f"END {pin}":
                    state.pop()
                else:
                    raise ValueError
            elif where == "port":
                if re.fullmatch(r"LAYER \S+ ;", text):
                    layer = words[1]
                elif words[0] in ("RECT", "POLYGON") and text.endswith(";") and layer is not None:
                    port.append((layer, shape(words)))
                elif text == "END":
                    macro["pins"][pin]["ports"].append(tuple(sorted(port)))
                    state.pop()
                else:
                    raise ValueError
            elif where == "obs":
                if re.fullmatch(r"LAYER \S+ ;", text):
                    layer = words[1]
                    macro["obs"].setdefault(layer, [])
                elif words[0] in ("RECT", "POLYGON") and text.endswith(";") and layer is not None:
                    macro["obs"][layer].append(shape(words))
                elif text == "END":
                    state.pop()
                else:
                    raise ValueError
            else:
                raise ValueError
        except (ValueError, IndexError, InvalidOperation):
            unparsed.append(f"{path}:{number}: {text}")
    if state == ["top"]:
        unparsed.append(f"{path}: no END LIBRARY")
    elif state != ["top", "end"]:
        unparsed.append(f"{path}: ends inside {state[-1]}")
    if macro["name"] is None:
        unparsed.append(f"{path}: no MACRO")
    return macro, unparsed


def differences(reference, candidate):
    missing = reference - candidate
    extra = candidate - reference
    words = [f"{layer} {show(key)} moved or missing" for layer, key in sorted(missing.elements())]
    words += [f"{layer} {show(key)} extra" for layer, key in sorted(extra.elements())]
    return words


def rectangles(key):
    kind, mask, values = key
    points = [nanometres(value) for value in values]
    if kind == "RECT":
        left, bottom, right, top = points
        pieces = [(min(left, right), min(bottom, top), max(left, right), max(bottom, top))]
        return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]

    # Cut a rectilinear polygon into horizontal slabs
    corners = list(zip(points[0::2], points[1::2]))
    edges = list(zip(corners, corners[1:] + corners[:1]))
    if any(start[0] != end[0] and start[1] != end[1] for start, end in edges):
        raise ValueError(f"{show(key)} has a slanted edge")
    uprights = [(start[0], min(start[1], end[1]), max(start[1], end[1])) for start, end in edges if start[1] != end[1]]
    levels = sorted({y for x, y in corners})
    pieces = []
    for bottom, top in zip(levels, levels[1:]):
        crossings = sorted(x for x, low, high in uprights if low <= bottom and high >= top)
        pieces += [(left, bottom, right, top) for left, right in zip(crossings[0::2], crossings[1::2]) if left < right]
    return pieces


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def subtract(rect, other):
    left, bottom, right, top = rect
    other_left, other_bottom, other_right, other_top = other
    if other_left >= right or other_right <= left or other_bottom >= top or other_top <= bottom:
        return [rect]
    pieces = []
    if other_bottom > bottom:
        pieces.append((left, bottom, right, other_bottom))
    if other_top < top:
        pieces.append((left, other_top, right, top))
    low, high = max(bottom, other_bottom), min(top, other_top)
    if other_left > left:
        pieces.append((left, low, other_left, high))
    if other_right < right:
        pieces.append((other_right, low, right, high))
    return pieces


class Index:
    def __init__(self, rects=()):
        self.rects = []
        self.bins = defaultdict(list)
        for rect in rects:
            self.add(rect)

    def cells(self, rect):
        for column in range(rect[0] // BIN, (rect[2] - 1) // BIN + 1):
            for row in range(rect[1] // BIN, (rect[3] - 1) // BIN + 1):
                yield column, row

    def add(self, rect):
        for cell in self.cells(rect):
            self.bins[cell].append(len(self.rects))
        self.rects.append(rect)

    def overlapping(self, rect):
        found = set()
        for cell in self.cells(rect):
            found.update(self.bins.get(cell, ()))
        return [self.rects[number] for number in sorted(found)]

    def remainder(self, rect):
        pieces = [rect]
        for other in self.overlapping(rect):
            pieces = [piece for part in pieces for piece in subtract(part, other)]
            if not pieces:
                break
        return pieces


def tiles(rect):
    for left in range(rect[0] - rect[0] % BIN, rect[2], BIN):
        for bottom in range(rect[1] - rect[1] % BIN, rect[3], BIN):
            tile = (max(rect[0], left), max(rect[1], bottom), min(rect[2], left + BIN), min(rect[3], bottom + BIN))
            if tile[0] < tile[2] and tile[1] < tile[3]:
                yield tile


def union_area(rects):
    index = Index()
    total = 0
    for rect in rects:
        for piece in index.remainder(rect):
            index.add(piece)
            total += area(piece)
    return total


def square(value):
    return f"{Decimal(value).scaleb(-6).normalize():f}"


def outline(size):
    return " by ".join(str(value) for value in size) if size else "missing"


def brief(items, count=3):
    text = "; ".join(items[:count])
    return text + (f"; and {len(items) - count} more" if len(items) > count else "")


def pitches(path):
    found = {}
    layer = None
    routing = False
    with open(path) as file:
        for line in file:
            text = line.split("#")[0]
            words = text.replace(";", " ").split()
            if words[:1] == ["LAYER"] and len(words) == 2 and ";" not in text and layer is None:
                layer, routing = words[1], False
            elif layer and words[:1] == ["END"] and words[1:] == [layer]:
                layer = None
            elif layer and words[:2] == ["TYPE", "ROUTING"]:
                routing = True
            elif layer and routing and words[:1] == ["PITCH"]:
                found[layer] = min(nanometres(Decimal(value)) for value in words[1:])
    return found


parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("candidate")
parser.add_argument("--name", default="the reference", help="name of the reference in the report")
parser.add_argument("--antenna", action="store_true",
                    help="compare each pin's antenna figures: gate and diffusion areas at or above, the rest at or below")
parser.add_argument("--cut-outs", metavar="TECH_LEF",
                    help="check that the candidate obstructs the outline less one pitch round each pin")
try:
    args = parser.parse_args()
except SystemExit:
    print("lef_compare: 0 passed, 1 failed")
    raise
reference_path, candidate_path = args.reference, args.candidate

# Read both abstracts
macros = []
for role, path in (("reference", reference_path), ("candidate", candidate_path)):
    try:
        macro, unparsed = parse(path)
    except (OSError, UnicodeDecodeError) as error:
        report(False, f"{role} {path} can't be read: {error}")
        continue
    for line in unparsed[:5]:
        print(f"lef_compare: unparsed {line}")
    report(not unparsed, f"{role} {path}: macro {macro['name']}, {len(macro['pins'])} pins, "
           f"obstructions on {len(macro['obs'])} layers, {len(unparsed)} unparsed lines")
    macros.append(macro)
if len(macros) != 2:
    print(f"lef_compare: {passed} passed, {failed} failed")
    sys.exit(1)
reference, candidate = macros

# Compare the outline
for key in ("name", "class", "foreign", "origin", "symmetry", "site"):
    if reference[key] != candidate[key]:
        report(False, f"macro {key} {candidate[key]}, reference {reference[key]}")
same = candidate["size"] is not None and candidate["size"] == reference["size"]
report(same, f"size {outline(candidate['size'])}" + ("" if same else f", reference {outline(reference['size'])}"))

# Compare the pins by name
equal = {"signal": 0, "supply": 0}
for name, pin in sorted(reference["pins"].items()):
    kind = "supply" if pin["use"] in ("POWER", "GROUND") else "signal"
    other = candidate["pins"].get(name)
    if other is None:
        report(False, f"pin {name} missing")
        continue
    problems = [f"{key} {other[key]}, reference {pin[key]}" for key in ("direction", "use", "shape") if other[key] != pin[key]]
    if len(other["ports"]) != len(pin["ports"]):
        problems.append(f"{len(other['ports'])} ports, reference {len(pin['ports'])}")
    if sorted(other["ports"]) != sorted(pin["ports"]):
        shapes = differences(Counter(item for port in pin["ports"] for item in port),
                             Counter(item for port in other["ports"] for item in port))
        problems.append(brief(shapes) if shapes else "shapes grouped into other ports")
    if problems:
        report(False, f"pin {name}: {brief(problems)}")
    else:
        equal[kind] += 1
        passed += 1
for name in sorted(set(candidate["pins"]) - set(reference["pins"])):
    report(False, f"pin {name} extra, not in the reference")
# Compare the antenna figures pin by pin
# A chip's antenna check passed on the reference's figures stays valid when
# every gate and diffusion area is at or above them and every metal or cut
# area and ratio at or below, a missing figure counting as 0.
if args.antenna:
    worse_pins = 0
    for name, pin in sorted(reference["pins"].items()):
        other = candidate["pins"].get(name)
        if other is None or pin["use"] in ("POWER", "GROUND"):
            continue
        worse = []
        for key in sorted(set(pin["antenna"]) | set(other["antenna"])):
            old = pin["antenna"].get(key, Decimal(0))
            new = other["antenna"].get(key, Decimal(0))
            rising = key[1] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA")
            if (new < old) if rising else (new > old):
                worse.append(f"{key[1]} {key[2]} {new}, reference {old}")
        if worse:
            worse_pins += 1
            report(False, f"pin {name} antenna: {brief(worse)}")
    signal_pins = sum(1 for pin in reference["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"lef_compare: antenna figures of {signal_pins - worse_pins} of {signal_pins} signal pins at or better than {args.name}'s")

for kind in ("signal", "supply"):
    total = sum(1 for pin in reference["pins"].values() if (pin["use"] in ("POWER", "GROUND")) == (kind == "supply"))
    print(f"lef_compare: {equal[kind]} of {total} {kind} pins equal")

# Check the obstructions by layer
# The integration notes of both releases bar chip wiring across the block
# below met5, so a new routing may obstruct other shapes than release 1.0
# did. Each layer must stay obstructed or free as in 1.0, and every shape
# must lie inside the outline. The area outside 1.0's obstructions and pins
# is printed as a figure.
die = (0, 0, nanometres(reference["size"][0]), nanometres(reference["size"][1])) if reference["size"] else None
same_layers = set(candidate["obs"]) == set(reference["obs"])
report(same_layers, f"obstructed layers {' '.join(sorted(candidate['obs']))}"
       + ("" if same_layers else f", reference {' '.join(sorted(reference['obs']))}"))
for layer in sorted(set(reference["obs"]) & set(candidate["obs"])):
    try:
        cover = [rect for key in reference["obs"].get(layer, []) for rect in rectangles(key)]
        cover += [rect for pin in reference["pins"].values() for port in pin["ports"]
                  for shape_layer, key in port if shape_layer == layer for rect in rectangles(key)]
        shapes = [(key, rectangles(key)) for key in candidate["obs"].get(layer, [])]
    except ValueError as error:
        report(False, f"obstructions on {layer}: {error}")
        continue
    if die is None:
        report(False, f"obstructions on {layer}: the reference has no size")
        continue
    beyond = [show(key) for key, rects in shapes for rect in rects
              if rect[0] < die[0] or rect[1] < die[1] or rect[2] > die[2] or rect[3] > die[3]]
    index = Index(cover)
    outside = [piece for key, rects in shapes for rect in rects for tile in tiles(rect) for piece in index.remainder(tile)]
    covered = union_area(rect for key, rects in shapes for rect in rects)
    summary = (f"obstructions on {layer}: {len(shapes)} shapes, {square(covered)} um2, "
               f"{square(union_area(outside))} um2 outside {args.name}'s {square(union_area(cover))} um2")
    report(not beyond, summary + (f", outside the outline {len(beyond)}: {brief(beyond)}" if beyond else ""))

# Check the cut-outs
# Every obstructed layer must close the whole outline but for a hole round
# each pin shape on it, which reaches exactly one routing pitch of the layer
# past the shape, clipped to the outline. A pin that an obstruction
# touches, a hole short of that clearance and any other open area fail.
def bloat(rect, margin, box):
    return (max(box[0], rect[0] - margin), max(box[1], rect[1] - margin),
            min(box[2], rect[2] + margin), min(box[3], rect[3] + margin))


def open_area(box, rects):
    index = Index(rects)
    pieces = []
    for left in range(box[0], box[2], BIN):
        for bottom in range(box[1], box[3], BIN):
            tile = (left, bottom, min(left + BIN, box[2]), min(bottom + BIN, box[3]))
            pieces += index.remainder(tile)
    return pieces


def where(rect):
    return f"({square(rect[0] * 1000)}, {square(rect[1] * 1000)})"


if args.cut_outs:
    try:
        layer_pitches = pitches(args.cut_outs)
    except (OSError, UnicodeDecodeError, InvalidOperation, ValueError) as error:
        layer_pitches = {}
        report(False, f"technology LEF {args.cut_outs} can't be read: {error}")
    outline_box = (0, 0, nanometres(candidate["size"][0]), nanometres(candidate["size"][1])) if candidate["size"] else None
    if outline_box is None:
        report(False, "cut-outs: the candidate has no size")
    for layer in sorted(candidate["obs"]) if outline_box and layer_pitches else []:
        if layer not in layer_pitches:
            report(False, f"cut-outs on {layer}: no routing pitch in {args.cut_outs}")
            continue
        pitch = layer_pitches[layer]
        try:
            obstructions = [rect for key in candidate["obs"][layer] for rect in rectangles(key)]
            pins = [(name, rect) for name, pin in sorted(candidate["pins"].items()) for port in pin["ports"]
                    for shape_layer, key in port if shape_layer == layer for rect in rectangles(key)]
        except ValueError as error:
            report(False, f"cut-outs on {layer}: {error}")
            continue
        index = Index(obstructions)
        covered = []
        short = []
        for name, rect in pins:
            if index.remainder(rect) != [rect]:
                covered.append(name)
            elif index.remainder(bloat(rect, pitch, outline_box)) != [bloat(rect, pitch, outline_box)]:
                short.append(name)
        holes = [bloat(rect, pitch, outline_box) for name, rect in pins]
        extra = open_area(outline_box, obstructions + holes)
        problems = []
        if covered:
            problems.append(f"{len(covered)} pins covered by obstruction on their own layer: {brief(covered)}")
        if short:
            problems.append(f"{len(short)} cut-outs with less than {square(pitch * 1000)} um clearance: {brief(short)}")
        if extra:
            problems.append(f"{square(union_area(extra))} um2 open outside the cut-outs, first at {where(extra[0])}")
        text = (f"cut-outs on {layer}: {len(pins)} pins, pitch {square(pitch * 1000)} um, "
                f"{square(union_area(holes))} um2 cut out, the rest of the outline closed")
        report(not problems, text if not problems else f"cut-outs on {layer}: {'; '.join(problems)}")

print(f"lef_compare: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
