#!/usr/bin/env python3
"""Writes an SDC with the project's own sourced files inlined, optionally without its driving cells."""

import argparse
import os
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
DRIVING_CELL = re.compile(r"^\s*set_driving_cell\b")


def flatten(path, seen):
    if path in seen:
        raise ValueError(f"{path} sources itself")
    lines = []
    with open(path) as handle:
        for line in handle:
            found = SOURCE.match(line)
            # Absolute paths are installed helpers that every reader of the SDC has, so they stay sourced.
            if found and not os.path.isabs(found.group(1)):
                lines.append(f"# {found.group(1)}\n")
                lines.extend(flatten(found.group(1), seen | {path}))
                lines.append(f"# end of {found.group(1)}\n")
            else:
                lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc")
    parser.add_argument("--drop-driving-cells", action="store_true")
    args = parser.parse_args()

    try:
        lines = flatten(args.sdc, set())
    except (OSError, ValueError) as error:
        print(f"handoff_sdc: {error}", file=sys.stderr)
        return 1
    if args.drop_driving_cells:
        lines = [line for line in lines if not DRIVING_CELL.match(line)]
        left = [line.strip() for line in lines if "set_driving_cell" in line.split("#")[0]]
        if left:
            print(f"handoff_sdc: {args.sdc} still sets a driving cell: {left[0]}", file=sys.stderr)
            return 1
    sys.stdout.write("".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
