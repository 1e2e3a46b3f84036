#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan plan."""

import argparse
import json
import os
import re
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
CASES = os.path.join(ROOT, "tests", "cases", "check_floorplan")

# The outline is derived from the measured cell area at the utilization
# target. The tree, hold repair and repair on routes only add cells, so a
# placed level must lie at or under its target, and no more than 8 points
# under it (the bank and overflow store placed 3.5 to 4 points under at the
# derivation).
PLACED_BELOW_TARGET = 8.0

LEVELS = {
    "bank": {
        "def": "build/bank/place/place.def",
        "setup": "flow/bank/setup.tcl",
        "die": (168.9, 112.5),
        "utilization": 48.0,
        "top_layer": "M6",
        "macros": {"master": "fakeram_256x128", "index": r"sram\\?[\[_]([0-3])",
                   "orient": {0: "FN", 1: "FN", 2: "N", 3: "N"}},
        "pins": [
            (r"^(rq_|rs_)", "north", (41.44, 127.46), {"M5"}),
            (r"^(core_clk|core_rst_n|bank_id|scan_)", "north", (41.44, 127.46), {"M5"}),
            (r"^(in_|out_)", "south", (41.44, 127.46), {"M5"}),
        ],
        "chains": 8,
    },
    "overflow": {
        "def": "build/overflow/place/place.def",
        "setup": "flow/overflow/setup.tcl",
        "die": (112.0, 112.5),
        "utilization": 52.0,
        "top_layer": "M6",
        "macros": {"master": "fakeram_256x128", "index": r"sram\\?[\[_]([0-3])",
                   "orient": {0: "FN", 1: "FN", 2: "N", 3: "N"}},
        "pins": [
            (r"^(free_blocks|core_clk|core_rst_n|scan_)", "north", (41.44, 70.56), {"M5"}),
            (r"^(in_|out_)", "south", (35.44, 76.56), {"M5"}),
        ],
        "chains": 8,
    },
    "top": {
        "def": "build/top/place/place.def",
        "setup": "flow/top/setup.tcl",
        "die": (865.0, 144.5),
        "utilization": None,
        "top_layer": "M7",
        "macros": None,
        "pins": [
            (r"^(req_|resp_|core_clk|fab_clk|core_rst_n|fab_rst_n|scan_)", "west", (0.0, 144.5), {"M4", "M6"}),
            (r"^(fill_|evict_)", "south", (0.0, 865.0 / 3), {"M5", "M7"}),
        ],
        "partitions": {"l2p_bank": 4, "l2p_overflow": 1},
        "channel_max": 12.0,
        "chains": 9,
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SYNC_FIRST_STAGE = re.compile(r"sync[^.]*\.stage1[^0-9a-z_]")


class Report:
    def __init__(self, level, listed=()):
        self.level = level
        self.faults = []
        self.listed = set(listed)
        self.listed_faults = []

    def fault(self, text, kind=None):
        # A fault of a kind given as a listed miss is shown and counted apart
        if kind in self.listed:
            self.listed_faults.append(text)
            print(f"  FAIL {text} (listed miss, not counted)")
            return
        self.faults.append(text)
        print(f"  FAIL {text}")

    def note(self, text):
        print(f"  {text}")


# LEF and DEF reading
def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def def_sections(path):
    sections = {}
    current = None
    body = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            head = stripped.split(" ", 1)[0]
            if current is None:
                if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    current = head
                    body = []
                elif head == "DIEAREA":
                    sections["DIEAREA"] = stripped
                elif head == "UNITS":
                    sections["UNITS"] = stripped
                elif head == "ROW":
                    sections.setdefault("ROWS", []).append(stripped)
            elif stripped == f"END {current}":
                sections[current] = " ".join(body).split(";")
                current = None
            else:
                body.append(stripped)
    return sections


def parse_def(path):
    sections = def_sections(path)
    for needed in ("UNITS", "DIEAREA", "ROWS", "COMPONENTS", "PINS", "NETS"):
        if needed not in sections:
            raise ValueError(f"{path} has no {needed} section")
    scale = float(sections["UNITS"].split()[-2])
    points = [float(value) / scale for value in re.findall(r"-?\d+", sections["DIEAREA"])]
    design = {"scale": scale, "die": (points[0], points[1], points[2], points[3])}

    rows = []
    for row in sections["ROWS"]:
        words = row.split()
        x, y = float(words[3]) / scale, float(words[4]) / scale
        count, step = int(words[7]), float(words[11]) / scale
        rows.append((x, y, x + count * step))
    design["rows"] = rows

    components = {}
    for entry in sections["COMPONENTS"]:
        match = re.match(r"\s*- (\S+) (\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        status = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)", entry)
        location = None
        orient = None
        if place:
            location = (int(place.group(1)) / scale, int(place.group(2)) / scale)
            orient = place.group(3)
        components[match.group(1)] = {"master": match.group(2), "at": location, "orient": orient,
                                      "status": status.group(1) if status else "UNPLACED"}
    design["components"] = components

    pins = {}
    for entry in sections["PINS"]:
        match = re.match(r"\s*- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        pins[match.group(1)] = {
            "use": use.group(1) if use else "SIGNAL",
            "net": match.group(2),
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "direction": direction.group(1) if direction else None,
        }
    design["pins"] = pins

    nets = {}
    for entry in sections["NETS"]:
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
    design["nets"] = nets

    special_layers = set()
    for entry in sections.get("SPECIALNETS", []):
        special_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d|Pad)", entry))
    design["special_layers"] = special_layers
    return design


def read_setting(setup_path, name):
    with open(os.path.join(ROOT, setup_path)) as setup:
        for line in setup:
            match = re.match(rf"\s*set {name} (.+)", line)
            if match:
                return match.group(1).strip().strip("{}")
    return None


# Checks
def check_utilization(report, design, masters, target):
    x_low = min(row[0] for row in design["rows"])
    y_low = min(row[1] for row in design["rows"])
    x_high = max(row[2] for row in design["rows"])
    row_height = min(masters[name]["size"][1] for name in masters
                     if masters[name]["class"].startswith("CORE") and masters[name]["size"][1] > 0)
    y_high = max(row[1] for row in design["rows"]) + row_height
    core_area = (x_high - x_low) * (y_high - y_low)
    macro_area = 0.0
    cell_area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            report.fault(f"no LEF for {component['master']} ({name})")
            continue
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            macro_area += width * height
        elif master["class"] == "CORE SPACER" or component["master"].startswith(("FILLER", "DECAP")):
            continue
        else:
            cell_area += width * height
    utilization = 100.0 * cell_area / (core_area - macro_area)
    report.note(f"utilization {utilization:.1f}% (cells {cell_area:.0f} um2 over {core_area - macro_area:.0f} um2 "
                f"of core less macros)")
    if target is not None:
        low = target - PLACED_BELOW_TARGET
        report.note(f"target {target:.0f}%, placed level held to {low:.0f} to {target:.0f}%")
        if not low <= utilization <= target:
            report.fault(f"utilization {utilization:.1f}% outside {low:.0f} to {target:.0f}%", "utilization")


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    x, y = component["at"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


# Boxes that only touch do not overlap, even where the sums of DEF
# coordinates in micrometres round apart.
def overlaps(first, second, tolerance=1e-6):
    return (first[0] < second[2] - tolerance and second[0] < first[2] - tolerance
            and first[1] < second[3] - tolerance and second[1] < first[3] - tolerance)


def check_macros(report, design, masters, plan, halo):
    die = design["die"]
    blocks = {name: component for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    boxes = {}
    for name, component in blocks.items():
        if component["at"] is None or component["status"] not in ("FIXED", "FIRM", "COVER"):
            report.fault(f"macro {name} is {component['status']}, not fixed")
            continue
        boxes[name] = box_of(component, masters)
        box = boxes[name]
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] + 1e-6 or box[3] > die[3] + 1e-6:
            report.fault(f"macro {name} lies outside the die")
    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            if overlaps(boxes[names[first]], boxes[names[second]]):
                report.fault(f"macros {names[first]} and {names[second]} overlap")

    if plan["macros"]:
        found = {}
        for name, component in blocks.items():
            if component["master"] != plan["macros"]["master"]:
                continue
            match = re.search(plan["macros"]["index"], name)
            if not match:
                report.fault(f"macro {name} has no SRAM index in its name")
                continue
            index = int(match.group(1))
            found[index] = name
            want = plan["macros"]["orient"][index]
            if component["orient"] != want:
                report.fault(f"SRAM {index} ({name}) is {component['orient']}, planned {want}")
        if sorted(found) != sorted(plan["macros"]["orient"]):
            report.fault(f"SRAMs found {sorted(found)}, planned {sorted(plan['macros']['orient'])}")
        else:
            report.note("SRAM orientations " + " ".join(
                f"{index}:{blocks[found[index]]['orient']}" for index in sorted(found)))

    if "partitions" in plan:
        for master, count in plan["partitions"].items():
            placed = [name for name, component in blocks.items() if component["master"] == master]
            if len(placed) != count:
                report.fault(f"{len(placed)} instances of {master}, planned {count}")
            for name in placed:
                if blocks[name]["orient"] != "N":
                    report.fault(f"partition {name} is {blocks[name]['orient']}, planned N")
        row = sorted((box for name, box in boxes.items()
                      if blocks[name]["master"] in plan["partitions"]), key=lambda box: box[0])
        gaps = [round(row[k + 1][0] - row[k][2], 3) for k in range(len(row) - 1)]
        report.note(f"channels between partitions {gaps} um")
        for gap in gaps:
            if gap <= 0 or gap > plan["channel_max"]:
                report.fault(f"channel of {gap} um, planned above 0 and at most {plan['channel_max']} um")

    # Keep-outs
    halo_x, halo_y = halo
    intruders = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"].startswith("BLOCK") or component["at"] is None:
            continue
        cell = box_of(component, masters)
        for box in boxes.values():
            keepout = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
            if overlaps(cell, keepout):
                intruders += 1
                if intruders <= 5:
                    report.fault(f"cell {name} lies in a macro keep-out")
                break
    if intruders > 5:
        report.fault(f"{intruders} cells in macro keep-outs in all")
    report.note(f"keep-outs of {halo_x} x {halo_y} um around {len(boxes)} macros: {intruders} cells inside")


def pin_edge(point, die):
    x, y = point
    if abs(x - die[0]) < 0.5:
        return "west"
    if abs(x - die[2]) < 0.5:
        return "east"
    if abs(y - die[1]) < 0.5:
        return "south"
    if abs(y - die[3]) < 0.5:
        return "north"
    return "inside"


def check_pins(report, design, plan):
    die = design["die"]
    counts = {}
    for pin, data in sorted(design["pins"].items()):
        if data["use"] in ("POWER", "GROUND"):
            continue
        if data["at"] is None:
            report.fault(f"pin {pin} is not placed")
            continue
        name = pin.replace("\\", "")
        rule = next((rule for rule in plan["pins"] if re.match(rule[0], name)), None)
        if rule is None:
            report.fault(f"pin {pin} belongs to no planned group")
            continue
        pattern, edge, span, layers = rule
        side = pin_edge(data["at"], die)
        along = data["at"][1] if edge in ("west", "east") else data["at"][0]
        if side != edge:
            report.fault(f"pin {pin} on the {side} edge, planned {edge}")
        elif not span[0] - 1e-6 <= along <= span[1] + 1e-6:
            report.fault(f"pin {pin} at {along:.3f} um, planned {span[0]} to {span[1]}")
        if data["layer"] not in layers:
            report.fault(f"pin {pin} on {data['layer']}, planned {sorted(layers)}")
        group = counts.setdefault(pattern, [edge, 0, float("inf"), float("-inf")])
        group[1] += 1
        group[2] = min(group[2], along)
        group[3] = max(group[3], along)
    for pattern, (edge, count, low, high) in counts.items():
        report.note(f"pins {pattern}: {count} on the {edge} edge from {low:.2f} to {high:.2f} um")


def check_layers(report, design, plan):
    limit = LAYER_ORDER.index(plan["top_layer"])
    setting = read_setting(plan["setup"], "top_layer")
    if setting != plan["top_layer"]:
        report.fault(f"{plan['setup']} sets top_layer {setting}, planned {plan['top_layer']}")
    used = {data["layer"] for data in design["pins"].values() if data["layer"]} | design["special_layers"]
    above = sorted(layer for layer in used if LAYER_ORDER.index(layer) > limit)
    if above:
        report.fault(f"pins or supply wires on {above}, above {plan['top_layer']}")
    report.note(f"routing layers up to {plan['top_layer']} (flow setting {setting}), pins and supply wires on {sorted(used)}")


def check_chains(report, design, masters, plan):
    components = design["components"]
    loads = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            master = masters.get(components.get(inst, {}).get("master"), {})
            direction = master.get("pins", {}).get(pin)
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def clock_port(inst):
        pin = "CLK"
        for _ in range(64):
            net = net_of.get((inst, pin))
            if net is None or net not in drivers:
                return None
            source, source_pin = drivers[net]
            if source == "PIN":
                return source_pin
            master = components[source]["master"]
            if master.startswith("ICG"):
                inst, pin = source, "CLK"
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                inst, pin = source, "A"
            else:
                return None
        return None

    def scan_flop(inst):
        return inst in components and components[inst]["master"].startswith("SDFH")

    unstitched = sum(1 for inst in components if scan_flop(inst)
                     and net_of.get((inst, "SI")) is not None
                     and net_of.get((inst, "SI")) == net_of.get((inst, "QN")))
    if unstitched:
        report.fault(f"{unstitched} scan flops still hold their own output on SI (chains not stitched)")

    chain_ends = sorted((pin for pin in design["pins"] if re.fullmatch(r"scan_out\\?\[\d+\\?\]", pin)),
                        key=lambda pin: int(re.search(r"\d+", pin).group()))
    if len(chain_ends) != plan["chains"]:
        report.fault(f"{len(chain_ends)} scan outputs, planned {plan['chains']} chains")
    threaded = set()
    for end in chain_ends:
        index = int(re.search(r"\d+", end).group())
        net = design["pins"][end]["net"]
        flops = []
        blocks = []
        walked = 0
        while walked < 200000:
            walked += 1
            source = drivers.get(net)
            if source is None:
                break
            inst, pin = source
            if inst == "PIN":
                break
            if scan_flop(inst) and pin == "QN":
                flops.append(inst)
                net = net_of.get((inst, "SI"))
            elif masters.get(components[inst]["master"], {}).get("class", "").startswith("BLOCK"):
                blocks.append(inst)
                net = net_of.get((inst, re.sub(r"scan_out", "scan_in", pin)))
            elif re.match(r"(BUF|INV|HB)", components[inst]["master"]):
                net = net_of.get((inst, "A"))
            else:
                break
            if net is None:
                break
        start = drivers.get(net, ("?", "?"))
        if start[0] != "PIN" or not re.fullmatch(rf"scan_in\\?\[{index}\\?\]", start[1]):
            report.fault(f"chain {index} does not reach scan_in[{index}] (stops at {start[0]} {start[1]})")
        flops.reverse()
        threaded.update(flops)
        clocks = sorted({clock_port(inst) or "unknown" for inst in flops})
        if len(clocks) > 1:
            report.fault(f"chain {index} mixes clock domains {clocks}")
        if flops and SYNC_FIRST_STAGE.search(flops[-1]):
            report.fault(f"chain {index} ends on the synchronizer first stage {flops[-1]}")
        through = f", through {len(blocks)} partitions" if blocks else ""
        report.note(f"chain {index}: {len(flops)} flops{through}, clocks {clocks}")
    missing = sum(1 for inst in components if scan_flop(inst) and inst not in threaded)
    if missing:
        report.fault(f"{missing} scan flops are on no chain")


def check_level(level, def_path=None, listed=()):
    plan = LEVELS[level]
    path = def_path or os.path.join(ROOT, plan["def"])
    report = Report(level, listed)
    print(f"{level}: {os.path.relpath(path, ROOT) if path.startswith(ROOT) else path}")
    if not os.path.exists(path):
        report.fault(f"no placed layout at {path}")
        return report
    lefs = [os.path.join(PLATFORM, "lef", name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef")]
    if level == "top":
        lefs += [os.path.join(ROOT, "build/bank/views/l2p_bank.lef"),
                 os.path.join(ROOT, "build/overflow/views/l2p_overflow.lef")]
    for lef in lefs:
        if not os.path.exists(lef):
            report.fault(f"no LEF {lef}")
            return report
    masters = read_lef_masters(lefs)
    try:
        design = parse_def(path)
    except (ValueError, IndexError) as error:
        report.fault(f"unreadable layout: {error}")
        return report

    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.note(f"die {width:.3f} x {height:.3f} um")
    if abs(width - plan["die"][0]) > 0.01 or abs(height - plan["die"][1]) > 0.01:
        report.fault(f"die {width} x {height} um, planned {plan['die'][0]} x {plan['die'][1]} um")
    halo_setting = read_setting(plan["setup"], "partition_halo" if level == "top" else "macro_halo")
    if halo_setting is None:
        report.fault(f"{plan['setup']} sets no macro keep-out")
        return report
    halo = tuple(float(value) for value in halo_setting.split())

    check_utilization(report, design, masters, plan["utilization"])
    check_macros(report, design, masters, plan, halo)
    check_pins(report, design, plan)
    check_layers(report, design, plan)
    check_chains(report, design, masters, plan)
    return report


# Cases
# Each case edits a copy of a level's placed layout and names the fault that
# the check must then report.
def edit_layout(source, target, edits):
    patterns = [(re.compile(edit["pattern"]), edit["replace"]) for edit in edits]
    hits = 0
    with open(source) as original, open(target, "w") as copy:
        for line in original:
            for pattern, replace in patterns:
                line, count = pattern.subn(replace, line)
                hits += count
            copy.write(line)
    return hits


def run_cases():
    cases = sorted(name for name in os.listdir(CASES) if name.endswith(".json"))
    if not cases:
        print("no cases")
        return 1
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name in cases:
            with open(os.path.join(CASES, name)) as handle:
                case = json.load(handle)
            source = os.path.join(ROOT, LEVELS[case["level"]]["def"])
            copy = os.path.join(folder, "layout.def")
            if not os.path.exists(source):
                print(f"case {name}: no placed layout at {source}")
                failed += 1
                continue
            if not edit_layout(source, copy, case["edits"]):
                print(f"case {name}: its edit matches nothing in {source}")
                failed += 1
                continue
            report = check_level(case["level"], copy)
            hits = [fault for fault in report.faults if re.search(case["expect"], fault)]
            if hits:
                print(f"case {name}: failed as expected ({hits[0]})")
            else:
                print(f"case {name}: the check did not report /{case['expect']}/")
                failed += 1
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="With no arguments the bank partition is checked and the cases are run, as CI does.")
    parser.add_argument("--level", action="append", choices=sorted(LEVELS) + ["all"],
                        help="level to check; may be repeated")
    parser.add_argument("--def", dest="def_path", help="layout to check in place of the level's placed DEF")
    parser.add_argument("--cases", action="store_true", help="run the script's own failing cases")
    parser.add_argument("--listed-miss", action="append", choices=["utilization"], default=[],
                        help="a target that the README lists as missed: shown, but not counted")
    arguments = parser.parse_args()

    levels = arguments.level
    cases = arguments.cases
    if not levels and not cases:
        levels = ["bank"]
        cases = True
    if levels and "all" in levels:
        levels = list(LEVELS)

    status = 0
    for level in levels or []:
        report = check_level(level, arguments.def_path, arguments.listed_miss)
        verdict = "FAIL" if report.faults else "PASS"
        listed = f", {len(report.listed_faults)} listed misses not counted" if report.listed_faults else ""
        print(f"{level}: {verdict} ({len(report.faults)} faults{listed})")
        if report.faults:
            status = 1
    if cases and run_cases():
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
