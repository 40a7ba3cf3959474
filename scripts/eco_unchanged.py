#!/usr/bin/env python3
# Unchanged ECO check

import argparse
import filecmp
import re
import sys
from pathlib import Path

LAYOUT_FILES = ["final.def", "final.v", "final.spef"]

# Lines that each stage must print once, every figure zero
REQUIRED = [
    ("1_patch", r"eco: removed (\d+) fill cells"),
    ("1_patch", r"eco: removed (\d+) registers and (\d+) cells, added (\d+) cells and (\d+) ties, "
                r"moved (\d+) sink pins, dropped (\d+) nets"),
    ("1_patch", r"eco: patch cells added: (\d+)"),
    ("1_patch", r"eco: patch cells removed: (\d+)"),
    ("2_place", r"eco: (\d+) of (\d+) new cells to place"),
    ("3_clock", r"eco: joined (\d+) registers and gates to their trees, (\d+) of them through (\d+) new buffers, .*"),
    ("4_scan", r"eco: joined the scan enable of (\d+) flops and (\d+) clock gates"),
    ("5_route", r"eco: (\d+) nets to route again"),
    ("6_fill", r"eco: added (\d+) fill cells"),
    ("6_fill", r"eco: against the start (\d+) cells added, (\d+) removed, (\d+) moved, (\d+) resized, "
               r"(\d+) fill cells added, (\d+) removed"),
]

# Lines that a stage prints only when it repairs or legalizes, every figure zero where they stand
OPTIONAL = [
    ("5_route", r"eco: (\d+) cells of the start moved by .*"),
    ("5_route", r"eco: repair added (\d+) cells"),
    ("5_route", r"eco: (\d+) buffers mend the hold misses .*"),
]


def say(text):
    print(text, flush=True)


def main():
    parser = argparse.ArgumentParser(description="Pass an ECO without a patch only where it changed nothing.")
    parser.add_argument("--base", required=True, help="the start's build folder")
    parser.add_argument("--eco", required=True, help="the ECO's build folder")
    parser.add_argument("--logs", help="the ECO's stage logs, by default in its build folder")
    arguments = parser.parse_args()
    logs = Path(arguments.logs or arguments.eco)
    misses = []

    def miss(text):
        misses.append(text)
        say(f"unchanged: MISS {text}")

    # Compare the final layout, netlist and parasitics byte for byte
    for name in LAYOUT_FILES:
        base = Path(arguments.base) / name
        eco = Path(arguments.eco) / name
        absent = [str(path) for path in (base, eco) if not path.is_file()]
        if absent:
            miss(f"{name}: {' and '.join(absent)} missing")
        elif not filecmp.cmp(base, eco, shallow=False):
            miss(f"{name}: the ECO's differs from the start's ({eco.stat().st_size} against {base.stat().st_size} bytes)")
        else:
            say(f"unchanged: {name} equal to the start's, {eco.stat().st_size} bytes")

    # Read each stage log once
    texts = {}
    for stage in sorted({stage for stage, _ in REQUIRED + OPTIONAL}):
        path = logs / f"{stage}.log"
        if path.is_file():
            texts[stage] = path.read_text(errors="replace").splitlines()
        else:
            miss(f"{stage}.log: missing in {logs}")

    # Find each line and require zero in every figure
    for stage, pattern in REQUIRED + OPTIONAL:
        if stage not in texts:
            continue
        found = [match for match in (re.fullmatch(pattern, line) for line in texts[stage]) if match]
        if not found and (stage, pattern) in REQUIRED:
            miss(f"{stage}.log: no line matches '{pattern}'")
            continue
        if len(found) > 1 and (stage, pattern) in REQUIRED:
            miss(f"{stage}.log: {len(found)} lines match '{pattern}', one expected")
        for match in found:
            figures = [int(value) for value in match.groups()]
            if any(figures):
                miss(f"{stage}.log: {match.group(0)}")
            else:
                say(f"unchanged: {stage}.log: {match.group(0)}")

    if misses:
        say(f"unchanged: FAIL, {len(misses)} misses")
        return 1
    say("unchanged: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
