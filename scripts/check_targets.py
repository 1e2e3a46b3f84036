#!/usr/bin/env python3
"""Hold each level's layout to the targets that sign-off does not judge: SLVT share,
hold-cell area, utilization, channels between partitions and the level's share of
the static IR drop."""

import argparse
import json
import os
import re
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SLVT_MAX_PCT = 32.0
HOLD_MAX_PCT = {"base": 6.0, "eco": 8.0}
UTILIZATION_TOLERANCE = 2.0
CHANNEL_MAX_UM = 12.0

# Hold cells are the buffers that the router's hold repair inserts, which it
# names hold<N> (registers such as hold_block[0] are not), and every delay
# cell of the kit (HB1 to HB4), wherever it came from.
HOLD_BUFFER = re.compile(r"^hold\d+$")
DELAY_CELL = re.compile(r"^HB\dx")
# SLVT is counted over standard cells without taps, fill and decap. Area
# counts taps, as utilization does.
EXCLUDED_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL_CELL = re.compile(r"^(FILLER|DECAP)")

LEVELS = {
    "bank": {"utilization": 48.0, "ir_share": 1.0},
    "overflow": {"utilization": 52.0, "ir_share": 1.0},
    "top": {"utilization": None, "ir_share": 1.5,
            "partitions": ("l2p_bank", "l2p_overflow"),
            "first_bank": re.compile(r"g_bank\\?\[0\\?\]")},
}


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.faults = []

    def fault(self, text):
        self.faults.append(text)
        print(f"  FAIL {text}")

    def note(self, text):
        print(f"  {text}")


# LEF
def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"no LEF {path}")
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS" and name not in classes:
                    classes[name] = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    name = None
    return sizes, classes


# DEF
def read_def(path):
    if not os.path.exists(path):
        raise CheckError(f"no layout {path}")
    design = {"rows": [], "components": [], "regions": {}}
    section = None
    entry = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if section is None:
                if words[0] == "UNITS":
                    design["scale"] = float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(value) for value in re.findall(r"-?\d+", text)]
                elif words[0] == "ROW":
                    if len(words) < 12:
                        raise CheckError(f"{path}:{number}: unparsed row: {text}")
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "REGIONS"):
                    section = words[0]
                    design.setdefault(section.lower() + "_declared", int(words[1]))
                continue
            if text == f"END {section}":
                section = None
                continue
            entry += " " + text
            if not text.endswith(";"):
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+)(.*);$", entry)
                if not match:
                    raise CheckError(f"{path}:{number}: unparsed component: {entry.strip()[:100]}")
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
                design["components"].append({
                    "name": match.group(1), "master": match.group(2),
                    "at": (int(place.group(1)), int(place.group(2))) if place else None,
                    "orient": place.group(3) if place else None})
            elif section == "REGIONS":
                match = re.match(r"\s*- (\S+) ((?:\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \) ?)+)", entry)
                if not match:
                    raise CheckError(f"{path}:{number}: unparsed region: {entry.strip()[:100]}")
                values = [int(value) for value in re.findall(r"-?\d+", match.group(2))]
                design["regions"][match.group(1)] = [values[k:k + 4] for k in range(0, len(values), 4)]
            entry = ""
    for needed in ("scale", "die"):
        if needed not in design:
            raise CheckError(f"{path} has no {needed.upper()} line")
    if not design["rows"]:
        raise CheckError(f"{path} has no rows")
    if "components_declared" not in design:
        raise CheckError(f"{path} has no COMPONENTS section")
    if len(design["components"]) != design["components_declared"]:
        raise CheckError(f"{path} declares {design['components_declared']} components and lists "
                         f"{len(design['components'])}")
    return design


def box_of(component, sizes, scale):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"][0] / scale, component["at"][1] / scale
    return (x, y, x + width, y + height)


# Checks
def cell_counts(design, sizes, classes):
    counts = {"cells": 0, "slvt": 0, "excluded": 0, "blocks": 0}
    areas = {"cells": 0.0, "macros": 0.0, "hold": 0.0, "hold_buffers": 0, "delay_cells": 0}
    for component in design["components"]:
        master = component["master"]
        if master not in sizes:
            raise CheckError(f"no LEF for {master} ({component['name']})")
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            counts["blocks"] += 1
            areas["macros"] += width * height
            continue
        if EXCLUDED_CELL.match(master):
            counts["excluded"] += 1
            if not FILL_CELL.match(master):
                areas["cells"] += width * height
            continue
        if not re.search(r"_ASAP7_75t_(R|L|SL)$", master):
            raise CheckError(f"{component['name']} has the master {master}, whose threshold voltage is unknown")
        counts["cells"] += 1
        areas["cells"] += width * height
        if master.endswith("_SL"):
            counts["slvt"] += 1
        if DELAY_CELL.match(master):
            areas["hold"] += width * height
            areas["delay_cells"] += 1
        elif HOLD_BUFFER.match(component["name"]):
            areas["hold"] += width * height
            areas["hold_buffers"] += 1
    if counts["cells"] == 0:
        raise CheckError("the layout holds no standard cells")
    return counts, areas


def check_slvt(report, counts):
    share = 100.0 * counts["slvt"] / counts["cells"]
    report.note(f"SLVT {share:.1f}% of cells ({counts['slvt']} of {counts['cells']} standard cells with a "
                f"threshold suffix; {counts['excluded']} tap, fill and decap cells and {counts['blocks']} macros "
                f"not counted), limit {SLVT_MAX_PCT:.0f}%")
    if share > SLVT_MAX_PCT:
        report.fault(f"SLVT share {share:.1f}% above {SLVT_MAX_PCT:.0f}%")


def check_hold(report, areas, database):
    limit = HOLD_MAX_PCT[database]
    share = 100.0 * areas["hold"] / areas["cells"]
    report.note(f"hold cells {share:.2f}% of cell area ({areas['hold']:.1f} of {areas['cells']:.0f} um2; "
                f"{areas['hold_buffers']} hold<N> buffers, {areas['delay_cells']} delay cells), "
                f"limit {limit:.0f}% for the {database} database")
    if share >= limit:
        report.fault(f"hold cells {share:.2f}% of cell area, limit under {limit:.0f}%")


def check_utilization(report, design, areas, target, outline_derived):
    scale = design["scale"]
    x_low = min(row[0] for row in design["rows"]) / scale
    x_high = max(row[0] + row[2] * row[3] for row in design["rows"]) / scale
    y_low = min(row[1] for row in design["rows"]) / scale
    pitch = sorted({row[1] for row in design["rows"]})
    row_height = (pitch[1] - pitch[0]) / scale if len(pitch) > 1 else 0.27
    y_high = max(row[1] for row in design["rows"]) / scale + row_height
    free_area = (x_high - x_low) * (y_high - y_low) - areas["macros"]
    if free_area <= 0:
        raise CheckError("the macros cover the whole core")
    utilization = 100.0 * areas["cells"] / free_area
    report.note(f"utilization {utilization:.1f}% ({areas['cells']:.0f} um2 of cells, taps included, over "
                f"{free_area:.0f} um2 of core less macros)")
    if target is None:
        report.note("utilization has no target at this level")
    elif not outline_derived:
        report.note(f"target {target:.0f}% not judged: outline not derived")
    elif abs(utilization - target) > UTILIZATION_TOLERANCE:
        report.fault(f"utilization {utilization:.1f}% misses the target {target:.0f}% by more than "
                     f"{UTILIZATION_TOLERANCE:.0f} points")


def check_channels(report, design, sizes, plan):
    scale = design["scale"]
    partitions = [component for component in design["components"] if component["master"] in plan["partitions"]]
    if len(partitions) != 5:
        raise CheckError(f"{len(partitions)} partition instances in the top, 5 expected")
    boxes = []
    for component in partitions:
        if component["at"] is None:
            raise CheckError(f"partition {component['name']} is not placed")
        boxes.append((box_of(component, sizes, scale), component["name"]))
    boxes.sort()
    gaps = []
    for (west, west_name), (east, east_name) in zip(boxes, boxes[1:]):
        gaps.append((east[0] - west[2], west_name, east_name))

    # The hub is the top's own logic, not a partition, and its placement
    # region is released after the first placement, so no channel is
    # measured on its side.
    first = [(box, name) for box, name in boxes if plan["first_bank"].search(name)]
    if len(first) != 1 or first[0] != boxes[0]:
        raise CheckError("bank 0 is not the westernmost partition")

    for gap, west, east in gaps:
        report.note(f"channel {gap:6.3f} um between {west} and {east}")
        if gap < 0:
            report.fault(f"{west} and {east} overlap by {-gap:.3f} um")
        elif gap > CHANNEL_MAX_UM:
            report.fault(f"channel of {gap:.3f} um between {west} and {east}, limit {CHANNEL_MAX_UM:.0f} um")


def check_ir(report, path, share):
    if not os.path.exists(path):
        report.fault(f"IR drop not measured: no sign-off report {path}")
        return
    try:
        with open(path) as handle:
            signoff = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        report.fault(f"IR drop not measured: unreadable sign-off report {path} ({error})")
        return
    check = signoff.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        status = check.get("status") if check else "absent"
        report.fault(f"IR drop not measured: the ir check in {path} is {status}")
        return
    drop = check.get("figures", {}).get("ir_drop_pct", signoff.get("figures", {}).get("ir_drop_pct"))
    # A check's own figures carry their value in a table with the recording flags
    if isinstance(drop, dict):
        drop = drop.get("value")
    if not isinstance(drop, (int, float)):
        report.fault(f"IR drop not measured: {path} has no ir_drop_pct figure")
        return
    report.note(f"static IR drop {drop:.2f}%, this level's share {share:.1f}%")
    if drop > share:
        report.fault(f"static IR drop {drop:.2f}% above the level's share of {share:.1f}%")


def check_level(level, def_path, lefs, signoff_report, database, outline_derived):
    plan = LEVELS[level]
    report = Report()
    print(f"{level}: {def_path}")
    try:
        sizes, classes = read_lef_sizes(lefs)
        design = read_def(def_path)
        counts, areas = cell_counts(design, sizes, classes)
        check_slvt(report, counts)
        check_hold(report, areas, database)
        check_utilization(report, design, areas, plan["utilization"], outline_derived)
        if "partitions" in plan:
            check_channels(report, design, sizes, plan)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        report.fault(f"unreadable input: {error}")
    check_ir(report, signoff_report, plan["ir_share"])
    return report


# Cases
# Each case edits a copy of a level's layout, or gives a sign-off report, and
# names the fault that the check must then report.
def run_cases(folder, stage, lefs):
    cases = sorted(name for name in os.listdir(folder) if name.endswith(".json"))
    if not cases:
        print(f"no cases in {folder}")
        return 1
    failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for name in cases:
            with open(os.path.join(folder, name)) as handle:
                case = json.load(handle)
            source = os.path.join(ROOT, "build", case["level"], stage, f"{stage}.def")
            layout = os.path.join(scratch, "layout.def")
            if not os.path.exists(source):
                print(f"case {name}: no layout at {source}")
                failed += 1
                continue
            with open(source) as handle:
                text = handle.read()
            missed = False
            for edit in case.get("edits", []):
                text, hits = re.subn(edit["pattern"], edit["replace"], text, flags=re.M)
                if not hits:
                    print(f"case {name}: the edit /{edit['pattern']}/ matches nothing in {source}")
                    missed = True
            if missed:
                failed += 1
                continue
            with open(layout, "w") as handle:
                handle.write(text)
            signoff_report = os.path.join(scratch, "absent.json")
            if "signoff_report" in case:
                signoff_report = os.path.join(scratch, "report.json")
                with open(signoff_report, "w") as handle:
                    json.dump(case["signoff_report"], handle)
            report = check_level(case["level"], layout, lefs, signoff_report, case.get("database", "base"),
                                 case.get("outline_derived", False))
            hits = [fault for fault in report.faults if re.search(case["expect"], fault)]
            if hits:
                print(f"case {name}: failed as expected ({hits[0]})")
            else:
                print(f"case {name}: the check did not report /{case['expect']}/")
                failed += 1
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_path", help="placed or final DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells, macros and partitions")
    parser.add_argument("--signoff-report", help="report.json of the level's sign-off run")
    parser.add_argument("--database", choices=sorted(HOLD_MAX_PCT), default="base")
    parser.add_argument("--outline-derived", action="store_true",
                        help="judge utilization against its target, once the outline is fixed")
    parser.add_argument("--cases", help="folder of failing cases to run instead")
    parser.add_argument("--stage", default="place", help="stage whose layouts the cases edit")
    arguments = parser.parse_args()

    if arguments.cases:
        return run_cases(arguments.cases, arguments.stage, arguments.lef)
    if not (arguments.level and arguments.def_path and arguments.signoff_report):
        parser.error("--level, --def and --signoff-report are needed")
    report = check_level(arguments.level, arguments.def_path, arguments.lef, arguments.signoff_report,
                         arguments.database, arguments.outline_derived)
    print(f"{arguments.level}: targets {'FAIL' if report.faults else 'PASS'} ({len(report.faults)} faults)")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
