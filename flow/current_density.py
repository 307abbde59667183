#!/usr/bin/env python3
"""Current density of every supply strap segment and via of the IR-drop analysis, against the LEF's DC limits."""
import argparse
import csv
import heapq
import math
import os
import re
import sys

HEADER = [
    "Node0 Layer",
    "Node0 X location",
    "Node0 Y location",
    "Node1 Layer",
    "Node1 X location",
    "Node1 Y location",
    "Current",
]
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SECTIONS = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS"}
BIN_MICRONS = 5.0
OFFENDERS = 10


def fail(message):
    print(f"FAIL current density: {message}", flush=True)
    sys.exit(1)


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def open_text(path):
    try:
        if os.path.getsize(path) == 0:
            fail(f"{path} is empty")
        return open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def number(word, where):
    try:
        value = float(word)
    except ValueError:
        fail(f"{where}: '{word}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{word}' is not a finite number")
    return value


def orient(rect, orientation, width=0, height=0):
    # width and height are the master's size before turning, and a via turns about its own origin
    x1, y1, x2, y2 = rect
    if orientation == "N":
        return (x1, y1, x2, y2)
    if orientation == "S":
        return (width - x2, height - y2, width - x1, height - y1)
    if orientation == "FN":
        return (width - x2, y1, width - x1, y2)
    if orientation == "FS":
        return (x1, height - y2, x2, height - y1)
    if orientation == "W":
        return (height - y2, x1, height - y1, x2)
    if orientation == "E":
        return (y1, width - x2, y2, width - x1)
    if orientation == "FW":
        return (height - y2, width - x2, height - y1, width - x1)
    return (y1, x1, y2, x2)


def shift(rect, x, y):
    return (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)


def rectangle(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def grow(rect, x, y):
    return (rect[0] - x, rect[1] - y, rect[2] + x, rect[3] + y)


def bound(first, second):
    return (min(first[0], second[0]), min(first[1], second[1]), max(first[2], second[2]), max(first[3], second[3]))


class Via:
    def __init__(self, cut, cuts, shapes):
        self.cut = cut
        self.cuts = cuts
        self.shapes = shapes


def rule_via(name, rule, types):
    # rule holds the VIARULE parameters already in database units
    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if key not in rule:
            return f"via {name} has no {key}"
    if "PATTERN" in rule:
        return f"via {name} leaves cuts out by a PATTERN"
    bottom, cut, top = rule["LAYERS"]
    if types.get(cut) != "CUT":
        return f"via {name}: {cut} is not a cut layer"
    cut_width, cut_height = rule["CUTSIZE"]
    spacing_x, spacing_y = rule["CUTSPACING"]
    bottom_x, bottom_y, top_x, top_y = rule["ENCLOSURE"]
    rows, columns = (int(value) for value in rule.get("ROWCOL", (1, 1)))
    origin_x, origin_y = rule.get("ORIGIN", (0, 0))
    offset = rule.get("OFFSET", (0, 0, 0, 0))
    half_width = (columns * cut_width + (columns - 1) * spacing_x) / 2
    half_height = (rows * cut_height + (rows - 1) * spacing_y) / 2
    array = (origin_x - half_width, origin_y - half_height, origin_x + half_width, origin_y + half_height)
    lower = grow(array, bottom_x, bottom_y)
    upper = grow(array, top_x, top_y)
    lower = shift(lower, offset[0], offset[1])
    upper = shift(upper, offset[2], offset[3])
    return Via(cut, rows * columns, [(cut, array), (bottom, lower), (top, upper)])


def shape_via(name, shapes, types):
    cuts = [layer for layer, rect in shapes if types.get(layer) == "CUT"]
    if not cuts or len(set(cuts)) > 1:
        return f"via {name} has no single cut layer"
    return Via(cuts[0], len(cuts), shapes)


class Library:
    def __init__(self, dbu):
        self.dbu = dbu
        self.layers = []
        self.types = {}
        self.limits = {}
        self.vias = {}
        self.masters = {}
        self.pending = []

    def units(self, words, where):
        return [round(number(word, where) * self.dbu) for word in words]

    def read(self, path):
        layer = via = master = pin = None
        in_port = in_obstruction = False
        with open_text(path) as text:
            for count, line in enumerate(text, 1):
                words = line.split("#", 1)[0].replace(";", " ; ").split()
                if not words:
                    continue
                where = f"{path}:{count}"
                key = words[0].upper()
                if layer is not None:
                    if key == "END" and words[1:2] == [layer]:
                        layer = None
                    elif key == "TYPE":
                        self.types[layer] = words[1]
                    elif key == "DCCURRENTDENSITY" and words[1:2] == ["AVERAGE"]:
                        # a WIDTH or CUTAREA table is not read, so such a layer has no limit
                        if len(words) == 4 and words[3] == ";":
                            self.limits[layer] = number(words[2], where)
                        else:
                            self.limits[layer] = None
                elif via is not None:
                    name, shapes, rule, via_layer = via
                    if key == "END" and words[1:2] == [name]:
                        self.pending.append(via[:3])
                        via = None
                    elif key == "LAYER":
                        via[3] = words[1]
                    elif key == "RECT":
                        values = words[3:7] if words[1] == "MASK" else words[1:5]
                        shapes.append((via_layer, tuple(self.units(values, where))))
                    elif key == "POLYGON":
                        rule["POLYGON"] = True
                    elif key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ORIGIN", "OFFSET"):
                        rule[key] = self.units(words[1:-1], where)
                    elif key in ("LAYERS", "ROWCOL", "PATTERN", "VIARULE"):
                        rule[key] = words[1:-1]
                elif master is not None:
                    name, size, origin, pins = master
                    if pin is not None:
                        if key == "END" and words[1:2] == [pin[0]]:
                            if pin[1] in ("POWER", "GROUND"):
                                pins[pin[0]] = pin[4] or pin[2]
                            pin = None
                        elif key == "USE":
                            pin[1] = words[1]
                        elif key == "PORT":
                            in_port = True
                        elif key == "END" and in_port:
                            in_port = False
                        elif key == "LAYER" and in_port:
                            pin[3] = words[1]
                        elif key == "RECT" and in_port:
                            values = words[3:7] if words[1] == "MASK" else words[1:5]
                            x1, y1, x2, y2 = self.units(values, where)
                            rect = rectangle(x1, y1, x2, y2)
                            pin[2].append((pin[3], shift(rect, origin[0], origin[1])))
                        elif key == "POLYGON" and in_port:
                            pin[4] = f"{where}: pin {pin[0]} of {name} has a polygon, which is not read"
                    elif in_obstruction:
                        if key == "END" and len(words) == 1:
                            in_obstruction = False
                    elif key == "END" and words[1:2] == [name]:
                        self.masters[name] = (size, pins)
                        master = None
                    elif key == "SIZE":
                        size[:] = self.units([words[1], words[3]], where)
                    elif key == "ORIGIN":
                        origin[:] = self.units(words[1:3], where)
                    elif key == "PIN":
                        pin = [words[1], None, [], None, None]
                    elif key == "OBS":
                        in_obstruction = True
                elif key == "LAYER" and len(words) == 2:
                    layer = words[1]
                    if layer not in self.layers:
                        self.layers.append(layer)
                elif key == "VIA" and ";" not in words and len(words) >= 2:
                    via = [words[1], [], {}, None]
                elif key == "MACRO" and len(words) == 2:
                    master = (words[1], [0, 0], [0, 0], {})
        if layer or via or master:
            fail(f"{path} ends inside a LAYER, VIA or MACRO")

    def finish(self):
        for name, shapes, rule in self.pending:
            if "POLYGON" in rule:
                self.vias[name] = f"via {name} has polygon shapes"
            elif "CUTSIZE" in rule:
                rule = dict(rule)
                rule["LAYERS"] = tuple(rule["LAYERS"])
                self.vias[name] = rule_via(name, rule, self.types)
            else:
                self.vias[name] = shape_via(name, shapes, self.types)
        self.pending = []
        routing = [layer for layer in self.layers if self.types.get(layer) == "ROUTING"]
        self.cuts = {}
        for lower, upper in zip(routing, routing[1:]):
            between = self.layers[self.layers.index(lower) + 1 : self.layers.index(upper)]
            cuts = [layer for layer in between if self.types.get(layer) == "CUT"]
            if len(cuts) == 1:
                self.cuts[lower, upper] = cuts[0]
                self.cuts[upper, lower] = cuts[0]
        self.routing = set(routing)


class Index:
    def __init__(self, step):
        self.step = step
        self.bins = {}

    def add(self, item):
        step = self.step
        for column in range(int(item[0] // step), int(item[2] // step) + 1):
            for row in range(int(item[1] // step), int(item[3] // step) + 1):
                self.bins.setdefault((column, row), []).append(item)

    def find(self, x, y):
        items = self.bins.get((int(x // self.step), int(y // self.step)), ())
        return [item for item in items if item[0] <= x <= item[2] and item[1] <= y <= item[3]]

    def overlap(self, x1, y1, x2, y2):
        step = self.step
        found = set()
        for column in range(int(x1 // step), int(x2 // step) + 1):
            for row in range(int(y1 // step), int(y2 // step) + 1):
                for item in self.bins.get((column, row), ()):
                    if item[0] <= x2 and x1 <= item[2] and item[1] <= y2 and y1 <= item[3]:
                        found.add(item)
        return found


class Design:
    def __init__(self, library, nets):
        self.library = library
        self.nets = nets
        self.step = BIN_MICRONS * library.dbu
        self.vias = dict(library.vias)
        self.components = {}
        self.pins = {}
        self.connections = {}
        self.shapes = {}
        self.placed = {}
        self.instances = []

    def wire(self, net, layer, rect):
        if rect[0] < rect[2] and rect[1] < rect[3]:
            key = (net, layer)
            if key not in self.shapes:
                self.shapes[key] = Index(self.step)
            self.shapes[key].add(rect)

    def via(self, net, name, x, y, orientation, where):
        via = self.vias.get(name)
        if via is None:
            fail(f"{where}: via {name} is not defined")
        if isinstance(via, str):
            fail(f"{where}: cannot count the cuts, {via}")
        box = None
        for layer, rect in via.shapes:
            rect = shift(orient(rect, orientation), x, y)
            if layer in self.library.routing:
                self.wire(net, layer, rect)
            box = rect if box is None else bound(box, rect)
        key = (net, via.cut)
        if key not in self.placed:
            self.placed[key] = Index(self.step)
        self.placed[key].add(box + (len(self.instances),))
        self.instances.append((x, y, via.cuts, via.cut, net))

    def read(self, path):
        handlers = {
            "VIAS": self.read_via,
            "COMPONENTS": self.read_component,
            "PINS": self.read_pin,
            "SPECIALNETS": self.read_special_net,
        }
        seen = set()
        with open_text(path) as text:
            for line in text:
                words = line.split(None, 1)
                if words and words[0] in SECTIONS:
                    section = words[0]
                    seen.add(section)
                    for tokens in statements(text, section, path):
                        handlers[section](tokens, f"{path}: {section}")
        if "SPECIALNETS" not in seen:
            fail(f"{path} has no SPECIALNETS")
        missing = sorted(set(self.nets) - set(self.connections))
        if missing:
            fail(f"{path} has no special net {', '.join(missing)}")
        self.connect()

    def read_via(self, tokens, where):
        if len(tokens) < 2 or tokens[0] != "-":
            fail(f"{where}: cannot read {' '.join(tokens[:8])}")
        name = tokens[1]
        rule = {}
        shapes = []
        for key, values in options(tokens):
            if key == "RECT":
                shapes.append((values[0], rectangle(*coordinates(values[1:], where))))
            elif key == "POLYGON":
                rule["POLYGON"] = True
            elif key in ("LAYERS", "ROWCOL", "PATTERN", "VIARULE"):
                rule[key] = tuple(values)
            elif key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ORIGIN", "OFFSET"):
                rule[key] = [number(word, where) for word in values]
        if "POLYGON" in rule:
            self.vias[name] = f"via {name} has polygon shapes"
        elif "CUTSIZE" in rule:
            self.vias[name] = rule_via(name, rule, self.library.types)
        else:
            self.vias[name] = shape_via(name, shapes, self.library.types)

    def read_component(self, tokens, where):
        if len(tokens) < 3 or tokens[0] != "-":
            fail(f"{where}: cannot read {' '.join(tokens[:8])}")
        master = self.library.masters.get(tokens[2])
        if master is None or not master[1]:
            return
        for key, values in options(tokens):
            if key in ("PLACED", "FIXED", "COVER"):
                x, y = coordinates(values[:4], where)
                if values[4] not in ORIENTATIONS:
                    fail(f"{where}: {tokens[1]} has orientation {values[4]}")
                self.components[tokens[1]] = (tokens[2], x, y, values[4])

    def read_pin(self, tokens, where):
        groups = options(tokens)
        nets = [values[0] for key, values in groups if key == "NET"]
        if not nets or nets[0] not in self.nets:
            return
        ports = [[[], None]]
        for key, values in groups:
            if key == "PORT":
                ports.append([[], None])
            elif key == "LAYER":
                ports[-1][0].append((values[0], rectangle(*coordinates(values[-8:], where))))
            elif key in ("PLACED", "FIXED", "COVER"):
                ports[-1][1] = (*coordinates(values[:4], where), values[4])
        for rects, place in ports:
            if rects and place is None:
                fail(f"{where}: pin {tokens[1]} has shapes but no placement")
            for layer, rect in rects:
                rect = shift(orient(rect, place[2]), place[0], place[1])
                self.pins.setdefault(tokens[1], []).append((layer, rect))

    def read_special_net(self, tokens, where):
        if len(tokens) < 2 or tokens[0] != "-":
            fail(f"{where}: cannot read {' '.join(tokens[:8])}")
        net = tokens[1]
        if net not in self.nets:
            return
        where = f"{where} {net}"
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            connections.append((tokens[index + 1], tokens[index + 2]))
            index = tokens.index(")", index) + 1
        self.connections[net] = connections

        # wire shape, style and mask do not change the geometry
        plain = []
        index = 0
        while index < len(tokens):
            if tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            else:
                plain.append(tokens[index])
                index += 1
        for key, values in options(plain):
            if key in ("ROUTED", "FIXED", "COVER"):
                self.read_path(net, values, where)
            elif key == "SHIELD":
                self.read_path(net, values[1:], where)
            elif key == "RECT":
                self.wire(net, values[0], rectangle(*coordinates(values[1:], where)))
            elif key == "POLYGON":
                fail(f"{where}: polygon special wires are not read")
            elif key == "VIA":
                turned = values[1] in ORIENTATIONS
                orientation = values[1] if turned else "N"
                points = coordinates(values[2 if turned else 1 :], where)
                for x, y in zip(points[::2], points[1::2]):
                    self.via(net, values[0], x, y, orientation, where)

    def read_path(self, net, values, where):
        layer = values[0]
        width = round(number(values[1], where))
        index = 2
        last = None
        extension = None
        while index < len(values):
            word = values[index]
            if word == "NEW":
                layer = values[index + 1]
                width = round(number(values[index + 2], where))
                last = None
                index += 3
            elif word == "MASK":
                index += 2
            elif word == "(":
                end = values.index(")", index)
                point_values = values[index + 1 : end]
                x = last[0] if point_values[0] == "*" else round(number(point_values[0], where))
                y = last[1] if point_values[1] == "*" else round(number(point_values[1], where))
                reach = round(number(point_values[2], where)) if len(point_values) > 2 else width / 2
                if last is not None and width > 0:
                    if last[0] != x and last[1] != y:
                        fail(f"{where}: diagonal special wire on {layer} at {point(x, y, self.library.dbu)}")
                    self.wire(net, layer, path_rect(last, (x, y), width / 2, extension, reach))
                last = (x, y)
                extension = reach
                index = end + 1
            else:
                orientation = "N"
                index += 1
                if index < len(values) and values[index] in ORIENTATIONS:
                    orientation = values[index]
                    index += 1
                columns = rows = 1
                step_x = step_y = 0
                if index < len(values) and values[index] == "DO":
                    columns = int(values[index + 1])
                    rows = int(values[index + 3])
                    step_x = round(number(values[index + 5], where))
                    step_y = round(number(values[index + 6], where))
                    index += 7
                if last is None:
                    fail(f"{where}: via {word} has no location")
                for column in range(columns):
                    for row in range(rows):
                        x = last[0] + column * step_x
                        y = last[1] + row * step_y
                        self.via(net, word, x, y, orientation, where)

    def connect(self):
        masters = self.library.masters
        for net, connections in self.connections.items():
            for instance, pin in connections:
                if instance == "PIN":
                    for layer, rect in self.pins.get(pin, ()):
                        self.wire(net, layer, rect)
                    continue
                if instance == "*":
                    placements = self.components.values()
                elif instance in self.components:
                    placements = [self.components[instance]]
                else:
                    continue
                for name, x, y, orientation in placements:
                    (width, height), pins = masters[name]
                    if pin not in pins:
                        continue
                    if isinstance(pins[pin], str):
                        fail(pins[pin])
                    for layer, rect in pins[pin]:
                        self.wire(net, layer, shift(orient(rect, orientation, width, height), x, y))
        self.components = {}
        self.pins = {}


def options(tokens):
    groups = []
    for word in tokens:
        if word == "+":
            groups.append([])
        elif groups:
            groups[-1].append(word)
    return [(group[0], group[1:]) for group in groups if group]


def coordinates(values, where):
    return [round(number(word, where)) for word in values if word not in ("(", ")")]


def statements(text, section, path):
    tokens = []
    for line in text:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "END" and words[1:2] == [section]:
            if tokens:
                fail(f"{path}: {section} ends inside a statement")
            return
        for word in words:
            if word.endswith(";"):
                if word != ";":
                    tokens.append(word[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    fail(f"{path} ends inside {section}")


def path_rect(start, end, half_width, start_extension, end_extension):
    (x1, y1), (x2, y2) = start, end
    if (x1, y1) > (x2, y2):
        (x1, y1), (x2, y2) = (x2, y2), (x1, y1)
        start_extension, end_extension = end_extension, start_extension
    if y1 == y2:
        return (x1 - start_extension, y1 - half_width, x2 + end_extension, y2 + half_width)
    return (x1 - half_width, y1 - start_extension, x2 + half_width, y2 + end_extension)


def def_units(path):
    with open_text(path) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return number(words[3], path)
            if words and words[0] in SECTIONS:
                break
    fail(f"{path} gives no UNITS DISTANCE MICRONS")


class Tally:
    def __init__(self, unit, limit):
        self.unit = unit
        self.limit = limit
        self.count = 0
        self.worst = None
        self.over = 0

    def add(self, density, location):
        self.count += 1
        if self.worst is None or density > self.worst[0]:
            self.worst = (density, location)
        if density > self.limit:
            self.over += 1


class Results:
    def __init__(self, report):
        self.report = report
        self.tallies = {}
        self.offenders = []
        self.missing = {}
        self.examples = []

    def add(self, net, layer, unit, limit, density, ends, current, size):
        x0, y0, x1, y1 = ends
        location = f"({(x0 + x1) / 2:.3f}, {(y0 + y1) / 2:.3f})"
        if (net, layer) not in self.tallies:
            self.tallies[net, layer] = Tally(unit, limit)
        self.tallies[net, layer].add(density, location)
        ratio = density / limit
        if ratio > 1:
            detail = f"{size:g} um wide" if unit == "mA/um" else plural(size, "cut")
            entry = (ratio, f"{net} {layer} {density:.4g} {unit} at {location}, {detail}")
            if len(self.offenders) < OFFENDERS:
                heapq.heappush(self.offenders, entry)
            elif entry > self.offenders[0]:
                heapq.heapreplace(self.offenders, entry)
        if self.report:
            self.report.write(
                f"{net} {layer} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} {current:.4e} {size:g} {density:.4e} "
                f"{limit:g} {100 * ratio:.2f}\n"
            )

    def lack(self, noun, kind, text):
        self.missing[noun, kind] = self.missing.get((noun, kind), 0) + 1
        if len(self.examples) < OFFENDERS:
            self.examples.append(f"{noun} {kind}: {text}")


def point(x, y, dbu):
    return f"({x / dbu:.3f}, {y / dbu:.3f})"


def clip(rect, x0, y0, x1, y1):
    low, high = 0.0, 1.0
    for start, delta, lower, upper in ((x0, x1 - x0, rect[0], rect[2]), (y0, y1 - y0, rect[1], rect[3])):
        if delta == 0:
            if not lower <= start <= upper:
                return None
            continue
        enter, leave = sorted(((lower - start) / delta, (upper - start) / delta))
        low = max(low, enter)
        high = min(high, leave)
    return (low, high) if low <= high else None


def narrowest(index, x0, y0, x1, y1):
    # The width is taken across the segment, from the narrowest shape that holds all of it, so a segment at a
    # junction takes the narrower wire. A segment that no single shape holds, as from one cell's supply pin across
    # the rail to another's, takes the narrowest shape along its length.
    horizontal = abs(x1 - x0) > abs(y1 - y0)
    spans = []
    for rect in index.overlap(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)):
        span = clip(rect, x0, y0, x1, y1)
        if span:
            spans.append((span[0], span[1], rect[3] - rect[1] if horizontal else rect[2] - rect[0]))
    whole = [span[2] for span in spans if span[0] == 0.0 and span[1] == 1.0]
    if whole:
        return min(whole)
    reach = 0.0
    for low, high, across in sorted(spans):
        if low > reach:
            return None
        reach = max(reach, high)
    if reach < 1.0:
        return None
    return min(across for low, high, across in spans if high > low)


def lines(reader, path):
    try:
        yield from reader
    except (csv.Error, UnicodeDecodeError) as error:
        fail(f"{path}: {error}")


def check(path, net, design, library, scale, results):
    dbu = library.dbu
    shapes = design.shapes
    placed = design.placed
    flows = {}
    rows = 0
    with open_text(path) as text:
        with open(path, "rb") as raw:
            raw.seek(-1, os.SEEK_END)
            if raw.read() != b"\n":
                fail(f"{path} does not end in a newline, so its last row may be cut short")
        reader = lines(csv.reader(text), path)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            fail(f"{path}: header is not {','.join(HEADER)}")
        for count, fields in enumerate(reader, 2):
            where = f"{path}:{count}"
            if len(fields) != 7:
                fail(f"{where}: {len(fields)} fields, 7 expected")
            rows += 1
            first, second = fields[0].strip(), fields[3].strip()
            x0, y0, x1, y1 = (round(number(fields[index], where) * dbu) for index in (1, 2, 4, 5))
            current = abs(number(fields[6], where)) * scale * 1e3

            # wire segment
            if first == second:
                if first not in library.routing:
                    fail(f"{where}: {first} is not a routing layer of the LEF")
                limit = library.limits.get(first)
                if limit is None:
                    fail(f"{where}: the LEF gives no DCCURRENTDENSITY AVERAGE value for {first}")
                index = shapes.get((net, first))
                width = narrowest(index, x0, y0, x1, y1) if index else None
                if not width:
                    place = f"{point(x0, y0, dbu)}-{point(x1, y1, dbu)}"
                    results.lack("segment", "off the supply wires", f"{net} {first} {place}")
                    continue
                ends = (x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu)
                results.add(net, first, "mA/um", limit, current / (width / dbu), ends, current, width / dbu)
                continue

            # via
            cut = library.cuts.get((first, second))
            if cut is None:
                fail(f"{where}: {first} and {second} are not adjacent routing layers")
            if library.limits.get(cut) is None:
                fail(f"{where}: the LEF gives no DCCURRENTDENSITY AVERAGE value for {cut}")
            index = placed.get((net, cut))
            found = (index.find(x0, y0) + index.find(x1, y1)) if index else []
            if not found:
                results.lack("via row", "at no via", f"{net} {cut} {point(x0, y0, dbu)}-{point(x1, y1, dbu)}")
                continue
            nearest = None
            for item in found:
                x, y = design.instances[item[4]][:2]
                distance = min((x - x0) ** 2 + (y - y0) ** 2, (x - x1) ** 2 + (y - y1) ** 2)
                if nearest is None or distance < nearest[0]:
                    nearest = (distance, item[4])
            # a row is a whole via, or a share of one where the analysis split a large array
            flows[nearest[1]] = flows.get(nearest[1], 0.0) + current
    if rows == 0:
        fail(f"{path} has no rows")

    # Each via is a connection of its own in the analysis, so a via without a row means a file cut short at a line
    # end, or vias merged by the analysis whose cuts cannot be told apart.
    for serial, instance in enumerate(design.instances):
        if instance[4] == net and serial not in flows:
            place = point(instance[0], instance[1], dbu)
            results.lack("via", "of the DEF without a row", f"{net} {instance[3]} {place}")

    for chosen, total in flows.items():
        x, y, cuts, cut, net = design.instances[chosen]
        ends = (x / dbu, y / dbu, x / dbu, y / dbu)
        results.add(net, cut, "mA/cut", library.limits[cut], total / cuts, ends, total, cuts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="technology LEF with the DCCURRENTDENSITY limits")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of placed masters with supply pins")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--current", action="append", required=True, help="NET.current.csv of analyze_power_grid")
    parser.add_argument("--report", help="file for every segment and via checked")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every current")
    args = parser.parse_args()
    if not (math.isfinite(args.scale) and args.scale > 0):
        fail(f"scale {args.scale} is not a positive number")

    for path in [args.lef, args.def_file] + args.macro_lef + args.current:
        open_text(path).close()

    nets = {}
    for path in args.current:
        found = re.fullmatch(r"(.+)\.current\.csv", os.path.basename(path))
        if not found:
            fail(f"{path} is not named NET.current.csv")
        if found.group(1) in nets:
            fail(f"two current files for {found.group(1)}")
        nets[found.group(1)] = path

    library = Library(def_units(args.def_file))
    for path in [args.lef] + args.macro_lef:
        try:
            library.read(path)
        except (IndexError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
    library.finish()
    design = Design(library, nets)
    try:
        design.read(args.def_file)
    except (IndexError, ValueError, TypeError) as error:
        fail(f"cannot read {args.def_file}: {error}")

    # check
    report = None
    if args.report:
        try:
            report = open(args.report, "w")
        except OSError as error:
            fail(f"cannot write {args.report}: {error.strerror}")
        # a via's two points are its centre, its size is its number of cuts and its current the sum of its rows
        report.write("net layer x0 y0 x1 y1 current_mA width_um_or_cuts density limit ratio_%\n")
    results = Results(report)
    for net, path in nets.items():
        check(path, net, design, library, args.scale, results)
    if report:
        report.close()
    tallies = results.tallies

    # table
    order = {layer: index for index, layer in enumerate(library.layers)}
    print(f"{'net':6} {'layer':10} {'checked':>8} {'worst':>10} {'limit':>6} {'unit':7} {'ratio':>8}  location")
    for net, layer in sorted(tallies, key=lambda key: (key[0], order[key[1]])):
        tally = tallies[(net, layer)]
        density, location = tally.worst
        print(
            f"{net:6} {layer:10} {tally.count:8} {density:10.4g} {tally.limit:6g} {tally.unit:7} "
            f"{100 * density / tally.limit:7.2f}%  {location}"
        )
    if args.scale != 1:
        print(f"currents scaled by {args.scale:g}")

    problems = []
    for text in results.examples:
        print(text)
    for (noun, kind), count in results.missing.items():
        problems.append(f"{plural(count, noun)} {kind}")
    segments = sum(tally.over for tally in tallies.values() if tally.unit == "mA/um")
    vias = sum(tally.over for tally in tallies.values() if tally.unit == "mA/cut")
    if segments or vias:
        for ratio, text in sorted(results.offenders, reverse=True):
            print(f"  {100 * ratio:.1f}% {text}")
        problems.insert(0, f"{plural(segments, 'segment')} and {plural(vias, 'via')} over the limit")
    if problems:
        fail(", ".join(problems))
    checked = sum(tally.count for tally in tallies.values())
    print(f"PASS current density: {checked} segments and vias within the limits")


if __name__ == "__main__":
    main()
