import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read the netlist at: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            result.append((kind, value))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, msb, lsb)
        self.port_order = []
        self.vectors = {}        # name -> (msb, lsb) of ports and wires
        self.instances = []      # (cell, name, {pin: [net bits, msb first]})
        self.assigns = []        # (target bits, source bits)


def bit_name(name, index=None):
    return name if index is None else f"{name}[{index}]"


class Reader:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, value=None):
        item = self.peek()
        if item[0] is None or (value is not None and item[1] != value):
            raise NetlistError(f"expected {value!r}, found {item[1]!r}")
        self.index += 1
        return item

    def skip_to(self, value):
        while self.peek()[1] != value:
            self.take()
        self.take(value)

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    # Bits of an expression, most significant first.
    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            size, _, digits = value.partition("'")
            if not digits:
                raise NetlistError(f"unsized constant {value}")
            base = digits.lstrip("sS")[0].lower()
            digits = digits.lstrip("sS")[1:].replace("_", "")
            width = int(size)
            if base == "b":
                text = digits.rjust(width, "0")
            elif base == "h":
                text = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
                text = text.rjust(width, "0")[-width:]
            else:
                text = format(int(digits, 8 if base == "o" else 10), f"0{width}b")
            return [f"const{c.lower()}" for c in text[-width:]]
        if kind in ("name", "escaped"):
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                high = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    low = int(self.take()[1])
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [bit_name(value, i) for i in range(high, low + step, step)]
                self.take("]")
                return [bit_name(value, high)]
            if value in module.vectors:
                msb, lsb = module.vectors[value]
                step = -1 if msb >= lsb else 1
                return [bit_name(value, i) for i in range(msb, lsb + step, step)]
            return [value]
        raise NetlistError(f"unexpected {value!r} in an expression")


def read_netlist(path):
    text = Path(path).read_text()
    reader = Reader(tokens(text))
    modules = {}
    while reader.peek()[0] is not None:
        kind, value = reader.take()
        if value != "module":
            raise NetlistError(f"expected a module, found {value!r}")
        module = Module(reader.take()[1])
        modules[module.name] = module
        reader.take("(")
        while reader.peek()[1] != ")":
            module.port_order.append(reader.take()[1])
            if reader.peek()[1] == ",":
                reader.take(",")
        reader.take(")")
        reader.take(";")
        while reader.peek()[1] != "endmodule":
            keyword = reader.peek()[1]
            if keyword in ("input", "output", "inout", "wire"):
                reader.take()
                msb = lsb = None
                if reader.peek()[1] == "[":
                    msb, lsb = reader.range()
                while True:
                    name = reader.take()[1]
                    if msb is not None:
                        module.vectors[name] = (msb, lsb)
                    if keyword != "wire":
                        module.ports[name] = (keyword, msb, lsb)
                    if reader.peek()[1] == ",":
                        reader.take(",")
                        continue
                    break
                reader.take(";")
            elif keyword == "assign":
                reader.take()
                target = reader.expression(module)
                reader.take("=")
                source = reader.expression(module)
                reader.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"assign of {len(source)} bits to {len(target)}")
                module.assigns.append((target, source))
            else:
                cell = reader.take()[1]
                if reader.peek()[1] == "#":
                    raise NetlistError(f"parameters on {cell} are not read")
                name = reader.take()[1]
                pins = {}
                reader.take("(")
                while reader.peek()[1] != ")":
                    reader.take(".")
                    pin = reader.take()[1]
                    reader.take("(")
                    pins[pin] = reader.expression(module) if reader.peek()[1] != ")" else []
                    reader.take(")")
                    if reader.peek()[1] == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append((cell, name, pins))
        reader.take("endmodule")
    return modules


def cell_outputs(model_files):
    outputs = {}
    for path in model_files:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", text, re.M | re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(2)):
                body = re.sub(r"\[[^\]]*\]|\breg\b|\blogic\b|\bwire\b", " ", declaration.group(1))
                names.update(n.strip() for n in body.split(",") if n.strip())
            outputs[match.group(1)] = names
    return outputs
