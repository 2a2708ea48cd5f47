#!/usr/bin/env python3
"""Finds what a new synthesized netlist changes against the released one and writes the edits for the layout."""

import argparse
import glob
import gzip
import os
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "netlist"))
from verilog_netlist import NetlistError, parse  # noqa: E402

PATTERNS = 4096
SUPPORT_LIMIT = 24
MASK = (1 << PATTERNS) - 1
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")


# LIBERTY FUNCTIONS
def read_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                following = body[pin.end():]
                nxt = re.search(r"\bpin\s*\(", following)
                block = following[:nxt.start() if nxt else len(following)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    if expression.strip() in ("0", "1"):
        value = MASK if expression.strip() == "1" else 0
        return [], lambda values: value
    code = compile(f"({expression}) & {MASK}", "<liberty>", "eval")
    return names, lambda values: eval(code, {}, values)


# SRAM macros have bus pins, which the Liberty reader above does not list.
MACRO_OUTPUTS = {"rd_out", "rdata_out"}


def direction_of(library, cell, pin):
    if cell.startswith("fake"):
        return "output" if pin.split("[")[0] in MACRO_OUTPUTS else "input"
    return library.get(cell, {}).get(pin, ("input", None))[0]


# FLAT NETLIST
# Nets of every level joined into one name each, and every cell with its path.
class Flat:
    def __init__(self, path, top, library):
        self.modules = parse(path)
        self.widths = self.read_widths(path)
        self.parent = {}
        self.cells = {}                 # instance path to (cell, {pin: net})
        self.walk(self.modules[top], "")
        self.nets = {}
        for name, (cell, pins) in self.cells.items():
            self.cells[name] = (cell, {pin: self.find(net) for pin, net in pins.items()})
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if direction_of(library, cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.ports = {}
        for port, direction in self.modules[top].ports.items():
            self.ports[port] = (direction, self.find("|" + port))

    @staticmethod
    def read_widths(path):
        widths = defaultdict(dict)
        with open(path) as handle:
            text = handle.read()
        for module in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
            name = module.group(1).lstrip("\\")
            for declaration in re.finditer(r"\b(?:wire|input|output|inout)\s*\[(\d+):(\d+)\]\s*([^;]+);", module.group(2)):
                for net in declaration.group(3).split(","):
                    net = net.strip().lstrip("\\").strip()
                    widths[name][net] = (int(declaration.group(1)), int(declaration.group(2)))
        return widths

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("const"):
                first, second = second, first
            self.parent[first] = second

    def bits(self, expression, module):
        expression = expression.strip()
        if expression.startswith("{"):
            parts, depth, current = [], 0, ""
            for char in expression[1:-1]:
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                if char == "," and depth == 0:
                    parts.append(current)
                    current = ""
                else:
                    current += char
            parts.append(current)
            return [bit for part in parts for bit in self.bits(part, module)]
        constant = re.fullmatch(r"(\d+)'([hbd])([0-9a-fA-FxXzZ_]+)", expression)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), {"h": 16, "b": 2, "d": 10}[constant.group(2)])
            return [f"const{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        ranged = re.fullmatch(r"(.+?)\[(\d+):(\d+)\]", expression)
        if ranged:
            high, low = int(ranged.group(2)), int(ranged.group(3))
            step = -1 if high >= low else 1
            return [f"{ranged.group(1)}[{bit}]" for bit in range(high, low + step, step)]
        if expression in self.widths[module] and not expression.endswith("]"):
            high, low = self.widths[module][expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
        return [expression]

    def walk(self, module, path):
        prefix = path + "/" if path else ""
        local = lambda net: net if net.startswith("const") else f"{path}|{net}"
        for left, right in module.aliases:
            for first, second in zip(self.bits(left, module.name), self.bits(right, module.name)):
                self.join(local(first), local(second))
        for instance in module.instances:
            if instance.cell in self.modules:
                child = self.modules[instance.cell]
                child_path = prefix + instance.name
                for port, expression in instance.pins.items():
                    if expression is None:
                        continue
                    width = self.widths[child.name].get(port)
                    if width:
                        high, low = width
                        step = -1 if high >= low else 1
                        ports = [f"{port}[{bit}]" for bit in range(high, low + step, step)]
                    else:
                        ports = [port]
                    bits = self.bits(expression, module.name)
                    if len(bits) != len(ports):
                        raise NetlistError(f"{child_path}.{port}: {len(ports)} bits against {len(bits)}")
                    for bit, net in zip(ports, bits):
                        self.join(f"{child_path}|{bit}", local(net))
                self.walk(child, child_path)
            else:
                pins = {}
                for pin, expression in instance.pins.items():
                    if expression is not None:
                        bits = self.bits(expression, module.name)
                        if len(bits) == 1:
                            pins[pin] = local(bits[0])
                        else:
                            for index, bit in enumerate(bits):
                                pins[f"{pin}[{len(bits) - 1 - index}]"] = local(bit)
                self.cells[prefix + instance.name] = (instance.cell, pins)


# SIMULATION
# Registers, macros, clock gates and input ports take random words keyed by
# name, so that both netlists see the same values wherever names match.
def simulate(flat, library, functions, seed, renamed=None, bias="even"):
    renamed = renamed or {}
    values = {"const0": 0, "const1": MASK}

    def keyed(key):
        source = random.Random(f"{seed}:{key}")
        words = [source.getrandbits(PATTERNS) for _ in range(1 if bias == "even" else 3)]
        if bias == "low":
            return words[0] & words[1] & words[2]
        if bias == "high":
            return words[0] | words[1] | words[2]
        return words[0]

    for port, (direction, net) in flat.ports.items():
        if direction == "input":
            values[net] = keyed("port:" + port)
    for name, (cell, pins) in flat.cells.items():
        if SEQUENTIAL.match(cell) or cell not in functions:
            for pin, net in pins.items():
                if direction_of(library, cell, pin) == "output":
                    values[net] = keyed(f"{renamed.get(register_key(name), register_key(name))}:{pin}")

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in flat.driver:
                values[current] = 0
                stack.pop()
                continue
            name, pin = flat.driver[current]
            cell, pins = flat.cells[name]
            inputs, function = functions[cell][pin]
            missing = [pins[i] for i in inputs if pins.get(i) is not None and pins[i] not in values]
            if missing:
                stack.extend(missing)
                continue
            values[current] = function({i: values.get(pins.get(i), 0) for i in inputs})
            stack.pop()

    for net in list(flat.driver):
        evaluate(net)
    for net in list(flat.loads):
        evaluate(net)
    return values


# Inputs that are one with probability 1/2, 1/8 and 7/8 in turn, so that a
# decode that is rare under even odds (an address compare, an all-idle term)
# still takes both values and is told apart from other rare nets.
def signatures(flat, library, functions, renamed=None):
    runs = [simulate(flat, library, functions, 1, renamed, bias) for bias in ("even", "low", "high")]
    return {net: tuple(run[net] for run in runs) for net in runs[0]}


def constant(value):
    return all(part == 0 for part in value) or all(part == MASK for part in value)


# A register keeps its name, but synthesis may give it another suffix.
def register_key(name):
    return re.sub(r"\$_\w+_$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the released design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed design")
    parser.add_argument("--top", default="fogbow_iqc")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="Tcl edit list to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_cells(args.liberty)
    functions = {}
    for cell, pins in library.items():
        if SEQUENTIAL.match(cell):
            continue
        outputs = {pin: compile_function(function) for pin, (direction, function) in pins.items()
                   if direction == "output" and function}
        if outputs:
            functions[cell] = outputs

    old = Flat(args.old, args.top, library)
    new = Flat(args.new, args.top, library)
    for flat in (old, new):
        unknown = sorted({cell for cell, _ in flat.cells.values() if cell not in library and not cell.startswith("fake")})
        if unknown:
            raise SystemExit(f"cells without a Liberty view: {', '.join(unknown)}")
    old_values = signatures(old, library, functions)
    new_values = signatures(new, library, functions)

    # REGISTERS
    def registers(flat):
        return {register_key(name): name for name, (cell, _) in flat.cells.items()
                if SEQUENTIAL.match(cell) and not cell.startswith(("ICG", "fake"))}

    # Registers that synthesis names by number alone are matched by module,
    # cell and next-state value, and take the released name.
    old_registers = registers(old)
    new_registers = registers(new)
    numbered = re.compile(r"(.*/)?_\d+_$")
    unmatched_old = defaultdict(list)
    for key, name in old_registers.items():
        if key not in new_registers and numbered.fullmatch(key):
            cell, pins = old.cells[name]
            unmatched_old[(key.rsplit("/", 1)[0], cell, old_values[pins["D"]])].append(key)
    renamed = {}
    for key, name in new_registers.items():
        if key not in old_registers and numbered.fullmatch(key):
            cell, pins = new.cells[name]
            candidates = unmatched_old.get((key.rsplit("/", 1)[0], cell, new_values[pins["D"]]), [])
            if len(candidates) == 1:
                renamed[key] = candidates[0]
    if renamed:
        new_values = signatures(new, library, functions, renamed)
        new_registers = {renamed.get(key, key): name for key, name in new_registers.items()}

    # OLD NETS BY VALUE
    # A net is named in the layout by its driver. Buffers pass their input's
    # value, so the buffer's input is taken instead of its output.
    by_value = {}
    for net, value in old_values.items():
        if net.startswith("const"):
            continue
        if net in old.driver:
            name, pin = old.driver[net]
            cell = old.cells[name][0]
            if cell.startswith("BUF"):
                continue
            reference = ("pin", name, pin)
        else:
            ports = [port for port, (direction, port_net) in old.ports.items() if port_net == net and direction == "input"]
            if not ports:
                continue
            reference = ("port", ports[0])
        by_value.setdefault(value, []).append((reference, net))

    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    # Nets that an added register reaches through logic. Random values can miss
    # a rarely selected term (one register address out of 2^14), so a register
    # that such a net feeds counts as changed, and such a net is never matched.
    added_names = {new_registers[key] for key in added}
    reached = set()
    frontier = [net for name in added_names for pin, net in new.cells[name][1].items()
                if direction_of(library, new.cells[name][0], pin) == "output"]
    while frontier:
        net = frontier.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, pin in new.loads.get(net, []):
            cell, pins = new.cells[name]
            if SEQUENTIAL.match(cell):
                continue
            frontier.extend(other for other_pin, other in pins.items()
                            if direction_of(library, cell, other_pin) == "output")

    changed = []
    for key in sorted(set(new_registers) & set(old_registers)):
        old_d = old.cells[old_registers[key]][1]["D"]
        new_d = new.cells[new_registers[key]][1]["D"]
        if old_values[old_d] != new_values[new_d] or new_d in reached:
            changed.append(key)

    # Other sinks: macro inputs and output ports must keep their values.
    sinks_changed = []
    for name, (cell, pins) in new.cells.items():
        if cell.startswith("fake"):
            for pin, net in pins.items():
                if direction_of(library, cell, pin) == "input" and name in old.cells:
                    old_net = old.cells[name][1].get(pin)
                    if old_net is not None and old_values[old_net] != new_values[net]:
                        sinks_changed.append(f"{name}/{pin}")
    for port, (direction, net) in new.ports.items():
        if direction == "output" and old_values[old.ports[port][1]] != new_values[net]:
            sinks_changed.append(f"port {port}")
    if removed or sinks_changed:
        raise SystemExit(f"not an additive change: removed registers {removed}, changed macro pins or ports {sinks_changed}")

    # PROOF OF A MATCH
    # Equal values on random inputs are only a hint. A match is taken when both
    # nets depend on the same registers and ports, at most SUPPORT_LIMIT of
    # them, and agree on every combination of them, or when ABC proves a wider
    # pair equal. Otherwise the cell is copied from the changed netlist.
    port_keys = {flat_id: {net: f"port:{port}" for port, (direction, net) in flat.ports.items() if direction == "input"}
                 for flat_id, flat in (("old", old), ("new", new))}

    def leaf_key(flat_id, flat, net):
        if net.startswith("const"):
            return net
        driver = flat.driver.get(net)
        if driver is None:
            return port_keys[flat_id].get(net, f"undriven:{net}")
        name, pin = driver
        cell = flat.cells[name][0]
        if SEQUENTIAL.match(cell) or cell not in functions:
            key = register_key(name)
            if flat_id == "new":
                key = renamed.get(key, key)
            return f"{key}:{pin}"
        return None

    support_cache = {}

    def support(flat_id, flat, net):
        if (flat_id, net) in support_cache:
            return support_cache[(flat_id, net)]
        found = set()
        seen = set()
        stack = [net]
        while stack and len(found) <= SUPPORT_LIMIT + 1:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = leaf_key(flat_id, flat, current)
            if key is not None:
                if not key.startswith("const"):
                    found.add(key)
                continue
            name, pin = flat.driver[current]
            cell, pins = flat.cells[name]
            stack.extend(pins[i] for i in functions[cell][pin][0] if pins.get(i) is not None)
        support_cache[(flat_id, net)] = found
        return found

    def exhaustive(flat_id, flat, net, order):
        width = 1 << len(order)
        mask = (1 << width) - 1
        leaves = {}
        for index, key in enumerate(order):
            block = 1 << index
            pattern = 0
            for start in range(block, width, 2 * block):
                pattern |= ((1 << block) - 1) << start
            leaves[key] = pattern
        values = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = leaf_key(flat_id, flat, current)
            if key is not None:
                values[current] = mask if key == "const1" else leaves.get(key, 0)
                stack.pop()
                continue
            name, pin = flat.driver[current]
            cell, pins = flat.cells[name]
            inputs, function = functions[cell][pin]
            missing = [pins[i] for i in inputs if pins.get(i) is not None and pins[i] not in values]
            if missing:
                stack.extend(missing)
                continue
            values[current] = function({i: values.get(pins.get(i), 0) for i in inputs}) & mask
            stack.pop()
        return values[net]

    proofs = {"exhaustive": 0, "abc": 0, "rejected": 0}

    # Wider cones go to ABC's combinational equivalence check, written as BLIF
    # with one input for each register output or port.
    tables = {}

    def table(cell, pin):
        if (cell, pin) not in tables:
            inputs, function = functions[cell][pin]
            rows = []
            for combination in range(1 << len(inputs)):
                bits = {name: (combination >> index) & 1 for index, name in enumerate(inputs)}
                if function(bits) & 1:
                    rows.append("".join(str(bits[name]) for name in inputs) + " 1")
            tables[(cell, pin)] = (inputs, rows)
        return tables[(cell, pin)]

    def cone_blif(flat_id, flat, net, path, inputs):
        names = {}
        gates = []
        stack = [net]
        while stack:
            current = stack.pop()
            if current in names:
                continue
            key = leaf_key(flat_id, flat, current)
            if key is not None:
                names[current] = key
                continue
            names[current] = f"n{len(names)}"
            name, pin = flat.driver[current]
            cell, pins = flat.cells[name]
            cell_inputs, rows = table(cell, pin)
            gates.append((current, [pins.get(i, "const0") for i in cell_inputs], rows))
            stack.extend(pins.get(i, "const0") for i in cell_inputs)
        signal = lambda item: {"const0": "zero", "const1": "one"}.get(names[item], names[item]).replace(" ", "_")
        lines = [".model cone", ".inputs " + " ".join(sorted(inputs)), ".outputs out", ".names zero", ".names one", "1"]
        for output, gate_inputs, rows in gates:
            lines.append(".names " + " ".join(signal(item) for item in gate_inputs) + " " + signal(output))
            lines.extend(rows)
        lines += [f".names {signal(net)} out", "1 1", ".end"]
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return {names[item] for item in names if leaf_key(flat_id, flat, item) not in (None, "const0", "const1")}

    def abc_equal(new_net, old_net):
        import subprocess
        import tempfile
        with tempfile.TemporaryDirectory() as folder:
            leaves = cone_blif("new", new, new_net, f"{folder}/new.blif", set()) | cone_blif("old", old, old_net, f"{folder}/old.blif", set())
            cone_blif("new", new, new_net, f"{folder}/new.blif", leaves)
            cone_blif("old", old, old_net, f"{folder}/old.blif", leaves)
            result = subprocess.run(["yosys-abc", "-c", f"cec {folder}/new.blif {folder}/old.blif"],
                                    capture_output=True, text=True, timeout=300)
            if "Networks are equivalent" in result.stdout:
                return True
            if "NOT EQUIVALENT" in result.stdout or "Input pattern" in result.stdout:
                return False
            raise SystemExit(f"ABC gave no verdict on {new_net} against {old_net}:\n{result.stdout[-400:]}")

    def proved_equal(new_net, old_net):
        new_support = support("new", new, new_net)
        old_support = support("old", old, old_net)
        if len(new_support) > SUPPORT_LIMIT or len(old_support) > SUPPORT_LIMIT:
            if abc_equal(new_net, old_net):
                proofs["abc"] += 1
                return True
            proofs["rejected"] += 1
            return False
        if new_support != old_support:
            proofs["rejected"] += 1
            return False
        order = sorted(new_support)
        if exhaustive("new", new, new_net, order) == exhaustive("old", old, old_net, order):
            proofs["exhaustive"] += 1
            return True
        proofs["rejected"] += 1
        return False

    # CONES
    # Walked back from each changed or added register's D pin until a value
    # that the released netlist already has.
    lines = []
    sources = []
    made = {}
    counter = [0]

    # Of several released nets with the value, one in the same module is tried
    # first, and a candidate is taken only once it is proved equal.
    def released(net, value, module):
        candidates = sorted(by_value[value], key=lambda entry: (
            not (entry[0][0] == "pin" and entry[0][1].startswith(module)), entry[0][0] != "port"))
        for reference, old_net in candidates:
            if proved_equal(net, old_net):
                return reference
        return None

    def reference_of(net, module=""):
        if net in made:
            return made[net]
        value = new_values[net]
        if net == "const0" or net == "const1":
            raise SystemExit(f"constant input in a cone: {net}")
        driver = new.driver.get(net)
        if driver and register_key(driver[0]) in added:
            made[net] = ("new", f"{register_key(driver[0])}.QN")
            return made[net]
        if value in by_value and not constant(value) and net not in reached:
            reference = released(net, value, module)
            if reference:
                made[net] = reference
                return made[net]
        if driver is None:
            raise SystemExit(f"net {net} has no driver and no match")
        name, pin = driver
        cell, pins = new.cells[name]
        counter[0] += 1
        module = name.rsplit("/", 1)[0] + "/" if "/" in name else ""
        instance = f"{module}eco_cell_{counter[0]}"
        output = f"{module}eco_net_{counter[0]}"
        made[net] = ("new", output)
        sources.append(f"{output} {net.replace('|', '/').lstrip('/')}")
        connections = [f"{pin} {{new {output}}}"]
        for input_pin, input_net in sorted(pins.items()):
            if input_pin == pin or library[cell][input_pin][0] == "output":
                continue
            connections.append(f"{input_pin} {{{' '.join(reference_of(input_net, module))}}}")
        lines.append(f"eco_cell {{{instance}}} {cell} {{{' '.join(connections)}}}")
        return made[net]

    register_lines = []
    for key in added:
        name = new_registers[key]
        cell, pins = new.cells[name]
        scan_cell = re.sub(r"^DFF([HL])QNx(\d)", r"SDF\1x\2", cell)
        # The clock comes from a register of the released design on the same clock net.
        clock_net = pins["CLK"]
        siblings = [other for other, (other_cell, other_pins) in new.cells.items()
                    if other_pins.get("CLK") == clock_net and register_key(other) in old_registers]
        if not siblings:
            raise SystemExit(f"no released register shares the clock of {name}")
        sibling = max(siblings, key=lambda other: (len(os.path.commonprefix([other, name])), other))
        register_lines.append((name, scan_cell, sibling, pins["D"]))

    def module_of(name):
        return name.rsplit("/", 1)[0] + "/" if "/" in name else ""

    sinks = []
    for name, scan_cell, sibling, d_net in register_lines:
        sinks.append(f"eco_register {{{name}}} {scan_cell} {{{sibling}}} "
                     f"{{{' '.join(reference_of(d_net, module_of(name)))}}} {{{register_key(name)}.QN}}")
    for key in changed:
        d_net = new.cells[new_registers[key]][1]["D"]
        sinks.append(f"eco_reconnect {{{old_registers[key]}}} D {{{' '.join(reference_of(d_net, module_of(key)))}}}")
    edits = lines + sinks

    with open(args.edits, "w") as handle:
        handle.write("# Generated by eco/netlist_patch.py from the two synthesized netlists.\n")
        handle.write("\n".join(edits) + "\n")

    old_count = len(old.cells)
    new_count = len(new.cells)
    with open(args.report, "w") as handle:
        handle.write(f"cells in the released synthesized netlist: {old_count}\n")
        handle.write(f"cells in the changed synthesized netlist: {new_count}\n")
        handle.write(f"netlist difference (cells): {new_count - old_count}\n")
        handle.write(f"registers added: {len(added)}\n")
        for key in added:
            handle.write(f"  added {new_registers[key]}\n")
        handle.write(f"registers with a changed next state: {len(changed)}\n")
        for key in changed:
            handle.write(f"  changed {old_registers[key]}\n")
        handle.write(f"cells copied from the changed netlist: {counter[0]}\n")
        handle.write(f"released nets taken: {proofs['exhaustive']} proved on every combination of their inputs, "
                     f"{proofs['abc']} by ABC's cec; {proofs['rejected']} candidates of equal random values rejected\n")
        for line in sources:
            handle.write(f"  net {line}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
