import re
from collections import defaultdict

# Output pins of the ASAP7 cells and of the SRAM macros.
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}

STATEMENT_KEYWORDS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        parts = name[1:].split(None, 1)
        return parts[0] + (parts[1].replace(" ", "") if len(parts) > 1 else "")
    return name.replace(" ", "")


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins          # pin to net, unescaped


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}           # bit to direction
        self.instances = []
        self.aliases = []         # pairs joined by assign


def strip_noise(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_statements(body):
    statements = []
    start = 0
    escaped = False
    for index, char in enumerate(body):
        if escaped:
            escaped = not char.isspace()
        elif char == "\\":
            escaped = True
        elif char == ";":
            statements.append(body[start:index].strip())
            start = index + 1
    return [statement for statement in statements if statement]


def read_word(text, position):
    while position < len(text) and text[position].isspace():
        position += 1
    start = position
    if position < len(text) and text[position] == "\\":
        while position < len(text) and not text[position].isspace():
            position += 1
    else:
        while position < len(text) and not text[position].isspace() and text[position] not in "(#":
            position += 1
    return text[start:position], position


def parse_connections(text):
    pins = {}
    depth = 0
    escaped = False
    current = []
    pieces = []
    for char in text:
        if escaped:
            escaped = not char.isspace()
            current.append(char)
            continue
        if char == "\\":
            escaped = True
        elif char in "({[":
            depth += 1
        elif char in ")}]":
            depth -= 1
        elif char == "," and depth == 0:
            pieces.append("".join(current))
            current = []
            continue
        current.append(char)
    pieces.append("".join(current))
    for piece in pieces:
        piece = piece.strip()
        if not piece:
            continue
        match = re.fullmatch(r"\.\s*(\\\S+|\w+)\s*\((.*)\)", piece, flags=re.S)
        if not match:
            raise NetlistError(f"cannot read the connection '{piece[:80]}'")
        pins[unescape(match.group(1))] = unescape(match.group(2)) if match.group(2).strip() else None
    return pins


def parse(path):
    with open(path) as handle:
        text = strip_noise(handle.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(unescape(match.group(1)))
        for statement in split_statements(match.group(3)):
            keyword = statement.split(None, 1)[0]
            if keyword in STATEMENT_KEYWORDS:
                if keyword in ("input", "output", "inout"):
                    names = re.sub(r"^\w+\s*(\[[^\]]*\])?", "", statement)
                    width = re.match(r"^\w+\s*\[(\d+):(\d+)\]", statement)
                    for name in re.split(r",\s*", names.strip()):
                        name = unescape(name)
                        if width:
                            high, low = int(width.group(1)), int(width.group(2))
                            for bit in range(min(high, low), max(high, low) + 1):
                                module.ports[f"{name}[{bit}]"] = keyword
                        else:
                            module.ports[name] = keyword
                continue
            if keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                module.aliases.append((unescape(left), unescape(right)))
                continue
            cell, position = read_word(statement, 0)
            rest = statement[position:].lstrip()
            if rest.startswith("#"):
                raise NetlistError(f"parameterized instance of {cell} is not expected in a netlist")
            name, position = read_word(rest, 0)
            rest = rest[position:].strip()
            if not (rest.startswith("(") and rest.endswith(")")):
                raise NetlistError(f"cannot read the statement '{statement[:80]}'")
            module.instances.append(Instance(unescape(cell), unescape(name), parse_connections(rest[1:-1])))
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"no module in {path}")
    return modules


# LEAF INSTANCES
# Cells under the top, each with its path of instance names. A flat netlist has
# one name holding slashes, a hierarchical one a name for each level.
def leaf_instances(modules, top):
    found = []

    def walk(module, path):
        for instance in module.instances:
            if instance.cell in modules:
                walk(modules[instance.cell], path + [instance.name])
            else:
                found.append((path + [instance.name], instance))

    if top not in modules:
        raise NetlistError(f"no module {top}")
    walk(modules[top], [])
    return found


# CONNECTIVITY
# Of one module that holds only cells. Nets joined by assign become one.
class FlatNets:
    def __init__(self, module):
        self.module = module
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.canonical = find
        self.loads = defaultdict(list)
        self.driver = {}
        self.port_nets = defaultdict(list)
        for port, direction in module.ports.items():
            self.port_nets[find(port)].append((port, direction))
        for instance in module.instances:
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                net = find(net)
                if pin in OUTPUT_PINS:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
