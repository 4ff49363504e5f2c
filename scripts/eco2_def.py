#!/usr/bin/env python3
"""DEF wiring for the metal-only ECO: spare pin access, routing merge and routing diff."""

import argparse
import collections
import json
import re
import sys
import time

ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, -1, -1, 0), "FE": (0, 1, 1, 0),
}
WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SECTION_NAMES = {
    "PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
    "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
    "SCANCHAINS", "GROUPS", "BEGINEXT",
}
SECTION_START = re.compile(r"^([A-Z]+)(?:\s+\d+)?\s*;?\s*$")
TOKEN = re.compile(r"\S+")


class Failure(Exception):
    pass


def transform_rect(matrix, x1, y1, x2, y2):
    a, b, c, d = matrix
    xa, ya = a * x1 + b * y1, c * x1 + d * y1
    xb, yb = a * x2 + b * y2, c * x2 + d * y2
    return min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def contact(a, b):
    if not touching(a, b):
        return None
    if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
        return "overlap"
    return "touch"


# LEF

class Library:
    def __init__(self, units):
        self.units = units
        self.layers = {}
        self.order = []
        self.vias = {}
        self.macros = {}

    def dbu(self, value):
        return int(round(float(value) * self.units))

    def read(self, path):
        with open(path, encoding="latin-1") as handle:
            text = handle.read()
        text = re.sub(r'"[^"]*"', '""', text)
        text = re.sub(r"#[^\n]*", "", text)
        tokens = text.replace(";", " ; ").split()
        position = 0
        count = len(tokens)
        while position < count:
            token = tokens[position]
            if token == "LAYER":
                position = self.read_layer(tokens, position)
            elif token == "VIA":
                position = self.read_via(tokens, position)
            elif token == "MACRO":
                position = self.read_macro(tokens, position)
            elif token in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                position = skip_block(tokens, position + 2, tokens[position + 1])
            elif token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "ARRAY", "BEGINEXT"):
                position = skip_block(tokens, position + 1, token)
            elif token == "END" and position + 1 < count and tokens[position + 1] == "LIBRARY":
                break
            else:
                position = next_statement(tokens, position)

    def read_layer(self, tokens, position):
        name = tokens[position + 1]
        end = find_end(tokens, position + 2, name)
        info = {"type": None, "width": None}
        index = position + 2
        while index < end:
            token = tokens[index]
            if token == "TYPE" and info["type"] is None:
                info["type"] = tokens[index + 1]
            elif token == "WIDTH" and info["width"] is None:
                info["width"] = self.dbu(tokens[index + 1])
            index = next_statement(tokens, index)
        if info["type"] in ("ROUTING", "CUT", "MASTERSLICE", "OVERLAP", "IMPLANT"):
            if name not in self.layers:
                self.order.append(name)
            info["index"] = self.order.index(name)
            self.layers[name] = info
        return end + 2

    def read_via(self, tokens, position):
        name = tokens[position + 1]
        end = find_end(tokens, position + 2, name)
        shapes = []
        layer = None
        index = position + 2
        while tokens[index].upper() in ("DEFAULT", "GENERATED"):
            index += 1
        while index < end:
            token = tokens[index]
            statement_end = next_statement(tokens, index)
            if token == "LAYER":
                layer = tokens[index + 1]
                statement_end = index + 3
            elif token in ("RECT", "POLYGON") and layer is not None:
                values = tokens[index + 1:statement_end - 1]
                if values and values[0] == "MASK":
                    values = values[2:]
                numbers = [self.dbu(value) for value in values]
                xs, ys = numbers[0::2], numbers[1::2]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
            index = statement_end
        self.vias[name] = shapes
        return end + 2

    def read_macro(self, tokens, position):
        name = tokens[position + 1]
        macro = {"size": (0, 0), "origin": (0, 0), "pins": {}}
        index = position + 2
        while index < len(tokens):
            token = tokens[index]
            if token == "END" and tokens[index + 1] == name:
                index += 2
                break
            if token == "PIN":
                pin = tokens[index + 1]
                index, shapes = self.read_pin(tokens, index + 2, pin)
                macro["pins"].setdefault(pin, []).extend(shapes)
            elif token == "OBS":
                index, _ = self.read_port(tokens, index + 1)
            elif token == "SIZE":
                macro["size"] = (self.dbu(tokens[index + 1]), self.dbu(tokens[index + 3]))
                index = next_statement(tokens, index)
            elif token == "ORIGIN":
                macro["origin"] = (self.dbu(tokens[index + 1]), self.dbu(tokens[index + 2]))
                index = next_statement(tokens, index)
            else:
                index = next_statement(tokens, index)
        self.macros[name] = macro
        return index

    def read_pin(self, tokens, index, pin):
        shapes = []
        while index < len(tokens):
            token = tokens[index]
            if token == "END" and tokens[index + 1] == pin:
                return index + 2, shapes
            if token == "PORT":
                index, port = self.read_port(tokens, index + 1)
                shapes.extend(port)
            else:
                index = next_statement(tokens, index)
        raise Failure("LEF pin %s has no END" % pin)

    def read_port(self, tokens, index):
        shapes = []
        layer = None
        while tokens[index] != "END":
            token = tokens[index]
            statement_end = next_statement(tokens, index)
            if token == "LAYER":
                layer = tokens[index + 1]
            elif token in ("RECT", "POLYGON") and layer is not None:
                values = tokens[index + 1:statement_end - 1]
                if values and values[0] == "MASK":
                    values = values[2:]
                if values and values[0] == "ITERATE":
                    raise Failure("LEF ITERATE shapes are not read")
                numbers = [self.dbu(value) for value in values]
                xs, ys = numbers[0::2], numbers[1::2]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
            index = statement_end
        return index + 1, shapes

    def index(self, layer):
        info = self.layers.get(layer)
        if info is None:
            raise Failure("layer %s is not in the LEF" % layer)
        return info["index"]


def next_statement(tokens, index):
    while index < len(tokens) and tokens[index] != ";":
        index += 1
    return index + 1


def find_end(tokens, index, name):
    while index < len(tokens) - 1:
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
        index += 1
    raise Failure("LEF block %s has no END" % name)


def skip_block(tokens, index, name):
    return find_end(tokens, index, name) + 2


# DEF text

class Def:
    def __init__(self, path):
        self.path = path
        with open(path, encoding="latin-1", newline="") as handle:
            self.lines = handle.read().splitlines(keepends=True)
        self.sections = {}
        self.units = None
        self.design = None
        depth = None
        for number, line in enumerate(self.lines):
            if depth is not None:
                if line.startswith("END ") and line.split()[1] == depth:
                    self.sections[depth] = (self.sections[depth], number)
                    depth = None
                continue
            match = SECTION_START.match(line)
            if match and match.group(1) in SECTION_NAMES:
                depth = match.group(1)
                self.sections[depth] = number
            elif line.startswith("UNITS DISTANCE MICRONS"):
                self.units = int(line.split()[3])
            elif line.startswith("DESIGN "):
                self.design = line.split()[1]
        if depth is not None:
            raise Failure("%s: section %s has no END" % (path, depth))
        if self.units is None:
            raise Failure("%s: no UNITS DISTANCE MICRONS" % path)
        if "NETS" not in self.sections:
            raise Failure("%s: no NETS section" % path)
        self._components = None
        self._io_pins = None
        self._vias = None
        self._rules = None
        self.blocks = self.statements("NETS")

    def section(self, name):
        if name not in self.sections:
            return []
        start, end = self.sections[name]
        return self.lines[start + 1:end]

    def statements(self, name):
        """Line ranges of the statements of a section, keyed by the name after the dash."""
        blocks = collections.OrderedDict()
        if name not in self.sections:
            return blocks
        start, end = self.sections[name]
        current = None
        for number in range(start + 1, end):
            line = self.lines[number]
            if current is None:
                stripped = line.lstrip()
                if not stripped.startswith("-"):
                    if stripped.strip():
                        raise Failure("%s:%d: unparsed line in %s" % (self.path, number + 1, name))
                    continue
                parts = stripped.split()
                key = parts[1] if parts[0] == "-" else parts[0][1:]
                if key in blocks:
                    raise Failure("%s:%d: %s %s appears twice" % (self.path, number + 1, name, key))
                current = key
                first = number
            if line.rstrip().endswith(";"):
                blocks[current] = (first, number + 1)
                current = None
        if current is not None:
            raise Failure("%s: %s statement %s has no ';'" % (self.path, name, current))
        return blocks

    def block_text(self, net):
        first, last = self.blocks[net]
        return "".join(self.lines[first:last])

    @property
    def components(self):
        if self._components is None:
            self._components = {}
            start, end = self.sections["COMPONENTS"]
            pending = []
            for number in range(start + 1, end):
                line = self.lines[number]
                if not pending and not line.strip():
                    continue
                pending.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                tokens = " ".join(pending).split() if len(pending) > 1 else line.split()
                pending = []
                if tokens[0] != "-":
                    raise Failure("%s:%d: unparsed line in COMPONENTS" % (self.path, number + 1))
                placement = None
                for keyword in ("PLACED", "FIXED", "COVER"):
                    if keyword in tokens:
                        index = tokens.index(keyword)
                        placement = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                        break
                if tokens[1] in self._components:
                    raise Failure("%s: component %s appears twice" % (self.path, tokens[1]))
                self._components[tokens[1]] = (tokens[2], placement)
            if pending:
                raise Failure("%s: last COMPONENTS statement has no ';'" % self.path)
        return self._components

    @property
    def io_pins(self):
        if self._io_pins is None:
            self._io_pins = {}
            for name, (first, last) in self.statements("PINS").items():
                tokens = " ".join(self.lines[first:last]).split()
                ports = []
                rects = []
                placement = None
                net = None
                index = 2
                while index < len(tokens):
                    token = tokens[index]
                    if token == "NET":
                        net = tokens[index + 1]
                    elif token == "PORT":
                        if rects:
                            ports.append((rects, placement))
                        rects, placement = [], None
                    elif token == "LAYER":
                        layer = tokens[index + 1]
                        cursor = index + 2
                        while tokens[cursor] != "(":
                            cursor += 1
                        x1, y1 = int(tokens[cursor + 1]), int(tokens[cursor + 2])
                        x2, y2 = int(tokens[cursor + 5]), int(tokens[cursor + 6])
                        rects.append((layer, x1, y1, x2, y2))
                        index = cursor + 7
                        continue
                    elif token in ("PLACED", "FIXED", "COVER"):
                        placement = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                    index += 1
                if rects:
                    ports.append((rects, placement))
                shapes = []
                for rects, placement in ports:
                    if placement is None:
                        continue
                    x, y, orient = placement
                    matrix = ORIENTATIONS[orient]
                    for layer, x1, y1, x2, y2 in rects:
                        a, b, c, d = transform_rect(matrix, x1, y1, x2, y2)
                        shapes.append((layer, a + x, b + y, c + x, d + y))
                self._io_pins[name] = {"net": net, "shapes": shapes}
        return self._io_pins

    @property
    def vias(self):
        """Vias of the DEF VIAS section as shapes."""
        if self._vias is None:
            self._vias = {}
            for name, (first, last) in self.statements("VIAS").items():
                tokens = " ".join(self.lines[first:last]).split()
                shapes = []
                rule = {}
                index = 2
                while index < len(tokens):
                    token = tokens[index]
                    if token == "RECT":
                        layer = tokens[index + 1]
                        cursor = index + 2
                        if tokens[cursor] == "+":
                            cursor += 3
                        x1, y1 = int(tokens[cursor + 1]), int(tokens[cursor + 2])
                        x2, y2 = int(tokens[cursor + 5]), int(tokens[cursor + 6])
                        shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                        index = cursor + 7
                        continue
                    if token == "POLYGON":
                        raise Failure("%s: via %s uses POLYGON, which is not read" % (self.path, name))
                    if token in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                        rule[token] = (int(tokens[index + 1]), int(tokens[index + 2]))
                    elif token == "ENCLOSURE":
                        rule[token] = tuple(int(value) for value in tokens[index + 1:index + 5])
                    elif token == "OFFSET":
                        rule[token] = tuple(int(value) for value in tokens[index + 1:index + 5])
                    elif token == "LAYERS":
                        rule[token] = tuple(tokens[index + 1:index + 4])
                    elif token == "PATTERN":
                        raise Failure("%s: via %s uses PATTERN, which is not read" % (self.path, name))
                    index += 1
                if "LAYERS" in rule:
                    shapes.extend(generated_via(rule))
                self._vias[name] = shapes
        return self._vias

    @property
    def rules(self):
        """Nondefault rule widths by rule and layer."""
        if self._rules is None:
            self._rules = {}
            for name, (first, last) in self.statements("NONDEFAULTRULES").items():
                tokens = " ".join(self.lines[first:last]).split()
                widths = {}
                for index, token in enumerate(tokens):
                    if token == "LAYER" and tokens[index + 2] == "WIDTH":
                        widths[tokens[index + 1]] = int(tokens[index + 3])
                self._rules[name] = widths
        return self._rules


def generated_via(rule):
    bottom, cut, top = rule["LAYERS"]
    cut_width, cut_height = rule["CUTSIZE"]
    space_x, space_y = rule.get("CUTSPACING", (0, 0))
    rows, columns = rule.get("ROWCOL", (1, 1))
    bottom_x, bottom_y, top_x, top_y = rule["ENCLOSURE"]
    origin_x, origin_y = rule.get("ORIGIN", (0, 0))
    offsets = rule.get("OFFSET", (0, 0, 0, 0))
    width = columns * cut_width + (columns - 1) * space_x
    height = rows * cut_height + (rows - 1) * space_y
    x1, y1 = origin_x - width / 2, origin_y - height / 2
    shapes = [
        (bottom, x1 - bottom_x + offsets[0], y1 - bottom_y + offsets[1],
         x1 + width + bottom_x + offsets[0], y1 + height + bottom_y + offsets[1]),
        (top, x1 - top_x + offsets[2], y1 - top_y + offsets[3],
         x1 + width + top_x + offsets[2], y1 + height + top_y + offsets[3]),
    ]
    for row in range(rows):
        for column in range(columns):
            cx = x1 + column * (cut_width + space_x)
            cy = y1 + row * (cut_height + space_y)
            shapes.append((cut, cx, cy, cx + cut_width, cy + cut_height))
    return [(shape[0],) + tuple(int(value) if float(value).is_integer() else value for value in shape[1:])
            for shape in shapes]


# Net statements

class Net:
    """One NETS or SPECIALNETS statement: connections, attributes and wiring elements."""

    def __init__(self, text, special=False, positions=False):
        if positions:
            matches = list(TOKEN.finditer(text))
            self.tokens = [match.group(0) for match in matches]
            self.starts = [match.start() for match in matches]
            self.ends = [match.end() for match in matches]
        else:
            self.tokens = text.split()
        self.text = text
        self.special = special
        self.name = self.tokens[1]
        self.connections = []
        self.attributes = {}
        self.elements = []
        self.wiring_span = None
        self.parse()

    def parse(self):
        tokens = self.tokens
        count = len(tokens)
        index = 2
        while index < count:
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                self.connections.append((tokens[index + 1], tokens[index + 2]))
                index = close + 1
            elif token == "+":
                keyword = tokens[index + 1]
                if keyword in WIRING_KEYWORDS:
                    first = index
                    index = self.parse_wiring(index)
                    if self.wiring_span is None:
                        self.wiring_span = [first, index]
                    elif self.wiring_span[1] == first:
                        self.wiring_span[1] = index
                    else:
                        raise Failure("net %s has wiring in two places" % self.name)
                else:
                    cursor = index + 2
                    while cursor < count and tokens[cursor] not in ("+", ";"):
                        cursor += 1
                    self.attributes[keyword] = tokens[index + 2:cursor]
                    index = cursor
            elif token == ";":
                self.end = index
                return
            else:
                raise Failure("net %s: unexpected token %r" % (self.name, token))
        raise Failure("net %s has no ';'" % self.name)

    def parse_wiring(self, index):
        tokens = self.tokens
        statement = tokens[index + 1]
        index += 2
        while True:
            element_start = index
            layer = tokens[index]
            index += 1
            element = {"statement": statement, "layer": layer, "taper": False,
                       "width": None, "shape": None, "items": [], "first": element_start}
            while True:
                token = tokens[index]
                if token == "TAPER":
                    element["taper"] = True
                    index += 1
                elif token in ("TAPERRULE", "STYLE"):
                    if token == "TAPERRULE":
                        element["taper_rule"] = tokens[index + 1]
                    index += 2
                elif token == "+" and tokens[index + 1] in ("SHAPE", "MASK"):
                    if tokens[index + 1] == "SHAPE":
                        element["shape"] = tokens[index + 2]
                    index += 3
                elif self.special and element["width"] is None and token.lstrip("-").isdigit():
                    element["width"] = int(token)
                    index += 1
                else:
                    break
            index = self.parse_points(element, index)
            element["last"] = index - 1
            self.elements.append(element)
            token = tokens[index]
            if token == "NEW":
                index += 1
                continue
            return index

    def parse_points(self, element, index):
        tokens = self.tokens
        layer = element["layer"]
        previous = None
        items = element["items"]
        while True:
            token = tokens[index]
            if token == "(":
                if tokens[index + 3] == ")":
                    x_text, y_text, extension = tokens[index + 1], tokens[index + 2], None
                    index += 4
                else:
                    x_text, y_text, extension = tokens[index + 1], tokens[index + 2], int(tokens[index + 3])
                    index += 5
                x = previous[0] if x_text == "*" else int(x_text)
                y = previous[1] if y_text == "*" else int(y_text)
                point = (x, y, extension)
                if previous is not None:
                    items.append(["seg", layer, previous, point])
                previous = point
            elif token == "RECT":
                x, y = previous[0], previous[1]
                values = tokens[index + 2:index + 6]
                dx1, dy1, dx2, dy2 = (int(value) for value in values)
                items.append(["rect", layer, (x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2))])
                index += 7
            elif token == "MASK":
                index += 2
            elif token == "VIRTUAL":
                previous = (int(tokens[index + 2]), int(tokens[index + 3]), None)
                index += 5
            elif token in ("NEW", ";", "+"):
                return index
            else:
                orient = "N"
                if tokens[index + 1] in ORIENTATIONS:
                    orient = tokens[index + 1]
                    index += 1
                items.append(["via", token, (previous[0], previous[1]), orient, layer])
                index += 1



class Geometry:
    """Turns wiring items into layer rectangles."""

    def __init__(self, library, design):
        self.library = library
        self.design = design
        self.via_cache = {}

    def via_shapes(self, name):
        shapes = self.via_cache.get(name)
        if shapes is None:
            if name in self.design.vias:
                shapes = self.design.vias[name]
            elif name in self.library.vias:
                shapes = self.library.vias[name]
            else:
                raise Failure("via %s is in neither the DEF VIAS nor the LEF" % name)
            metals = sorted({shape[0] for shape in shapes if self.library.layers[shape[0]]["type"] == "ROUTING"},
                            key=self.library.index)
            cuts = sorted({shape[0] for shape in shapes if self.library.layers[shape[0]]["type"] == "CUT"})
            shapes = (shapes, metals, cuts)
            self.via_cache[name] = shapes
        return shapes

    def layer_width(self, layer, element, rule):
        if element["width"] is not None:
            return element["width"]
        if element.get("taper_rule") in self.design.rules:
            rule = self.design.rules[element["taper_rule"]]
            if layer in rule:
                return rule[layer]
        if rule and not element["taper"] and layer in rule:
            return rule[layer]
        width = self.library.layers.get(layer, {}).get("width")
        if width is None:
            raise Failure("layer %s has no WIDTH in the LEF" % layer)
        return width

    def net_items(self, net):
        """Flat list of (element index, kind, shapes) with shapes as (layer, x1, y1, x2, y2)."""
        rule = None
        if "NONDEFAULTRULE" in net.attributes:
            rule = self.design.rules.get(net.attributes["NONDEFAULTRULE"][0])
        result = []
        for number, element in enumerate(net.elements):
            layer = element["layer"]
            for item in element["items"]:
                kind = item[0]
                if kind == "via":
                    shapes, metals, _ = self.via_shapes(item[1])
                    x, y = item[2]
                    matrix = ORIENTATIONS[item[3]]
                    placed = []
                    for shape in shapes:
                        if item[3] == "N":
                            placed.append((shape[0], shape[1] + x, shape[2] + y, shape[3] + x, shape[4] + y))
                        else:
                            a, b, c, d = transform_rect(matrix, *shape[1:])
                            placed.append((shape[0], a + x, b + y, c + x, d + y))
                    result.append((number, "via", placed, item))
                    if layer in metals and len(metals) == 2:
                        layer = metals[1] if layer == metals[0] else metals[0]
                elif kind == "rect":
                    result.append((number, "rect", [(layer,) + item[2]], item))
                else:
                    start, finish = item[2], item[3]
                    width = self.layer_width(layer, element, rule)
                    half = width / 2
                    if half.is_integer():
                        half = int(half)
                    if net.special:
                        first_extension = finish_extension = 0
                    else:
                        first_extension = half if start[2] is None else start[2]
                        finish_extension = half if finish[2] is None else finish[2]
                    x1, y1, x2, y2 = start[0], start[1], finish[0], finish[1]
                    if y1 == y2:
                        if x1 <= x2:
                            box = (x1 - first_extension, y1 - half, x2 + finish_extension, y1 + half)
                        else:
                            box = (x2 - finish_extension, y1 - half, x1 + first_extension, y1 + half)
                    elif x1 == x2:
                        if y1 <= y2:
                            box = (x1 - half, y1 - first_extension, x1 + half, y2 + finish_extension)
                        else:
                            box = (x1 - half, y2 - finish_extension, x1 + half, y1 + first_extension)
                    else:
                        box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
                    result.append((number, "seg", [(layer,) + box], item))
        return result

    def item_layers(self, kind, item):
        """Routing and cut layers of one item."""
        if kind == "via":
            _, metals, cuts = self.via_shapes(item[1])
            return metals, cuts
        return [item[1]], []

    def cell_pin_shapes(self, instance, pin):
        component = self.design.components.get(instance)
        if component is None:
            raise Failure("instance %s is not in COMPONENTS" % instance)
        master, placement = component
        macro = self.library.macros.get(master)
        if macro is None:
            raise Failure("cell %s of %s is in none of the LEFs" % (master, instance))
        if pin not in macro["pins"]:
            raise Failure("cell %s has no pin %s" % (master, pin))
        if placement is None:
            raise Failure("instance %s is not placed" % instance)
        return place_shapes(macro, placement, macro["pins"][pin])

    def connection_shapes(self, instance, pin):
        if instance == "PIN":
            if pin not in self.design.io_pins:
                raise Failure("I/O pin %s is not in PINS" % pin)
            return self.design.io_pins[pin]["shapes"]
        return self.cell_pin_shapes(instance, pin)


def place_shapes(macro, placement, shapes):
    x, y, orient = placement
    matrix = ORIENTATIONS[orient]
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    box = transform_rect(matrix, 0, 0, width, height)
    offset_x, offset_y = x - box[0], y - box[1]
    placed = []
    for layer, x1, y1, x2, y2 in shapes:
        a, b, c, d = transform_rect(matrix, x1 + origin_x, y1 + origin_y, x2 + origin_x, y2 + origin_y)
        placed.append((layer, a + offset_x, b + offset_y, c + offset_x, d + offset_y))
    return placed


def read_library(paths, units):
    library = Library(units)
    for path in paths:
        library.read(path)
    if not library.layers:
        raise Failure("no layers in the LEFs given; the technology LEF must come first")
    return library


# Access

class Grid:
    def __init__(self, size=1000):
        self.size = size
        self.cells = collections.defaultdict(list)

    def keys(self, box):
        size = self.size
        for gx in range(int(box[0] // size), int(box[2] // size) + 1):
            for gy in range(int(box[1] // size), int(box[3] // size) + 1):
                yield gx, gy

    def add(self, layer, box, value):
        for gx, gy in self.keys(box):
            self.cells[(layer, gx, gy)].append((box, value))

    def query(self, layer, box):
        found = []
        cells = self.cells
        size = self.size
        for gx in range(int(box[0] // size), int(box[2] // size) + 1):
            for gy in range(int(box[1] // size), int(box[3] // size) + 1):
                entries = cells.get((layer, gx, gy))
                if entries:
                    found.extend(entries)
        return found


def command_access(arguments):
    started = time.time()
    design = Def(arguments.def_file)
    library = read_library(arguments.lef, design.units)
    geometry = Geometry(library, design)
    loaded = time.time()

    spare_pins = {}
    grid = Grid()
    for instance, (master, placement) in design.components.items():
        if not instance.startswith("spare_"):
            continue
        macro = library.macros.get(master)
        if macro is None:
            raise Failure("cell %s of %s is in none of the LEFs" % (master, instance))
        for pin, shapes in macro["pins"].items():
            placed = place_shapes(macro, placement, shapes)
            key = "%s/%s" % (instance, pin)
            spare_pins[key] = {"instance": instance, "pin": pin, "cell": master, "net": None,
                               "shapes": [list(shape) for shape in placed], "foreign": []}
            for shape in placed:
                if shape[0] in ("M1", "M2"):
                    grid.add(shape[0], shape[1:], key)

    nets = {}
    hits = collections.defaultdict(set)
    via_layers = {}
    for special, section in ((True, "SPECIALNETS"), (False, "NETS")):
        for name, (first, last) in design.statements(section).items():
            net = Net("".join(design.lines[first:last]), special=special)
            for instance, pin in net.connections:
                if instance == "*":
                    for key, entry in spare_pins.items():
                        if entry["pin"] == pin and entry["net"] is None:
                            entry["net"] = name
                elif instance.startswith("spare_"):
                    key = "%s/%s" % (instance, pin)
                    if key in spare_pins:
                        spare_pins[key]["net"] = name
            metals, cuts = set(), set()
            low_x = low_y = float("inf")
            high_x = high_y = float("-inf")
            for _, kind, shapes, item in geometry.net_items(net):
                if kind == "via":
                    via = via_layers.get(item[1])
                    if via is None:
                        via = via_layers[item[1]] = geometry.item_layers(kind, item)
                    metals.update(via[0])
                    cuts.update(via[1])
                else:
                    metals.add(shapes[0][0])
                for layer, x1, y1, x2, y2 in shapes:
                    if x1 < low_x:
                        low_x = x1
                    if y1 < low_y:
                        low_y = y1
                    if x2 > high_x:
                        high_x = x2
                    if y2 > high_y:
                        high_y = y2
                    if layer == "M1" or layer == "M2":
                        for pin_box, key in grid.query(layer, (x1, y1, x2, y2)):
                            kind_of_contact = contact(pin_box, (x1, y1, x2, y2))
                            if kind_of_contact:
                                hits[key].add((name, layer, kind, kind_of_contact))
            box = [low_x, low_y, high_x, high_y] if low_x != float("inf") else None
            if not special:
                nets[name] = {"metal": sorted(metals, key=library.index), "cut": sorted(cuts, key=library.index),
                              "bbox": box, "connections": len(net.connections), "routed": bool(net.elements)}

    reached = 0
    for key, found in hits.items():
        own = spare_pins[key]["net"]
        foreign = {}
        spare_pins[key]["own_wiring"] = any(name == own for name, _, _, _ in found)
        reached += spare_pins[key]["own_wiring"]
        for name, layer, kind, kind_of_contact in sorted(found):
            if name == own:
                continue
            entry = foreign.setdefault(name, {"layers": set(), "items": set(), "contact": "touch"})
            entry["layers"].add(layer)
            entry["items"].add(kind)
            if kind_of_contact == "overlap":
                entry["contact"] = "overlap"
        spare_pins[key]["foreign"] = [{"net": name, "layers": sorted(entry["layers"]), "items": sorted(entry["items"]),
                                       "contact": entry["contact"]} for name, entry in sorted(foreign.items())]

    finished = time.time()
    blocked = [key for key, entry in spare_pins.items() if entry["foreign"]]
    signal_blocked = [key for key in blocked if spare_pins[key]["pin"] not in ("VDD", "VSS")]
    result = {
        "def": arguments.def_file,
        "units": design.units,
        "contact_rule": "shapes of two nets that overlap or touch at an edge or corner on M1 or M2 count as a short",
        "pins": spare_pins,
        "nets": nets,
        "summary": {
            "spare_instances": len({entry["instance"] for entry in spare_pins.values()}),
            "spare_pins": len(spare_pins),
            "pins_reached_by_own_wiring": reached,
            "pins_with_foreign_wiring": len(blocked),
            "signal_pins_with_foreign_wiring": len(signal_blocked),
            "nets": len(nets),
            "seconds_reading": round(loaded - started, 1),
            "seconds_total": round(finished - started, 1),
        },
    }
    with open(arguments.out, "w") as handle:
        json.dump(result, handle, sort_keys=True, separators=(",", ":"))
        handle.write("\n")
    summary = result["summary"]
    print("access: %d spare instances, %d pins, %d reached by their own net's M1/M2 wiring, "
          "%d with foreign M1/M2 wiring (%d signal pins), %d nets, %.1f s"
          % (summary["spare_instances"], summary["spare_pins"], reached, summary["pins_with_foreign_wiring"],
             summary["signal_pins_with_foreign_wiring"], summary["nets"], finished - started))
    for key in signal_blocked[:20]:
        entry = spare_pins[key]
        print("  %s: %s" % (key, ", ".join("%s (%s %s)" % (item["net"], "/".join(item["layers"]), item["contact"])
                                          for item in entry["foreign"])))
    return 0


# Wire graph

def build_graph(entries, pins):
    """Adjacency between items and pins; entries and pins are lists of shape lists."""
    grid = Grid(500)
    for number, shapes in enumerate(entries):
        for shape in shapes:
            grid.add(shape[0], shape[1:], number)
    neighbours = [set() for _ in entries]
    for number, shapes in enumerate(entries):
        for shape in shapes:
            for box, other in grid.query(shape[0], shape[1:]):
                if other != number and other not in neighbours[number] and touching(box, shape[1:]):
                    neighbours[number].add(other)
                    neighbours[other].add(number)
    pin_touch = [set() for _ in pins]
    for pin_number, shapes in enumerate(pins):
        for shape in shapes:
            for box, other in grid.query(shape[0], shape[1:]):
                if touching(box, shape[1:]):
                    pin_touch[pin_number].add(other)
    return neighbours, pin_touch


def union_roots(count, edges):
    parent = list(range(count))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in edges:
        a, b = root(first), root(second)
        if a != b:
            parent[a] = b
    return [root(node) for node in range(count)]


def pin_groups(item_count, neighbours, pin_touch, alive):
    """Connected groups of pins over the living items."""
    pin_count = len(pin_touch)
    edges = []
    for number in range(item_count):
        if alive[number]:
            for other in neighbours[number]:
                if other > number and alive[other]:
                    edges.append((number, other))
    for pin_number, touched in enumerate(pin_touch):
        for number in touched:
            if alive[number]:
                edges.append((item_count + pin_number, number))
    roots = union_roots(item_count + pin_count, edges)
    groups = collections.defaultdict(list)
    for pin_number in range(pin_count):
        groups[roots[item_count + pin_number]].append(pin_number)
    return list(groups.values()), roots


def biconnected_blocks(count, adjacency):
    """Vertex sets of the biconnected blocks (iterative Hopcroft-Tarjan)."""
    depth = [-1] * count
    low = [0] * count
    blocks = []
    for root in range(count):
        if depth[root] != -1:
            continue
        depth[root] = 0
        stack = [(root, -1, iter(adjacency[root]))]
        edges = []
        while stack:
            node, parent, children = stack[-1]
            advanced = False
            for child in children:
                if child == parent:
                    continue
                if depth[child] == -1:
                    edges.append((node, child))
                    depth[child] = depth[node] + 1
                    low[child] = depth[child]
                    stack.append((child, node, iter(adjacency[child])))
                    advanced = True
                    break
                if depth[child] < depth[node]:
                    edges.append((node, child))
                    low[node] = min(low[node], depth[child])
            if advanced:
                continue
            stack.pop()
            if parent != -1:
                low[parent] = min(low[parent], low[node])
                if low[node] >= depth[parent]:
                    block = set()
                    while edges:
                        edge = edges.pop()
                        block.update(edge)
                        if edge == (parent, node):
                            break
                    blocks.append(block)
        if not adjacency[root]:
            blocks.append({root})
    return blocks


def steiner_vertices(count, adjacency, terminals):
    """Vertices on some path between terminals: the terminal subtree of the block-cut tree."""
    blocks = biconnected_blocks(count, adjacency)
    membership = collections.defaultdict(list)
    for number, block in enumerate(blocks):
        for vertex in block:
            membership[vertex].append(number)
    cuts = {vertex for vertex, owners in membership.items() if len(owners) > 1}
    tree = collections.defaultdict(set)
    for number, block in enumerate(blocks):
        for vertex in block & cuts:
            tree[("b", number)].add(("c", vertex))
            tree[("c", vertex)].add(("b", number))
        tree[("b", number)]
    marked = set()
    for vertex in terminals:
        if vertex in cuts:
            marked.add(("c", vertex))
        elif vertex in membership:
            marked.add(("b", membership[vertex][0]))
    alive = set(tree)
    leaves = [node for node in tree if len(tree[node]) <= 1 and node not in marked]
    while leaves:
        node = leaves.pop()
        if node not in alive:
            continue
        alive.discard(node)
        for other in tree[node]:
            if other in alive:
                tree[other].discard(node)
                if len(tree[other]) <= 1 and other not in marked:
                    leaves.append(other)
    kept = set()
    for kind, value in alive:
        if kind == "b":
            kept.update(blocks[value])
        else:
            kept.add(value)
    return kept


# Merge

def read_list(path, fields):
    entries = []
    if path is None:
        return entries
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split("#")[0].split()
            if not parts:
                continue
            if len(parts) != fields:
                raise Failure("%s:%d: expected %d fields, found %r" % (path, number, fields, line.strip()))
            entries.append(parts[0] if fields == 1 else tuple(parts))
    return entries


def item_key(kind, item):
    """Normalised text of one wiring item, for comparing two DEFs."""
    if kind == "seg":
        start, finish = sorted([item[2], item[3]], key=lambda point: (point[0], point[1]))
        return "%s seg %d %d %d %d%s" % (item[1], start[0], start[1], finish[0], finish[1],
                                         "" if start[2] is None and finish[2] is None else " ext %s %s" % (start[2], finish[2]))
    if kind == "rect":
        return "%s rect %d %d %d %d" % ((item[1],) + item[2])
    return "%s via %s %d %d %s" % (item[4], item[1], item[2][0], item[2][1], item[3])


def raw_items(net):
    for element in net.elements:
        for item in element["items"]:
            yield item[0], item


def net_item_counter(net):
    counter = collections.Counter()
    for kind, item in raw_items(net):
        counter[item_key(kind, item)] += 1
    return counter


class ViaLayers:
    """Cut layer and mask layers of a via by name: DEF VIAS, the LEF, else the usual VIAnm names."""

    def __init__(self, *designs, library=None):
        self.designs = designs
        self.library = library
        self.cache = {}

    def __call__(self, name):
        if name in self.cache:
            return self.cache[name]
        layers = None
        for design in self.designs:
            if name in design.vias:
                layers = {shape[0] for shape in design.vias[name]}
                break
        if layers is None and self.library is not None and name in self.library.vias:
            layers = {shape[0] for shape in self.library.vias[name]}
        if layers is None:
            match = re.match(r"(?i)via(\d)(\d)", name)
            if not match:
                raise Failure("via %s: layers unknown (give the LEFs)" % name)
            layers = {"V" + match.group(1), "M" + match.group(1), "M" + match.group(2)}
        cuts = sorted(layer for layer in layers if re.match(r"V\d", layer))
        if len(cuts) != 1:
            raise Failure("via %s: cannot tell its cut layer from %s" % (name, sorted(layers)))
        result = (cuts[0], sorted(layers, key=layer_sort_key))
        self.cache[name] = result
        return result


def compare_nets(first, second, via_layers):
    """Items only in second (added) and only in first (removed), counted per layer with vias on
    their cut layer, and every mask layer those items draw on."""
    before = net_item_counter(first) if first is not None else collections.Counter()
    after = net_item_counter(second) if second is not None else collections.Counter()
    removed = collections.Counter()
    added = collections.Counter()
    masks = set()
    for difference, counter in ((before - after, removed), (after - before, added)):
        for key, count in difference.items():
            parts = key.split()
            if parts[1] == "via":
                cut, layers = via_layers(parts[2])
                counter[cut] += count
                masks.update(layers)
            else:
                counter[parts[0]] += count
                masks.add(parts[0])
    return added, removed, masks


def layer_sort_key(layer):
    match = re.match(r"([A-Za-z]+)(\d+)$", layer)
    if not match:
        return (2, 0, layer)
    return (int(match.group(2)), 0 if match.group(1).upper().startswith("M") else 1, layer)


def format_counts(counter):
    if not counter:
        return "none"
    return " ".join("%s:%d" % (layer, counter[layer]) for layer in sorted(counter, key=layer_sort_key))


def wiring_text(net):
    first, last = net.wiring_span
    return net.text[net.starts[first]:net.ends[last - 1]]


def splice_wiring(target, wiring):
    """Target statement with its wiring replaced; wiring is DEF text starting at '+ ROUTED' or empty."""
    text = target.text
    if target.wiring_span is not None:
        first, last = target.wiring_span
        head = text[:target.starts[first]]
        tail = text[target.ends[last - 1]:]
    else:
        head = text[:target.starts[target.end]].rstrip() + "\n      "
        tail = " " + text[target.starts[target.end]:]
    if not wiring:
        return head.rstrip() + " " + tail.lstrip()
    return head + wiring + tail


def rebuild_wiring(net, kept_elements, replaced):
    parts = []
    statement = None
    for number in kept_elements:
        element = net.elements[number]
        body = replaced.get(number, element_body(net, element, spaces=True))
        if element["statement"] != statement:
            parts.append(("\n      " if parts else "") + "+ %s %s" % (element["statement"], body))
            statement = element["statement"]
        else:
            parts.append("\n      NEW " + body)
    return "".join(parts).rstrip(" ")


def element_body(net, element, spaces=False):
    end = net.ends[element["last"]]
    if spaces:
        while net.text[end] == " ":
            end += 1
    return net.text[net.starts[element["first"]]:end]


def trim_net(net, removed_pin, geometry, library, limits, keep_high=False, ignored=()):
    """Dead-end wiring of a released pin taken off; returns new statement text and report lines."""
    entries = geometry.net_items(net)

    def is_high(number):
        metals, cuts = geometry.item_layers(entries[number][1], entries[number][3])
        return any(library.index(layer) >= limits[0] for layer in metals) or \
            any(library.index(layer) >= limits[1] for layer in cuts)

    shapes = [[shape for shape in entry[2] if library.layers[shape[0]]["type"] == "ROUTING"] for entry in entries]
    pins = []
    connections = [(instance, pin) for instance, pin in net.connections if (net.name, instance, pin) not in ignored]
    for instance, pin in connections:
        pin_shapes = [shape for shape in geometry.connection_shapes(instance, pin)
                      if shape[0] in library.layers and library.layers[shape[0]]["type"] == "ROUTING"]
        pins.append(pin_shapes)
    released = [shape for shape in geometry.connection_shapes(*removed_pin)
                if shape[0] in library.layers and library.layers[shape[0]]["type"] == "ROUTING"]
    neighbours, pin_touch = build_graph(shapes, pins + [released])
    released_touch = pin_touch.pop()
    count = len(entries)
    if not released_touch:
        # No wire of the net touches the pin, so there is nothing to trim.
        # The whole-block check after the route finds any short left.
        return net.text, [], [], []
    anchored = set()
    for touched in pin_touch:
        anchored |= touched

    alive = [True] * count
    groups, _ = pin_groups(count, neighbours, pin_touch, alive)
    if len(groups) > 1:
        raise Failure("%s: wiring was already open before the trim (%d pin groups)" % (net.name, len(groups)))

    # Core of the wiring between the remaining pins
    # Whatever touches the released pin goes in any case, because left in place it would join
    # the pin's new net to this one.
    forced = set(released_touch)
    adjacency = [[] if number in forced else [other for other in neighbours[number] if other not in forced]
                 for number in range(count)]
    for pin_number, touched in enumerate(pin_touch):
        adjacency.append([number for number in touched if number not in forced])
        for number in adjacency[-1]:
            adjacency[number].append(count + pin_number)
    terminals = [count + pin_number for pin_number in range(len(pins))]
    high_items = [number for number in range(count) if number not in forced and is_high(number)] if keep_high else []

    def core_of(chosen):
        if len(chosen) <= 1:
            return set(chosen) | (anchored - forced)
        return steiner_vertices(len(adjacency), adjacency, chosen)

    core = core_of(terminals + high_items)
    pins_core = core_of(terminals) if high_items else core

    # Dead branches reached from the released pin
    dead = set(forced)
    frontier = [other for number in forced for other in neighbours[number]
                if other not in core and other not in anchored and other not in forced]
    while frontier:
        number = frontier.pop()
        if number in dead:
            continue
        dead.add(number)
        for other in neighbours[number]:
            if other not in core and other not in anchored and other not in dead:
                frontier.append(other)
    for number in list(dead):
        if number not in forced and entries[number][1] == "rect" and \
                any(other not in dead for other in neighbours[number]):
            dead.discard(number)

    # Segments that ran on into the released pin
    shortened = {}
    for number in range(count):
        if number in dead or number in anchored or entries[number][1] != "seg":
            continue
        if not any(other in dead for other in neighbours[number]):
            continue
        if len(net.elements[entries[number][0]]["items"]) != 1:
            continue
        result = shorten(number, entries, neighbours, dead, shapes)
        if result == "collapse":
            if joined_without(number, neighbours, dead):
                dead.add(number)
        elif result is not None:
            shortened[number] = result

    # Patches left hanging after the shortening
    final_shapes = list(shapes)
    for number, (item, box) in shortened.items():
        final_shapes[number] = [(item[1],) + box]
    if shortened:
        final_neighbours, _ = build_graph(final_shapes, [])
        changed = True
        while changed:
            changed = False
            for number in range(count):
                if number in dead or number in anchored or entries[number][1] != "rect":
                    continue
                if not any(other not in dead for other in final_neighbours[number]):
                    dead.add(number)
                    changed = True

    # Element edits
    elements_dead = collections.Counter(entries[number][0] for number in dead)
    elements_total = collections.Counter(entry[0] for entry in entries)
    for element_number, dead_count in elements_dead.items():
        if dead_count != elements_total[element_number]:
            raise Failure("%s: element '%s' is only partly dead; a path of several items is not split"
                          % (net.name, element_body(net, net.elements[element_number])))

    removed_report = []
    high = []
    for number in sorted(dead):
        element_number, kind, _, item = entries[number]
        metals, cuts = geometry.item_layers(kind, item)
        removed_report.append((element_body(net, net.elements[element_number]), metals + cuts))
        if is_high(number):
            high.append(element_body(net, net.elements[element_number]))
    for number, (item, box) in shortened.items():
        if library.index(item[1]) >= limits[0]:
            high.append(element_body(net, net.elements[entries[number][0]]))
    if high:
        raise Failure("%s: trim would change wiring on M6/V5 or above: %s" % (net.name, "; ".join(high[:5])))
    left_high = []
    if keep_high:
        left_high = [element_body(net, net.elements[entries[number][0]]) for number in high_items
                     if number not in dead and number not in pins_core]

    # Connectivity of what is left
    rest_entries = [final_shapes[number] if number not in dead else [] for number in range(count)]
    rest_neighbours, rest_pin_touch = build_graph(rest_entries, pins)
    rest_alive = [number not in dead for number in range(count)]
    groups, _ = pin_groups(count, rest_neighbours, rest_pin_touch, rest_alive)
    if len(groups) > 1:
        names = [["%s/%s" % connections[pin_number] for pin_number in group] for group in groups]
        raise Failure("%s: wiring left after the trim is open, because wiring on the released pin also joined "
                      "other branches: %s" % (net.name, " | ".join(", ".join(group[:3]) for group in names)))

    kept = [number for number in range(len(net.elements)) if elements_dead[number] == 0]
    replaced = {}
    shortened_report = []
    for number, (item, box) in shortened.items():
        element_number = entries[number][0]
        element = net.elements[element_number]
        old = element_body(net, element)
        new = segment_text(element, item)
        replaced[element_number] = new
        shortened_report.append((old, new, item[1]))
    wiring = rebuild_wiring(net, kept, replaced) if kept else ""
    return splice_wiring(net, wiring), removed_report, shortened_report, left_high


def joined_without(number, neighbours, dead):
    """Whether the living neighbours of an item stay connected to each other once it is gone."""
    living = [other for other in neighbours[number] if other not in dead]
    if len(living) <= 1:
        return True
    seen = {living[0]}
    frontier = [living[0]]
    while frontier:
        node = frontier.pop()
        for other in neighbours[node]:
            if other != number and other not in dead and other not in seen:
                seen.add(other)
                frontier.append(other)
    return all(other in seen for other in living)


def shorten(number, entries, neighbours, dead, shapes):
    """Segment cut back to its farthest living contact at the end that ran into dead wiring, or None."""
    _, _, segment_shapes, item = entries[number]
    layer, start, finish = item[1], item[2], item[3]
    if start[2] is not None or finish[2] is not None:
        return None
    horizontal = start[1] == finish[1] and start[0] != finish[0]
    vertical = start[0] == finish[0] and start[1] != finish[1]
    if not (horizontal or vertical):
        return None
    axis = 0 if horizontal else 1
    low, high = sorted((start[axis], finish[axis]))
    box = segment_shapes[0][1:]
    living = []
    dying = []
    for other in neighbours[number]:
        if not any(shape[0] == layer and touching(shape[1:], box) for shape in shapes[other]):
            continue
        kind, other_item = entries[other][1], entries[other][3]
        if kind == "via":
            joins = [other_item[2][axis]]
        elif kind == "seg":
            ends = [other_item[2][axis], other_item[3][axis]]
            if other_item[2][axis] == other_item[3][axis]:
                joins = ends[:1]
            else:
                joins = [value for value in ends if low <= value <= high] or [min(max(ends[0], low), high)]
        elif other in dead:
            joins = [(max(shape[1 + axis], low) + min(shape[3 + axis], high)) / 2
                     for shape in shapes[other] if shape[0] == layer]
        else:
            continue
        (dying if other in dead else living).extend(joins)
    if not living or not dying:
        return None
    new_low, new_high = low, high
    if min(living) > low and min(dying) < min(living):
        new_low = min(living)
    if max(living) < high and max(dying) > max(living):
        new_high = max(living)
    if new_low >= new_high:
        return "collapse"
    if (new_low, new_high) == (low, high):
        return None
    if not (float(new_low).is_integer() and float(new_high).is_integer()):
        return None
    new_low, new_high = int(new_low), int(new_high)
    first, second = list(start), list(finish)
    if start[axis] <= finish[axis]:
        first[axis], second[axis] = new_low, new_high
    else:
        first[axis], second[axis] = new_high, new_low
    new_box = list(box)
    new_box[axis] += new_low - low
    new_box[2 + axis] -= high - new_high
    return ["seg", layer, tuple(first), tuple(second)], tuple(new_box)


def segment_text(element, item):
    _, layer, start, finish = item
    taper = " TAPER" if element["taper"] else ""
    second_x = "*" if finish[0] == start[0] else str(finish[0])
    second_y = "*" if finish[1] == start[1] else str(finish[1])
    return "%s%s ( %d %d ) ( %s %s )" % (layer, taper, start[0], start[1], second_x, second_y)


# Longest released wire (um) that the router may drop from a branch net
REMNANT = 0.1


def uncovered(box, boxes):
    """Pieces of a rectangle that no rectangle of a list covers."""
    pieces = [box]
    for cover in boxes:
        left = []
        for x1, y1, x2, y2 in pieces:
            if cover[0] >= x2 or cover[2] <= x1 or cover[1] >= y2 or cover[3] <= y1:
                left.append((x1, y1, x2, y2))
                continue
            if cover[0] > x1:
                left.append((x1, y1, cover[0], y2))
            if cover[2] < x2:
                left.append((cover[2], y1, x2, y2))
            middle = (max(x1, cover[0]), min(x2, cover[2]))
            if cover[1] > y1:
                left.append((middle[0], y1, middle[1], cover[1]))
            if cover[3] < y2:
                left.append((middle[0], cover[3], middle[1], y2))
        pieces = left
        if not pieces:
            break
    return pieces


def command_merge(arguments):
    started = time.time()
    take = read_list(arguments.take, 1)
    append = read_list(arguments.append, 1)
    trim = read_list(arguments.trim, 3)
    new_pins = set(read_list(arguments.new_pins, 3))
    named = collections.Counter(take + append + [entry[0] for entry in trim])
    repeated = [name for name, count in named.items() if count > 1 and name not in {entry[0] for entry in trim}]
    trim_nets = {entry[0] for entry in trim}
    clash = sorted((set(take) | set(append)) & trim_nets) + sorted(set(take) & set(append)) + repeated
    if clash:
        raise Failure("nets named in more than one list: %s" % ", ".join(sorted(set(clash))[:10]))

    target = Def(arguments.target)
    routed = Def(arguments.routed) if (take or append) else None
    if routed is not None and (routed.design != target.design or routed.units != target.units):
        raise Failure("%s and %s are not the same block (DESIGN or UNITS differ)" % (arguments.target, arguments.routed))
    library = read_library(arguments.lef, target.units) if arguments.lef else None
    if trim and library is None:
        raise Failure("--trim needs the LEFs (--lef)")
    geometry = Geometry(library, target) if library else None
    via_layers = ViaLayers(target, *( [routed] if routed else []), library=library)
    limits = None
    if library:
        limits = (library.index("M6"), library.index("V5"))

    replacements = {}
    additions = []
    report = []
    warnings = []

    for name in take:
        if name not in routed.blocks:
            raise Failure("net %s to take is not in %s" % (name, arguments.routed))
        source = Net(routed.block_text(name), positions=True)
        if name not in target.blocks:
            additions.append(routed.block_text(name))
            added, removed, masks = compare_nets(None, source, via_layers)
            report.append((name, "taken-new", added, removed, masks, ["whole statement copied from ROUTED"]))
            continue
        destination = Net(target.block_text(name), positions=True)
        if sorted(source.connections) != sorted(destination.connections):
            warnings.append("%s: connections in ROUTED differ from TARGET; TARGET's are kept" % name)
        if source.attributes.get("NONDEFAULTRULE") != destination.attributes.get("NONDEFAULTRULE"):
            warnings.append("%s: nondefault rule differs between ROUTED and TARGET" % name)
        wiring = wiring_text(source) if source.wiring_span else ""
        replacements[name] = splice_wiring(destination, wiring)
        added, removed, masks = compare_nets(destination, source, via_layers)
        report.append((name, "taken", added, removed, masks, []))

    # A branch net comes back from the router whole: its released wiring,
    # which the router kept, and the new branch. The router may join
    # collinear pieces and drop a remnant of a trimmed stub, so a released
    # item counts as kept while a routed shape on its layer covers it. A
    # lost item longer than REMNANT stops the merge, since the router then
    # moved a wire that the ECO must keep.
    for name in append:
        if name not in target.blocks:
            raise Failure("net %s to append to is not in %s" % (name, arguments.target))
        if name not in routed.blocks:
            raise Failure("net %s to append is not in %s" % (name, arguments.routed))
        if geometry is None:
            raise Failure("--append needs the LEFs (--lef)")
        source = Net(routed.block_text(name), positions=True)
        destination = Net(target.block_text(name), positions=True)
        if source.wiring_span is None:
            raise Failure("net %s has no routing in %s to append" % (name, arguments.routed))
        if net_item_counter(source) == net_item_counter(destination):
            report.append((name, "unchanged", collections.Counter(), collections.Counter(), set(), []))
            continue
        routed_shapes = collections.defaultdict(list)
        for _, _, shapes, _ in geometry.net_items(source):
            for shape in shapes:
                routed_shapes[shape[0]].append(shape[1:])
        details = []
        for _, kind, shapes, item in geometry.net_items(destination):
            covered = all(not uncovered(shape[1:], routed_shapes[shape[0]]) for shape in shapes)
            if covered:
                continue
            size = max(max(shape[3] - shape[1], shape[4] - shape[2]) for shape in shapes)
            if kind == "seg" and size > REMNANT * target.units:
                raise Failure("net %s: the route moved a released wire, %s" % (name, item_key(kind, item)))
            details.append("dropped remnant %s" % item_key(kind, item))
        wiring = wiring_text(source)
        replacements[name] = splice_wiring(destination, wiring)
        added, removed, masks = compare_nets(destination, source, via_layers)
        report.append((name, "appended", added, removed, masks, details))

    by_net = collections.OrderedDict()
    for name, instance, pin in trim:
        by_net.setdefault(name, []).append((instance, pin))
    refused = []
    for name, released_pins in by_net.items():
        if name not in target.blocks:
            raise Failure("net %s to trim is not in %s" % (name, arguments.target))
        text = target.block_text(name)
        details = []
        try:
            for instance, pin in released_pins:
                net = Net(text, positions=True)
                if (instance, pin) in net.connections:
                    raise Failure("%s/%s is still on %s in %s; take it off the connection list first"
                                  % (instance, pin, name, arguments.target))
                try:
                    text, removed_items, shortened_items, left_high = trim_net(
                        net, (instance, pin), geometry, library, limits, arguments.keep_high, new_pins)
                except Failure as error:
                    raise Failure("%s (releasing %s/%s)" % (error, instance, pin))
                for body, layers in removed_items:
                    details.append("removed %-6s %s   [%s/%s]" % ("/".join(layers), body, instance, pin))
                for old, new, layer in shortened_items:
                    details.append("shortened %-3s %s  ->  %s   [%s/%s]" % (layer, old, new, instance, pin))
                for body in left_high:
                    details.append("left dangling on M6/V5 and above: %s   [%s/%s]" % (body, instance, pin))
        except Failure as error:
            refused.append(str(error))
            continue
        after = Net(text, positions=True)
        original = Net(target.block_text(name), positions=True)
        added, removed, masks = compare_nets(original, after, via_layers)
        replacements[name] = text
        report.append((name, "trimmed", added, removed, masks, details))

    if refused:
        for line in refused:
            print("trim refused: " + line)
        raise Failure("%d of %d nets could not be trimmed; nothing written" % (len(refused), len(by_net)))

    # Connectivity of the nets the merge touched
    opens = []
    if geometry is not None:
        for name, text in replacements.items():
            net = Net(text, positions=True)
            state = connectivity(net, geometry, library, new_pins)
            if state != "connected":
                opens.append("%s: %s" % (name, state))

    lines = target.lines
    output = []
    position = 0
    nets_start, nets_end = target.sections["NETS"]
    for name, (first, last) in target.blocks.items():
        if name in replacements:
            output.append("".join(lines[position:first]))
            output.append(replacements[name])
            position = last
    if additions:
        output.append("".join(lines[position:nets_start]))
        header = lines[nets_start]
        count = int(header.split()[1])
        output.append(header.replace(str(count), str(count + len(additions)), 1))
        output.append("".join(lines[nets_start + 1:nets_end]))
        output.append("".join(additions))
        position = nets_end
    output.append("".join(lines[position:]))
    with open(arguments.out, "w", encoding="latin-1", newline="") as handle:
        handle.write("".join(output))

    finished = time.time()
    summary = ["merge of %s with routing from %s" % (arguments.target, arguments.routed or "(none)"),
               "taken %d, appended %d, trimmed %d, %.1f s" % (len(take), len(append), len(by_net), finished - started), ""]
    summary.append("%-32s %-9s %-36s %-36s %s" % ("net", "action", "added", "removed", "mask layers"))
    all_masks = set()
    for name, action, added, removed, masks, details in report:
        all_masks |= masks
        summary.append("%-32s %-9s %-36s %-36s %s" % (name, action, format_counts(added), format_counts(removed),
                                                   " ".join(sorted(masks, key=layer_sort_key)) or "none"))
        for line in details:
            summary.append("    " + line)
    summary.append("mask layers changed: %s" % (" ".join(sorted(all_masks, key=layer_sort_key)) or "none"))
    for line in warnings:
        summary.append("warning: " + line)
    if geometry is None:
        summary.append("connectivity: not checked (no --lef)")
    elif opens:
        summary.append("connectivity: OPEN on %d nets" % len(opens))
        summary.extend("    " + line for line in opens)
    else:
        summary.append("connectivity: every merged net connects all of its pins")
    text = "\n".join(summary) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    if opens:
        print("merge: FAIL, %d merged nets are open" % len(opens))
        return 1
    return 0


def connectivity(net, geometry, library, ignored=()):
    entries = geometry.net_items(net)
    shapes = [[shape for shape in entry[2] if library.layers[shape[0]]["type"] == "ROUTING"] for entry in entries]
    pins = []
    connections = [(instance, pin) for instance, pin in net.connections if (net.name, instance, pin) not in ignored]
    for instance, pin in connections:
        pins.append([shape for shape in geometry.connection_shapes(instance, pin)
                     if shape[0] in library.layers and library.layers[shape[0]]["type"] == "ROUTING"])
    if len(pins) < 2:
        return "connected"
    neighbours, pin_touch = build_graph(shapes, pins)
    unreached = [number for number, touched in enumerate(pin_touch) if not touched]
    groups, _ = pin_groups(len(entries), neighbours, pin_touch, [True] * len(entries))
    if len(groups) == 1:
        return "connected"
    names = ["%s/%s" % connections[group[0]] for group in groups]
    return "open, %d pin groups (%s), %d pins reached by no wiring" % (len(groups), ", ".join(names[:4]), len(unreached))


def command_check(arguments):
    started = time.time()
    design = Def(arguments.def_file)
    library = read_library(arguments.lef, design.units)
    geometry = Geometry(library, design)
    wanted = set(read_list(arguments.nets, 1)) if arguments.nets else None
    opens = []
    checked = 0
    for name, (first, last) in design.blocks.items():
        if wanted is not None and name not in wanted:
            continue
        net = Net("".join(design.lines[first:last]))
        if len(net.connections) < 2:
            continue
        checked += 1
        state = connectivity(net, geometry, library)
        if state != "connected":
            opens.append("%s: %s" % (name, state))
    for line in opens[:50]:
        print("  " + line)
    print("check: %d nets of two or more pins, %d open, %.1f s" % (checked, len(opens), time.time() - started))
    return 1 if opens else 0


# Diff

def command_diff(arguments):
    started = time.time()
    first = Def(arguments.first)
    second = Def(arguments.second)
    via_layers = ViaLayers(first, second)
    changed = {}
    layers = set()
    only_first = [name for name in first.blocks if name not in second.blocks]
    only_second = [name for name in second.blocks if name not in first.blocks]
    for name, (start, end) in first.blocks.items():
        if name not in second.blocks:
            continue
        other_start, other_end = second.blocks[name]
        if end - start == other_end - other_start and \
                first.lines[start:end] == second.lines[other_start:other_end]:
            continue
        net_a = Net("".join(first.lines[start:end]))
        net_b = Net("".join(second.lines[other_start:other_end]))
        added, removed, masks = compare_nets(net_a, net_b, via_layers)
        connections_a, connections_b = set(net_a.connections), set(net_b.connections)
        entry = {}
        if added or removed:
            entry["added"] = dict(sorted(added.items(), key=lambda pair: layer_sort_key(pair[0])))
            entry["removed"] = dict(sorted(removed.items(), key=lambda pair: layer_sort_key(pair[0])))
            entry["layers"] = sorted(masks, key=layer_sort_key)
            layers.update(entry["layers"])
        if connections_a != connections_b:
            entry["pins_removed"] = ["%s/%s" % pair for pair in sorted(connections_a - connections_b)]
            entry["pins_added"] = ["%s/%s" % pair for pair in sorted(connections_b - connections_a)]
        if net_a.attributes != net_b.attributes:
            entry["attributes"] = {"a": net_a.attributes, "b": net_b.attributes}
        if not entry:
            entry["text_only"] = True
        changed[name] = entry
    for name in only_first:
        net = Net(first.block_text(name))
        _, removed, masks = compare_nets(net, None, via_layers)
        changed[name] = {"only_in": "a", "removed": dict(removed), "layers": sorted(masks, key=layer_sort_key)}
        layers.update(masks)
    for name in only_second:
        net = Net(second.block_text(name))
        added, _, masks = compare_nets(None, net, via_layers)
        changed[name] = {"only_in": "b", "added": dict(added), "layers": sorted(masks, key=layer_sort_key)}
        layers.update(masks)

    components_a = first.section("COMPONENTS")
    components_b = second.section("COMPONENTS")
    component_changes = []
    if components_a != components_b:
        # Only lines that are not in both are parsed, to keep this quick on 370k cells.
        only_a = collections.Counter(components_a) - collections.Counter(components_b)
        only_b = collections.Counter(components_b) - collections.Counter(components_a)
        table_a = {line.split()[1]: " ".join(line.split()) for line in only_a}
        table_b = {line.split()[1]: " ".join(line.split()) for line in only_b}
        if any(not line.rstrip().endswith(";") for line in list(only_a) + list(only_b)):
            table_a = {name: " ".join(" ".join(first.lines[s:e]).split())
                       for name, (s, e) in first.statements("COMPONENTS").items()}
            table_b = {name: " ".join(" ".join(second.lines[s:e]).split())
                       for name, (s, e) in second.statements("COMPONENTS").items()}
        for name in sorted(set(table_a) | set(table_b)):
            if table_a.get(name) != table_b.get(name):
                component_changes.append({"name": name, "a": table_a.get(name), "b": table_b.get(name)})
    other = {}
    for section in sorted(SECTION_NAMES - {"NETS", "COMPONENTS"}):
        if first.section(section) != second.section(section):
            other[section] = "differs"
    header_a = first.lines[:min(start for start, _ in first.sections.values())]
    header_b = second.lines[:min(start for start, _ in second.sections.values())]
    if header_a != header_b:
        other["header"] = "differs"

    result = {
        "a": arguments.first,
        "b": arguments.second,
        "changed_layers": sorted(layers, key=layer_sort_key),
        "nets": changed,
        "components_differ": bool(component_changes) or components_a != components_b,
        "component_changes": component_changes,
        "specialnets_differ": "SPECIALNETS" in other,
        "other_sections": other,
        "seconds": round(time.time() - started, 1),
    }
    with open(arguments.out, "w") as handle:
        json.dump(result, handle, indent=1)
    print("diff: %d nets differ, layers %s; components %s; specialnets %s; other %s; %.1f s"
          % (len(changed), " ".join(result["changed_layers"]) or "none",
             "differ (%d)" % len(component_changes) if result["components_differ"] else "same",
             "differ" if result["specialnets_differ"] else "same",
             ", ".join(sorted(other)) or "same", result["seconds"]))
    for name in list(changed)[:20]:
        entry = changed[name]
        print("  %s: %s" % (name, json.dumps({key: entry[key] for key in entry if key != "attributes"})))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    access = commands.add_parser("access", help="spare pin shapes, wiring of other nets on them, layers of every net")
    access.add_argument("def_file", metavar="DEF")
    access.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    access.add_argument("--out", required=True)

    merge = commands.add_parser("merge", help="routing of named nets taken, appended or trimmed")
    merge.add_argument("target", metavar="TARGET")
    merge.add_argument("routed", metavar="ROUTED", nargs="?")
    merge.add_argument("--take")
    merge.add_argument("--append")
    merge.add_argument("--new-pins", help="lines NET INSTANCE PIN of pins that the route has yet to reach")
    merge.add_argument("--trim", help="lines of NET INSTANCE PIN, or NET PIN NAME for an I/O pin")
    merge.add_argument("--lef", action="append", help="needed for --trim; enables the connectivity check")
    merge.add_argument("--keep-high", action="store_true",
                       help="leave the dead part of a trimmed branch on M6/V5 and above in place, still joined to the net")
    merge.add_argument("--out", required=True)
    merge.add_argument("--report")

    diff = commands.add_parser("diff", help="nets, components and special nets that differ")
    diff.add_argument("first", metavar="A")
    diff.add_argument("second", metavar="B")
    diff.add_argument("--out", required=True)

    check = commands.add_parser("check", help="every routed net connects all of its pins")
    check.add_argument("def_file", metavar="DEF")
    check.add_argument("--lef", action="append", required=True)
    check.add_argument("--nets", help="only the nets in this file")

    arguments = parser.parse_args()
    if arguments.command == "merge" and (arguments.take or arguments.append) and not arguments.routed:
        parser.error("--take and --append need ROUTED")
    handlers = {"access": command_access, "merge": command_merge, "diff": command_diff, "check": command_check}
    try:
        return handlers[arguments.command](arguments)
    except Failure as error:
        print("eco2_def %s: FAIL, %s" % (arguments.command, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
