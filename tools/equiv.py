#!/usr/bin/env python3
"""Prove a level's netlist equal to its RTL with eqcheck; only a proof passes."""
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--rtl", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--stages")
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--blackbox", action="append", default=[])
parser.add_argument("--parameter", action="append", default=[])
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--wall", type=int, default=1800)
arguments = parser.parse_args()

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below.
work = Path(arguments.out).resolve()
inputs = work / "in"
shutil.rmtree(work, ignore_errors=True)
inputs.mkdir(parents=True)

# Reference from the RTL, without the scan outputs
reference = ["gatesyn", "ref", "--top", arguments.top, "-o", str(inputs / "ref.v"),
             "--findings", str(inputs / "ref.findings"), "--remove-port", "scan_out"]
reference += [word for library in arguments.lib for word in ("--lib", library)]
reference += [word for box in arguments.blackbox for word in ("--blackbox", box)]
reference += [word for parameter in arguments.parameter for word in ("-G", parameter)]
reference += [str(Path(name).resolve()) for name in arguments.rtl]
if subprocess.run(reference, stdout=subprocess.DEVNULL).returncode != 0:
    sys.exit("equiv: the reference could not be written")

# Netlist without the scan outputs, which the chains rewire
text = Path(arguments.netlist).read_text()
header = re.search(rf"module\s+{re.escape(arguments.top)}\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"equiv: no module {arguments.top} in {arguments.netlist}")
ports = [port.strip() for port in header[1].split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?scan_out\s*;)", r"\1wire\2", text, flags=re.M)
if count != 1:
    sys.exit(f"equiv: scan_out is not declared once as an output in {arguments.netlist}")
(inputs / "netlist.v").write_text(text)

boxes = inputs / "ref.v.boxes"
if not boxes.exists():
    boxes.write_text("")
if arguments.stages and Path(arguments.stages).is_dir():
    shutil.copytree(arguments.stages, inputs / "stages")

# An x or undriven net of the RTL may take any value; the findings say where.
findings = (inputs / "ref.findings").read_text() if (inputs / "ref.findings").exists() else ""
loose = sorted({line.split()[0] for line in findings.splitlines()
                if line.split() and line.split()[0] in ("x", "undriven", "full_case", "parallel_case")})

job = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/netlist.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{arguments.top}'",
    f"verilog_design2_top: '{arguments.top}'",
    "liberty_files: [" + ", ".join(f"'{library}'" for library in arguments.lib) + "]",
    "mode: replace",
    f"golden_x: {'dont_care' if loose else 'free'}",
    "coarse_cells: true",
    "clock: [" + ", ".join(arguments.clock) + "]",
    "constants: {scan_en: 0}",
    f"budget_wall_s: {arguments.wall}",
    f"threads: {arguments.threads}",
    "report_json: report.json",
    "log_file: eqcheck.log",
]
# Several clocks: pulses and crossings are left to the bench and the crossing check.
if len(arguments.clock) > 1:
    job.append("control_rule: off")
if (inputs / "stages").is_dir():
    job.append("hints: ['in/stages']")
(work / "job.yaml").write_text("\n".join(job) + "\n")
if loose:
    print(f"equiv: the RTL holds {', '.join(loose)} (see {inputs / 'ref.findings'}); those bits may take any value")

result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "netlist refused",
           4: "job, library or reference refused", 5: "eqcheck could not run"}
print(f"equiv {arguments.top}: {verdict.get(result.returncode, f'exit {result.returncode}')}")
sys.exit(result.returncode)
