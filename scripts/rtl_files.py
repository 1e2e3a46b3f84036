#!/usr/bin/env python3
"""Renew the file lists of the design descriptions from the RTL's hierarchy."""
import json
import re
from pathlib import Path

LEVELS = {"design.json": "l2p_engine", "designs/l2p_bank.json": "l2p_bank", "designs/l2p_overflow.json": "l2p_overflow"}
sources = {path.stem: path for path in sorted(Path("rtl").glob("*.sv"))}
packages = [name for name, path in sources.items() if re.search(r"^\s*package\b", path.read_text(), re.M)]


def children(name):
    code = re.sub(r"/\*.*?\*/", "", sources[name].read_text(), flags=re.S)
    code = re.sub(r"//.*", "", code)
    found = re.findall(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", code, re.M)
    return [child for child in dict.fromkeys(found) if child in sources and child != name]


# Packages first, then every module after those it instantiates
def below(top):
    order = []

    def visit(module):
        if module not in order:
            for child in children(module):
                visit(child)
            if module not in order:
                order.append(module)

    visit(top)
    return [sources[name].as_posix() for name in packages + [module for module in order if module not in packages]]


everything = below("l2p_engine")
bench_own = None
if Path("tb/files.f").exists():
    words = [word for line in Path("tb/files.f").read_text().splitlines()
             for word in line.split("//")[0].split("#")[0].split() if not word.startswith(("+", "-"))]
    bench_own = [word for word in words if not word.startswith("rtl/")]
# A partition tested through the engine's bench ("instance" names it there)
# lists the rest of the RTL, then that bench's own files. A partition with a
# bench of its own (the overflow store's) keeps that bench's files.
for path, top in LEVELS.items():
    design = json.loads(Path(path).read_text())
    own = below(top)
    bench = design["bench"]
    design["files"] = own
    if top == "l2p_engine" or "instance" in bench:
        if bench_own is None:
            bench_own = [name for name in bench["files"] if not name.startswith("rtl/")]
        bench["files"] = ([name for name in everything if name not in own] if top != "l2p_engine" else []) + bench_own
    Path(path).write_text(json.dumps(design, indent=2) + "\n")
    print(f"{path}: {len(own)} RTL files, {len(bench['files'])} bench files")
