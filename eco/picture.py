#!/usr/bin/env python3
"""Placed picture of an ECO layout: cell density in grey, the memories in blue, and the ECO's cells marked."""
import argparse
import re
import subprocess
import tempfile

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="the ECO's final DEF")
parser.add_argument("--start", required=True, help="the base design's final DEF, for the removed cells")
parser.add_argument("--cells", required=True, help="cell list written by the ECO stage")
parser.add_argument("--macro-lef", required=True)
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--output", required=True)
args = parser.parse_args()

size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(args.macro_lef).read())
macro_size = (float(size.group(1)), float(size.group(2)))
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    die = None
    units = 1000
    cells = {}
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        else:
            match = COMPONENT.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    if die is None:
        raise SystemExit(f"picture: no DIEAREA in {path}")
    return die, cells


die, cells = read_def(args.def_file)
_, start_cells = read_def(args.start)
added, removed = [], []
for line in open(args.cells):
    words = line.split()
    if words and words[0] == "added":
        added.append(words[1].replace("\\", ""))
    elif words and words[0] == "removed":
        removed.append(words[1].replace("\\", ""))
missing = [name for name in added if name not in cells] + [name for name in removed if name not in start_cells]
if missing or not added:
    raise SystemExit(f"picture: {len(missing)} listed cells not in the DEF files, such as {missing[:3]}")

width = args.width
scale = width / die[0]
height = int(die[1] * scale)
density = [[0] * width for _ in range(height)]
image = bytearray(width * height * 3)


def pixel(x, y):
    return min(width - 1, max(0, int(x * scale))), min(height - 1, max(0, height - 1 - int(y * scale)))


for name, (master, x, y, orient) in cells.items():
    if master.startswith("sg13g2_") and not re.search(r"_(fill|decap|antenna)", master):
        column, row = pixel(x, y)
        density[row][column] += 1
peak = max(max(row) for row in density) or 1
for row in range(height):
    for column in range(width):
        grey = int(40 + 160 * density[row][column] / peak) if density[row][column] else 0
        image[3 * (row * width + column):3 * (row * width + column) + 3] = bytes((grey, grey, grey))

for name, (master, x, y, orient) in cells.items():
    if master.startswith("RM_IHPSG13"):
        w, h = macro_size if orient in ("N", "S", "FN", "FS") else macro_size[::-1]
        left, top = pixel(x, y + h)
        right, bottom = pixel(x + w, y)
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                image[3 * (row * width + column):3 * (row * width + column) + 3] = bytes((40, 60, 150))


def mark(x, y, color, radius):
    column, row = pixel(x, y)
    for dy in range(-radius, radius + 1):
        for dx in range(-radius, radius + 1):
            if dx * dx + dy * dy <= radius * radius and 0 <= row + dy < height and 0 <= column + dx < width:
                offset = 3 * ((row + dy) * width + column + dx)
                image[offset:offset + 3] = bytes(color)


for name in removed:
    mark(*start_cells[name][1:3], (0, 200, 255), 3)
for name in added:
    flop = re.search(r"_s?dfrbpq_", cells[name][0])
    mark(*cells[name][1:3], (255, 230, 0) if flop else (255, 40, 40), 5 if flop else 3)

with tempfile.NamedTemporaryFile(suffix=".ppm") as raw:
    raw.write(f"P6 {width} {height} 255\n".encode() + bytes(image))
    raw.flush()
    flops = sum(1 for name in added if re.search(r"_s?dfrbpq_", cells[name][0]))
    subprocess.run(["convert", raw.name, "(", "-size", f"{width}x24", "xc:black", "-font", "DejaVu-Sans",
                    "-pointsize", "12", "-fill", "#ff2828", "-annotate", "+8+17",
                    f"{len(added) - flops} ECO gates and buffers", "-fill", "#ffe600", "-annotate", "+230+17",
                    f"{flops} new scan flops", "-fill", "#00c8ff", "-annotate", "+380+17",
                    f"{len(removed)} removed gates", "-fill", "#a0a0a0", "-annotate", "+540+17",
                    "cell density; memories in blue", ")", "-append", "-colors", "32", "-strip",
                    f"PNG8:{args.output}"], check=True)
print(f"picture: {args.output}, {len(added)} added and {len(removed)} removed cells marked")
