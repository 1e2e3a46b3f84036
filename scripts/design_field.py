#!/usr/bin/env python3
"""Print one field of a design description; a list prints one item a line."""
import json
import sys

value = json.load(open(sys.argv[1]))
for key in sys.argv[2].split("."):
    if isinstance(value, list) and key.isdigit() and int(key) < len(value):
        value = value[int(key)]
    elif isinstance(value, dict):
        value = value.get(key)
    else:
        value = None
if value is None:
    sys.exit(f"{sys.argv[1]}: no {sys.argv[2]}")
print("\n".join(str(item) for item in value) if isinstance(value, list) else value)
