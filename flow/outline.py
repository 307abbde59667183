#!/usr/bin/env python3
"""Die and core outline from the synthesized cell area, with every flop grown to its scan twin."""
import argparse
import math
import re
import sys

UTILIZATION = 0.66
ASPECT = 1.5
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
# die edge to core edge, as CORE_MARGIN_X and CORE_MARGIN_Y in flow/config.mk
MARGIN_X = 10.08
MARGIN_Y = 11.34
MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
MACRO_COUNT = 7
# rotated macro: 219.77 east-west, 685.49 north-south
MACRO_WIDTH = 219.77
MACRO_HEIGHT = 685.49
HALO = 10.0
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as text:
        for line in text:
            found = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if found and cell is not None and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def cell_counts(path):
    counts = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*(sg13g2_[A-Za-z0-9_]+|" + MACRO + r")\s+\S", line)
            if found:
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return counts


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--cell-area", type=float, help="assumed cell area in um2, in place of a netlist")
    parser.add_argument("--scan-area", type=float, default=0.0, help="assumed growth by scan, with --cell-area")
    parser.add_argument("--make", action="store_true", help="print make assignments only")
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    if args.netlist:
        counts = cell_counts(args.netlist)
        macros = counts.pop(MACRO, 0)
        if macros != MACRO_COUNT:
            sys.exit(f"outline: {macros} instances of {MACRO}, {MACRO_COUNT} planned")
        missing = sorted(name for name in counts if name not in areas)
        if missing:
            sys.exit(f"outline: no Liberty area for {', '.join(missing)}")
        cell_area = sum(areas[name] * count for name, count in counts.items())
        flops = sum(counts.get(name, 0) for name in SCAN_TWIN)
        scan_area = sum((areas[twin] - areas[name]) * counts.get(name, 0) for name, twin in SCAN_TWIN.items())
    elif args.cell_area:
        cell_area = args.cell_area
        scan_area = args.scan_area
        flops = round(scan_area / (areas["sg13g2_sdfrbpq_1"] - areas["sg13g2_dfrbpq_1"]))
    else:
        sys.exit("outline: give --netlist or --cell-area")

    free_area = (cell_area + scan_area) / UTILIZATION
    blocked_area = MACRO_COUNT * (MACRO_WIDTH + 2 * HALO) * (MACRO_HEIGHT + HALO)

    # the die is 3:2 and the margins differ, so the core is slightly wider than 3:2
    linear = ASPECT * 2 * MARGIN_Y - 2 * MARGIN_X
    height = (-linear + math.sqrt(linear**2 + 4 * ASPECT * (free_area + blocked_area))) / (2 * ASPECT)
    core_height = round(snap_up(height, ROW_HEIGHT), 2)
    die_height = core_height + 2 * MARGIN_Y
    core_width = round(round((ASPECT * die_height - 2 * MARGIN_X) / SITE_WIDTH) * SITE_WIDTH, 2)
    die_width = core_width + 2 * MARGIN_X
    core_area = core_width * core_height

    if args.make:
        print(f"CORE_WIDTH = {core_width}")
        print(f"CORE_HEIGHT = {core_height}")
        return
    print(f"cells            {cell_area / 1e6:9.4f} mm2")
    print(f"scan growth      {scan_area / 1e6:9.4f} mm2 ({flops} flops)")
    print(f"free area        {free_area / 1e6:9.4f} mm2 at {UTILIZATION:.0%}")
    print(f"macros and halos {blocked_area / 1e6:9.4f} mm2")
    print(f"core width       {core_width:9.2f} um")
    print(f"core height      {core_height:9.2f} um")
    print(f"core area        {core_area / 1e6:9.4f} mm2")
    print(f"utilization      {100 * (cell_area + scan_area) / (core_area - blocked_area):9.2f} %")
    print(f"die width        {die_width:9.2f} um")
    print(f"die height       {die_height:9.2f} um")
    print(f"die area         {die_width * die_height / 1e6:9.4f} mm2")
    print(f"die aspect       {die_width / die_height:9.4f}")


if __name__ == "__main__":
    main()
