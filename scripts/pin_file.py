#!/usr/bin/env python3
# Pin file from a DEF

import argparse
import hashlib
import os
import re
import sys

FORMAT_LINE = "# pin NAME DIRECTION LAYER XMIN YMIN XMAX YMAX, in um from the die's origin"


class PinError(Exception):
    pass


# Shape offsets of a pin turned by its orientation, as DEF places them
def turn(orient, x0, y0, x1, y1):
    corners = [(x0, y0), (x1, y1)]
    transforms = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (-y, -x),
        "FE": lambda x, y: (y, x),
    }
    if orient not in transforms:
        raise PinError(f"unknown orientation {orient}")
    turned = [transforms[orient](x, y) for x, y in corners]
    xs = [x for x, _ in turned]
    ys = [y for _, y in turned]
    return min(xs), min(ys), max(xs), max(ys)


def unescape(name):
    return name.replace("\\", "")


def read_def_pins(path):
    """Read the design, units, die and the pins of a DEF, each pin with its shapes in database units."""
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise PinError(f"cannot read {path}: {error}")

    match = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not match:
        raise PinError(f"{path}: no DESIGN line")
    design = match.group(1)
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise PinError(f"{path}: no UNITS line")
    dbu = int(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        raise PinError(f"{path}: no rectangular DIEAREA")
    die = tuple(int(value) for value in match.groups())

    match = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not match:
        raise PinError(f"{path}: no PINS section")
    declared = int(match.group(1))
    statements = [statement.strip() for statement in match.group(2).split(";") if statement.strip()]

    # Read each pin's ports: shapes, then the placement that every shape before it takes
    pins = {}
    for statement in statements:
        if not statement.startswith("- "):
            raise PinError(f"{path}: cannot read the pin statement '{statement[:60]}'")
        words = statement.split()
        name = unescape(words[1])
        if name in pins:
            raise PinError(f"{path}: pin {name} is declared twice")
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        pin = {"name": name, "special": "+ SPECIAL" in statement,
               "direction": direction.group(1) if direction else "INPUT",
               "use": use.group(1) if use else "SIGNAL", "shapes": [], "status": None}
        if re.search(r"\+ (POLYGON|VIA)\b", statement):
            raise PinError(f"{path}: pin {name} has a polygon or via shape, which the pin file cannot hold")
        waiting = []
        for token in re.finditer(r"\+ LAYER (\S+)(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)* "
                                 r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                                 r"|\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement):
            if token.group(1):
                waiting.append((token.group(1), *(int(token.group(k)) for k in range(2, 6))))
                continue
            status, x, y, orient = token.group(6), int(token.group(7)), int(token.group(8)), token.group(9)
            for layer, x0, y0, x1, y1 in waiting:
                dx0, dy0, dx1, dy1 = turn(orient, x0, y0, x1, y1)
                pin["shapes"].append((layer, x + dx0, y + dy0, x + dx1, y + dy1))
            waiting = []
            pin["status"] = status
        if waiting:
            raise PinError(f"{path}: pin {name} has shapes that no placement follows")
        pins[name] = pin
    if len(pins) != declared:
        raise PinError(f"{path}: PINS declares {declared} pins, {len(pins)} read")
    return {"design": design, "dbu": dbu, "die": die, "pins": pins}


def microns(value, dbu):
    """Exact decimal microns of a database-unit value."""
    whole, part = divmod(abs(value), dbu)
    digits = len(str(dbu)) - 1
    if 10 ** digits != dbu:
        raise PinError(f"database units of {dbu} a micron do not give exact decimals")
    sign = "-" if value < 0 else ""
    return f"{sign}{whole}.{part:0{digits}d}" if digits else f"{sign}{whole}"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_pin_file(layout, source_name, source_sha, label, handle):
    dbu = layout["dbu"]
    signal = [pin for pin in layout["pins"].values() if not pin["special"]]
    supply = [pin for pin in layout["pins"].values() if pin["special"]]
    label_text = f", {label}" if label else ""
    handle.write(f"# Pins of {layout['design']}, generated by scripts/pin_file.py from {source_name} "
                 f"(sha256 {source_sha}){label_text}; regenerate it rather than edit it\n")
    handle.write(f"# Supply pins ({', '.join(sorted(pin['name'] for pin in supply)) or 'none'}) are left to the power grid\n")
    handle.write(FORMAT_LINE + "\n")
    handle.write(f"design {layout['design']}\n")
    handle.write(f"units {dbu}\n")
    handle.write("die " + " ".join(microns(value, dbu) for value in layout["die"]) + "\n")
    for pin in sorted(signal, key=lambda pin: pin["name"]):
        if pin["status"] is None or not pin["shapes"]:
            raise PinError(f"pin {pin['name']} is not placed")
        if len(pin["shapes"]) != 1:
            raise PinError(f"pin {pin['name']} has {len(pin['shapes'])} shapes; the pin file holds one a pin")
        layer, *box = pin["shapes"][0]
        handle.write(f"pin {pin['name']} {pin['direction']} {layer} " + " ".join(microns(value, dbu) for value in box) + "\n")
    return len(signal)


def main():
    parser = argparse.ArgumentParser(description="Write the pin file of a DEF's signal pins")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--out", required=True, help="pin file to write")
    parser.add_argument("--label", default="", help="words on the layout that the DEF comes from, for the header")
    parser.add_argument("--name", help="name of the DEF in the header (default: its folder and file name)")
    arguments = parser.parse_args()

    print(f"pin file: reading {arguments.def_file}", flush=True)
    layout = read_def_pins(arguments.def_file)
    source_name = arguments.name or os.path.join(os.path.basename(os.path.dirname(os.path.abspath(arguments.def_file))),
                                                 os.path.basename(arguments.def_file))
    with open(arguments.out + ".part", "w") as handle:
        count = write_pin_file(layout, source_name, sha256(arguments.def_file), arguments.label, handle)
    os.replace(arguments.out + ".part", arguments.out)
    print(f"pin file: {count} pins of {layout['design']} written to {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PinError as error:
        print(f"pin file: ERROR {error}")
        sys.exit(2)
