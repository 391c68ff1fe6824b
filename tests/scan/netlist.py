import re

ESCAPED = re.compile(r"\\(\S+)\s")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire|tri|supply0|supply1)\b\s*(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^([\w$]+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?([\w$@]+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.([\w$]+)\s*\(([^()]*)\)")
SELECT = re.compile(r"^([\w$@]+)\s*(?:\[\s*(-?\d+)\s*(?::\s*(-?\d+)\s*)?\])?$")
CONSTANT = re.compile(r"^(\d*)\s*'\s*[sS]?([bBhHdDoO])\s*([0-9a-fA-FxXzZ_?]+)$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Netlist:
    def __init__(self, path):
        self.path = path
        self.modules = {}
        self.escaped = []
        text = open(path).read()
        text = COMMENT.sub(" ", text)
        text = ESCAPED.sub(self.hide, text)
        module = None
        for statement in text.split(";"):
            statement = statement.strip()
            while statement.startswith("endmodule"):
                module = None
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            if statement.startswith("module"):
                header = re.match(r"module\s+([\w$@]+)", statement)
                module = Module(self.real(header.group(1)))
                self.modules[module.name] = module
            elif module is not None:
                self.statement(module, statement)

    def hide(self, match):
        self.escaped.append(match.group(1))
        return f"@{len(self.escaped) - 1}@ "

    def real(self, name):
        return re.sub(r"@(\d+)@", lambda match: self.escaped[int(match.group(1))], name).strip()

    def statement(self, module, statement):
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            for name in names.split(","):
                name = self.real(name.strip())
                if not name:
                    continue
                if msb is not None:
                    module.ranges[name] = (int(msb), int(lsb))
                if kind in ("input", "output", "inout"):
                    for bit in self.expand(module, name):
                        module.ports[bit] = kind
            return
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            module.assigns.append((self.bits(module, left), self.bits(module, right)))
            return
        instance = INSTANCE.match(statement)
        if not instance:
            raise ValueError(f"{self.path}: can't read '{self.real(statement)[:120]}'")
        master, name, body = instance.groups()
        connections = {pin: self.bits(module, expression) for pin, expression in CONNECTION.findall(body)}
        module.instances.append((master, self.real(name), connections))

    def expand(self, module, name):
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def bits(self, module, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{") and expression.endswith("}"):
            inner = expression[1:-1].strip()
            repeat = re.match(r"^(\d+)\s*\{(.*)\}$", inner, re.S)
            if repeat:
                return int(repeat.group(1)) * self.bits(module, "{" + repeat.group(2) + "}")
            result = []
            for part in split_top(inner):
                result += self.bits(module, part)
            return result
        constant = CONSTANT.match(expression)
        if constant:
            return constant_bits(*constant.groups())
        select = SELECT.match(expression)
        if not select:
            raise ValueError(f"{self.path}: can't read the net '{self.real(expression)}'")
        name, first, last = select.groups()
        name = self.real(name)
        if first is None:
            return self.expand(module, name)
        if last is None:
            return [f"{name}[{first}]"]
        first, last = int(first), int(last)
        step = -1 if first >= last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def constant_bits(width, base, digits):
    digits = digits.replace("_", "").lower()
    if base.lower() == "b":
        bits = list(digits)
    elif base.lower() == "h":
        bits = list("".join(c * 4 if c in "xz?" else format(int(c, 16), "04b") for c in digits))
    elif base.lower() == "o":
        bits = list("".join(c * 3 if c in "xz?" else format(int(c, 8), "03b") for c in digits))
    else:
        bits = list(format(int(digits), "b"))
    width = int(width) if width else 32
    bits = (["0"] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


def top_module(netlist, top):
    if top in netlist.modules:
        return netlist.modules[top]
    raise ValueError(f"{netlist.path}: no module {top}")
