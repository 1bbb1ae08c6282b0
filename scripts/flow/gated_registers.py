#!/usr/bin/env python3
# Gated registers by clock

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,:=]|\S")
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
INSTANCE_LINE = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_$]*\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REGISTER = ("sg13g2_df", "sg13g2_sdf")
CLOCK_GATE = "sg13g2_slgcp_1"


def fail(message):
    print(f"FAIL gated_registers: {message}")
    sys.exit(1)


def plain(name):
    return name[1:] if name[0] == "\\" and SIMPLE.fullmatch(name[1:]) else name


def expression(tokens, index, widths):
    token = tokens[index]
    if token == "{":
        bits, index = [], index + 1
        while tokens[index] != "}":
            part, index = expression(tokens, index, widths)
            bits += part
            index += tokens[index] == ","
        return bits, index + 1
    if token == ")":
        return [], index
    if token[0].isdigit():
        return ["'const"] * (int(token.split("'")[0]) if "'" in token else 1), index + 1
    name = plain(token)
    if not (SIMPLE.fullmatch(name) or name[0] == "\\"):
        raise ValueError(token)
    if tokens[index + 1] == "[":
        high = int(tokens[index + 2])
        low, index = (int(tokens[index + 4]), index + 6) if tokens[index + 3] == ":" else (high, index + 4)
    elif name in widths:
        (high, low), index = widths[name], index + 1
    else:
        return [name], index + 1
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index


def root(alias, net):
    while net in alias:
        net = alias[net]
    return net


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
text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", open(options.netlist).read(), flags=re.S)
match = re.search(r"\bmodule\s+%s\b[^;]*;(.*?)\bendmodule\b" % re.escape(options.level), text, re.S)
if not match:
    fail(f"no module {options.level} in {options.netlist}")
widths, ports, cells, alias = {}, {}, [], {}
for statement in match.group(1).split(";"):
    tokens = TOKEN.findall(statement) + [";"]
    try:
        if tokens[0] in ("input", "output", "inout", "wire"):
            span = (int(tokens[2]), int(tokens[4])) if tokens[1] == "[" else None
            for name in [plain(name) for name in tokens[6 if span else 1:] if name not in (",", ";")]:
                if span:
                    widths[name] = span
                if tokens[0] != "wire":
                    ports.update(dict.fromkeys(expression([name, ")"], 0, widths)[0], tokens[0]))
        elif tokens[0] == "assign":
            left, index = expression(tokens, 1, widths)
            right, index = expression(tokens, index + 1, widths) if tokens[index] == "=" else ([], 0)
            if index != len(tokens) - 1 or len(left) != len(right):
                raise ValueError("assign")
            for net, driver in zip(left, right):
                if root(alias, net) != root(alias, driver):
                    alias[root(alias, net)] = root(alias, driver)
        elif tokens[0] != ";":
            master, name, index, pins = tokens[0], tokens[1].lstrip("\\"), 3, {}
            if tokens[2] != "(":
                raise ValueError(tokens[2])
            while tokens[index] == "." and tokens[index + 2] == "(":
                pins[tokens[index + 1]], index = expression(tokens, index + 3, widths)
                if tokens[index] != ")" or tokens[index + 1] not in (",", ")"):
                    raise ValueError(tokens[index])
                index += 2 if tokens[index + 1] == "," else 1
            if tokens[index] != ")" or tokens[index - 1] == "," or index != len(tokens) - 2:
                raise ValueError(tokens[index])
            cells.append((master, name, pins))
    except (IndexError, ValueError) as error:
        fail(f"cannot parse '{' '.join(tokens[:6])} ...' in {options.netlist} at '{error}'")
instance_lines = len(INSTANCE_LINE.findall(match.group(1)))
if len(cells) != instance_lines:
    fail(f"parsed {len(cells)} cells of {instance_lines} instance lines")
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
