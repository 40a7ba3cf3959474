#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import gzip
import re
import sys

GROUP_START = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
CELL_ATTRIBUTES = {"clock_gating_integrated_cell"}
PIN_ATTRIBUTES = {"direction", "function", "state_function"}
STATE_ATTRIBUTES = {"clocked_on", "next_state", "enable", "data_in", "clear", "preset"}


def read_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    stack = []
    cell = None
    target = None
    with opener(path, "rt") as handle:
        for line in handle:
            match = GROUP_START.match(line)
            if match:
                kind = match.group(1)
                names = [name.strip() for name in match.group(2).split(",")]
                parent = stack[-1] if stack else None
                if kind == "cell":
                    cell = {"name": names[0], "pins": {}, "states": [], "attributes": {}}
                    cells[cell["name"]] = cell
                    target = cell["attributes"]
                elif kind == "pin" and parent == "cell":
                    target = cell["pins"].setdefault(names[0], {})
                elif kind in ("ff", "latch") and parent == "cell":
                    state = {"kind": kind, "names": names}
                    cell["states"].append(state)
                    target = state
                else:
                    target = None
                stack.append(kind)
                if line.count("}") >= line.count("{"):
                    stack.pop()
                continue
            if "}" in line and stack:
                stack.pop()
                if stack and stack[-1] == "cell":
                    target = cell["attributes"]
                continue
            if target is None or not stack:
                continue
            match = ATTRIBUTE.match(line)
            if not match:
                continue
            key, value = match.group(1), match.group(2).strip()
            level = stack[-1]
            if (level == "cell" and key in CELL_ATTRIBUTES) or (level == "pin" and key in PIN_ATTRIBUTES) or \
                    (level in ("ff", "latch") and key in STATE_ATTRIBUTES):
                target[key] = value
    return cells


# Turn a Liberty expression into Verilog
def expression(text):
    text = text.strip()
    if text in ("0", "1"):
        return f"1'b{text}"
    text = re.sub(r"(\w+)'", r"~\1", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(\w|\))\s+(?=[\w~(])", r"\1 & ", text)
    return text


def state_lines(state):
    true_name, false_name = state["names"][0], state["names"][1] if len(state["names"]) > 1 else None
    lines = [f"  reg {true_name};"]
    if false_name:
        lines.append(f"  wire {false_name} = ~{true_name};")
    clear = state.get("clear")
    preset = state.get("preset")
    if state["kind"] == "ff":
        lines.append(f"  wire {true_name}_clock = {expression(state['clocked_on'])};")
        events = [f"posedge {true_name}_clock"]
        if clear:
            lines.append(f"  wire {true_name}_clear = {expression(clear)};")
            events.append(f"posedge {true_name}_clear")
        if preset:
            lines.append(f"  wire {true_name}_preset = {expression(preset)};")
            events.append(f"posedge {true_name}_preset")
        lines.append(f"  always @({' or '.join(events)})")
        branches = []
        if clear:
            branches.append(f"if ({true_name}_clear) {true_name} <= 1'b0;")
        if preset:
            branches.append(f"if ({true_name}_preset) {true_name} <= 1'b1;")
        branches.append(f"{true_name} <= {expression(state['next_state'])};")
        lines.append("    " + "\n    else ".join(branches))
    else:
        branches = []
        if clear:
            branches.append(f"if ({expression(clear)}) {true_name} = 1'b0;")
        if preset:
            branches.append(f"if ({expression(preset)}) {true_name} = 1'b1;")
        branches.append(f"if ({expression(state['enable'])}) {true_name} = {expression(state['data_in'])};")
        lines.append("  always_latch")
        lines.append("    " + "\n    else ".join(branches))
    return lines


def cell_module(cell):
    signal_pins = {name: pin for name, pin in cell["pins"].items() if pin.get("direction") in ("input", "output", "inout")}
    lines = [f"module {cell['name']} ({', '.join(signal_pins)});"]
    for name, pin in signal_pins.items():
        lines.append(f"  {pin['direction']} {name};")

    # Hold the enable of an integrated clock gate in a latch open while the clock is low
    if cell["attributes"].get("clock_gating_integrated_cell", "").startswith("latch_posedge"):
        enables = [name for name, pin in signal_pins.items() if pin["direction"] == "input" and name != "CLK"]
        internal = [name for name in cell["pins"] if name not in signal_pins]
        state = internal[0] if internal else "IQ"
        lines.append(f"  reg {state};")
        lines.append(f"  always_latch if (!CLK) {state} = {' | '.join(enables)};")
    elif cell["attributes"].get("clock_gating_integrated_cell"):
        return None
    for state in cell["states"]:
        lines.extend(state_lines(state))
    for name, pin in signal_pins.items():
        function = pin.get("function") or pin.get("state_function")
        if pin["direction"] == "output":
            if not function:
                return None
            lines.append(f"  assign {name} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write zero-delay simulation models of the cells in Liberty files")
    parser.add_argument("--out", required=True, help="Verilog file to write")
    parser.add_argument("--empty", action="append", default=[], help="a cell without signal pins, written as an empty module")
    parser.add_argument("libraries", nargs="+", help="Liberty files, gzipped or not")
    arguments = parser.parse_args()

    # Read the cells of every library
    cells = {}
    for path in arguments.libraries:
        print(f"Reading {path}")
        cells.update(read_cells(path))

    # Write one module a cell
    written = 0
    skipped = []
    with open(arguments.out, "w") as handle:
        handle.write("// Zero-delay cell models, generated by tests/power/cell_models.py\n\n`timescale 1ns / 1ps\n\n")
        for name in sorted(cells):
            text = cell_module(cells[name])
            if text is None:
                skipped.append(name)
                continue
            handle.write(text + "\n\n")
            written += 1
        for name in arguments.empty:
            if name not in cells:
                handle.write(f"module {name};\nendmodule\n\n")
                written += 1
    print(f"Wrote {written} cell models to {arguments.out}")
    if skipped:
        print(f"No model for {len(skipped)} cells without a function: {' '.join(skipped)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
