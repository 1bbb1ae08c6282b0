#!/usr/bin/env python3
"""Partition pins of the flat top against the partition's own timing at its budgets."""
import argparse
import os
import re
import sys

FIGURES = ("arrival_max", "required_max", "slew_max", "arrival_min", "required_min", "slew_min",
           "edge_slew_max", "edge_arrival_max", "edge_arrival_min", "cap_pf")
STAGES = ("u_stage0", "u_stage1", "u_stage2", "u_stage3")


def fail(message):
    sys.exit(f"FAIL port budgets: {message}")


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: unparsed figure {text!r}")


def pairs(words, where):
    if len(words) % 2:
        fail(f"{where}: unparsed line")
    found = dict(zip(words[0::2], words[1::2]))
    for key in FIGURES:
        if key not in found:
            fail(f"{where}: no {key}")
    return found


def read_stage(path):
    """References {clock: ns} and points {port: [(direction, edge, inner, figures)]}, and unloaded ports."""
    references, points, unloaded = {}, {}, set()
    with open(path) as handle:
        for number_, line in enumerate(handle, 1):
            where = f"{path}:{number_}"
            words = line.split()
            if not words:
                continue
            if words[0] == "reference" and len(words) == 4:
                references[words[1]] = number(words[2], where)
            elif words[0] == "port" and words[4:] == ["-", "unloaded"]:
                unloaded.add(words[1])
            elif words[0] == "port" and len(words) > 5:
                found = pairs(words[5:], where)
                figures = {key: number(value, where) for key, value in found.items()}
                points.setdefault(words[1], []).append((words[2], words[3], words[4], figures))
            else:
                fail(f"{where}: unparsed line {line.rstrip()!r}")
    if set(references) != {"clk", "ring_clk"} or None in references.values():
        fail(f"{path}: no reference arrival of clk and ring_clk")
    if not points:
        fail(f"{path} holds no port")
    return references, points, unloaded


def read_flat(path):
    """References {(level, clock): ns} and pins {(stage, port, edge): (driver, constant, figures)}; missing pins."""
    references, pins, missing = {}, {}, []
    with open(path) as handle:
        for number_, line in enumerate(handle, 1):
            where = f"{path}:{number_}"
            words = line.split()
            if not words:
                continue
            if words[0] == "reference" and len(words) == 5:
                references[(words[1], words[2])] = number(words[3], where)
            elif words[0] == "missing" and len(words) == 5:
                missing.append((words[1], words[2], words[3]))
            elif words[0] == "pin" and len(words) > 7:
                found = pairs(words[6:], where)
                if "driver" not in found or "constant" not in found:
                    fail(f"{where}: no driver or constant")
                figures = {key: number(found[key], where) for key in FIGURES}
                key = (words[1], words[2], words[4])
                if key in pins:
                    fail(f"{where}: {words[1]}/{words[2]} at {words[4]} listed twice")
                pins[key] = (found["driver"], found["constant"], figures)
            else:
                fail(f"{where}: unparsed line {line.rstrip()!r}")
    for level in ("top",) + STAGES:
        for clock in ("clk", "ring_clk"):
            if references.get((level, clock)) is None:
                fail(f"{path}: no reference arrival of {clock} at {level}")
    return references, pins, missing


def read_budgets(path):
    """{port: {"clock", "max", "min", "driver", "load_pf"}} from OpenSTA's written constraints."""
    budgets = {}
    delay = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*"
                       r"\[get_ports \{([^}]+)\}\]$")
    driver = re.compile(r"^set_driving_cell -lib_cell (\S+) .*\[get_ports \{([^}]+)\}\]$")
    load = re.compile(r"^set_load -pin_load (\S+) \[get_ports \{([^}]+)\}\]$")
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith(("set_input_delay", "set_output_delay")):
                match = delay.match(line)
                if not match:
                    fail(f"{path}: unparsed delay {line!r}")
                direction, value, clock, side, ports = match.groups()
                for port in ports.split():
                    entry = budgets.setdefault(port, {})
                    if entry.get("clock", clock) != clock:
                        fail(f"{path}: {port} has budgets on two clocks")
                    entry["clock"] = clock
                    entry["direction"] = direction
                    entry[side] = number(value, path)
            elif line.startswith("set_driving_cell"):
                match = driver.match(line)
                if not match:
                    fail(f"{path}: unparsed driver {line!r}")
                for port in match.group(2).split():
                    budgets.setdefault(port, {})["driver"] = match.group(1)
            elif line.startswith("set_load"):
                match = load.match(line)
                if not match:
                    fail(f"{path}: unparsed load {line!r}")
                for port in match.group(2).split():
                    budgets.setdefault(port, {})["load_pf"] = number(match.group(1), path)
    if not any("max" in entry for entry in budgets.values()):
        fail(f"{path} holds no port budget")
    return budgets


def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for prefix in ("smp_in_", "smp_out_", "ring_in_", "ring_out_", "evt_"):
        if base.startswith(prefix):
            return prefix + "*"
    return base


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--flat", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--budgets", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()
    for path in args.stage + args.flat + [args.budgets]:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    budgets = read_budgets(args.budgets)
    stage = dict(zip(("slow", "fast"), (read_stage(path) for path in args.stage)))
    flat = dict(zip(("slow", "fast"), (read_flat(path) for path in args.flat)))
    failures = []
    for corner in ("slow", "fast"):
        for copy, port, edge in flat[corner][2]:
            failures.append(f"FAIL port budgets: {copy} {port} ({edge}): no such pin in the flat top ({corner})")

    # Each pin's setup figure at slow and hold figure at fast, as the external delay that the partition's budget
    # would have to allow for the top's side to be timed as the partition's own timing times it
    rows = []
    notes = []
    for port in sorted(set(stage["slow"][1]) | stage["slow"][2]):
        if "max" not in budgets.get(port, {}) or "min" not in budgets.get(port, {}):
            failures.append(f"FAIL port budgets: {port} has no maximum and minimum budget in {args.budgets}")
    for port, entry in sorted(budgets.items()):
        if "max" not in entry or "min" not in entry:
            continue
        if port in stage["slow"][2]:
            notes.append(f"{port} drives nothing inside the partition and is not timed")
            continue
        if port not in stage["slow"][1] or port not in stage["fast"][1]:
            failures.append(f"FAIL port budgets: {port} has a budget but no point in the partition's own timing")
            continue
        direction = entry["direction"]
        for copy in STAGES:
            row = {"copy": copy, "port": port, "group": group_of(port), "direction": direction,
                   "budget_max": entry["max"], "budget_min": entry["min"]}
            problems = []
            for corner, side in (("slow", "max"), ("fast", "min")):
                own_reference = stage[corner][0][entry["clock"]]
                flat_reference = flat[corner][0][(copy, entry["clock"])]
                worst = None
                for _, edge, inner, own in stage[corner][1][port]:
                    found = flat[corner][1].get((copy, port, edge))
                    if found is None:
                        problems.append(f"no {corner} figures at {edge}")
                        continue
                    driver, constant, figures = found
                    row["driver"], row["constant"] = driver, constant
                    if constant != "-":
                        continue
                    kind = "arrival" if direction == "input" else "required"
                    own_time, flat_time = own[f"{kind}_{side}"], figures[f"{kind}_{side}"]
                    if own_time is None or flat_time is None:
                        problems.append(f"not timed at {inner} ({corner}, {'own' if own_time is None else 'flat'})")
                        continue
                    # Later than the partition's own timing at its first cell eats into the budget: an input's
                    # arrival, or an output's required time counted the other way
                    late = (flat_time - flat_reference) - (own_time - own_reference)
                    if direction == "output":
                        late = -late
                    external = (entry["max"] + late) if side == "max" else (row["budget_min"] + late)
                    if worst is not None and (external <= worst if side == "max" else external >= worst):
                        continue
                    worst = external
                    if side == "max":
                        row["pin_arrival"] = (figures["edge_arrival_max"] - flat_reference
                                              if figures["edge_arrival_max"] is not None else None)
                        row["slew"] = figures["edge_slew_max"]
                        row["own_slew"] = own["edge_slew_max"]
                        row["cap_pf"] = figures["cap_pf"]
                        row["own_cap_pf"] = own["cap_pf"]
                row[f"external_{side}"] = worst
            if row.get("constant", "-") != "-":
                notes.append(f"{copy} {port} is held at {row['constant']} in func and is not timed")
                continue
            if problems:
                failures.append(f"FAIL port budgets: {copy} {port}: {'; '.join(problems)}")
                continue
            if direction == "output":
                # The load beyond the pin: what the flat net adds to the partition's own net, less its set_load
                row["load_pf"] = row["cap_pf"] - row["own_cap_pf"] + entry.get("load_pf", 0.0)
            row["margin_max"] = row["budget_max"] - row["external_max"]
            row["margin_min"] = row["external_min"] - row["budget_min"]
            rows.append(row)

    # One line for each pin that misses its budget
    for row in rows:
        if row["margin_max"] >= 0 and row["margin_min"] >= 0:
            continue
        details = []
        if row["margin_max"] < 0:
            details.append(f"setup {row['external_max']:.3f} ns against {row['budget_max']:.1f}")
        if row["margin_min"] < 0:
            details.append(f"hold {row['external_min']:.3f} ns against {row['budget_min']:.1f}")
        if row["direction"] == "input":
            arrival = "-" if row["pin_arrival"] is None else f"{row['pin_arrival']:.3f}"
            details.append(f"arrival at the pin {arrival} ns, slew {row['slew']:.3f} ns "
                           f"(own timing {row['own_slew']:.3f}), driver {row['driver']}, {row['cap_pf'] * 1000:.1f} fF")
        else:
            details.append(f"load beyond the pin {row['load_pf'] * 1000:.1f} fF, driver slew {row['slew']:.3f} ns "
                           f"(own timing {row['own_slew']:.3f})")
        failures.append(f"FAIL port budgets: {row['copy']} {row['port']}: {', '.join(details)}")

    # Worst margins by port group and copy, with the slowest edge against the one that the budget's driver gives
    # and the heaviest load beyond the pin
    lines = ["copy group direction pins budget worst_setup_ns setup_margin_ns worst_pin worst_hold_ns "
             "hold_margin_ns max_slew_ns assumed_slew_ns max_load_ff"]
    groups = {}
    for row in rows:
        groups.setdefault((row["copy"], row["group"]), []).append(row)
    for (copy, group), members in sorted(groups.items()):
        setup = min(members, key=lambda row: row["margin_max"])
        hold = min(members, key=lambda row: row["margin_min"])
        slowest = max(members, key=lambda row: row["slew"])
        load = "-"
        if members[0]["direction"] == "output":
            heaviest = max(row["load_pf"] for row in members)
            load = f"{heaviest * 1000:.1f}"
            assumed = budgets[members[0]["port"]].get("load_pf", 0.0)
            over = sum(1 for row in members if row["load_pf"] > assumed)
            if over:
                notes.append(f"{copy} {group}: {over} of {len(members)} pins loaded beyond {assumed * 1000:.0f} fF, "
                             f"up to {load} fF")
        lines.append(f"{copy} {group} {members[0]['direction']} {len(members)} {setup['budget_max']:.1f} "
                     f"{setup['external_max']:.3f} {setup['margin_max']:+.3f} {setup['port']} "
                     f"{hold['external_min']:.3f} {hold['margin_min']:+.3f} {slowest['slew']:.3f} "
                     f"{slowest['own_slew']:.3f} {load}")
    references = ["level clock slow_ns fast_ns"]
    for level in ("top",) + STAGES:
        for clock in ("clk", "ring_clk"):
            references.append(f"{level} {clock} {flat['slow'][0][(level, clock)]:.3f} {flat['fast'][0][(level, clock)]:.3f}")
    for clock in ("clk", "ring_clk"):
        references.append(f"alone {clock} {stage['slow'][0][clock]:.3f} {stage['fast'][0][clock]:.3f}")

    text = ["mean clock arrival at the registers"] + references + [""] + lines + [""] + notes
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(text + failures) + "\n")
    print("\n".join(text))
    for line in failures:
        print(line)
    if not rows:
        fail("no pin was compared")
    if failures:
        sys.exit(f"FAIL port budgets: {len(failures)} failures over {len(rows)} pins")
    print(f"port budgets: {len(rows)} pins of {len(STAGES)} copies within the partition's budgets: PASS")


if __name__ == "__main__":
    main()
