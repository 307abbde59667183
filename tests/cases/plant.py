#!/usr/bin/env python3
"""Plants a fault in a copy of a built file, for the sign-off run's faults check to show an own check failing."""
import argparse
import re
import sys


def fail(message):
    print(f"plant: {message}", flush=True)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def move(args):
    # a placed component of a DEF, by its name without escapes or the synthesis suffix, moved east by dx microns
    text = read(args.file)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{args.file} has no UNITS line")
    pattern = re.compile(r"^(\s*- (\S+) \S+ \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))", re.M)
    for found in pattern.finditer(text):
        name = found.group(2).replace("\\", "")
        if name == args.name or name.startswith(args.name + "$"):
            break
    else:
        fail(f"no placed component {args.name} in {args.file}")
    x = int(found.group(3)) + round(args.dx * int(units.group(1)))
    text = text[:found.start()] + f"{found.group(1)}{x} {found.group(4)}{found.group(5)}" + text[found.end():]
    write(args.file, text)
    print(f"plant: {name} moved {args.dx:g} um east in {args.file}")


def tie(args):
    # the scan data input of one flop of a netlist tied low, which cuts its chain there
    text = read(args.file)
    pattern = re.compile(r"\.SCD\([^()]*\)")
    found = list(pattern.finditer(text))
    if len(found) <= args.index:
        fail(f"{args.file} has {len(found)} scan data inputs, none at index {args.index}")
    hit = found[args.index]
    write(args.file, text[:hit.start()] + ".SCD(1'b0)" + text[hit.end():])
    print(f"plant: scan data input {args.index} of {args.file} tied low, was {hit.group(0)}")


def scale(args):
    # every current of a supply analysis's current file multiplied by a factor
    lines = read(args.file).splitlines(keepends=True)
    if not lines:
        fail(f"{args.file} is empty")
    out = [lines[0]]
    for number, line in enumerate(lines[1:], start=2):
        fields = line.rstrip("\n").split(",")
        try:
            fields[-1] = repr(float(fields[-1]) * args.factor)
        except ValueError:
            fail(f"{args.file}:{number}: '{fields[-1]}' is not a number")
        out.append(",".join(fields) + "\n")
    write(args.file, "".join(out))
    print(f"plant: {len(out) - 1} currents of {args.file} scaled by {args.factor:g}")


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("move", help="move a DEF component east")
command.add_argument("file")
command.add_argument("name")
command.add_argument("dx", type=float)
command.set_defaults(run=move)
command = commands.add_parser("tie", help="tie one scan data input low")
command.add_argument("file")
command.add_argument("index", type=int)
command.set_defaults(run=tie)
command = commands.add_parser("scale", help="scale the currents of a current file")
command.add_argument("file")
command.add_argument("factor", type=float)
command.set_defaults(run=scale)
args = parser.parse_args()
args.run(args)
