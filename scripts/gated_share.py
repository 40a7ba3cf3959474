#!/usr/bin/env python3
# Clock-gated flop share

import argparse
import collections
import gzip
import re
import sys


class CheckError(Exception):
    pass


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.flop_clocks = []
        self.is_latch = False
        self.is_clock_gate = False
        self.gate_output = None

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def buffer_kind(self):
        """Return (input, output, inverting) for a buffer or inverter, else None."""
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or self.flop_clocks or self.is_clock_gate:
            return None
        function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
        if function == inputs[0]:
            return inputs[0], outputs[0], False
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return inputs[0], outputs[0], True
        return None


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_liberty(paths, cells=None):
    """Read cell pins, flop clocks and clock gates from Liberty files."""
    cells = {} if cells is None else cells
    header = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        try:
            handle = open_text(path)
        except OSError as error:
            raise CheckError(f"cannot read Liberty {path}: {error}")
        stack = []
        cell = None
        pin = None
        found = 0
        with handle:
            for line_number, line in enumerate(handle, 1):
                text = re.sub(r"\"[^\"]*\"", "\"\"", line)
                match = header.match(line)
                if match:
                    group, name = match.group(1), match.group(2).strip().strip("\"")
                    stack.append(group)
                    if group == "cell" and len(stack) == 2:
                        cell = Cell(name)
                        cells[name] = cell
                        found += 1
                    elif group in ("pin", "bus", "bundle") and cell is not None and len(stack) == 3:
                        pin = name
                    elif group == "ff" and cell is not None:
                        cell.flop_clocks = [""]
                    elif group == "latch" and cell is not None:
                        cell.is_latch = True
                    opened = text.count("{") - 1
                    closed = text.count("}")
                else:
                    opened = text.count("{")
                    closed = text.count("}")
                    if opened:
                        raise CheckError(f"{path}:{line_number}: unexpected group line: {line.strip()}")
                    match = attribute.match(line)
                    if match and cell is not None:
                        key, value = match.group(1), match.group(2).strip()
                        if key == "direction" and pin is not None and len(stack) == 3:
                            cell.directions[pin] = value
                        elif key in ("function", "state_function") and pin is not None and len(stack) == 3:
                            cell.functions[pin] = value
                        elif key == "clocked_on" and stack and stack[-1] == "ff":
                            cell.flop_clocks = re.findall(r"[A-Za-z_]\w*", value)
                        elif key == "clock_gating_integrated_cell":
                            cell.is_clock_gate = True
                        elif key == "clock_gate_out_pin" and value == "true" and pin is not None:
                            cell.gate_output = pin
                for _ in range(closed - opened):
                    if not stack:
                        raise CheckError(f"{path}:{line_number}: unbalanced braces")
                    group = stack.pop()
                    if group == "cell" and len(stack) == 1:
                        cell = None
                    if group in ("pin", "bus", "bundle") and len(stack) == 2:
                        pin = None
        if stack:
            raise CheckError(f"{path}: file ends inside a {stack[-1]} group")
        if found == 0:
            raise CheckError(f"{path}: no cells found")
    return cells


# Structural Verilog

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise CheckError(f"{path}:{line}: unexpected character {value!r}")
        if kind not in ("space", "comment", "attribute", "directive"):
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment", "attribute") else 0
    return tokens


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Instance:
    def __init__(self, cell, name, line):
        self.cell = cell
        self.name = name
        self.line = line
        self.named = {}
        self.ordered = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", -1)

    def next(self):
        token = self.peek()
        self.position += 1
        return token

    def fail(self, message):
        token = self.peek()
        raise CheckError(f"{self.path}:{token[2]}: {message} (at {token[1]!r})")

    def expect(self, value):
        token = self.next()
        if token[1] != value:
            self.position -= 1
            self.fail(f"expected {value!r}")
        return token

    def name(self):
        token = self.next()
        if token[0] != "name":
            self.position -= 1
            self.fail("expected a name")
        return token[1]

    def integer(self):
        token = self.next()
        if token[0] != "number" or not token[1].isdigit():
            self.position -= 1
            self.fail("expected an integer")
        return int(token[1])

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.next()
        high = self.integer()
        self.expect(":")
        low = self.integer()
        self.expect("]")
        return high, low

    def modules(self):
        modules = []
        while self.peek()[0] != "end":
            if self.peek()[1] not in ("module", "macromodule"):
                self.fail("expected module")
            self.next()
            modules.append(self.module())
        return modules

    def module(self):
        module = Module(self.name(), self.path)
        if self.peek()[1] == "#":
            self.fail("parameterized modules are not structural netlists")
        if self.peek()[1] == "(":
            self.next()
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.declaration(module, self.next()[1], ansi=True)
                else:
                    module.ports.append(self.name())
                    if self.peek()[1] == ",":
                        self.next()
            self.expect(")")
        self.expect(";")
        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.next()
                return module
            if token[1] in ("input", "output", "inout"):
                self.next()
                self.declaration(module, token[1])
            elif token[1] in ("wire", "tri", "wand", "wor", "supply0", "supply1", "logic", "reg"):
                self.next()
                self.wires(module, token[1])
            elif token[1] == "assign":
                self.next()
                while True:
                    target = self.expression()
                    self.expect("=")
                    module.assigns.append((target, self.expression()))
                    if self.next()[1] == ";":
                        break
            elif token[0] == "name":
                self.instances(module)
            else:
                self.fail("unexpected text in a structural module")

    def declaration(self, module, direction, ansi=False):
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.next()
        width = self.range()
        while True:
            name = self.name()
            module.directions[name] = direction
            module.ranges[name] = width
            if ansi:
                module.ports.append(name)
            if self.peek()[1] != ",":
                break
            if ansi and self.peek(1)[1] in ("input", "output", "inout"):
                self.next()
                return
            self.next()
        if not ansi:
            self.expect(";")

    def wires(self, module, kind):
        while self.peek()[1] in ("wire", "signed"):
            self.next()
        width = self.range()
        while True:
            name = self.name()
            if name not in module.ranges:
                module.ranges[name] = width
            if self.peek()[1] == "=":
                self.next()
                module.assigns.append(([("net", name, None)], self.expression()))
            if kind in ("supply0", "supply1"):
                module.assigns.append(([("net", name, None)], [("const", kind[-1])]))
            if self.next()[1] == ";":
                return

    def instances(self, module):
        cell = self.name()
        if self.peek()[1] == "#":
            self.fail(f"parameters on instance of {cell} are not supported")
        while True:
            line = self.peek()[2]
            instance = Instance(cell, self.name(), line)
            if self.peek()[1] == "[":
                self.fail("instance arrays are not supported")
            self.expect("(")
            while self.peek()[1] != ")":
                if self.peek()[1] == ".":
                    self.next()
                    pin = self.name()
                    self.expect("(")
                    value = [] if self.peek()[1] == ")" else self.expression()
                    self.expect(")")
                    instance.named[pin] = value
                else:
                    instance.ordered.append(self.expression())
                if self.peek()[1] == ",":
                    self.next()
            self.expect(")")
            module.instances.append(instance)
            if self.next()[1] == ";":
                return

    def expression(self):
        """Return the bits of an expression, most significant first."""
        token = self.next()
        if token[1] == "{":
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                self.expect("{")
                inner = self.concatenation()
                self.expect("}")
                bits = inner * count
            else:
                bits = self.concatenation()
            self.expect("}")
            return bits
        if token[0] == "number":
            return constant_bits(token[1], self.path, token[2])
        if token[0] == "name":
            if self.peek()[1] == "[":
                self.next()
                high = self.integer()
                if self.peek()[1] == ":":
                    self.next()
                    low = self.integer()
                    self.expect("]")
                    step = -1 if high >= low else 1
                    return [("net", token[1], index) for index in range(high, low + step, step)]
                self.expect("]")
                return [("net", token[1], high)]
            return [("net", token[1], None)]
        self.position -= 1
        self.fail("expected a net, a constant or a concatenation")

    def concatenation(self):
        bits = []
        while True:
            bits.extend(self.expression())
            if self.peek()[1] != ",":
                return bits
            self.next()


def constant_bits(text, path, line):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        return [("const", digit) for digit in format(int(text), "032b")]
    size, value = text.split("'")
    base = value[0].lower() if value[0].lower() != "s" else value[1].lower()
    digits = value[1:] if value[0].lower() != "s" else value[2:]
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        if not digits.isdigit():
            raise CheckError(f"{path}:{line}: unsupported constant {text}")
        binary = format(int(digits), "b")
    else:
        binary = ""
        for digit in digits.lower():
            if digit in "xz?":
                binary += ("z" if digit == "?" else digit) * width
            else:
                binary += format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{width}b")
    size = int(size) if size else max(len(binary), 1)
    fill = binary[0] if binary and binary[0] in "xz" else "0"
    binary = (fill * size + binary)[-size:]
    return [("const", digit) for digit in binary]


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            with open_text(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read netlist {path}: {error}")
        for module in Parser(tokenize(text, path), path).modules():
            if module.name in modules:
                raise CheckError(f"module {module.name} defined twice ({modules[module.name].path}, {path})")
            modules[module.name] = module
    if not modules:
        raise CheckError("no modules found in " + ", ".join(paths))
    return modules


def find_top(modules, top=None):
    if top:
        if top not in modules:
            raise CheckError(f"top module {top} not found")
        return top
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckError("cannot choose the top module among " + ", ".join(sorted(tops)) + " (use --top)")
    return tops[0]


# Flattened design

class Design:
    """Flattened leaf cells with nets joined across hierarchy and assignments."""

    CONSTANTS = {"0": 0, "1": 1, "x": 2, "z": 3}

    def __init__(self, modules, top, cells=None):
        self.modules = modules
        self.top = top
        self.cells = cells or {}
        self.parent = list(range(4))
        self.leaves = []
        self.unresolved = collections.Counter()
        self.physical = collections.Counter()
        self.instance_counts = collections.Counter()
        self.top_bits = {}
        self.local = {}
        self.elaborate(top, "", None)

    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if second < 4:
                first, second = second, first
            self.parent[second] = first

    def net_bits(self, module, name):
        width = module.ranges.get(name)
        if width is None:
            return [(name, None)]
        high, low = width
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]

    def layout(self, module):
        """Number the bits of every net of a module, declared or implicit."""
        if module.name in self.local:
            return self.local[module.name]
        numbers = {}
        for name in list(module.ranges) + module.ports:
            for bit in self.net_bits(module, name):
                numbers.setdefault(bit, len(numbers))
        references = [bit for target, source in module.assigns for bit in target + source]
        references += [bit for instance in module.instances
                       for bits in list(instance.named.values()) + instance.ordered for bit in bits]
        for bit in self.expand(references, module):
            if bit[0] != "net" or (bit[1], bit[2]) in numbers:
                continue
            if bit[2] is None and bit[1] not in module.ranges:
                numbers[(bit[1], None)] = len(numbers)
            elif bit[2] is None or module.ranges.get(bit[1]) is None:
                raise CheckError(f"{module.path}: {module.name}: cannot resolve {bit[1]}"
                                 + ("" if bit[2] is None else f"[{bit[2]}]"))
            else:
                raise CheckError(f"{module.path}: {module.name}: {bit[1]}[{bit[2]}] outside its declaration")
        self.local[module.name] = numbers
        return numbers

    def node(self, numbers, base, bit):
        if bit[0] == "const":
            return self.CONSTANTS.get(bit[1], 2)
        return base + numbers[(bit[1], bit[2])]

    def expand(self, bits, module):
        """Expand whole-bus references to their bits."""
        result = []
        for bit in bits:
            if bit[0] == "net" and bit[2] is None and module.ranges.get(bit[1]) is not None:
                result.extend(("net",) + item for item in self.net_bits(module, bit[1]))
            else:
                result.append(bit)
        return result

    def elaborate(self, name, path, connections):
        module = self.modules[name]
        self.instance_counts[name] += 1
        numbers = self.layout(module)
        base = len(self.parent)
        self.parent.extend(range(base, base + len(numbers)))

        # Join the ports to the parent's nets
        if connections is None:
            for port in module.ports:
                for bit in self.net_bits(module, port):
                    self.top_bits[bit] = base + numbers[bit]
        else:
            for port, outer in connections.items():
                if port not in module.directions:
                    raise CheckError(f"{path.rstrip('/')}: module {name} has no port {port}")
                inner = [base + numbers[bit] for bit in self.net_bits(module, port)]
                if len(inner) != len(outer) and outer:
                    raise CheckError(f"{path.rstrip('/')}: port {port} of {name} has {len(inner)} bits, "
                                     f"its connection {len(outer)}")
                for first, second in zip(inner, outer):
                    self.join(first, second)

        # Join assigned nets
        for target, source in module.assigns:
            target = self.expand(target, module)
            source = self.expand(source, module)
            if len(target) != len(source):
                raise CheckError(f"{module.path}: {name}: assignment of {len(source)} bits to {len(target)}")
            for first, second in zip(target, source):
                self.join(self.node(numbers, base, first), self.node(numbers, base, second))

        # Place the leaves and descend into submodules
        for instance in module.instances:
            full = path + instance.name
            if instance.ordered:
                if instance.cell not in self.modules:
                    raise CheckError(f"{module.path}:{instance.line}: ordered connections on cell {instance.cell}")
                child = self.modules[instance.cell]
                if len(instance.ordered) > len(child.ports):
                    raise CheckError(f"{module.path}:{instance.line}: too many connections to {instance.cell}")
                named = dict(zip(child.ports, instance.ordered))
            else:
                named = instance.named
            pins = {pin: [self.node(numbers, base, bit) for bit in self.expand(bits, module)]
                    for pin, bits in named.items()}
            if instance.cell in self.modules:
                self.elaborate(instance.cell, full + "/", pins)
            elif not any(pins.values()):
                self.physical[instance.cell] += 1
            else:
                if self.cells and instance.cell not in self.cells:
                    self.unresolved[instance.cell] += 1
                self.leaves.append((full, instance.cell, name, pins))

    def top_node(self, name, index=None):
        key = (name, index)
        if key not in self.top_bits:
            raise CheckError(f"top port {name}{'' if index is None else f'[{index}]'} not found")
        return self.find(self.top_bits[key])

    def top_inputs(self):
        module = self.modules[self.top]
        return {self.find(node): f"{name}{'' if index is None else f'[{index}]'}"
                for (name, index), node in self.top_bits.items() if module.directions.get(name) == "input"}


# Spare flops

SPARE_PREFIX = "spare_"


def tied_spare_flops(design, prefix=SPARE_PREFIX):
    """Return the flops named as spares whose clock pin is tied to a constant or to a tie cell."""
    tied = {design.find(node) for node in (0, 1)}
    for path, cell_name, _, pins in design.leaves:
        if cell_name.startswith("TIE"):
            tied.update(design.find(node) for nodes in pins.values() for node in nodes)
    spares = set()
    for path, cell_name, _, pins in design.leaves:
        clock = pins.get("CLK", [])
        if path.rsplit("/", 1)[-1].startswith(prefix) and len(clock) == 1 and design.find(clock[0]) in tied:
            spares.add(path)
    return spares


# Gated share

def trace_clock(design, node, drivers, cache):
    """Follow a clock net back through buffers and inverters to its source."""
    seen = []
    node = design.find(node)
    while True:
        if node in cache:
            result = cache[node]
            break
        seen.append(node)
        if node < 4:
            result = (False, "constant")
            break
        driver = drivers.get(node)
        if driver is None:
            result = (False, "undriven net")
            break
        if driver[0] == "port":
            result = (False, f"port {driver[1]}")
            break
        leaf = design.leaves[driver[1]]
        cell = design.cells[leaf[1]]
        if cell.is_clock_gate and driver[2] == (cell.gate_output or driver[2]):
            result = (True, f"clock gate {leaf[0]}")
            break
        kind = cell.buffer_kind()
        if kind is None or kind[0] not in leaf[3] or len(leaf[3][kind[0]]) != 1:
            result = (False, f"{leaf[1]} {leaf[0]}")
            break
        node = design.find(leaf[3][kind[0]][0])
        if node in seen:
            result = (False, "loop of buffers")
            break
    for item in seen:
        cache[item] = result
    return result


def main():
    parser = argparse.ArgumentParser(description="Share of flops clocked through a clock gate")
    parser.add_argument("files", nargs="+", help="netlists (.v) and Liberty files (.lib, .lib.gz)")
    parser.add_argument("--min", type=float, default=90.0, help="least gated share in percent")
    parser.add_argument("--top", help="top module (default: the one module no other instantiates)")
    parser.add_argument("--spare-prefix", default=SPARE_PREFIX,
                        help="name prefix of spare cells; such flops with a tied clock pin are left out")
    parser.add_argument("--by-name", action="store_true",
                        help="count sequential cells by their DFF/SDF name prefix instead of Liberty ff groups")
    arguments = parser.parse_args()

    netlists = [path for path in arguments.files if re.search(r"\.s?v(\.gz)?$", path)]
    libraries = [path for path in arguments.files if re.search(r"\.lib(\.gz)?$", path)]
    others = sorted(set(arguments.files) - set(netlists) - set(libraries))
    if others or not netlists or not libraries:
        raise CheckError("give netlists (.v) and Liberty files (.lib, .lib.gz); not understood: "
                         + (", ".join(others) or "none"))

    # Read the inputs
    print(f"Reading {len(libraries)} Liberty files")
    cells = read_liberty(libraries)
    print(f"  {len(cells)} cells")
    print("Reading " + ", ".join(netlists))
    modules = read_netlists(netlists)
    top = find_top(modules, arguments.top)
    design = Design(modules, top, cells)
    print(f"  top {top}, {len(modules)} modules, {len(design.leaves)} connected leaf cells")
    if design.physical:
        print("  without connections, skipped: "
              + ", ".join(f"{count} {cell}" for cell, count in sorted(design.physical.items())))
    if design.unresolved:
        raise CheckError("cells found in neither the Liberty nor the netlists: "
                         + ", ".join(f"{cell} ({count})" for cell, count in sorted(design.unresolved.items())))

    # Find each net's driver
    drivers = {}
    for node, port in design.top_inputs().items():
        drivers[node] = ("port", port)
    for index, (path, cell_name, _, pins) in enumerate(design.leaves):
        cell = cells[cell_name]
        for pin, nodes in pins.items():
            direction = cell.directions.get(pin)
            if direction is None:
                raise CheckError(f"{cell_name} has no pin {pin} (instance {path})")
            if direction != "output":
                continue
            for node in nodes:
                node = design.find(node)
                if node < 4:
                    continue
                if node in drivers:
                    raise CheckError(f"net driven twice: {path}/{pin} and {drivers[node]}")
                drivers[node] = ("cell", index, pin)

    # Pick the sequential cells
    if arguments.by_name:
        method = "by name prefix DFF or SDF"
        sequential = {name for name, cell in cells.items() if re.match(r"(DFF|SDF)", name)}
    else:
        method = "Liberty cells with an ff group"
        sequential = {name for name, cell in cells.items() if cell.flop_clocks}
    gates = sorted(name for name, cell in cells.items() if cell.is_clock_gate)
    if not gates:
        raise CheckError("no integrated clock gate cell in the Liberty files")
    print(f"Clock gates: the {len(gates)} Liberty cells marked as integrated clock gates ({gates[0]} ...)")
    latches = collections.Counter(leaf[1] for leaf in design.leaves if cells[leaf[1]].is_latch)
    if latches:
        print("  latches, not counted: " + ", ".join(f"{count} {cell}" for cell, count in sorted(latches.items())))

    # Leave out spare flops, whose clock pins stay tied until a metal-only change puts them to use
    spares = tied_spare_flops(design, arguments.spare_prefix)

    # Trace every flop's clock
    cache = {}
    totals = collections.defaultdict(lambda: [0, 0])
    types = collections.Counter()
    sources = collections.Counter()
    examples = {}
    for path, cell_name, module_name, pins in design.leaves:
        if cell_name not in sequential or path in spares:
            continue
        cell = cells[cell_name]
        clocks = [pin for pin in cell.flop_clocks if pin in cell.directions]
        if not clocks:
            clocks = [pin for pin in ("CLK", "CK", "C") if pin in cell.directions]
        if len(clocks) != 1:
            raise CheckError(f"cannot tell the clock pin of {cell_name}")
        if clocks[0] not in pins or len(pins[clocks[0]]) != 1:
            raise CheckError(f"clock pin {clocks[0]} of {path} is not connected")
        gated, source = trace_clock(design, pins[clocks[0]][0], drivers, cache)
        types[cell_name] += 1
        totals[module_name][0] += 1
        if gated:
            totals[module_name][1] += 1
        else:
            sources[source] += 1
            examples.setdefault(source, path)

    if spares:
        print(f"Spare flops left out: {len(spares)} named {arguments.spare_prefix}* with the clock pin tied, "
              f"which hold no state until a metal-only change connects them (for example {min(spares)})")
    flops = sum(total[0] for total in totals.values())
    gated = sum(total[1] for total in totals.values())
    if flops == 0:
        raise CheckError("no sequential cells found")
    print(f"Sequential cells, {method}:")
    print("  " + ", ".join(f"{count} {cell}" for cell, count in sorted(types.items())))

    # Report by module and by ungated source
    if len(modules) > 1:
        print("By module (summed over its instances):")
        for module_name, (count, gated_count) in sorted(totals.items()):
            print(f"  {module_name:24} {design.instance_counts[module_name]:3} instances  "
                  f"{count:7} flops  {gated_count:7} gated  {100.0 * gated_count / count:6.2f}%")
    if sources:
        print("Ungated flops by clock source:")
        for source, count in sources.most_common(20):
            print(f"  {count:7}  {source}  (for example {examples[source]})")
        if len(sources) > 20:
            print(f"  ... and {len(sources) - 20} more sources")

    share = 100.0 * gated / flops
    print(f"Gated flops: {gated} of {flops} = {share:.2f}% (limit at least {arguments.min:.2f}%)")
    if share < arguments.min:
        print("FAIL: gated share below the limit")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ERROR: {error}")
        sys.exit(2)
