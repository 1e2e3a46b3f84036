#!/usr/bin/env python3
"""Cells of a synthesized netlist by RTL unit, as an RST table."""

import argparse
import gzip
import re
import sys
from collections import defaultdict

INDEX = re.compile(r"\[\d+\]")
VARIANT = re.compile(r"(__[0-9a-f]{8})?(\$\d+)?$")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
                "parameter", "localparam", "defparam")


def fail(message):
    sys.exit(f"cell_breakdown: {message}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def pattern(path):
    return INDEX.sub("[*]", path)


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        with open_text(path) as text:
            for line in text:
                line = line.strip()
                if line.startswith("cell"):
                    match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                    if match:
                        cell = cells[match.group(1)] = {"area": None, "kind": "logic", "pins": {}}
                        pin = None
                    continue
                if cell is None:
                    continue
                if line.startswith("area") and cell["area"] is None:
                    cell["area"] = float(line.split(":")[1].strip(" ;"))
                elif line.startswith("clock_gating_integrated_cell"):
                    cell["kind"] = "gate"
                elif re.match(r"(ff|latch|statetable)\s*\(", line) and cell["kind"] == "logic":
                    cell["kind"] = "flop"
                elif re.match(r"memory\s*\(", line):
                    cell["kind"] = "macro"
                elif re.match(r"pin\s*\(", line):
                    pin = re.match(r'pin\s*\(\s*"?([^")\s]+)', line).group(1)
                    cell["pins"][pin] = [None, None]
                elif pin and line.startswith("direction"):
                    cell["pins"][pin][0] = line.split(":")[1].strip(' ;"')
                elif pin and line.startswith("function"):
                    cell["pins"][pin][1] = line.split(":", 1)[1].strip(' ;"')

    for name, cell in cells.items():
        if cell["area"] is None:
            fail(f"{name} has no area in the Liberty")
        inputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "input"]
        outputs = [function for direction, function in cell["pins"].values() if direction == "output"]
        if cell["kind"] != "logic" or len(outputs) != 1:
            continue
        if not inputs and outputs[0] in ("0", "1"):
            cell["kind"] = "tie"
        elif len(inputs) == 1 and outputs[0] == inputs[0]:
            cell["kind"] = "buffer"
    return cells


# Netlist
def read_netlist(path):
    with open_text(path) as text:
        source = text.read()
    source = re.sub(r"/\*.*?\*/", " ", source, flags=re.S)
    source = re.sub(r"//[^\n]*", " ", source)

    modules = {}
    for body in re.split(r"\bendmodule\b", source):
        header = re.search(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)", body)
        if not header:
            continue
        instances = []
        for statement in body[header.end():].split(";")[1:]:
            match = INSTANCE.match(statement)
            if match and match.group(1) not in DECLARATIONS:
                instances.append((plain(match.group(1)), plain(match.group(2))))
        modules[plain(header.group(1))] = instances
    if not modules:
        fail(f"{path} holds no module")
    return modules


def find_top(modules, top):
    if top:
        if top not in modules:
            fail(f"module {top} is not in the netlist")
        return top
    used = {kind for instances in modules.values() for kind, _ in instances}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        fail(f"give --top, the netlist has {len(roots)} top modules")
    return roots[0]


# Breakdown
def leaves(modules, module, path="", first="", chain=()):
    if module in chain:
        fail(f"module {module} instantiates itself")
    for kind, name in modules[module]:
        full = f"{path}.{name}" if path else name
        if kind in modules:
            yield from leaves(modules, kind, full, first or name, chain + (module,))
        else:
            yield kind, full, first


def unit_of(path, first, units, folded):
    key = pattern(path)
    best = None
    for unit in units:
        if key.startswith(unit + ".") and (best is None or len(unit) > len(best)):
            best = unit
    if best is None:
        # a flat netlist keeps the hierarchy only in its cell names
        if not first and "." in path:
            first = path.split(".")[0]
        best = "" if pattern(first) in folded else pattern(first)
    return best


def breakdown(modules, top, library, blackboxes, units, fold):
    folded = {pattern(name) for kind, name in modules[top]
              if VARIANT.sub("", kind) in fold and kind in modules}
    rows = defaultdict(lambda: defaultdict(float))
    left_out = defaultdict(lambda: [0, 0.0])
    used_units = set()

    for kind, path, first in leaves(modules, top):
        if kind in blackboxes:
            left_out[kind][0] += 1
            continue
        if kind not in library:
            fail(f"cell {kind} ({path}) is not in the Liberty")
        cell = library[kind]
        if cell["kind"] == "macro":
            left_out[kind][0] += 1
            left_out[kind][1] += cell["area"]
            continue
        unit = unit_of(path, first, units, folded)
        used_units.add(unit)
        row = rows[unit]
        row[cell["kind"]] += 1
        row["area"] += cell["area"]
        if cell["kind"] not in ("buffer", "tie"):
            row["cells"] += 1

    for unit in units:
        if unit not in used_units:
            fail(f"unit {unit} holds no cell")
    return rows, left_out


# Table
def table(top, rows, left_out):
    header = ["unit", "cells", "flops", "clock gates", "combinational", "buffers, ties", "area um2"]
    order = sorted(rows, key=lambda unit: -rows[unit]["cells"])
    total = defaultdict(float)
    lines = []
    for unit in order:
        row = rows[unit]
        for key, value in row.items():
            total[key] += value
        name = f"``{unit}``" if unit else f"``{top}`` own logic"
        if unit and any(other.startswith(unit + ".") for other in rows):
            name += " (rest)"
        lines.append(cells_of(name, row))
    lines.append(cells_of("total", total))

    widths = [max(len(line[column]) for line in lines + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def format_line(line):
        texts = [line[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(line[1:], widths[1:])]
        return "  ".join(texts).rstrip()

    output = [rule, format_line(header), rule]
    output += [format_line(line) for line in lines]
    output.append(rule)

    others = ", ".join(f"{count} {kind}" + (f" ({area:,.1f} um2)" if area else "")
                       for kind, (count, area) in sorted(left_out.items()))
    output.append("")
    output.append(f"{total['cells']:,.0f} logic cells and {total['cells'] + total['buffer'] + total['tie']:,.0f} "
                  f"with buffers and ties." + (f" Not counted: {others}." if others else ""))
    return "\n".join(output)


def cells_of(name, row):
    return [name, f"{row['cells']:,.0f}", f"{row['flop']:,.0f}", f"{row['gate']:,.0f}",
            f"{row['logic']:,.0f}", f"{row['buffer'] + row['tie']:,.0f}", f"{row['area']:,.1f}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top")
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--unit", nargs="*", default=[], help="instance path of a row, [*] for any index")
    parser.add_argument("--fold", nargs="*", default=[], help="module whose top-level instances join the top's own logic")
    arguments = parser.parse_args()

    modules = read_netlist(arguments.netlist)
    top = find_top(modules, arguments.top)
    library = read_liberty(arguments.liberty)
    rows, left_out = breakdown(modules, top, library, set(arguments.blackbox),
                               [pattern(unit) for unit in arguments.unit], set(arguments.fold))
    print(table(top, rows, left_out))


if __name__ == "__main__":
    main()
