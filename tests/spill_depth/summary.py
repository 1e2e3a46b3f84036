#!/usr/bin/env python3
"""Summarize the spill-depth harness: per run, the bench's verdict, the
deepest occupancy of each bank's spill queue, and for the rate run the spill
rates and the deepest occupancy in each spill phase."""
import argparse
import re
from pathlib import Path

PHASES = {1: "bank 0 alone", 2: "bank 0 alone, window", 3: "all four banks", 4: "all four banks, window"}

parser = argparse.ArgumentParser()
parser.add_argument("logs", nargs="+")
arguments = parser.parse_args()

queue = re.compile(r"^SPILL_DEPTH \S*g_bank\[(\d)\]\.u_queue\S*: deepest (\d+) of (\d+) beats .*?, at most (\d+) in (\d+) cycles")
phase = re.compile(r"^SPILL_DEPTH \S*g_bank\[(\d)\]\.u_queue\S*: phase (\d) deepest (\d+) beats")
failed = False
for name in arguments.logs:
    text = Path(name).read_text(errors="replace").splitlines()
    verdict = "BENCH PASS" if "BENCH PASS" in text and "BENCH FAIL" not in text else "BENCH FAIL"
    failed |= verdict != "BENCH PASS"
    deepest = {}
    span = {}
    capacity = None
    phases = {}
    for line in text:
        if m := queue.match(line):
            deepest[int(m[1])] = int(m[2])
            capacity = int(m[3])
            span[int(m[1])] = (int(m[4]), int(m[5]))
        elif m := phase.match(line):
            phases.setdefault(int(m[2]), {})[int(m[1])] = int(m[3])
    run = Path(name).stem
    banks = " ".join(str(deepest.get(b, "-")) for b in range(4))
    arrivals = max((s for s in span.values()), default=(0, 0))
    print(f"{run}: {verdict}; deepest spill queue by bank {banks} of {capacity}, at most {arrivals[0]} beats written "
          f"into one queue in {arrivals[1]} cycles")
    for line in text:
        if line.startswith("FIGURE spill_") or line.startswith("spill rate"):
            print(f"  {line}")
    for number in sorted(phases):
        banks = " ".join(str(phases[number].get(b, "-")) for b in range(4))
        print(f"  phase {number} ({PHASES.get(number, '?')}): deepest by bank {banks}")
raise SystemExit(1 if failed else 0)
