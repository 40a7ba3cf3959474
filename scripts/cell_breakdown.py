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
    ("clock tree buffer", r"^(clkbuf|clkload|clock_small|cts_)"),
    ("hold buffer", r"^hold\d"),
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
              "setup repair cell", "other new cell", "tap", "endcap", "fill", "macro"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


def read_lef_directions(paths):
    # Read pin directions and block masters from LEF
    directions = collections.defaultdict(dict)
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, blocks


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path, directions, blocks):
        self.masters = {}
        self.locations = {}
        self.pins = collections.defaultdict(dict)
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.directions = directions
        self.blocks = blocks
        with open(path) as handle:
            text = handle.read()

        # Read the components and their places
        start = text.index("\nCOMPONENTS")
        end = text.index("END COMPONENTS", start)
        component = re.compile(r"^\s*- (\S+) (\S+)(?:[^;]*?\( (-?\d+) (-?\d+) \))?", re.M)
        for match in component.finditer(text, start, end):
            name = unescape(match.group(1))
            self.masters[name] = match.group(2)
            if match.group(3) is not None:
                self.locations[name] = (int(match.group(3)), int(match.group(4)))

        # Read the port directions
        self.ports = {}
        start = text.find("\nPINS ")
        if start >= 0:
            end = text.index("END PINS", start)
            for statement in text[start:end].split(";"):
                match = re.search(r"- (\S+) .*?\+ DIRECTION (\w+)", statement, re.S)
                if match:
                    self.ports[unescape(match.group(1))] = match.group(2)
        self.units = 1000
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if units:
            self.units = int(units.group(1))

        # Read the signal nets, pin by pin
        start = text.find("\nNETS ")
        end = text.index("END NETS", start)
        for statement in text[start:end].split(";"):
            header = re.match(r"\s*(?:NETS \d+\s*)?- (\S+)", statement)
            if not header:
                continue
            net = unescape(header.group(1))
            body = statement[header.end():].split("+", 1)[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
                inst = unescape(inst)
                if inst == "PIN":
                    port = ("PIN", unescape(pin))
                    if self.ports.get(port[1], "INPUT") == "INPUT":
                        self.drivers[net] = port
                    else:
                        self.loads[net].append(port)
                    continue
                self.pins[inst][pin] = net
                if self.is_output(inst, pin):
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def is_output(self, inst, pin):
        master = self.masters.get(inst, "")
        direction = self.directions.get(master, {}).get(pin)
        if direction:
            return direction == "OUTPUT"
        return pin in OUTPUT_PINS


def kind_of(name, master, blocks, original=None):
    if master in blocks:
        return "macro"
    for kind, pattern in NAME_KINDS:
        if re.match(pattern, name):
            return kind
    for kind, pattern in MASTER_KINDS:
        if re.match(pattern, master):
            return kind
    if original is not None and name not in original:
        return "other new cell"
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
    holds = {name for name in layout.masters if kind_of(name, layout.masters[name], layout.blocks) == "hold buffer"}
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
                   if kind_of(name, layout.masters[name], layout.blocks) == kind and "A" in layout.pins[name]}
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


def main():
    parser = argparse.ArgumentParser(description="Count cells by kind across layout stages, and trace inserted buffers")
    parser.add_argument("folder", help="build folder of one level, with STAGE.def files")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and block LEF files")
    parser.add_argument("--stages", nargs="+", default=STAGES)
    parser.add_argument("--trace", default="", help="stage whose buffers are traced; default the last one")
    parser.add_argument("--stitch", default="5_stitch", help="stage whose scan links are compared with the traced one")
    parser.add_argument("--masters", type=int, default=12, help="master changes shown between stages")
    args = parser.parse_args()

    directions, blocks = read_lef_directions(args.lef)
    stages = [stage for stage in args.stages if os.path.exists(os.path.join(args.folder, stage + ".def"))]
    if not stages:
        print(f"cell breakdown FAILED: no stage DEF in {args.folder}")
        return 1
    counts = {}
    masters = {}
    layouts = {}
    trace = args.trace or stages[-1]
    original = None
    for stage in stages:
        print(f"reading {stage}.def", file=sys.stderr)
        layout = Layout(os.path.join(args.folder, stage + ".def"), directions, blocks)
        # Count cells that no rule names as synthesis logic only where the first stage read has them
        if original is None:
            original = set(layout.masters)
        counts[stage] = collections.Counter(kind_of(n, m, blocks, original) for n, m in layout.masters.items())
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
    if trace in layouts:
        scan_pairs = report_hold(layouts[trace], trace)
        report_scan_links(layouts[trace], trace, scan_pairs)
        report_repair(layouts[trace], trace)
    if args.stitch in layouts and args.stitch != trace:
        report_scan_links(layouts[args.stitch], args.stitch, [])
    return 0


if __name__ == "__main__":
    sys.exit(main())
