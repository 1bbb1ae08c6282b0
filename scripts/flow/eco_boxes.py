#!/usr/bin/env python3
"""ECO picture boxes"""

import re
import sys

# Add the spare cells that an ECO used and the routed wires of its nets to the boxes of a layout picture
if len(sys.argv) != 5:
    sys.exit("usage: eco_boxes.py DEF CHANGES NET_PREFIX BOXES")
def_file, changes_file, prefix, boxes_file = sys.argv[1:]


def fail(message):
    print(f"FAIL eco boxes: {message}")
    sys.exit(1)


# Read the used spares and their places (lower-left corners in um) from the change list
used = []
with open(changes_file) as changes:
    for line in changes:
        fields = line.split()
        if fields and fields[0] == "spare_used":
            used.append((float(fields[3]), float(fields[4])))
if not used:
    fail(f"{changes_file} lists no spare used")

# Read the units and each routed segment of the nets whose names start with the prefix
units = None
segments = []
with open(def_file) as layout:
    text = layout.read()
match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not match:
    fail(f"{def_file} gives no units")
units = int(match.group(1))
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
if not nets:
    fail(f"{def_file} has no NETS section")
found = 0
for statement in nets.group(1).split(";"):
    statement = statement.strip()
    if not statement.startswith(f"- {prefix}"):
        continue
    found += 1
    for routed in re.split(r"\+ ROUTED|NEW", statement)[1:]:
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", routed)
        x = y = None
        for point_x, point_y in points:
            next_x = x if point_x == "*" else int(point_x)
            next_y = y if point_y == "*" else int(point_y)
            if x is not None:
                segments.append((min(x, next_x), min(y, next_y), max(x, next_x), max(y, next_y)))
            x, y = next_x, next_y
if not found:
    fail(f"no net of {def_file} starts with {prefix}")
if not segments:
    fail(f"the nets starting with {prefix} have no routed segment")

# Draw the wires 4 um wide and the cells as 16 um squares, so that both show at the picture's scale
with open(boxes_file, "a") as boxes:
    for xl, yl, xh, yh in segments:
        half = 2 * units
        boxes.write(f"ecowire {xl - half} {yl - half} {xh + half} {yh + half}\n")
    for x, y in used:
        boxes.write(f"ecocell {int((x - 6) * units)} {int((y - 6) * units)} {int((x + 10) * units)} {int((y + 10) * units)}\n")
print(f"eco boxes: {found} nets, {len(segments)} segments, {len(used)} cells added to {boxes_file}")
