#!/usr/bin/env python3
"""Copy a Liberty view without one pin, to see the view read-back fail on it."""
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.liberty) as handle:
        lines = handle.readlines()
    heading = re.compile(r'\s*pin\("' + re.escape(args.pin) + r'"\)\s*\{')
    start = next((number for number, line in enumerate(lines) if heading.match(line)), None)
    if start is None:
        sys.exit(f"damage_view: no pin {args.pin} in {args.liberty}")
    depth = 0
    for end in range(start, len(lines)):
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0:
            break
    else:
        sys.exit(f"damage_view: pin {args.pin} in {args.liberty} is not closed")

    # write beside the output and rename, so that a link in its place is replaced, never written through
    partial = args.output + ".partial"
    with open(partial, "w") as handle:
        handle.writelines(lines[:start] + lines[end + 1:])
    os.replace(partial, args.output)
    print(f"damage_view: {args.output} is {args.liberty} without pin {args.pin} (lines {start + 1} to {end + 1})")


if __name__ == "__main__":
    main()
