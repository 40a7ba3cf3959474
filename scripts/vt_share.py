#!/usr/bin/env python3
# SLVT cell share

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gated_share import CheckError, find_top, open_text, read_netlists  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_([A-Z]+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def count_netlist(paths, top):
    """Count leaf cell types over the whole hierarchy."""
    modules = read_netlists(paths)
    top = find_top(modules, top)
    totals = {}

    def count(name, stack):
        if name in totals:
            return totals[name]
        if name in stack:
            raise CheckError(f"module {name} instantiates itself")
        result = collections.Counter()
        for instance in modules[name].instances:
            if instance.cell in modules:
                for cell, number in count(instance.cell, stack + [name]).items():
                    result[cell] += number
            else:
                result[instance.cell] += 1
        totals[name] = result
        return result

    print(f"  top {top}, {len(modules)} modules")
    return count(top, [])


def count_def(path):
    """Count the cell types in a DEF's COMPONENTS section."""
    try:
        with open_text(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise CheckError(f"{path}: no COMPONENTS section")
    declared = int(match.group(1))
    result = collections.Counter()
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: cannot read component entry {' '.join(words[:4])}")
        result[words[2]] += 1
    found = sum(result.values())
    if found != declared:
        raise CheckError(f"{path}: COMPONENTS declares {declared} entries, {found} read")
    return result


def read_areas(paths):
    """Read each cell's area in um2 from the SIZE lines of LEF files."""
    areas = {}
    for path in paths:
        try:
            with open_text(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        for name, width, height in re.findall(r"^\s*MACRO\s+(\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              text, re.MULTILINE | re.DOTALL):
            areas[name] = float(width) * float(height)
    if not areas:
        raise CheckError("no cell sizes found in " + ", ".join(paths))
    return areas


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells")
    parser.add_argument("files", nargs="+", help="netlists (.v) of one design, or one DEF")
    parser.add_argument("--max", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--top", help="top module of the netlists")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the area by threshold voltage")
    arguments = parser.parse_args()

    # Count the cells
    print("Reading " + ", ".join(arguments.files))
    if all(re.search(r"\.def(\.gz)?$", path) for path in arguments.files):
        if len(arguments.files) != 1:
            raise CheckError("give one DEF")
        cells = count_def(arguments.files[0])
    elif all(re.search(r"\.s?v(\.gz)?$", path) for path in arguments.files):
        cells = count_netlist(arguments.files, arguments.top)
    else:
        raise CheckError("give netlists (.v) or one DEF (.def)")

    # Sort them by flavour
    areas = read_areas(arguments.lef) if arguments.lef else {}
    flavour_areas = collections.Counter()
    flavours = collections.Counter()
    physical = collections.Counter()
    blocks = collections.Counter()
    for cell, number in cells.items():
        match = FLAVOUR.search(cell)
        if PHYSICAL.match(cell):
            physical[cell] += number
        elif match:
            flavours[match.group(1)] += number
            if areas:
                if cell not in areas:
                    raise CheckError(f"no LEF size for {cell}")
                flavour_areas[match.group(1)] += number * areas[cell]
        else:
            blocks[cell] += number
    total = sum(flavours.values())
    if total == 0:
        raise CheckError("no standard cells found")

    print("Standard cells by threshold voltage:")
    total_area = sum(flavour_areas.values())
    for flavour in ["R", "L", "SL"] + sorted(set(flavours) - {"R", "L", "SL"}):
        name = NAMES.get(flavour, flavour)
        line = f"  _{flavour:3} {name:5} {flavours[flavour]:8}  {100.0 * flavours[flavour] / total:6.2f}%"
        if total_area:
            line += f"  {flavour_areas[flavour]:10.1f} um2  {100.0 * flavour_areas[flavour] / total_area:6.2f}%"
        print(line)
    print(f"  total       {total:8}" + (f"           {total_area:10.1f} um2" if total_area else ""))
    if physical:
        print("Physical cells, not counted: "
              + ", ".join(f"{number} {cell}" for cell, number in sorted(physical.items())))
    if blocks:
        print("Blocks and macros, not counted: "
              + ", ".join(f"{number} {cell}" for cell, number in sorted(blocks.items())))

    share = 100.0 * flavours["SL"] / total
    print(f"SLVT cells: {flavours['SL']} of {total} = {share:.2f}% (limit at most {arguments.max:.2f}%)")
    if share > arguments.max:
        print("FAIL: SLVT share above the limit")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ERROR: {error}")
        sys.exit(2)
