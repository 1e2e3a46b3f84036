#!/usr/bin/env python3
"""Copy a file with the edits of a failing case applied, and fail if an edit matches nothing."""

import json
import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: edit_copy.py CASE.json SOURCE COPY")
        return 2
    case_path, source, target = sys.argv[1:]
    with open(case_path) as handle:
        case = json.load(handle)
    with open(source) as handle:
        text = handle.read()
    for edit in case["edits"]:
        text, hits = re.subn(edit["pattern"], edit["replace"], text, count=edit.get("count", 0), flags=re.M)
        if hits == 0:
            print(f"{case_path}: the edit /{edit['pattern']}/ matches nothing in {source}")
            return 1
        print(f"{case_path}: {hits} edits of /{edit['pattern']}/ in {source}")
    with open(target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
