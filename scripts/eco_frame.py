#!/usr/bin/env python3
# ECO frame against its start

import argparse
import re
import sys


class FrameError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise FrameError(f"cannot read {path}: {error}")


def first_difference(left, right):
    """Line number and both lines where two texts first differ."""
    left_lines = left.split("\n")
    right_lines = right.split("\n")
    for number, (left_line, right_line) in enumerate(zip(left_lines, right_lines), 1):
        if left_line != right_line:
            return number, left_line.strip(), right_line.strip()
    number = min(len(left_lines), len(right_lines)) + 1
    return number, "(end)" if len(left_lines) < number else left_lines[number - 1].strip(), \
        "(end)" if len(right_lines) < number else right_lines[number - 1].strip()


def lef_pins(text):
    """PIN blocks by name, and the text outside them."""
    pattern = re.compile(r"^  PIN (\S+)\n.*?^  END \1\n", re.S | re.M)
    pins = {match.group(1): match.group(0) for match in pattern.finditer(text)}
    return pins, pattern.sub("", text)


def def_section(text, path, name):
    match = re.search(rf"^{name} .*?^END {name}\n", text, re.S | re.M)
    if match is None:
        raise FrameError(f"{path} has no {name} section")
    return match.group(0)


def main():
    parser = argparse.ArgumentParser(description="ECO top's LEF and pin places against the start's")
    parser.add_argument("--start-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()
    misses = 0

    # Compare the LEF byte for byte
    start_lef = read_text(arguments.start_lef)
    lef = read_text(arguments.lef)
    if lef == start_lef:
        print(f"frame: LEF equals the start's byte for byte ({len(lef)} bytes)")
    else:
        misses += 1
        number, left, right = first_difference(start_lef, lef)
        print(f"frame: MISS the LEF differs from the start's from line {number}: start {left!r}, ECO {right!r}")

        # Tell a change of order from a change of content
        start_pins, start_rest = lef_pins(start_lef)
        pins, rest = lef_pins(lef)
        changed = sorted(name for name in set(start_pins) | set(pins) if start_pins.get(name) != pins.get(name))
        if not changed and rest == start_rest:
            print(f"frame:   same {len(pins)} pins with the same shapes and the same other text, in another order")
        else:
            print(f"frame:   {len(changed)} pins differ in content (for example {', '.join(changed[:5]) or 'none'}), "
                  f"other text {'the same' if rest == start_rest else 'differs'}")

    # Compare the die and the pins of the DEF
    start_def = read_text(arguments.start_def)
    layout = read_text(arguments.def_file)
    for name in ("DIEAREA", "PINS"):
        if name == "DIEAREA":
            start_part = re.search(r"^DIEAREA .*$", start_def, re.M)
            part = re.search(r"^DIEAREA .*$", layout, re.M)
            if start_part is None or part is None:
                raise FrameError("a DEF has no DIEAREA line")
            start_part, part = start_part.group(0), part.group(0)
        else:
            start_part = def_section(start_def, arguments.start_def, name)
            part = def_section(layout, arguments.def_file, name)
        if part == start_part:
            print(f"frame: DEF {name} equals the start's byte for byte ({len(part.splitlines())} lines)")
        else:
            misses += 1
            number, left, right = first_difference(start_part, part)
            print(f"frame: MISS DEF {name} differs from the start's at its line {number}: start {left!r}, ECO {right!r}")

    if misses:
        print(f"frame: FAIL, {misses} parts differ from the start")
        return 1
    print("frame: PASS, LEF and pin places as the start has them")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except FrameError as error:
        print(f"frame: ERROR {error}")
        sys.exit(2)
