"""Structural Verilog netlists as the router and synthesis write them."""

import re
from dataclasses import dataclass, field
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")

# Output pins of the kit's cells; every other pin of a cell is an input
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


class NetlistError(ValueError):
    pass


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict  # pin bit, such as "scan_in[0]" or "A", to net or constant


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)  # name to (direction, msb, lsb)
    widths: dict = field(default_factory=dict)  # bus name to (msb, lsb)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)  # (target bit, source bit)

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = 1 if lsb >= msb else -1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def clean(name):
    """A net or instance name without the escape of an escaped identifier."""
    return name[1:] if name.startswith("\\") else name


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"unexpected text '{gap.strip()[:40]}'")
        position = match.end()
        yield match.group(0)
    if text[position:].strip():
        raise NetlistError(f"unexpected text '{text[position:].strip()[:40]}'")


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self, offset=0):
        index = self.at + offset
        return self.items[index] if index < len(self.items) else None

    def take(self, expected=None):
        if self.at >= len(self.items):
            raise NetlistError("the netlist ends early")
        item = self.items[self.at]
        if expected is not None and item != expected:
            raise NetlistError(f"expected '{expected}', found '{item}' near token {self.at}")
        self.at += 1
        return item

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def signal(self, module):
        """One expression of a connection, as a list of bits, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.signal(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        item = self.take()
        if re.match(r"\d+'", item):
            width, value = item.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return [f"1'b{digits[-1].lower()}"] * int(width)
            number = int(digits, base)
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
        name = clean(item)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = 1 if lsb >= msb else -1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in module.widths:
            msb, lsb = module.widths[name]
            step = 1 if lsb >= msb else -1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def module(self):
        self.take("module")
        module = Module(clean(self.take()))
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire"):
                self.take()
                bounds = self.range() if self.peek() == "[" else (None, None)
                while True:
                    name = clean(self.take())
                    if bounds[0] is not None:
                        module.widths[name] = bounds
                    if word != "wire":
                        module.ports[name] = (word, *bounds)
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
            elif word == "assign":
                self.take()
                targets = self.signal(module)
                self.take("=")
                sources = self.signal(module)
                self.take(";")
                if len(targets) != len(sources):
                    raise NetlistError(f"assign of {len(sources)} bits to {len(targets)} in {module.name}")
                module.assigns += list(zip(targets, sources))
            elif word is None:
                raise NetlistError(f"module {module.name} has no endmodule")
            else:
                module.instances.append(self.instance(module))
        self.take("endmodule")
        return module

    def instance(self, module):
        cell = clean(self.take())
        if self.peek() == "#":
            raise NetlistError(f"parameters on {cell} are not supported")
        name = clean(self.take())
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = self.signal(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return Instance(cell, name, connections)


def read(paths):
    """Every module of the files, by name."""
    modules = {}
    for path in paths:
        parser = Parser(Path(path).read_text())
        try:
            while parser.peek() is not None:
                module = parser.module()
                modules[module.name] = module
        except NetlistError as error:
            raise NetlistError(f"{path}: {error}") from None
    for module in modules.values():
        for instance in module.instances:
            instance.pins = expand(instance, modules.get(instance.cell))
    return modules


def expand(instance, definition):
    """Pin bits of an instance, using the ports of its module where it is known."""
    pins = {}
    for pin, bits in instance.pins.items():
        if definition is not None and pin in definition.ports and definition.ports[pin][1] is not None:
            names = definition.port_bits(pin)
            if len(names) != len(bits):
                raise NetlistError(f"{instance.name}: pin {pin} takes {len(names)} bits, {len(bits)} given")
            pins.update(zip(names, bits))
        elif len(bits) == 1:
            pins[pin] = bits[0]
        elif bits:
            for index, bit in enumerate(reversed(bits)):
                pins[f"{pin}[{index}]"] = bit
    return pins


def is_output(instance, pin, modules):
    definition = modules.get(instance.cell)
    if definition is not None:
        base = pin.split("[")[0]
        return definition.ports.get(base, ("input",))[0] == "output"
    return pin in CELL_OUTPUTS


def loads(module, modules):
    """Net to the instance pins that it feeds, and to the nets that assigns copy it to."""
    table = {}
    for instance in module.instances:
        for pin, net in instance.pins.items():
            if not is_output(instance, pin, modules):
                table.setdefault(net, []).append((instance, pin))
    for target, source in module.assigns:
        table.setdefault(source, []).append((None, target))
    return table


def drivers(module, modules):
    """Net to the instance pin that drives it."""
    table = {}
    for instance in module.instances:
        for pin, net in instance.pins.items():
            if is_output(instance, pin, modules):
                table[net] = (instance, pin)
    return table
