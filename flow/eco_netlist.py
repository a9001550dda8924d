"""Gate-level netlists and cell functions for the engineering change."""

import gzip
import re


class Library:
    """Pin directions and output functions of the kit's cells."""

    def __init__(self):
        self.cells = {}

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = self.cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"(ff|latch|statetable)\s*\(", line):
                    cell["sequential"] = True
                    continue
                match = re.match(r"(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", line)
                if match and pin:
                    if match.group(1) == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"function\s*:\s*\"(.*)\"", line)
                if match and pin:
                    cell["outputs"][pin] = match.group(1)

    def combinational(self, name):
        cell = self.cells.get(name)
        return (cell is not None and not cell["sequential"] and cell["outputs"]
                and all(function for function in cell["outputs"].values()))

    def truth_table(self, name, output, values, width):
        """Evaluate an output over truth-table masks given for its input pins."""
        function = self.cells[name]["outputs"][output]
        full = (1 << width) - 1
        return _evaluate(function, values, full)


def compile_function(function, inputs):
    """A Python function of the input masks and the full mask for a Liberty function."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[()!'*&+|^]|1|0", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            text = f"(full ^ {primary()})"
        elif token == "(":
            text = disjunction()
            take()
        elif token == "1":
            text = "full"
        elif token == "0":
            text = "0"
        else:
            text = f"v{inputs.index(token)}"
        while peek() == "'":
            take()
            text = f"(full ^ {text})"
        return text

    def conjunction():
        text = primary()
        while peek() is not None and peek() not in {"+", "|", "^", ")"}:
            if peek() in {"*", "&"}:
                take()
            text = f"({text} & {primary()})"
        return text

    def exclusive():
        text = conjunction()
        while peek() == "^":
            take()
            text = f"({text} ^ {conjunction()})"
        return text

    def disjunction():
        text = exclusive()
        while peek() in {"+", "|"}:
            take()
            text = f"({text} | {exclusive()})"
        return text

    arguments = ", ".join(f"v{index}" for index in range(len(inputs)))
    return eval(f"lambda {arguments + ', ' if arguments else ''}full: {disjunction()}")


def _evaluate(function, values, full):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[()!'*&+|^]|1|0", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = full ^ primary()
        elif token == "(":
            value = disjunction()
            take()
        elif token == "1":
            value = full
        elif token == "0":
            value = 0
        else:
            value = values[token]
        while peek() == "'":
            take()
            value ^= full
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in {"+", "|", "^", ")"}:
            if peek() in {"*", "&"}:
                take()
            value &= primary()
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value ^= conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in {"+", "|"}:
            take()
            value |= exclusive()
        return value

    return disjunction()


class Netlist:
    """A flat gate-level netlist: instances, their pin connections and the ports."""

    def __init__(self):
        self.instances = {}
        self.inputs = []
        self.outputs = []

    @staticmethod
    def read(path, top):
        modules = _parse_modules(path)
        netlist = Netlist()
        ports = modules[top]
        for name, direction, width in ports["ports"]:
            bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(width[1], width[0] + 1)]
            (netlist.inputs if direction == "input" else netlist.outputs).extend(bits)
        netlist._flatten(modules, top, "", {})
        return netlist

    def _flatten(self, modules, module, prefix, port_nets):
        body = modules[module]

        def resolve(net):
            if net is None:
                return None
            if net in port_nets:
                return port_nets[net]
            return prefix + net if prefix else net

        for name, cell, pins in body["instances"]:
            if cell in modules:
                inner = {}
                for port, net in pins.items():
                    inner[port] = inner[port + "[0]"] = resolve(net)
                self._flatten(modules, cell, prefix + name + "/", inner)
            else:
                self.instances[prefix + name] = (cell, {pin: resolve(net) for pin, net in pins.items()})


def _parse_modules(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
        name = _plain(match.group(1))
        body = match.group(3)
        module = {"ports": [], "instances": [], "widths": {}}
        statements = _statements(body)
        for statement in statements:
            head = statement.split(None, 1)
            if not head:
                continue
            keyword = head[0]
            if keyword in {"input", "output", "inout"}:
                rest = head[1]
                width = None
                range_match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, flags=re.S)
                if range_match:
                    width = (int(range_match.group(1)), int(range_match.group(2)))
                    rest = range_match.group(3)
                for port in _names(rest):
                    module["ports"].append((port, keyword, width))
            elif keyword in {"wire", "reg", "supply0", "supply1", "tri"}:
                continue
            elif keyword == "assign":
                raise ValueError(f"{path}: assign statements are not read: {statement[:80]}")
            else:
                instance = _instance(statement)
                if instance:
                    module["instances"].append(instance)
        modules[name] = module
    return modules


def _statements(body):
    statements = []
    current = []
    for token in re.finditer(r"\\\S+\s|[^;\\]+|;", body):
        piece = token.group(0)
        if piece == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(piece)
    return statements


def _names(text):
    return [_plain(word) for word in re.findall(r"\\\S+|[\w$\[\]]+", text)]


def _net(word):
    if word in {"1'b0", "1'h0"}:
        return "CONST0"
    if word in {"1'b1", "1'h1"}:
        return "CONST1"
    return _plain(word)


def _plain(word):
    return word[1:] if word.startswith("\\") else word


def _instance(statement):
    match = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+\s|[\w$\[\]]+)\s*\((.*)\)\s*$", statement, flags=re.S)
    if not match:
        return None
    cell = _plain(match.group(1))
    name = _plain(match.group(2).strip())
    pins = {}
    for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
        text = pin.group(2).strip()
        if not text:
            pins[pin.group(1)] = None
        elif text.startswith("{"):
            parts = [_net(word) for word in re.findall(r"\\\S+|1'[bh][01]|[\w$\[\]]+", text[1:-1])]
            if len(parts) == 1:
                pins[pin.group(1)] = parts[0]
            else:
                for index, net in enumerate(parts):
                    pins[f"{pin.group(1)}[{len(parts) - 1 - index}]"] = net
        else:
            pins[pin.group(1)] = _net(text)
    return name, cell, pins
