#!/usr/bin/env python3
# Cell growth by kind and cause

import argparse
import collections
import math
import os
import re
import sys

STAGES = ["1_floorplan", "2_pdn", "3_scan", "4_gpl", "5_stitch", "6_repair", "7_place",
          "8_cts", "9_groute", "10_droute", "final"]

# Kinds by instance name, then by master, first match wins
NAME_KINDS = [
    ("endcap", r"^PHY_EDGE_ROW"),
    ("tap", r"^TAP_"),
    ("clock tree buffer", r"^(clkbuf|clkload|clock_small|cts_|eco_clock_buffer|u_tile_\d+_clock_delay_)"),
    ("hold buffer", r"^(eco_)?hold_?\d|^hold_fix_\d"),
    ("port buffer", r"^(port_buffer|input\d|output\d)"),
    ("electrical repair buffer", r"^(fanout|load_slew|max_cap|max_length|wire\d|split_load)"),
    ("setup repair cell", r"^(rebuffer|split\d|remap|clone|gate_clone|sizeup)"),
]
MASTER_KINDS = [
    ("fill", r"^(FILLER|DECAP)"),
    ("tap", r"^TAPCELL"),
    ("clock gate", r"^ICG"),
    ("tie cell", r"^TIE"),
    ("scan flop", r"^SDF"),
    ("plain flop or latch", r"^(DFF|DHL|DLL|ASYNC)"),
]
KIND_ORDER = ["synthesis logic", "scan flop", "plain flop or latch", "clock gate", "tie cell",
              "clock tree buffer", "hold buffer", "port buffer", "electrical repair buffer",
              "setup repair cell", "spare cell", "spare tie cell", "tap", "endcap", "fill", "macro"]
SYNTHESIS_NAME = re.compile(r"^(_\d+_|u_|g_|clockgate|rst_|eco_\d+$|eco_clockgate|[a-z_]+\S*\$)")
ADDED_KINDS = ["clock tree buffer", "hold buffer", "port buffer", "electrical repair buffer", "setup repair cell"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


class ParseError(Exception):
    pass


def read_lef_directions(paths):
    # Read pin directions, sizes and block masters from LEF
    directions = collections.defaultdict(dict)
    blocks = set()
    sizes = {}
    for path in paths:
        macro = None
        pin = None
        if not os.path.isfile(path):
            raise ParseError(f"missing LEF {path}")
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "SIZE" and macro and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, blocks, sizes


def unescape(name):
    return name.replace("\\", "")


ROUTE_END = re.compile(r"\+ (USE|WEIGHT|SOURCE|PROPERTY|ORIGINAL|PATTERN|ESTCAP|NONDEFAULTRULE|FIXEDBUMP|FREQUENCY|"
                       r"SHIELDNET|VPIN|SUBNET|XTALK)\b")
ROUTE_NOISE = re.compile(r"\+ (SHAPE|MASK|STYLE) \S+|\bTAPERRULE \S+|\bTAPER\b")


def route_lengths(text):
    # Sum the wire lengths of a routing statement by layer, in database units
    lengths = collections.Counter()
    text = ROUTE_NOISE.sub(" ", text)
    for piece in re.split(r"\bNEW\b", text):
        words = piece.replace("(", " ( ").replace(")", " ) ").split()
        if words and words[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            words = words[1:]
        if not words:
            continue
        layer = words[0]
        point = None
        index = 1
        while index < len(words):
            word = words[index]
            if word == "RECT":
                index = words.index(")", index) + 1
                continue
            if word == "VIRTUAL":
                point = None
                index += 1
                continue
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) < 2:
                    raise ParseError(f"unreadable point in routing: {' '.join(words[index:close + 1])}")
                x = point[0] if values[0] == "*" and point else int(values[0])
                y = point[1] if values[1] == "*" and point else int(values[1])
                if point is not None:
                    lengths[layer] += abs(x - point[0]) + abs(y - point[1])
                point = (x, y)
                index = close + 1
                continue
            index += 1
    return lengths


class Layout:
    def __init__(self, path, directions, blocks, sizes=None):
        self.masters = {}
        self.locations = {}
        self.centres = {}
        self.pins = collections.defaultdict(dict)
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.wires = {}
        self.directions = directions
        self.in_use = None
        self.blocks = blocks
        if not os.path.isfile(path):
            raise ParseError(f"missing DEF {path}")
        with open(path) as handle:
            text = handle.read()
        self.units = 1000
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if units:
            self.units = int(units.group(1))

        # Read the components and their places
        declared = re.search(r"\nCOMPONENTS (\d+)", text)
        if not declared:
            raise ParseError(f"no COMPONENTS section in {path}")
        start = declared.start()
        end = text.index("END COMPONENTS", start)
        component = re.compile(r"^\s*- (\S+) (\S+)(?:[^;]*?\( (-?\d+) (-?\d+) \) (\w+))?", re.M)
        for match in component.finditer(text, start, end):
            name = unescape(match.group(1))
            master = match.group(2)
            self.masters[name] = master
            if sizes is not None and master not in sizes:
                raise ParseError(f"{name} has master {master}, which no LEF given defines")
            if match.group(3) is not None:
                x, y = int(match.group(3)), int(match.group(4))
                self.locations[name] = (x, y)
                if sizes is not None:
                    width, height = sizes[master]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    self.centres[name] = (x + width * self.units / 2, y + height * self.units / 2)
        if len(self.masters) != int(declared.group(1)):
            raise ParseError(f"{path} declares {declared.group(1)} components, {len(self.masters)} read")

        # Read the port directions and places
        self.ports = {}
        self.port_places = {}
        start = text.find("\nPINS ")
        if start >= 0:
            end = text.index("END PINS", start)
            for statement in text[start:end].split(";"):
                match = re.search(r"- (\S+) .*?\+ DIRECTION (\w+)", statement, re.S)
                if match:
                    port = unescape(match.group(1))
                    self.ports[port] = match.group(2)
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                    if place:
                        self.port_places[port] = (int(place.group(1)), int(place.group(2)))

        # Read the signal nets, pin by pin, and their routing
        declared = re.search(r"\nNETS (\d+)", text)
        if not declared:
            raise ParseError(f"no NETS section in {path}")
        start = declared.end()
        start = text.index(";", start) + 1
        end = text.index("END NETS", start)
        nets = 0
        for statement in text[start:end].split(";")[:-1]:
            header = re.match(r"\s*(?:NETS \d+\s*)?- (\S+)", statement)
            if not header:
                raise ParseError(f"unreadable net statement in {path}: {statement.strip()[:80]}")
            nets += 1
            net = unescape(header.group(1))
            body = statement[header.end():].split("+", 1)[0]
            routing = re.search(r"\+ (ROUTED|FIXED|COVER)\b", statement)
            if routing:
                rest = statement[routing.start() + 1:]
                stop = ROUTE_END.search(rest)
                self.wires[net] = route_lengths(rest[:stop.start()] if stop else rest)
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
                inst = unescape(inst)
                if inst == "PIN":
                    port = ("PIN", unescape(pin))
                    if self.ports.get(port[1], "INPUT") == "INPUT":
                        self.drivers[net] = port
                    else:
                        self.loads[net].append(port)
                    continue
                if inst not in self.masters:
                    raise ParseError(f"net {net} names {inst}, which is no component")
                self.pins[inst][pin] = net
                if self.is_output(inst, pin):
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        if nets != int(declared.group(1)):
            raise ParseError(f"{path} declares {declared.group(1)} nets, {nets} read")

    def is_output(self, inst, pin):
        master = self.masters.get(inst, "")
        direction = self.directions.get(master, {}).get(pin)
        if direction:
            return direction == "OUTPUT"
        return pin in OUTPUT_PINS

    def spares_in_use(self):
        # Judge each spare by its own pins, idle while every input sits on a tie net and no output has a load
        if self.in_use is not None:
            return self.in_use
        self.in_use = set()
        for name, master in self.masters.items():
            if not name.startswith("spare_") or master.startswith("TIE"):
                continue
            pins = self.directions.get(master, {})
            inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
            if not inputs:
                raise ParseError(f"spare {name} ({master}) has no input pin in the LEF given")
            for pin in inputs:
                net = self.pins[name].get(pin)
                if net is None:
                    raise ParseError(f"spare {name} has input {pin} on no net")
                driver = self.drivers.get(net)
                if driver is None or driver[0] == "PIN" or not self.masters[driver[0]].startswith("TIE"):
                    self.in_use.add(name)
            for pin, direction in pins.items():
                if direction == "OUTPUT" and self.loads.get(self.pins[name].get(pin)):
                    self.in_use.add(name)
        return self.in_use


def kind_of(name, master, blocks, original=None, in_use=frozenset()):
    if master in blocks:
        return "macro"
    if name.startswith("spare_") and name not in in_use:
        return "spare tie cell" if master.startswith("TIE") else "spare cell"
    for kind, pattern in NAME_KINDS:
        if re.match(pattern, name):
            return kind
    for kind, pattern in MASTER_KINDS:
        if re.match(pattern, master):
            return kind
    # Count a spare wired into the logic as the logic that it now is
    if name in in_use:
        return "synthesis logic"
    if original is not None and name not in original:
        raise ParseError(f"added cell {name} ({master}) is of no known kind")
    if not SYNTHESIS_NAME.match(name):
        raise ParseError(f"cell {name} ({master}) is of no known kind")
    return "synthesis logic"


def print_table(title, rows, columns):
    # Print a plain text table
    print(f"\n{title}")
    widths = [max(len(str(row[i])) for row in [columns] + rows) for i in range(len(columns))]
    print("  ".join(str(c).rjust(w) if i else str(c).ljust(w) for i, (c, w) in enumerate(zip(columns, widths))))
    for row in rows:
        print("  ".join(str(c).rjust(w) if i else str(c).ljust(w) for i, (c, w) in enumerate(zip(row, widths))))


def clock_domain(layout, inst, pin="CLK"):
    # Follow a clock pin up through buffers to a clock gate or a port
    net = layout.pins.get(inst, {}).get(pin)
    leaf = None
    for _ in range(64):
        driver = layout.drivers.get(net)
        if driver is None:
            return "none", leaf
        if driver[0] == "PIN":
            return "port " + driver[1], leaf or driver[1]
        if leaf is None:
            leaf = driver[0]
        master = layout.masters[driver[0]]
        if master.startswith("ICG"):
            return driver[0], leaf
        if BUFFER.match(master) or INVERTER.match(master):
            net = layout.pins[driver[0]].get("A")
            continue
        return driver[0], leaf
    return "deep", leaf


def distance(layout, first, second):
    if first not in layout.locations or second not in layout.locations:
        return float("nan")
    (x1, y1), (x2, y2) = layout.locations[first], layout.locations[second]
    return (abs(x1 - x2) + abs(y1 - y2)) / layout.units


def buffer_groups(layout, members):
    # Group inserted buffers by the net whose driver they sit behind, with the loads they reach
    groups = collections.defaultdict(lambda: {"buffers": 0, "loads": []})
    for name in members:
        inst = name
        for _ in range(256):
            net = layout.pins[inst].get("A")
            driver = layout.drivers.get(net)
            if driver is None or driver[0] not in members:
                break
            inst = driver[0]
        root = layout.pins[inst].get("A")
        groups[root]["buffers"] += 1
    for root, group in groups.items():
        stack = [root]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in layout.loads.get(net, []):
                if load[0] in members:
                    stack.append(layout.pins[load[0]].get("Y"))
                elif net != root:
                    group["loads"].append(load)
        group["driver"] = layout.drivers.get(root)
    return groups


def load_class(layout, load):
    inst, pin = load
    if inst == "PIN":
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    master = layout.masters[inst]
    if master in layout.blocks:
        return f"{master}/{re.sub(r'[0-9]+', 'N', pin)}"
    if master.startswith("SDF"):
        return "flop " + pin
    if master.startswith("ICG"):
        return "clock gate " + pin
    return "logic"


def driver_class(layout, driver):
    if driver is None:
        return "none"
    inst, pin = driver
    if inst == "PIN":
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    master = layout.masters[inst]
    if master in layout.blocks:
        return f"{master}/{re.sub(r'[0-9]+', 'N', pin)}"
    if master.startswith("SDF"):
        return "flop " + pin
    return "logic"


def net_family(net):
    # Name a net by its signal, without bit and copy numbers
    name = re.sub(r"\[\d+\]", "[*]", net or "")
    name = re.sub(r"_\d+_$", "_N_", name)
    return re.sub(r"^(net|wire|hold)\d+$", r"\1N", name)


def report_hold(layout, stage):
    in_use = layout.spares_in_use()
    holds = {name for name in layout.masters
             if kind_of(name, layout.masters[name], layout.blocks, in_use=in_use) == "hold buffer"}
    groups = buffer_groups(layout, holds)
    print(f"\nhold buffers at {stage}: {len(holds)} on {len(groups)} nets")

    # Count by what drives the net and what the buffers reach
    by_path = collections.Counter()
    by_path_nets = collections.Counter()
    scan_pairs = []
    for root, group in groups.items():
        loads = sorted({load_class(layout, load) for load in group["loads"]})
        key = f"{driver_class(layout, group['driver'])} -> {', '.join(loads) or 'nothing'}"
        by_path[key] += group["buffers"]
        by_path_nets[key] += 1
        driver = group["driver"]
        for load in group["loads"]:
            if load[1] == "SI" and load[0] != "PIN":
                scan_pairs.append((driver[0] if driver else None, load[0], group["buffers"]))
    rows = [(key, by_path_nets[key], count) for key, count in by_path.most_common()]
    print_table(f"hold buffers at {stage} by driver and load", rows, ["driver -> loads", "nets", "buffers"])

    # Count by net name for paths other than scan shift
    by_family = collections.Counter()
    for root, group in groups.items():
        if not any(load[1] == "SI" for load in group["loads"]):
            by_family[net_family(root)] += group["buffers"]
    rows = [(family, count) for family, count in by_family.most_common(15)]
    if rows:
        print_table(f"hold buffers at {stage} off the scan path, by net", rows, ["net", "buffers"])
    return scan_pairs


def report_scan_links(layout, stage, scan_pairs):
    # Compare every scan link with the hold-buffered ones by clock gate, leaf and distance
    links = []
    for inst, master in layout.masters.items():
        if not master.startswith("SDF"):
            continue
        net = layout.pins[inst].get("SI")
        driver = layout.drivers.get(net)
        # Step back through buffers to the launching flop or port
        for _ in range(256):
            if driver is None or driver[0] == "PIN" or not BUFFER.match(layout.masters[driver[0]]):
                break
            driver = layout.drivers.get(layout.pins[driver[0]].get("A"))
        if driver is None:
            continue
        links.append((driver[0], inst))
    buffered = {capture: count for _, capture, count in scan_pairs}
    table = collections.Counter()
    buffers = collections.Counter()
    lengths = collections.defaultdict(list)
    for launch, capture in links:
        if launch == "PIN":
            kind = "from the scan input port"
        else:
            launch_gate, launch_leaf = clock_domain(layout, launch)
            capture_gate, capture_leaf = clock_domain(layout, capture)
            if launch_gate != capture_gate:
                kind = "different clock gates"
            elif launch_leaf != capture_leaf:
                kind = "same clock gate, different leaf driver"
            else:
                kind = "same clock driver"
            lengths[kind].append(distance(layout, launch, capture))
        table[kind, capture in buffered] += 1
        buffers[kind] += buffered.get(capture, 0)
    rows = []
    for kind in ["different clock gates", "same clock gate, different leaf driver", "same clock driver",
                 "from the scan input port"]:
        total = table[kind, True] + table[kind, False]
        if total == 0:
            continue
        share = 100.0 * table[kind, True] / total
        finite = [length for length in lengths[kind] if not math.isnan(length)]
        mean = sum(finite) / len(finite) if finite else float("nan")
        rows.append((kind, total, table[kind, True], f"{share:.0f}%", buffers[kind], f"{mean:.1f}"))
    print_table(f"scan links at {stage} by clock relation", rows,
                ["launch and capture", "links", "with hold buffers", "share", "buffers", "mean um apart"])


def report_repair(layout, stage):
    # Group repair buffers by the net they split
    kinds = ["electrical repair buffer", "setup repair cell", "port buffer"]
    for kind in kinds:
        members = {name for name in layout.masters
                   if kind_of(name, layout.masters[name], layout.blocks, in_use=layout.spares_in_use()) == kind
                   and "A" in layout.pins[name]}
        if not members:
            continue
        groups = buffer_groups(layout, members)
        by_family = collections.Counter()
        family_nets = collections.defaultdict(set)
        by_path = collections.Counter()
        path_nets = collections.Counter()
        for root, group in groups.items():
            family = net_family(root)
            by_family[family] += group["buffers"]
            family_nets[family].add(root)
            loads = sorted({load_class(layout, load) for load in group["loads"]})
            if len(loads) > 3:
                loads = loads[:3] + ["more"]
            key = f"{driver_class(layout, group['driver'])} -> {', '.join(loads) or 'nothing'}"
            by_path[key] += group["buffers"]
            path_nets[key] += 1
        rows = [(family, len(family_nets[family]), count) for family, count in by_family.most_common(12)]
        print_table(f"{kind}s at {stage} ({len(members)} with an input A) by net", rows, ["net", "nets", "cells"])
        rows = [(key, path_nets[key], count) for key, count in by_path.most_common(12)]
        print_table(f"{kind}s at {stage} by driver and load", rows, ["driver -> loads", "nets", "cells"])

    # Count what the tie cells hold
    ties = collections.Counter()
    tie_cells = collections.Counter()
    for name, master in layout.masters.items():
        if not master.startswith("TIE"):
            continue
        for net in layout.pins[name].values():
            for load in layout.loads.get(net, []):
                ties[f"{master[:5]} -> {load_class(layout, load)}"] += 1
            tie_cells[master[:5]] += 1
    if ties:
        rows = [(key, count) for key, count in ties.most_common(10)]
        cells = ", ".join(f"{count} {master}" for master, count in tie_cells.items())
        print_table(f"pins held by tie cells at {stage} ({cells})", rows, ["tie -> load", "pins"])


SRAM_GROUPS = [("address", r"^[rw]addr_in"), ("write data", r"^wdata_in"), ("read data", r"^rdata_out"),
               ("enables", r"^[rw]en_in"), ("mask", r"^wmask_in"), ("clock", r"^[rw]clk$")]
TILE_INPUT_GROUPS = [("in_*", r"^in_"), ("cfg_addr", r"^cfg_addr"), ("cfg_wdata", r"^cfg_wdata"),
                     ("other cfg_*", r"^cfg_"), ("out_credit", r"^out_credit"), ("rst_n", r"^rst"),
                     ("scan_*", r"^scan_"), ("clock", r"^clk")]
CLASS_ORDER = ["configuration broadcast", "tile read data and status", "scan", "ring end at tile 0",
               "ring end at tile 7", "tile links", "SRAM pins", "clocks", "resets", "top ports", "other"]
REGIONS = ["west column", "south strip", "tile channels", "east margin", "north margin", "over tiles"]
CELL_COLUMNS = [("electrical", "electrical repair buffer"), ("setup", "setup repair cell"), ("hold", "hold buffer"),
                ("tie", "tie cell"), ("port", "port buffer"), ("clock", "clock tree buffer")]
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC|ICG)")
CLOCK_PINS = {"CLK", "clk_core", "wclk", "rclk"}


def bus(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Design:
    """Cells by kind, nets joined through added buffers, and the blocks of one level"""

    def __init__(self, layout, sizes):
        self.layout = layout
        self.kinds = {name: kind_of(name, master, layout.blocks, in_use=layout.spares_in_use())
                      for name, master in layout.masters.items()}
        self.added = {name for name, kind in self.kinds.items() if kind in ADDED_KINDS}
        self.tiles = {name for name, master in layout.masters.items()
                      if master in layout.blocks and "in_data" in " ".join(layout.directions.get(master, {}))}
        self.srams = {name for name, master in layout.masters.items()
                      if master in layout.blocks and name not in self.tiles}
        tile_numbers = [int(re.search(r"(\d+)$", name).group(1)) for name in self.tiles]
        self.last_tile = max(tile_numbers) if tile_numbers else None
        self.tile_size = None
        if self.tiles:
            width, height = sizes[layout.masters[min(self.tiles)]]
            self.tile_size = (width * layout.units, height * layout.units)

        # Join the nets on each side of an added buffer or inverter
        self.parent = {}
        self.passing = set()
        for name in self.added:
            master = layout.masters[name]
            pins = layout.pins.get(name, {})
            inputs = [pin for pin in pins if not layout.is_output(name, pin)]
            outputs = [pin for pin in pins if layout.is_output(name, pin)]
            if (BUFFER.match(master) or INVERTER.match(master)) and len(inputs) == 1 and len(outputs) == 1:
                self.passing.add(name)
                self.union(pins[inputs[0]], pins[outputs[0]])
        self.members = collections.defaultdict(list)
        for net in set(layout.drivers) | set(layout.loads) | set(layout.wires):
            self.members[self.find(net)].append(net)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, first, second):
        if first is None or second is None:
            return
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def driver(self, root):
        for net in self.members[root]:
            driver = self.layout.drivers.get(net)
            if driver is not None and driver[0] not in self.passing:
                return driver
        return None

    def sinks(self, root):
        return [load for net in self.members[root] for load in self.layout.loads.get(net, [])
                if load[0] not in self.passing]

    def reach(self, net):
        # Follow a net forward through added buffers to the pins it ends on
        found = []
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.layout.loads.get(net, []):
                if load[0] in self.passing:
                    stack.extend(other for pin, other in self.layout.pins[load[0]].items()
                                 if self.layout.is_output(load[0], pin))
                else:
                    found.append(load)
        return found

    def cone(self, net, limit=4000):
        # Collect the ports, flops and blocks behind a net, through logic
        found = set()
        stack = [net]
        seen = set()
        while stack and len(seen) < limit:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.layout.drivers.get(net)
            if driver is None:
                continue
            if driver[0] == "PIN":
                found.add(driver)
                continue
            master = self.layout.masters[driver[0]]
            if master in self.layout.blocks or SEQUENTIAL.match(master) or master.startswith("TIE"):
                found.add(driver)
                continue
            stack.extend(other for pin, other in self.layout.pins[driver[0]].items()
                         if not self.layout.is_output(driver[0], pin))
        if stack:
            raise ParseError(f"logic cone behind {net} exceeds {limit} nets")
        return found

    def clock_root(self, inst, pin="CLK"):
        # Follow a clock pin back through buffers and clock gates to its port
        net = self.layout.pins.get(inst, {}).get(pin)
        for _ in range(128):
            driver = self.layout.drivers.get(net)
            if driver is None:
                return "none"
            if driver[0] == "PIN":
                return driver[1]
            master = self.layout.masters[driver[0]]
            if master.startswith("ICG"):
                net = self.layout.pins[driver[0]].get("CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.layout.pins[driver[0]].get("A")
            else:
                return driver[0]
        return "deep"

    def endpoint(self, point):
        # Name a pin by block and pin group
        inst, pin = point
        if inst == "PIN":
            return ("port", None, bus(pin))
        if inst in self.tiles:
            return ("tile", int(re.search(r"(\d+)$", inst).group(1)), bus(pin))
        if inst in self.srams:
            match = re.search(r"g_(ingress|egress)_sram\[(\d+)\]", inst)
            short = f"{match.group(1)} {match.group(2)}" if match else inst
            group = next((name for name, pattern in SRAM_GROUPS if re.match(pattern, pin)), None)
            if group is None:
                raise ParseError(f"SRAM pin {inst}/{pin} is in no pin group")
            return ("sram", short, group)
        return ("cell", inst, pin)

    def net_class(self, driver, sinks):
        # Class a net by what drives it and what it reaches
        points = [self.endpoint(point) for point in ([driver] if driver else []) + sinks]
        source = self.endpoint(driver) if driver else ("none", None, None)
        master = self.layout.masters.get(driver[0], "") if driver and driver[0] != "PIN" else ""
        if (source[0] == "port" and source[2].startswith("clk")) or master.startswith("ICG") \
                or any(point[2] in CLOCK_PINS or point[2] == "clock" for point in points):
            return "clocks", None
        module = driver[0].split(".")[0] if driver and driver[0] != "PIN" else ""
        if (source[0] == "port" and source[2].startswith("rst")) or module.endswith("_reset") \
                or any(point[0] == "tile" and point[2] == "rst_n" for point in points):
            return "resets", None
        srams = sorted({(point[1], point[2]) for point in points if point[0] == "sram"})
        if srams:
            names = "+".join(sorted({sram for sram, _ in srams}))
            groups = "+".join(sorted({group for _, group in srams}))
            return "SRAM pins", f"{names} {groups}"
        tiles = [point for point in points if point[0] == "tile"]
        ring = [point for point in tiles if point[2].startswith(("in_", "out_"))]
        if ring:
            if any(point[1] == 0 and point[2].startswith("in_") for point in ring) and \
                    all(point[1] == 0 for point in ring):
                return "ring end at tile 0", None
            if any(point[1] == self.last_tile and point[2].startswith("out_") for point in ring) and \
                    all(point[1] == self.last_tile for point in ring):
                return "ring end at tile 7", None
            return "tile links", None
        if any(point[2].startswith("cfg_") and point[2] != "cfg_rdata" for point in tiles if point != source):
            return "configuration broadcast", None
        if source[0] == "tile" and source[2] in ("cfg_rdata", "sts_busy"):
            return "tile read data and status", None
        if any(point[2].startswith("scan_") for point in tiles) or \
                any(point[0] == "port" and point[2].startswith("scan_") for point in points) or \
                (sinks and all(point[1] in ("SI", "SE") for point in sinks)):
            return "scan", None
        if any(point[0] == "port" for point in points):
            return "top ports", None
        return "other", None

    def region(self, name):
        # Name the floorplan area that a cell's centre lies in
        x, y = self.layout.centres[name]
        boxes = []
        for tile in self.tiles:
            width, height = self.tile_size
            x0, y0 = self.layout.locations[tile]
            boxes.append((x0, y0, x0 + width, y0 + height))
        if any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in boxes):
            return "over tiles"
        if x < min(box[0] for box in boxes):
            return "west column"
        if y < min(box[1] for box in boxes):
            return "south strip"
        if y >= max(box[3] for box in boxes):
            return "north margin"
        if x >= max(box[2] for box in boxes):
            return "east margin"
        return "tile channels"


def spanning_length(points):
    # Estimate an unrouted net by a rectilinear spanning tree over its pins
    if len(points) < 2:
        return 0.0
    inside = [points[0]]
    rest = list(points[1:])
    total = 0.0
    best = [abs(p[0] - inside[0][0]) + abs(p[1] - inside[0][1]) for p in rest]
    while rest:
        index = min(range(len(rest)), key=best.__getitem__)
        total += best[index]
        point = rest.pop(index)
        best.pop(index)
        best = [min(b, abs(p[0] - point[0]) + abs(p[1] - point[1])) for b, p in zip(best, rest)]
    return total


def net_length(layout, net):
    # Routed length in um, else the spanning estimate
    if net in layout.wires:
        return sum(layout.wires[net].values()) / layout.units, True
    points = []
    for inst, pin in ([layout.drivers[net]] if net in layout.drivers else []) + layout.loads.get(net, []):
        if inst == "PIN":
            if pin in layout.port_places:
                points.append(layout.port_places[pin])
        elif inst in layout.centres:
            points.append(layout.centres[inst])
    return spanning_length(points) / layout.units, False


def report_classes(design, stage):
    layout = design.layout
    print(f"classing the nets of {stage}", file=sys.stderr)

    # Class every joined net and count its wire
    classes = {}
    stats = collections.defaultdict(lambda: {"nets": 0, "wire": 0.0, "longest": 0.0, "segment": 0.0,
                                             "routed": 0, "estimated": 0, "layers": collections.Counter()})
    for root, nets in design.members.items():
        driver = design.driver(root)
        sinks = design.sinks(root)
        if driver is None and not sinks:
            continue
        name, detail = design.net_class(driver, sinks)
        classes[root] = (name, detail)
        for key in [name] + ([f"  {detail}"] if detail else []):
            entry = stats[key]
            entry["nets"] += 1
            total = 0.0
            for net in nets:
                length, routed = net_length(layout, net)
                total += length
                entry["segment"] = max(entry["segment"], length)
                entry["routed" if routed else "estimated"] += 1
                if routed:
                    entry["layers"].update(layout.wires[net])
            entry["wire"] += total
            entry["longest"] = max(entry["longest"], total)

    # Put each added cell on the net it drives or passes
    cells = collections.defaultdict(collections.Counter)
    slew = collections.Counter()
    places = collections.defaultdict(collections.Counter)
    others = collections.defaultdict(collections.Counter)
    for name, kind in design.kinds.items():
        if kind not in ADDED_KINDS and kind != "tie cell":
            continue
        outputs = [net for pin, net in layout.pins.get(name, {}).items() if layout.is_output(name, pin)]
        if not outputs:
            raise ParseError(f"added cell {name} drives no net")
        name_class, detail = classes.get(design.find(outputs[0]), ("other", None))
        for key in [name_class] + ([f"  {detail}"] if detail else []):
            cells[key][kind] += 1
            if name.startswith("load_slew"):
                slew[key] += 1
        if design.tiles:
            places[kind][design.region(name)] += 1
            if name.startswith("load_slew"):
                places["  of them slew buffers"][design.region(name)] += 1
            if kind == "electrical repair buffer":
                places["  on " + name_class][design.region(name)] += 1
        if name_class == "other":
            driver = design.driver(design.find(outputs[0]))
            module = "port" if driver is None or driver[0] == "PIN" else driver[0].split(".")[0]
            others[module if module.startswith("u_") or module.startswith("g_") else "unnamed logic"][kind] += 1

    # Print the classes with their wire and cells
    keys = []
    for name in CLASS_ORDER:
        if name in stats:
            keys.append(name)
            keys.extend(sorted(key for key in stats if key.startswith("  ") and
                               any(classes[root] == (name, key[2:]) for root in classes if classes[root][1])))
    sram_keys = [key for key in keys if key.startswith("  ")]
    keys = [key for key in keys if not key.startswith("  ")] + sram_keys
    rows = []
    for key in keys:
        entry = stats[key]
        source = "routed" if not entry["estimated"] else ("estimate" if not entry["routed"] else
                                                            f"routed, {entry['estimated']} estimated")
        row = [key.strip() if key in sram_keys else key, entry["nets"], f"{entry['wire'] / 1000:.2f}",
               f"{entry['longest']:.0f}", f"{entry['segment']:.0f}", source]
        row += [cells[key][kind] for _, kind in CELL_COLUMNS[:1]] + [slew[key]]
        row += [cells[key][kind] for _, kind in CELL_COLUMNS[1:]]
        rows.append(row)
    total = ["all", sum(stats[k]["nets"] for k in CLASS_ORDER if k in stats),
             f"{sum(stats[k]['wire'] for k in CLASS_ORDER if k in stats) / 1000:.2f}", "", "", ""]
    total += [sum(cells[k]["electrical repair buffer"] for k in CLASS_ORDER), sum(slew[k] for k in CLASS_ORDER)]
    total += [sum(cells[k][kind] for k in CLASS_ORDER) for _, kind in CELL_COLUMNS[1:]]
    rows.append(total)
    print_table(f"added cells by net class at {stage} (SRAM rows by SRAM and pin group follow the classes)", rows,
                ["class", "nets", "wire mm", "longest net um", "longest piece um", "length from",
                 "electrical", "of them slew", "setup", "hold", "tie", "port", "clock"])

    # Print the wire of each class by layer
    layer_names = sorted({layer for key in keys for layer in stats[key]["layers"]},
                         key=lambda layer: (len(layer), layer))
    rows = [[key.strip()] + [f"{stats[key]['layers'][layer] / layout.units / 1000:.2f}" for layer in layer_names]
            for key in keys if key in CLASS_ORDER]
    print_table(f"routed wire by class and layer at {stage}, mm", rows, ["class"] + layer_names)

    # Print the other class by the module that drives its nets
    rows = [[module] + [others[module][kind] for _, kind in CELL_COLUMNS]
            for module in sorted(others, key=lambda module: -sum(others[module].values()))]
    print_table(f"added cells on other nets at {stage} by driving module", rows,
                ["module"] + [column for column, _ in CELL_COLUMNS])

    # Print where the added cells sit
    if design.tiles:
        rows = []
        for kind in [kind for kind in KIND_ORDER if kind in places] + \
                    [key for key in places if key.startswith("  ")]:
            rows.append([kind] + [places[kind][region] for region in REGIONS] + [sum(places[kind].values())])
        print_table(f"added cells by floorplan area at {stage}", rows, ["kind"] + REGIONS + ["all"])
    return classes


def report_hold_classes(design, stage):
    # Class the hold buffers by the link they delay
    layout = design.layout
    holds = {name for name, kind in design.kinds.items() if kind == "hold buffer"}
    groups = buffer_groups(layout, holds)
    counts = collections.Counter()
    nets = collections.Counter()
    for root, group in groups.items():
        sinks = design.reach(root)
        driver = design.driver(design.find(root))
        points = [design.endpoint(point) for point in ([driver] if driver else []) + sinks]
        launch_clocks = set()
        for point in design.cone(root):
            if point[0] == "PIN":
                launch_clocks.add("port " + point[1])
            elif SEQUENTIAL.match(layout.masters[point[0]]):
                launch_clocks.add(design.clock_root(point[0]))
        capture_clocks = {design.clock_root(inst) for inst, pin in sinks
                          if inst != "PIN" and SEQUENTIAL.match(layout.masters[inst])}
        if design.tiles:
            launch_clocks = {clock for clock in launch_clocks if not clock.startswith("port ")} or launch_clocks
        if sinks and all(pin in ("SI", "SE") or (inst in design.tiles and pin.startswith("scan_")) or
                         (inst == "PIN" and pin.startswith("scan_")) for inst, pin in sinks) or \
                any(point[0] == "tile" and point[2].startswith("scan_") for point in points):
            kind = "scan links"
        elif any(point[0] == "sram" for point in points):
            kind = "SRAM pins"
        elif any(point[0] == "tile" and point[2].startswith(("in_", "out_")) for point in points):
            kind = "tile links and ring ends"
        elif any(point[0] == "tile" and point[2].startswith(("cfg_", "sts_")) for point in points):
            kind = "configuration"
        elif any("sync" in inst for inst, pin in sinks) or \
                (capture_clocks and launch_clocks and not launch_clocks <= capture_clocks and
                 not any(clock.startswith("port ") for clock in launch_clocks)):
            kind = "crossings"
        elif any(point[0] == "port" for point in points) or any(clock.startswith("port ") for clock in launch_clocks):
            kind = "top ports"
        elif any(inst.split(".")[0] in ("u_cfg_bridge", "u_reg_block") for inst, pin in sinks):
            kind = "configuration"
        else:
            kind = "other"
        counts[kind] += group["buffers"]
        nets[kind] += 1
    order = ["scan links", "tile links and ring ends", "crossings", "configuration", "SRAM pins", "top ports", "other"]
    rows = [(kind, nets[kind], counts[kind]) for kind in order]
    rows.append(("all", sum(nets.values()), sum(counts.values())))
    print_table(f"hold buffers at {stage} by link", rows, ["link", "nets", "buffers"])


def report_port_holds(design, stage):
    # Count the hold buffers behind each input port group of a level without blocks
    layout = design.layout
    holds = {name for name, kind in design.kinds.items() if kind == "hold buffer"}
    groups = buffer_groups(layout, holds)
    counts = collections.Counter()
    nets = collections.Counter()
    for root, group in groups.items():
        ports = sorted({point[1] for point in design.cone(root) if point[0] == "PIN"})
        names = []
        for port in ports:
            name = next((name for name, pattern in TILE_INPUT_GROUPS if re.match(pattern, port)), None)
            if name is None:
                raise ParseError(f"input port {port} is in no port group")
            if name not in names:
                names.append(name)
        key = " and ".join(sorted(names, key=[name for name, _ in TILE_INPUT_GROUPS].index)) or \
            "none (flop to flop)"
        counts[key] += group["buffers"]
        nets[key] += 1
    rows = [(key, nets[key], count) for key, count in counts.most_common()]
    rows.append(("all", sum(nets.values()), sum(counts.values())))
    print_table(f"hold buffers at {stage} by the input port groups behind them", rows,
                ["input ports behind the buffered net", "nets", "buffers"])


def main():
    parser = argparse.ArgumentParser(description="Count cells by kind across layout stages, and trace inserted buffers")
    parser.add_argument("folder", help="build folder of one level, with STAGE.def files")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and block LEF files")
    parser.add_argument("--stages", nargs="+", default=STAGES)
    parser.add_argument("--trace", default="", help="stage whose buffers are traced; default the last one")
    parser.add_argument("--stitch", default="5_stitch", help="stage whose scan links are compared with the traced one")
    parser.add_argument("--masters", type=int, default=12, help="master changes shown between stages")
    parser.add_argument("--classes", action="store_true",
                        help="also class the traced stage's added cells by net, floorplan area and input port")
    args = parser.parse_args()
    try:
        return breakdown(args)
    except (ParseError, OSError, ValueError) as error:
        print(f"cell breakdown FAILED: {error}")
        return 1


def breakdown(args):
    directions, blocks, sizes = read_lef_directions(args.lef)
    missing = [stage for stage in args.stages if not os.path.exists(os.path.join(args.folder, stage + ".def"))]
    if missing and args.stages != STAGES:
        raise ParseError(f"no {', '.join(missing)} DEF in {args.folder}")
    stages = [stage for stage in args.stages if stage not in missing]
    if not stages:
        raise ParseError(f"no stage DEF in {args.folder}")
    counts = {}
    areas = {}
    masters = {}
    layouts = {}
    spares_used = {}
    trace = args.trace or stages[-1]
    original = None
    for stage in stages:
        print(f"reading {stage}.def", file=sys.stderr)
        layout = Layout(os.path.join(args.folder, stage + ".def"), directions, blocks, sizes)
        # Count cells that no rule names as synthesis logic only where the first stage read has them
        if original is None:
            original = set(layout.masters)
        in_use = layout.spares_in_use()
        counts[stage] = collections.Counter()
        areas[stage] = collections.Counter()
        for name, master in layout.masters.items():
            kind = kind_of(name, master, blocks, original, in_use)
            counts[stage][kind] += 1
            width, height = sizes[master]
            areas[stage][kind] += width * height
        spares_used[stage] = len(in_use)
        masters[stage] = collections.Counter(layout.masters.values())
        if stage in (trace, args.stitch):
            layouts[stage] = layout

    # Kind by stage
    kinds = [kind for kind in KIND_ORDER if any(counts[stage][kind] for stage in stages)]
    rows = [[kind] + [counts[stage][kind] for stage in stages] for kind in kinds]
    rows.append(["all"] + [sum(counts[stage].values()) for stage in stages])
    own = [sum(counts[stage].values()) - counts[stage]["fill"] - counts[stage]["tap"] - counts[stage]["endcap"]
           - counts[stage]["macro"] for stage in stages]
    rows.append(["without taps, endcaps, fill, macros"] + own)
    print_table(f"cells by kind and stage in {args.folder}", rows, ["kind"] + stages)
    rows = [[kind] + [f"{areas[stage][kind]:.1f}" for stage in stages] for kind in kinds]
    own = [sum(areas[stage].values()) - areas[stage]["fill"] - areas[stage]["tap"] - areas[stage]["endcap"]
           - areas[stage]["macro"] for stage in stages]
    rows.append(["without taps, endcaps, fill, macros"] + [f"{value:.1f}" for value in own])
    print_table(f"cell area in um2 by kind and stage in {args.folder}", rows, ["kind"] + stages)

    # Spare logic cells left and in use
    for stage in stages:
        left = counts[stage]["spare cell"]
        used = spares_used[stage]
        print(f"spare cells at {stage}: {left} of {left + used} spare logic cells unused, {used} in use and "
              f"counted by function, {counts[stage]['spare tie cell']} spare tie cells")

    # Master changes between stages
    for before, after in zip(stages, stages[1:]):
        change = masters[after] - masters[before]
        loss = masters[before] - masters[after]
        if not change and not loss:
            continue
        gained = ", ".join(f"{m} +{n}" for m, n in change.most_common(args.masters))
        lost = ", ".join(f"{m} -{n}" for m, n in loss.most_common(args.masters))
        print(f"\nmasters {before} -> {after}: gained {sum(change.values())}, lost {sum(loss.values())}")
        print(f"  gained: {gained or 'none'}")
        print(f"  lost: {lost or 'none'}")

    # Causes of the inserted buffers
    if trace not in layouts:
        raise ParseError(f"traced stage {trace} was not read")
    scan_pairs = report_hold(layouts[trace], trace)
    report_scan_links(layouts[trace], trace, scan_pairs)
    report_repair(layouts[trace], trace)
    if args.stitch in layouts and args.stitch != trace:
        report_scan_links(layouts[args.stitch], args.stitch, [])

    # Classes of the added cells
    if args.classes:
        design = Design(layouts[trace], sizes)
        report_classes(design, trace)
        if design.tiles:
            report_hold_classes(design, trace)
        else:
            report_port_holds(design, trace)
    return 0


if __name__ == "__main__":
    sys.exit(main())
