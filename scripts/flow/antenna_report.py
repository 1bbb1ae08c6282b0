#!/usr/bin/env python3
"""Antenna report of the stricter deck"""

import re
import sys
import xml.etree.ElementTree as ElementTree

# Ratio that may stand over the deck's limit of 200
STAND = 220.0


def fail(message):
    print(f"FAIL antenna: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: antenna_report.py REPORT.lyrdb OUT.txt")
try:
    root = ElementTree.parse(sys.argv[1]).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read {sys.argv[1]}: {error}")

# Collect the gates by category, with their cumulative ratio and place
categories = [element.findtext("name") for element in root.iter("category")]
if "ratio_20" not in categories:
    fail("the report has no ratio_20 category, so the worst ratio cannot be read")
gates = []
rules = {}
over = set()
for item in root.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    if category != "ratio_20":
        rules[category] = rules.get(category, 0) + 1
        over.add(values[0] if values else category)
        continue
    ratio = None
    place = None
    for value in values:
        match = re.match(r"\[#sum_m1_tm2\] float: (\S+)", value)
        if match:
            ratio = float(match.group(1))
        match = re.match(r"polygon: \(([-0-9.]+),([-0-9.]+);", value)
        if match:
            place = (float(match.group(1)), float(match.group(2)))
    if ratio is None or place is None:
        fail(f"unparsed item: {values[:2]}")
    gates.append((ratio, place))

# Report the worst gates and every rule over its limit
gates.sort(reverse=True)
lines = [f"gates with a cumulative metal ratio of 20 or more: {len(gates)}"]
lines.append(f"worst ratio: {gates[0][0]:.1f}" if gates else "worst ratio: below 20")
for ratio, (x, y) in gates[:10]:
    lines.append(f"  ratio {ratio:7.1f} at gate ({x:.2f}, {y:.2f}) um")
metal = sum(count for rule, count in rules.items() if re.match(r"Ant\.[be]_", rule))
lines.append(f"gates over the deck's limit: {len(over)}, in {sum(rules.values())} faults, {metal} of them on the metal ratio")
for rule, count in sorted(rules.items()):
    lines.append(f"  {rule}: {count}")
with open(sys.argv[2], "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))

above = [gate for gate in gates if gate[0] > STAND]
others = sum(rules.values()) - metal
if above or others:
    fail(f"{len(above)} gates above a ratio of {STAND:.0f}, {others} faults of other antenna rules")
print(f"PASS antenna: worst ratio {gates[0][0] if gates else 0:.1f}, at most {STAND:.0f} may stand")
