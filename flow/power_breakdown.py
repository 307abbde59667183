#!/usr/bin/env python3
"""Sign-off power of a layout by class and by unit, with flow-inserted cells placed by the cells they drive."""
import argparse
import csv
import json
import math
import os
import re
import sys
from collections import Counter

CLASSES = [
    ("macro", "memories"),
    ("clock", "clock tree"),
    ("sequential", "sequential"),
    ("combinational", "combinational"),
    ("pad", "pads"),
]
KINDS = ["internal", "switching", "leakage"]
TOLERANCE_MW = 0.05
LEADING_UNITS = ["u_stats memories", "u_stats", "u_analysis", "u_regs", "u_table", "u_config_sync"]
TOP_LEVEL = "top level"


def fail(message):
    print(f"FAIL power breakdown: {message}", flush=True)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not text.strip():
        fail(f"{path} is empty")
    return text


def plain(name):
    return name.replace("\\", "")


def is_named(name):
    return "." in name


def unit_of(name):
    parts = name.split(".")
    if parts[0].startswith("gen_lane[") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def unit_order(units):
    lanes = sorted((unit for unit in units if unit.startswith("gen_lane[")),
                   key=lambda unit: int(re.search(r"\[(\d+)\]", unit)[1]))
    others = sorted(unit for unit in units if unit not in lanes and unit not in LEADING_UNITS and unit != TOP_LEVEL)
    return lanes + LEADING_UNITS + others + [TOP_LEVEL]


def origin_of(name):
    # the name that the flow step gave the cell, without its counter
    if name.startswith("clkbuf_"):
        return "clock tree buffers"
    prefix = ""
    if found := re.match(r"eco\d+_(.*)", name):
        prefix, name = "ECO ", found[1]
    if re.fullmatch(r"_\d+_", name):
        return prefix + "synthesis logic"
    return prefix + (re.sub(r"(_*\d+)+_*$", "", name) or name)


# power table and groups

def read_instances(path):
    lines = read_text(path).splitlines()
    header = lines[0].split("\t")
    expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if header != expected:
        fail(f"{path}: header {header}, expected {expected}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path} line {number}: {len(fields)} fields, expected 6")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path} line {number}: a power that is not a number")
        if not all(math.isfinite(value) for value in values):
            fail(f"{path} line {number}: a power that is not finite")
        if fields[0] in rows:
            fail(f"{path} line {number}: {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"{path} lists no instances")
    return rows


def read_groups(path):
    # The sign-off lists the registers first and the clock drivers after them, and the later label wins, so a
    # register that drives a clock counts as clock. Macros and pads are labelled afterwards from the LEF.
    groups = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", read_text(path), re.M):
        groups[name] = group
    if not groups:
        fail(f"{path} has no GROUP lines, so the sign-off's grouping is not known")
    return groups


def read_figures(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures", {})
    wanted = ["power_mw"] + [f"{group}_power_mw" for group, _ in CLASSES] + [f"{kind}_power_mw" for kind in KINDS]
    if missing := [name for name in wanted if not isinstance(figures.get(name), (int, float))]:
        fail(f"{path} has no figure {', '.join(missing)}")
    return report.get("name", "?"), report.get("top", "?"), figures


# library and layout

def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"class": "", "outputs": set(), "inputs": set()})
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
                master["inputs"].add(pin)
            elif words[0] == "DIRECTION" and pin is not None:
                master["inputs"].discard(pin)
                (master["outputs"] if words[1] in ("OUTPUT", "INOUT") else master["inputs"]).add(pin)
            elif words[0] == "USE" and pin is not None and words[1].rstrip(";") in ("POWER", "GROUND"):
                master["inputs"].discard(pin)
                master["outputs"].discard(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in masters:
                master = pin = None
    if not masters:
        fail(f"no MACRO in {', '.join(paths)}")
    return masters


def read_def(path):
    components, outputs, nets = {}, set(), []
    section = None
    statement = None
    collecting = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[plain(words[1])] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    statement = words[1]
                if "DIRECTION" in words and words[words.index("DIRECTION") + 1] == "OUTPUT":
                    outputs.add(statement)
            elif section == "NETS":
                if words[0] == "-":
                    statement = []
                    nets.append(statement)
                    collecting = True
                    words = words[2:]
                if collecting:
                    text = " ".join(words)
                    cut = re.search(r"(^|\s)[+;]", text)
                    if cut:
                        text = text[:cut.start()]
                        collecting = False
                    statement.extend((plain(owner), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))
    if not components or not nets:
        fail(f"{path} has no COMPONENTS or NETS section")
    return components, outputs, nets


# attribution by connectivity

def attribute(components, masters, outputs, nets, unit_rank, sink_unit):
    # Every named instance and output port is a sink with one bit, the bits of a unit side by side, so a cell's
    # votes per unit are the counts of set bits in that unit's range of the sinks it reaches.
    sinks = sorted([(sink_unit[name], name) for name in components if name in sink_unit]
                   + [(TOP_LEVEL, f"PIN {port}") for port in outputs],
                   key=lambda sink: (unit_rank[sink[0]], sink[1]))
    bit = {name: index for index, (_, name) in enumerate(sinks)}
    ranges = {}
    for index, (unit, _) in enumerate(sinks):
        low, high = ranges.get(unit, (index, index))
        ranges[unit] = (low, index + 1)

    driven = {}
    touching = {}
    for net in nets:
        drivers, loads = [], 0
        flat_loads = []
        for owner, pin in net:
            if owner == "PIN":
                if pin in outputs:
                    loads |= 1 << bit[f"PIN {pin}"]
                continue
            if owner not in components:
                fail(f"a net connects {owner}, which is no component of the DEF")
            master = masters[components[owner]]
            if pin not in master["outputs"] and pin not in master["inputs"]:
                fail(f"the LEF of {components[owner]} has no signal pin {pin}, which {owner} connects")
            if pin in master["outputs"]:
                drivers.append(owner)
            elif owner in bit:
                loads |= 1 << bit[owner]
            else:
                flat_loads.append(owner)
        for owner, _ in net:
            if owner != "PIN" and owner not in bit:
                touching.setdefault(owner, []).append((loads, flat_loads))
        for owner in drivers:
            if owner not in bit:
                record = driven.setdefault(owner, [0, []])
                record[0] |= loads
                record[1].extend(flat_loads)

    reached = {}
    for start in driven:
        if start in reached:
            continue
        stack = [(start, iter(driven[start][1]))]
        reached[start] = None
        while stack:
            name, children = stack[-1]
            child = next(children, None)
            if child is None:
                stack.pop()
                total = driven[name][0]
                for load in driven[name][1]:
                    if reached.get(load) is not None:
                        total |= reached[load]
                reached[name] = total
            elif child in driven and child not in reached:
                # a loop through flat cells is cut where it closes, since its cells share one set of sinks
                reached[child] = None
                stack.append((child, iter(driven[child][1])))

    def vote(bits):
        if not bits:
            return TOP_LEVEL, False
        counts = [(((bits >> low) & ((1 << (high - low)) - 1)).bit_count(), -unit_rank[unit], unit)
                  for unit, (low, high) in ranges.items()]
        counts = sorted(count for count in counts if count[0])
        return counts[-1][2], len(counts) > 1

    units = {}
    shared = set()
    for name in components:
        if name in bit:
            continue
        if name in reached:
            bits = reached[name] or 0
        else:
            # a cell that drives nothing, such as an antenna diode, goes with the nets that it sits on
            bits = 0
            for loads, flat_loads in touching.get(name, []):
                bits |= loads
                for load in flat_loads:
                    bits |= reached.get(load) or 0
        units[name], split = vote(bits)
        if split:
            shared.add(name)
    return units, shared


# tables

def table(headings, rows):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    lines = []
    for row in [headings] + rows:
        cells = [str(value).ljust(width) if column == 0 else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    rule = "  ".join("-" * width for width in widths)
    return [lines[0], rule] + lines[1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="the sign-off run's power/instances.tsv")
    parser.add_argument("--groups", help="the sign-off run's power/clocks.log, beside instances.tsv by default")
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF of the same layout")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs, for pin directions and classes")
    parser.add_argument("--output", required=True)
    parser.add_argument("--csv")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    groups_path = args.groups or os.path.join(os.path.dirname(args.instances), "clocks.log")
    groups = read_groups(groups_path)
    design, top, figures = read_figures(args.report)
    masters = read_lef(args.lef)
    components, outputs, nets = read_def(args.def_path)

    # classes as the sign-off groups them
    problems = []
    if unknown := sorted({master for master in components.values() if master not in masters}):
        fail(f"no LEF gives the cells {', '.join(unknown[:5])}")
    for name, master in components.items():
        kind = masters[master]["class"]
        if kind == "BLOCK" or kind.startswith("BLOCK "):
            groups[name] = "macro"
        elif kind.startswith("PAD"):
            groups[name] = "pad"
    class_of = {name: groups.get(name, "combinational") for name in rows}
    if missing := sorted(set(components) - set(rows)):
        problems.append(f"{len(missing)} instances of the DEF have no power row ({', '.join(missing[:3])})")
    if extra := sorted(set(rows) - set(components)):
        problems.append(f"{len(extra)} power rows name no instance of the DEF ({', '.join(extra[:3])})")

    class_mw = Counter()
    class_count = Counter()
    kind_mw = Counter()
    for name, (_, internal, switching, leakage, total) in rows.items():
        class_mw[class_of[name]] += total * 1e3
        class_count[class_of[name]] += 1
        kind_mw.update({"internal": internal * 1e3, "switching": switching * 1e3, "leakage": leakage * 1e3})
    total_mw = sum(class_mw.values())

    checks = [(label, class_count[group], class_mw[group], figures[f"{group}_power_mw"]) for group, label in CLASSES]
    checks += [("total", len(rows), total_mw, figures["power_mw"])]
    checks += [(f"{kind} (kind)", "", kind_mw[kind], figures[f"{kind}_power_mw"]) for kind in KINDS]
    for label, _, found, reported in checks:
        if abs(found - reported) > TOLERANCE_MW:
            problems.append(f"{label} is {found:.3f} mW here and {reported:.3f} mW in report.json")

    # units by name, then by connectivity
    # A macro is shown on a row of its own, but its unit takes the votes of the cells that drive it, so the
    # memories' row holds the macros alone.
    sink_unit = {name: unit_of(name) for name in components if is_named(name)}
    named_unit = {name: f"{unit} memories" if groups.get(name) == "macro" else unit for name, unit in sink_unit.items()}
    unit_rank = {unit: rank for rank, unit in enumerate(unit_order(set(named_unit.values())))}
    flat_unit, shared = attribute(components, masters, outputs, nets, unit_rank, sink_unit)
    unit_of_instance = named_unit | flat_unit
    order = [unit for unit in unit_order(set(unit_of_instance.values())) if unit in set(unit_of_instance.values())]

    by_unit = {unit: Counter() for unit in order}
    connected = Counter()
    split = Counter()
    origins = Counter()
    origin_count = Counter()
    for name, row in rows.items():
        if name not in unit_of_instance:
            continue
        unit = unit_of_instance[name]
        by_unit[unit][class_of[name]] += row[4] * 1e3
        if name in flat_unit:
            by_unit[unit]["connectivity"] += row[4] * 1e3
            connected[class_of[name]] += row[4] * 1e3
            origins[origin_of(name)] += row[4] * 1e3
            origin_count[origin_of(name)] += 1
            if name in shared:
                split[class_of[name]] += row[4] * 1e3
                split["count"] += 1

    # report
    out = [f"Power of {design} ({top}) from {args.instances}", f"layout {args.def_path}", ""]
    rows_out = [[label, count, f"{found:.3f}", f"{reported:.3f}", f"{found - reported:+.4f}"]
                for label, count, found, reported in checks]
    out += table(["Class", "Instances", "mW", "report.json mW", "Difference"], rows_out) + [""]

    shown = [(group, label) for group, label in CLASSES if class_count[group]]
    unit_rows = []
    for unit in order:
        values = by_unit[unit]
        unit_total = sum(values[group] for group, _ in CLASSES)
        unit_rows.append([unit] + [f"{values[group]:.3f}" for group, _ in shown]
                         + [f"{unit_total:.3f}", f"{100 * unit_total / total_mw:.1f}", f"{values['connectivity']:.3f}"])
    unit_rows.append(["total"] + [f"{class_mw[group]:.3f}" for group, _ in shown]
                     + [f"{total_mw:.3f}", "100.0", f"{sum(connected.values()):.3f}"])
    headings = ["Unit"] + [f"{label} mW" for _, label in shown] + ["Total mW", "Share %", "By connectivity mW"]
    out += table(headings, unit_rows) + [""]

    moved = sum(connected.values())
    out.append(f"{len(flat_unit)} instances with flat names ({moved:.3f} mW, {100 * moved / total_mw:.1f}% of the total) "
               f"were given the unit of the named cells they drive.")
    out.append(f"Of these, {split['count']} ({sum(split[group] for group, _ in CLASSES):.3f} mW, {split['clock']:.3f} mW "
               f"of it clock tree) drive named cells of more than one unit and went to the unit with the most.")
    out += [""] + table(["Origin", "Instances", "mW"],
                        [[origin, origin_count[origin], f"{origins[origin]:.3f}"]
                         for origin in sorted(origins, key=lambda key: -origins[key])]) + [""]

    if problems:
        out += [f"FAIL power breakdown: {problem}" for problem in problems]
    else:
        out.append(f"PASS power breakdown: classes, kinds and total within {TOLERANCE_MW} mW of report.json")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out), flush=True)

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(headings)
            writer.writerows(unit_rows)
            writer.writerow([])
            writer.writerow(["Class", "Instances", "mW", "report.json mW", "Difference"])
            writer.writerows(rows_out)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
