import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[\[\]:{},().=#]")
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    if base == "s":
        value = value[1:]
        base = value[0].lower()
    digits = value[1:].replace("_", "")
    width = int(width)
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ?" else digit * 4 for digit in digits)
    elif base == "o":
        text = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ?" else digit * 3 for digit in digits)
    else:
        text = format(int(digits), "b")
    text = text.rjust(width, "0")[-width:]
    return ["1'b" + bit.lower() for bit in text]


def parse_expression(tokens, position, module):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position, module)
            bits.extend(part)
        return bits, position + 1
    if "'" in token:
        return constant_bits(token), position + 1
    if token[0].isdigit():
        return constant_bits(f"32'd{token}"), position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position + 5
        return [f"{name}[{high}]"], position + 3
    return module.bits(name), position


def parse_statement(text, module, modules):
    tokens = TOKEN.findall(text)
    if not tokens:
        return module
    keyword = tokens[0]
    if keyword == "module":
        module = Module(tokens[1])
        modules[module.name] = module
        module.ports = [token for token in tokens[2:] if token not in "(),"]
        return module
    if module is None:
        return module
    if keyword in DECLARATIONS:
        position = 1
        declared = None
        if tokens[position] == "[":
            declared = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        for name in tokens[position:]:
            if name == ",":
                continue
            if declared:
                module.ranges[name] = declared
            if keyword in ("input", "output", "inout"):
                module.direction[name] = keyword
        return module
    if keyword == "assign":
        equal = tokens.index("=")
        lhs, _ = parse_expression(tokens, 1, module)
        rhs, _ = parse_expression(tokens, equal + 1, module)
        module.assigns.append((lhs, rhs))
        return module
    master = keyword
    position = 1
    if tokens[position] == "#":
        depth = 0
        while True:
            position += 1
            if tokens[position] == "(":
                depth += 1
            elif tokens[position] == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
    name = tokens[position]
    pins = {}
    position += 2
    while position < len(tokens) and tokens[position] != ")":
        if tokens[position] == ".":
            pin = tokens[position + 1]
            if tokens[position + 3] == ")":
                pins[pin] = []
                position += 4
            else:
                pins[pin], position = parse_expression(tokens, position + 3, module)
                position += 1
        else:
            position += 1
    module.instances.append((master, name, pins))
    return module


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = COMMENTS.sub("", handle.read())
        text = re.sub(r"\bendmodule\b", ";endmodule;", text)
        module = None
        for statement in text.split(";"):
            statement = statement.strip()
            if statement == "endmodule":
                module = None
            elif statement:
                module = parse_statement(statement, module, modules)
    return modules


# Nets of one module, joined where an assign statement makes two names one
# net. Constants stay apart, so that tied pins do not form one net.
class Nets:
    def __init__(self, module):
        self.parent = {}
        for lhs, rhs in module.assigns:
            for left, right in zip(reversed(lhs), reversed(rhs)):
                if not left.startswith("1'b") and not right.startswith("1'b"):
                    self.join(left, right)
        self.pins = {}
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if bit.startswith("1'b"):
                        continue
                    self.pins.setdefault(self.find(bit), []).append((master, name, pin, len(bits) - 1 - index))
        self.ports = {}
        for port in module.ports:
            for bit in module.bits(port):
                self.ports.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[first] = second


# bit `index` of a pin, counted from its least significant bit
def pin_bit(module, pin, index):
    if pin not in module.ranges:
        return pin
    high, low = module.ranges[pin]
    return f"{pin}[{low + index if high >= low else low - index}]"
