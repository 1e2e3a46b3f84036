#!/usr/bin/env python3
"""Print the bench's file list: the design's RTL, then the bench's own files."""
import argparse
import json
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("file_list")
parser.add_argument("--pub-depth", type=int, required=True)
parser.add_argument("--copies", required=True)
arguments = parser.parse_args()

design = json.loads(Path(arguments.design).read_text())

# The bench may not override parameters, so another PUB_DEPTH goes into copies
# of the package that declares it.
copies = Path(arguments.copies)
pattern = re.compile(r"(localparam\s+int\s+PUB_DEPTH\s*=\s*)(\d+)")
files = []
for name in design["files"]:
    path = Path(name)
    text = path.read_text()
    if pattern.search(text) and int(pattern.search(text)[2]) != arguments.pub_depth:
        copies.mkdir(parents=True, exist_ok=True)
        path = copies / path.name
        text = pattern.sub(rf"\g<1>{arguments.pub_depth}", text)
        if not path.exists() or path.read_text() != text:
            path.write_text(text)
    files.append(str(path))

# Bench files
listed = Path(arguments.file_list)
if listed.exists():
    for line in listed.read_text().splitlines():
        words = line.split("//")[0].split("#")[0].split()
        files += [word for word in words if not word.startswith(("+", "-"))]
else:
    files += design["bench"]["files"]

seen = set()
for name in files:
    key = Path(name).resolve()
    if key not in seen:
        seen.add(key)
        print(name)
