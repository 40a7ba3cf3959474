#!/usr/bin/env python3
# Hand-off intake check

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

TOP = "firebrat"
TILE = "firebrat_tile"
SRAM = "fakeregfile_128x64"
LEVELS = [TILE, TOP]
MODES = ["", "_shift"]
TIMING_CORNERS = ["ss", "ff"]
VIEW_CORNERS = ["ss", "tt", "ff"]
TIMING_KINDS = ["setup", "hold", "clock_to_output_max", "clock_to_output_min"]
MACRO_COUNTS = {TILE: 8, SRAM: 6}

# A port figure of the view may differ from the netlist's by 5 ps, half the hold uncertainty. Without driving
# cells the two agree within 1 ps, the view's table interpolation. The views are written without the SDC's
# driving cells, so here a port's driver sees the view's lumped pin load instead of the routed port net,
# which moves the figures by up to about 3 ps.
TOLERANCE_PS = 5.0

# A port delay's reference pin in a written SDC
REFERENCE_PIN = re.compile(r" -reference_pin \[get_pins \{[^}]*\}\]")

# The views read back must give sign-off's worst slacks within this, in each mode and at each timing corner
SIGNOFF_TOLERANCE_PS = 2.0

# Commands whose arguments name files
FILE_COMMANDS = {"source", "read_sdc", "open", "load", "exec", "cd", "glob", "file", "package", "read_liberty",
                 "read_verilog", "read_spef", "read_lef", "read_def", "read_db", "read_vcd", "read_saif"}

# Place a GDS instance within one database unit of the DEF
PLACE_TOLERANCE_UM = 0.001

# DEF orientation as KLayout's rotation and mirror codes
ORIENTATIONS = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FE": 5, "FN": 6, "FW": 7}


class Findings:
    def __init__(self):
        self.misses = []

    def miss(self, section, text):
        self.misses.append(f"{section}: {text}")
        print(f"  MISS {text}", flush=True)


def say(text):
    print(text, flush=True)


def bus_bits(name, first, last):
    step = 1 if last >= first else -1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


# Read a Liberty view's cell, its pins by direction, its supply pins and its bus ranges
def read_liberty(path):
    cell = None
    pins = {}
    supplies = set()
    types = {}
    buses = {}
    stack = []
    header = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    attribute = re.compile(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    with open(path) as source:
        for line in source:
            text = line.strip()
            opened = header.match(text)
            if opened:
                stack.append(opened.groups())
                group, name = opened.groups()
                if group == "cell":
                    if cell is not None:
                        raise ValueError(f"{path} holds more than one cell")
                    cell = name
                elif group == "pg_pin":
                    supplies.add(name)
                elif group == "bus":
                    buses[name] = {"bits": []}
            else:
                found = attribute.match(text)
                if found and stack:
                    key, value = found.groups()
                    group, name = stack[-1]
                    if group == "type":
                        types.setdefault(name, {})[key] = value
                    elif group == "bus" and key in ("bus_type", "direction"):
                        buses[name][key] = value
                    elif group == "pin" and key == "direction" and len(stack) >= 2 and stack[1][0] == "cell":
                        pins[name] = value
                        if len(stack) >= 3 and stack[-2][0] == "bus":
                            buses[stack[-2][1]]["bits"].append(name)
            for _ in range(text.count("}")):
                if stack:
                    stack.pop()
    if cell is None:
        raise ValueError(f"{path} holds no cell")

    # Give each bus its range, and its bits where the view lists none
    ranges = {}
    for name, bus in buses.items():
        kind = types.get(bus.get("bus_type"), {})
        if "bit_from" not in kind or "bit_to" not in kind:
            raise ValueError(f"{path}: bus {name} has no range")
        ranges[name] = (int(kind["bit_from"]), int(kind["bit_to"]))
        if not bus["bits"]:
            for bit in bus_bits(name, *ranges[name]):
                pins[bit] = bus["direction"]
    return cell, pins, supplies, ranges


# Read a LEF's macros: size, origin and pins with direction, use and shapes
def read_lef(path):
    macros = {}
    macro = pin = None
    section = None
    layer = None
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and section == "pin":
                values = [float(word) for word in words[-4:]]
                pin["shapes"].append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                              max(values[0], values[2]), max(values[1], values[3]))))
            elif keyword == "POLYGON" and section == "pin":
                values = [float(word) for word in words[1:]]
                xs, ys = values[0::2], values[1::2]
                pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif keyword == "END" and len(words) == 2:
                if pin is not None and section == "pin" and words[1] in macro["pins"]:
                    pin = None
                    section = None
                elif words[1] == macro["name"]:
                    macro = None
            elif keyword == "END" and section == "obs":
                section = None
    return macros


# Read a netlist module's ports, bus bits listed one by one
def read_netlist_ports(path, module):
    ports = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    with open(path) as source:
        for line in source:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            if line.strip().startswith("endmodule"):
                break
            found = declaration.match(line)
            if not found:
                continue
            direction, first, last, names = found.groups()
            for name in names.split(","):
                name = name.strip().lstrip("\\")
                if first is None:
                    ports[name] = direction
                else:
                    for bit in bus_bits(name, int(first), int(last)):
                        ports[bit] = direction
    if not ports:
        raise ValueError(f"{path} has no module {module} with ports")
    return ports


# Read the kit's layer map: LEF layer name to its GDS layer, label and pin datatypes
def read_layer_map(path):
    layers = collections.defaultdict(dict)
    text = Path(path).read_text()
    for name, purpose, number, datatype in re.findall(r"'(\w+)(?:\.(\w+))? : (\d+)/(\d+)'", text):
        layers[name][purpose or "DRAWING"] = (int(number), int(datatype))
    return layers


def direction_word(direction):
    return {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}.get(direction.lower(), direction.upper())


# Compare two pin maps by name and direction
def compare_pins(findings, section, left_name, left, right_name, right):
    only_left = sorted(set(left) - set(right))
    only_right = sorted(set(right) - set(left))
    turned = sorted(name for name in set(left) & set(right)
                    if direction_word(left[name]) != direction_word(right[name]))
    for name in only_left:
        findings.miss(section, f"{name} is in {left_name} but not in {right_name}")
    for name in only_right:
        findings.miss(section, f"{name} is in {right_name} but not in {left_name}")
    for name in turned:
        findings.miss(section, f"{name} is {left[name]} in {left_name} and {right[name]} in {right_name}")
    result = "agree" if not (only_left or only_right or turned) else "differ"
    say(f"  {left_name} against {right_name}: {len(left)} and {len(right)} pins, {result}")


# Check each level's Liberty, LEF, netlist and GDS against each other
def check_views(arguments, findings):
    import klayout.db as db

    layers = read_layer_map(arguments.layer_map)
    for level in arguments.levels:
        say(f"views: {level}")
        section = f"views {level}"
        folder = Path(arguments.handoff) / level
        macros = read_lef(folder / f"{level}.lef")
        if level not in macros:
            findings.miss(section, f"{level}.lef has no macro {level}")
            continue
        macro = macros[level]
        lef_signals = {name: pin["direction"] for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        lef_supplies = {name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}

        # Compare Liberty at each corner with the LEF
        for corner in VIEW_CORNERS:
            view = f"{level}_{corner}.lib"
            cell, pins, supplies, _ = read_liberty(folder / view)
            if cell != level:
                findings.miss(section, f"{view} describes {cell}, not {level}")
            compare_pins(findings, section, view, pins, f"{level}.lef", lef_signals)
            if supplies != lef_supplies:
                findings.miss(section, f"{view} has supplies {sorted(supplies)}, {level}.lef {sorted(lef_supplies)}")

        # Compare both netlists' ports with the LEF
        for netlist in (f"{level}.v", f"{level}_physical.v"):
            ports = read_netlist_ports(folder / netlist, level)
            compare_pins(findings, section, netlist, ports, f"{level}.lef", lef_signals)

        # Compare the LEF's outline with the GDS top cell
        layout = db.Layout()
        layout.read(str(folder / f"{level}.gds"))
        top = layout.cell(level)
        if top is None:
            findings.miss(section, f"{level}.gds has no cell {level}")
            continue
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [level]:
            findings.miss(section, f"{level}.gds has top cells {tops}")
        width, height = macro["size"]
        origin_x, origin_y = macro["origin"]
        outline = db.DBox(-origin_x, -origin_y, width - origin_x, height - origin_y)
        box = top.dbbox()
        gap = max(abs(box.left - outline.left), abs(box.bottom - outline.bottom),
                  abs(box.right - outline.right), abs(box.top - outline.top))
        say(f"  outline: LEF {outline}, GDS {box}, largest edge gap {gap * 1000:.1f} nm")
        if gap > PLACE_TOLERANCE_UM / 2:
            findings.miss(section, f"{level}.gds top cell spans {box}, the LEF {outline}")

        # Gather the GDS labels and pin shapes by layer
        labels = collections.defaultdict(list)
        pin_shapes = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in top.shapes(index).each(db.Shapes.STexts):
                labels[shape.text_string].append(((info.layer, info.datatype), shape.text_dpos))
            pin_shapes[(info.layer, info.datatype)] = db.Region(top.shapes(index))

        # Find each LEF pin's label inside its shapes, and each signal shape among the GDS pin shapes
        placed = moved = 0
        for name, pin in sorted(macro["pins"].items()):
            if name not in labels:
                findings.miss(section, f"{name} of {level}.lef has no label in {level}.gds")
                continue
            inside = []
            for (layer_number, datatype), position in labels[name]:
                for layer, (left, bottom, right, top_edge) in pin["shapes"]:
                    purposes = layers.get(layer, {})
                    keys = {purposes.get("LABEL"), purposes.get("PIN"), purposes.get("DRAWING")}
                    if (layer_number, datatype) in keys and left <= position.x <= right and bottom <= position.y <= top_edge:
                        inside.append(name)
            if not inside:
                findings.miss(section, f"{name}: no label in {level}.gds lies on its LEF shapes "
                                       f"(labels at {[str(position) for _, position in labels[name]]})")
                moved += 1
                continue
            if pin["use"] in ("POWER", "GROUND"):
                placed += 1
                continue
            for layer, (left, bottom, right, top_edge) in pin["shapes"]:
                pin_key = layers.get(layer, {}).get("PIN")
                region = pin_shapes.get(pin_key)
                target = db.Region(db.Box(round(left / layout.dbu), round(bottom / layout.dbu),
                                          round(right / layout.dbu), round(top_edge / layout.dbu)))
                if region is None or not (target - region).is_empty():
                    findings.miss(section, f"{name}: LEF shape {layer} {left} {bottom} {right} {top_edge} is not a pin shape in {level}.gds")
                    moved += 1
                    break
            else:
                placed += 1
        lef_names = set(macro["pins"])
        strays = sorted(name for name in labels if name not in lef_names)
        for name in strays:
            findings.miss(section, f"label {name} in {level}.gds is no pin of {level}.lef")
        say(f"  pins: {placed} of {len(macro['pins'])} LEF pins found on their GDS labels and shapes, "
            f"{moved} off their shapes, {len(strays)} stray labels")


# Read the placed components of the given masters from a DEF
def read_def_components(path, masters):
    scale = None
    components = []
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = pattern.match(line)
                if found and found.group(2) in masters:
                    name, master, x, y, orientation = found.groups()
                    components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orientation))
    if scale is None:
        raise ValueError(f"{path} has no UNITS")
    return components


# Check the top GDS's macro instances against the routed floorplan
def check_placement(arguments, findings):
    import klayout.db as db

    section = "placement"
    say(f"placement: {TOP}.gds against {arguments.floorplan_def}")
    folder = Path(arguments.handoff)
    outlines = {TILE: read_lef(folder / TILE / f"{TILE}.lef")[TILE]}
    outlines[SRAM] = read_lef(arguments.sram_lef)[SRAM]
    expected = read_def_components(arguments.floorplan_def, set(MACRO_COUNTS))

    layout = db.Layout()
    layout.read(str(folder / TOP / f"{TOP}.gds"))
    top = layout.cell(TOP)
    placed = collections.defaultdict(list)
    for instance in top.each_inst():
        if instance.cell.name in MACRO_COUNTS:
            if instance.is_regular_array():
                findings.miss(section, f"{instance.cell.name} is placed as an array")
            placed[instance.cell.name].append(instance.dcplx_trans)

    # Count each macro's instances in the DEF and the GDS
    for master, count in MACRO_COUNTS.items():
        in_def = sum(1 for component in expected if component[1] == master)
        in_gds = len(placed[master])
        say(f"  {master}: {in_gds} in {TOP}.gds, {in_def} in the DEF, {count} in the floorplan")
        if in_gds != count or in_def != count:
            findings.miss(section, f"{master}: {in_gds} instances in the GDS and {in_def} in the DEF, not {count}")

    # Match each DEF component to a GDS instance of the same master, place and orientation
    for name, master, x, y, orientation in sorted(expected):
        width, height = outlines[master]["size"]
        origin_x, origin_y = outlines[master]["origin"]
        rotation, mirror = ORIENTATIONS[orientation] % 4, ORIENTATIONS[orientation] >= 4
        turn = db.DTrans(rotation, mirror, 0.0, 0.0)
        corner = (turn * db.DBox(-origin_x, -origin_y, width - origin_x, height - origin_y)).p1
        wanted = db.DCplxTrans(db.DTrans(rotation, mirror, x - corner.x, y - corner.y))
        matches = [trans for trans in placed[master]
                   if trans.rot() == wanted.rot() and trans.is_mirror() == wanted.is_mirror()
                   and abs(trans.mag - 1.0) < 1e-9
                   and (trans.disp - wanted.disp).abs() <= PLACE_TOLERANCE_UM]
        if matches:
            placed[master].remove(matches[0])
            say(f"  {name:40s} {master:20s} {orientation:2s} at ({x:.3f}, {y:.3f}): found as {matches[0]}")
        else:
            findings.miss(section, f"{name} ({master}) at ({x:.3f}, {y:.3f}) {orientation}: no GDS instance at {wanted}")
    for master, left in placed.items():
        for trans in left:
            findings.miss(section, f"{master} in {TOP}.gds at {trans} has no DEF component")


# Write a netlist that holds the level's own view as one instance, with every pin on a port of its name
def write_view_wrapper(view, path):
    cell, pins, _, ranges = read_liberty(view)
    declared = []
    for name, (first, last) in sorted(ranges.items()):
        direction = pins[bus_bits(name, first, last)[0]]
        declared.append((direction, f"[{first}:{last}] ", name))
    in_buses = {bit for name, bounds in ranges.items() for bit in bus_bits(name, *bounds)}
    for name, direction in sorted(pins.items()):
        if name not in in_buses:
            declared.append((direction, "", name))
    lines = [f"module {cell}_view ({', '.join(name for _, _, name in declared)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in declared]
    lines.append(f"  {cell} view ({', '.join(f'.{name}({name})' for _, _, name in declared)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# Run one timing session and return its figures
def run_session(arguments, level, corner, kind):
    handoff = Path(arguments.handoff).resolve()
    folder = handoff / level
    work = Path(arguments.work).resolve()
    figures = work / f"{level}_{corner}_{kind}.tsv"
    log = work / f"{level}_{corner}_{kind}.log"
    figures.unlink(missing_ok=True)
    corner_libs = {"ss": arguments.libs_ss, "ff": arguments.libs_ff}[corner]
    macro_libs = [str(handoff / TILE / f"{TILE}_{corner}.lib"), arguments.sram_lib] if level == TOP else []
    environment = dict(os.environ, DESIGN=level, CORNER=corner, CORNER_LIBS=corner_libs, SDC=str(folder / f"{level}_{corner}.sdc"),
                       PORT_TIMING=str(figures))
    if kind == "netlist":
        environment.update(NETLIST=str(folder / f"{level}.v"), SPEF=str(folder / f"{level}_{corner}.spef"),
                           MACRO_LIBS=" ".join(macro_libs))
    else:
        wrapper = work / f"{level}_{corner}_view.v"
        write_view_wrapper(folder / f"{level}_{corner}.lib", wrapper)
        # The SRAM's view stays loaded, so that the constraints that name it find it.
        view_libs = [str(folder / f"{level}_{corner}.lib")] + ([arguments.sram_lib] if level == TOP else [])
        environment.update(NETLIST=str(wrapper), SPEF="", MACRO_LIBS=" ".join(view_libs), DESIGN=f"{level}_view")

        # Drop the reference pins, which lie inside the view
        # A port figure counts from its path's own start, so the reference of an input delay does not move it.
        view_sdc = work / f"{level}_{corner}_view.sdc"
        text, count = REFERENCE_PIN.subn("", (folder / f"{level}_{corner}.sdc").read_text())
        view_sdc.write_text(text)
        environment.update(SDC=str(view_sdc))
        say(f"timing: {level} {corner} view session reads {level}_{corner}.sdc without its {count} reference pins")
    started = time.time()
    with open(log, "w") as output:
        status = subprocess.run([arguments.sta, "-no_init", "-threads", "1", "-exit", arguments.timing_script], env=environment,
                                stdout=output, stderr=subprocess.STDOUT, timeout=arguments.session_timeout).returncode
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
    if status != 0 or errors or not figures.exists():
        raise RuntimeError(f"{level} {corner} {kind} session failed (exit {status}): {errors[:3]}, see {log}")
    values = {}
    for line in figures.read_text().splitlines():
        figure_kind, port, clock, value, point = line.split("\t")
        values[(figure_kind, port, clock)] = (float(value), point)
    unannotated = None
    if kind == "netlist":
        found = re.search(r"^handoff: (\d+) unannotated drivers, (\d+) of them with loads$", text, re.MULTILINE)
        if not found:
            raise RuntimeError(f"{level} {corner} netlist session gave no count of unannotated drivers, see {log}")
        unannotated = (int(found.group(1)), int(found.group(2)))
    return values, time.time() - started, unannotated


def port_group(port):
    return re.sub(r"\[\d+\]$", "", port)


# Read a Tcl word from start: its text without outer braces or quotes, its end, its lines, and the commands it holds
# Bracketed commands are split out, and so are braced bodies, so that a command inside a loop or a condition is found.
def tcl_word(text, start, line):
    position = start
    parts = []
    nested = []
    lines = 0
    quoted = text[position] == '"'
    if quoted:
        position += 1
    while position < len(text):
        char = text[position]
        if char == "\\" and position + 1 < len(text):
            lines += text[position + 1] == "\n"
            parts.append(text[position:position + 2])
            position += 2
        elif quoted and char == '"':
            position += 1
            break
        elif not quoted and char in " \t\n;":
            break
        elif char in "[{":
            # Find the matching bracket or brace
            opening, closing = char, "]" if char == "[" else "}"
            depth = 0
            end = position
            while end < len(text):
                if text[end] == "\\":
                    end += 2
                    continue
                if text[end] == opening:
                    depth += 1
                elif text[end] == closing:
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            if depth:
                raise ValueError(f"line {line + lines}: {opening} does not close")
            inner = text[position + 1:end]
            nested += tcl_commands(inner, line + lines)
            parts.append(inner if char == "{" and position == start else text[position:end + 1])
            lines += inner.count("\n")
            position = end + 1
        else:
            lines += char == "\n"
            parts.append(char)
            position += 1
    return "".join(parts), position, lines, nested


# Split a Tcl script into commands, each with its first line and its words
def tcl_commands(text, first_line=1):
    commands = []
    position = 0
    line = first_line
    while position < len(text):
        char = text[position]
        if char in " \t;":
            position += 1
        elif char == "\n":
            line += 1
            position += 1
        elif char == "\\" and text[position + 1:position + 2] == "\n":
            line += 1
            position += 2
        elif char == "#":
            # Skip a comment, which a backslash continues
            while position < len(text) and text[position] != "\n":
                if text[position] == "\\" and text[position + 1:position + 2] == "\n":
                    line += 1
                    position += 1
                position += 1
        else:
            start_line = line
            words = []
            nested = []
            while position < len(text) and text[position] not in "\n;":
                if text[position] in " \t":
                    position += 1
                elif text[position] == "\\" and text[position + 1:position + 2] == "\n":
                    line += 1
                    position += 2
                else:
                    word, position, lines, inner = tcl_word(text, position, line)
                    words.append(word)
                    nested += inner
                    line += lines
            commands.append((start_line, words))
            commands += nested
    return commands


# Find the files that an SDC reads, and each one outside the hand-off folder
def outside_references(path, root):
    found = []
    for line, words in tcl_commands(path.read_text()):
        command = words[0]
        names = []
        if command == "package":
            found.append((line, " ".join(words), "loads a package from outside the hand-off folder"))
            continue
        if command in FILE_COMMANDS:
            names = [word for word in words[1:] if not word.startswith("-")]
            if command == "file":
                names = names[1:]
        names += [word for word in words[1:] if word.startswith(("/", "~")) and word not in names]
        for word in words:
            if "env(" in word:
                found.append((line, f"{command} {word}", "reads the environment"))
        for name in names:
            if "$" in name or "[" in name:
                found.append((line, f"{command} {name}", "names a file that only a run can resolve"))
                continue
            target = (path.parent / os.path.expanduser(name)).resolve()
            if not target.is_relative_to(root):
                found.append((line, f"{command} {name}", "reads a file outside the hand-off folder"))
            elif not target.exists():
                found.append((line, f"{command} {name}", "reads a file that is missing"))
    return found


# Read each level's constraints of one mode in a plain session at one corner
# In shift mode the scan enable is held at the registers rather than at the port, so that the clock gates pass the
# clock as sign-off times them.
def read_constraints(arguments, level, mode, corner):
    handoff = Path(arguments.handoff).resolve()
    folder = handoff / level
    work = Path(arguments.work).resolve()
    name = f"{level}{mode}"
    figures = work / f"{name}_{corner}_read.txt"
    log = work / f"{name}_{corner}_read.log"
    figures.unlink(missing_ok=True)
    corner_libs = {"ss": arguments.libs_ss, "ff": arguments.libs_ff}[corner]
    macro_libs = [str(folder.parent / TILE / f"{TILE}_{corner}.lib"), arguments.sram_lib] if level == TOP else []
    environment = dict(os.environ, DESIGN=level, CORNER_LIBS=corner_libs, MACRO_LIBS=" ".join(macro_libs),
                       NETLIST=str(folder / f"{level}.v"), SPEF=str(folder / f"{level}_{corner}.spef"),
                       SDC=str(folder / f"{name}_{corner}.sdc"), RESOLVE="0", FIGURES=str(figures),
                       OPEN_CLOCK_GATES="1" if mode == "_shift" else "0")
    environment.pop("SDC_OUT", None)
    started = time.time()
    with open(log, "w") as output:
        status = subprocess.run([arguments.sta, "-no_init", "-threads", "1", "-exit", arguments.constraints_script],
                                env=environment, stdout=output, stderr=subprocess.STDOUT,
                                timeout=arguments.session_timeout).returncode
    text = log.read_text(errors="replace")
    problems = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))
                or (line.startswith("Warning") and ".lib" not in line)]
    if status != 0 or problems or not figures.exists():
        raise RuntimeError(f"{name}_{corner}.sdc did not read in a plain session (exit {status}): {problems[:3]}, see {log}")
    report = figures.read_text()
    slacks = dict(re.findall(r"^worst slack (max|min) (-?\d+\.\d+)$", report, re.MULTILINE))
    if set(slacks) != {"max", "min"}:
        raise RuntimeError(f"{name}_{corner}.sdc: the plain session gave no worst slacks, see {figures}")
    return slacks, time.time() - started


# Read a level's sign-off figures: worst slack in ps by mode, corner and check
def read_signoff_figures(path):
    figures = {}
    rows = [line for line in path.read_text().splitlines() if line and not line.startswith("#")]
    if not rows or rows[0].split("\t") != ["mode", "corner", "check", "slack_ps"]:
        raise ValueError(f"{path.name} has no header line")
    for line in rows[1:]:
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path.name}: cannot read '{line}'")
        mode, corner, check, slack = fields
        figures[(mode, corner, check)] = float(slack)
    return figures


# Check that each SDC reads no file outside the hand-off folder, reads in a plain session, and gives sign-off's worst
# slacks with the netlist and SPEF in both modes at each timing corner
def check_constraints(arguments, findings):
    root = Path(arguments.handoff).resolve()
    jobs = []
    signoff = {}
    for level in arguments.levels:
        section = f"constraints {level}"
        for mode in MODES:
            for corner in VIEW_CORNERS:
                name = f"{level}{mode}_{corner}.sdc"
                references = outside_references(root / level / name, root)
                for line, words, verdict in references:
                    findings.miss(section, f"{name} line {line}: {words} {verdict}")
                say(f"constraints: {level}/{name} reads {len(references)} files outside the hand-off folder")
            for corner in arguments.corners:
                jobs.append((level, mode, corner))
        try:
            signoff[level] = read_signoff_figures(root / level / f"{level}_signoff.tsv")
        except Exception as error:
            findings.miss(section, f"no sign-off figures to compare with: {error}")

    # Read them in plain sessions at each timing corner
    say(f"constraints: worst slacks against sign-off's, tolerance {SIGNOFF_TOLERANCE_PS:.1f} ps")
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.sessions) as pool:
        futures = {pool.submit(read_constraints, arguments, *job): job for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            level, mode, corner = futures[future]
            section = f"constraints {level}"
            try:
                slacks, seconds = future.result()
            except Exception as error:
                findings.miss(section, str(error))
                continue
            say(f"constraints: {level}{mode}_{corner}.sdc read in a plain session at {corner.upper()} in {seconds:.0f} s")
            for side, check in (("max", "setup"), ("min", "hold")):
                ours = float(slacks[side])
                key = ("shift" if mode else "func", corner, check)
                if level not in signoff:
                    continue
                if key not in signoff[level]:
                    findings.miss(section, f"{level}_signoff.tsv has no {' '.join(key)} figure")
                    continue
                theirs = signoff[level][key]
                difference = ours - theirs
                verdict = "" if abs(difference) <= SIGNOFF_TOLERANCE_PS else "  MISS"
                say(f"  {key[0]:5s} {corner.upper()} {check:5s} views {ours:9.2f} ps, sign-off {theirs:9.2f} ps, "
                    f"difference {difference:6.2f} ps{verdict}")
                if verdict:
                    findings.miss(section, f"{key[0]} {check} at {corner.upper()}: the views read {ours:.2f} ps, "
                                           f"sign-off {theirs:.2f} ps")


# Compare each port figure of the netlist with the view's, by level and corner
def check_timing(arguments, findings):
    say(f"timing: tolerance {TOLERANCE_PS:.1f} ps")
    jobs = [(level, corner, kind) for level in arguments.levels for corner in arguments.corners
            for kind in ("netlist", "view")]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.sessions) as pool:
        futures = {pool.submit(run_session, arguments, *job): job for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            level, corner, kind = futures[future]
            try:
                results[futures[future]] = future.result()
            except Exception as error:
                findings.miss(f"timing {level} {corner}", str(error))
                continue
            values, seconds, unannotated = results[futures[future]]
            extra = ""
            if unannotated is not None:
                extra = f", {unannotated[0]} drivers without parasitics, {unannotated[1]} of them with loads"
                if unannotated[1]:
                    findings.miss(f"timing {level} {corner}", f"{unannotated[1]} loaded nets of {level}_{corner}.spef "
                                                               f"have no parasitics")
            say(f"timing: {level} {corner} {kind} session, {len(values)} figures in {seconds:.0f} s{extra}")

    report = open(Path(arguments.work) / "port_timing.tsv", "w")
    report.write("level\tcorner\tkind\tport\tclock\tnetlist_ps\tview_ps\tdifference_ps\tallowed_ps\tresult\n")
    for level in arguments.levels:
        for corner in arguments.corners:
            section = f"timing {level} {corner}"
            if (level, corner, "netlist") not in results or (level, corner, "view") not in results:
                findings.miss(section, "no comparison, a session failed")
                continue
            netlist = results[(level, corner, "netlist")][0]
            view = results[(level, corner, "view")][0]
            say(f"timing: {level} at {corner.upper()}, worst difference by port group")
            say(f"  {'kind':20s} {'group':14s} {'clock':9s} {'bits':>4s} {'port':18s} {'netlist':>9s} {'view':>9s} {'diff':>7s} {'allowed':>7s}")
            groups = collections.defaultdict(list)
            for key in sorted(set(netlist) | set(view)):
                kind, port, clock = key
                groups[(kind, port_group(port), clock)].append(key)
            for kind in TIMING_KINDS:
                for group_key in sorted(key for key in groups if key[0] == kind):
                    worst = None
                    missing = []
                    for key in groups[group_key]:
                        if key not in netlist or key not in view:
                            side = "the netlist" if key not in netlist else "the view"
                            missing.append(key[1])
                            findings.miss(section, f"{kind} of {key[1]} to {key[2]} is not in {side}")
                            report.write(f"{level}\t{corner}\t{kind}\t{key[1]}\t{key[2]}\t\t\t\t\tmissing in {side}\n")
                            continue
                        ours, theirs = netlist[key][0], view[key][0]
                        difference = theirs - ours
                        allowed = TOLERANCE_PS
                        result = "ok" if abs(difference) <= allowed else "MISS"
                        report.write(f"{level}\t{corner}\t{kind}\t{key[1]}\t{key[2]}\t{ours:.2f}\t{theirs:.2f}\t{difference:.2f}\t{allowed:.2f}\t{result}\n")
                        if result != "ok":
                            findings.miss(section, f"{kind} of {key[1]} to {key[2]}: netlist {ours:.1f} ps, view {theirs:.1f} ps")
                        if worst is None or abs(difference) - allowed > abs(worst[3]) - worst[4]:
                            worst = (key[1], ours, theirs, difference, allowed)
                    _, group, clock = group_key
                    if worst:
                        port, ours, theirs, difference, allowed = worst
                        verdict = "" if abs(difference) <= allowed else "  MISS"
                        say(f"  {kind:20s} {group:14s} {clock:9s} {len(groups[group_key]):4d} {port:18s} "
                            f"{ours:9.1f} {theirs:9.1f} {difference:7.1f} {allowed:7.1f}{verdict}")
                    if missing:
                        say(f"  {kind:20s} {group:14s} {clock:9s} {len(missing):4d} bits missing on one side  MISS")
    report.close()
    say(f"timing: every port's figures are in {Path(arguments.work) / 'port_timing.tsv'}")


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off views agree with each other.")
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--work", required=True, help="a folder for the sessions' files")
    parser.add_argument("--libs-ss", required=True, help="the kit's slow Liberty files")
    parser.add_argument("--libs-ff", required=True, help="the kit's fast Liberty files")
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--floorplan-def", required=True, help="the top's routed DEF")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timing-script", default=str(Path(__file__).resolve().parent.parent / "flow" / "handoff_timing.tcl"))
    parser.add_argument("--constraints-script", default=str(Path(__file__).resolve().parent.parent / "flow" / "handoff_sdc.tcl"))
    parser.add_argument("--sessions", type=int, default=2, help="timing sessions at once, one thread each")
    parser.add_argument("--session-timeout", type=int, default=1800)
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=LEVELS)
    parser.add_argument("--corners", nargs="+", choices=TIMING_CORNERS, default=TIMING_CORNERS, help="timing corners")
    groups = ["constraints", "timing", "views", "placement"]
    parser.add_argument("--only", nargs="+", choices=groups, default=groups)
    arguments = parser.parse_args()

    started = time.time()
    Path(arguments.work).mkdir(parents=True, exist_ok=True)
    findings = Findings()

    # Check that every view is present
    folder = Path(arguments.handoff)
    expected = []
    for level in LEVELS:
        names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_physical.v", f"{level}_signoff.tsv"]
        names += [f"{level}{mode}_{corner}.sdc" for mode in MODES for corner in VIEW_CORNERS]
        names += [f"{level}_{corner}.{kind}" for corner in VIEW_CORNERS for kind in ("lib", "spef")]
        expected += [f"{level}/{name}" for name in names]
    absent = [name for name in expected if not (folder / name).is_file()]
    say(f"handoff: {len(expected) - len(absent)} of {len(expected)} views in {folder}")
    for name in absent:
        findings.miss("handoff", f"{name} is missing")
    if absent:
        say("handoff: FAIL, views are missing")
        return 1

    # Run the four groups of checks
    for name, check in (("constraints", check_constraints), ("views", check_views), ("placement", check_placement),
                        ("timing", check_timing)):
        if name not in arguments.only:
            say(f"{name}: not run (--only)")
            continue
        try:
            check(arguments, findings)
        except Exception as error:
            findings.miss(name, f"could not run: {error!r}")

    # Report the result
    say(f"handoff: {time.time() - started:.0f} s")
    if findings.misses:
        say(f"handoff: FAIL, {len(findings.misses)} misses")
        for miss in findings.misses[:60]:
            say(f"  {miss}")
        return 1
    whole = len(arguments.only) == 4 and arguments.levels == LEVELS and arguments.corners == TIMING_CORNERS
    scope = f" for {' '.join(arguments.only)} of {' '.join(arguments.levels)} at {' '.join(arguments.corners)} only"
    say("handoff: PASS" + ("" if whole else scope))
    return 0


if __name__ == "__main__":
    sys.exit(main())
