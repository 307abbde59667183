#!/usr/bin/env python3
"""Write the specification's clocks, drivers, loads and port budgets of one mode as Tcl for the view read-back."""
import argparse
import sys
import tomllib


def applies(entry, mode):
    return "modes" not in entry or mode in entry["modes"]


def words(names):
    return "{" + " ".join(names) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        timing = tomllib.load(handle).get("timing", {})
    lines = []

    # clocks
    clocks = [entry for entry in timing.get("clock", []) if applies(entry, args.mode)]
    if not clocks:
        sys.exit(f"FAIL limits: no clock for mode {args.mode} in {args.limits}")
    for entry in clocks:
        hold, setup = entry["uncertainty_ns"]
        for name in entry["name"]:
            optional = 1 if entry.get("optional") else 0
            lines.append(f"spec_clock {name} {entry['period_ns']} {hold} {setup} {optional}")

    # drivers, loads and budgets, in the specification's order, since the first entry that names a port binds it
    for entry in timing.get("port", []):
        if not applies(entry, args.mode):
            continue
        names = words(entry.get("name", ["*"]))
        optional = 1 if entry.get("optional") else 0
        if "driver" in entry or "load_ff" in entry:
            lines.append(f"spec_drive {names} {entry.get('driver', '{}')} {entry.get('load_ff', '{}')}")
        for direction in ("input", "output"):
            for unit in ("ns", "pct"):
                key = f"{direction}_{unit}"
                if key in entry:
                    low, high = entry[key]
                    lines.append(f"spec_budget {direction} {names} {unit} {low} {high} {optional}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
