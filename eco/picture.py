#!/usr/bin/env python3
"""Picture of a metal-only ECO: cell density in grey, memories in blue, spares, and the ECO's nets as routed."""
import argparse
import re
import subprocess
import tempfile

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="the ECO's final DEF")
parser.add_argument("--spares", required=True, help="table of used spares written by the ECO stage")
parser.add_argument("--nets", required=True, help="table of new and changed nets written by the ECO stage")
parser.add_argument("--macro-lef", required=True)
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--output", required=True)
args = parser.parse_args()

size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(args.macro_lef).read())
macro_size = (float(size.group(1)), float(size.group(2)))
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def table(path):
    rows = [line.rstrip("\n").split("\t") for line in open(path) if line.strip() and not line.startswith("#")]
    if len(rows) < 2:
        raise SystemExit(f"picture: no rows in {path}")
    header = rows[0]
    return [dict(zip(header, row)) for row in rows[1:]]


used = {row["spare"] for row in table(args.spares)}
drawn = {row["net"] for row in table(args.nets) if row["status"] == "new"}

die = None
units = 1000
cells = {}
wires = {}
section = None
net = None
for line in open(args.def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [int(n) for n in re.findall(r"-?\d+", line)]
        die = (numbers[2] / units, numbers[3] / units)
    elif re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS)\b", line):
        section = line.split()[0]
    elif line.startswith("END "):
        section = None
    elif section == "COMPONENTS":
        match = COMPONENT.match(line)
        if match:
            name, master, x, y, orient = match.groups()
            cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    elif section == "NETS":
        start = re.match(r"^\s*-\s+(\S+)", line)
        if start:
            net = start.group(1).replace("\\", "")
        if net in drawn and re.search(r"\b(ROUTED|NEW)\b", line):
            points = []
            x = y = None
            for px, py in POINT.findall(line):
                x = x if px == "*" else int(px) / units
                y = y if py == "*" else int(py) / units
                points.append((x, y))
            wires.setdefault(net, []).append(points)
if die is None:
    raise SystemExit(f"picture: no DIEAREA in {args.def_file}")
missing = sorted(used - set(cells)) + sorted(drawn - set(wires))
if missing or not used:
    raise SystemExit(f"picture: {len(missing)} listed cells or nets not in {args.def_file}, such as {missing[:3]}")

width = args.width
scale = width / die[0]
height = int(die[1] * scale)
density = [[0] * width for _ in range(height)]
image = bytearray(width * height * 3)


def pixel(x, y):
    return min(width - 1, max(0, int(x * scale))), min(height - 1, max(0, height - 1 - int(y * scale)))


def paint(column, row, color):
    if 0 <= row < height and 0 <= column < width:
        image[3 * (row * width + column):3 * (row * width + column) + 3] = bytes(color)


for name, (master, x, y, orient) in cells.items():
    if master.startswith("sg13g2_") and not re.search(r"_(fill|decap|antenna)", master):
        column, row = pixel(x, y)
        density[row][column] += 1
peak = max(max(row) for row in density) or 1
for row in range(height):
    for column in range(width):
        grey = int(40 + 120 * density[row][column] / peak) if density[row][column] else 0
        paint(column, row, (grey, grey, grey))

for name, (master, x, y, orient) in cells.items():
    if master.startswith("RM_IHPSG13"):
        w, h = macro_size if orient in ("N", "S", "FN", "FS") else macro_size[::-1]
        left, top = pixel(x, y + h)
        right, bottom = pixel(x + w, y)
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                paint(column, row, (40, 60, 150))


def mark(x, y, color, radius):
    column, row = pixel(x, y)
    for dy in range(-radius, radius + 1):
        for dx in range(-radius, radius + 1):
            if dx * dx + dy * dy <= radius * radius:
                paint(column + dx, row + dy, color)


def line(start, end, color):
    (x0, y0), (x1, y1) = pixel(*start), pixel(*end)
    steps = max(abs(x1 - x0), abs(y1 - y0), 1)
    for step in range(steps + 1):
        paint(round(x0 + (x1 - x0) * step / steps), round(y0 + (y1 - y0) * step / steps), color)


spares = [name for name in cells if name.startswith("spare_") and "_tie_" not in name]
for name in spares:
    if name not in used:
        mark(*cells[name][1:3], (0, 150, 80), 1)
for segments in wires.values():
    for points in segments:
        for start, end in zip(points, points[1:]):
            line(start, end, (255, 230, 0))
for name in used:
    mark(*cells[name][1:3], (255, 40, 40), 3)

with tempfile.NamedTemporaryFile(suffix=".ppm") as raw:
    raw.write(f"P6 {width} {height} 255\n".encode() + bytes(image))
    raw.flush()
    subprocess.run(["convert", raw.name, "(", "-size", f"{width}x24", "xc:black", "-font", "DejaVu-Sans",
                    "-pointsize", "12", "-fill", "#ff2828", "-annotate", "+8+17", f"{len(used)} spares used",
                    "-fill", "#ffe600", "-annotate", "+150+17", f"{len(wires)} new nets as routed",
                    "-fill", "#00a050", "-annotate", "+330+17", f"{len(spares) - len(used)} spares left",
                    "-fill", "#a0a0a0", "-annotate", "+480+17", "cell density; memories in blue", ")", "-append",
                    "-colors", "32", "-strip", f"PNG8:{args.output}"], check=True)
print(f"picture: {args.output}, {len(used)} used spares and {len(wires)} new nets marked")
