#!/usr/bin/env python3
# Flat timing check

import argparse
import pathlib
import sys

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
CLOCKS = ("clk_core", "clk_fab")
INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0
TILE_INSTANCES = 8


class Unreadable(Exception):
    pass


def read_summary(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        if not value.strip():
            raise Unreadable(f"{path}:{number}: no value for '{key}'")
        if key in figures:
            raise Unreadable(f"{path}:{number}: '{key}' given twice")
        figures[key] = value.strip()
    if figures.get("status") != "complete":
        raise Unreadable(f"{path}: the summary is not marked complete")
    return figures


def number(figures, key, path):
    if key not in figures:
        raise Unreadable(f"{path}: no figure '{key}'")
    try:
        return float(figures[key])
    except ValueError:
        raise Unreadable(f"{path}: '{key}' is '{figures[key]}', not a number")


def judge(path, figures, corner):
    misses = 0
    unjudged = 0

    def line(name, value, limit, met):
        nonlocal misses
        verdict = "ok" if met else "MISS"
        misses += 0 if met else 1
        print(f"  {name:34s} {value:>10.1f} ps   {limit:16s} {verdict}")

    # Check completeness of the run
    instances = number(figures, "tile_instances", path)
    if instances != TILE_INSTANCES:
        raise Unreadable(f"{path}: {instances:.0f} tile instances linked, not {TILE_INSTANCES}")
    for key in ("unannotated_driven_nets", "partially_annotated_nets"):
        count = number(figures, key, path)
        if count:
            print(f"  {key} is {count:.0f}: timing without those wires is not judged")
            unjudged += 1

    # Check slack per clock and over all path groups
    for check in ("setup", "hold"):
        for group in CLOCKS + ("all",):
            slack = number(figures, f"{check}_slack_{group}_ps", path)
            failing = figures.get(f"{check}_failing_{group}", "?")
            line(f"{check} slack {group} ({failing} failing)", slack, ">= 0", slack >= 0)

    # Check the compute clock's insertion delay and skew
    if figures.get("clocks") != "propagated":
        print(f"  insertion delay and skew not judged: clocks are {figures.get('clocks', 'unknown')}, no tree")
        return misses, unjudged + 1
    insertion = number(figures, "insertion_max_ps", path)
    if corner == "ss":
        line("insertion delay clk_core, max", insertion, f"<= {INSERTION_LIMIT_PS:.0f}", insertion <= INSERTION_LIMIT_PS)
    else:
        print(f"  {'insertion delay clk_core, max':34s} {insertion:>10.1f} ps   (limit at ss only)")
    print(f"  {'insertion delay clk_core, min':34s} {number(figures, 'insertion_min_ps', path):>10.1f} ps")
    skew = number(figures, "skew_ps", path)
    line("skew clk_core (max - min)", skew, f"<= {SKEW_LIMIT_PS:.0f}", skew <= SKEW_LIMIT_PS)
    derated = number(figures, "skew_derated_ps", path)
    print(f"  {'skew clk_core, late max - early min':34s} {derated:>10.1f} ps   (with on-chip variation, not judged)")
    for check in ("setup", "hold"):
        paired = number(figures, f"clock_skew_{check}_ps", path)
        uncertainty = number(figures, f"clock_skew_{check}_uncertainty_ps", path)
        print(f"  {'report_clock_skew ' + check:34s} {paired:>10.1f} ps   "
              f"(with {uncertainty:.1f} ps uncertainty, not judged)")
    return misses, unjudged


def main():
    parser = argparse.ArgumentParser(description="Judge flat timing summaries against the targets.")
    parser.add_argument("folder", nargs="?", type=pathlib.Path,
                        help="run folder holding MODE_CORNER.summary for every mode and corner")
    parser.add_argument("--summary", action="append", type=pathlib.Path, default=[],
                        help="judge this summary alone; may be repeated")
    arguments = parser.parse_args()
    if arguments.folder is None and not arguments.summary:
        parser.error("give a run folder or --summary")

    # Collect the summaries to judge
    summaries = [(path, None) for path in arguments.summary]
    if arguments.folder is not None:
        summaries += [(arguments.folder / f"{mode}_{corner}.summary", (mode, corner))
                      for mode in MODES for corner in CORNERS]

    misses = 0
    incomplete = 0
    for path, expected in summaries:
        print(f"flat timing: {path}")
        try:
            figures = read_summary(path)
            corner = figures.get("corner", "").lower()
            if corner not in CORNERS:
                raise Unreadable(f"{path}: unknown corner '{corner}'")
            if expected and expected != (figures.get("mode"), corner):
                raise Unreadable(f"{path}: holds mode {figures.get('mode')} at {corner}")
            print(f"  {figures.get('design')} {figures.get('mode')} at {corner}, "
                  f"top {figures.get('top_parasitics_source')}, tile {figures.get('tile_parasitics_source')}, "
                  f"clocks {figures.get('clocks')}")
            found, unjudged = judge(path, figures, corner)
        except (OSError, Unreadable) as error:
            print(f"  UNREADABLE: {error}")
            incomplete += 1
            continue
        misses += found
        incomplete += unjudged

    # Exit 2 when anything could not be judged, else 1 on a miss
    print(f"flat timing: {len(summaries)} summaries, {misses} misses, {incomplete} not judged")
    if incomplete:
        return 2
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
