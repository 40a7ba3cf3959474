#!/usr/bin/env python3
# Floorplan and scan plan check

import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys

# Floorplan and scan plan of each level
PLAN = {
    "tile": {
        "design": "firebrat_tile",
        "utilization_pct": 58.0,
        "utilization_tolerance_pct": 3.0,
        "sides": {
            "west": ["in_valid", "in_data[*]", "in_credit"],
            "east": ["out_valid", "out_data[*]", "out_credit"],
            "south": ["clk_core", "rst_n", "cfg_*", "sts_busy", "scan_*"],
        },
        "facing_pairs": [("in_valid", "out_valid"), ("in_credit", "out_credit"), ("in_data[*]", "out_data[*]")],
        "die_um": (75.6, 75.6),
        "chains": 4,
        "chains_through_tiles": 0,
        "top_layer": "M6",
        "macro_orients": {"N", "FN"},
    },
    "top": {
        "design": "firebrat",
        "utilization_pct": None,
        "utilization_tolerance_pct": None,
        "sides": {
            "west": ["ing_*", "egr_*"],
            "south": ["reg_*", "clk_*", "rst_*", "scan_*"],
        },
        "upper_half": ["ing_*"],
        "lower_half": ["egr_*"],
        "facing_pairs": [],
        "die_um": (397.44, 181.44),
        # Chains 0 to 15 each run through two chains of one tile, and the flow stitches only the top's own
        "chains": 18,
        "chains_through_tiles": 16,
        "top_layer": "M7",
        "macro_orients": {"N", "FN"},
        "upper_tiles": ["u_tile_0", "u_tile_1", "u_tile_2", "u_tile_3"],
        "lower_tiles": ["u_tile_4", "u_tile_5", "u_tile_6", "u_tile_7"],
        "channel_um": 10.0,
    },
}

SPARE_PREFIX = "spare_"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
DEF_ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R90", "W": "R270", "FE": "MX90", "FW": "MY90"}


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        word = "PASS" if ok else "FAIL"
        print(f"{word}  {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# LEF reading
def read_lefs(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"no LEF file {path}")
        name = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    macros[name] = {"class": None, "subclass": None, "width": None, "height": None}
                elif name and words[0] == "CLASS" and len(words) > 1 and macros[name]["class"] is None:
                    macros[name]["class"] = words[1].rstrip(";")
                    if len(words) > 2 and words[2] != ";":
                        macros[name]["subclass"] = words[2].rstrip(";")
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    macros[name]["width"] = float(words[1])
                    macros[name]["height"] = float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


# DEF reading
def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"the DEF has no {section} section")
    body = match.group(1)
    return [statement.strip() for statement in body.split(";") if statement.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


CONNECTION = re.compile(r"\s*\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")


def net_connections(name, statement):
    # Read the connection list, which ends at the first net option
    # Routed wiring follows as ( x y ) points, which look like connections to a plain pattern.
    words = statement.split(None, 2)
    rest = words[2] if len(words) > 2 else ""
    connections = []
    while True:
        match = CONNECTION.match(rest)
        if not match:
            break
        connections.append((unescape(match.group(1)), match.group(2)))
        rest = rest[match.end():]
    if rest.strip() and not rest.lstrip().startswith("+"):
        raise Unreadable(f"net {name}: cannot read its connections at '{rest.strip()[:40]}'")
    return connections


def read_def(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no DEF file {path}")
    with open(path, errors="replace") as handle:
        text = handle.read()
    design = {}

    match = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not match:
        raise Unreadable("the DEF names no design")
    design["name"] = match.group(1)

    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise Unreadable("the DEF gives no distance units")
    dbu = float(match.group(1))

    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        raise Unreadable("the DEF has no rectangular DIEAREA")
    x0, y0, x1, y1 = (int(value) / dbu for value in match.groups())
    design["die"] = (x0, y0, x1, y1)

    # Rows give the core
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / dbu, int(y) / dbu, int(count_x), int(count_y), int(step_x) / dbu, int(step_y) / dbu))
    if not rows:
        raise Unreadable("the DEF has no rows")
    design["rows"] = rows

    # Components
    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        name, master = unescape(words[1]), words[2]
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if placed:
            components[name] = {"master": master, "x": int(placed.group(2)) / dbu,
                                "y": int(placed.group(3)) / dbu, "orient": placed.group(4)}
        else:
            components[name] = {"master": master, "x": None, "y": None, "orient": None}
    design["components"] = components

    # Pins
    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        name = unescape(words[1])
        use = re.search(r"\+ USE (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        pins[name] = {"use": use.group(1) if use else "SIGNAL",
                      "direction": direction.group(1) if direction else None,
                      "layers": layers,
                      "x": int(placed.group(2)) / dbu if placed else None,
                      "y": int(placed.group(3)) / dbu if placed else None}
    design["pins"] = pins

    # Nets as lists of (instance, pin), with PIN for ports
    nets = {}
    for statement in def_statements(text, "NETS"):
        words = statement.split()
        name = unescape(words[1])
        nets[name] = net_connections(name, statement)
    design["nets"] = nets

    # Check that every connection names a port or a component
    for name, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN" and instance not in components:
                raise Unreadable(f"net {name} connects pin {pin} of {instance}, which is no component")

    # Placement blockages
    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if match:
        for statement in match.group(1).split(";"):
            if "PLACEMENT" in statement and "SOFT" not in statement and "PARTIAL" not in statement:
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                    blockages.append(tuple(int(value) / dbu for value in box))
    design["blockages"] = blockages
    return design


# Settings reading
def read_settings(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no settings file {path}")
    script = (
        f"source {{{os.path.abspath(path)}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name]} continue\n"
        "  puts \"$name\\x1f[string map {\\n { }} [set $name]]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise Unreadable(f"tclsh could not read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        if "\x1f" in line:
            name, value = line.split("\x1f", 1)
            settings[name] = value.strip()
    return settings


def setting(settings, name, path):
    if name not in settings:
        raise Unreadable(f"{path} sets no {name}")
    return settings[name]


def tcl_list(value):
    result = subprocess.run(["tclsh"], input=f"foreach word {{{value}}} {{puts $word}}\n", capture_output=True, text=True)
    if result.returncode != 0:
        raise Unreadable(f"not a Tcl list: {value}")
    return result.stdout.splitlines()


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]")) for pattern in patterns)


# Checks
def check_utilization(report, design, lefs, plan, settings, settings_path):
    row_height = float(setting(settings, "row_height", settings_path))
    core_area = sum(count_x * step_x * count_y * row_height for x, y, count_x, count_y, step_x, step_y in design["rows"])

    # Count standard cells only
    # Macros stand where the rows are cut, and fill and decaps only take up what the cells left.
    cell_area = 0.0
    for name, component in design["components"].items():
        master = lefs[component["master"]]
        if master["class"] == "BLOCK" or master["subclass"] == "SPACER":
            continue
        cell_area += master["width"] * master["height"]
    utilization = 100.0 * cell_area / core_area
    target = plan["utilization_pct"]
    if target is None:
        report.item("utilization", True, f"{utilization:.1f}% of {core_area:.0f} um2 (no target at this level)")
        return
    tolerance = plan["utilization_tolerance_pct"]
    report.item("utilization", abs(utilization - target) <= tolerance,
                f"{utilization:.1f}% of {core_area:.0f} um2, planned {target:.0f}% +- {tolerance:.0f}")
    planned = float(setting(settings, "core_utilization", settings_path)) * 100.0
    report.item("utilization setting", abs(planned - target) < 0.05, f"core_utilization {planned:.1f}%, planned {target:.0f}%")


def check_placed(report, design, lefs):
    unplaced = [name for name, component in design["components"].items() if component["x"] is None]
    unknown = sorted({component["master"] for component in design["components"].values()
                      if component["master"] not in lefs or lefs[component["master"]]["width"] is None})
    report.item("masters", not unknown, f"{len(unknown)} masters without a LEF size" + (f": {', '.join(unknown[:5])}" if unknown else ""))
    report.item("placed", not unplaced, f"{len(unplaced)} of {len(design['components'])} instances unplaced"
                + (f": {', '.join(unplaced[:5])}" if unplaced else ""))
    if unknown or unplaced:
        raise Unreadable("the placement cannot be read further")


def check_die(report, design, plan):
    x0, y0, x1, y1 = design["die"]
    width, height = plan["die_um"]
    report.item("die outline", (x0, y0) == (0, 0) and abs(x1 - width) < 1e-3 and abs(y1 - height) < 1e-3,
                f"({x0:g}, {y0:g}) to ({x1:.3f}, {y1:.3f}), planned {width:.3f} x {height:.3f} um")


def check_keepouts(report, design, lefs, settings, settings_path):
    # Keep the core margin free
    rows = design["rows"]
    row_height = float(setting(settings, "row_height", settings_path))
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[4] for r in rows), max(r[1] + r[3] * row_height for r in rows))
    outside = []
    for name, component in design["components"].items():
        master = lefs[component["master"]]
        if master["class"] == "BLOCK":
            continue
        width, height = master["width"], master["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        if (component["x"] < core[0] - 1e-3 or component["y"] < core[1] - 1e-3
                or component["x"] + width > core[2] + 1e-3 or component["y"] + height > core[3] + 1e-3):
            outside.append(name)
    report.item("keep-out core margin", not outside,
                f"{len(outside)} cells outside the core ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f})"
                + (f": {', '.join(outside[:5])}" if outside else ""))

    # Keep cells out of hard blockages and macro halos
    halo = float(settings.get("macro_halo", "0"))
    boxes = [("blockage", box) for box in design["blockages"]]
    for name, component in design["components"].items():
        master = lefs[component["master"]]
        if master["class"] == "BLOCK":
            width, height = master["width"], master["height"]
            boxes.append((name, (component["x"] - halo, component["y"] - halo,
                                 component["x"] + width + halo, component["y"] + height + halo)))
    inside = []
    for name, component in design["components"].items():
        master = lefs[component["master"]]
        if master["class"] == "BLOCK":
            continue
        centre_x = component["x"] + master["width"] / 2
        centre_y = component["y"] + master["height"] / 2
        for owner, (bx0, by0, bx1, by1) in boxes:
            if bx0 < centre_x < bx1 and by0 < centre_y < by1:
                inside.append(f"{name} in {owner}")
                break
    report.item("keep-out blockages and halos", not inside,
                f"{len(inside)} cells inside {len(boxes)} blockages and macro halos of {halo:g} um"
                + (f": {', '.join(inside[:5])}" if inside else ""))


def pin_side(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": abs(pin["x"] - x0), "east": abs(x1 - pin["x"]), "south": abs(pin["y"] - y0), "north": abs(y1 - pin["y"])}
    side = min(distances, key=distances.get)
    return side if distances[side] < 0.5 else "inside"


def check_pins(report, design, plan):
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal_pins.items() if pin["x"] is None]
    report.item("pins placed", not unplaced, f"{len(unplaced)} of {len(signal_pins)} signal pins unplaced"
                + (f": {', '.join(sorted(unplaced)[:5])}" if unplaced else ""))
    if unplaced:
        raise Unreadable("pin sides cannot be judged")

    covered = set()
    for side, patterns in plan["sides"].items():
        names = sorted(name for name in signal_pins if matches(name, patterns))
        covered.update(names)
        wrong = [f"{name} ({pin_side(signal_pins[name], design['die'])})" for name in names
                 if pin_side(signal_pins[name], design["die"]) != side]
        report.item(f"pins {side}", bool(names) and not wrong,
                    f"{len(names) - len(wrong)} of {len(names)} pins of {' '.join(patterns)} on the {side} edge"
                    + (f"; elsewhere: {', '.join(wrong[:5])}" if wrong else ""))
    stray = sorted(set(signal_pins) - covered)
    report.item("pins planned", not stray, f"{len(stray)} signal pins belong to no planned edge"
                + (f": {', '.join(stray[:5])}" if stray else ""))

    # Align facing link pins
    for west, east in plan["facing_pairs"]:
        west_names = sorted(name for name in signal_pins if matches(name, [west]))
        misaligned = []
        for name in west_names:
            partner = name.replace(west.split("[")[0], east.split("[")[0], 1)
            if partner not in signal_pins or abs(signal_pins[partner]["y"] - signal_pins[name]["y"]) > 1e-3:
                misaligned.append(name)
        report.item(f"pins facing {west} {east}", bool(west_names) and not misaligned,
                    f"{len(west_names) - len(misaligned)} of {len(west_names)} at equal heights"
                    + (f"; not: {', '.join(misaligned[:5])}" if misaligned else ""))

    # Keep ingress above egress at the top
    die = design["die"]
    middle = (die[1] + die[3]) / 2
    for key, above in (("upper_half", True), ("lower_half", False)):
        patterns = plan.get(key)
        if not patterns:
            continue
        names = [name for name in signal_pins if matches(name, patterns)]
        wrong = [name for name in names if (signal_pins[name]["y"] > middle) != above]
        report.item(f"pins {key.replace('_', ' ')}", bool(names) and not wrong,
                    f"{len(names) - len(wrong)} of {len(names)} pins of {' '.join(patterns)} in the {key.replace('_', ' ')}"
                    + (f"; not: {', '.join(sorted(wrong)[:5])}" if wrong else ""))


def check_macros(report, design, lefs, plan):
    blocks = {name: component for name, component in design["components"].items() if lefs[component["master"]]["class"] == "BLOCK"}
    wrong = [f"{name} {DEF_ORIENT_NAMES.get(component['orient'], component['orient'])}" for name, component in blocks.items()
             if component["orient"] not in plan["macro_orients"]]
    report.item("macro orientation", not wrong, f"{len(blocks) - len(wrong)} of {len(blocks)} macros R0 or MY"
                + (f"; not: {', '.join(sorted(wrong)[:5])}" if wrong else ""))

    upper, lower = plan.get("upper_tiles"), plan.get("lower_tiles")
    if not upper:
        return
    missing = [name for name in upper + lower if name not in blocks]
    report.item("tiles present", not missing, f"{8 - len(missing)} of 8 tile instances"
                + (f"; missing: {', '.join(missing)}" if missing else ""))
    if missing:
        return

    # Upper row west to east in R0, lower row east to west in MY
    upper_ok = all(blocks[name]["orient"] == "N" for name in upper)
    lower_ok = all(blocks[name]["orient"] == "FN" for name in lower)
    report.item("tile orientation", upper_ok and lower_ok, "upper row R0, lower row MY"
                if upper_ok and lower_ok else "the rows are not R0 above and MY below")
    upper_x = [blocks[name]["x"] for name in upper]
    lower_x = [blocks[name]["x"] for name in lower]
    rows_ok = min(blocks[name]["y"] for name in upper) > max(blocks[name]["y"] for name in lower)
    order_ok = upper_x == sorted(upper_x) and lower_x == sorted(lower_x, reverse=True)
    report.item("tile order", rows_ok and order_ok, "tiles 0 to 3 west to east above tiles 4 to 7 east to west"
                if rows_ok and order_ok else "the ring order of the tile rows is broken")

    # Bound the channels between neighbouring tiles
    gaps = []
    for row in (upper, lower):
        ordered = sorted(row, key=lambda name: blocks[name]["x"])
        for left, right in zip(ordered, ordered[1:]):
            width = lefs[blocks[left]["master"]]["width"]
            gaps.append((f"{left}-{right}", blocks[right]["x"] - blocks[left]["x"] - width))
    for top_tile, bottom_tile in zip(sorted(upper, key=lambda n: blocks[n]["x"]), sorted(lower, key=lambda n: blocks[n]["x"])):
        height = lefs[blocks[bottom_tile]["master"]]["height"]
        gaps.append((f"{bottom_tile}-{top_tile}", blocks[top_tile]["y"] - blocks[bottom_tile]["y"] - height))
    wide = [f"{name} {gap:.2f} um" for name, gap in gaps if gap > plan["channel_um"] + 1e-3 or gap < 0]
    report.item("tile channels", not wide, f"{len(gaps)} channels, widest {max(gap for _, gap in gaps):.2f} um, at most {plan['channel_um']:g} um"
                + (f"; out of range: {', '.join(wide)}" if wide else ""))


def trace_chain(design, lefs, start_port, loads, drivers_of, not_last):
    # Follow a chain from its input port through buffers, scan flops and tile scan pins
    components = design["components"]
    flops = []
    tile_chains = []
    last = None
    net = start_port
    visited = set()
    while True:
        if net in visited:
            raise Unreadable(f"chain from {start_port} loops at net {net}")
        visited.add(net)
        frontier = [net]
        found = []
        seen_nets = set()
        while frontier:
            current = frontier.pop()
            if current in seen_nets:
                continue
            seen_nets.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin))
                    continue
                master = components[instance]["master"]
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", instance))
                elif master.startswith(("BUF", "INV", "CKINV", "HB")) and pin == "A":
                    output = drivers_of.get((instance, "Y"))
                    if output:
                        frontier.append(output)
                elif lefs[master]["class"] == "BLOCK" and pin.startswith("scan_in"):
                    found.append(("block", (instance, pin)))
        if len(found) != 1:
            what = ", ".join(str(item[1]) for item in found[:4]) or "nothing"
            raise Unreadable(f"chain from {start_port}: net {net} leads to {len(found)} scan elements ({what})")
        kind, item = found[0]
        if kind == "port":
            if last and matches(last, not_last):
                raise Unreadable(f"chain from {start_port} ends on {last}, a synchronizer's first stage")
            return item, flops, tile_chains
        if kind == "flop":
            flops.append(item)
            last = item
            net = drivers_of.get((item, "QN")) or drivers_of.get((item, "Q"))
        else:
            instance, pin = item
            tile_chains.append(item)
            last = f"{instance} {pin}"
            net = drivers_of.get((instance, pin.replace("scan_in", "scan_out")))
        if net is None:
            raise Unreadable(f"chain from {start_port} stops at {last}, whose output drives no net")


def check_chains(report, design, lefs, plan, settings, settings_path):
    # Read the chains that the flow stitches, clock by clock
    words = tcl_list(setting(settings, "scan_chains", settings_path))
    stitched = []
    for index in range(1, len(words), 2):
        stitched += tcl_list(words[index])
    if len(words) % 2 or not all(re.fullmatch(r"\d+", chain) for chain in stitched):
        raise Unreadable(f"scan_chains in {settings_path} is no list of clocks and chain numbers")
    stitched = [int(chain) for chain in stitched]
    planned = plan["chains"] - plan["chains_through_tiles"]
    valid = len(set(stitched)) == len(stitched) and all(chain < plan["chains"] for chain in stitched)
    report.item("chains setting", len(stitched) == planned and valid,
                f"{len(stitched)} chains stitched by the flow ({' '.join(map(str, stitched))}), {planned} planned"
                f" of {plan['chains']}, {plan['chains_through_tiles']} of them through the tiles")
    not_last = tcl_list(settings.get("scan_not_last", ""))

    # Index nets by their loads and drivers
    loads = {}
    drivers_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            loads.setdefault(net, []).append((instance, pin))
            if instance != "PIN":
                drivers_of[(instance, pin)] = net
    inputs = sorted((name for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)),
                    key=lambda name: int(re.search(r"\d+", name).group()))
    report.item("chain ports", len(inputs) == plan["chains"], f"{len(inputs)} scan inputs, {plan['chains']} planned")

    # Trace each chain from its port
    on_chain = set()
    tiles_on_chain = set()
    through_tiles = set()
    for port in inputs:
        number = int(re.search(r"\d+", port).group())
        net = next((name for name, connections in design["nets"].items() if ("PIN", port) in connections), None)
        if net is None:
            report.item(f"chain {port}", False, "the port drives no net")
            continue
        try:
            end, flops, tile_chains = trace_chain(design, lefs, net, loads, drivers_of, not_last)
        except Unreadable as reason:
            report.item(f"chain {port}", False, str(reason))
            continue
        expected = port.replace("scan_in", "scan_out")
        on_chain.update(flops)
        tiles_on_chain.update(tile_chains)
        if tile_chains:
            through_tiles.add(number)
        report.item(f"chain {port}", end == expected and bool(flops or tile_chains),
                    f"{len(flops)} flops and {len(tile_chains)} tile chains to {end}")

    # Compare the chains through tiles with the setting
    unstitched = set(range(plan["chains"])) - set(stitched)
    wrong = sorted(through_tiles ^ unstitched)
    if plan["chains_through_tiles"] or through_tiles or unstitched:
        report.item("chains through tiles", not wrong and len(through_tiles) == plan["chains_through_tiles"],
                    f"{len(through_tiles)} chains through tiles, {plan['chains_through_tiles']} planned"
                    + (f"; against the setting: {' '.join(map(str, wrong))}" if wrong else ""))

    # Put every tile chain on a top chain
    tile_inputs = {(instance, pin) for connections in design["nets"].values() for instance, pin in connections
                   if instance != "PIN" and lefs[design["components"][instance]["master"]]["class"] == "BLOCK"
                   and pin.startswith("scan_in")}
    if tile_inputs or plan["chains_through_tiles"]:
        missed = sorted(f"{instance} {pin}" for instance, pin in tile_inputs - tiles_on_chain)
        report.item("tile chains on chains", bool(tile_inputs) and not missed,
                    f"{len(tile_inputs & tiles_on_chain)} of {len(tile_inputs)} tile scan inputs on a chain"
                    + (f"; off chain: {', '.join(missed[:5])}" if missed else ""))

    # Leave out spare flops whose clock pin is on a tie cell, since they hold no state until a metal-only change
    tie_nets = {net for net, connections in design["nets"].items()
                if any(instance != "PIN" and design["components"][instance]["master"].startswith("TIE")
                       for instance, pin in connections)}
    spares = {name for name, component in design["components"].items()
              if name.startswith(SPARE_PREFIX) and drivers_of.get((name, "CLK")) in tie_nets}
    scan_flops = {name for name, component in design["components"].items()
                  if component["master"].startswith("SDF") and name not in spares}
    plain_flops = {name for name, component in design["components"].items()
                   if component["master"].startswith("DFF") and name not in spares}
    missed = sorted(scan_flops - on_chain)
    report.item("flops on chains", not missed and not plain_flops,
                f"{len(on_chain)} of {len(scan_flops)} scan flops on a chain, {len(plain_flops)} flops without scan,"
                f" {len(spares)} spare flops with tied clocks left out"
                + (f"; off chain: {', '.join(missed[:5])}" if missed else ""))


def check_layers(report, design, plan, settings, settings_path):
    layers = setting(settings, "routing_layers", settings_path)
    top = layers.split("-")[-1]
    report.item("routing layers setting", top == plan["top_layer"], f"{layers}, planned up to {plan['top_layer']}")
    limit = LAYER_ORDER.index(plan["top_layer"])
    high = sorted(name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")
                  and any(layer not in LAYER_ORDER or LAYER_ORDER.index(layer) > limit for layer in pin["layers"]))
    report.item("pin layers", not high, f"{len(high)} signal pins above {plan['top_layer']}"
                + (f": {', '.join(high[:5])}" if high else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design and the flow's settings to the floorplan and scan plan.")
    parser.add_argument("--level", choices=sorted(PLAN), required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="placed design")
    parser.add_argument("--settings", required=True, help="the flow's settings for this level")
    parser.add_argument("--lef", action="append", default=[], help="LEF files; default: the platform's")
    arguments = parser.parse_args()
    plan = PLAN[arguments.level]
    report = Report()
    print(f"floorplan check of {arguments.def_path} against the {arguments.level} plan and {arguments.settings}", flush=True)

    # Read the views, the design and the settings
    try:
        lef_paths = arguments.lef
        if not lef_paths:
            platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
            lef_paths = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
        lefs = read_lefs(lef_paths)
        design = read_def(arguments.def_path)
        settings = read_settings(arguments.settings)
        report.item("design", design["name"] == plan["design"], f"{design['name']}, planned {plan['design']}")
        check_placed(report, design, lefs)
    except Exception as error:
        report.item("read", False, str(error) if isinstance(error, Unreadable) else f"stopped by {type(error).__name__}: {error}")
        checks = []
    else:
        checks = [
            lambda: check_die(report, design, plan),
            lambda: check_utilization(report, design, lefs, plan, settings, arguments.settings),
            lambda: check_keepouts(report, design, lefs, settings, arguments.settings),
            lambda: check_pins(report, design, plan),
            lambda: check_macros(report, design, lefs, plan),
            lambda: check_chains(report, design, lefs, plan, settings, arguments.settings),
            lambda: check_layers(report, design, plan, settings, arguments.settings),
        ]

    # Run each check on its own, so that one unreadable setting hides no other result
    for check in checks:
        try:
            check()
        except Exception as error:
            report.item("read", False, str(error) if isinstance(error, Unreadable) else f"stopped by {type(error).__name__}: {error}")

    print(f"{report.passed} passed, {report.failed} failed", flush=True)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
