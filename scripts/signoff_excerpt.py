#!/usr/bin/env python3
"""Write a short excerpt of a sign-off report for runs/signoff/."""
import argparse
import json
import os
import re
import sys

# Items worth a line of their own, by check
DETAIL = {
    "slack": ("setup/func/SS", "hold/func/SS", "hold/func/FF", "setup/scan_shift/SS", "hold/scan_shift/FF"),
    "electrical": ("slew/func/SS", "capacitance/func/SS"),
    "ir": None,
    "coverage": ("lines", "branches"),
    "mutants": None,
    "size": ("cells",),
    "power": None,
    "frozen": None,
    "goals": None,
}


def build_relative(build):
    """Return a function that names files of the build folder relative to it.

    A report names its files by absolute path, which means nothing on another
    machine. Any absolute path left outside the build folder stops the
    excerpt, so that no machine's folder reaches a committed file.
    """
    prefixes = sorted({os.path.abspath(build) + "/", os.path.realpath(build) + "/"}, key=len, reverse=True)

    def relative(text):
        for prefix in prefixes:
            text = text.replace(prefix, "")
        stray = re.findall(r"(?<![\w.])/[\w.-]+(?:/[\w.-]+)+", text)
        if stray:
            sys.exit(f"an absolute path outside the build folder {build}: {stray[0]}")
        return text

    return relative


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--run", required=True, help="the command and commit that made the report")
    parser.add_argument("--build", help="the build folder of the run (default: three levels above the report)")
    arguments = parser.parse_args()
    build = arguments.build or os.path.join(os.path.dirname(os.path.abspath(arguments.report)), "..", "..")
    relative = build_relative(build)

    with open(arguments.report) as handle:
        report = json.load(handle)
    checks = report.get("checks")
    if not isinstance(checks, dict) or not checks:
        sys.exit(f"{arguments.report}: no checks in the report")

    print(f"# Excerpt of {report['name']}'s sign-off report, written by scripts/signoff_excerpt.py")
    print(f"# from {arguments.run}")
    print("# Report files are named relative to the run's build folder.")
    print(f"verdict: {report['verdict']}")
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        print(f"{check['status'].upper():6} {name:12} {passed} of {len(items)} items passed")
        wanted = DETAIL.get(name, ())
        for item in items:
            if item.get("status") != "pass" or (name in DETAIL and (wanted is None or item["name"] in wanted)):
                print(f"         {item['name']}: {item.get('status')}, {relative(item.get('text', ''))}")
    figures = report.get("figures", {})
    if figures:
        print("figures: " + " ".join(f"{key}={value}" for key, value in figures.items()))


if __name__ == "__main__":
    main()
