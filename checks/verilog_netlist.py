import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}

    def port_bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def net(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit

    def connections(self):
        loads = {}
        for instance, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                loads.setdefault(self.net(net), []).append((instance, pin))
        return loads


def constant_bits(text):
    width, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    size = int(width) if width else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d in "xz?" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        bits = "".join("xxx" if d in "xz?" else format(int(d, 8), "03b") for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(size, "0")[-size:]
    return [f"1'b{b}" for b in bits]


class Parser:
    def __init__(self, text, path):
        self.tokens = []
        for match in TOKEN.finditer(text):
            escaped, name, constant, number, symbol = match.groups()
            if escaped is not None:
                self.tokens.append(("name", escaped))
            elif name is not None:
                self.tokens.append(("name", name))
            elif constant is not None:
                self.tokens.append(("constant", constant))
            elif number is not None:
                self.tokens.append(("number", number))
            else:
                self.tokens.append(("symbol", symbol))
        self.position = 0
        self.path = path

    def peek(self):
        if self.position >= len(self.tokens):
            return ("end", "")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token[1]}' at token {self.position}")
        self.position += 1
        return token[1]

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        if kind == "number":
            self.take()
            return constant_bits(f"32'd{value}")
        if kind != "name":
            raise NetlistError(f"{self.path}: unexpected '{value}' in a connection")
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.port_bits(name)

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.take("(")
        while self.peek()[1] != ")":
            self.take()
        self.take(")")
        self.take(";")
        while True:
            kind, word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in DIRECTIONS or word == "wire":
                self.take()
                declared_range = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()
                    if declared_range:
                        module.ranges[name] = declared_range
                    if word in DIRECTIONS:
                        module.ports[name] = word
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    if module.net(target) != module.net(source):
                        module.aliases[module.net(target)] = module.net(source)
            elif kind == "name":
                master = self.take()
                if self.peek()[1] == "#":
                    raise NetlistError(f"{self.path}: parameters on instance of {master} are not handled")
                name = self.take()
                pins = {}
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances[name] = (master, pins)
            else:
                raise NetlistError(f"{self.path}: cannot read '{word}' at token {self.position}")


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"`[^\n]*|\(\*.*?\*\)", " ", text)
        parser = Parser(text, path)
        while parser.peek()[0] != "end":
            module = parser.module()
            modules[module.name] = module
    if not modules:
        raise NetlistError(f"no module in {', '.join(paths)}")
    return modules
