#!/usr/bin/env python3
"""Holds the revised outline of a level to its base: edge pins, die and the ceded strip."""

import argparse
import re
import sys
from dataclasses import dataclass, field

ROW_UM = 0.270
SECTIONS = {"VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "FILLS", "BLOCKAGES", "REGIONS", "GROUPS",
            "NONDEFAULTRULES", "STYLES", "PROPERTYDEFINITIONS", "SCANCHAINS", "SLOTS", "COMPONENTMASKSHIFT",
            "PINPROPERTIES"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
EDGES = ("north", "south", "west", "east")


class InputError(Exception):
    pass


def turn(orient, x, y):
    """A point turned about the origin by a DEF orientation."""
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


def turn_box(orient, box):
    x1, y1 = turn(orient, box[0], box[1])
    x2, y2 = turn(orient, box[2], box[3])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def union(boxes):
    boxes = list(boxes)
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def number(text, where):
    try:
        return int(text)
    except ValueError:
        try:
            return float(text)
        except ValueError:
            raise InputError(f"{where}: number expected, found {text!r}") from None


# LEF
@dataclass
class Library:
    macros: dict = field(default_factory=dict)
    sites: dict = field(default_factory=dict)
    widths: dict = field(default_factory=dict)
    vias: dict = field(default_factory=dict)


def read_lef(paths, library):
    """Macro and site sizes, routing widths and fixed vias, in um."""
    blocks = {"MACRO", "VIA", "VIARULE", "LAYER", "SITE", "UNITS", "PROPERTYDEFINITIONS", "SPACING",
              "NONDEFAULTRULE"}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}") from None
        kind = name = layer = None
        routing = False
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if kind is None:
                if words[0] in blocks:
                    kind = words[0]
                    name = words[1] if len(words) > 1 and words[1] != ";" else words[0]
                    layer = None
                    routing = False
                    if kind == "VIA":
                        library.vias[name] = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                kind = name = None
                continue
            if kind in ("MACRO", "SITE") and words[0] == "SIZE":
                target = library.macros if kind == "MACRO" else library.sites
                target.setdefault(name, (float(words[1]), float(words[3])))
            elif kind == "LAYER" and words[0] == "TYPE":
                routing = words[1] == "ROUTING"
            elif kind == "LAYER" and words[0] == "WIDTH" and routing:
                library.widths.setdefault(name, float(words[1]))
            elif kind == "VIA" and words[0] == "LAYER":
                layer = words[1]
            elif kind == "VIA" and words[0] == "RECT":
                values = [float(value) for value in words[1:5]]
                library.vias[name].append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                                   max(values[0], values[2]), max(values[1], values[3]))))
            elif kind == "VIA" and words[0] == "POLYGON":
                values = [float(value) for value in words[1:] if value != ";"]
                library.vias[name].append((layer, (min(values[0::2]), min(values[1::2]),
                                                   max(values[0::2]), max(values[1::2]))))


# DEF
def statements(path):
    """Yields (line, tokens) of each DEF statement; an END line is one statement."""
    try:
        source = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}") from None
    tokens = []
    start = 0
    with source:
        for number_, line in enumerate(source, 1):
            if "#" in line:
                line = line.split("#", 1)[0]
            if "(" in line or ")" in line:
                line = line.replace("(", " ( ").replace(")", " ) ")
            for token in line.split():
                if not tokens:
                    start = number_
                if token == ";":
                    yield start, tokens
                    tokens = []
                    continue
                if token.endswith(";") and not token.endswith("\\;"):
                    tokens.append(token[:-1])
                    yield start, tokens
                    tokens = []
                    continue
                tokens.append(token)
                if tokens[0] == "END" and len(tokens) == 2:
                    yield start, tokens
                    tokens = []
    if tokens:
        raise InputError(f"{path}:{start}: statement without an end")


@dataclass
class Pin:
    name: str
    supply: bool = False
    ports: list = field(default_factory=list)

    def boxes(self):
        """Absolute box of every shape, with its layer."""
        found = []
        for port in self.ports:
            if port["at"] is None:
                continue
            x, y = port["at"]
            for layer, box in port["shapes"]:
                dx1, dy1, dx2, dy2 = turn_box(port["orient"], box)
                found.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
        return found

    def box(self):
        boxes = [box for _, box in self.boxes()]
        return union(boxes) if boxes else None

    def shapes(self):
        return [(port["orient"], port["shapes"]) for port in self.ports]


@dataclass
class Design:
    path: str
    name: str = ""
    units: int = 0
    die: tuple = None
    rows: list = field(default_factory=list)
    vias: dict = field(default_factory=dict)
    components: list = field(default_factory=list)
    pins: dict = field(default_factory=dict)
    wires: list = field(default_factory=list)
    special_wires: list = field(default_factory=list)
    wire_count: int = 0
    special_count: int = 0


def points(tokens, index, where):
    """The points of a ( x y ) list from index; returns them and the next index."""
    found = []
    while index < len(tokens) and tokens[index] == "(":
        closing = tokens.index(")", index)
        values = tokens[index + 1:closing]
        if len(values) < 2:
            raise InputError(f"{where}: short point {' '.join(values)}")
        found.append(values)
        index = closing + 1
    return found, index


def parse_via(tokens, where):
    """Box and metal layers of a DEF via, from its shapes or its rule."""
    shapes = []
    rule = {}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise InputError(f"{where}: unexpected {tokens[index]!r} in via {tokens[1]}")
        key = tokens[index + 1]
        index += 2
        if key in ("RECT", "POLYGON"):
            layer = tokens[index]
            index += 1
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                index += 3
            corners, index = points(tokens, index, where)
            xs = [number(p[0], where) for p in corners]
            ys = [number(p[1], where) for p in corners]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        else:
            values = []
            while index < len(tokens) and tokens[index] != "+":
                values.append(tokens[index])
                index += 1
            rule[key] = values
    if rule:
        try:
            bottom, _, top = rule["LAYERS"]
            cut_x, cut_y = (number(v, where) for v in rule["CUTSIZE"])
            space_x, space_y = (number(v, where) for v in rule["CUTSPACING"])
            b_x, b_y, t_x, t_y = (number(v, where) for v in rule["ENCLOSURE"])
        except (KeyError, ValueError):
            raise InputError(f"{where}: via rule {tokens[1]} lacks a size") from None
        rows, columns = (number(v, where) for v in rule.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (number(v, where) for v in rule.get("ORIGIN", ["0", "0"]))
        offsets = [number(v, where) for v in rule.get("OFFSET", ["0", "0", "0", "0"])]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        for layer, ex, ey, ox, oy in ((bottom, b_x, b_y, offsets[0], offsets[1]),
                                      (top, t_x, t_y, offsets[2], offsets[3])):
            shapes.append((layer, (origin_x + ox - half_x - ex, origin_y + oy - half_y - ey,
                                   origin_x + ox + half_x + ex, origin_y + oy + half_y + ey)))
    if not shapes:
        raise InputError(f"{where}: via {tokens[1]} has no shapes")
    return shapes


def parse_component(tokens, where):
    name, master = tokens[1], tokens[2]
    status = at = orient = None
    for index, token in enumerate(tokens):
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("PLACED", "FIXED", "COVER", "UNPLACED"):
            status = tokens[index + 1]
            if status != "UNPLACED":
                corners, after = points(tokens, index + 2, where)
                if not corners or after >= len(tokens):
                    raise InputError(f"{where}: component {name} has no location")
                at = (number(corners[0][0], where), number(corners[0][1], where))
                orient = tokens[after]
    return name, master, status, at, orient


def parse_pin(tokens, where):
    pin = Pin(tokens[1])
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        key = tokens[index + 1]
        index += 2
        if key == "SPECIAL":
            pin.supply = True
        elif key == "USE" and tokens[index] in ("POWER", "GROUND"):
            pin.supply = True
        elif key == "PORT":
            port = {"shapes": [], "at": None, "orient": "N", "status": None}
            pin.ports.append(port)
        elif key in ("LAYER", "POLYGON", "VIA"):
            if port is None:
                port = {"shapes": [], "at": None, "orient": "N", "status": None}
                pin.ports.append(port)
            name = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            corners, index = points(tokens, index, where)
            values = [(number(p[0], where), number(p[1], where)) for p in corners]
            if key == "VIA":
                port["shapes"].append(("VIA " + name, values[0] * 2))
            else:
                xs = [x for x, _ in values]
                ys = [y for _, y in values]
                port["shapes"].append((name, (min(xs), min(ys), max(xs), max(ys))))
        elif key in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "at": None, "orient": "N", "status": None}
                pin.ports.append(port)
            corners, index = points(tokens, index, where)
            port["status"] = key
            port["at"] = (number(corners[0][0], where), number(corners[0][1], where))
            port["orient"] = tokens[index]
            index += 1
    return pin


class Wiring:
    """Shapes of the routing of one net, each as (layer, box, what)."""

    def __init__(self, design, library, special, net, where):
        self.design = design
        self.library = library
        self.special = special
        self.net = net
        self.where = where
        self.shapes = []

    def via(self, name, orient, x, y):
        if name in self.design.vias:
            shapes = self.design.vias[name]
        elif name in self.library.vias:
            scale = self.design.units
            shapes = [(layer, tuple(round(v * scale) for v in box)) for layer, box in self.library.vias[name]]
        else:
            raise InputError(f"{self.where}: via {name} of net {self.net} is in neither the DEF nor the LEF")
        for layer, box in shapes:
            dx1, dy1, dx2, dy2 = turn_box(orient, box)
            self.shapes.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2), f"via {name}"))
        layers = [layer for layer, _ in shapes if layer in self.library.widths]
        return layers

    def half_width(self, layer):
        if layer not in self.library.widths:
            raise InputError(f"{self.where}: layer {layer} of net {self.net} has no width in the LEF")
        return round(self.library.widths[layer] * self.design.units / 2)

    def segment(self, layer, half, first, second):
        (x1, y1, end1), (x2, y2, end2) = first, second
        if x1 == x2:
            low, high = (first, second) if y1 <= y2 else (second, first)
            box = (x1 - half, low[1] - low[2], x1 + half, high[1] + high[2])
        else:
            left, right = (first, second) if x1 <= x2 else (second, first)
            box = (left[0] - left[2], y1 - half, right[0] + right[2], y1 + half)
        self.shapes.append((layer, box, "wire"))

    def path(self, tokens, index):
        """One path from its layer on; returns the index after it."""
        where = self.where
        layer = tokens[index]
        index += 1
        if self.special:
            half = number(tokens[index], where) / 2
            index += 1
        while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
            index += 1 if tokens[index] == "TAPER" else 2
        while index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        if not self.special:
            half = self.half_width(layer)
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                closing = tokens.index(")", index)
                values = tokens[index + 1:closing]
                x = last[0] if values[0] == "*" and last else number(values[0], where)
                y = last[1] if values[1] == "*" and last else number(values[1], where)
                end = 0 if self.special else half
                if len(values) > 2:
                    end = number(values[2], where)
                point = (x, y, end)
                if last is not None and (x, y) != last[:2]:
                    self.segment(layer, half, last, point)
                last = point
                index = closing + 1
            elif token == "MASK":
                index += 2
            elif token == "RECT":
                closing = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (number(v, where) for v in tokens[index + 2:closing])
                x, y = last[:2]
                self.shapes.append((layer, (x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)),
                                    "rect"))
                index = closing + 1
            elif token == "VIRTUAL":
                closing = tokens.index(")", index)
                values = tokens[index + 2:closing]
                last = (number(values[0], where) if values[0] != "*" else last[0],
                        number(values[1], where) if values[1] != "*" else last[1], half)
                index = closing + 1
            elif token in ("NEW", "+"):
                return index
            else:
                orient = "N"
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                if last is None:
                    raise InputError(f"{where}: via {token} of net {self.net} before any point")
                layers = self.via(token, orient, last[0], last[1])
                others = [name for name in layers if name != layer]
                if others:
                    layer = others[0]
                    if not self.special:
                        half = self.half_width(layer)
        return index

    def read(self, tokens):
        index = 0
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 >= len(tokens):
                index += 1
                continue
            key = tokens[index + 1]
            index += 2
            if key == "SHIELD":
                index += 1
                key = "ROUTED"
            if key in WIRING:
                index = self.path(tokens, index)
                while index < len(tokens) and tokens[index] == "NEW":
                    index = self.path(tokens, index + 1)
            elif key in ("RECT", "POLYGON") and self.special:
                layer = tokens[index]
                index += 1
                while tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                corners, index = points(tokens, index, self.where)
                xs = [number(p[0], self.where) for p in corners]
                ys = [number(p[1], self.where) for p in corners]
                self.shapes.append((layer, (min(xs), min(ys), max(xs), max(ys)), key.lower()))
            elif key == "VIA" and self.special:
                name = tokens[index]
                index += 1
                orient = "N"
                while tokens[index] in ORIENTS or tokens[index] == "MASK":
                    if tokens[index] == "MASK":
                        index += 2
                    else:
                        orient = tokens[index]
                        index += 1
                corners, index = points(tokens, index, self.where)
                for corner in corners:
                    self.via(name, orient, number(corner[0], self.where), number(corner[1], self.where))


def read_def(path, library, routing=True):
    """The DEF's die, rows, vias, components and pins. Of the routing only
    the shapes that reach above the die are kept, since a routed top has
    millions."""
    design = Design(path)
    section = None
    for line, tokens in statements(path):
        where = f"{path}:{line}"
        if not tokens:
            continue
        head = tokens[0]
        if head == "END":
            section = None
            continue
        if section is None:
            if head in SECTIONS:
                section = head
            elif head == "DESIGN":
                design.name = tokens[1]
            elif head == "UNITS":
                design.units = int(number(tokens[3], where))
            elif head == "DIEAREA":
                corners, _ = points(tokens, 1, where)
                xs = [number(p[0], where) for p in corners]
                ys = [number(p[1], where) for p in corners]
                if len(corners) not in (2, 4):
                    raise InputError(f"{where}: die with {len(corners)} corners")
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                design.rows.append((tokens[1], tokens[2], number(tokens[3], where), number(tokens[4], where),
                                    tokens[5], tokens[6:]))
            continue
        if head != "-":
            continue
        if section == "VIAS":
            design.vias[tokens[1]] = parse_via(tokens, where)
        elif section == "COMPONENTS":
            design.components.append(parse_component(tokens, where))
        elif section == "PINS":
            pin = parse_pin(tokens, where)
            design.pins[pin.name] = pin
        elif section in ("NETS", "SPECIALNETS") and routing:
            if design.die is None:
                raise InputError(f"{where}: routing before DIEAREA")
            wiring = Wiring(design, library, section == "SPECIALNETS", tokens[1], where)
            wiring.read(tokens)
            above = [(tokens[1],) + shape for shape in wiring.shapes if shape[1][3] > design.die[3]]
            if section == "SPECIALNETS":
                design.special_wires.extend(above)
                design.special_count += len(wiring.shapes)
            else:
                design.wires.extend(above)
                design.wire_count += len(wiring.shapes)
    if design.die is None or not design.units:
        raise InputError(f"{path}: no DIEAREA or UNITS")
    return design


# Checks
def edge_of(pin, die):
    """The die edge that a pin stands on: its long side points away from the edge."""
    box = pin.box()
    if box is None:
        return "unplaced"
    touched = [edge for edge, touch in zip(EDGES, (box[3] == die[3], box[1] == die[1], box[0] == die[0],
                                                    box[2] == die[2])) if touch]
    if not touched:
        return "inside"
    if len(touched) > 1:
        tall = box[3] - box[1] >= box[2] - box[0]
        touched = [edge for edge in touched if (edge in ("north", "south")) == tall] or touched
    return touched[0]


def um(value, units):
    return f"{value / units:.3f}"


def strip_targets(document):
    """The strip's share of the height and its height in um, from the Outline section."""
    try:
        text = open(document).read()
    except OSError as error:
        raise InputError(f"cannot read {document}: {error.strerror}") from None
    outline = re.search(r"^Outline\n=+\n(.*?)(?=^\S[^\n]*\n=+\n)", text, re.S | re.M)
    if not outline:
        raise InputError(f"{document}: no Outline section")
    share = re.search(r"strip\s+of\s+(\d+(?:\.\d+)?)%\s+of\s+the\s+height", outline.group(1))
    height = re.search(r"moves\s+down\s+by\s+(\d+(?:\.\d+)?)\s+um", outline.group(1))
    if not share or not height:
        raise InputError(f"{document}: the Outline section gives no strip share and height")
    return float(share.group(1)) / 100, float(height.group(1))


def check(base, revision, library, document, row_um):
    violations = []
    facts = {}
    units = base.units
    if revision.units != units:
        raise InputError(f"units differ: base {units}, revision {revision.units}")
    if revision.name != base.name:
        violations.append(f"design: base {base.name}, revision {revision.name}")

    # Die and strip
    share, document_um = strip_targets(document)
    bx1, by1, bx2, by2 = base.die
    rx1, ry1, rx2, ry2 = revision.die
    strip = by2 - ry2
    edge = ry2
    facts["design"] = base.name
    facts["die_base_um"] = f"{um(bx2 - bx1, units)} x {um(by2 - by1, units)}"
    facts["die_revision_um"] = f"{um(rx2 - rx1, units)} x {um(ry2 - ry1, units)}"
    facts["strip_um"] = um(strip, units)
    if (rx1, ry1, rx2) != (bx1, by1, bx2):
        violations.append(f"die: revision {revision.die} is not the base {base.die} less a north strip")
    share_um = share * (by2 - by1) / units
    tolerance = row_um + 1e-9
    facts["strip_share_um"] = f"{share_um:.3f}"
    facts["strip_document_um"] = f"{document_um:.3f}"
    if abs(strip / units - share_um) <= tolerance:
        facts["strip_basis"] = f"{share:.0%} of the base height"
    elif abs(strip / units - document_um) <= tolerance:
        facts["strip_basis"] = "floorplan document"
    else:
        facts["strip_basis"] = "none"
        violations.append(f"strip: {um(strip, units)} um, neither {share:.0%} of the base height ({share_um:.3f} um) "
                          f"nor the document's {document_um:.3f} um, within {row_um:.3f} um")

    # Pins by edge
    classes = {name: edge_of(pin, base.die) if not pin.supply else "supply" for name, pin in base.pins.items()}
    revised = {name: edge_of(pin, revision.die) if not pin.supply else "supply"
               for name, pin in revision.pins.items()}
    for name in sorted(set(base.pins) - set(revision.pins)):
        violations.append(f"pin {name}: missing in the revision")
    for name in sorted(set(revision.pins) - set(base.pins)):
        violations.append(f"pin {name}: not in the base")
    counts = {}
    for name in sorted(set(base.pins) & set(revision.pins)):
        old, new = base.pins[name], revision.pins[name]
        kind = classes[name]
        counts[kind] = counts.get(kind, 0) + 1
        if revised[name] != kind and revised[name] != "inside":
            violations.append(f"pin {name}: {kind} in the base, {revised[name]} in the revision")
            continue
        if kind == "supply":
            continue
        if kind != "north":
            if old.shapes() != new.shapes() or [p["at"] for p in old.ports] != [p["at"] for p in new.ports]:
                violations.append(f"pin {name}: {kind} pin moved or changed, base {describe(old)}, "
                                  f"revision {describe(new)}")
            continue
        if old.shapes() != new.shapes():
            violations.append(f"pin {name}: north pin changed layer or shape, base {describe(old)}, "
                              f"revision {describe(new)}")
        for before, after in zip(old.ports, new.ports):
            if before["at"] is None or after["at"] is None:
                continue
            if before["at"][0] != after["at"][0]:
                violations.append(f"pin {name}: north pin x {um(after['at'][0], units)}, base {um(before['at'][0], units)}")
            if before["at"][1] - strip != after["at"][1]:
                violations.append(f"pin {name}: north pin y {um(after['at'][1], units)}, expected "
                                  f"{um(before['at'][1] - strip, units)}")
        if new.box()[3] != edge:
            violations.append(f"pin {name}: top at {um(new.box()[3], units)}, not on the revised edge {um(edge, units)}")
    for kind in ("west", "south", "north", "east", "inside", "unplaced", "supply"):
        facts[f"pins_{kind}"] = counts.get(kind, 0)

    # North order
    north = [name for name, kind in classes.items() if kind == "north" and revised.get(name) in ("north", "inside")]

    def order(design):
        return sorted(north, key=lambda name: (design.pins[name].box()[0] + design.pins[name].box()[2], name))
    before, after = order(base), order(revision)
    if before != after:
        first = next((i for i, (a, b) in enumerate(zip(before, after)) if a != b), min(len(before), len(after)))
        violations.append(f"north pins: order differs from position {first} on, base "
                          f"{' '.join(before[first:first + 3])}, revision {' '.join(after[first:first + 3])}")

    # Nothing in the strip
    def above(what, box):
        if box[3] > edge:
            violations.append(f"strip: {what} reaches {um(box[3], units)}, above the revised edge {um(edge, units)}")

    placed = unplaced = 0
    for name, master, status, at, orient in revision.components:
        if at is None:
            unplaced += 1
            continue
        placed += 1
        if master not in library.macros:
            raise InputError(f"component {name}: master {master} is in no LEF")
        width, height = (round(v * units) for v in library.macros[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        above(f"component {name} ({master})", (at[0], at[1], at[0] + width, at[1] + height))
    facts["components_placed"] = placed
    facts["components_unplaced"] = unplaced
    for name, pin in revision.pins.items():
        for layer, box in pin.boxes():
            above(f"pin {name} on {layer}", box)
    for name, site, x, y, orient, repeat in revision.rows:
        if site not in library.sites:
            raise InputError(f"row {name}: site {site} is in no LEF")
        rows = int(repeat[3]) if len(repeat) >= 4 and repeat[0] == "DO" else 1
        step = number(repeat[6], name) if len(repeat) >= 7 and repeat[4] == "STEP" else 0
        height = round(library.sites[site][1] * units)
        above(f"row {name}", (x, y, x, y + (rows - 1) * step + height))
    facts["rows"] = len(revision.rows)
    for net, layer, box, what in revision.wires:
        above(f"{what} of net {net} on {layer}", box)
    for net, layer, box, what in revision.special_wires:
        above(f"special {what} of net {net} on {layer}", box)
    facts["wire_shapes"] = revision.wire_count
    facts["special_shapes"] = revision.special_count
    return violations, facts


def describe(pin):
    return "; ".join(f"{port['shapes']} at {port['at']} {port['orient']}" for port in pin.ports)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="DEF of the base outline")
    parser.add_argument("revision", help="DEF of the revised outline, same level and stage")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and partition LEFs")
    parser.add_argument("--document", required=True, help="floorplan document, for the strip's share and height")
    parser.add_argument("--row", type=float, default=ROW_UM, help="placement row height in um, the strip's tolerance")
    parser.add_argument("--summary", help="file for the summary")
    arguments = parser.parse_args()

    try:
        library = Library()
        read_lef(arguments.lef, library)
        base = read_def(arguments.base, library, routing=False)
        revision = read_def(arguments.revision, library)
        violations, facts = check(base, revision, library, arguments.document, arguments.row)
    except InputError as error:
        print(f"check_revision: cannot check: {error}", file=sys.stderr)
        return 2

    for line in violations:
        print(f"VIOLATION {line}")
    facts["base"] = arguments.base
    facts["revision"] = arguments.revision
    facts["violations"] = len(violations)
    facts["result"] = "fail" if violations else "pass"
    summary = "".join(f"{key} {value}\n" for key, value in facts.items())
    print(summary, end="")
    if arguments.summary:
        with open(arguments.summary, "w") as out:
            out.write(summary)
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
