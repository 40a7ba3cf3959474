#!/usr/bin/env python3
# RTL activity under netlist names

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+ |[^(){},\s]*)")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)")
REGISTER_CELL = re.compile(r"^(SDF|DFF)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def read_netlist(path):
    modules = {}
    cells = None
    current = None
    with open(path) as handle:
        for line in handle:
            match = MODULE.match(line)
            if match:
                cells = modules.setdefault(match.group(1), [])
                continue
            match = INSTANCE.match(line)
            if match and cells is not None and match.group(1) not in ("input", "output", "wire", "inout", "assign"):
                current = [match.group(1), match.group(2).lstrip("\\"), {}]
                cells.append(current)
            if current is not None:
                current[2].update((pin, net.strip().lstrip("\\")) for pin, net in PIN.findall(line))
                if line.rstrip().endswith(");"):
                    current = None
    return modules


def split_path(name):
    # Split a flattened name on the dots outside brackets
    parts = []
    depth = 0
    word = ""
    for character in name:
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        if character == "." and depth == 0:
            parts.append(word)
            word = ""
        else:
            word += character
    parts.append(word)
    return parts


def read_header(handle):
    header = []
    scopes = {}
    stack = []
    for line in handle:
        header.append(line)
        tokens = line.split()
        if tokens[:1] == ["$scope"]:
            stack.append(tokens[2])
            scopes.setdefault(tuple(stack), {})
        elif tokens[:1] == ["$upscope"]:
            stack.pop()
        elif tokens[:1] == ["$var"]:
            width = int(tokens[2])
            low = 0
            if len(tokens) > 6 and tokens[5].startswith("["):
                low = int(tokens[5].strip("[]").split(":")[-1])
            scopes[tuple(stack)][tokens[4]] = (tokens[3], width, low)
        elif tokens[:1] == ["$enddefinitions"]:
            break
    return header, scopes


def main():
    parser = argparse.ArgumentParser(description="Give an RTL dump's register and wrapper activity netlist names")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top", default="firebrat")
    parser.add_argument("--tile", default="firebrat_tile")
    parser.add_argument("--scope", default="power_tb/bench/dut")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    print(f"Reading {arguments.top_netlist} and {arguments.tile_netlist}")
    modules = read_netlist(arguments.top_netlist)
    modules.update(read_netlist(arguments.tile_netlist))
    with open(arguments.vcd) as handle:
        header, scopes = read_header(handle)
    dut = tuple(arguments.scope.split("/"))

    # List each level's copies: the top, then every tile instance
    contexts = [(dut, modules[arguments.top])]
    for cell_type, name, _ in modules[arguments.top]:
        if cell_type == arguments.tile:
            contexts.append((dut + (name,), modules[arguments.tile]))

    # Match registers by their bit, and named cells by their pins
    declarations = []
    derived = {}
    next_code = [0]
    # New codes are longer than any in the dump, so that none is taken twice
    prefix = "~" * max(len(entry[0]) for variables in scopes.values() for entry in variables.values())

    def new_code():
        next_code[0] += 1
        value = next_code[0]
        code = ""
        while value:
            code += chr(33 + value % 94)
            value //= 94
        return prefix + code

    registers = 0
    pins = 0
    missed = 0
    clock_pins = 0
    for path, cells in contexts:
        # Nets whose activity the dump gives: the level's ports and the outputs of its named cells
        net_codes = {name: entry[0] for name, entry in scopes.get(path, {}).items() if entry[1] == 1}
        for cell_type, name, cell_pins in cells:
            pin_scope = scopes.get(path + tuple(split_path(name.split("$")[0])))
            if pin_scope and "GCLK" in cell_pins and "GCLK" in pin_scope:
                net_codes[cell_pins["GCLK"]] = pin_scope["GCLK"][0]
        for cell_type, name, cell_pins in cells:
            base = name.split("$")[0]
            parts = split_path(base)
            if REGISTER_CELL.match(cell_type):
                output = "QN" if "QN" in cell_pins else "Q"
                match = BIT.match(parts[-1])
                variable, bit = (match.group(1), int(match.group(2))) if match else (parts[-1], None)
                entry = scopes.get(path + tuple(parts[:-1]), {}).get(variable)
                if entry is None or (bit is None and entry[1] != 1):
                    missed += 1
                    continue
                code, width, low = entry
                index = 0 if bit is None else bit - low
                if not 0 <= index < width:
                    missed += 1
                    continue
                target = new_code()
                derived.setdefault(code, []).append((width, index, target, output == "QN"))
                declarations.append((path + (name,), output, target, 1))
                registers += 1
                clock_code = net_codes.get(cell_pins.get("CLK"))
                if clock_code is not None:
                    declarations.append((path + (name,), "CLK", clock_code, 1))
                    clock_pins += 1
                continue
            pin_scope = scopes.get(path + tuple(parts))
            if pin_scope is None:
                continue
            for pin in set(cell_pins):
                if pin in pin_scope:
                    code, width, _ = pin_scope[pin]
                    declarations.append((path + (name,), pin, code, width))
                    pins += 1
    print(f"Matched {registers} register outputs, {clock_pins} register clocks and {pins} pins of named cells; "
          f"{missed} registers not found")

    # Write the header with the new scopes, one per cell
    with open(arguments.out, "w") as out:
        out.writelines(header[:-1])
        for scope, pin, code, width in declarations:
            for level in scope:
                out.write(f"$scope module {level} $end\n")
            suffix = f" [{width - 1}:0]" if width > 1 else ""
            out.write(f"$var wire {width} {code} {pin}{suffix} $end\n")
            out.write("$upscope $end\n" * len(scope))
        out.write(header[-1])

        # Copy the changes, and add each register bit whose value moved
        last = {}
        with open(arguments.vcd) as handle:
            for line in handle:
                if line.startswith("$enddefinitions"):
                    break
            for line in handle:
                out.write(line)
                first = line[:1]
                if first in "01xzXZ" and first != "":
                    value, code = first, line[1:].strip()
                elif first in "bB":
                    value, _, code = line[1:].strip().partition(" ")
                else:
                    continue
                for width, index, target, invert in derived.get(code, ()):
                    padded = value.rjust(width, value[0] if value[0] in "xzXZ" else "0")
                    bit = padded[width - 1 - index]
                    if invert and bit in "01":
                        bit = "1" if bit == "0" else "0"
                    if last.get(target) != bit:
                        last[target] = bit
                        out.write(f"{bit}{target}\n")
    print(f"Wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
