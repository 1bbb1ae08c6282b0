#!/usr/bin/env python3
# Reset crossings of the gate netlists

import argparse
import os
import re
import sys
import time
from collections import defaultdict

# Keep the source tree free of bytecode caches
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
NETLIST_TOKEN = re.compile(r"\s+|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][01_]+|\d+'[hHdDoO][0-9a-fA-F_]+|\d+|"
                           r"[()\[\]{}.,;:=]")
LIBERTY_TOKEN = re.compile(r'\s+|\\[ \t\r]*\n|"(?:[^"\\]|\\[\s\S])*"|[(){}:;,]|[^\s(){}:;,"]+')
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
KINDS = ("D", "enable", "clock", "macro")


class CheckError(Exception):
    pass


def blank(match):
    return re.sub(r"[^\n]", " ", match.group(0))


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    with open(path) as handle:
        text = COMMENT.sub(blank, handle.read())
    items = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"{path}:{text.count(chr(10), 0, position) + 1}: unparsed Liberty text")
        position = match.end()
        token = match.group(0)
        if not token.isspace() and not token.startswith("\\"):
            items.append(token.strip('"'))
    if position != len(text):
        raise CheckError(f"{path}: unparsed Liberty text at the end")

    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(items):
        token = items[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            index += 1
            continue
        if index + 1 >= len(items):
            raise CheckError(f"{path}: statement {token} runs off the end")
        if items[index + 1] == ":":
            stack[-1].attributes[token] = items[index + 2]
            index += 3
            if index < len(items) and items[index] == ";":
                index += 1
            continue
        if items[index + 1] != "(":
            raise CheckError(f"{path}: unparsed Liberty statement at {token} {items[index + 1]}")
        end = items.index(")", index)
        args = [item for item in items[index + 2:end] if item != ","]
        index = end + 1
        if index < len(items) and items[index] == "{":
            group = Group(token, args)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        elif index < len(items) and items[index] == ";":
            index += 1
    if len(stack) != 1:
        raise CheckError(f"{path}: a group is not closed")
    return root


def names_in(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression or ""))


def liberty_cells(paths):
    """Cell models with the role of every pin: clear, data, clock, gate enable, macro input."""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing Liberty file {path}")
        for library in read_liberty(path).children("library"):
            widths = {}
            for bus_type in library.children("type"):
                widths[bus_type.args[0]] = (int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"]))
            for group in library.children("cell"):
                cell = cell_model(group, widths)
                cells[cell.name] = cell
    return cells


def cell_model(group, widths):
    module = netlist.Module(group.args[0])
    for pin in group.children("pin") + group.children("bus"):
        name = pin.args[0]
        module.ports.append(name)
        module.direction[name] = pin.attributes.get("direction")
        if pin.kind == "bus":
            module.width[name] = widths[pin.attributes["bus_type"]]
    macro = bool(group.children("memory"))
    cell = netlist.Cell(module, macro=macro)
    cell.clear = set()
    cell.data = set()
    cell.clock = set()
    cell.gate_enable = set()
    cell.gate_clock = set()
    cell.gate = "clock_gating_integrated_cell" in group.attributes
    pins = set(module.ports)
    storage = group.children("ff") + group.children("latch")
    if cell.gate:
        for pin in group.children("pin"):
            if pin.attributes.get("clock_gate_enable_pin") == "true" or \
                    pin.attributes.get("clock_gate_test_pin") == "true":
                cell.gate_enable.add(pin.args[0])
            if pin.attributes.get("clock_gate_clock_pin") == "true":
                cell.gate_clock.add(pin.args[0])
        if not cell.gate_enable or not cell.gate_clock or len(cell.outputs) != 1:
            raise CheckError(f"clock gate {cell.name}: no enable, clock or single output pin in Liberty")
        cell.sequential = False
    elif storage:
        if len(storage) != 1:
            raise CheckError(f"{cell.name}: {len(storage)} storage groups in Liberty")
        element = storage[0]
        cell.sequential = True
        cell.latch = element.kind == "latch"
        cell.clear = names_in(element.attributes.get("clear")) | names_in(element.attributes.get("preset"))
        cell.data = names_in(element.attributes.get("next_state")) | names_in(element.attributes.get("data_in"))
        cell.clock = names_in(element.attributes.get("clocked_on")) | names_in(element.attributes.get("enable"))
        for role in (cell.clear, cell.data, cell.clock):
            role &= pins
        if not cell.clock:
            raise CheckError(f"{cell.name}: no clock or enable pin in Liberty")
        unknown = set(cell.inputs) - cell.clear - cell.data - cell.clock
        if unknown:
            raise CheckError(f"{cell.name}: no role for input {', '.join(sorted(unknown))} in Liberty")
    elif macro:
        cell.sequential = True
    else:
        cell.sequential = False
        for pin in group.children("pin"):
            if pin.attributes.get("direction") == "output" and "function" not in pin.attributes \
                    and not cell.name.startswith("sg13g2_sighold"):
                raise CheckError(f"{cell.name}: output {pin.args[0]} has no function in Liberty")
    return cell


# Netlist

class StrictParser(netlist.Parser):
    """The project's netlist reader, with attributes dropped and every character of the file accounted for."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"missing netlist {path}")
        with open(path) as handle:
            text = handle.read()
        text = COMMENT.sub(blank, text)
        text = ATTRIBUTE.sub(blank, text)
        self.path = path
        self.items = []
        position = 0
        for match in NETLIST_TOKEN.finditer(text):
            if match.start() != position:
                break
            position = match.end()
            if not match.group(0).isspace():
                self.items.append(match.group(0))
        if position != len(text):
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: unparsed netlist line: {text.splitlines()[line - 1].strip()[:100]}")
        self.position = 0

    def modules(self, structural=True):
        found = {}
        while self.peek() is not None:
            if self.peek() != "module":
                raise CheckError(f"{self.path}: {self.peek()} outside a module")
            module = self.module(structural)
            if module.name in found:
                raise CheckError(f"{self.path}: module {module.name} defined twice")
            found[module.name] = module
        return found


class Design(netlist.Graph):
    """One level flat, with the partitions' netlists linked into their instances."""

    def __init__(self, netlists, cells, top):
        self.cells = cells
        self.buffers = {}
        self.modules = {}
        for path in netlists:
            for name, module in StrictParser(path).modules().items():
                if name in self.modules:
                    raise CheckError(f"module {name} is defined in more than one netlist")
                self.modules[name] = module
        if top not in self.modules:
            raise CheckError(f"no module {top} in {', '.join(netlists)}")
        self.top = self.modules[top]
        self.parent = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.hierarchy = {}
        try:
            self.flatten(self.top, "", {})
        except netlist.NetlistError as error:
            message = str(error)
            raise CheckError(message.replace("no model of cell", "unknown cell")) from None
        for path, (cell, pins) in self.instances.items():
            known = {bit for port in cell.ports for bit in cell.pin_bits(port)}
            for pin in pins:
                if pin not in known:
                    raise CheckError(f"{path}: cell {cell.name} has no pin {pin}")
        self.finish()
        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                raise CheckError(f"net {net} has {len(drivers)} drivers")


def display(path):
    return REGISTER_SUFFIX.sub("", path)


class Crossings:
    def __init__(self, level, design, resets, static):
        self.level = level
        self.design = design
        self.resets = resets
        self.static = static
        self.found = []
        self.notes = []

    def output_nets(self, path):
        cell, pins = self.design.instances[path]
        return [pins[bit] for port in cell.outputs for bit in cell.pin_bits(port) if bit in pins]

    def input_nets(self, path):
        cell, pins = self.design.instances[path]
        return [pins[bit] for port in cell.inputs for bit in cell.pin_bits(port) if bit in pins]

    def pin_role(self, cell, pin):
        port = pin.split("[")[0]
        if port in cell.clear:
            return "clear"
        if port in cell.data:
            return "data"
        if port in cell.clock:
            return "clock"
        return None

    def clear_roots(self):
        """Ports and register outputs that reach an asynchronous clear or preset pin through logic."""
        roots = set()
        seen = set()
        for path, (cell, pins) in self.design.instances.items():
            if not cell.sequential or cell.macro:
                continue
            for pin, net in pins.items():
                if self.pin_role(cell, pin) == "clear":
                    pending = [net]
                    while pending:
                        current = pending.pop()
                        if current in seen:
                            continue
                        seen.add(current)
                        for driver, _ in self.design.drivers.get(current, []):
                            if driver == "port":
                                roots.add(("port", current))
                            elif self.design.cell(driver).sequential:
                                roots.add(("register", driver))
                            else:
                                pending.extend(self.input_nets(driver))
        return roots

    def cleared(self, start_nets):
        """Registers cleared by a source: reached through logic at a clear pin, and through those registers."""
        registers = set()
        pending = list(start_nets)
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for path, pin in self.design.loads.get(current, []):
                if path == "port":
                    continue
                cell = self.design.cell(path)
                if cell.macro:
                    continue
                if cell.sequential:
                    if self.pin_role(cell, pin) == "clear" and path not in registers:
                        registers.add(path)
                        pending.extend(self.output_nets(path))
                    continue
                pending.extend(self.output_nets(path))
        return registers

    def endpoints(self, path, pin, cleared):
        """The endpoint that a load pin is, for a source that clears the given registers, or None."""
        cell = self.design.cell(path)
        if cell.macro:
            return "macro" if cell.direction.get(pin.split("[")[0]) == "input" else None
        if path in cleared:
            return None
        return self.pin_role(cell, pin)

    def reaching(self, endpoint_nets):
        """Nets from which an endpoint can be reached through logic and clock gates."""
        reach = set()
        pending = list(endpoint_nets)
        while pending:
            current = pending.pop()
            if current in reach:
                continue
            reach.add(current)
            for driver, _ in self.design.drivers.get(current, []):
                if driver == "port" or self.design.cell(driver).sequential:
                    continue
                pending.extend(self.input_nets(driver))
        return reach

    def run(self):
        design = self.design
        roots = self.clear_roots()
        port_nets = {design.find(bit): bit for port in design.top.ports for bit in design.top.port_bits(port)}
        sources = []
        for reset in self.resets:
            if reset not in design.top.ports:
                raise CheckError(f"{self.level}: no reset port {reset}")
            sources.append((reset, design.find(reset)))
        reset_nets = {net for _, net in sources}
        for kind, name in sorted(roots):
            if kind == "port" and name not in reset_nets:
                port = port_nets.get(name, name)
                if port not in self.static:
                    raise CheckError(f"{self.level}: port {port} reaches asynchronous clear pins and is neither a "
                                     f"reset nor listed as static")
                self.static[port][1] = True
                self.notes.append(f"{self.level}: port {port} reaches asynchronous clear pins, held static: "
                                  f"{self.static[port][0]}")
        cleared = {name: self.cleared([net]) for name, net in sources}
        carried = set().union(*cleared.values()) if cleared else set()
        for kind, name in sorted(roots):
            if kind == "register" and name not in carried:
                sources.append((display(name), None))
                cleared[display(name)] = self.cleared(self.output_nets(name))
        for source, net in sources:
            register_sources = sorted(display(name) for kind, name in roots
                                      if kind == "register" and name in cleared[source])
            line = f"{self.level}: source {source} clears {len(cleared[source])} registers"
            if register_sources:
                line += f", {len(register_sources)} of them clear others ({summarise(register_sources)})"
            self.notes.append(line)
            if net is not None:
                start = [net]
            else:
                register = next(name for kind, name in roots if kind == "register" and display(name) == source)
                start = self.output_nets(register)
            self.trace(source, start, cleared[source])

    def trace(self, source, start, cleared):
        design = self.design
        candidates = []
        for path, (cell, pins) in design.instances.items():
            if not cell.sequential:
                continue
            for pin, net in pins.items():
                if self.endpoints(path, pin, cleared) not in (None, "clear"):
                    candidates.append(net)
        reach = self.reaching(candidates)
        launches = {net: "(direct)" for net in start if net in reach}
        for register in cleared:
            for output in self.output_nets(register):
                if output in reach:
                    launches[output] = display(register)
        for launch_net, passed in launches.items():
            self.forward(source, passed, launch_net, cleared, reach)

    def forward(self, source, passed, launch_net, cleared, reach):
        design = self.design
        pending = [(launch_net, None)]
        seen = set()
        while pending:
            current, gate = pending.pop()
            if (current, gate) in seen:
                continue
            seen.add((current, gate))
            for path, pin in design.loads.get(current, []):
                if path == "port":
                    continue
                cell = design.cell(path)
                if cell.gate:
                    port = pin.split("[")[0]
                    through = path if port in cell.gate_enable else gate
                    for output in self.output_nets(path):
                        if output in reach:
                            pending.append((output, through))
                    continue
                if cell.sequential:
                    role = self.endpoints(path, pin, cleared)
                    if role is None or role == "clear":
                        continue
                    if role == "macro":
                        kind, detail = "macro", f"pin {pin}"
                    elif role == "data":
                        kind, detail = "D", f"pin {pin}"
                    elif gate is not None:
                        kind, detail = "enable", f"gate {display(gate)}"
                    else:
                        kind, detail = "clock", f"pin {pin}"
                    endpoint = f"{display(path)}.{pin}" if role == "macro" else display(path)
                    self.found.append((self.level, source, passed, endpoint, kind, detail))
                    continue
                for output in self.output_nets(path):
                    if output in reach:
                        pending.append((output, gate))


def summarise(names):
    if len(names) <= 4:
        return ", ".join(names)
    return ", ".join(names[:3]) + f" and {len(names) - 3} more"


# Allow-list

def read_allow(path, levels):
    """Entries of the allow-list. Indented lines give the reason of the entry lines above them."""
    if not os.path.isfile(path):
        raise CheckError(f"missing allow-list {path}")
    entries = []
    waiting = []
    reason = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            if text[0].isspace():
                if waiting:
                    reason = {"text": ""}
                    for entry in waiting:
                        entry["reason"] = reason
                    waiting = []
                if reason is None:
                    raise CheckError(f"{path}:{number}: a reason without an entry")
                reason["text"] = (reason["text"] + " " + text.strip()).strip()
                continue
            reason = None
            fields = text.split()
            if fields[0] == "static" and len(fields) == 3:
                entry = {"line": number, "static": True, "level": fields[1], "port": fields[2]}
            elif len(fields) == 6 and fields[3] == "->" and fields[5] in KINDS:
                entry = {"line": number, "static": False, "level": fields[0], "source": fields[1],
                         "passed": fields[2], "endpoint": fields[4], "kind": fields[5], "matches": 0}
            else:
                raise CheckError(f"{path}:{number}: unparsed allow-list line: {text.strip()}")
            if entry["level"] not in levels:
                raise CheckError(f"{path}:{number}: level {entry['level']} is not checked in this run")
            entries.append(entry)
            waiting.append(entry)
    if waiting:
        raise CheckError(f"{path}:{waiting[0]['line']}: entry without a reason")
    for entry in entries:
        entry["reason"] = entry["reason"]["text"]
    return entries


def pattern(glob):
    return re.compile("^" + ".*".join(re.escape(part) for part in glob.split("*")) + "$")


def group_key(crossing):
    level, source, passed, endpoint, kind, _ = crossing
    strip = lambda name: re.sub(r"\[\d+\]", "[*]", name)
    return (level, source, strip(passed), strip(endpoint), kind)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--level", action="append", nargs="+", required=True, metavar=("NAME", "NETLIST"))
    parser.add_argument("--resets", nargs="+", default=["rst_n", "ring_rst_n"])
    parser.add_argument("--allow", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    began = time.time()

    try:
        for level in args.level:
            if len(level) < 2:
                raise CheckError(f"level {level[0]} has no netlist")
        levels = [level[0] for level in args.level]
        entries = read_allow(args.allow, levels)
        print(f"reset crossings: reading {len(args.liberty)} Liberty files")
        cells = liberty_cells(args.liberty)
        found = []
        notes = []
        for level, *netlists in args.level:
            print(f"reset crossings: {level} from {', '.join(netlists)}")
            design = Design(netlists, cells, level)
            static = {entry["port"]: [entry["reason"], False] for entry in entries
                      if entry["static"] and entry["level"] == level}
            check = Crossings(level, design, args.resets, static)
            check.run()
            registers = sum(1 for cell, _ in design.instances.values() if cell.sequential and not cell.macro)
            macros = sum(1 for cell, _ in design.instances.values() if cell.macro)
            print(f"reset crossings: {level}: {registers} registers, {macros} macros, {len(check.found)} crossings")
            for note in check.notes:
                print(f"reset crossings: {note}")
            for entry in entries:
                if entry["static"] and entry["level"] == level and not static[entry["port"]][1]:
                    entry["stale"] = True
            found.extend(check.found)
            notes.extend(check.notes)
    except (CheckError, netlist.NetlistError) as error:
        print(f"FAIL reset crossings: {error}")
        return 1

    # Match the crossings against the allow-list
    compiled = [(entry, [pattern(entry[field]) for field in ("level", "source", "passed", "endpoint")])
                for entry in entries if not entry["static"]]
    verdicts = []
    for crossing in sorted(set(found)):
        allowed = None
        for entry, patterns in compiled:
            if entry["kind"] == crossing[4] and all(p.match(value) for p, value in zip(patterns, crossing[:4])):
                entry["matches"] += 1
                allowed = allowed or entry
        verdicts.append((crossing, allowed))

    groups = defaultdict(list)
    for crossing, allowed in verdicts:
        groups[group_key(crossing)].append((crossing, allowed))

    failures = []
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        for note in notes:
            report.write(f"# {note}\n")
        for key in sorted(groups):
            members = groups[key]
            unlisted = sum(1 for _, allowed in members if allowed is None)
            level, source, passed, endpoint, kind = key
            header = f"group {level} {source} {passed} -> {endpoint} {kind}: {len(members)} crossings"
            header += f", {unlisted} unlisted" if unlisted else ", allowed"
            print(f"reset crossings: {header}")
            report.write(f"\n{header}\n")
            for crossing, allowed in members:
                level, source, passed, endpoint, kind, detail = crossing
                mark = f"allowed by line {allowed['line']}" if allowed else "UNLISTED"
                report.write(f"{level} {source} {passed} -> {endpoint} {kind}  ({detail}; {mark})\n")
            if unlisted:
                failures.append(f"FAIL {unlisted} unlisted crossings in group {' '.join(key[:3])} -> "
                                f"{' '.join(key[3:])}")
        for entry in entries:
            if entry["static"] and entry.get("stale"):
                failures.append(f"FAIL allow-list line {entry['line']}: static port {entry['port']} of "
                                f"{entry['level']} reaches no clear pin")
            elif not entry["static"] and entry["matches"] == 0:
                failures.append(f"FAIL allow-list line {entry['line']}: {entry['level']} {entry['source']} "
                                f"{entry['passed']} -> {entry['endpoint']} {entry['kind']} matches no crossing")
        counts = defaultdict(int)
        for crossing, _ in verdicts:
            counts[crossing[4]] += 1
        unlisted = sum(1 for _, allowed in verdicts if allowed is None)
        summary = (f"{len(verdicts)} crossings in {len(groups)} groups ("
                   + ", ".join(f"{kind} {counts[kind]}" for kind in KINDS)
                   + f"), {len(verdicts) - unlisted} allowed, {unlisted} unlisted, "
                   + f"{sum(1 for entry in entries if not entry['static'] and entry['matches'] == 0)} stale entries, "
                   + f"{time.time() - began:.0f} s")
        for failure in failures:
            report.write(failure + "\n")
        report.write(("FAIL" if failures else "PASS") + f" reset crossings: {summary}\n")
    for failure in failures:
        print(failure)
    print(("FAIL" if failures else "PASS") + f" reset crossings: {summary}; report {args.report}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
