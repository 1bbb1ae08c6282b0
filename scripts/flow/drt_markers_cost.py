#!/usr/bin/env python3
# Capacitance at router markers
#
# Usage: scripts/flow/drt_markers_cost.py MARKERS_TSV SPEF RULES
# MARKERS_TSV is the markers.tsv of drt_markers.tcl, SPEF the released extraction, RULES the extraction rules file.

import csv
import re
import sys


def fail(message):
    print(f"FAIL drt_markers_cost: {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: drt_markers_cost.py MARKERS_TSV SPEF RULES")
markers_file, spef_file, rules_file = sys.argv[1:]

# Read the markers
try:
    with open(markers_file) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
except OSError as error:
    fail(f"cannot read {markers_file}: {error}")
needed = {"layer", "source_1", "kind_1", "shapes_1", "source_2", "kind_2", "shapes_2", "spacing_um", "run_um",
          "rule_spacing_um"}
if not rows or not needed <= set(rows[0]):
    fail(f"{markers_file} has no markers or lacks columns {sorted(needed - set(rows[0]) if rows else needed)}")
print(f"drt_markers_cost: {len(rows)} markers from {markers_file}")


def net_name(source):
    return source.split(":", 1)[1].replace("\\", "") if source.startswith("net:") else None


# Read each layer's capacitance per um against spacing, coupling plus fringe, for a wire over the layer below
try:
    rules = open(rules_file).read().splitlines()
except OSError as error:
    fail(f"cannot read {rules_file}: {error}")


def per_um_table(layer):
    number = int(re.fullmatch(r"Metal(\d)", layer).group(1))
    head = f"Metal {number} OVER {number - 1}"
    if head not in rules:
        fail(f"{rules_file} has no table '{head}'")
    points = []
    for line in rules[rules.index(head) + 2:]:
        if line.startswith("END"):
            break
        spacing, coupling, fringe, _ = map(float, line.split())
        points.append((spacing, coupling + fringe))
    return points


def per_um(points, spacing):
    for (s1, c1), (s2, c2) in zip(points, points[1:]):
        if s1 <= spacing <= s2:
            return c1 + (c2 - c1) * (spacing - s1) / (s2 - s1)
    fail(f"spacing {spacing} um lies outside the table")


# Estimate the extra capacitance where the rule's net meets the marker with its own wire or via. A pin's spacing is
# the cell's own, which no routing changes, so those markers add nothing. Each pair of shapes counts once.
tables = {}
pairs = set()
extra = {}
for row in rows:
    rule_side = row["shapes_1"] if row["kind_1"] == "clock_ndr" else row["shapes_2"]
    if row["spacing_um"] == "-" or row["rule_spacing_um"] == "-" or not re.search(r"\b(via|wire)", rule_side):
        continue
    key = (row["source_1"], row["source_2"], row["spacing_um"], row["run_um"])
    if key in pairs:
        continue
    pairs.add(key)
    layer = row["layer"]
    if layer not in tables:
        tables[layer] = per_um_table(layer)
    points = tables[layer]
    femtofarads = (per_um(points, float(row["spacing_um"])) - per_um(points, float(row["rule_spacing_um"]))) \
        * float(row["run_um"]) * 1000
    extra[layer] = extra.get(layer, 0.0) + femtofarads
for layer in sorted(extra):
    print(f"drt_markers_cost: {layer} estimated extra capacitance {extra[layer]:.2f} fF")
print(f"drt_markers_cost: estimated extra capacitance {sum(extra.values()):.2f} fF over {len(pairs)} pairs of shapes")

# Read the nets' total capacitance and the coupling between the marker pairs from the SPEF
ruled = set()
neighbours = set()
for row in rows:
    for kind, source, other in ((row["kind_1"], row["source_1"], row["source_2"]),
                                (row["kind_2"], row["source_2"], row["source_1"])):
        if kind == "clock_ndr":
            ruled.add(net_name(source))
            if net_name(other) and net_name(other) not in ("VDD", "VSS") and net_name(other) != net_name(source):
                neighbours.add((net_name(source), net_name(other)))
names = {}
totals = {}
pins = {}
coupling = []
section = None
net = None
try:
    spef = open(spef_file)
except OSError as error:
    fail(f"cannot read {spef_file}: {error}")
with spef:
    for line in spef:
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            _, key, total = line.split()[:3]
            net = names.get(key, key)
            totals[net] = float(total)
            section = None
        elif line.startswith("*CONN"):
            section = "conn"
        elif line.startswith("*CAP"):
            section = "cap"
        elif section == "conn" and (line.startswith("*I ") or line.startswith("*P ")):
            pins[line.split()[1]] = net
        elif line.startswith("*"):
            if section == "map" and re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif section != "map":
                section = None
        elif section == "cap":
            fields = line.split()
            if len(fields) == 4:
                coupling.append((fields[1], fields[2], float(fields[3])))


# Name the net of a node: a pin by the connections of its net, an inner node by its prefix
def node_net(node):
    if node in pins:
        return pins[node]
    prefix = node.split(":")[0]
    return names.get(prefix, prefix)


between = {}
for first, second, value in coupling:
    key = tuple(sorted((node_net(first), node_net(second))))
    between[key] = between.get(key, 0.0) + value
missing = sorted(name for name in ruled if name not in totals)
if missing:
    fail(f"{spef_file} has no *D_NET for {missing[:3]}")
total = sum(totals[name] for name in ruled) * 1000
print(f"drt_markers_cost: read {len(totals)} nets from {spef_file}")
print(f"drt_markers_cost: {len(ruled)} nets with a rule in the markers, {total:.1f} fF in all")
for clock, other in sorted(neighbours):
    value = between.get(tuple(sorted((clock, other))), 0.0) * 1000
    print(f"drt_markers_cost: coupling {clock} to {other}: {value:.3f} fF")
