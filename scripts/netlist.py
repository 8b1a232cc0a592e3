"""Reader for the structural Verilog that OpenROAD and Yosys write."""

import gzip
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def bits_of(tokens, module):
    """Net names of one connection, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits.extend(bits_of(part, module))
                part = []
                continue
            depth += {"{": 1, "}": -1}.get(token, 0)
            part.append(token)
        bits.extend(bits_of(part, module))
        return bits
    if "'" in tokens[0]:
        width, value = tokens[0].split("'")
        digits = value.lstrip("sS")[1:].replace("_", "")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value.lstrip("sS")[0].lower()]
        number = int(digits, base) if re.fullmatch(r"[0-9a-fA-F]+", digits) else None
        return [("1'b%d" % ((number >> i) & 1)) if number is not None else "1'bx"
                for i in reversed(range(int(width)))]
    name = name_of(tokens[0])
    if len(tokens) >= 4 and tokens[1] == "[":
        if tokens[3] == "]":
            return ["%s[%s]" % (name, tokens[2])]
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
    return [name]


def read(paths):
    """Modules of the given files, by name."""
    modules = {}
    for path in paths:
        with open_text(path) as handle:
            text = strip_comments(handle.read())
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] == "endmodule":
                tokens = tokens[1:]
                if not tokens:
                    continue
            head = tokens[0]
            if head == "module":
                module = Module(name_of(tokens[1]))
                modules[module.name] = module
                continue
            if head in ("input", "output", "inout", "wire", "reg", "logic"):
                rest = [t for t in tokens[1:] if t not in ("wire", "reg", "logic", "signed")]
                width = None
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for token in rest:
                    if token == ",":
                        continue
                    name = name_of(token)
                    if width:
                        module.widths[name] = width
                    if head != "wire":
                        module.ports[name] = head
                continue
            if head == "assign":
                equal = tokens.index("=")
                left = bits_of(tokens[1:equal], module)
                right = bits_of(tokens[equal + 1:], module)
                module.assigns.extend(zip(left, right))
                continue
            if head in ("always", "initial", "`", "timescale"):
                continue
            if len(tokens) >= 3 and tokens[2] == "(":
                pins = {}
                i = 3
                while i < len(tokens) and tokens[i] == ".":
                    pin = name_of(tokens[i + 1])
                    depth = 0
                    j = i + 3
                    start = j
                    while j < len(tokens):
                        if tokens[j] == "(":
                            depth += 1
                        elif tokens[j] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        j += 1
                    pins[pin] = tokens[start:j]
                    i = j + 1
                    if i < len(tokens) and tokens[i] == ",":
                        i += 1
                module.instances.append(Instance(name_of(tokens[0]), name_of(tokens[1]), pins))
    for module in modules.values():
        for instance in module.instances:
            connected = {}
            for pin, tokens in instance.pins.items():
                bits = bits_of(tokens, module)
                if len(bits) == 1:
                    connected[pin] = bits[0]
                else:
                    for i, bit in enumerate(reversed(bits)):
                        connected["%s[%d]" % (pin, i)] = bit
            instance.pins = connected
    return modules


def directions(modules):
    """Output pins of each module: {module: set of pin names}."""
    outputs = {}
    for module in modules.values():
        names = set()
        for port, kind in module.ports.items():
            if kind != "output":
                continue
            if port in module.widths:
                high, low = module.widths[port]
                for i in range(min(high, low), max(high, low) + 1):
                    names.add("%s[%d]" % (port, i))
            else:
                names.add(port)
        outputs[module.name] = names
    return outputs

