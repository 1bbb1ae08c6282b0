#!/usr/bin/env python3
# Gated registers by clock

import argparse
import sys

from gate_netlist import read_module, root

OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REGISTER = ("sg13g2_df", "sg13g2_sdf")
CLOCK_GATE = "sg13g2_slgcp_1"


def fail(message):
    print(f"FAIL gated_registers: {message}")
    sys.exit(1)


def trace(net, memo):
    path = []
    while net not in memo:
        if ports.get(net) == "input":
            memo[net] = (net, False, None)
            break
        if net not in drivers or net in (step[0] for step in path):
            memo[net] = (None, False, f"net {net}")
            break
        master, name, pins = cells[drivers[net]]
        inputs = ["CLK"] if master == CLOCK_GATE else [pin for pin in pins if pin not in OUTPUT_PINS]
        if len(inputs) != 1 or len(pins[inputs[0]]) != 1:
            memo[net] = (None, False, f"{name} ({master})")
            break
        path.append((net, master == CLOCK_GATE))
        net = root(alias, pins[inputs[0]][0])
    clock, gated, stop = memo[net]
    for net, through_gate in path[::-1]:
        gated = gated or through_gate
        memo[net] = (clock, gated, stop)
    return memo[net]


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--level", required=True)
parser.add_argument("--out", required=True)
options = parser.parse_args()

# Read the level's module
print(f"Reading {options.netlist}")
ports, cells, alias = read_module(options.netlist, options.level, fail)
print(f"Read {len(cells)} cells and {len(ports)} port bits of {options.level}")

# Find each net's driver
drivers = {}
for number, (master, name, pins) in enumerate(cells):
    for net in (root(alias, net) for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets):
        if net in drivers:
            fail(f"net {net} has two drivers, {cells[drivers[net]][1]} and {name}")
        drivers[net] = number

# Trace each register's and clock gate's clock pin to a port
print("Tracing clock pins")
memo, table = {}, {}
for master, name, pins in cells:
    if not master.startswith(REGISTER) and master != CLOCK_GATE:
        continue
    if len(pins.get("CLK", [])) != 1:
        fail(f"{name} ({master}) has no clock pin connection")
    clock, gated, stop = trace(root(alias, pins["CLK"][0]), memo)
    if clock is None:
        fail(f"clock pin of {name} ({master}) reaches no port, the trace stops at {stop}")
    row = table.setdefault(clock, {"Clock gates": 0, "Registers": 0, "Gated": 0})
    if master == CLOCK_GATE:
        row["Clock gates"] += 1
    else:
        row["Registers"] += 1
        row["Gated"] += gated

# Check and write the table
total = {column: sum(row[column] for row in table.values()) for column in ("Clock gates", "Registers", "Gated")}
if total["Registers"] == 0:
    fail(f"no registers in {options.level}")
lines = [f"Gated registers of {options.level} in {options.netlist}", ""]
lines.append(f"{'Clock':<10}{'Clock gates':>14}{'Registers':>12}{'Gated':>10}{'Not gated':>12}{'Gated (%)':>12}")
for clock, row in sorted(table.items()) + [("Total", total)]:
    share = 100 * row["Gated"] / row["Registers"] if row["Registers"] else 0
    lines.append(f"{clock:<10}{row['Clock gates']:>14,}{row['Registers']:>12,}{row['Gated']:>10,}{row['Registers'] - row['Gated']:>12,}{share:>12.1f}")
lines.append("")
lines.append(f"A register is gated when its clock pin is reached from the GCLK pin of a {CLOCK_GATE} through single-input cells.")
text = "\n".join(lines) + "\n"
open(options.out, "w").write(text)
print(text, end="")
print(f"PASS gated_registers: {total['Gated']:,} of {total['Registers']:,} registers gated by {total['Clock gates']} clock gates in {options.level}")
