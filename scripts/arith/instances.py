#!/usr/bin/env python3
# Parameter sets of the multipliers and squarers in the RTL

import argparse
import ast
import glob
import json
import operator
import os
import re
import sys
import traceback

PARAMETERS = {
    "cfr_mult": ["A_WIDTH", "B_WIDTH", "A_SIGNED", "B_SIGNED"],
    "cfr_square": ["WIDTH", "SIGNED"],
}

# The exhaustive check visits every operand pair of a set
MAX_OPERAND_BITS = 33

NUMBER = re.compile(r"(?:(\d+)\s*)?'([sS]?)([dDhHbBoO])\s*([0-9a-fA-F_]+)|(?<![\w$'])(\d[\d_]*)")
RADIX = {"d": 10, "h": 16, "b": 2, "o": 8}
OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.FloorDiv: operator.floordiv,
             ast.Mod: operator.mod, ast.LShift: operator.lshift, ast.RShift: operator.rshift}


class ParseError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# Return the text between the bracket at start and its partner, and the position after the partner
def bracketed(text, start, where):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:position], position + 1
    raise ParseError(f"{where}: no closing bracket")


# Split at the commas that no bracket encloses
def split_top(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return [part.strip() for part in parts]


# Evaluate a constant expression over integer literals and the names given, with Python's integer arithmetic
def evaluate(expression, names, where):
    def literal(match):
        if match.group(5) is not None:
            return match.group(5).replace("_", "")
        digits = match.group(4).replace("_", "")
        try:
            value = int(digits, RADIX[match.group(3).lower()])
        except ValueError:
            raise ParseError(f"{where}: cannot read the number {match.group(0)!r}")
        if match.group(1) and value >= 1 << int(match.group(1)):
            raise ParseError(f"{where}: {match.group(0)!r} does not fit its size")
        return str(value)

    text = NUMBER.sub(literal, expression.strip()).replace("/", "//").replace("////", "//")
    try:
        tree = ast.parse(text, mode="eval")
    except SyntaxError:
        raise ParseError(f"{where}: cannot read the expression {expression.strip()!r}")

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name):
            if node.id not in names:
                raise ParseError(f"{where}: {node.id} is not a constant of the module")
            try:
                return names[node.id]()
            except ParseError as error:
                raise ParseError(f"{where}: {error}")
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, (ast.USub, ast.UAdd)):
            value = walk(node.operand)
            return -value if isinstance(node.op, ast.USub) else value
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            left, right = walk(node.left), walk(node.right)
            if isinstance(node.op, (ast.FloorDiv, ast.Mod)) and right == 0:
                raise ParseError(f"{where}: division by zero in {expression.strip()!r}")
            return OPERATORS[type(node.op)](left, right)
        raise ParseError(f"{where}: cannot evaluate {expression.strip()!r}")

    return walk(tree)


# Name, start and end of each module of one file
def modules_of(text, path):
    found = []
    for match in re.finditer(r"\bmodule\s+(\w+)", text):
        end = re.compile(r"\bendmodule\b").search(text, match.end())
        if not end:
            raise ParseError(f"{path}:{line_of(text, match.start())}: module {match.group(1)} has no endmodule")
        found.append((match.group(1), match.start(), end.end()))
    return found


# Name and expression of each entry of a parameter declaration
def assignments(text, where):
    found = {}
    for entry in split_top(text):
        match = re.fullmatch(r"(?:(?:parameter|localparam)\b)?\s*(?:(?:integer|int|logic|bit|signed|unsigned)\b\s*"
                             r"|\[[^\]]*\]\s*)*(\w+)\s*=\s*(.+)", entry.strip(), flags=re.S)
        if not match:
            raise ParseError(f"{where}: cannot read the parameter declaration {entry.strip()!r}")
        found[match.group(1)] = match.group(2).strip()
    return found


# Parameters that an instance can override, and the module's own constants, as unevaluated expressions. A body
# parameter is a constant when the header has a parameter list.
def declarations(text, start, end):
    where = f"line {line_of(text, start)}"
    header = re.compile(r"module\s+\w+\s*(#\s*\()?").match(text, start)
    overridable, local = {}, {}
    cursor = header.end()
    if header.group(1):
        inside, cursor = bracketed(text, header.end() - 1, where)
        overridable.update(assignments(inside, where))
    for match in re.compile(r"\b(parameter|localparam)\b([^;]*);").finditer(text, cursor, end):
        declared = assignments(match.group(0)[:-1], f"line {line_of(text, match.start())}")
        if match.group(1) == "parameter" and not header.group(1):
            overridable.update(declared)
        else:
            local.update(declared)
    return overridable, local


def resolver(module, overridable, local):
    cache = {}

    def value_of(name, stack=()):
        if name in overridable:
            raise ParseError(f"{name} is a parameter of {module} that an instance can override")
        if name in stack:
            raise ParseError(f"{name} is defined through itself")
        if name not in cache:
            names = {other: (lambda other=other: value_of(other, stack + (name,))) for other in local}
            names.update({other: (lambda other=other: value_of(other, stack + (name,))) for other in overridable})
            cache[name] = evaluate(local[name], names, f"localparam {name}")
        return cache[name]

    return {name: (lambda name=name: value_of(name)) for name in list(local) + list(overridable)}


# Default parameter values of the arithmetic modules, from their own files
def defaults(texts):
    found = {}
    for path, text in texts.items():
        for name, start, end in modules_of(text, path):
            if name in PARAMETERS:
                overridable, _ = declarations(text, start, end)
                where = f"{path}:{line_of(text, start)}"
                names = {key: (lambda key=key: evaluate(overridable[key], {}, where)) for key in overridable}
                found[name] = {key: names[key]() for key in PARAMETERS[name] if key in overridable}
    return found


# Text spans from each outermost conditional directive to its closing one
def conditional_spans(text, path):
    spans, depth, begin = [], 0, 0
    for match in re.finditer(r"`(ifdef|ifndef|endif)\b", text):
        if match.group(1) == "endif":
            depth -= 1
            if depth < 0:
                raise ParseError(f"{path}:{line_of(text, match.start())}: `endif without `ifdef")
            if depth == 0:
                spans.append((begin, match.end()))
        else:
            if depth == 0:
                begin = match.start()
            depth += 1
    if depth:
        raise ParseError(f"{path}: `ifdef without `endif")
    return spans


def parse_instance(text, position, module, enclosing, names, default, path):
    where = f"{path}:{line_of(text, position)}"
    cursor = position + len(module)
    match = re.compile(r"\s*").match(text, cursor)
    cursor = match.end()
    given = {}
    if text.startswith("#", cursor):
        match = re.compile(r"#\s*\(").match(text, cursor)
        if not match:
            raise ParseError(f"{where}: cannot read the parameter list of a {module} instance")
        inside, cursor = bracketed(text, match.end() - 1, where)
        entries = split_top(inside)
        for index, entry in enumerate(entries):
            named = re.fullmatch(r"\.(\w+)\s*\((.*)\)", entry, flags=re.S)
            if named:
                key, expression = named.group(1), named.group(2)
            elif entry.startswith("."):
                raise ParseError(f"{where}: cannot read the parameter {entry!r} of a {module} instance")
            elif index < len(PARAMETERS[module]) and not any(part.startswith(".") for part in entries):
                key, expression = PARAMETERS[module][index], entry
            else:
                raise ParseError(f"{where}: cannot read the parameter list of a {module} instance")
            if key not in PARAMETERS[module]:
                raise ParseError(f"{where}: {module} has no parameter {key}")
            if key in given:
                raise ParseError(f"{where}: {key} is given twice")
            given[key] = evaluate(expression, names, f"{where}: {key}")
    match = re.compile(r"\s*(\w+)\s*(\[[^\]]*\])?\s*\(").match(text, cursor)
    if not match:
        raise ParseError(f"{where}: cannot read a {module} instance (name and port list expected)")
    instance = match.group(1)
    if match.group(2):
        raise ParseError(f"{where}: {module} array {instance} is not read")
    for key in PARAMETERS[module]:
        if key not in given:
            if key not in default:
                raise ParseError(f"{where}: {instance} leaves {key} at a default that the RTL does not give")
            given[key] = default[key]
    return {"module": module, "instance": f"{enclosing}.{instance}", "where": where, "parameters": given}


# Name a set as in 'cfr_mult 16x17 s/u' or 'cfr_square 16 s'
def label(module, parameters):
    signs = {key: "s" if value else "u" for key, value in parameters.items() if key.endswith("SIGNED")}
    if module == "cfr_mult":
        return f"cfr_mult {parameters['A_WIDTH']}x{parameters['B_WIDTH']} {signs['A_SIGNED']}/{signs['B_SIGNED']}"
    return f"cfr_square {parameters['WIDTH']} {signs['SIGNED']}"


def check_values(entry):
    parameters, where = entry["parameters"], entry["where"]
    widths = [key for key in parameters if key.endswith("WIDTH")]
    for key in widths:
        if parameters[key] < 1:
            raise ParseError(f"{where}: {key} = {parameters[key]}")
    for key in parameters:
        if key.endswith("SIGNED") and parameters[key] not in (0, 1):
            raise ParseError(f"{where}: {key} = {parameters[key]}, where 0 or 1 is read")
    bits = sum(parameters[key] for key in widths)
    if bits > MAX_OPERAND_BITS:
        raise ParseError(f"{where}: {bits} operand bits, more than the {MAX_OPERAND_BITS} that the check visits")


def find_sets(rtl):
    paths = sorted(path for pattern in ("*.sv", "*.v", "*.svh", "*.vh")
                   for path in glob.glob(os.path.join(rtl, pattern)))
    if not paths:
        raise ParseError(f"no RTL in {rtl}")
    texts = {path: strip_comments(open(path).read()) for path in paths}
    found_defaults = defaults(texts)
    entries = []
    for path, text in texts.items():
        spans = modules_of(text, path)
        uses = [match for match in re.finditer(r"\b(" + "|".join(PARAMETERS) + r")\b", text)
                if not any(start <= match.start() < end for name, start, end in spans if name == match.group(1))]
        if re.search(r"\bdefparam\b", text) or (uses and re.search(r"`include\b", text)):
            raise ParseError(f"{path}: a defparam or an include, which the lister does not follow")
        conditionals = conditional_spans(text, path)
        for match in uses:
            where = f"{path}:{line_of(text, match.start())}"
            if any(begin <= match.start() < finish for begin, finish in conditionals):
                raise ParseError(f"{where}: a {match.group(1)} instance under a conditional directive, which the "
                                 f"lister does not follow")
            enclosing = [(name, start, end) for name, start, end in spans if start <= match.start() < end]
            if not enclosing:
                raise ParseError(f"{where}: {match.group(1)} outside a module")
            module_name, start, end = enclosing[0]
            overridable, local = declarations(text, start, end)
            names = resolver(module_name, overridable, local)
            entry = parse_instance(text, match.start(), match.group(1), module_name, names,
                                   found_defaults.get(match.group(1), {}), path)
            check_values(entry)
            entries.append(entry)
    sets = {}
    for entry in entries:
        key = label(entry["module"], entry["parameters"])
        sets.setdefault(key, {"label": key, "module": entry["module"], "parameters": entry["parameters"],
                              "instances": []})["instances"].append(entry["instance"])
    for module in PARAMETERS:
        used = any(entry["module"] == module for entry in entries)
        defined = any(re.search(r"\bmodule\s+" + module + r"\b", text) for text in texts.values())
        if used and not defined:
            raise ParseError(f"{module} is instantiated, but no file in {rtl} defines it")
    return sorted(sets.values(), key=lambda item: (list(PARAMETERS).index(item["module"]), item["label"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--json", help="write the sets here")
    options = parser.parse_args()
    try:
        sets = find_sets(options.rtl)
    except ParseError as error:
        print(f"ARITH FAIL instances: {error}", flush=True)
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print(f"ARITH FAIL instances: the lister stopped on {options.rtl}", flush=True)
        sys.exit(1)
    if not sets:
        print(f"ARITH FAIL instances: no cfr_mult or cfr_square instance in {options.rtl}", flush=True)
        sys.exit(1)
    for item in sets:
        print(f"arith: {item['label']}: {', '.join(item['instances'])}", flush=True)
    if options.json:
        with open(options.json, "w") as output:
            json.dump(sets, output, indent=1)


if __name__ == "__main__":
    main()
