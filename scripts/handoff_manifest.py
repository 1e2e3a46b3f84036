#!/usr/bin/env python3
"""Writes MANIFEST.txt of a hand-off folder: every file with its size, SHA-256 and source."""

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("files", nargs="+", metavar="NAME=SOURCE", help="file in the folder and where it came from")
    args = parser.parse_args()

    sources = dict(pair.split("=", 1) for pair in args.files)
    present = set()
    for root, _, names in os.walk(args.folder):
        for name in names:
            present.add(os.path.relpath(os.path.join(root, name), args.folder))
    present.discard("MANIFEST.txt")
    missing = sorted(set(sources) - present)
    unlisted = sorted(present - set(sources))
    for name in missing:
        print(f"manifest: {name} is missing from {args.folder}")
    for name in unlisted:
        print(f"manifest: {name} in {args.folder} has no source")
    if missing or unlisted:
        return 1

    rows = [(name, str(os.path.getsize(os.path.join(args.folder, name))), digest(os.path.join(args.folder, name)),
             sources[name]) for name in sorted(sources)]
    widths = [max(len(row[column]) for row in rows + [("file", "size", "sha256", "source")]) for column in range(3)]
    lines = [f"# {args.title}", ""]
    for row in [("file", "size", "sha256", "source")] + rows:
        lines.append(f"{row[0]:<{widths[0]}}  {row[1]:>{widths[1]}}  {row[2]:<{widths[2]}}  {row[3]}")
    target = os.path.join(args.folder, "MANIFEST.txt")
    with open(target + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(target + ".new", target)
    print(f"manifest: {len(rows)} files in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
