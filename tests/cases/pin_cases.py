#!/usr/bin/env python3
# Pin check cases from the tile's DEF

import argparse
import os
import re

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "pins_tile")
PIN_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "pins", "firebrat_tile.pins")

# Faults of each case: a pin moved by one track, a pin on another layer, a pin dropped and a pin added
MOVED_IN_PIN_FILE = ("cfg_addr[3]", 0.096)
MOVED_IN_DEF = ("out_data[7]", 192)
RELAYERED = ("sts_busy", "M5", "M4")
DROPPED = "scan_out[2]"
ADDED = "cfg_spare"


def pin_statements(text):
    match = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS\n", text, re.S | re.M)
    body = match.group(2)
    return [statement for statement in re.split(r"(?<=;)\n(?=    - )", body.rstrip("\n"))]


def write_def(path, title, header, statements):
    with open(path, "w") as handle:
        handle.write(f"# Test input for scripts/check_pins.py, written by tests/cases/pin_cases.py: {title}\n")
        handle.write(header)
        handle.write(f"PINS {len(statements)} ;\n")
        for statement in statements:
            handle.write(statement.rstrip("\n") + "\n")
        handle.write("END PINS\nEND DESIGN\n")
    print(f"pin cases: wrote {path}, {len(statements)} pins")


def main():
    parser = argparse.ArgumentParser(description="Write the pin check cases from the routed tile's DEF")
    parser.add_argument("def_file", help="routed DEF of the tile whose pins flow/pins/firebrat_tile.pins holds")
    arguments = parser.parse_args()
    with open(arguments.def_file) as handle:
        text = handle.read()
    header = "".join(line + "\n" for line in text.splitlines()
                     if re.match(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) ", line))
    statements = pin_statements(text)
    os.makedirs(CASES, exist_ok=True)

    # Write the tile's pins as they are
    write_def(os.path.join(CASES, "firebrat_tile.def"), "the routed tile's pins as they are", header, statements)

    # Write a DEF with one pin moved, one on another layer, one dropped and one added
    faulty = []
    for statement in statements:
        name = statement.split()[1]
        if name == MOVED_IN_DEF[0]:
            statement = re.sub(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                               lambda m: f"{m.group(1)} ( {m.group(2)} {int(m.group(3)) + MOVED_IN_DEF[1]} )", statement)
        elif name == RELAYERED[0]:
            statement = statement.replace(f"LAYER {RELAYERED[1]} ", f"LAYER {RELAYERED[2]} ")
        elif name == DROPPED:
            continue
        faulty.append(statement)
    faulty.append(f"    - {ADDED} + NET {ADDED} + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
                  f"        + LAYER M5 ( -12 -42 ) ( 12 42 )\n        + PLACED ( 74844 42 ) N ;")
    write_def(os.path.join(CASES, "faults.def"), f"{MOVED_IN_DEF[0]} moved, {RELAYERED[0]} on {RELAYERED[2]}, "
              f"{DROPPED} dropped, {ADDED} added", header, faulty)

    # Write the tile's pin file with one pin moved, and one with a port left out
    with open(PIN_FILE) as handle:
        lines = handle.read().splitlines()
    name, shift = MOVED_IN_PIN_FILE
    moved = []
    missing = []
    for line in lines:
        fields = line.split()
        if fields[:2] != ["pin", DROPPED]:
            missing.append(line)
        if fields[:2] == ["pin", name]:
            fields[4] = f"{float(fields[4]) + shift:.3f}"
            fields[6] = f"{float(fields[6]) + shift:.3f}"
            line = " ".join(fields)
        moved.append(line)
    for file_name, title, content in (("moved.pins", f"{name} moved by {shift} um", moved),
                                      ("missing.pins", f"no line for {DROPPED}", missing)):
        path = os.path.join(CASES, file_name)
        with open(path, "w") as handle:
            handle.write(f"# Test input for scripts/check_pins.py and the floorplans, written by "
                         f"tests/cases/pin_cases.py from flow/pins/firebrat_tile.pins: {title}\n")
            handle.write("\n".join(content) + "\n")
        print(f"pin cases: wrote {path}")


if __name__ == "__main__":
    main()
