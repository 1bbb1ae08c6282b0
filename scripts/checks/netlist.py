# Gate-level netlist graph

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=~&|^?]")


class NetlistError(Exception):
    pass


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def bits(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return [f"const{(number >> index) & 1}" for index in reversed(range(int(width)))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []
        self.body = ""

    def port_bits(self, port):
        if port not in self.width:
            return [port]
        return [f"{port}[{index}]" for index in bits(*self.width[port])]


class Parser:
    """Reads the structural Verilog that OpenROAD and Yosys write."""

    def __init__(self, path):
        self.path = path
        self.items = tokens(path)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected {expected}, found {token} at token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def modules(self, structural=True):
        found = {}
        while self.peek() is not None:
            if self.peek() != "module":
                self.position += 1
                continue
            module = self.module(structural)
            found[module.name] = module
        return found

    def declared_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def module(self, structural):
        self.take("module")
        module = Module(self.name())
        start = self.position
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token[1:] if token.startswith("\\") else token)
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire", "reg"):
                self.take()
                bus = self.declared_range()
                names = []
                while self.peek() != ";":
                    token = self.take()
                    if token != ",":
                        names.append(token[1:] if token.startswith("\\") else token)
                self.take(";")
                for name in names:
                    if bus is not None:
                        module.width[name] = bus
                    if keyword != "wire" and keyword != "reg":
                        module.direction[name] = keyword
            elif not structural:
                self.take()
            elif keyword == "assign":
                self.assign(module)
            else:
                self.instance(module)
        module.body = " ".join(self.items[start:self.position])
        self.take("endmodule")
        return module

    def assign(self, module):
        self.take("assign")
        left = self.reference(module)
        self.take("=")
        inverted = False
        if self.peek() == "~":
            self.take("~")
            inverted = True
        right = self.reference(module)
        self.take(";")
        if inverted or len(left) != len(right):
            raise NetlistError(f"{self.path}: assign of {left[0]} is not a plain connection")
        module.assigns.append((left, right))

    def reference(self, module):
        """The bits of one expression in a connection, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            result = []
            while self.peek() != "}":
                if self.peek() == ",":
                    self.take(",")
                    continue
                result.extend(self.reference(module))
            self.take("}")
            return result
        if re.match(r"\d+'", token):
            return constant_bits(self.take())
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return [f"{name}[{index}]" for index in bits(msb, lsb)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.port_bits(name)

    def instance(self, module):
        cell = self.name()
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters on instance of {cell}")
        instance = self.name()
        connections = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.name()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.reference(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, instance, connections))


class Cell:
    def __init__(self, module, macro=False):
        self.name = module.name
        self.ports = module.ports
        self.direction = module.direction
        self.width = module.width
        self.macro = macro
        body = module.body
        self.sequential = macro or "posedge" in body or "negedge" in body
        self.latch = not self.sequential and "always" in body and "if" in body
        self.inputs = [port for port in module.ports if module.direction.get(port) == "input"]
        self.outputs = [port for port in module.ports if module.direction.get(port) == "output"]
        self.scan = {"SCD", "SCE", "D", "Q"} <= set(module.ports)

    def pin_bits(self, pin):
        if pin not in self.width:
            return [pin]
        return [f"{pin}[{index}]" for index in bits(*self.width[pin])]


class Graph:
    """A flat graph of leaf cells, with each hierarchical instance's nets under its path."""

    def __init__(self, netlists, cell_models, macro_models, top):
        self.cells = {}
        for path in cell_models:
            for module in Parser(path).modules(structural=False).values():
                self.cells[module.name] = Cell(module)
        for path in macro_models:
            for module in Parser(path).modules(structural=False).values():
                self.cells[module.name] = Cell(module, macro=True)
        self.buffers = self.buffer_polarity(cell_models)
        self.modules = {}
        for path in netlists:
            self.modules.update(Parser(path).modules())
        if top not in self.modules:
            raise NetlistError(f"no module {top} in {', '.join(netlists)}")
        self.top = self.modules[top]
        self.parent = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.hierarchy = {}
        self.flatten(self.top, "", {})
        self.finish()

    def buffer_polarity(self, cell_models):
        polarity = {}
        for path in cell_models:
            for module in Parser(path).modules(structural=False).values():
                inputs = [port for port in module.ports if module.direction.get(port) == "input"]
                outputs = [port for port in module.ports if module.direction.get(port) == "output"]
                if len(inputs) != 1 or len(outputs) != 1 or "always" in module.body:
                    continue
                if re.search(rf"assign {outputs[0]} = {inputs[0]} ;", module.body):
                    polarity[module.name] = 0
                elif re.search(rf"assign \S+ = ~ {inputs[0]} ; assign {outputs[0]} = \S+ ;", module.body) or \
                        re.search(rf"assign {outputs[0]} = ~ {inputs[0]} ;", module.body):
                    polarity[module.name] = 1
        return polarity

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def flatten(self, module, prefix, port_nets):
        def net(bit):
            if bit.startswith("const"):
                return bit
            return port_nets.get(bit, prefix + bit)

        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.join(net(target), net(source))
        for cell_name, instance, connections in module.instances:
            path = prefix + instance
            if cell_name in self.modules:
                child = self.modules[cell_name]
                mapping = {}
                for pin, nets in connections.items():
                    pin_bits = child.port_bits(pin)
                    if len(pin_bits) != len(nets):
                        raise NetlistError(f"{path}.{pin}: {len(nets)} bits for a {len(pin_bits)}-bit port")
                    for pin_bit, bit in zip(pin_bits, nets):
                        mapping[pin_bit] = net(bit)
                for port in child.ports:
                    for pin_bit in child.port_bits(port):
                        mapping.setdefault(pin_bit, f"{path}/{pin_bit}")
                self.hierarchy[path] = (cell_name, mapping)
                self.flatten(child, path + "/", mapping)
                continue
            if cell_name not in self.cells:
                raise NetlistError(f"{path}: no model of cell {cell_name}")
            cell = self.cells[cell_name]
            pins = {}
            for pin, nets in connections.items():
                pin_bits = cell.pin_bits(pin)
                if len(pin_bits) != len(nets):
                    raise NetlistError(f"{path}.{pin}: {len(nets)} bits for a {len(pin_bits)}-bit pin")
                for pin_bit, bit in zip(pin_bits, nets):
                    pins[pin_bit] = net(bit)
            self.instances[path] = (cell, pins)

    def finish(self):
        for path, (cell, pins) in self.instances.items():
            for pin_bit, net in pins.items():
                net = self.find(net)
                pins[pin_bit] = net
                pin = pin_bit.split("[")[0]
                if cell.direction.get(pin) == "output":
                    self.drivers.setdefault(net, []).append((path, pin_bit))
                else:
                    self.loads.setdefault(net, []).append((path, pin_bit))
        for port in self.top.ports:
            for bit in self.top.port_bits(port):
                net = self.find(bit)
                if self.top.direction[port] == "input":
                    self.drivers.setdefault(net, []).append(("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))

    def net(self, name):
        return self.find(name)

    def cell(self, path):
        return self.instances[path][0]

    def pin_net(self, path, pin):
        return self.instances[path][1].get(pin)

    def is_register(self, path):
        return path in self.instances and self.cell(path).sequential

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) != 1:
            return None
        return found[0]

    def through_buffers(self, net):
        """Loads reached from a net through buffers and inverters, each with its inversion."""
        reached = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for path, pin in self.loads.get(current, []):
                if path != "port" and self.cell(path).name in self.buffers:
                    cell = self.cell(path)
                    output = self.pin_net(path, cell.outputs[0])
                    if output is not None:
                        pending.append((output, inverted ^ self.buffers[cell.name]))
                    continue
                reached.append((path, pin, inverted))
        return reached

    def back_through_buffers(self, net):
        """The driver of a net, looking back through buffers and inverters, with the inversion."""
        inverted = 0
        for _ in range(1000):
            driver = self.driver(net)
            if driver is None:
                return None, inverted
            path, pin = driver
            if path == "port" or self.cell(path).name not in self.buffers:
                return driver, inverted
            cell = self.cell(path)
            inverted ^= self.buffers[cell.name]
            net = self.pin_net(path, cell.inputs[0])
        return None, inverted

    def functional_fanout(self, net):
        """Registers (by D pin), macro pins and output ports reached combinationally from a net, and the nets
        passed on the way, with scan enable low: scan data, clock, reset and gate pins of sequential cells are
        not followed."""
        registers = set()
        others = set()
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for path, pin in self.loads.get(current, []):
                if path == "port":
                    others.add(("port", pin))
                    continue
                cell = self.cell(path)
                if cell.macro:
                    others.add((path, pin))
                    continue
                if cell.sequential or cell.latch:
                    if pin == "D":
                        registers.add(path)
                    elif pin not in ("SCD", "SCE", "CLK", "RESET_B", "SET_B", "GATE"):
                        others.add((path, pin))
                    continue
                if not cell.outputs:
                    continue
                for output in cell.outputs:
                    for output_bit in cell.pin_bits(output):
                        output_net = self.pin_net(path, output_bit)
                        if output_net is not None:
                            pending.append(output_net)
        return registers, others, seen

    def functional_fanin(self, net):
        """Registers whose output reaches a net combinationally, and the input ports that do."""
        registers = set()
        ports = set()
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for path, pin in self.drivers.get(current, []):
                if path == "port":
                    ports.add(pin)
                    continue
                cell = self.cell(path)
                if cell.sequential or cell.latch:
                    registers.add(path)
                    continue
                for input_pin in cell.inputs:
                    for input_bit in cell.pin_bits(input_pin):
                        input_net = self.pin_net(path, input_bit)
                        if input_net is not None:
                            pending.append(input_net)
        return registers, ports

    def clock_source(self, path):
        """The port that clocks a register, looking back through buffers, inverters and clock gates."""
        net = self.pin_net(path, "CLK")
        for _ in range(1000):
            driver = self.driver(net)
            if driver is None:
                return None
            source, pin = driver
            if source == "port":
                return pin
            cell = self.cell(source)
            if "CLK" in cell.inputs:
                net = self.pin_net(source, "CLK")
            elif len(cell.inputs) == 1:
                net = self.pin_net(source, cell.inputs[0])
            else:
                return None
        return None
