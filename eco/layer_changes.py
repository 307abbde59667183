#!/usr/bin/env python3
"""Nets and mask layers that a metal-only change touched, read from the start's and the change's DEF, for the run
record. Whether the change kept the base layers is the sign-off's frozen check."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF of the layout as taped out")
parser.add_argument("--eco", required=True, help="DEF of the changed layout")
parser.add_argument("--tech-lef", required=True)
args = parser.parse_args()


def read_tech(path):
    layers, vias = [], {}
    via, text = None, open(path).read()
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layers.append(words[1])
        elif words[0].upper() == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif via is not None and words[0] == "LAYER":
            vias[via].append(words[1])
        elif via is not None and words[0].upper() == "END" and words[1:] == [via]:
            via = None
    return layers, vias


def statements(lines):
    words = []
    for line in lines:
        words.extend(line.replace(";", " ; ").split())
        while ";" in words:
            end = words.index(";")
            yield words[:end]
            words = words[end + 1:]


def read_def(path, vias):
    sections, current, header = {}, None, []
    for line in open(path):
        if line.startswith("#"):
            continue
        match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|VIAS)\s+\d+", line)
        if match:
            current = match.group(1)
            sections[current] = []
            continue
        if current and line.startswith("END " + current):
            current = None
            continue
        if current:
            sections[current].append(line)
        elif re.match(r"^(DIEAREA|ROW|TRACKS|GCELLGRID)\b", line):
            header.append(line)
    for words in statements(sections.get("VIAS", [])):
        if words and words[0] == "-":
            if "LAYERS" in words:
                at = words.index("LAYERS")
                vias[words[1]] = words[at + 1:at + 4]
            else:
                vias[words[1]] = [words[at + 1] for at, word in enumerate(words) if word == "RECT"]
    cells = {}
    for words in statements(sections["COMPONENTS"]):
        if not words or words[0] != "-":
            continue
        place = None
        for status in ("PLACED", "FIXED", "COVER", "UNPLACED"):
            if status in words:
                at = words.index(status)
                place = (status,) if status == "UNPLACED" else (status, words[at + 2], words[at + 3], words[at + 5])
        cells[words[1]] = (words[2],) + (place or ("none",))
    nets = {name: read_net(words) for name, words in
            ((words[1], words) for words in statements(sections["NETS"]) if words and words[0] == "-")}
    return header, sections.get("PINS", []), sections["SPECIALNETS"], cells, nets


def read_net(words):
    pins, shapes = set(), set()
    at = 2
    while at < len(words) and words[at] == "(":
        pins.add((words[at + 1], words[at + 2]))
        at += 4
    layer, last = None, None
    while at < len(words):
        word = words[at]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and at + 1 < len(words):
            layer, last = words[at + 1], None
            at += 2
        elif word == "(" and layer:
            x, y = words[at + 1], words[at + 2]
            point = (last[0] if x == "*" else x, last[1] if y == "*" else y)
            if last is not None:
                shapes.add((layer, last, point))
            last = point
            at = words.index(")", at) + 1
        elif word == "RECT":
            shapes.add((layer, last, tuple(words[at + 2:at + 6])))
            at += 7
        elif word in ("+", "MASK", "SHAPE", "STYLE", "TAPER", "TAPERRULE", "VIRTUAL", "USE", "SIGNAL", "CLOCK",
                      "WEIGHT", "SOURCE", "NONDEFAULTRULE") or re.match(r"^-?\d+$", word):
            at += 1
        elif layer:
            shapes.add((word, last))
            at += 1
        else:
            at += 1
    return pins, shapes


layers, vias = read_tech(args.tech_lef)
start_header, start_pins, start_power, start_cells, start_nets = read_def(args.start, vias)
eco_header, eco_pins, eco_power, eco_cells, eco_nets = read_def(args.eco, vias)
if not start_nets or not eco_nets:
    sys.exit(f"layer changes: no nets read from {args.start if not start_nets else args.eco}")


def shape_layers(shape):
    name = shape[0]
    return vias.get(name, [name])


changed_pins, changed_wires, mask_layers = [], [], set()
for name, (pins, shapes) in eco_nets.items():
    start_pins_of, start_shapes = start_nets.get(name, (set(), set()))
    if pins != start_pins_of:
        changed_pins.append(name)
    if shapes != start_shapes:
        changed_wires.append(name)
        for shape in shapes ^ start_shapes:
            mask_layers.update(shape_layers(shape))
removed = [name for name in start_nets if name not in eco_nets]
order = sorted(mask_layers, key=lambda layer: layers.index(layer) if layer in layers else len(layers))
print(f"layer changes: {len(eco_nets)} nets, {len(changed_pins)} with new or changed pins, {len(changed_wires)} with "
      f"changed wires, {len(removed)} removed")
print(f"layer changes: mask layers that differ: {' '.join(order) if order else 'none'}")
print(f"layer changes: supply grid {'the same' if start_power == eco_power else 'changed'}, pins "
      f"{'the same' if start_pins == eco_pins else 'changed'}")
