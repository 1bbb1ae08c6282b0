#!/usr/bin/env python3
# Release RTL under renamed modules

import argparse
import json
import os
import re
import sys

KIT_PREFIXES = ("sg13g2_", "RM_IHPSG13_")

KEYWORDS = set("""
always always_comb always_ff always_latch and assert assign assume automatic begin bit buf byte case casex casez
cover default defparam disable do else end endcase endfunction endgenerate endmodule endtask enum final for
force foreach forever fork function generate genvar if iff initial inout input int integer localparam logic
longint module negedge nor not or output parameter posedge property real reg repeat return shortint signed
string struct task typedef union unique unsigned void while wire xor xnor
""".split())

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\\n])*")
  | (?P<directive>`[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<system>\$[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>(?:\d[\d_]*)?'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ?_]+|'[01xXzZ]|\d[\d_]*(?:\.\d+)?(?:[eE][+-]?\d+)?)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<escaped>\\\S+)
  | (?P<symbol>[^\sA-Za-z0-9_])
""", re.VERBOSE | re.DOTALL)


def fail(message):
    print(f"FAIL rename: {message}")
    sys.exit(1)


def note(message):
    print(f"rename: {message}")


# Split a file into tokens, keeping every character so that the file can be written back unchanged
def tokenize(path, text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path} line {line}: cannot parse {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind == "escaped":
            line = text.count("\n", 0, position) + 1
            fail(f"{path} line {line}: escaped identifier {match.group()!r} is not handled")
        tokens.append([kind, match.group(), text.count("\n", 0, position) + 1])
        position = match.end()
    for first, second in zip(tokens, tokens[1:]):
        if first[1] == "/" and second[1] == "*":
            fail(f"{path} line {first[2]}: unterminated block comment")
    return tokens


def code_tokens(tokens):
    return [index for index, token in enumerate(tokens)
            if token[0] not in ("space", "line_comment", "block_comment")]


# Skip a balanced group that opens at code position start; return the position after it
def skip_group(tokens, code, start, path):
    opening = tokens[code[start]][1]
    closing = {"(": ")", "[": "]", "{": "}"}[opening]
    depth = 0
    for position in range(start, len(code)):
        text = tokens[code[position]][1]
        if text == opening:
            depth += 1
        elif text == closing:
            depth -= 1
            if depth == 0:
                return position + 1
    fail(f"{path} line {tokens[code[start]][2]}: unbalanced {opening}")


# Find module definitions and instantiations: positions in the token list and the names they use
def scan(path, tokens):
    code = code_tokens(tokens)
    definitions = []
    labels = []
    instances = []
    position = 0
    statement_start = True
    in_routine = False
    while position < len(code):
        kind, text, line = tokens[code[position]]
        if kind == "ident" and text in ("module", "endmodule"):
            if text == "module":
                if position + 1 >= len(code) or tokens[code[position + 1]][0] != "ident":
                    fail(f"{path} line {line}: module without a name")
                definitions.append(code[position + 1])
                position += 2
            else:
                position += 1
                if position + 1 < len(code) and tokens[code[position]][1] == ":":
                    labels.append(code[position + 1])
                    position += 2
            statement_start = True
            continue
        if kind == "ident" and text in ("function", "task"):
            in_routine = True
        if kind == "ident" and text in ("endfunction", "endtask"):
            in_routine = False
        if statement_start and not in_routine and kind == "ident" and text not in KEYWORDS:
            # A statement that opens with a type name, an optional parameter list and an instance name
            # followed by a port list or an array range is an instantiation
            after = position + 1
            if after < len(code) and tokens[code[after]][1] == "#":
                if after + 1 >= len(code) or tokens[code[after + 1]][1] != "(":
                    fail(f"{path} line {line}: parameter list of {text} does not parse")
                after = skip_group(tokens, code, after + 1, path)
            if after + 1 < len(code) and tokens[code[after]][0] == "ident" and \
                    tokens[code[after]][1] not in KEYWORDS and \
                    tokens[code[after + 1]][1] in ("(", "["):
                instances.append(code[position])
        statement_start = text in (";", "begin", "end", ")", "generate", "endgenerate", "else") or \
            kind == "directive"

        # Step over a block label after begin or end
        if text in ("begin", "end") and position + 2 < len(code) and tokens[code[position + 1]][1] == ":":
            position += 2
        position += 1

    # Refuse a file whose brackets or modules do not close
    texts = [tokens[index][1] for index in code if tokens[index][0] == "symbol"]
    for opening, closing in (("(", ")"), ("[", "]"), ("{", "}")):
        if texts.count(opening) != texts.count(closing):
            fail(f"{path}: {texts.count(opening)} '{opening}' against {texts.count(closing)} '{closing}'")
    words = [tokens[index][1] for index in code if tokens[index][0] == "ident"]
    if words.count("module") != words.count("endmodule"):
        fail(f"{path}: {words.count('module')} module against {words.count('endmodule')} endmodule")
    return definitions, labels, instances


def main():
    parser = argparse.ArgumentParser(description="Copy release RTL with its modules renamed")
    parser.add_argument("--design", required=True, help="the release's design file (JSON)")
    parser.add_argument("--root", required=True, help="folder that the design file's paths are relative to")
    parser.add_argument("--prefix", default="r20_")
    parser.add_argument("--against", action="append", default=[],
                        help="design file whose modules the renamed ones must not meet (paths relative to the cwd)")
    parser.add_argument("--drop-assertion", action="append", default=[],
                        help="label of a release assertion to leave out of the copy")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", options.prefix):
        fail(f"prefix {options.prefix!r} is not an identifier")
    if not os.path.isfile(options.design):
        fail(f"missing {options.design}")
    files = [os.path.join(options.root, name) for name in json.load(open(options.design))["files"]]
    if not files:
        fail(f"{options.design} lists no files")

    # Read and scan every file
    parsed = {}
    defined = {}
    for path in files:
        if not os.path.isfile(path):
            fail(f"missing {path}")
        tokens = tokenize(path, open(path).read())
        definitions, labels, instances = scan(path, tokens)
        parsed[path] = (tokens, definitions, labels, instances)
        for index in definitions:
            name = tokens[index][1]
            if name in defined:
                fail(f"module {name} is defined in {defined[name]} and in {path}")
            defined[name] = path
    if not defined:
        fail("no module is defined")

    # Check the new names against every name in use
    others = set()
    for design in options.against:
        if not os.path.isfile(design):
            fail(f"missing {design}")
        for path in json.load(open(design))["files"]:
            if not os.path.isfile(path):
                fail(f"missing {path}")
            tokens = tokenize(path, open(path).read())
            for index in scan(path, tokens)[0]:
                others.add(tokens[index][1])
    for name in defined:
        new_name = options.prefix + name
        if name.startswith(KIT_PREFIXES):
            fail(f"{defined[name]} defines {name}, a kit cell's name")
        if new_name in defined:
            fail(f"{new_name}, the new name of {name}, is already defined in {defined[new_name]}")
        if new_name in others:
            fail(f"{new_name}, the new name of {name}, is a module of {', '.join(options.against)}")

    # Rename definitions and instantiations; every other use of a module name is refused
    os.makedirs(options.out, exist_ok=True)
    renamed_instances = 0
    kit_instances = 0
    written = []
    dropped = []
    for path in files:
        tokens, definitions, labels, instances = parsed[path]
        touched = set(definitions) | set(labels)
        for index in labels:
            if tokens[index][1] not in defined:
                fail(f"{path} line {tokens[index][2]}: endmodule label {tokens[index][1]} names no module")
        for index in definitions + labels:
            tokens[index][1] = options.prefix + tokens[index][1]
        for index in instances:
            name = tokens[index][1]
            if name in defined:
                tokens[index][1] = options.prefix + name
                renamed_instances += 1
            elif name.startswith(KIT_PREFIXES):
                kit_instances += 1
            else:
                fail(f"{path} line {tokens[index][2]}: {name} is instantiated but defined in no file of "
                     f"{options.design} and is no kit cell")
            touched.add(index)
        for index, (kind, text, line) in enumerate(tokens):
            if index not in touched and kind == "ident" and text in defined:
                fail(f"{path} line {line}: {text} is used outside a definition or an instantiation")
        target = os.path.join(options.out, os.path.basename(path))
        if target in written:
            fail(f"two files are named {os.path.basename(path)}")
        text = "".join(token[1] for token in tokens)
        for label in options.drop_assertion:
            text, count = re.subn(rf"\b{re.escape(label)}\s*:\s*assert\s+property\b[^;]*;", "", text)
            if count:
                dropped.append(label)
                note(f"left assertion {label} out of {target}")
        with open(target, "w") as handle:
            handle.write(f"// Generated by scripts/sidebyside/rename.py from {path}\n")
            handle.write(text)
        written.append(target)

    for label in options.drop_assertion:
        if dropped.count(label) != 1:
            fail(f"assertion {label} was found {dropped.count(label)} times, not once")

    list_path = os.path.join(options.out, "files.txt")
    with open(list_path, "w") as handle:
        handle.write("".join(target + "\n" for target in written))
    note(f"{len(defined)} modules renamed with prefix {options.prefix}, {renamed_instances} instantiations renamed, "
         f"{kit_instances} kit cells kept, {len(written)} files in {options.out}")


if __name__ == "__main__":
    main()
