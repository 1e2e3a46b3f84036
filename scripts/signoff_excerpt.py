#!/usr/bin/env python3
"""Write a short excerpt of a sign-off report for runs/signoff/."""
import argparse
import json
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--run", required=True, help="the command and commit that made the report")
    arguments = parser.parse_args()

    with open(arguments.report) as handle:
        report = json.load(handle)
    checks = report.get("checks")
    if not isinstance(checks, dict) or not checks:
        sys.exit(f"{arguments.report}: no checks in the report")

    print(f"# Excerpt of {report['name']}'s sign-off report, written by scripts/signoff_excerpt.py")
    print(f"# from {arguments.run}")
    print(f"verdict: {report['verdict']}")
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        print(f"{check['status'].upper():6} {name:12} {passed} of {len(items)} items passed")
        wanted = DETAIL.get(name, ())
        for item in items:
            if item.get("status") != "pass" or (name in DETAIL and (wanted is None or item["name"] in wanted)):
                print(f"         {item['name']}: {item.get('status')}, {item.get('text', '')}")
    figures = report.get("figures", {})
    if figures:
        print("figures: " + " ".join(f"{key}={value}" for key, value in figures.items()))


if __name__ == "__main__":
    main()
