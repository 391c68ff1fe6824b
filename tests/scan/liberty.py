import gzip
import re

# LIBERTY GROUPS
CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', re.M)
ITEM = re.compile(r'([\w$]+)\s*\(([^)]*)\)\s*([{;])|(\})|([\w$]+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|"[^"]*"')


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.flops = []
        self.latches = []
        self.statetable = False

    def inputs(self):
        return [pin for pin, attrs in self.pins.items() if attrs.get("direction") == "input"]

    def outputs(self):
        return [pin for pin, attrs in self.pins.items() if attrs.get("direction") == "output"]


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def parse_cell(name, text, start):
    cell = Cell(name)
    stack = [("cell", name, {})]
    for match in ITEM.finditer(text, start):
        if match.group(3) == "{":
            stack.append((match.group(1), match.group(2).replace('"', "").strip(), {}))
        elif match.group(4):
            kind, args, attrs = stack.pop()
            if not stack:
                break
            if len(stack) == 1:
                if kind == "pin":
                    cell.pins[args] = attrs
                elif kind == "ff":
                    attrs["states"] = [part.strip() for part in args.split(",")]
                    cell.flops.append(attrs)
                elif kind == "latch":
                    cell.latches.append(attrs)
                elif kind == "statetable":
                    cell.statetable = True
        elif match.group(5):
            stack[-1][2][match.group(5)] = match.group(6).strip().strip('"')
    return cell


def read_cells(paths, wanted=None):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in CELL.finditer(text):
            name = match.group(1)
            if name in cells or (wanted is not None and name not in wanted):
                continue
            cells[name] = parse_cell(name, text, match.end())
    return cells


# BOOLEAN FUNCTIONS
# Precedence as Liberty gives it: ! and ' first, then ^, then * & and a space, then + and |.
TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w$]*)|([01])|(.))")


def tokens_of(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        position = match.end()
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        elif match.group(3):
            tokens.append(("op", match.group(3)))
    return tokens


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = tokens_of(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        tree = self.any_of()
        if self.position != len(self.tokens):
            raise ValueError(f"can't read the function '{self.text}'")
        return tree

    def any_of(self):
        tree = self.all_of()
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            tree = ("or", tree, self.all_of())
        return tree

    def all_of(self):
        tree = self.either()
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.take()
            elif not (kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!"))):
                return tree
            tree = ("and", tree, self.either())

    def either(self):
        tree = self.unary()
        while self.peek() == ("op", "^"):
            self.take()
            tree = ("xor", tree, self.unary())
        return tree

    def unary(self):
        if self.peek() == ("op", "!"):
            self.take()
            return ("not", self.unary())
        tree = self.primary()
        while self.peek() == ("op", "'"):
            self.take()
            tree = ("not", tree)
        return tree

    def primary(self):
        kind, value = self.take()
        if kind == "name":
            return ("var", value)
        if kind == "const":
            return ("const", value)
        if (kind, value) == ("op", "("):
            tree = self.any_of()
            if self.take() != ("op", ")"):
                raise ValueError(f"unbalanced parentheses in '{self.text}'")
            return tree
        raise ValueError(f"can't read the function '{self.text}'")


def parse_function(text):
    return Parser(text).parse()


def names_in(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(names_in(part) for part in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1])}"
    symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(tree[1])} {symbol} {verilog(tree[2])})"
