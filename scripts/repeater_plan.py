#!/usr/bin/env python3
# Repeater plan of the top by net class

import argparse
import collections
import fnmatch
import gzip
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_breakdown import (CLASS_ORDER, BUFFER, INVERTER, Design, Layout, ParseError, net_length,  # noqa: E402
                            print_table, read_lef_directions)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LN9 = math.log(9.0)
FLAG_SHARE = 0.25
EDGE_BAND = 0.5
LONGEST = 3000
TOKEN = re.compile(r'"[^"]*"|[^\s(){}:;,"\\]+|[(){}:;,]')
SLEW_VARIABLES = {"input_net_transition", "related_pin_transition"}
LOAD_VARIABLES = {"total_output_net_capacitance"}


def read_settings(path):
    # Read the plain set commands of a layout settings file
    with open(path) as handle:
        text = handle.read()
    settings = {}
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", text, re.M):
        settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def layer_range(text):
    # Expand a layer range such as M2-M7
    match = re.fullmatch(r"M(\d+)-M(\d+)", text)
    if not match:
        raise ParseError(f"unreadable layer range {text}")
    return [f"M{number}" for number in range(int(match.group(1)), int(match.group(2)) + 1)]


def read_constraints(path):
    # Read the ports' driving cell and load
    with open(path) as handle:
        text = handle.read()
    driving = re.search(r"^set_driving_cell -lib_cell (\S+)", text, re.M)
    load = re.search(r"^set_load ([\d.]+)", text, re.M)
    if not driving or not load:
        raise ParseError(f"no set_driving_cell or set_load for the ports in {path}")
    return driving.group(1), float(load.group(1))


def read_layer_rc(path, layers):
    # Read ohm and fF per um of each routing layer
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc -layer (M\d+) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                values[match.group(1)] = (float(match.group(2)) * 1000.0, float(match.group(3)))
    missing = [layer for layer in layers if layer not in values]
    if missing:
        raise ParseError(f"no resistance and capacitance of {', '.join(missing)} in {path}")
    return values


def read_layer_directions(paths):
    # Read the preferred direction of every routing layer
    directions = {}
    for path in paths:
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
                    layer = words[1]
                elif layer and len(words) >= 2 and words[0] == "DIRECTION":
                    directions[layer] = words[1]
                elif layer and len(words) >= 2 and words[0] == "END" and words[1] == layer:
                    layer = None
    return directions


def read_port_layers(path):
    # Read the layer of every port
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nPINS ")
    layers = {}
    if start < 0:
        return layers
    for statement in text[start:text.index("END PINS", start)].split(";"):
        match = re.search(r"- (\S+) .*?\+ LAYER (\S+)", statement, re.S)
        if match:
            layers[match.group(1).replace("\\", "")] = match.group(2)
    return layers


def parse_group(tokens, index, source):
    # Parse the statements of one Liberty group up to its closing brace
    group = {"attributes": {}, "complex": collections.defaultdict(list), "groups": []}
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            return group, index + 1
        if token == ";":
            index += 1
            continue
        index += 1
        if index < len(tokens) and tokens[index] == ":":
            group["attributes"][token] = tokens[index + 1].strip('"')
            index += 2
        elif index < len(tokens) and tokens[index] == "(":
            close = tokens.index(")", index)
            arguments = [word.strip('"') for word in tokens[index + 1:close] if word != ","]
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                child, index = parse_group(tokens, index + 1, source)
                child["type"] = token
                child["arguments"] = arguments
                group["groups"].append(child)
            else:
                group["complex"][token].append(arguments)
        else:
            raise ParseError(f"unreadable Liberty statement at {token} in {source}")
    raise ParseError(f"unclosed Liberty group in {source}")


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    """Output slew against input slew and load, in ps and fF"""

    def __init__(self, group, templates, time_scale, load_scale, source):
        template = templates.get(group["arguments"][0] if group["arguments"] else "", {})
        variables = [template.get("variable_1"), template.get("variable_2")]
        indexes = [template.get("index_1"), template.get("index_2")]
        for position, key in enumerate(("index_1", "index_2")):
            if group["complex"].get(key):
                indexes[position] = numbers(group["complex"][key][0][0])
        rows = [numbers(row) for row in (group["complex"].get("values") or [[]])[0]]
        if variables[0] is None or indexes[0] is None or not rows:
            raise ParseError(f"{group['type']} table without template, index or values in {source}")
        self.axes = []
        for variable, index in zip(variables, indexes):
            if variable is None:
                continue
            if variable in SLEW_VARIABLES:
                self.axes.append(("slew", [value * time_scale for value in index]))
            elif variable in LOAD_VARIABLES:
                self.axes.append(("load", [value * load_scale for value in index]))
            else:
                raise ParseError(f"{group['type']} table over {variable} in {source}")
        if len(self.axes) == 1:
            rows = [[value for row in rows for value in row]]
            if len(rows[0]) != len(self.axes[0][1]):
                raise ParseError(f"{group['type']} table has {len(rows[0])} values for {len(self.axes[0][1])} "
                                 f"points in {source}")
        elif len(rows) != len(self.axes[0][1]) or any(len(row) != len(self.axes[1][1]) for row in rows):
            raise ParseError(f"{group['type']} table does not match its indexes in {source}")
        self.rows = [[value * time_scale for value in row] for row in rows]

    def __call__(self, slew, load):
        values = {"slew": slew, "load": load}
        if len(self.axes) == 1:
            return interpolate(self.axes[0][1], self.rows[0], values[self.axes[0][0]])
        first, second = self.axes
        column = [interpolate(second[1], row, values[second[0]]) for row in self.rows]
        return interpolate(first[1], column, values[first[0]])


def interpolate(axis, values, point):
    # Interpolate linearly, extrapolating past the edges
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + (values[index + 1] - values[index]) * share


class Pin:
    """Load, limits and output slew tables of one cell pin"""

    def __init__(self, group, templates, time_scale, load_scale, source):
        attributes = group["attributes"]
        self.direction = attributes.get("direction", "")
        loads = [float(attributes[key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance")
                 if key in attributes]
        self.capacitance = max(loads) * load_scale if loads else None
        self.max_load = float(attributes["max_capacitance"]) * load_scale if "max_capacitance" in attributes \
            else math.inf
        self.tables = []
        for timing in group["groups"]:
            if timing["type"] != "timing":
                continue
            for table in timing["groups"]:
                if table["type"] in ("rise_transition", "fall_transition"):
                    self.tables.append(Table(table, templates, time_scale, load_scale, source))

    def slew(self, slew, load):
        # Take the slowest edge of every arc
        return max(table(slew, load) for table in self.tables)


class Library:
    """Slew limits of every cell, and the pins of the cells asked for"""

    def __init__(self, paths, wanted):
        self.limits = {}
        self.cells = {}
        for path in paths:
            if not os.path.isfile(path):
                raise ParseError(f"missing Liberty {path}")
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
            unit = re.search(r"time_unit\s*:\s*\"1(ps|ns)\"", text)
            if not unit:
                raise ParseError(f"no time_unit in {path}")
            time_scale = 1000.0 if unit.group(1) == "ns" else 1.0
            unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)", text, re.I)
            if not unit:
                raise ParseError(f"no capacitive_load_unit in {path}")
            load_scale = 1000.0 if unit.group(1).lower() == "pf" else 1.0
            default = re.search(r"default_max_transition\s*:\s*([\d.]+)", text)
            starts = [(match.start(), match.end(), match.group(1))
                      for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
            if not starts:
                raise ParseError(f"no cell in {path}")
            templates = self.read_templates(text[:starts[0][0]], time_scale)

            # Take the tightest pin limit of each cell, else the library's default
            for index, (start, body, name) in enumerate(starts):
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                block = text[start:end]
                pins = [float(value) * time_scale for value in re.findall(r"\bmax_transition\s*:\s*([\d.]+)", block)]
                if default:
                    pins.append(float(default.group(1)) * time_scale)
                if not pins:
                    raise ParseError(f"{name} in {path} has no slew limit")
                self.limits[name] = min(pins)
                if name in wanted:
                    self.cells[name] = self.read_cell(text[body:end], templates, time_scale, load_scale,
                                                      f"{name} in {path}")
        missing = sorted(name for name in wanted if name not in self.cells)
        if missing:
            raise ParseError(f"no Liberty given holds {', '.join(missing[:6])}")

    @staticmethod
    def read_templates(text, time_scale):
        templates = {}
        for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
            template = {}
            for key in ("variable_1", "variable_2"):
                found = re.search(key + r"\s*:\s*(\w+)", match.group(2))
                if found:
                    template[key] = found.group(1)
            for key in ("index_1", "index_2"):
                found = re.search(key + r"\s*\(\s*\"([^\"]+)\"", match.group(2))
                if found:
                    template[key] = numbers(found.group(1))
            templates[match.group(1)] = template
        return templates

    @staticmethod
    def read_cell(text, templates, time_scale, load_scale, source):
        # Read every pin and bus of one cell
        group, _ = parse_group(TOKEN.findall(text), 0, source)
        pins = {}
        stack = list(group["groups"])
        while stack:
            child = stack.pop()
            if child["type"] in ("pin", "bus"):
                for name in child["arguments"]:
                    pins[name] = Pin(child, templates, time_scale, load_scale, source)
                stack.extend(child["groups"])
        return {"pins": pins, "area": float(group["attributes"].get("area", 0.0))}

    def pin(self, master, name):
        pins = self.cells[master]["pins"]
        found = pins.get(name) or pins.get(re.sub(r"\[\d+\]$", "", name))
        if found is None:
            raise ParseError(f"no pin {name} of {master} in the Liberty given")
        return found


class Drive:
    """First stage of a net: its driving pin, the input slew it sees and its place"""

    def __init__(self, name, pin, slew):
        self.name = name
        self.pin = pin
        self.slew_in = slew


def stage(pin, slew_in, resistance, capacitance, length, lumped):
    # Give the far-end slew and the load of one stage of wire with a lumped load at its end
    load = capacitance * length + lumped
    elmore = resistance * length * (capacitance * length / 2 + lumped) / 1000.0
    return math.hypot(pin.slew(slew_in, load), LN9 * elmore), load


def repeated_slew(pin, resistance, capacitance, length, lumped):
    # Settle a chain of equal stages, each driving a wire and the next repeater
    slew = 20.0
    far = slew
    load = 0.0
    for _ in range(60):
        far, load = stage(pin, slew, resistance, capacitance, length, lumped)
        if abs(far - slew) < 0.01:
            break
        slew = far
    return far, load


def longest(fits):
    # Find the longest whole um of wire that still fits
    if not fits(1):
        return 0
    low, high = 1, LONGEST
    if fits(high):
        return high
    while high - low > 1:
        middle = (low + high) // 2
        if fits(middle):
            low = middle
        else:
            high = middle
    return low

def read_block_pins(paths, blocks):
    # Read the first shape of every block pin, in um from the block's origin, and its layer
    shapes = collections.defaultdict(dict)
    layers = collections.defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1] if words[1] in blocks else None
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    layer = None
                elif macro and pin and words[0] == "LAYER":
                    layer = words[1]
                elif macro and pin and words[0] == "RECT" and pin not in shapes[macro]:
                    numbers = [float(word) for word in words[1:5]]
                    shapes[macro][pin] = ((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
                    layers[macro][pin] = layer
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return shapes, layers


def read_block_places(path, blocks):
    # Read each block's orientation, which the layout reader does not keep
    places = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        if match.group(2) in blocks:
            places[match.group(1).replace("\\", "")] = match.group(5)
    return places


class Floorplan:
    """Tile outlines, the pin places and the routes between them"""

    def __init__(self, design, pin_shapes, orientations, sizes):
        self.layout = design.layout
        self.design = design
        self.units = self.layout.units
        self.pin_shapes = pin_shapes
        self.orientations = orientations
        self.sizes = sizes
        width, height = design.tile_size
        self.tiles = sorted((x, y, x + width, y + height)
                            for x, y in (self.layout.locations[tile] for tile in design.tiles))
        # Tile pins sit a few tens of nm inside the outline, so the routes may touch a band along its edge
        edge = EDGE_BAND * self.units
        self.cores = [(x0 + edge, y0 + edge, x1 - edge, y1 - edge) for x0, y0, x1, y1 in self.tiles]
        self.west = min(box[0] for box in self.tiles)
        self.east = max(box[2] for box in self.tiles)
        self.bottom = min(box[1] for box in self.tiles)
        self.top = max(box[3] for box in self.tiles)
        rows = sorted({(box[1], box[3]) for box in self.tiles})
        if len(rows) != 2:
            raise ParseError(f"tiles stand in {len(rows)} rows, not two")
        self.middle = (rows[0][1], rows[1][0])

    def point(self, pin):
        # Place a pin, at its shape on a block and at the cell's centre otherwise
        inst, name = pin
        layout = self.layout
        if inst == "PIN":
            if name not in layout.port_places:
                raise ParseError(f"port {name} has no place")
            return layout.port_places[name]
        master = layout.masters[inst]
        if master in layout.blocks:
            if name not in self.pin_shapes.get(master, {}):
                raise ParseError(f"pin {name} of block {master} has no shape in the LEF given")
            x, y = self.pin_shapes[master][name]
            width, height = self.sizes[master]
            orientation = self.orientations.get(inst)
            if orientation in ("FN", "S"):
                x = width - x
            if orientation in ("FS", "S"):
                y = height - y
            if orientation not in ("N", "FN", "S", "FS"):
                raise ParseError(f"block {inst} has orientation {orientation}, which the plan does not read")
            origin = layout.locations[inst]
            return (origin[0] + x * self.units, origin[1] + y * self.units)
        if inst not in layout.centres:
            raise ParseError(f"cell {inst} is not placed")
        return layout.centres[inst]

    def blocked(self, y, low, high):
        # Tell whether a horizontal run at y between low and high crosses a tile
        return any(box[1] < y < box[3] and box[0] < high and low < box[2] for box in self.cores)

    def route(self, start, end):
        # Route a pin pair as vertical, horizontal, vertical, with the horizontal run off the tiles
        low, high = sorted((start[0], end[0]))
        choices = [start[1], end[1]] + [edge for box in self.tiles for edge in (box[1], box[3])]
        best = None
        for y in choices:
            if low != high and self.blocked(y, low, high):
                continue
            length = abs(start[1] - y) + abs(end[0] - start[0]) + abs(y - end[1])
            if best is None or length < best[0]:
                best = (length, y)
        if best is None:
            raise ParseError(f"no horizontal run joins {start} and {end}")
        y = best[1]
        return [start, (start[0], y), (end[0], y), end]

    def split(self, path):
        # Split a route into horizontal, vertical off the tiles and vertical over them, in database units
        horizontal = vertical = over = 0.0
        for (x0, y0), (x1, y1) in zip(path, path[1:]):
            if y0 == y1:
                horizontal += abs(x1 - x0)
                continue
            low, high = sorted((y0, y1))
            covered = sum(max(0.0, min(high, box[3]) - max(low, box[1]))
                          for box in self.cores if box[0] < x0 < box[2])
            over += covered
            vertical += high - low - covered
        return horizontal, vertical, over

    def over_tile(self, x, y):
        return any(box[0] < x < box[2] and box[1] < y < box[3] for box in self.cores)

    def region(self, x, y):
        # Name the floorplan area of a point
        if self.over_tile(x, y):
            return "over tiles"
        if x < self.west:
            return "west column"
        if y < self.bottom:
            return "south strip"
        if y >= self.top:
            return "north margin"
        if x >= self.east:
            return "east margin"
        if self.middle[0] <= y < self.middle[1]:
            return "middle channel"
        return "tile channels"


def tree(points):
    # Join the pins by a rectilinear spanning tree from the driver, as parent and child index pairs
    inside = [0]
    rest = list(range(1, len(points)))
    nearest = {index: (abs(points[index][0] - points[0][0]) + abs(points[index][1] - points[0][1]), 0)
               for index in rest}
    edges = []
    while rest:
        index = min(rest, key=lambda candidate: nearest[candidate][0])
        rest.remove(index)
        edges.append((nearest[index][1], index))
        inside.append(index)
        for other in rest:
            length = abs(points[other][0] - points[index][0]) + abs(points[other][1] - points[index][1])
            if length < nearest[other][0]:
                nearest[other] = (length, index)
    return edges


def along(path, distance):
    # Find the point at a distance along a path of straight pieces, and the piece's start
    for first, second in zip(path, path[1:]):
        piece = abs(second[0] - first[0]) + abs(second[1] - first[1])
        if distance <= piece and piece > 0:
            share = distance / piece
            return (first[0] + (second[0] - first[0]) * share, first[1] + (second[1] - first[1]) * share), first
        distance -= piece
    return path[-1], path[-2]



def fanout_repeaters(edges, limit):
    # Buffer the larger side of every junction whose fanout passes the limit, from the leaves to the driver
    children = collections.defaultdict(list)
    for parent, child in edges:
        children[parent].append(child)
    order = []
    stack = [0]
    while stack:
        node = stack.pop()
        order.append(node)
        stack.extend(children[node])
    fanout = {}
    buffers = 0
    for node in reversed(order):
        total = 0 if node == 0 else 1
        for child in children[node]:
            side = fanout[child]
            if total + side > limit:
                buffers += 1
                if side >= total:
                    side = 1
                else:
                    total = 1
            total += side
        fanout[node] = total
    return buffers


class Plan:
    """Plan of one class: layers, repeater, distances, counts and the outcome"""

    def __init__(self):
        self.nets = 0
        self.longest = 0.0
        self.tree = 0.0
        self.planned = 0
        self.by_wire = 0
        self.by_fanout = 0
        self.spacing = []
        self.places = collections.Counter()
        self.routed = 0.0
        self.routed_need = 0
        self.outcome = 0
        self.setup = 0
        self.layers = collections.Counter()
        self.masters = collections.Counter()
        self.limit = math.inf
        self.reach = math.inf
        self.reaches = []
        self.sink_load = 0.0
        self.drivers = collections.Counter()
        self.pair = None
        self.repeater = None
        self.areas = {}


class Net:
    """Placed net with its first stage, sinks, tree and wire split by layer"""

    def __init__(self, root, name, drive, start, sinks, loads, limit, paths, split, farthest):
        self.root = root
        self.name = name
        self.drive = drive
        self.start = start
        self.sinks = sinks
        self.load = sum(loads)
        self.limit = limit
        self.paths = paths
        self.split = split
        self.length = sum(split)
        self.farthest = farthest
        self.by_fanout = 0


def net_classes(design):
    # Class every joined net by the breakdown's rules
    classes = {}
    for root in design.members:
        driver = design.driver(root)
        sinks = design.sinks(root)
        if driver is None or not sinks:
            continue
        classes[root] = design.net_class(driver, sinks)[0]
    return classes


def main():
    parser = argparse.ArgumentParser(description="Plan the top's repeaters by net class and compare the routed outcome")
    parser.add_argument("folder", help="build folder of the top, with the plan and outcome DEFs")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and block LEF files")
    parser.add_argument("--liberty", nargs="+", required=True,
                        help="slow-corner Liberty of the cells, the SRAM and the tile view")
    parser.add_argument("--rc", required=True, help="the platform's layer resistance and capacitance script")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "firebrat.tcl"),
                        help="the top's layout settings")
    parser.add_argument("--tile-settings", default=os.path.join(ROOT, "flow", "firebrat_tile.tcl"),
                        help="the tile's layout settings, for the layers it blocks")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "firebrat.sdc"),
                        help="the top's constraints, for the ports' driving cell and load")
    parser.add_argument("--repeater-vt", default="R", help="threshold suffix of the repeaters planned")
    parser.add_argument("--plan-stage", default="7_place")
    parser.add_argument("--outcome-stage", default="final")
    args = parser.parse_args()
    try:
        return plan(args)
    except (ParseError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"repeater plan FAILED: {type(error).__name__}: {error}")
        return 1


def layer_pairs(layers, directions):
    # Pair each horizontal routing layer with the vertical one above it
    pairs = []
    for lower, upper in zip(layers, layers[1:]):
        if directions.get(lower) == "HORIZONTAL" and directions.get(upper) == "VERTICAL":
            pairs.append((lower, upper))
    if not pairs:
        raise ParseError(f"no horizontal and vertical layer pair in {' '.join(layers)}")
    return pairs


def plan(args):
    # Read the top's settings and constraints
    settings = read_settings(args.settings)
    tile_settings = read_settings(args.tile_settings)
    for key in ("routing_layers", "max_fanout", "port_buffer", "dont_use_cells"):
        if key not in settings:
            raise ParseError(f"no {key} in {args.settings}")
    if "routing_layers" not in tile_settings:
        raise ParseError(f"no routing_layers in {args.tile_settings}")
    layers = layer_range(settings["routing_layers"][0])
    tile_layers = layer_range(tile_settings["routing_layers"][0])
    max_fanout = int(settings["max_fanout"][0])
    port_buffer = settings["port_buffer"][0]
    dont_use = settings["dont_use_cells"]
    driving_cell, port_load = read_constraints(args.sdc)

    # Read the cells, blocks and layers
    directions, blocks, sizes = read_lef_directions(args.lef)
    pin_shapes, pin_layers = read_block_pins(args.lef, blocks)
    rc = read_layer_rc(args.rc, layers)

    # Read the plan's placed layout
    plan_path = os.path.join(args.folder, args.plan_stage + ".def")
    print(f"reading {plan_path}")
    placed = Design(Layout(plan_path, directions, blocks, sizes), sizes)
    if not placed.tiles:
        raise ParseError(f"{plan_path} holds no tiles, so it is no top")
    layout = placed.layout
    floorplan = Floorplan(placed, pin_shapes, read_block_places(plan_path, blocks), sizes)
    port_layers = read_port_layers(plan_path)

    # Pair the layers, and find the one that crosses the tiles
    layer_directions = read_layer_directions(args.lef)
    pairs = layer_pairs(layers, layer_directions)
    above = [layer for layer in layers if layer not in tile_layers and layer_directions.get(layer) == "VERTICAL"]
    if not above:
        raise ParseError("no vertical layer of the top lies above the tiles' layers")
    over_layer = above[0]
    placed_classes = net_classes(placed)

    # Choose the repeaters that repair may use
    suffix = f"_ASAP7_75t_{args.repeater_vt}"
    candidates = sorted(master for master in sizes if BUFFER.match(master) and master.startswith("BUF")
                        and master.endswith(suffix) and not any(fnmatch.fnmatch(master, p) for p in dont_use))
    if not candidates:
        raise ParseError(f"no buffer ending in {suffix} is free to use")

    # Collect the masters whose pins the plan reads
    wanted = set(candidates) | {driving_cell, port_buffer}
    planned_roots = []
    for root, name in sorted(placed_classes.items()):
        if name == "clocks":
            continue
        driver = placed.driver(root)
        if driver[0] != "PIN" and layout.masters[driver[0]].startswith("TIE"):
            continue
        planned_roots.append((root, name))
        for inst, _ in [driver] + placed.sinks(root):
            if inst != "PIN":
                wanted.add(layout.masters[inst])
    print(f"reading {len(args.liberty)} Liberty files for {len(wanted)} cells")
    library = Library(args.liberty, wanted)
    cell_limit = min(library.limits[master] for master in candidates)

    # Measure every net from its real driver to every sink
    print(f"measuring {len(planned_roots)} nets")
    nets = []
    plans = collections.defaultdict(Plan)
    for root, name in planned_roots:
        driver = placed.driver(root)
        sinks = sorted(placed.sinks(root))
        limit = min([library.limits.get(layout.masters.get(inst, ""), cell_limit) for inst, _ in sinks]
                    + [cell_limit])
        drive = first_stage(placed, driver, library, driving_cell, port_buffer, limit)
        loads = [sink_load(placed, sink, library, port_buffer, port_load) for sink in sinks]
        points = [floorplan.point(driver)] + [floorplan.point(sink) for sink in sinks]
        paths = {}
        split = [0.0, 0.0, 0.0]
        for parent, child in tree(points):
            paths[child] = (parent, floorplan.route(points[parent], points[child]))
            split = [total + piece for total, piece in zip(split, floorplan.split(paths[child][1]))]
        farthest = max(sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(path, path[1:]))
                       for path in (floorplan.route(points[0], point) for point in points[1:]))
        net = Net(root, name, drive, points, sinks, loads, limit, paths, split, farthest)
        net.by_fanout = fanout_repeaters(tree(points), max_fanout)
        nets.append(net)

        # Note the layers of the class's block and port pins
        entry = plans[name]
        for inst, pin in [driver] + sinks:
            if inst == "PIN":
                entry.layers[port_layers.get(pin, "")] += 1
            elif layout.masters[inst] in blocks:
                entry.layers[pin_layers.get(layout.masters[inst], {}).get(pin, "")] += 1

    # Choose each class's layer pair and its repeater of least total area
    print("choosing layers and repeaters by class")
    units = floorplan.units
    planner = Planner(library, rc, over_layer, units)
    for name, entry in plans.items():
        entry.layers.pop("", None)
        pin_layer = entry.layers.most_common(1)[0][0] if entry.layers else pairs[0][0]
        entry.pair = next((pair for pair in pairs if pin_layer in pair), pairs[0])
        members = [net for net in nets if net.name == name]
        best = None
        for master in candidates:
            count = sum(max(planner.wire_repeaters(net, entry.pair, master), net.by_fanout) for net in members)
            area = count * sizes[master][0] * sizes[master][1]
            entry.areas[master] = (count, area)
            key = (area, sizes[master][0])
            if best is None or key < best[0]:
                best = (key, master)
        entry.repeater = best[1]
        entry.layers = collections.Counter()

    # Plan every net with its class's choice
    print("planning the nets")
    for net in nets:
        entry = plans[net.name]
        by_wire = planner.wire_repeaters(net, entry.pair, entry.repeater)
        count = max(by_wire, net.by_fanout)
        entry.nets += 1
        entry.limit = min(entry.limit, net.limit)
        span = planner.repeater_reach(net, entry.pair, entry.repeater)
        entry.reach = min(entry.reach, span)
        entry.reaches.append(span)
        entry.longest = max(entry.longest, net.farthest)
        entry.tree += net.length
        entry.sink_load += net.load
        entry.drivers[net.drive.name] += 1
        entry.planned += count
        entry.by_wire += by_wire
        entry.by_fanout += net.by_fanout
        net.planned = count
        if count == 0:
            continue
        spacing = net.length / (count + 1)
        entry.spacing.append(spacing)
        place_repeaters(floorplan, net, count, spacing, entry.places)

    compare(args, placed, plans, nets, directions, blocks, sizes, floorplan)
    return 0


def first_stage(design, driver, library, driving_cell, port_buffer, limit):
    # Take the port buffer or the constraints' driving cell for a port, else the driving pin itself
    layout = design.layout
    inst, pin = driver
    if inst == "PIN":
        port_net = next((net for net, source in layout.drivers.items() if source == driver), None)
        plain = all(load[0] != "PIN" and (BUFFER.match(layout.masters[load[0]]) or
                                          INVERTER.match(layout.masters[load[0]]))
                    for load in layout.loads.get(port_net, []))
        master = driving_cell if plain else port_buffer
        return Drive(f"{master} at port", library.pin(master, "Y"), limit / 2)
    master = layout.masters[inst]
    found = library.pin(master, pin)
    if not found.tables:
        raise ParseError(f"pin {pin} of {master} has no output slew table")
    label = "tile view " + re.sub(r"\[\d+\]$", "", pin) if inst in design.tiles else master
    # The driver's own input slew is unknown before routing, so half the limit stands for it
    return Drive(label, found, limit / 2)


def sink_load(design, sink, library, port_buffer, port_load):
    # Take the pin's capacitance, and for an output port the port buffer or the constraints' load
    layout = design.layout
    inst, pin = sink
    if inst == "PIN":
        port_net = next((net for net, loads in layout.loads.items() if sink in loads), None)
        source = layout.drivers.get(port_net)
        plain = source is not None and source[0] != "PIN" and \
            (BUFFER.match(layout.masters[source[0]]) or INVERTER.match(layout.masters[source[0]]))
        return port_load if plain else library.pin(port_buffer, "A").capacitance
    found = library.pin(layout.masters[inst], pin)
    if found.capacitance is None:
        raise ParseError(f"pin {pin} of {layout.masters[inst]} has no capacitance")
    return found.capacitance


class Planner:
    """Reach of first stages and repeaters on a net's layers, with its sinks spread along its wire"""

    def __init__(self, library, rc, over_layer, units):
        self.library = library
        self.rc = rc
        self.over_layer = over_layer
        self.units = units
        self.cache = {}

    def wire(self, net, pair):
        # Average the layers' resistance and capacitance over the net's wire, with its sinks spread along it
        length = net.length / self.units
        if length <= 0:
            return 0.0, 0.0, 0.0, 0.0
        horizontal, vertical, over = (piece / self.units for piece in net.split)
        layers = ((pair[0], horizontal), (pair[1], vertical), (self.over_layer, over))
        resistance = sum(self.rc[layer][0] * piece for layer, piece in layers) / length
        capacitance = sum(self.rc[layer][1] * piece for layer, piece in layers) / length
        # Round the mix and the sinks' share, so that nets alike share one search
        return length, round(resistance, 1), round(capacitance, 3), round(net.load / length, 3)

    def reach(self, pin, slew_in, resistance, capacitance, lumped, limit, settle):
        key = (id(pin), round(slew_in, 1), resistance, capacitance, lumped, limit, settle)
        if key not in self.cache:
            def fits(length):
                if settle:
                    slew, load = repeated_slew(pin, resistance, capacitance, float(length), lumped)
                else:
                    slew, load = stage(pin, slew_in, resistance, capacitance, float(length), lumped)
                return slew <= limit and load <= pin.max_load
            self.cache[key] = longest(fits)
        return self.cache[key]

    def repeater_reach(self, net, pair, master):
        length, resistance, capacitance, spread = self.wire(net, pair)
        buffer = self.library.pin(master, "Y")
        lumped = self.library.pin(master, "A").capacitance
        return self.reach(buffer, 0.0, resistance, capacitance + spread, lumped, net.limit, True) * self.units

    def wire_repeaters(self, net, pair, master):
        # Count the repeaters that keep the first stage and every later one within the slew limit
        length, resistance, capacitance, spread = self.wire(net, pair)
        if length <= 0:
            return 0
        drive = net.drive
        slew, load = stage(drive.pin, drive.slew_in, resistance, capacitance + spread, length, 0.0)
        if slew <= net.limit and load <= drive.pin.max_load:
            return 0
        lumped = self.library.pin(master, "A").capacitance
        first = self.reach(drive.pin, drive.slew_in, resistance, capacitance + spread, lumped, net.limit, False)
        later = self.repeater_reach(net, pair, master) / self.units
        if later <= 0:
            raise ParseError(f"{master} meets {net.limit:.0f} ps on no wire of {net.root}")
        return max(1, math.ceil((length - first) / later))


def place_repeaters(floorplan, net, count, spacing, places):
    # Place the repeaters at even steps along the tree, moved back off any tile they fall on
    walked = 0.0
    step = 1
    for child, (parent, path) in net.paths.items():
        piece = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(path, path[1:]))
        while step <= count and step * spacing <= walked + piece:
            (x, y), start = along(path, step * spacing - walked)
            if floorplan.over_tile(x, y):
                x, y = start
            places[floorplan.region(x, y)] += 1
            step += 1
        walked += piece
    while step <= count:
        places[floorplan.region(*net.start[-1])] += 1
        step += 1


def compare(args, placed, plans, nets, directions, blocks, sizes, floorplan):
    # Read the outcome and count its repair cells on each class
    outcome_path = os.path.join(args.folder, args.outcome_stage + ".def")
    print(f"reading {outcome_path}")
    routed = Design(Layout(outcome_path, directions, blocks, sizes), sizes)
    routed_classes = net_classes(routed)
    by_root = collections.defaultdict(collections.Counter)
    for cell, kind in routed.kinds.items():
        if kind not in ("electrical repair buffer", "setup repair cell"):
            continue
        outputs = [net for pin, net in routed.layout.pins[cell].items() if routed.layout.is_output(cell, pin)]
        if not outputs:
            raise ParseError(f"repair cell {cell} drives no net")
        root = routed.find(outputs[0])
        by_root[root][kind] += 1
        name = routed_classes.get(root, "other")
        if kind == "electrical repair buffer":
            plans[name].outcome += 1
            plans[name].masters[routed.layout.masters[cell]] += 1
        else:
            plans[name].setup += 1

    # Match the placed nets to the routed ones by their driving pin
    routed_roots = {}
    for root in routed_classes:
        routed_roots[routed.driver(root)] = root
    for net in nets:
        net.routed_root = routed_roots.get(placed.driver(net.root))

    # Count what the routed wire needs at the planned pitch
    for root, name in routed_classes.items():
        if name not in plans or name == "clocks":
            continue
        entry = plans[name]
        wire = 0.0
        for member in routed.members[root]:
            wire += net_length(routed.layout, member)[0]
            entry.layers.update(routed.layout.wires.get(member, {}))
        entry.routed += wire
        pitch = sum(entry.spacing) / len(entry.spacing) if entry.spacing else entry.reach
        entry.routed_need += max(0, math.ceil(wire * floorplan.units / pitch) - 1)

    report(args, plans, floorplan)
    report_fanout(nets, routed, by_root)


def report(args, plans, floorplan):
    units = floorplan.units
    names = [name for name in CLASS_ORDER if name in plans and plans[name].nets]
    compared = [name for name in CLASS_ORDER if name in plans and (plans[name].nets or plans[name].outcome)]
    regions = ["west column", "south strip", "middle channel", "tile channels", "east margin", "north margin"]

    # Print the plan
    rows = []
    for name in names:
        entry = plans[name]
        pitch = f"{sum(entry.spacing) / len(entry.spacing) / units:.0f}" if entry.spacing else "-"
        where = ", ".join(f"{region} {entry.places[region]}" for region in regions if entry.places[region]) or "-"
        drivers = ", ".join(f"{driver} {count}" for driver, count in entry.drivers.most_common(2))
        rows.append([name, entry.nets, drivers, f"{entry.sink_load / entry.nets:.1f}", f"{entry.longest / units:.0f}",
                     f"{entry.tree / units / 1000:.2f}", "/".join(entry.pair), entry.repeater.replace("_ASAP7_75t", ""),
                     f"{entry.limit:.0f}", f"{sorted(entry.reaches)[len(entry.reaches) // 2] / units:.0f}", pitch, entry.by_wire, entry.by_fanout,
                     entry.planned, where])
    tree_total = sum(plans[name].tree for name in names) / units / 1000
    rows.append(["all", sum(plans[n].nets for n in names), "", "", "", f"{tree_total:.2f}", "", "", "", "", "",
                 sum(plans[n].by_wire for n in names), sum(plans[n].by_fanout for n in names),
                 sum(plans[n].planned for n in names), ""])
    print_table(f"repeater plan from {args.plan_stage} in {args.folder}", rows,
                ["class", "nets", "main first stages", "sink fF a net", "farthest sink um", "tree mm", "layers",
                 "repeater", "slew limit ps", "median reach um", "pitch um", "for wire", "for fanout", "planned", "where"])

    # Print the repeaters weighed for each class
    rows = []
    for name in names:
        entry = plans[name]
        weighed = sorted(entry.areas.items(), key=lambda item: (item[1][1], item[0]))[:3]
        rows.append([name] + [f"{master.replace('_ASAP7_75t', '')} {count} ({area:.2f} um2)"
                              for master, (count, area) in weighed])
    print_table("repeaters of least total area by class", rows, ["class", "chosen", "next", "third"])

    # Compare the outcome with the plan
    rows = []
    flagged = []
    for name in compared:
        entry = plans[name]
        ratio = entry.outcome / entry.planned if entry.planned else (math.inf if entry.outcome else 1.0)
        off = abs(ratio - 1.0) > FLAG_SHARE
        verdict = "within plan"
        pitch = sum(entry.spacing) / len(entry.spacing) if entry.spacing else entry.reach
        if off:
            flagged.append(name)
            need = entry.routed_need
            bound = need > 0 and abs(entry.outcome / need - 1.0) <= FLAG_SHARE
            verdict = (f"OFF PLAN, {'bound' if bound else 'not bound'} by its wire "
                       f"({need} for {entry.routed / 1000:.2f} mm routed at {pitch / units:.0f} um)")
        main = entry.layers.most_common(1)[0][0] if entry.layers else "-"
        buffers = ", ".join(f"{master.replace('_ASAP7_75t', '')} {count}"
                            for master, count in entry.masters.most_common(2)) or "-"
        rows.append([name, entry.nets, entry.planned, entry.outcome, "-" if math.isinf(ratio) else f"{ratio:.2f}",
                     entry.setup, f"{entry.routed / 1000:.2f}", main, buffers, verdict])
    planned = sum(plans[n].planned for n in compared)
    outcome = sum(plans[n].outcome for n in compared)
    rows.append(["all", sum(plans[n].nets for n in compared), planned, outcome,
                 f"{outcome / planned:.2f}" if planned else "-", sum(plans[n].setup for n in compared),
                 "", "", "", ""])
    print_table(f"electrical repair buffers at {args.outcome_stage} against the plan", rows,
                ["class", "nets", "planned", "outcome", "outcome/plan", "setup cells", "routed mm", "main layer",
                 "main buffers", "verdict"])
    print(f"\n{len(flagged)} of {len(compared)} classes off their plan by more than {FLAG_SHARE:.0%}"
          f"{': ' + ', '.join(flagged) if flagged else ''}")


def report_fanout(nets, routed, by_root):
    # Show the nets whose plan needs fanout repeaters, with both kinds of repair cell on them
    rows = []
    for net in sorted((net for net in nets if net.by_fanout), key=lambda net: -len(net.sinks)):
        found = by_root.get(net.routed_root, collections.Counter())
        rows.append([net.root, net.name, len(net.sinks), net.by_fanout, net.planned,
                     found["electrical repair buffer"], found["setup repair cell"]])
    if not rows:
        return
    print_table("nets past the fanout limit: plan against both kinds of repair cell", rows,
                ["net", "class", "sinks", "for fanout", "planned", "electrical", "setup"])
    print("The outcome column above counts electrical repair buffers only.")


if __name__ == "__main__":
    sys.exit(main())
