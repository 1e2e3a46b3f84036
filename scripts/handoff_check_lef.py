#!/usr/bin/env python3
"""Holds a block's LEF abstract to the DEF it was written from: die size, pin names and directions."""

import argparse
import re
import sys


def read_lef(path, macro):
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"^MACRO {re.escape(macro)}\s*\n(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not found:
        raise ValueError(f"{path}: no MACRO {macro}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: MACRO {macro} has no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"^\s*DIRECTION (\S+)\s*;", pin_body, re.M)
        pins[name] = direction.group(1) if direction else None
    return (float(size.group(1)), float(size.group(2))), pins


def read_def(path):
    units = None
    die = None
    declared = None
    pins = {}
    statement = ""
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (max(xs) - min(xs), max(ys) - min(ys))
                elif words[:1] == ["PINS"]:
                    declared = int(words[1])
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parts = statement.split()
            statement = ""
            if parts[:1] != ["-"]:
                continue
            name = parts[1].replace("\\", "")
            direction = parts[parts.index("DIRECTION") + 1] if "DIRECTION" in parts else None
            pins[name] = direction
        else:
            raise ValueError(f"{path}: no complete PINS section")
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA ahead of the pins")
    return (die[0] / units, die[1] / units), declared, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    faults = []
    try:
        lef_size, lef_pins = read_lef(args.lef, args.macro)
        def_size, declared, def_pins = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"LEF CHECK FAIL {error}")
        return 1

    if any(abs(lef - die) > 0.0005 for lef, die in zip(lef_size, def_size)):
        faults.append(f"size {lef_size[0]:g} x {lef_size[1]:g} um, die {def_size[0]:g} x {def_size[1]:g} um")
    if declared != len(def_pins):
        faults.append(f"the DEF declares {declared} pins and lists {len(def_pins)}")
    if len(lef_pins) != len(def_pins):
        faults.append(f"{len(lef_pins)} pins in the LEF, {len(def_pins)} in the DEF")
    for name in sorted(set(def_pins) - set(lef_pins))[:20]:
        faults.append(f"pin {name} missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins))[:20]:
        faults.append(f"pin {name} not in the DEF")
    for name in sorted(set(lef_pins) & set(def_pins)):
        if lef_pins[name] != def_pins[name]:
            faults.append(f"pin {name} is {lef_pins[name]} in the LEF, {def_pins[name]} in the DEF")

    for fault in faults:
        print(f"{args.macro}: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"LEF CHECK {verdict} {args.macro}: {lef_size[0]:g} x {lef_size[1]:g} um, {len(lef_pins)} pins "
          f"against {args.def_file} ({def_size[0]:g} x {def_size[1]:g} um, {len(def_pins)} pins)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
