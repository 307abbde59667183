#!/usr/bin/env python3
"""Fan-in cones of the ECO's changed points in the resynthesized netlist, as lists for the layout stage.

Each cone runs back to registers, macro outputs and input ports, which the routed database already holds. A point
whose cone reaches a register that only the new netlist has is changed too, although equivalence leaves it out.
"""
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
CLOCK_PINS = {"CLK", "GATE_N"}


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    ports = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            line = line.rstrip()
            match = re.match(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+);", line)
            if match:
                direction, _, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        ports[f"{name}[{bit}]"] = direction
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = unescape(match.group(2))
                cells[current] = {"master": match.group(1), "pins": {}}
                continue
            if current is None:
                continue
            match = PIN.match(line)
            if match:
                net = match.group(2).strip()
                if net:
                    cells[current]["pins"][match.group(1)] = unescape(net)
            elif line.strip() == ");":
                current = None
    return cells, ports


def kind_of(master):
    if not master.startswith("sg13g2_"):
        return "macro"
    if re.search(r"_(s?dfrbpq|s?dfrbp|dllrq|dlhq|dlhrq)_", master):
        return "register"
    if re.search(r"_s?lgcp_", master):
        return "gate"
    if re.search(r"_tie(hi|lo)$", master):
        return "tie"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--points", required=True, help="new registers and changed points")
    parser.add_argument("--prefix", default="eco1_", help="name prefix of the copied gates and their nets")
    parser.add_argument("--output", required=True, help="Tcl script of lists for the layout stage")
    args = parser.parse_args()

    cells, ports = read_netlist(args.netlist)
    drivers = {}
    loads = defaultdict(list)
    for name, cell in cells.items():
        kind = kind_of(cell["master"])
        for pin, net in cell["pins"].items():
            is_output = pin in OUTPUT_PINS or (kind == "macro" and re.match(r"^[AB]_DOUT", pin))
            if is_output:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    new_registers = []
    changed = set()
    with open(args.points) as points:
        for line in points:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "new" and len(words) == 2:
                new_registers.append(words[1])
            elif words[0] == "changed" and len(words) == 3:
                changed.add((words[1], words[2]))
            else:
                sys.exit(f"eco cones: unread line in {args.points}: {line.strip()}")
    for name in new_registers:
        if name not in cells or kind_of(cells[name]["master"]) != "register":
            sys.exit(f"eco cones: new register {name} is not a register of {args.netlist}")
    for name, pin in changed:
        if name not in cells or pin not in cells[name]["pins"]:
            sys.exit(f"eco cones: changed point {name}/{pin} is not in {args.netlist}")

    # points whose cones reach a new register, through logic only
    reached = set()
    stack = [cells[name]["pins"]["Q"] for name in new_registers]
    seen_nets = set(stack)
    while stack:
        net = stack.pop()
        if ports.get(net) == "output":
            reached.add(("port", net))
        for name, pin in loads[net]:
            kind = kind_of(cells[name]["master"])
            if kind == "logic":
                for out_pin, out_net in cells[name]["pins"].items():
                    if out_pin in OUTPUT_PINS and out_net not in seen_nets:
                        seen_nets.add(out_net)
                        stack.append(out_net)
            elif pin not in CLOCK_PINS:
                reached.add((name, pin))
    points = set(changed)
    for point in reached:
        if point[0] == "port":
            sys.exit(f"eco cones: output {point[1]} changes, and this stage moves no port")
        if point[0] not in new_registers:
            points.add(point)

    # cones back to registers, macros and input ports; new registers take their clock and reset from a sibling
    copied = {}
    boundary = {}
    connections = []

    def cone(net):
        if net in boundary or net in copied.values():
            return
        if ports.get(net) == "input":
            boundary[net] = ("port", net, "")
            return
        if net not in drivers:
            sys.exit(f"eco cones: net {net} has no driver")
        name, pin = drivers[net]
        kind = kind_of(cells[name]["master"])
        if kind in ("register", "macro", "gate"):
            if name in new_registers:
                return
            boundary[net] = (kind, name, pin)
            return
        if name in copied:
            return
        copied[name] = net
        for in_pin, in_net in cells[name]["pins"].items():
            connections.append((args.prefix + name, in_pin, in_net))
            if in_pin not in OUTPUT_PINS:
                cone(in_net)

    for name, pin in sorted(points):
        cone(cells[name]["pins"][pin])
    siblings = {}
    for name in new_registers:
        for pin, net in cells[name]["pins"].items():
            if pin == "Q":
                connections.append((name, pin, net))
            elif pin not in ("CLK", "RESET_B"):
                connections.append((name, pin, net))
                cone(net)
        clock = cells[name]["pins"].get("CLK")
        reset = cells[name]["pins"].get("RESET_B")
        reset_kind = kind_of(cells[drivers[reset][0]]["master"]) if reset in drivers else "port"
        best = None
        for other, cell in cells.items():
            if other in new_registers or kind_of(cell["master"]) != "register":
                continue
            if cell["pins"].get("CLK") != clock:
                continue
            other_reset = cell["pins"].get("RESET_B")
            same_reset = other_reset == reset or (
                reset_kind == "tie" and other_reset in drivers
                and cells[drivers[other_reset][0]]["master"] == cells[drivers[reset][0]]["master"])
            if not same_reset:
                continue
            prefix = 0
            while prefix < min(len(name), len(other)) and name[prefix] == other[prefix]:
                prefix += 1
            if best is None or prefix > best[0]:
                best = (prefix, other)
        if best is None:
            sys.exit(f"eco cones: no register shares the clock and reset of {name}")
        siblings[name] = best[1]

    with open(args.output, "w") as out:
        out.write(f"# generated by eco/cones.py from {args.netlist} and {args.points}; do not edit\n")
        out.write("set eco_cells {\n")
        for name in sorted(copied):
            out.write(f"  {{{args.prefix}{name} {cells[name]['master']}}}\n")
        out.write("}\nset eco_registers {\n")
        for name in new_registers:
            out.write(f"  {{{{{name}}} {cells[name]['master']} {{{siblings[name]}}}}}\n")
        out.write("}\nset eco_boundary {\n")
        for net in sorted(boundary):
            kind, name, pin = boundary[net]
            out.write(f"  {{{{{net}}} {kind} {{{name}}} {pin or '{}'}}}\n")
        out.write("}\nset eco_connections {\n")
        for name, pin, net in connections:
            out.write(f"  {{{{{name}}} {pin} {{{net}}}}}\n")
        out.write("}\nset eco_points {\n")
        for name, pin in sorted(points):
            out.write(f"  {{{{{name}}} {pin} {{{cells[name]['pins'][pin]}}}}}\n")
        out.write("}\n")
    print(f"eco cones: {len(new_registers)} new registers, {len(points)} changed points, {len(copied)} gates, "
          f"{len(boundary)} boundary nets")
    for name, pin in sorted(points):
        print(f"eco cones: point {name}/{pin}")


if __name__ == "__main__":
    main()
