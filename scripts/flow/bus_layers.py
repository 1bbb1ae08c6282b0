#!/usr/bin/env python3
# Routed layers of the top-level buses

# Usage: scripts/flow/bus_layers.py build/flow/cfr_top/final/cfr_top.def
# Prints, for each bus, the nets that reach its pins on a partition or the die edge and their wire length by layer.

import collections
import re
import sys

BUSES = {"Sample chain": r"smp_", "Observation": r"obs_", "Ring": r"ring_(in|out)_", "Events": r"evt_"}
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(?:\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)")

text = open(sys.argv[1]).read()
if "\nNETS " not in text or "END NETS" not in text:
    sys.exit(f"bus_layers: no NETS section in {sys.argv[1]}")
nets = text[text.index("\nNETS "):text.index("END NETS")]

lengths = {bus: collections.Counter() for bus in BUSES}
counts = collections.Counter()
for entry in nets.split(";"):
    bus = None
    for owner, pin in re.findall(r"\(\s*(u_stage\d|PIN)\s+(\S+)\s*\)", entry):
        for name, pattern in BUSES.items():
            if re.match(pattern, pin):
                bus = name
    if bus is None:
        continue
    counts[bus] += 1
    for layer, x1, y1, x2, y2 in SEGMENT.findall(entry):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        lengths[bus][layer] += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))

for bus in BUSES:
    total = sum(lengths[bus].values())
    if not total:
        sys.exit(f"bus_layers: no routed wire found for {bus}")
    shares = ", ".join(f"{layer} {100 * length / total:.0f}%" for layer, length in sorted(lengths[bus].items())
                       if length / total >= 0.01)
    print(f"{bus}: {counts[bus]} nets, {total / 1e6:.1f} mm, {shares}")
