#!/usr/bin/env python3
# Repeater plan of the top by net class

import argparse
import collections
import gzip
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_breakdown import (CLASS_ORDER, Design, Layout, ParseError, net_length, print_table,  # noqa: E402
                            read_lef_directions)

LN9 = math.log(9.0)
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
FLAG_SHARE = 0.25
EDGE_BAND = 0.5


def read_layer_rc(path):
    # Read ohm and fF per um of each routing layer
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc -layer (M\d+) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                values[match.group(1)] = (float(match.group(2)) * 1000.0, float(match.group(3)))
    missing = [layer for layer in LAYERS if layer not in values]
    if missing:
        raise ParseError(f"no resistance and capacitance of {', '.join(missing)} in {path}")
    return values


def read_table(block, name, scale):
    match = re.search(name + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*index_2\s*\(\"([^\"]+)\"\);"
                      r"\s*values\s*\(([^;]+)\);", block)
    if not match:
        raise ParseError(f"no {name} table")
    slews = [float(value) * scale for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    rows = [[float(value) * scale for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
    if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
        raise ParseError(f"{name} table has {len(rows)} rows for {len(slews)} slews and {len(loads)} loads")
    return slews, loads, rows


class Library:
    """Slew limits of every cell and the tables of the buffers asked for"""

    def __init__(self, paths, buffers):
        self.limits = {}
        self.buffers = {}
        for path in paths:
            if not os.path.isfile(path):
                raise ParseError(f"missing Liberty {path}")
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            unit = re.search(r"time_unit\s*:\s*\"1(ps|ns)\"", text)
            if not unit:
                raise ParseError(f"no time_unit in {path}")
            scale = 1000.0 if unit.group(1) == "ns" else 1.0
            default = re.search(r"default_max_transition\s*:\s*([\d.]+)", text)
            starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
            if not starts:
                raise ParseError(f"no cell in {path}")

            # Take the tightest pin limit of each cell, else the library's default
            for index, (start, name) in enumerate(starts):
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                block = text[start:end]
                pins = [float(value) * scale for value in re.findall(r"\bmax_transition\s*:\s*([\d.]+)", block)]
                if default:
                    pins.append(float(default.group(1)) * scale)
                if not pins:
                    raise ParseError(f"{name} in {path} has no slew limit")
                self.limits[name] = min(pins)
                if name in buffers:
                    self.buffers[name] = self.read_buffer(name, block, scale)
        missing = [name for name in buffers if name not in self.buffers]
        if missing:
            raise ParseError(f"no Liberty given holds {', '.join(missing)}")

    @staticmethod
    def read_buffer(name, block, scale):
        # Read the input pin, the output limit and the four delay tables
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", block)]
        pins = {pin: block[start:starts[index + 1][0] if index + 1 < len(starts) else len(block)]
                for index, (start, pin) in enumerate(starts)}
        if "A" not in pins or "Y" not in pins:
            raise ParseError(f"buffer {name} has no pins A and Y")
        capacitance = re.search(r"\bcapacitance\s*:\s*([\d.]+)", pins["A"])
        maximum = re.search(r"\bmax_capacitance\s*:\s*([\d.]+)", pins["Y"])
        if not capacitance or not maximum:
            raise ParseError(f"buffer {name} has no input capacitance or maximum load")
        buffer = {"input": float(capacitance.group(1)), "max_load": float(maximum.group(1))}
        for table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            try:
                buffer[table] = read_table(pins["Y"], table, scale)
            except ParseError as error:
                raise ParseError(f"buffer {name}: {error}") from None
        return buffer


def lookup(table, slew, load):
    # Interpolate bilinearly, extrapolating past the edges
    slews, loads, rows = table

    def bracket(axis, value):
        index = 0
        while index < len(axis) - 2 and value > axis[index + 1]:
            index += 1
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    row, across = bracket(slews, slew)
    column, along = bracket(loads, load)
    low = rows[row][column] + (rows[row][column + 1] - rows[row][column]) * along
    high = rows[row + 1][column] + (rows[row + 1][column + 1] - rows[row + 1][column]) * along
    return low + (high - low) * across


def far_slew(buffer, resistance, capacitance, length):
    # Settle a chain of equal stages, each driving a wire and the next buffer
    wire = capacitance * length
    load = wire + buffer["input"]
    elmore = resistance * length * (wire / 2 + buffer["input"]) / 1000.0
    slew = 20.0
    far = slew
    for _ in range(60):
        driven = max(lookup(buffer["rise_transition"], slew, load), lookup(buffer["fall_transition"], slew, load))
        far = math.sqrt(driven ** 2 + (LN9 * elmore) ** 2)
        if abs(far - slew) < 0.01:
            break
        slew = far
    return far, load


def reach(buffer, resistance, capacitance, limit):
    # Find the longest wire whose far end meets the slew limit and whose load the buffer may drive
    longest = 0
    for length in range(1, 3001):
        slew, load = far_slew(buffer, resistance, capacitance, float(length))
        if slew > limit or load > buffer["max_load"]:
            break
        longest = length
    if longest == 0:
        raise ParseError(f"the buffer meets {limit:.0f} ps on no wire at all")
    return float(longest)


def read_block_pins(paths, blocks):
    # Read the first shape of every block pin, in um from the block's origin
    shapes = collections.defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1] if words[1] in blocks else None
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "RECT" and pin not in shapes[macro]:
                    numbers = [float(word) for word in words[1:5]]
                    shapes[macro][pin] = ((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return shapes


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


def fanout_buffers(sinks, limit):
    # Count the buffers of a tree in which no driver has more than the limit of loads
    if sinks <= limit:
        return 0
    return math.ceil((sinks - 1) / (limit - 1)) - 1


class Plan:
    """Per-net plan of one class: distances, tree wire, repeaters and their places"""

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
        self.layers = collections.Counter()
        self.masters = collections.Counter()
        self.limit = math.inf
        self.reach = math.inf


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


def reference_choices(design, classes):
    # Take each class's main routed layer and most used repair buffer from a routed build
    layers = collections.defaultdict(collections.Counter)
    masters = collections.defaultdict(collections.Counter)
    layout = design.layout
    for root, name in classes.items():
        for net in design.members[root]:
            layers[name].update(layout.wires.get(net, {}))
    for cell, kind in design.kinds.items():
        if kind == "electrical repair buffer":
            outputs = [net for pin, net in layout.pins[cell].items() if layout.is_output(cell, pin)]
            masters[classes.get(design.find(outputs[0]), "other")][layout.masters[cell]] += 1
    return layers, masters


def main():
    parser = argparse.ArgumentParser(description="Plan the top's repeaters by net class and compare the routed outcome")
    parser.add_argument("folder", help="build folder of the top, with the plan and outcome DEFs")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and block LEF files")
    parser.add_argument("--liberty", nargs="+", required=True,
                        help="slow-corner Liberty of the buffers, the SRAM and the tile view")
    parser.add_argument("--rc", required=True, help="the platform's layer resistance and capacitance script")
    parser.add_argument("--reference", default="", help="routed DEF of the previous release, for layers and buffers")
    parser.add_argument("--plan-stage", default="7_place")
    parser.add_argument("--outcome-stage", default="final")
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_R", help="buffer of classes the reference did not repair")
    parser.add_argument("--layer", default="M4", help="layer of classes the reference did not route")
    parser.add_argument("--max-fanout", type=int, default=24)
    args = parser.parse_args()
    try:
        return plan(args)
    except (ParseError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"repeater plan FAILED: {type(error).__name__}: {error}")
        return 1


def plan(args):
    # Read the cells, blocks and layers
    directions, blocks, sizes = read_lef_directions(args.lef)
    pin_shapes = read_block_pins(args.lef, blocks)
    rc = read_layer_rc(args.rc)
    if args.layer not in rc:
        raise ParseError(f"no resistance and capacitance of {args.layer}")

    # Read the plan's placed layout
    plan_path = os.path.join(args.folder, args.plan_stage + ".def")
    print(f"reading {plan_path}")
    placed = Design(Layout(plan_path, directions, blocks, sizes), sizes)
    if not placed.tiles:
        raise ParseError(f"{plan_path} holds no tiles, so it is no top")
    floorplan = Floorplan(placed, pin_shapes, read_block_places(plan_path, blocks), sizes)
    placed_classes = net_classes(placed)

    # Choose each class's layer and buffer
    layers = collections.defaultdict(collections.Counter)
    masters = collections.defaultdict(collections.Counter)
    if args.reference:
        print(f"reading {args.reference}")
        reference = Design(Layout(args.reference, directions, blocks, sizes), sizes)
        layers, masters = reference_choices(reference, net_classes(reference))
    choices = {}
    for name in CLASS_ORDER:
        layer = layers[name].most_common(1)[0][0] if layers[name] else args.layer
        master = masters[name].most_common(1)[0][0] if masters[name] else args.buffer
        choices[name] = (layer, master)
    library = Library(args.liberty, {master for _, master in choices.values()})
    cell_limit = library.limits.get(args.buffer)
    if cell_limit is None:
        raise ParseError(f"no Liberty given holds {args.buffer}")
    for master in blocks:
        if master not in library.limits:
            raise ParseError(f"no Liberty given holds block {master}")

    # Plan every net of every class but the clocks
    print("planning the nets")
    plans = collections.defaultdict(Plan)
    reaches = {}
    for root, name in sorted(placed_classes.items()):
        if name == "clocks":
            continue
        driver = placed.driver(root)
        if driver[0] != "PIN" and placed.layout.masters[driver[0]].startswith("TIE"):
            continue
        sinks = sorted(placed.sinks(root))
        limit = min(library.limits.get(placed.layout.masters.get(inst, ""), cell_limit) for inst, _ in sinks)
        layer, master = choices[name]
        key = (layer, master, limit)
        if key not in reaches:
            reaches[key] = reach(library.buffers[master], *rc[layer], limit) * floorplan.units
        span = reaches[key]
        entry = plans[name]
        entry.nets += 1
        entry.limit = min(entry.limit, limit)
        entry.reach = min(entry.reach, span)

        # Measure the farthest sink and the tree, both off the tiles
        points = [floorplan.point(driver)] + [floorplan.point(sink) for sink in sinks]
        paths = {}
        length = 0.0
        for parent, child in tree(points):
            paths[child] = (parent, floorplan.route(points[parent], points[child]))
            length += sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(paths[child][1], paths[child][1][1:]))
        farthest = max(sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(path, path[1:]))
                       for path in (floorplan.route(points[0], point) for point in points[1:]))
        entry.longest = max(entry.longest, farthest)
        entry.tree += length

        # Count the repeaters that keep every stage's wire within reach, and those the fanout limit needs
        by_wire = max(0, math.ceil(length / span) - 1)
        by_fanout = fanout_buffers(len(sinks), args.max_fanout)
        count = max(by_wire, by_fanout)
        entry.planned += count
        entry.by_wire += by_wire
        entry.by_fanout += by_fanout
        if count == 0:
            continue
        spacing = length / (count + 1)
        entry.spacing.append(spacing)

        # Place the repeaters at even steps along the tree, moved back off any tile they fall on
        walked = 0.0
        step = 1
        for child, (parent, path) in paths.items():
            piece = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(path, path[1:]))
            while step <= count and step * spacing <= walked + piece:
                (x, y), start = along(path, step * spacing - walked)
                if floorplan.over_tile(x, y):
                    x, y = start
                entry.places[floorplan.region(x, y)] += 1
                step += 1
            walked += piece
        while step <= count:
            entry.places[floorplan.region(*points[-1])] += 1
            step += 1

    # Read the outcome and count its repair buffers on each class
    outcome_path = os.path.join(args.folder, args.outcome_stage + ".def")
    print(f"reading {outcome_path}")
    routed = Design(Layout(outcome_path, directions, blocks, sizes), sizes)
    routed_classes = net_classes(routed)
    for cell, kind in routed.kinds.items():
        if kind != "electrical repair buffer":
            continue
        outputs = [net for pin, net in routed.layout.pins[cell].items() if routed.layout.is_output(cell, pin)]
        if not outputs:
            raise ParseError(f"repair buffer {cell} drives no net")
        name = routed_classes.get(routed.find(outputs[0]), "other")
        plans[name].outcome += 1
        plans[name].masters[routed.layout.masters[cell]] += 1

    # Count what the routed wire needs at the planned reach
    for root, name in routed_classes.items():
        if name not in plans or name == "clocks":
            continue
        entry = plans[name]
        wire = 0.0
        for net in routed.members[root]:
            wire += net_length(routed.layout, net)[0]
            entry.layers.update(routed.layout.wires.get(net, {}))
        entry.routed += wire
        entry.routed_need += max(0, math.ceil(wire * floorplan.units / entry.reach) - 1)

    report(args, plans, choices, floorplan)
    return 0


def report(args, plans, choices, floorplan):
    units = floorplan.units
    names = [name for name in CLASS_ORDER if name in plans and plans[name].nets]
    compared = [name for name in CLASS_ORDER if name in plans and (plans[name].nets or plans[name].outcome)]
    regions = ["west column", "south strip", "middle channel", "tile channels", "east margin", "north margin"]

    # Print the plan
    rows = []
    for name in names:
        entry = plans[name]
        layer, master = choices[name]
        pitch = f"{sum(entry.spacing) / len(entry.spacing) / units:.0f}" if entry.spacing else "-"
        where = ", ".join(f"{region} {entry.places[region]}" for region in regions if entry.places[region]) or "-"
        rows.append([name, entry.nets, f"{entry.longest / units:.0f}", f"{entry.tree / units / 1000:.2f}", layer,
                     master, f"{entry.limit:.0f}", f"{entry.reach / units:.0f}", pitch, entry.by_wire,
                     entry.by_fanout, entry.planned, where])
    tree_total = sum(plans[name].tree for name in names) / units / 1000
    rows.append(["all", sum(plans[n].nets for n in names), "", f"{tree_total:.2f}",
                 "", "", "", "", "", sum(plans[n].by_wire for n in names), sum(plans[n].by_fanout for n in names),
                 sum(plans[n].planned for n in names), ""])
    print_table(f"repeater plan from {args.plan_stage} in {args.folder}", rows,
                ["class", "nets", "farthest sink um", "tree mm", "layer", "buffer", "slew limit ps", "reach um",
                 "pitch um", "for wire", "for fanout", "planned", "where"])

    # Compare the outcome with the plan
    rows = []
    flagged = []
    for name in compared:
        entry = plans[name]
        ratio = entry.outcome / entry.planned if entry.planned else (math.inf if entry.outcome else 1.0)
        off = abs(ratio - 1.0) > FLAG_SHARE
        verdict = "within plan"
        if off:
            flagged.append(name)
            need = entry.routed_need
            bound = need > 0 and abs(entry.outcome / need - 1.0) <= FLAG_SHARE
            verdict = (f"OFF PLAN, {'bound' if bound else 'not bound'} by its wire "
                       f"({need} for {entry.routed / 1000:.2f} mm routed at {entry.reach / units:.0f} um)")
        main = entry.layers.most_common(1)[0][0] if entry.layers else "-"
        buffers = ", ".join(f"{master} {count}" for master, count in entry.masters.most_common(2)) or "-"
        rows.append([name, entry.planned, entry.outcome, "-" if math.isinf(ratio) else f"{ratio:.2f}",
                     f"{entry.routed / 1000:.2f}", main, buffers, verdict])
    planned = sum(plans[n].planned for n in compared)
    outcome = sum(plans[n].outcome for n in compared)
    rows.append(["all", planned, outcome, f"{outcome / planned:.2f}" if planned else "-", "", "", "", ""])
    print_table(f"repair buffers at {args.outcome_stage} against the plan", rows,
                ["class", "planned", "outcome", "outcome/plan", "routed mm", "main layer", "main buffers", "verdict"])
    print(f"\n{len(flagged)} of {len(compared)} classes off their plan by more than {FLAG_SHARE:.0%}"
          f"{': ' + ', '.join(flagged) if flagged else ''}")


if __name__ == "__main__":
    sys.exit(main())
