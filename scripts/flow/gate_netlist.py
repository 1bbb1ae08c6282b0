# Gate-level netlist reader

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,:=]|\S")
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
INSTANCE_LINE = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_$]*\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)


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


# Read one module's ports, cells and assign aliases, calling fail on anything it cannot parse
def read_module(path, level, fail):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", open(path).read(), flags=re.S)
    match = re.search(r"\bmodule\s+%s\b[^;]*;(.*?)\bendmodule\b" % re.escape(level), text, re.S)
    if not match:
        fail(f"no module {level} in {path}")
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
            fail(f"cannot parse '{' '.join(tokens[:6])} ...' in {path} at '{error}'")
    instance_lines = len(INSTANCE_LINE.findall(match.group(1)))
    if len(cells) != instance_lines:
        fail(f"parsed {len(cells)} cells of {instance_lines} instance lines")
    return ports, cells, alias
