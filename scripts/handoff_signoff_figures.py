#!/usr/bin/env python3
# Sign-off timing figures of a hand-off level

import argparse
import hashlib
import json
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
CHECKS = ["setup", "hold"]


def say(text):
    print(text, flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write a level's worst sign-off slacks beside its hand-off views.")
    parser.add_argument("--report", required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--root", required=True, help="the folder that the run's input paths count from")
    parser.add_argument("--out", required=True, help="the figures file to write")
    arguments = parser.parse_args()

    # Read the run's report
    path = Path(arguments.report)
    if not path.is_file():
        say(f"signoff figures: FAIL, {path} is missing, so this database has no sign-off run")
        return 1
    report = json.loads(path.read_text())
    inputs = report.get("inputs", {})
    figures = report.get("figures", {})

    # Check that the run read this database and these constraints
    layouts = [name for name in inputs if name.endswith((".def", ".sdc"))]
    if not any(name.endswith(".def") for name in layouts):
        say(f"signoff figures: FAIL, {path} names no layout among its inputs")
        return 1
    stale = []
    for name in sorted(layouts):
        current = Path(arguments.root) / name
        if not current.is_file() or sha256(current) != inputs[name]:
            stale.append(name)
    if stale:
        say(f"signoff figures: FAIL, the sign-off run read other versions of {', '.join(stale)}")
        return 1
    say(f"signoff figures: {report.get('name')} verdict {report.get('verdict')}, "
        f"{len(layouts)} layout and constraint files equal to the run's")

    # Write the worst slack of each mode, corner and check
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    say(f"signoff figures: FAIL, {path} has no figure {key}")
                    return 1
                rows.append(f"{mode}\t{corner.lower()}\t{check}\t{float(figures[key]) * 1000:.2f}")
    header = ["# Worst slack in ps by mode, corner and check, from the sign-off run of the database that these views",
              f"# came with ({report.get('name')}, verdict {report.get('verdict')})", "mode\tcorner\tcheck\tslack_ps"]
    Path(arguments.out).write_text("\n".join(header + rows) + "\n")
    say(f"signoff figures: wrote {len(rows)} figures to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
