import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]|\S")
SEQUENTIAL = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # [(name, direction, msb, lsb)]
        self.widths = {}         # declared range of each bus
        self.instances = []      # [(cell, instance, {pin: [bit, ...]})], bits msb first
        self.assigns = []        # [(left bit, right bit)]


def clean(name):
    return name[1:] if name.startswith("\\") else name


def liberty_directions(paths):
    """{cell: {pin: direction}} from Liberty files."""
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        starts = list(re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text))
        for match, following in zip(starts, starts[1:] + [None]):
            cell = cells.setdefault(match.group(1), {})
            body = text[match.end(): following.start() if following else len(text)]
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", body):
                cell[pin.group(1)] = pin.group(2)
    if not cells:
        raise NetlistError(f"no cells in {' '.join(map(str, paths))}")
    return cells


class Reader:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            context = " ".join(self.tokens[max(0, self.position - 8): self.position + 4])
            raise NetlistError(f"expected {expected or 'a token'}, found {token!r} near: {context}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def bit_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """The bits of one connection, msb first; a constant bit is '0', '1', 'x' or 'z'."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            self.position -= 1
            return []
        if "'" in token:
            width, value = token.split("'")
            value = value.lstrip("sS")
            radix, digits = value[0].lower(), value[1:].replace("_", "")
            if radix == "b":
                bits = list(digits.lower())
            elif radix == "h":
                bits = list("".join("xxxx" if d in "xX" else "zzzz" if d in "zZ" else f"{int(d, 16):04b}" for d in digits))
            else:
                bits = list(f"{int(digits):b}")
            width = int(width)
            return (["0"] * width + bits)[-width:]
        name = clean(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in module.widths:
            msb, lsb = module.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def module(self):
        self.take("module")
        module = Module(clean(self.take()))
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        directions = {}
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                if self.peek() == "wire":
                    self.take()
                span = self.bit_range()
                while True:
                    name = clean(self.take())
                    if span:
                        module.widths[name] = span
                    if token != "wire":
                        directions[name] = token
                        module.ports.append((name, token, *(span or (None, None))))
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns += list(zip(left, right))
            elif token in ("supply0", "supply1", "tri", "reg", "parameter", "localparam"):
                self.skip_statement()
            else:
                cell = clean(token)
                if self.peek() == "#":
                    raise NetlistError(f"parameterised instance of {cell} in {module.name}")
                instance = clean(self.take())
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = clean(self.take())
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, instance, pins))
        return module


def read_modules(paths):
    """{module name: Module} of structural Verilog files."""
    modules = {}
    for path in paths:
        reader = Reader(Path(path).read_text(errors="replace"))
        while reader.peek() is not None:
            if reader.peek() != "module":
                raise NetlistError(f"{path}: expected a module, found {reader.peek()!r}")
            module = reader.module()
            modules[module.name] = module
    if not modules:
        raise NetlistError(f"no module in {' '.join(map(str, paths))}")
    return modules


class Connectivity:
    """Bit-level drivers and loads of one module, assigns folded into one net name each."""

    def __init__(self, module, directions):
        self.module = module
        alias = {}

        def root(bit):
            while bit in alias:
                bit = alias[bit]
            return bit

        for left, right in module.assigns:
            left, right = root(left), root(right)
            if left != right:
                alias[left] = right
        self.root = root
        self.driver = {}
        self.loads = {}
        self.port_bits = {}
        for name, direction, msb, lsb in module.ports:
            bits = [name] if msb is None else [f"{name}[{i}]" for i in range(msb, lsb + (-1 if msb >= lsb else 1), -1 if msb >= lsb else 1)]
            for bit in bits:
                self.port_bits[bit] = direction
                if direction == "input":
                    self.driver[root(bit)] = ("port", bit)
        self.cells = {}
        for cell, instance, pins in module.instances:
            self.cells[instance] = (cell, pins)
            if cell not in directions:
                raise NetlistError(f"no pin directions for cell {cell} ({instance})")
            for pin, bits in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise NetlistError(f"{cell} has no pin {pin} ({instance})")
                width = len(bits)
                for index, bit in enumerate(bits):
                    name = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    if bit in "01xz":
                        continue
                    net = root(bit)
                    if direction == "output":
                        self.driver[net] = (instance, name)
                    else:
                        self.loads.setdefault(net, []).append((instance, name))

    def pin_net(self, instance, pin):
        bits = self.cells[instance][1].get(pin)
        if not bits or len(bits) != 1:
            return None
        return None if bits[0] in "01xz" else self.root(bits[0])


def module_directions(modules):
    """{module: {pin: direction}} for modules read from netlists, so they can stand as cells."""
    found = {}
    for module in modules.values():
        pins = {}
        for name, direction, msb, lsb in module.ports:
            pins[name] = direction
            if msb is not None:
                for index in range(min(msb, lsb), max(msb, lsb) + 1):
                    pins[f"{name}[{index}]"] = direction
        found[module.name] = pins
    return found
