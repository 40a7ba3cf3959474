#!/usr/bin/env python3
# Leakage by threshold voltage and unit

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gated_share import CheckError, read_liberty, read_netlists  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VTS = ("RVT", "LVT", "SLVT")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LEVEL_LINE = re.compile(r"^level\s+(\S+)\s+\S+\s+\S+\s+\S+\s+(\S+)\s+\S+$")
TITLE = re.compile(r"^leakage of run (\S+) at (\S+): level, group, library cell, name, leakage power \(W\)$")
MATCH_TOLERANCE = 0.005

# Units by the first part of a cell's name, in report order
TILE_UNITS = [
    ("lanes", r"g_lane\["),
    ("readout", r"u_readout\."),
    ("link in", r"u_link_in\."),
    ("link out", r"u_link_out\."),
    ("local store", r"u_local_store\."),
    ("sequencer", r"u_sequencer\."),
    ("config", r"u_config\."),
]
TOP_UNITS = [
    ("bridge", r"u_cfg_bridge\."),
    ("feeder", r"u_ingress_feeder\."),
    ("packer", r"u_egress_packer\."),
    ("reg block", r"u_reg_block\."),
    ("ingress writer", r"u_ingress_writer\."),
    ("egress reader", r"u_egress_reader\."),
]
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clock_small|cts_)")
SPARE = re.compile(r"^spare_")
REST = ("clock tree", "spares", "other")


def unit_names(units):
    return [name for name, _ in units] + list(REST)


class Level:
    """Standard cells of one netlist, each with its threshold voltage and unit."""

    def __init__(self, cells, blocks):
        self.cells = cells
        self.blocks = blocks
        self.vt = {}
        self.unit = {}


def read_level(path, module_name, units, liberty, blocks):
    print(f"vt: reading {path}")
    modules = read_netlists([path])
    if module_name not in modules:
        raise CheckError(f"{path}: no module {module_name}")
    module = modules[module_name]
    patterns = [(name, re.compile(pattern)) for name, pattern in units]

    # Join nets that an assign ties together
    alias = {}

    def root(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    for targets, sources in module.assigns:
        for target, source in zip(targets, sources):
            if target[0] == "net" and source[0] == "net":
                alias[root(target[1:])] = root(source[1:])

    # Sort each instance's pins into drivers and loads
    cells = {}
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for instance in module.instances:
        if PHYSICAL.match(instance.cell):
            continue
        if instance.cell in blocks:
            cells[instance.name] = None
        elif instance.cell in liberty:
            cells[instance.name] = instance.cell
        else:
            raise CheckError(f"{path}: {instance.name} is a {instance.cell}, which no Liberty file or block names")
        if instance.ordered:
            raise CheckError(f"{path}: {instance.name} connects its pins by order")
        directions = liberty[instance.cell].directions if instance.cell in liberty else {}
        for pin, bits in instance.named.items():
            direction = directions.get(pin, "block")
            for bit in bits:
                if bit[0] != "net":
                    continue
                net = root(bit[1:])
                if direction == "output":
                    drivers[net].append(instance.name)
                elif direction == "input":
                    loads[net].append(instance.name)

    level = Level({name: cell for name, cell in cells.items() if cell is not None},
                  {instance.name: instance.cell for instance in module.instances if instance.cell in blocks})
    fanout = collections.defaultdict(list)
    fanin = collections.defaultdict(list)
    for net, sources in drivers.items():
        for source in sources:
            for sink in loads.get(net, []):
                fanout[source].append(sink)
                fanin[sink].append(source)

    # Name the unit of each cell whose name gives one
    named = {}
    for name, cell in level.cells.items():
        match = FLAVOUR.search(cell)
        if not match:
            raise CheckError(f"{path}: {name} is a {cell}, of no known threshold voltage")
        level.vt[name] = VT_NAMES[match.group(1)]
        for unit, pattern in patterns:
            if pattern.match(name):
                named[name] = unit
                break

    # Give every other cell the unit that most of its loads belong to, following unnamed loads forward
    # Blocks, macros and ports give no unit, and a cell that reaches none takes its drivers' unit.
    found = dict(named)
    state = {}
    for start in level.cells:
        if start in found:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in found:
                continue
            if expanded:
                votes = collections.Counter(found[sink] for sink in fanout[name]
                                            if sink in level.cells and found.get(sink))
                found[name] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else None
                continue
            if state.get(name) == "open":
                continue
            state[name] = "open"
            stack.append((name, True))
            for sink in fanout[name]:
                if sink in level.cells and sink not in found and state.get(sink) != "open":
                    stack.append((sink, False))
    for _ in range(len(level.cells)):
        changed = False
        for name in level.cells:
            if found[name] is not None:
                continue
            votes = collections.Counter(found[source] for source in fanin[name]
                                        if source in level.cells and found.get(source))
            if votes:
                found[name] = min(votes, key=lambda unit: (-votes[unit], unit))
                changed = True
        if not changed:
            break

    for name in level.cells:
        if SPARE.match(name):
            level.unit[name] = "spares"
        elif CLOCK_TREE.match(name):
            level.unit[name] = "clock tree"
        else:
            level.unit[name] = found[name] or "other"
    counts = collections.Counter(level.unit.values())
    print(f"vt: {len(level.cells)} standard cells, {len(named)} named by unit, "
          f"{len(level.cells) - len(named) - counts['spares'] - counts['clock tree']} placed in a unit by their loads")
    return level


def read_leakage(path, run_corner):
    print(f"vt: reading {path}")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if not lines:
        raise CheckError(f"{path} is empty")
    title = TITLE.match(lines[0])
    if not title:
        raise CheckError(f"{path} line 1 is not the title of a leakage list: {lines[0]!r}")
    if title.group(2) != run_corner:
        raise CheckError(f"{path}: corner {title.group(2)}, expected {run_corner}")
    leakage = collections.defaultdict(dict)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 5:
            raise CheckError(f"{path} line {number} is not level, group, cell, name and leakage: {line!r}")
        level, group, cell, name, value = fields
        try:
            watts = float(value)
        except ValueError:
            raise CheckError(f"{path} line {number} has no leakage: {line!r}")
        if group == "macro":
            continue
        if level != "top":
            if not name.startswith(level + "/"):
                raise CheckError(f"{path} line {number}: {name} is not inside {level}")
            name = name[len(level) + 1:]
        name = name.replace("\\", "")
        if name in leakage[level]:
            raise CheckError(f"{path} line {number}: {level} {name} listed twice")
        leakage[level][name] = (cell, watts)
    if not leakage:
        raise CheckError(f"{path} lists no cell")
    return title.group(1), leakage


def read_level_leakage(path):
    print(f"vt: reading {path}")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    levels = {}
    for line in lines:
        match = LEVEL_LINE.match(line)
        if match and match.group(1) != "instance":
            try:
                levels[match.group(1)] = float(match.group(2))
            except ValueError:
                raise CheckError(f"{path}: bad level line {line!r}")
    if "top" not in levels:
        raise CheckError(f"{path}: no leakage of the top's own cells")
    return levels


def check_level(leakage, level, netlist_cells, where):
    listed = leakage.get(level)
    if not listed:
        raise CheckError(f"no leakage listed for {level}")
    missing = sorted(set(netlist_cells) - set(listed))
    extra = sorted(set(listed) - set(netlist_cells))
    if missing:
        raise CheckError(f"{len(missing)} cells of {where} have no leakage in {level}, such as {missing[0]}")
    if extra:
        raise CheckError(f"{len(extra)} cells listed in {level} are not in {where}, such as {extra[0]}")
    for name, cell in netlist_cells.items():
        if listed[name][0] != cell:
            raise CheckError(f"{level} {name} is a {cell} in {where} but a {listed[name][0]} in the list")


def summarize(arguments, build):
    name, tile_path, top_path, list_path, report_path = build
    print(f"vt: build {name}")
    liberty = arguments.cells
    tile = read_level(tile_path, arguments.tile, TILE_UNITS, liberty, set())
    top = read_level(top_path, arguments.top, TOP_UNITS, liberty, {arguments.tile} | set(arguments.block))
    instances = sorted(name for name, cell in top.blocks.items() if cell == arguments.tile)
    if not instances:
        raise CheckError(f"{top_path}: no instance of {arguments.tile}")
    run, leakage = read_leakage(list_path, arguments.corner)
    levels = read_level_leakage(report_path)
    if sorted(leakage) != sorted(["top"] + instances):
        raise CheckError(f"{list_path} lists {' '.join(sorted(leakage))}, expected top and {' '.join(instances)}")
    if sorted(levels) != sorted(leakage):
        raise CheckError(f"{report_path} reports {' '.join(sorted(levels))}, the list {' '.join(sorted(leakage))}")
    check_level(leakage, "top", top.cells, top_path)
    for instance in instances:
        check_level(leakage, instance, tile.cells, tile_path)
    for level, listed in leakage.items():
        total = sum(watts for _, watts in listed.values())
        if abs(total - levels[level]) > max(MATCH_TOLERANCE * abs(levels[level]), 1e-12):
            raise CheckError(f"{level}: the list's leakage {total:.4e} W is not the report's {levels[level]:.4e} W")

    # Sum cells and leakage by unit and threshold voltage, the tile's as the mean of its copies
    result = {"name": name, "run": run, "copies": len(instances)}
    for key, level, names, units in (("tile", tile, instances, TILE_UNITS), ("top", top, ["top"], TOP_UNITS)):
        cells = collections.Counter()
        watts = collections.Counter()
        for cell in level.cells:
            cells[level.unit[cell], level.vt[cell]] += 1
            for copy in names:
                watts[level.unit[cell], level.vt[cell]] += leakage[copy][cell][1] / len(names)
        result[key] = (cells, watts, unit_names(units))
    return result


def total(counter, units=None, vt=None):
    return sum(value for (unit, flavour), value in counter.items()
               if (units is None or unit in units) and (vt is None or flavour == vt))


def print_level(title, cells, watts, units):
    print(f"{title}: cells and leakage at SS (uW) by unit and threshold voltage")
    print(f"  {'unit':15} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'cells':>7} {'RVT uW':>9} {'LVT uW':>9} {'SLVT uW':>9} "
          f"{'uW':>9} {'share':>6}")
    all_watts = total(watts)
    for unit in units + [None]:
        selection = None if unit is None else [unit]
        counts = [total(cells, selection, vt) for vt in VTS]
        powers = [total(watts, selection, vt) * 1e6 for vt in VTS]
        print(f"  {unit or 'all':15} {counts[0]:7d} {counts[1]:7d} {counts[2]:7d} {sum(counts):7d} "
              f"{powers[0]:9.2f} {powers[1]:9.2f} {powers[2]:9.2f} {sum(powers):9.2f} "
              f"{100.0 * sum(powers) / (all_watts * 1e6):5.1f}%")


def print_result(result):
    copies = result["copies"]
    print(f"Build {result['name']}, run {result['run']}")
    tile_cells, tile_watts, tile_units = result["tile"]
    top_cells, top_watts, top_units = result["top"]
    print_level("Tile, mean of its copies", tile_cells, tile_watts, tile_units)
    print_level("Top, own cells", top_cells, top_watts, top_units)
    print(f"Array, {copies} tiles and the top: cells and leakage at SS by threshold voltage")
    array_cells = {vt: copies * total(tile_cells, vt=vt) + total(top_cells, vt=vt) for vt in VTS}
    array_watts = {vt: copies * total(tile_watts, vt=vt) + total(top_watts, vt=vt) for vt in VTS}
    cells_all = sum(array_cells.values())
    watts_all = sum(array_watts.values())
    for vt in VTS:
        print(f"  {vt:5} {array_cells[vt]:8d} cells {100.0 * array_cells[vt] / cells_all:5.1f}%  "
              f"{array_watts[vt] * 1e3:7.4f} mW {100.0 * array_watts[vt] / watts_all:5.1f}%  "
              f"{array_watts[vt] * 1e9 / max(array_cells[vt], 1):6.2f} nW a cell")
    print(f"  all   {cells_all:8d} cells         {watts_all * 1e3:7.4f} mW")
    return array_cells, array_watts


def print_change(before, after):
    print(f"Change from {before['name']} to {after['name']}: cells and leakage at SS (uW)")
    for key, title in (("tile", "Tile, mean of its copies"), ("top", "Top, own cells")):
        cells_before, watts_before, units = before[key]
        cells_after, watts_after, _ = after[key]
        print(f"  {title}, each figure for {before['name']} and then {after['name']}")
        print(f"    {'unit':15} {'cells':>13} {'SLVT':>11} {'LVT':>11} {'uW':>17} {'change':>8}")
        for unit in units + [None]:
            selection = None if unit is None else [unit]
            counts = [total(cells, selection) for cells in (cells_before, cells_after)]
            slvt = [total(cells, selection, "SLVT") for cells in (cells_before, cells_after)]
            lvt = [total(cells, selection, "LVT") for cells in (cells_before, cells_after)]
            powers = [total(watts, selection) * 1e6 for watts in (watts_before, watts_after)]
            print(f"    {unit or 'all':15} {counts[0]:6d} {counts[1]:6d} {slvt[0]:5d} {slvt[1]:5d} {lvt[0]:5d} {lvt[1]:5d} "
                  f"{powers[0]:8.2f} {powers[1]:8.2f} {powers[1] - powers[0]:+8.2f}")


def main():
    parser = argparse.ArgumentParser(description="Leakage by threshold voltage and unit")
    parser.add_argument("--build", nargs=5, action="append", required=True,
                        metavar=("NAME", "TILE_NETLIST", "TOP_NETLIST", "LEAKAGE_LIST", "LEAKAGE_REPORT"),
                        help="one build, given twice to compare an earlier build with a later one")
    parser.add_argument("--tile", required=True, help="module of the tile")
    parser.add_argument("--top", required=True, help="module of the top")
    parser.add_argument("--block", action="append", default=["fakeregfile_128x64"], help="macro of the top")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries, for the pin directions")
    parser.add_argument("--corner", default="SS", help="corner that the leakage lists must name")
    arguments = parser.parse_args()
    if len(arguments.build) > 2:
        raise CheckError("give one build, or an earlier and a later one")

    cells = {}
    for path in arguments.liberty:
        print(f"vt: reading {path}")
        read_liberty([path], cells)
    arguments.cells = cells

    results = [summarize(arguments, build) for build in arguments.build]
    for result in results:
        print_result(result)
    if len(results) == 2:
        print_change(*results)
    print("VT PLAN DONE")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"vt: ERROR {error}")
        sys.exit(2)
