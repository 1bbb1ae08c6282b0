#!/usr/bin/env python3
# Cells by unit

import argparse
import re
import sys

from gate_netlist import read_module, root



def fail(message):
    print(f"FAIL unit_cells: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--level", required=True)
parser.add_argument("--out", required=True)
options = parser.parse_args()

# Read the masters' class, size and pin directions
masters = {}
for path in options.lef:
    print(f"Reading {path}")
    macro = pin = None
    for words in (line.split() for line in open(path)):
        if not words or (macro is None and words[0] != "MACRO"):
            continue
        if words[0] == "MACRO":
            macro, pin = words[1], None
            masters[macro] = {"class": "", "size": None, "pins": {}}
        elif words[0] == "END" and words[1:2] == [macro]:
            macro = None
        elif words[0] == "CLASS" and not masters[macro]["class"]:
            masters[macro]["class"] = words[1]
        elif words[0] == "SIZE":
            masters[macro]["size"] = float(words[1]) * float(words[3])
        elif words[0] == "PIN":
            pin = words[1].split("[")[0]
        elif words[0] == "DIRECTION" and pin:
            masters[macro]["pins"][pin] = words[1]

# Read the level's module
print(f"Reading {options.netlist}")
ports, cells, alias = read_module(options.netlist, options.level, fail)
print(f"Read {len(cells)} cells and {len(ports)} port bits of {options.level}")

# Name each cell's unit and find its readers
units, readers, outputs = [], {}, []
for number, (master, name, pins) in enumerate(cells):
    if master not in masters or masters[master]["size"] is None:
        fail(f"master {master} of {name} is not in the LEF files")
    directions = masters[master]["pins"]
    if any(pin not in directions for pin in pins):
        fail(f"{name} has a pin that {master} does not have in the LEF files")
    parts = name.split(".")
    if re.fullmatch(r"_\d+_", name):
        units.append(None)
    elif len(parts) == 1:
        units.append(name if masters[master]["class"] != "CORE" else f"{options.level} own")
    else:
        units.append(".".join(parts[:2] if parts[0].startswith("gen_") and len(parts) > 2 else parts[:1]))
    outputs.append([root(alias, net) for pin, nets in pins.items() if directions[pin] == "OUTPUT" for net in nets])
    for net in (root(alias, net) for pin, nets in pins.items() if directions[pin] != "OUTPUT" for net in nets):
        readers.setdefault(net, []).append(number)

# Attribute unnamed cells to the units that their outputs reach
unnamed = [number for number, unit in enumerate(units) if unit is None]
print(f"Tracing {len(unnamed)} cells with synthesis names")
successors, predecessors = {}, {}
for number in unnamed:
    successors[number] = list(dict.fromkeys(reader for net in outputs[number] for reader in readers.get(net, [])))
    for reader in successors[number]:
        if units[reader] is None:
            predecessors.setdefault(reader, []).append(number)
pending = {number: sum(units[reader] is None for reader in successors[number]) for number in unnamed}
reached, ready = {}, [number for number in unnamed if pending[number] == 0]
while ready:
    number = ready.pop()
    found = {}
    for reader in successors[number]:
        found.update(dict.fromkeys([units[reader]] if units[reader] else reached[reader]))
    reached[number] = list(found)
    for driver in predecessors.get(number, []):
        pending[driver] -= 1
        if pending[driver] == 0:
            ready.append(driver)
if len(reached) != len(unnamed):
    fail(f"{len(unnamed) - len(reached)} cells sit on or before a combinational loop and were not traced")

# Count by unit
columns = ["Cells", "Traced", "Shared", "Registers", "Clock gates", "Buffers", "Ties", "Macros", "Logic", "Area (um2)"]
table, macro_area = {}, {}
for number, (master, name, pins) in enumerate(cells):
    trace = reached.get(number, [])
    row = table.setdefault(units[number] or (trace[0] if trace else "glue"), dict.fromkeys(columns, 0))
    row["Cells"] += 1
    row["Traced"] += units[number] is None
    row["Shared"] += len(trace) > 1
    if masters[master]["class"] != "CORE":
        row["Macros"] += 1
        macro_area.setdefault(master, [0, masters[master]["size"]])[0] += 1
        continue
    row["Area (um2)"] += masters[master]["size"]
    row["Registers"] += master.startswith(("sg13g2_df", "sg13g2_sdf"))
    row["Clock gates"] += master == "sg13g2_slgcp_1"
    kind = "Buffers" if master.startswith("sg13g2_buf_") else "Ties" if master.startswith(("sg13g2_tiel", "sg13g2_tieh")) else "Logic"
    row[kind] += 1

# Check the totals
total = {column: sum(row[column] for row in table.values()) for column in columns}
if total["Cells"] != len(cells):
    fail(f"units hold {total['Cells']} cells, the netlist {len(cells)}")
if total["Logic"] + total["Buffers"] + total["Ties"] + total["Macros"] != total["Cells"]:
    fail("logic cells, buffers, ties and macros do not add up to the cells")

# Write the table
order = sorted((unit for unit in table if unit != "glue"), key=lambda unit: (not unit.endswith(" own"), unit))
order += ["glue"] * ("glue" in table)
width = max(len(unit) for unit in order + ["Total"])
lines = [f"Cells by unit of {options.level} in {options.netlist}", ""]
lines.append(f"{'Unit':<{width}}" + "".join(f"{column:>{len(column) + 3}}" for column in columns))
for unit, row in [(unit, table[unit]) for unit in order] + [("Total", total)]:
    lines.append(f"{unit:<{width}}" + "".join(f"{row[column]:>{len(column) + 3},.0f}" for column in columns))
lines.append("")
lines.append("Traced cells have synthesis names and go to the unit of the named cells that their outputs reach, through")
lines.append("other traced cells. Shared cells reach more than one unit and go to the first found in netlist order.")
lines.append("Glue reaches no named cell. Logic counts all cells but buffers, ties and macros. The area leaves out the macros.")
for master, (count, area) in sorted(macro_area.items()):
    lines.append(f"Macro {master}: {count} of {area:,.0f} um2")
text = "\n".join(lines) + "\n"
open(options.out, "w").write(text)
print(text, end="")
print(f"PASS unit_cells: {total['Cells']:,} cells, {total['Logic']:,} logic cells, {total['Area (um2)']:,.0f} um2 in {options.level}")
