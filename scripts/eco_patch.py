#!/usr/bin/env python3
# Functional ECO netlist patch

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gated_share import CheckError, Design, find_top, read_liberty, read_netlists  # noqa: E402


ECO_PREFIX = "eco_"
SPARE_PREFIX = "spare_"


def spare_name(name):
    return name.rsplit("/", 1)[-1].startswith(SPARE_PREFIX)


def register_key(name):
    return re.sub(r"\$_.*$", "", name)


def read_settings(path):
    """Read the clock ports and the scan swap list of the level's settings."""
    text = open(path).read()
    clocks = re.search(r"^set clock_ports \{([^}]*)\}", text, re.M)
    swap = re.search(r"^set scan_swap \{([^}]*)\}", text, re.M)
    if not clocks or not swap:
        raise CheckError(f"{path}: clock_ports or scan_swap not found")
    pairs = swap.group(1).split()
    return clocks.group(1).split(), dict(zip(pairs[0::2], pairs[1::2]))


# Modules of the sources and the instances in each

def read_hierarchy(paths):
    """Map each module to its instances (instance name -> module), and each file to its modules."""
    texts = {}
    for path in paths:
        texts[path] = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    file_modules = {path: re.findall(r"^\s*module\s+(\w+)", text, re.M) for path, text in texts.items()}
    declared = {module for modules in file_modules.values() for module in modules}
    parameters = r"(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\))?"
    instance_pattern = re.compile(r"\b(\w+)\s*" + parameters + r"\s*(\w+)\s*(?:\[[^\]]*\])?\s*\(")
    instances = collections.defaultdict(dict)
    for text in texts.values():
        for body in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            for kind, instance in instance_pattern.findall(body.group(2)):
                if kind in declared:
                    instances[body.group(1)][instance] = kind
    return instances, file_modules


def module_chain(name, top, instances):
    """Modules that hold a flat name, innermost last, through generate scopes; the top alone for its own."""
    chain = []
    module = top
    for part in re.split(r"\.(?![^\[]*\])", name)[:-1]:
        base = re.sub(r"\[.*$", "", part)
        if base in instances.get(module, {}):
            module = instances[module][base]
            chain.append(module)
    return chain or [top]


# One flattened netlist with its cells classified

class Netlist:
    def __init__(self, path, cells, clock_ports):
        modules = read_netlists([path])
        self.design = Design(modules, find_top(modules), cells)
        self.cells = cells
        self.path = path
        self.module = modules[self.design.top]
        self.leaf_index = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.unknown = collections.Counter()
        for index, (name, cell_name, _, pins) in enumerate(self.design.leaves):
            self.leaf_index[name] = index
            cell = cells.get(cell_name)
            if cell is None:
                self.unknown[cell_name] += 1
                continue
            for pin, nodes in pins.items():
                for bit, node in enumerate(nodes):
                    node = self.design.find(node)
                    pin_bit = pin if len(nodes) == 1 else f"{pin}[{len(nodes) - 1 - bit}]"
                    direction = self.direction(cell, pin, pin_bit)
                    if direction == "output":
                        self.drivers[node] = ("cell", index, pin_bit)
                    elif direction == "input":
                        self.loads[node].append(("cell", index, pin_bit))
        self.ports = {}
        for (name, bit), node in self.design.top_bits.items():
            node = self.design.find(node)
            port = name if bit is None else f"{name}[{bit}]"
            direction = self.module.directions.get(name)
            self.ports[port] = (direction, node)
            if direction == "input":
                self.drivers[node] = ("port", port, None)
            elif direction == "output":
                self.loads[node].append(("port", port, None))
        self.clock_nodes, self.clock_cells = self.clock_network(clock_ports)
        self.spares = self.idle_spares()

    @staticmethod
    def direction(cell, pin, pin_bit):
        for key in (pin_bit, pin):
            if key in cell.directions:
                return cell.directions[key]
        return None

    def leaf(self, index):
        return self.design.leaves[index]

    def cell_of(self, index):
        return self.cells.get(self.design.leaves[index][1])

    def kind(self, index):
        name, cell_name, _, _ = self.design.leaves[index]
        cell = self.cells.get(cell_name)
        if cell is None:
            return "physical"
        if index in self.spares:
            return "spare"
        if cell.is_clock_gate:
            return "gate"
        if cell.flop_clocks and not cell.is_latch:
            return "flop"
        if "_ASAP7_75t_" not in cell_name:
            return "macro"
        return "logic"

    def pin_node(self, index, pin):
        nodes = self.design.leaves[index][3].get(pin)
        if nodes:
            return self.design.find(nodes[0])
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        if match:
            nodes = self.design.leaves[index][3].get(match.group(1))
            if nodes:
                return self.design.find(nodes[len(nodes) - 1 - int(match.group(2))])
        return None

    def idle_spares(self):
        """Cells named as spares that drive no cell of the design, with their ties; flops also need a tied clock."""
        spares = {index for index, leaf in enumerate(self.design.leaves)
                  if spare_name(leaf[0]) and leaf[1] in self.cells}

        # Take out every spare that a change put to use, until none is left to take out
        # A tie counts among the spares only while each of its loads is an idle spare.
        changed = True
        while changed:
            changed = False
            for index in sorted(spares):
                cell = self.cell_of(index)
                outputs = [self.pin_node(index, pin) for pin in cell.outputs()]
                loads = [load for node in outputs if node is not None for load in self.loads.get(node, [])]
                used = any(kind != "cell" or load not in spares for kind, load, _ in loads)
                if cell.flop_clocks and not self.tied(self.pin_node(index, "CLK")):
                    used = True
                if used:
                    spares.discard(index)
                    changed = True
        return spares

    def tied(self, node):
        if node is None:
            return False
        if node < 2:
            return True
        driver = self.drivers.get(node)
        return driver is not None and driver[0] == "cell" and self.leaf(driver[1])[1].startswith("TIE")

    def clock_network(self, clock_ports):
        """Nets and cells from the clock ports through buffers, inverters and clock gates."""
        nodes = set()
        cells = set()
        work = [self.ports[port][1] for port in clock_ports if port in self.ports]
        while work:
            node = work.pop()
            if node in nodes:
                continue
            nodes.add(node)
            for kind, index, pin in self.loads.get(node, []):
                if kind != "cell":
                    continue
                cell = self.cell_of(index)
                if cell.is_clock_gate and pin == "CLK" or cell.buffer_kind() is not None:
                    cells.add(index)
                    for out_pin in cell.outputs():
                        out = self.pin_node(index, out_pin)
                        if out is not None:
                            work.append(out)
        return nodes, cells

    def clock_source(self, node):
        """Clock gate or port behind a clock pin, through buffers and inverters."""
        for _ in range(64):
            driver = self.drivers.get(node)
            if driver is None:
                return ("none", "")
            if driver[0] == "port":
                return ("port", driver[1])
            index = driver[1]
            cell = self.cell_of(index)
            if cell.is_clock_gate:
                return ("gate", self.leaf(index)[0])
            kind = cell.buffer_kind()
            if kind is None:
                return ("cell", self.leaf(index)[0])
            node = self.pin_node(index, kind[0])
        return ("none", "")

    def registers(self):
        result = {}
        for index, leaf in enumerate(self.design.leaves):
            if self.kind(index) == "flop":
                key = register_key(leaf[0])
                if key in result:
                    raise CheckError(f"{self.path}: two registers named {key}")
                result[key] = index
        return result

    def gates(self):
        return {self.leaf(index)[0]: index for index in range(len(self.design.leaves)) if self.kind(index) == "gate"}

    def cone(self, node, boundary_of, cells, stop_cells=frozenset()):
        """Collect the logic cells behind a net and the set of its boundary points."""
        boundary = set()
        seen = set()
        work = [node]
        while work:
            node = work.pop()
            if node in seen:
                continue
            seen.add(node)
            if node < 4:
                boundary.add(("const", str(node)))
                continue
            driver = self.drivers.get(node)
            if driver is None:
                boundary.add(("undriven", str(node)))
                continue
            if driver[0] == "port":
                boundary.add(("port", driver[1]))
                continue
            index = driver[1]
            kind = self.kind(index)
            if kind != "logic" or index in stop_cells:
                boundary.add(boundary_of(index, driver[2], kind))
                continue
            cells.add(index)
            cell = self.cell_of(index)
            for pin in cell.inputs():
                input_node = self.pin_node(index, pin)
                if input_node is not None:
                    work.append(input_node)
        return frozenset(boundary)


# Structure of a cone, with buffers, inverter pairs, sizes and threshold voltages left out

SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d")


def cell_class(cell_name):
    match = re.match(r"^(\w+?)x\d+(p\d+)?(f|DC)?_ASAP7_75t_\w+$", cell_name)
    return match.group(1) if match else cell_name


class Shapes:
    """Numbers equal cone structures alike across both netlists."""

    def __init__(self):
        self.numbers = {}
        self.inverse = {}

    def number(self, shape):
        return self.numbers.setdefault(shape, len(self.numbers))

    def of(self, netlist, node, point, memo):
        if node in memo:
            return memo[node]
        memo[node] = self.number(("loop", node))
        if node < 4:
            result = self.number(("const", node))
        else:
            driver = netlist.drivers.get(node)
            if driver is None:
                result = self.number(("undriven",))
            elif driver[0] == "port":
                result = self.number(("port", driver[1]))
            else:
                index = driver[1]
                kind = netlist.kind(index)
                if kind != "logic":
                    result = self.number(point(index, driver[2], kind))
                else:
                    cell = netlist.cell_of(index)
                    buffer = cell.buffer_kind()
                    inputs = [(pin, netlist.pin_node(index, pin)) for pin in sorted(cell.inputs())]
                    shapes = [(pin, self.of(netlist, input_node, point, memo) if input_node is not None else -1)
                              for pin, input_node in inputs]
                    name = cell_class(netlist.leaf(index)[1])
                    if buffer is not None and not buffer[2]:
                        result = shapes[0][1]
                    elif buffer is not None:
                        result = self.number(("not", shapes[0][1]))
                        pair = self.inverse.get(shapes[0][1])
                        if pair is not None:
                            result = pair
                        else:
                            self.inverse[result] = shapes[0][1]
                    elif SYMMETRIC.match(name):
                        result = self.number((name, driver[2], tuple(sorted(value for _, value in shapes))))
                    else:
                        result = self.number((name, driver[2], tuple(shapes)))
        memo[node] = result
        return result


def main():
    parser = argparse.ArgumentParser(description="Netlist patch from a routed netlist to a resynthesized one")
    parser.add_argument("--old", required=True, help="routed netlist of the database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--old-synth", required=True, help="synthesized netlist of the database's own RTL")
    parser.add_argument("--rtl-list", required=True, help="list of the patched RTL files, one a line")
    parser.add_argument("--patched-rtl", nargs="*", default=[], help="RTL files that the patches change")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of cells and macros")
    parser.add_argument("--settings", required=True, help="the level's layout settings")
    parser.add_argument("--inferred-gates", required=True,
                        help="name prefix of the clock gates that synthesis infers, matched by their registers")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    clock_ports, scan_swap = read_settings(args.settings)
    os.makedirs(args.out, exist_ok=True)

    # Read cells and both netlists
    print("patch: reading Liberty", flush=True)
    cells = read_liberty(args.libs)
    print(f"patch: reading {args.old}", flush=True)
    old = Netlist(args.old, cells, clock_ports)
    print(f"patch: reading {args.new}", flush=True)
    new = Netlist(args.new, cells, clock_ports)
    print(f"patch: reading {args.old_synth}", flush=True)
    old_synth = Netlist(args.old_synth, cells, clock_ports)
    for netlist in (old, new, old_synth):
        strange = {name: count for name, count in netlist.unknown.items()
                   if not re.match(r"(TAPCELL|FILLER|DECAP)", name)}
        if strange:
            raise CheckError(f"{netlist.path}: cells without Liberty: {strange}")

    # Report the idle spares, which the patch leaves out of matching, clock checks, cones and the sweep
    for netlist in (old, new, old_synth):
        if netlist.spares:
            kinds = collections.Counter("flop" if netlist.cell_of(index).flop_clocks else
                                        "tie" if netlist.leaf(index)[1].startswith("TIE") else "gate"
                                        for index in netlist.spares)
            print(f"patch: {netlist.path}: {len(netlist.spares)} idle spare cells ({kinds['gate']} gates, "
                  f"{kinds['flop']} flops, {kinds['tie']} ties) left out of the patch and kept", flush=True)
        used = sorted(netlist.leaf(index)[0] for index in range(len(netlist.design.leaves))
                      if spare_name(netlist.leaf(index)[0]) and netlist.kind(index) not in ("spare", "physical"))
        if used:
            print(f"patch: {netlist.path}: {len(used)} cells named as spares are in use and count as logic: "
                  + " ".join(used[:10]), flush=True)

    # Match registers by name
    old_registers = old.registers()
    new_registers = new.registers()
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    common = set(new_registers) & set(old_registers)
    print(f"patch: {len(new_registers)} registers, {len(added)} added, {len(removed)} removed", flush=True)

    # Clock source of every register in both netlists
    def register_clock(netlist, index):
        return netlist.clock_source(netlist.pin_node(index, "CLK"))

    old_register_clock = {key: register_clock(old, index) for key, index in old_registers.items()}
    new_register_clock = {key: register_clock(new, index) for key, index in new_registers.items()}
    for key, source in list(old_register_clock.items()) + list(new_register_clock.items()):
        if source[0] not in ("gate", "port"):
            raise CheckError(f"register {key}: clock comes from {source}")

    # Match clock gates, named ones by name, inferred ones by the registers they clock
    old_gates = old.gates()
    new_gates = new.gates()
    old_gate_registers = collections.defaultdict(set)
    for key, source in old_register_clock.items():
        if source[0] == "gate":
            old_gate_registers[source[1]].add(key)

    def match_gates(netlist):
        """Map the clock gates of a synthesized netlist onto the database's."""
        gates = netlist.gates()
        gate_registers = collections.defaultdict(set)
        for key, index in netlist.registers().items():
            source = register_clock(netlist, index)
            if source[0] == "gate":
                gate_registers[source[1]].add(key)
        match = {}
        for name in gates:
            if not name.startswith(args.inferred_gates) and name in old_gates:
                match[name] = name
        pairs = []
        for name in gates:
            if name in match or not name.startswith(args.inferred_gates):
                continue
            for old_name in old_gates:
                inferred = old_name.startswith(args.inferred_gates)
                if old_name in match.values() or (not inferred and old_name in gates):
                    continue
                overlap = len(gate_registers[name] & old_gate_registers[old_name])
                if overlap:
                    pairs.append((overlap, name, old_name))
        for overlap, name, old_name in sorted(pairs, key=lambda item: (-item[0], item[1], item[2])):
            if name not in match and old_name not in match.values():
                match[name] = old_name
        return match

    gate_match = match_gates(new)
    old_synth_gate_match = match_gates(old_synth)
    added_gates = sorted(name for name in new_gates if name not in gate_match)
    removed_gates = sorted(name for name in old_gates if name not in gate_match.values())
    print(f"patch: {len(new_gates)} clock gates, {len(gate_match)} matched, {len(added_gates)} added, "
          f"{len(removed_gates)} removed", flush=True)

    def new_gate_in_old(name):
        if name in gate_match:
            return gate_match[name]
        return ECO_PREFIX + re.sub(r"\W", "_", name) if name.startswith(args.inferred_gates) else name

    def mapped_clock(source):
        return source if source[0] == "port" else ("gate", new_gate_in_old(source[1]))

    # Boundary points, named alike in both netlists
    def boundary_of(netlist, gate_names):
        def point(index, pin, kind):
            name = netlist.leaf(index)[0]
            if kind == "flop":
                return ("reg", register_key(name), pin)
            if kind == "gate":
                return ("gate", gate_names(name), pin)
            if kind == "macro":
                return ("macro", name, pin)
            return ("cell", name, pin)
        return point

    old_point = boundary_of(old, lambda name: name)
    new_point = boundary_of(new, new_gate_in_old)

    # Sinks of the new netlist: register data, clock gate enables, macro inputs and output ports
    def sinks(netlist, gate_names):
        result = {}
        for index, leaf in enumerate(netlist.design.leaves):
            kind = netlist.kind(index)
            if kind == "flop":
                result[("reg", register_key(leaf[0]))] = netlist.pin_node(index, "D")
            elif kind == "gate":
                result[("gate", gate_names(leaf[0]))] = netlist.pin_node(index, "ENA")
            elif kind == "macro":
                cell = netlist.cell_of(index)
                for pin, nodes in leaf[3].items():
                    for bit, node in enumerate(nodes):
                        pin_bit = pin if len(nodes) == 1 else f"{pin}[{len(nodes) - 1 - bit}]"
                        node = netlist.design.find(node)
                        if Netlist.direction(cell, pin, pin_bit) == "input" and node not in netlist.clock_nodes:
                            result[("macro", leaf[0], pin_bit)] = node
        for port, (direction, node) in netlist.ports.items():
            if direction == "output":
                result[("port", port)] = node
        return result

    new_sinks = sinks(new, new_gate_in_old)
    old_sinks = sinks(old, lambda name: name)
    old_synth_sinks = sinks(old_synth, lambda name: old_synth_gate_match.get(name, "unmatched " + name))
    for sink_map in (old_sinks, new_sinks, old_synth_sinks):
        for key in [key for key in sink_map if key[0] == "port" and key[1].startswith("scan_out")]:
            del sink_map[key]

    # Decide which sinks to rebuild, keeping those whose cone has the same structure in both
    sys.setrecursionlimit(200000)
    shapes = Shapes()
    old_memo = {}
    new_memo = {}
    old_synth_memo = {}
    old_synth_point = boundary_of(old_synth, lambda name: old_synth_gate_match.get(name, "unmatched " + name))

    # Find the modules that the patches change
    rtl_files = [line.strip() for line in open(args.rtl_list) if line.strip()]
    instances, file_modules = read_hierarchy([path for path in rtl_files if path.endswith((".sv", ".v"))])
    patched_modules = set()
    for path in args.patched_rtl:
        if os.path.exists(path):
            patched_modules |= set(read_hierarchy([path])[1][path])
    print("patch: modules that the patches change: " + (" ".join(sorted(patched_modules)) or "none"), flush=True)

    def sink_name(key):
        return key[1] if key[0] in ("reg", "gate", "macro") else new.design.top + ".port"

    # Find the sinks whose logic the patch changed: their cones differ between the two syntheses, which share
    # one tool and its settings, and they lie in a changed module (macro pins also in the top's). Synthesis also restructures cones that the
    # patch left alone, so a cone outside the changed modules that differs only in structure is kept.
    differ = set()
    for key, node in new_sinks.items():
        if key not in old_synth_sinks or (shapes.of(new, node, new_point, new_memo)
                                           != shapes.of(old_synth, old_synth_sinks[key], old_synth_point,
                                                        old_synth_memo)):
            differ.add(key)
    def sink_modules(key):
        chain = set(module_chain(sink_name(key), new.design.top, instances))
        return chain | {new.design.top} if key[0] == "macro" else chain
    changed_logic = {key for key in differ if patched_modules & sink_modules(key)}
    changed_registers = {key[1] for key in changed_logic if key[0] == "reg"} & common
    print(f"patch: {len(differ)} sinks whose synthesized cones differ, {len(changed_logic)} of them in changed "
          f"modules, {len(changed_registers)} of those registers of the database", flush=True)
    kept_alike = collections.Counter()
    changed_points = {("reg", key, "QN") for key in changed_registers | set(added)}
    changed_points |= {("reg", key, "Q") for key in changed_registers | set(added)}
    rebuild = {}
    new_cone_cells = {}
    print(f"patch: comparing the cones of {len(new_sinks)} sinks", flush=True)
    for key, node in sorted(new_sinks.items()):
        cone_cells = set()
        boundary = new.cone(node, new_point, cone_cells)
        new_cone_cells[key] = cone_cells
        if key not in old_sinks:
            rebuild[key] = "added"
        elif shapes.of(new, node, new_point, new_memo) == shapes.of(old, old_sinks[key], old_point, old_memo):
            kept_alike[key[0]] += 1
        elif key in changed_logic:
            rebuild[key] = "changed logic"
        elif boundary & changed_points:
            rebuild[key] = "reaches a changed register"
        else:
            old_boundary = old.cone(old_sinks[key], old_point, set())
            if old_boundary != boundary:
                rebuild[key] = "inputs differ"
    print("patch: sinks kept, their cones alike in both: " + ", ".join(f"{count} {kind}" for kind, count in
                                                                     sorted(kept_alike.items())), flush=True)
    reasons = collections.Counter(rebuild.values())
    print("patch: sinks to build: " + ", ".join(f"{count} {reason}" for reason, count in sorted(reasons.items())),
          flush=True)

    # Reference a net of the database for a boundary point of the new netlist
    def port_net(port):
        node = old.ports[port][1]
        loads = old.loads.get(node, [])
        if len(loads) == 1 and loads[0][0] == "cell":
            cell = old.cell_of(loads[0][1])
            kind = cell.buffer_kind()
            if kind is not None and not kind[2]:
                return f"pin:{old.leaf(loads[0][1])[0]}/{kind[1]}"
        return f"port:{port}"

    added_set = set(added)
    lines = []
    eco_nets = {}

    def eco_net(node):
        if node not in eco_nets:
            eco_nets[node] = f"{ECO_PREFIX}net_{len(eco_nets) + 1}"
        return "eco:" + eco_nets[node]

    copied = set()
    for key in rebuild:
        copied |= new_cone_cells[key]
    copied_names = {}
    for index in sorted(copied):
        copied_names[index] = f"{ECO_PREFIX}{len(copied_names) + 1}"

    def reference(node):
        if node < 2:
            return f"const:{node}"
        driver = new.drivers.get(node)
        if driver is None:
            raise CheckError(f"undriven net in {args.new} (node {node})")
        if driver[0] == "port":
            return port_net(driver[1])
        index = driver[1]
        kind = new.kind(index)
        name = new.leaf(index)[0]
        if kind == "logic":
            if index not in copied:
                raise CheckError(f"{name} feeds a rebuilt cone but is not copied")
            return eco_net(node)
        if kind == "flop":
            key = register_key(name)
            if key in added_set:
                return eco_net(node)
            old_index = old_registers[key]
            old_pins = [pin for pin in old.cell_of(old_index).outputs() if old.pin_node(old_index, pin) is not None]
            if driver[2] not in old_pins:
                raise CheckError(f"register {key}: new netlist reads {driver[2]}, the database has {old_pins}")
            return f"pin:{old.leaf(old_index)[0]}/{driver[2]}"
        if kind == "macro":
            return f"pin:{name}/{driver[2]}"
        raise CheckError(f"{name} ({kind}) drives logic of a rebuilt cone")

    # Added registers and clock gates, then the copied cones
    scan_master = {}
    for key in added:
        index = new_registers[key]
        name, cell_name, _, _ = new.leaf(index)
        master = scan_swap.get(cell_name)
        if master is None:
            raise CheckError(f"register {name}: {cell_name} has no scan twin in the swap list")
        scan_master[key] = master
        lines.append(f"add_register\t{name}\t{master}")
        for pin in new.cell_of(index).outputs():
            node = new.pin_node(index, pin)
            if node is not None:
                lines.append(f"connect\t{name}\t{pin}\t{eco_net(node)}")
    for name in added_gates:
        index = new_gates[name]
        cell_name = new.leaf(index)[1]
        lines.append(f"add_gate\t{new_gate_in_old(name)}\t{cell_name}")
        lines.append(f"connect\t{new_gate_in_old(name)}\tGCLK\t{eco_net(new.pin_node(index, 'GCLK'))}")
    for index, cell_name in copied_names.items():
        master = new.leaf(index)[1]
        lines.append(f"add_cell\t{cell_name}\t{master}")
        for pin, nodes in new.leaf(index)[3].items():
            node = new.design.find(nodes[0])
            if Netlist.direction(new.cell_of(index), pin, pin) == "output":
                lines.append(f"connect\t{cell_name}\t{pin}\t{eco_net(node)}")
            else:
                lines.append(f"connect\t{cell_name}\t{pin}\t{reference(node)}")

    # Connect each sink to its new cone
    reconnected = []
    for key in sorted(rebuild):
        node = new_sinks[key]
        target = reference(node)
        if key[0] == "reg":
            if key[1] in added_set:
                lines.append(f"connect\t{new.leaf(new_registers[key[1]])[0]}\tD\t{target}")
                continue
            instance, pin = old.leaf(old_registers[key[1]])[0], "D"
        elif key[0] == "gate":
            if key[1] not in old_gates:
                lines.append(f"connect\t{key[1]}\tENA\t{target}")
                continue
            instance, pin = key[1], "ENA"
        elif key[0] == "macro":
            if key not in old_sinks:
                raise CheckError(f"macro pin {key[1]}/{key[2]} is new")
            instance, pin = key[1], key[2]
        else:
            port_node = old.ports[key[1]][1]
            driver = old.drivers.get(port_node)
            kind = old.cell_of(driver[1]).buffer_kind() if driver and driver[0] == "cell" else None
            if kind is None or kind[2]:
                raise CheckError(f"output port {key[1]} has no buffer in the database")
            instance, pin = old.leaf(driver[1])[0], kind[0]
        old_index = old.leaf_index[instance]
        if target.startswith("pin:"):
            source_instance, source_pin = target[4:].rsplit("/", 1)
            if old.pin_node(old.leaf_index[source_instance], source_pin) == old.pin_node(old_index, pin):
                continue
        lines.append(f"reconnect\t{instance}\t{pin}\t{target}")
        reconnected.append((old_index, pin))

    # Remove registers, and clock gates with their trees
    removed_cells = set()
    for key in removed:
        removed_cells.add(old_registers[key])
    def gate_tree(name):
        """The gate and the buffers below it, or None where a cell other than a register hangs there."""
        index = old_gates[name]
        tree = {index}
        work = [old.pin_node(index, "GCLK")]
        while work:
            node = work.pop()
            for kind, load, pin in old.loads.get(node, []):
                if kind != "cell":
                    continue
                load_kind = old.kind(load)
                if load_kind == "logic" and old.cell_of(load).buffer_kind() is not None:
                    tree.add(load)
                    work.append(old.pin_node(load, old.cell_of(load).buffer_kind()[1]))
                elif load_kind != "flop":
                    return None
        return tree

    old_gate_tree = {}
    for name in removed_gates:
        for key in old_gate_registers[name]:
            if key in new_register_clock and mapped_clock(new_register_clock[key]) == ("gate", name):
                raise CheckError(f"register {key} stays on the removed gate {name}")
        old_gate_tree[name] = gate_tree(name)
        if old_gate_tree[name] is None:
            raise CheckError(f"a cell other than a register hangs on the removed gate {name}")
        removed_cells |= old_gate_tree[name]

    # Sweep gates left without a load, repeatedly
    load_count = collections.Counter()
    for node, loads in old.loads.items():
        load_count[node] = len(loads)

    def lose_loads(index, pins=None):
        cell = old.cell_of(index)
        for pin in (pins or cell.inputs()):
            node = old.pin_node(index, pin)
            if node is not None:
                load_count[node] -= 1
                yield node
    touched = []
    for index in removed_cells:
        touched.extend(lose_loads(index))
    for index, pin in reconnected:
        touched.extend(lose_loads(index, [pin]))
    port_nodes = {node for direction, node in old.ports.values()}
    swept = set()
    spared = set()
    while touched:
        node = touched.pop()
        driver = old.drivers.get(node)
        if driver is None or driver[0] != "cell":
            continue
        index = driver[1]
        if index in swept or index in removed_cells or old.kind(index) != "logic" or index in old.clock_cells:
            continue
        cell = old.cell_of(index)
        outputs = [old.pin_node(index, pin) for pin in cell.outputs()]
        inputs = [old.pin_node(index, pin) for pin in cell.inputs()]
        if any(out in port_nodes for out in outputs) or any(node in port_nodes for node in inputs):
            continue
        if any(load_count[out] > 0 for out in outputs if out is not None):
            continue

        # Leave a spare that a change had put to use in place, since open outputs are a spare's normal state
        if spare_name(old.leaf(index)[0]):
            spared.add(index)
            continue

        swept.add(index)
        touched.extend(lose_loads(index))
    print(f"patch: swept {len(swept)} gates left without a load", flush=True)
    if spared:
        print(f"patch: left {len(spared)} spare cells in place without a load: "
              + " ".join(sorted(old.leaf(index)[0] for index in spared)), flush=True)

    # Join each removed register's chain successor to the first live net ahead of its scan input, past the
    # buffers that the sweep takes out, so that runs of removed registers leave no run of scan buffers behind
    removed_indices = {old_registers[key] for key in removed}

    def scan_source(index):
        node = old.pin_node(index, "SI")
        for _ in range(1000):
            driver = old.drivers.get(node)
            if driver is None:
                raise CheckError(f"scan input of {old.leaf(index)[0]} has no driver")
            if driver[0] == "port":
                return f"port:{driver[1]}"
            if driver[1] in removed_indices:
                return scan_source(driver[1])
            if driver[1] not in swept:
                return f"pin:{old.leaf(driver[1])[0]}/{driver[2]}"
            buffer = old.cell_of(driver[1]).buffer_kind()
            if buffer is None or buffer[2]:
                raise CheckError(f"scan input of {old.leaf(index)[0]} comes through swept logic")
            node = old.pin_node(driver[1], buffer[0])
        raise CheckError(f"scan input of {old.leaf(index)[0]} runs through too many buffers")

    scan_joins = {old_registers[key]: scan_source(old_registers[key]) for key in removed}

    for key in removed:
        index = old_registers[key]
        lines.append(f"remove_register\t{old.leaf(index)[0]}\t{scan_joins[index]}")
    for name in removed_gates:
        for index in sorted(old_gate_tree[name]):
            lines.append(f"remove_cell\t{old.leaf(index)[0]}")
    for index in sorted(swept):
        lines.append(f"remove_cell\t{old.leaf(index)[0]}")

    # Clock targets of added and moved registers and of added clock gates
    clock_lines = []
    moved = 0
    for key, source in sorted(new_register_clock.items()):
        target = mapped_clock(source)
        name = new.leaf(new_registers[key])[0] if key in added_set else old.leaf(old_registers[key])[0]
        if key in added_set:
            clock_lines.append(f"{name}\t{target[0]}\t{target[1]}")
        elif old_register_clock[key] != target:
            clock_lines.append(f"{name}\t{target[0]}\t{target[1]}")
            moved += 1
    for name in added_gates:
        source = new.clock_source(new.pin_node(new_gates[name], "CLK"))
        target = mapped_clock(source)
        clock_lines.append(f"{new_gate_in_old(name)}\t{target[0]}\t{target[1]}")

    # Write the patch, the removed cells and a summary
    removed_names = sorted({old.leaf(index)[0] for index in removed_cells | swept})
    removed_spares = [name for name in removed_names if spare_name(name)]
    rebuilt = sorted(key[1] for key, reason in rebuild.items() if key[0] == "reg" and key[1] in common)
    with open(os.path.join(args.out, "patch.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "clocks.txt"), "w") as handle:
        handle.write("\n".join(clock_lines) + "\n")
    with open(os.path.join(args.out, "removed_cells.txt"), "w") as handle:
        handle.write("\n".join(removed_names) + "\n")
    with open(os.path.join(args.out, "rebuilt_registers.txt"), "w") as handle:
        handle.write("\n".join(rebuilt) + "\n")
    summary = [
        ("registers added", len(added)),
        ("registers removed", len(removed)),
        ("registers rebuilt", len(rebuilt)),
        ("registers moved to another clock gate", moved),
        ("clock gates added", len(added_gates)),
        ("clock gates removed", len(removed_gates)),
        ("sinks rebuilt", len(rebuild)),
        ("cells added", len(added) + len(added_gates) + len(copied)),
        ("cells removed", len(removed_names)),
        ("of them swept logic", len(swept)),
        ("of them spare cells", len(removed_spares)),
    ]
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        for label, value in summary:
            handle.write(f"{label}\t{value}\n")
    for label, value in summary:
        print(f"patch: {label}: {value}")
    for key in added:
        print(f"patch: added register {key}")
    for key in removed:
        print(f"patch: removed register {key}")
    for name in added_gates:
        print(f"patch: added clock gate {new_gate_in_old(name)}")
    for name in removed_gates:
        print(f"patch: removed clock gate {name}")
    for name in removed_spares:
        print(f"patch: removed spare cell {name}")
    print(f"patch: wrote {len(lines)} lines to {os.path.join(args.out, 'patch.txt')}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"patch: FAILED: {error}")
        sys.exit(1)
