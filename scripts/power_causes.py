#!/usr/bin/env python3
# Power change by cause between two builds

import argparse
import collections
import re
import sys

RUNS = ("workload", "partial", "idle")
LOADS = {"workload": "full", "partial": "partial", "idle": "idle"}
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)")


def fail(message):
    print(f"causes: FAIL {message}")
    sys.exit(1)


def read_module(netlist):
    """Read the ports of a routed netlist and its cells, each with its master and the net on each pin."""
    print(f"causes: reading {netlist}")
    try:
        text = open(netlist).read()
    except OSError as error:
        fail(f"cannot read {netlist}: {error}")
    module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {netlist}")
    body = module.group(2)
    ports = {"input": set(), "output": set()}
    for direction, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]+\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports[direction].add(name.strip())
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        cells[name.strip().lstrip("\\")] = (master, {pin: net.strip() for pin, net in CONNECTION.findall(pins)})
    return ports, cells


def port_buffers(netlist, ports, cells):
    """Name each port buffer of the tile netlist as input or output, by the port on its pins."""
    kinds = {}
    for name, (master, nets) in cells.items():
        if not re.fullmatch(r"port_buffer_\d+", name):
            continue
        if re.sub(r"\[\d+\]$", "", nets.get("A", "")) in ports["input"]:
            kinds[name] = "input port buffers"
        elif re.sub(r"\[\d+\]$", "", nets.get("Y", "")) in ports["output"]:
            kinds[name] = "output port buffers"
        else:
            fail(f"port buffer {name} meets no port of {netlist}")
    if not kinds:
        fail(f"no port buffer in {netlist}")
    return kinds


def idle_spares(netlist, ports, cells):
    """Find the spare cells of a netlist that wait unused: every input on a tie net and no output with a load."""
    tie_nets = {net for master, nets in cells.values() if master.startswith("TIE") for net in nets.values() if net}
    loads = collections.Counter(net for master, nets in cells.values() for pin, net in nets.items()
                                if net and pin not in OUTPUT_PINS)
    spares = set()
    idle = set()
    ties = 0
    for name, (master, nets) in cells.items():
        if not name.startswith("spare_"):
            continue
        spares.add(name)
        if master.startswith("TIE"):
            ties += 1
            idle.add(name)
            continue
        tied = all(net in tie_nets for pin, net in nets.items() if pin not in OUTPUT_PINS)
        driving = any(net and (loads[net] or net in ports["output"]) for pin, net in nets.items() if pin in OUTPUT_PINS)
        if tied and not driving:
            idle.add(name)
    logic = len(spares) - ties
    print(f"causes: {netlist}: {len(idle) - ties} of {logic} spare logic cells unused, "
          f"{len(spares) - len(idle)} in use and counted by function, {ties} spare tie cells")
    return spares, idle


def kind(level, group, name, ports, spares, computing):
    if level == "top":
        where = "top"
    elif level in computing:
        where = "computing tiles"
    else:
        where = "forwarding tiles"
    tile = "tiles" if level != "top" else "top"
    if name.startswith("spare_"):
        netlist, every, idle = spares["top" if level == "top" else "tile"]
        if name not in every:
            fail(f"spare cell {name} of {level} is not in {netlist}")
        if name in idle:
            return tile, "spare cells"
    if group == "clock":
        return tile, "clock buffers and gates"
    if name.startswith("hold"):
        return tile, "hold buffers"
    if name.startswith("port_buffer_"):
        if level == "top":
            return tile, "port buffers"
        if name not in ports:
            fail(f"port buffer {name} is not in the tile netlist")
        return tile, ports[name]
    return where, "registers and logic"


def read_cells(folder, run, ports, spares, computing):
    path = f"{folder}/{run}.cells.txt"
    print(f"causes: reading {path}")
    sums = collections.defaultdict(float)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith(f"cells of run {run}:"):
        fail(f"{path} does not begin with the title of run {run}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 5:
            fail(f"{path} line {number} is not level, group, cell, name and power: {line!r}")
        level, group, _, name, power = fields
        try:
            watts = float(power)
        except ValueError:
            fail(f"{path} line {number} has no power: {line!r}")
        if group == "macro":
            continue
        if level != "top":
            name = name[len(level) + 1:]
        sums[kind(level, group, name.replace("\\", ""), ports, spares, computing)] += watts
    if not sums:
        fail(f"{path} lists no cell")
    return sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="power folder of the earlier build")
    parser.add_argument("--base-tile", required=True, help="routed tile netlist of the earlier build")
    parser.add_argument("--base-top", required=True, help="routed top netlist of the earlier build")
    parser.add_argument("--new", required=True, help="power folder of the later build")
    parser.add_argument("--new-tile", required=True, help="routed tile netlist of the later build")
    parser.add_argument("--new-top", required=True, help="routed top netlist of the later build")
    parser.add_argument("--computing", nargs="+", required=True, help="tile instances that compute at partial load")
    args = parser.parse_args()

    # Read both builds' netlists before their cell lists
    netlists = {}
    for tag, tile_netlist, top_netlist in (("base", args.base_tile, args.base_top), ("new", args.new_tile, args.new_top)):
        tile_ports, tile_cells = read_module(tile_netlist)
        ports = port_buffers(tile_netlist, tile_ports, tile_cells)
        spares = {"tile": (tile_netlist, *idle_spares(tile_netlist, tile_ports, tile_cells)),
                  "top": (top_netlist, *idle_spares(top_netlist, *read_module(top_netlist)))}
        netlists[tag] = (ports, spares)

    totals = {}
    for tag, folder in (("base", args.base), ("new", args.new)):
        for run in RUNS:
            totals[tag, run] = read_cells(folder, run, *netlists[tag], set(args.computing))

    keys = sorted(set(key for sums in totals.values() for key in sums))
    print("causes: change from the earlier build, mW at the reports' corner")
    print(f"{'level':18s} {'cells':26s} " + " ".join(f"{LOADS[run]:>9s}" for run in RUNS)
          + " " + " ".join(f"{'was ' + LOADS[run]:>13s}" for run in RUNS))
    for key in keys:
        changes = [(totals["new", run][key] - totals["base", run][key]) * 1e3 for run in RUNS]
        before = [totals["base", run][key] * 1e3 for run in RUNS]
        print(f"{key[0]:18s} {key[1]:26s} " + " ".join(f"{value:+9.3f}" for value in changes)
              + " " + " ".join(f"{value:13.3f}" for value in before))
    for run in RUNS:
        base = sum(totals["base", run].values()) * 1e3
        new = sum(totals["new", run].values()) * 1e3
        print(f"causes: {LOADS[run]}{'' if run == 'idle' else ' load'} {base:.3f} to {new:.3f} mW, {new - base:+.3f}")
    partial = {tag: sum(totals[tag, "partial"].values()) for tag in ("base", "new")}
    full = {tag: sum(totals[tag, "workload"].values()) for tag in ("base", "new")}
    print(f"causes: partial load {100 * partial['base'] / full['base']:.2f}% to {100 * partial['new'] / full['new']:.2f}% of full load")


if __name__ == "__main__":
    main()
