#!/usr/bin/env python3
# Pin check against a pin file

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_file import PinError, microns, read_def_pins  # noqa: E402


def read_pin_file(path):
    """Read a pin file: design, units, die and a box in database units for each pin."""
    header = {}
    pins = {}
    try:
        handle = open(path)
    except OSError as error:
        raise PinError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if fields[0] in ("design", "units") and len(fields) == 2:
                    header[fields[0]] = fields[1]
                elif fields[0] == "die" and len(fields) == 5:
                    header["die"] = fields[1:]
                elif fields[0] == "pin" and len(fields) == 8:
                    name, direction, layer = fields[1:4]
                    if name in pins:
                        raise ValueError(f"pin {name} a second time")
                    pins[name] = {"direction": direction, "layer": layer, "box": fields[4:]}
                else:
                    raise ValueError("not a pin file line")
            except ValueError as error:
                raise PinError(f"{path}:{number}: {error}: {line.strip()}")
    for key in ("design", "units", "die"):
        if key not in header:
            raise PinError(f"{path}: no {key} line")
    if not pins:
        raise PinError(f"{path}: no pin lines")

    # Turn microns into database units, refusing any value off the grid
    dbu = int(header["units"])

    def units(text):
        value = round(float(text) * dbu)
        if microns(value, dbu) != text:
            raise PinError(f"{path}: {text} um is not on the {dbu} a micron grid")
        return value

    header["die"] = tuple(units(text) for text in header["die"])
    for pin in pins.values():
        pin["box"] = tuple(units(text) for text in pin["box"])
    return header, pins


def box_text(box, dbu):
    return "(" + " ".join(microns(value, dbu) for value in box) + ")"


def main():
    parser = argparse.ArgumentParser(description="Check a DEF's signal pins against a pin file")
    parser.add_argument("pin_file", help="pin file that holds every pin's layer and box")
    parser.add_argument("def_file", help="DEF to check")
    arguments = parser.parse_args()

    print(f"pin check: {arguments.def_file} against {arguments.pin_file}", flush=True)
    header, expected = read_pin_file(arguments.pin_file)
    layout = read_def_pins(arguments.def_file)
    dbu = layout["dbu"]
    if layout["design"] != header["design"]:
        raise PinError(f"the DEF holds {layout['design']}, the pin file is for {header['design']}")
    if dbu != int(header["units"]):
        raise PinError(f"the DEF is in {dbu} units a micron, the pin file in {header['units']}")

    failures = []

    # Compare the die
    if layout["die"] != header["die"]:
        failures.append(f"DIE      {box_text(layout['die'], dbu)} against {box_text(header['die'], dbu)}")

    # Compare each pin of the file, then look for signal pins that it lacks
    actual = {name: pin for name, pin in layout["pins"].items() if not pin["special"]}
    for name in sorted(expected):
        want = expected[name]
        if name not in actual:
            failures.append(f"MISSING  {name}: no such pin in the DEF, wanted {want['layer']} {box_text(want['box'], dbu)}")
            continue
        pin = actual[name]
        if pin["direction"] != want["direction"]:
            failures.append(f"DIRECTION {name}: {pin['direction']} against {want['direction']}")
        if not pin["shapes"]:
            failures.append(f"UNPLACED {name}: wanted {want['layer']} {box_text(want['box'], dbu)}")
            continue
        if len(pin["shapes"]) != 1:
            failures.append(f"SHAPES   {name}: {len(pin['shapes'])} shapes against one")
        layer, *box = pin["shapes"][0]
        if layer != want["layer"]:
            failures.append(f"LAYER    {name}: on {layer} against {want['layer']}")
        if tuple(box) != want["box"]:
            moved_x = (box[0] - want["box"][0]) / dbu
            moved_y = (box[1] - want["box"][1]) / dbu
            failures.append(f"MOVED    {name}: at {box_text(box, dbu)} against {box_text(want['box'], dbu)}, "
                            f"off by {moved_x:+.3f} {moved_y:+.3f} um")
    for name in sorted(set(actual) - set(expected)):
        failures.append(f"EXTRA    {name}: in the DEF but not in the pin file")

    for failure in failures:
        print(f"pin check: {failure}")
    if failures:
        noun = "difference" if len(failures) == 1 else "differences"
        print(f"pin check: FAIL, {len(failures)} {noun} over {len(expected)} pins of {header['design']}")
        return 1
    print(f"pin check: PASS, all {len(expected)} signal pins of {header['design']} on their layers and boxes, "
          f"same die, no extra pin")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PinError as error:
        print(f"pin check: ERROR {error}")
        sys.exit(2)
