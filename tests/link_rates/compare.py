#!/usr/bin/env python3
"""Compare the overflow store's link rates in two runs of the link-rate harness.

Reads the LINK_RATES lines of a reference run (the engine bench's workload)
and of a candidate run (the store bench's workload), prints each count's rate
per core cycle side by side, and exits 1 if the candidate's rate of any
handshake kind is below the reference's. Data toggles are shown, not judged.
"""
import re
import sys
from pathlib import Path

LINE = re.compile(r"^LINK_RATES (\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s*$")


def rates(path):
    found = {}
    cycles = None
    for line in Path(path).read_text().splitlines():
        match = LINE.match(line)
        if match:
            link, kind, what, count, per_cycle, per_span = match.groups()
            found[(link, kind, what)] = (int(count), float(per_cycle), float(per_span))
        elif line.startswith("LINK_RATES cycles"):
            cycles = line.split()[2]
    if not found:
        sys.exit(f"{path}: no LINK_RATES lines")
    return cycles, found


reference_cycles, reference = rates(sys.argv[1])
candidate_cycles, candidate = rates(sys.argv[2])
print(f"core cycles out of reset: reference {reference_cycles}, candidate {candidate_cycles}")
print(f"{'link':<7} {'kind':<12} {'what':<9} {'reference':>10} {'candidate':>10}  verdict")
below = []
for key in sorted(set(reference) | set(candidate), key=lambda k: (k[0] != "in", k[0], k[1], k[2])):
    want = reference.get(key, (0, 0.0, 0.0))[1]
    have = candidate.get(key, (0, 0.0, 0.0))[1]
    judged = key[2] != "toggles" and not key[1].startswith("bank")
    verdict = "" if not judged else ("below" if have < want else "ok")
    if verdict == "below":
        below.append(" ".join(key))
    print(f"{key[0]:<7} {key[1]:<12} {key[2]:<9} {want:>10.5f} {have:>10.5f}  {verdict}")
if below:
    print("below the reference: " + ", ".join(below))
    sys.exit(1)
print("every handshake kind at least at the reference's rate")
