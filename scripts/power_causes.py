#!/usr/bin/env python3
# Power change by cause between two builds

import argparse
import collections
import re
import sys

RUNS = ("workload", "partial", "idle")
LOADS = {"workload": "full", "partial": "partial", "idle": "idle"}


def fail(message):
    print(f"causes: FAIL {message}")
    sys.exit(1)


def port_buffers(netlist):
    """Name each port buffer of the tile netlist as input or output, by the port on its pins."""
    print(f"causes: reading {netlist}")
    try:
        text = open(netlist).read()
    except OSError as error:
        fail(f"cannot read {netlist}: {error}")
    module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {netlist}")
    body = module.group(2)
    inputs = set()
    outputs = set()
    for direction, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]+\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            (inputs if direction == "input" else outputs).add(name.strip())
    kinds = {}
    for name, pins in re.findall(r"^\s*\w+\s+(port_buffer_\d+)\s*\((.*?)\);", body, re.M | re.S):
        nets = dict(re.findall(r"\.(\w+)\(\s*([^\s()]+?)(?:\[\d+\])?\s*\)", pins))
        if nets.get("A") in inputs:
            kinds[name] = "input port buffers"
        elif nets.get("Y") in outputs:
            kinds[name] = "output port buffers"
        else:
            fail(f"port buffer {name} meets no port of {netlist}")
    if not kinds:
        fail(f"no port buffer in {netlist}")
    return kinds


def kind(level, group, name, ports, computing):
    if level == "top":
        where = "top"
    elif level in computing:
        where = "computing tiles"
    else:
        where = "forwarding tiles"
    tile = "tiles" if level != "top" else "top"
    if name.startswith("spare_"):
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


def read_cells(folder, run, ports, computing):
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
        sums[kind(level, group, name.replace("\\", ""), ports, computing)] += watts
    if not sums:
        fail(f"{path} lists no cell")
    return sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="power folder of the earlier build")
    parser.add_argument("--base-tile", required=True, help="routed tile netlist of the earlier build")
    parser.add_argument("--new", required=True, help="power folder of the later build")
    parser.add_argument("--new-tile", required=True, help="routed tile netlist of the later build")
    parser.add_argument("--computing", nargs="+", required=True, help="tile instances that compute at partial load")
    args = parser.parse_args()

    totals = {}
    for tag, folder, netlist in (("base", args.base, args.base_tile), ("new", args.new, args.new_tile)):
        ports = port_buffers(netlist)
        for run in RUNS:
            totals[tag, run] = read_cells(folder, run, ports, set(args.computing))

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
