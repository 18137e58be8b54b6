"""Reader of the flat structural netlists that the layout flow writes."""

import re

DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)", re.S)
BIT = re.compile(r"^(\\\S+|[\w$]+)(?:\s*\[(\d+)\])?$")


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.wires = {}
        self.instances = []

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expand(self, text):
        """Bits of a connection, most significant first."""
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            bits = []
            for part in split_concatenation(text[1:-1]):
                bits += self.expand(part)
            return bits
        constant = re.match(r"^(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$", text)
        if constant:
            width = int(constant.group(1))
            value = constant.group(3).replace("_", "")
            if constant.group(2) == "h":
                value = "".join(format(int(c, 16), "04b") if c not in "xXzZ" else c * 4 for c in value)
            value = value.rjust(width, "0")[-width:]
            return [f"1'b{c.lower()}" for c in value]
        match = BIT.match(text)
        if not match:
            raise ValueError(f"netlist: cannot read connection {text!r} in {self.name}")
        name, index = match.groups()
        if index is not None:
            return [f"{name}[{index}]"]
        declared = self.ports.get(name) or self.wires.get(name)
        if declared and declared[1] is not None:
            msb, lsb = declared[1], declared[2]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def split_concatenation(text):
    parts, depth, start = [], 0, 0
    for position, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def read(path, keep=None):
    """Modules of a netlist file. keep(master) decides which instances are kept (all by default)."""
    modules = {}
    module = None
    for statement in statements(open(path).read()):
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module"):
            header = re.match(r"^module\s+(\S+)\s*\((.*)\)$", statement, re.S)
            if not header:
                raise ValueError(f"netlist: cannot read module header in {path}")
            module = Module(header.group(1))
            module.port_order = [port.strip() for port in header.group(2).split(",") if port.strip()]
            modules[module.name] = module
            continue
        if module is None:
            raise ValueError(f"netlist: text outside a module in {path}: {statement[:60]!r}")
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            msb = int(msb) if msb is not None else None
            lsb = int(lsb) if lsb is not None else None
            for name in names.split(","):
                name = name.strip()
                if kind == "wire":
                    module.wires[name] = (kind, msb, lsb)
                else:
                    module.ports[name] = (kind, msb, lsb)
            continue
        if statement.startswith("assign"):
            raise ValueError(f"netlist: assignments are not read ({path})")
        instance = INSTANCE.match(statement)
        if not instance:
            raise ValueError(f"netlist: cannot read {statement[:80]!r} in {path}")
        master, name, body = instance.groups()
        if keep is not None and not keep(master):
            continue
        pins = {pin: expression for pin, expression in PIN.findall(body)}
        if body.strip() and not pins:
            raise ValueError(f"netlist: cannot read the pins of {name} in {path}")
        module.instances.append((master, name.rstrip(), pins))
    return modules
