#!/usr/bin/env python3
# Tile port budgets from the array's timing

import argparse
import math
import os
import re
import sys

# Ports of the links, whose sending tile gets part of the spare time
LINK_INPUTS = ("in_data", "in_valid", "out_credit")
LINK_OUTPUTS = ("out_data", "out_valid", "in_credit")
LINK_SHARE_PS = 60.0
# The margin is the deriving build's spread of the tile clock pins at FF times this. The budgets change the tile,
# and with it the top's tree: over the grade's routed arrays the spread went from 22.7 ps (run F14) to 24.3 ps
# (run F15) and 35.5 to 36.9 ps (this release's first round), so the margin keeps a fifth in hand for the build that signs
# off, whose own spread has to fall within it.
MARGIN_SCALE = 1.2
CHAINS = ("scan_in", "scan_out")

# Order of the ports in the tables
ORDER = ("in_data", "in_valid", "out_data", "out_valid", "in_credit", "out_credit", "cfg_addr", "cfg_wdata",
         "cfg_valid", "cfg_write", "cfg_rdata", "sts_busy", "rst_n", "scan_en", "scan_in", "scan_out")

# Load over the largest net, for the next top's wiring, and the latest arrival of scan shift but for the chains
LOAD_ALLOWANCE = 1.2
SHIFT_LATEST_PS = 2000.0

# Records of a port report: name and count of fields
FIELDS = {
    "ports": 2, "tile_netlist": 2, "top_netlist": 2, "period": 1, "delay": 3, "set_load": 2, "mean": 3,
    "mean_reference": 1, "clock_pin": 3, "input": 5, "launch": 9, "unlaunched": 4, "unloaded": 2, "output": 6,
    "capture": 4, "load": 3, "nominal": 5, "status": 1,
}


class ReportError(Exception):
    pass


def number(text, path, index):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{path}:{index}: '{text}' is not a number")
    if math.isnan(value):
        raise ReportError(f"{path}:{index}: '{text}' is not a number")
    return value


def slack(text, path, index):
    return None if text == "INF" else number(text, path, index)


def port_class(port):
    return port.split("[")[0]


def in_order(name):
    return (ORDER.index(name), name) if name in ORDER else (len(ORDER), name)


def local(instance, pin):
    return pin if instance == "-" else pin[len(instance) + 1:]


def read_report(path, level, corner):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise ReportError(f"{path}: cannot be read ({error.strerror})")
    if lines and lines[-1] == "":
        lines.pop()
    report = {"path": path, "delays": {}, "loads_set": {}, "means": {}, "clock_pins": {}, "inputs": {},
              "launches": {}, "unlaunched": set(), "unloaded": set(), "outputs": {}, "captures": {}, "loads": {},
              "nominal": {}, "netlists": []}
    complete = False
    for index, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        words = line.split()
        if not words or words[0] not in FIELDS or len(words) - 1 != FIELDS[words[0]]:
            raise ReportError(f"{path}:{index}: unparsed line '{line}'")
        if complete:
            raise ReportError(f"{path}:{index}: a line after the status line")
        kind, fields = words[0], words[1:]
        if kind == "ports":
            if "level" in report:
                raise ReportError(f"{path}:{index}: a second header")
            report["level"], report["corner"] = fields
        elif "level" not in report:
            raise ReportError(f"{path}:{index}: no 'ports LEVEL CORNER' header before '{line}'")
        elif kind in ("tile_netlist", "top_netlist"):
            report["netlists"].append(tuple(fields))
        elif kind == "period":
            report["period"] = number(fields[0], path, index)
        elif kind == "delay":
            if fields[1] not in ("max", "min"):
                raise ReportError(f"{path}:{index}: delay side '{fields[1]}'")
            report["delays"].setdefault(fields[0], {})[fields[1]] = number(fields[2], path, index)
        elif kind == "set_load":
            report["loads_set"][fields[0]] = number(fields[1], path, index)
        elif kind == "mean":
            report["means"][fields[0]] = number(fields[1], path, index)
        elif kind == "mean_reference":
            report["mean_reference"] = number(fields[0], path, index)
        elif kind == "clock_pin":
            report["clock_pins"][fields[0]] = (number(fields[1], path, index), number(fields[2], path, index))
        elif kind == "input":
            instance, port, pin, transition = fields[:4]
            report["inputs"][(instance, port, local(instance, pin), transition)] = number(fields[4], path, index)
        elif kind == "launch":
            instance, port, pin, transition, start, clock_pin = fields[:6]
            times = [number(text, path, index) for text in fields[6:]]
            report["launches"][(instance, port, local(instance, pin), transition)] = (start, clock_pin, *times)
        elif kind == "unlaunched":
            report["unlaunched"].add((fields[0], fields[1], local(fields[0], fields[2]), fields[3]))
        elif kind == "unloaded":
            report["unloaded"].add((fields[0], fields[1]))
        elif kind == "output":
            instance, port, pin, transition = fields[:4]
            report["outputs"][(instance, port, transition)] = (
                local(instance, pin), number(fields[4], path, index), slack(fields[5], path, index))
        elif kind == "capture":
            capture = (fields[2], number(fields[3], path, index))
            if capture[1] > report["captures"].get((fields[0], fields[1]), capture)[1]:
                continue
            report["captures"][(fields[0], fields[1])] = capture
        elif kind == "load":
            report["loads"][(fields[0], fields[1])] = number(fields[2], path, index)
        elif kind == "nominal":
            report["nominal"][(fields[0], fields[1], local(fields[0], fields[2]), fields[3])] = \
                number(fields[4], path, index)
        elif kind == "status":
            if fields[0] != "complete":
                raise ReportError(f"{path}:{index}: status '{fields[0]}'")
            complete = True
    if not complete:
        raise ReportError(f"{path}: truncated, no 'status complete' line")
    if (report.get("level"), report.get("corner")) != (level, corner):
        raise ReportError(f"{path}: a report of the {report.get('level')} at {report.get('corner')}, "
                          f"expected the {level} at {corner}")
    if "period" not in report:
        raise ReportError(f"{path}: no 'period' line")
    if not report["means"]:
        raise ReportError(f"{path}: no mean clock arrival")
    if not report["inputs"] or not report["outputs"]:
        raise ReportError(f"{path}: no input or no output figures")
    return report


def check_reports(tile_ss, tile_ff, array_ss, array_ff):
    reports = (tile_ss, tile_ff, array_ss, array_ff)
    periods = {report["period"] for report in reports}
    if len(periods) != 1:
        raise ReportError(f"the reports time clk_core at periods {sorted(periods)}")
    for tile, array in ((tile_ss, array_ss), (tile_ff, array_ff)):
        if tile["netlists"][0] != array["netlists"][0]:
            raise ReportError(f"{tile['path']} and {array['path']} read other tile netlists or wires")
    if array_ss["netlists"] != array_ff["netlists"] or tile_ss["delays"] != tile_ff["delays"]:
        raise ReportError("the two corners read other netlists, wires or tile constraints")
    for tile in (tile_ss, tile_ff):
        if "mean_reference" not in tile:
            raise ReportError(f"{tile['path']}: no mean clock arrival of the constraints")
        if abs(tile["means"]["-"] - tile["mean_reference"]) > 0.01:
            raise ReportError(f"{tile['path']}: mean clock arrival {tile['means']['-']:.3f}, the constraints' "
                              f"reference counts from {tile['mean_reference']:.3f}")
    instances = sorted(array_ss["means"])
    if sorted(array_ff["means"]) != instances or sorted(array_ss["clock_pins"]) != instances \
            or sorted(array_ff["clock_pins"]) != instances:
        raise ReportError("the array reports name other tile instances")
    for tile, array in ((tile_ss, array_ss), (tile_ff, array_ff)):
        expected = {(instance, *key[1:]) for key in tile["inputs"] for instance in instances}
        if set(array["inputs"]) != expected:
            raise ReportError(f"{array['path']}: the first cells differ from those of {tile['path']}")
        expected = {(instance, *key[1:]) for key in tile["outputs"] for instance in instances}
        if set(array["outputs"]) != expected:
            raise ReportError(f"{array['path']}: the outputs differ from those of {tile['path']}")
        missing = set(array["inputs"]) - set(array["launches"]) - array["unlaunched"]
        if missing:
            raise ReportError(f"{array['path']}: no launch for {len(missing)} arrivals, such as {sorted(missing)[0]}")
        missing = set(array["inputs"]) - set(array["nominal"])
        if missing:
            raise ReportError(f"{array['path']}: no arrival without derates for {sorted(missing)[0]}")
        for key in tile["outputs"]:
            if key[1] not in tile["delays"] or (key[0], key[1]) not in tile["loads"]:
                raise ReportError(f"{tile['path']}: output {key[1]} has no budget or no port wire")
        for key in tile["inputs"]:
            if key[1] not in tile["delays"]:
                raise ReportError(f"{tile['path']}: input {key[1]} has no budget")
    return instances


def spread(report):
    middles = {instance: sum(times) / 2 for instance, times in report["clock_pins"].items()}
    return max(middles.values()) - min(middles.values())


def round_out(value, side):
    scaled = value * 10
    return (math.ceil(scaled - 1e-6) if side == "max" else math.floor(scaled + 1e-6)) / 10


def register(name):
    if "/" not in name and "." not in name:
        return f"array port ``{name}``"
    return "``" + re.sub(r"\$_[^/]*$", "", name.rsplit("/", 1)[0]) + "``"


def tile_number(instance):
    return instance.rsplit("_", 1)[-1]


def no_offset(key):
    return 0.0


def input_budgets(tile, array, side, margin, link, offset=no_offset):
    """The extreme arrival less what the tile alone adds, over every tile, bit and transition."""
    mean_alone = tile["means"]["-"]
    chosen = None
    for key, arrival in array["inputs"].items():
        instance, port, pin, transition = key
        if port_class(port) != link[0]:
            continue
        relative = arrival - array["means"][instance]
        adds = tile["inputs"][("-", port, pin, transition)] - tile["delays"][port][side] - mean_alone
        figure = relative - adds + offset(key)
        if chosen is None or (figure > chosen[0] if side == "max" else figure < chosen[0]):
            chosen = (figure, key, relative, adds)
    if chosen is None:
        raise ReportError(f"no first cell of {link[0]} in {array['path']}")
    figure, key, relative, adds = chosen
    if side == "max":
        budget = round_out(figure + margin + (LINK_SHARE_PS if link[1] else 0.0), "max")
    else:
        budget = round_out(figure - margin, "min")
    if key in array["unlaunched"]:
        raise ReportError(f"{array['path']}: no path reaches {key[0]}/{key[2]} ({key[3]}), "
                          f"which sets {link[0]} -{side}")
    start, clock_pin, clock_at, start_at, pin_at = array["launches"][key]
    if abs(pin_at - array["inputs"][key]) > 5e-4 * abs(pin_at) + 0.001:
        raise ReportError(f"{array['path']}: the path from {start} reaches {key[0]}/{key[2]} at {pin_at}, "
                          f"not at its {side} arrival {array['inputs'][key]}")
    mean = array["means"][key[0]]
    row = {
        "port": link[0], "side": side, "instance": key[0], "pin": key[2], "transition": key[3], "start": start,
        "launch_clock": clock_at - mean, "clock_to_output": start_at - clock_at,
        "channel": array["inputs"][key] - start_at, "arrival": relative,
        "ocv": array["inputs"][key] - array["nominal"][key], "adds": adds, "budget": budget,
        "from_port": "/" not in start and "." not in start,
    }
    return row


def output_budgets(tile_ss, tile_ff, array_ss, array_ff, name, margin, link, offset=no_offset):
    """Required times at the driver as output delays, and for a link its own output held to its share."""
    figures = {}
    for side, tile, array in (("max", tile_ss, array_ss), ("min", tile_ff, array_ff)):
        mean_alone = tile["means"]["-"]
        capture = own = None
        for key, (pin, arrival, slack) in array["outputs"].items():
            instance, port, transition = key
            if port_class(port) != name:
                continue
            _, arrival_alone, slack_alone = tile["outputs"][("-", port, transition)]
            if slack_alone is None:
                raise ReportError(f"{tile['path']}: output {port} is unconstrained in the tile")
            delay = tile["delays"][port][side]
            mean = array["means"][instance]
            relative = arrival - mean
            if side == "max":
                alone = arrival_alone + slack_alone + delay - mean_alone
                holding = alone - relative - LINK_SHARE_PS
                if own is None or holding < own[0]:
                    own = (holding, key)
                if slack is not None:
                    required = alone - (relative + slack) + offset(key)
                    if capture is None or required > capture[0]:
                        capture = (required, key)
            else:
                alone = arrival_alone - slack_alone + delay - mean_alone
                holding = alone - relative
                if own is None or holding > own[0]:
                    own = (holding, key)
                if slack is not None:
                    required = alone - (relative - slack)
                    if capture is None or required < capture[0]:
                        capture = (required, key)
        if own is None:
            raise ReportError(f"no driver of {name} in {array['path']}")
        if capture is None:
            budget = None
        elif side == "max":
            budget = capture[0] + margin
            if link:
                budget = max(budget, own[0])
        else:
            budget = capture[0] - margin
            if link:
                budget = min(budget, own[0])
        figures[side] = {"capture": capture, "own": own,
                         "budget": None if budget is None else round_out(budget, side)}
    return figures


def largest_net(tile_ss, array_ss, name):
    chosen = None
    for (instance, port), total in array_ss["loads"].items():
        if port_class(port) != name:
            continue
        net = total - tile_ss["loads"][("-", port)]
        if chosen is None or net > chosen[0]:
            chosen = (net, instance, port)
    if chosen is None:
        raise ReportError(f"no net of {name} in {array_ss['path']}")
    return chosen


def class_value(values, port_names, name, path, what):
    found = {values[port] for port in port_names if port_class(port) == name and port in values}
    if len(found) != 1:
        raise ReportError(f"{path}: {what} of {name} is {sorted(found) or 'missing'}, expected one figure")
    return found.pop()


def signed(value):
    return f"{value:+.1f}"


def write_tables(path, run, rows, outputs, loads, array_ss):
    source = f"run {run}" if run else "this build"
    lines = [f".. list-table:: Input budgets from {source}, in ps from the tile's mean clock arrival",
             "   :header-rows: 1", ""]
    header = ["Port", "Corner", "Launched by", "Launch clock", "Clock to output", "Channel to tile",
              "Arrival (OCV in it)", "Tile alone adds", "Budget"]
    lines += ["   * - " + header[0]] + [f"     - {cell}" for cell in header[1:]]
    for row in rows:
        first = row["side"] == "min"
        corner = "FF" if first else "SS"
        launched = register(row["start"])
        to_output = f"{row['clock_to_output']:.1f}"
        if row["from_port"]:
            launched += ", at its own budget from the top's reference register"
            to_output += " (budget and driver)"
        cells = [f"``{row['port']}``" if first else "", f"{corner}, tile {tile_number(row['instance'])}", launched,
                 signed(row["launch_clock"]), to_output, f"{row['channel']:.1f}",
                 f"{signed(row['arrival'])} ({abs(row['ocv']):.1f})", signed(row["adds"]),
                 f"``-{row['side']} {row['budget']:.1f}``"]
        lines += [f"   * - {cells[0]}".rstrip()] + [f"     - {cell}" for cell in cells[1:]]
    lines += ["", f".. list-table:: Output budgets from {source}, in ps from the tile's mean clock arrival, "
              "and loads in fF", "   :header-rows: 1", ""]
    header = ["Port", "Captured by", "Capture side, as -max / -min", "Own output, 60 ps later / no earlier",
              "Budget", "Load"]
    lines += ["   * - " + header[0]] + [f"     - {cell}" for cell in header[1:]]
    for name, figures in outputs.items():
        capture = figures["max"]["capture"]
        endpoint = array_ss["captures"].get((capture[1][0], capture[1][1]), ("none",))[0] if capture else "none"
        capture_text = " / ".join(f"{figures[side]['capture'][0]:.1f}" if figures[side]["capture"] else "none"
                                  for side in ("max", "min"))
        own_text = " / ".join(f"{figures[side]['own'][0]:.1f}" for side in ("max", "min")) \
            if name in LINK_OUTPUTS else "not a link"
        budget = ", ".join(f"``-{side} {figures[side]['final']:.1f}``" for side in ("max", "min"))
        load, net, instance, port = loads[name]
        cells = [f"``{name}``", register(endpoint), capture_text, own_text, budget,
                 f"{load:.1f} ({net:.2f} at tile {tile_number(instance)}, ``{port}``)"]
        lines += [f"   * - {cells[0]}"] + [f"     - {cell}" for cell in cells[1:]]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Derive the tile's port budgets from port reports of the tile "
                                     "alone and of the array, at SS and FF.")
    parser.add_argument("--tile-ss", required=True)
    parser.add_argument("--tile-ff", required=True)
    parser.add_argument("--array-ss", required=True)
    parser.add_argument("--array-ff", required=True)
    parser.add_argument("--shift-chain-budget", type=float, required=True,
                        help="the array's scan shift budget on its compute chains, ps")
    parser.add_argument("--run", default="", help="run whose build the reports come from, for the tables")
    parser.add_argument("--out", required=True, help="folder for budgets.txt and tables.rst")
    arguments = parser.parse_args()

    try:
        print("ports: reading the reports")
        tile_ss = read_report(arguments.tile_ss, "tile", "ss")
        tile_ff = read_report(arguments.tile_ff, "tile", "ff")
        array_ss = read_report(arguments.array_ss, "array", "ss")
        array_ff = read_report(arguments.array_ff, "array", "ff")
        instances = check_reports(tile_ss, tile_ff, array_ss, array_ff)
        print(f"ports: {len(instances)} tiles, clk_core at {tile_ss['period']:.0f} ps, tile mean clock arrival "
              f"{tile_ss['means']['-']:.1f} ps at SS and {tile_ff['means']['-']:.1f} ps at FF alone")

        # Margin from the spread of the tile clock pins at FF, with a fifth more for the next build's tree
        spread_ss, spread_ff = spread(array_ss), spread(array_ff)
        margin = float(math.ceil(spread_ff * MARGIN_SCALE - 1e-6))
        for corner, report in (("SS", array_ss), ("FF", array_ff)):
            means = report["means"].values()
            print(f"ports: tile means {min(means):.1f} to {max(means):.1f} ps at {corner}")
        print(f"ports: tile clock pins spread over {spread_ss:.1f} ps at SS and {spread_ff:.1f} ps at FF, "
              f"margin {margin:.0f} ps")

        # Inputs
        port_names = sorted({key[1] for key in tile_ss["inputs"]} | {key[1] for key in tile_ss["outputs"]})
        unloaded = sorted({port for instance, port in array_ss["unloaded"] | tile_ss["unloaded"]})
        output_names = sorted({port_class(key[1]) for key in tile_ss["outputs"]}, key=in_order)
        input_names = sorted({port_class(port) for port in tile_ss["delays"]} - set(output_names), key=in_order)
        rows = []
        budgets = {}
        for name in input_names:
            link = (name, name in LINK_INPUTS)
            for side, tile, array in (("min", tile_ff, array_ff), ("max", tile_ss, array_ss)):
                row = input_budgets(tile, array, side, margin, link)
                rows.append(row)
                budgets.setdefault(name, {})[side] = row["budget"]
                print(f"ports: {name} -{side} {row['budget']:.1f} from {row['instance']}/{row['pin']} "
                      f"({row['transition']}) at {signed(row['arrival'])}, launched by {row['start']}")

        # Outputs
        outputs = {}
        loads = {}
        for name in output_names:
            figures = output_budgets(tile_ss, tile_ff, array_ss, array_ff, name, margin, name in LINK_OUTPUTS)
            for side in ("max", "min"):
                if figures[side]["budget"] is None:
                    present = class_value({port: sides[side] for port, sides in tile_ss["delays"].items()},
                                          port_names, name, tile_ss["path"], f"-{side}")
                    figures[side]["final"] = present
                    print(f"ports: {name} -{side}: no {'setup' if side == 'max' else 'hold'} check in the array, "
                          f"so the constraints' {present:.1f} stays")
                else:
                    figures[side]["final"] = figures[side]["budget"]
                    capture, own = figures[side]["capture"], figures[side]["own"]
                    held = f", own output {own[0]:+.1f} at {own[1][0]}/{own[1][1]}" if name in LINK_OUTPUTS else ""
                    print(f"ports: {name} -{side} {figures[side]['budget']:.1f}, capture side {capture[0]:+.1f} "
                          f"at {capture[1][0]}/{capture[1][1]} ({capture[1][2]}){held}")
            outputs[name] = figures
            budgets[name] = {side: figures[side]["final"] for side in ("max", "min")}
            net, instance, port = largest_net(tile_ss, array_ss, name)
            present = class_value(tile_ss["loads_set"], port_names, name, tile_ss["path"], "set_load")
            load = max(present, round_out(net * LOAD_ALLOWANCE, "max"))
            loads[name] = (load, net, instance, port)
            print(f"ports: {name} load {load:.1f} fF, largest net {net:.2f} fF at {instance}/{port}")

        # Scan shift
        # Earliest arrivals and hold stay those of functional mode. A chain that starts or ends at an array port
        # gains the array's shift budget over its functional one there, and a chain between registers keeps its time.
        def shift_offset(port):
            if "/" in port or "." in port:
                return 0.0
            functional = array_ss["delays"].get(port, {}).get("max")
            if functional is None:
                raise ReportError(f"{array_ss['path']}: array port {port} has no budget")
            return arguments.shift_chain_budget - functional

        def capture_offset(key):
            if (key[0], key[1]) not in array_ss["captures"]:
                raise ReportError(f"{array_ss['path']}: no capture of {key[0]}/{key[1]}")
            return shift_offset(array_ss["captures"][(key[0], key[1])][0])

        shift = {name: {"min": budgets[name]["min"], "max": SHIFT_LATEST_PS} for name in input_names + output_names}
        shift["scan_in"]["max"] = input_budgets(tile_ss, array_ss, "max", margin, ("scan_in", False),
                                                lambda key: shift_offset(array_ss["launches"][key][0]))["budget"]
        shift["scan_out"]["max"] = output_budgets(tile_ss, tile_ff, array_ss, array_ff, "scan_out", margin, False,
                                                  capture_offset)["max"]["budget"]
        for name in CHAINS:
            print(f"ports: {name} -max {shift[name]['max']:.1f} in scan shift")

        # Write the budgets and the tables
        os.makedirs(arguments.out, exist_ok=True)
        with open(os.path.join(arguments.out, "budgets.txt"), "w") as handle:
            handle.write(f"margin {margin:.0f}\n")
            handle.write(f"spread_ss {spread_ss:.1f}\nspread_ff {spread_ff:.1f}\n")
            for name in input_names + output_names:
                kind = "input" if name in input_names else "output"
                load = f" load {loads[name][0]:.1f}" if name in loads else ""
                handle.write(f"{kind} {name} func {budgets[name]['min']:.1f} {budgets[name]['max']:.1f} "
                             f"shift {shift[name]['min']:.1f} {shift[name]['max']:.1f}{load}\n")
            for port in unloaded:
                handle.write(f"unloaded {port}\n")
        write_tables(os.path.join(arguments.out, "tables.rst"), arguments.run, rows, outputs, loads, array_ss)
    except ReportError as error:
        print(f"ERROR {error}")
        print("PORT BUDGETS FAIL")
        return 2
    print(f"ports: budgets in {os.path.join(arguments.out, 'budgets.txt')}, tables in "
          f"{os.path.join(arguments.out, 'tables.rst')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
