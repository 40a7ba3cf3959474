#!/usr/bin/env python3
# Idle and partial-load power ratios

import argparse
import re
import sys

# Targets, standard-cell power against full load
LIMITS = {"idle": 0.15, "partial": 0.45}
MINIMUM_ANNOTATED = 0.95
TYPICAL_CORNER = "TT"
NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
GROUP_LINE = re.compile(rf"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%$")
INSTANCE_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)$")
ANNOTATION_LINE = re.compile(r"^(\w+)\s+(\d+)$")
LEVEL_LINE = re.compile(rf"^level\s+(\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})$")
LEVEL_PINS_LINE = re.compile(r"^annotation\s+(\S+)\s+(\d+)\s+(\d+)$")
DUMP_LINE = re.compile(r"^dump\s+(\S+)\s+(\S+)$")
PARASITIC_LINE = re.compile(r"^Found (\d+) (unannotated|partially unannotated) drivers")
LEVEL_GROUPS = ("clock", "sequential", "combinational", "leakage", "total")


class ReportError(Exception):
    pass


def close(value, reference):
    return abs(value - reference) <= max(0.005 * abs(reference), 1e-9)


def parse_report(path, expected_srams, expected_tiles):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise ReportError(f"{path}: cannot be read ({error.strerror})")

    # Read the header
    header = {}
    dumps = {}
    for line in lines:
        if line.startswith("Group"):
            break
        match = DUMP_LINE.match(line)
        if match:
            if match.group(1) in dumps:
                raise ReportError(f"{path}: two dumps for {match.group(1)}")
            dumps[match.group(1)] = match.group(2)
            continue
        key, _, value = line.partition(" ")
        header[key] = value.strip()
    for key in ("run", "activity_source", "window_ns", "window_cycles", "corner", "parasitics", "sram_instances",
                "tile_instances"):
        if key not in header:
            raise ReportError(f"{path}: no '{key}' line in the header")
    if header["corner"] != TYPICAL_CORNER:
        raise ReportError(f"{path}: corner '{header['corner']}', expected the typical corner {TYPICAL_CORNER}")
    try:
        srams = int(header["sram_instances"])
    except ValueError:
        raise ReportError(f"{path}: bad sram_instances '{header['sram_instances']}'")
    if srams != expected_srams:
        raise ReportError(f"{path}: {srams} SRAM instances found, expected {expected_srams}")
    try:
        tiles = int(header["tile_instances"])
    except ValueError:
        raise ReportError(f"{path}: bad tile_instances '{header['tile_instances']}'")
    if tiles != expected_tiles:
        raise ReportError(f"{path}: {tiles} tile instances found, expected {expected_tiles}")

    # Read the power groups, the SRAM instances and the annotation counts
    groups = {}
    dynamic = {}
    leakage = {}
    instances = {}
    annotation = {}
    levels = {}
    level_pins = {}
    parasitics = {}
    for line in lines:
        match = GROUP_LINE.match(line)
        if match:
            groups[match.group(1)] = float(match.group(5))
            dynamic[match.group(1)] = float(match.group(2)) + float(match.group(3))
            leakage[match.group(1)] = float(match.group(4))
            continue
        match = LEVEL_LINE.match(line)
        if match:
            if match.group(1) in levels:
                raise ReportError(f"{path}: level {match.group(1)} reported twice")
            levels[match.group(1)] = dict(zip(LEVEL_GROUPS, (float(match.group(index)) for index in range(2, 7))))
            continue
        match = LEVEL_PINS_LINE.match(line)
        if match:
            if match.group(1) in level_pins:
                raise ReportError(f"{path}: pins of level {match.group(1)} counted twice")
            level_pins[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            continue
        match = PARASITIC_LINE.match(line)
        if match:
            parasitics[match.group(2)] = int(match.group(1))
            continue
        match = INSTANCE_LINE.match(line)
        if match:
            instances[match.group(5)] = float(match.group(4))
            continue
        match = ANNOTATION_LINE.match(line)
        if match and match.group(1) not in header:
            annotation[match.group(1)] = int(match.group(2))
    missing = [name for name in ("Sequential", "Combinational", "Clock", "Macro", "Total") if name not in groups]
    if missing:
        raise ReportError(f"{path}: power groups missing: {', '.join(missing)}")
    if len(instances) != srams:
        raise ReportError(f"{path}: {len(instances)} SRAM power lines, expected {srams}")
    if "unannotated" not in annotation or len(annotation) < 2:
        raise ReportError(f"{path}: no activity annotation counts")

    # Check that the macro group is the SRAMs alone
    sram_power = sum(instances.values())
    if abs(groups["Macro"] - sram_power) > max(0.01 * sram_power, 1e-9):
        raise ReportError(f"{path}: macro power {groups['Macro']:.4e} W is not the SRAMs' {sram_power:.4e} W")

    # Check that the levels are the top and each tile instance, and that they add up to the groups
    if "top" not in levels or len(levels) != expected_tiles + 1:
        raise ReportError(f"{path}: {len(levels)} levels reported, expected the top and {expected_tiles} tile instances")
    if not close(sum(level["total"] for level in levels.values()), groups["Total"] - groups["Macro"]):
        raise ReportError(f"{path}: the levels' power does not add up to the standard-cell total")
    for group in ("Clock", "Sequential", "Combinational"):
        if not close(sum(level[group.lower()] for level in levels.values()), dynamic[group]):
            raise ReportError(f"{path}: the levels' {group.lower()} power does not add up to the group's")
    if not close(sum(level["leakage"] for level in levels.values()), sum(leakage[group] for group in ("Clock", "Sequential", "Combinational"))):
        raise ReportError(f"{path}: the levels' leakage does not add up to the groups'")
    if "unannotated" not in parasitics:
        raise ReportError(f"{path}: no parasitic annotation count")

    # Check that each tile instance has a dump of its own, and that each level's pins are counted
    tile_levels = sorted(level for level in levels if level != "top")
    if sorted(dumps) != tile_levels:
        raise ReportError(f"{path}: dumps for {' '.join(sorted(dumps)) or 'no instance'}, "
                          f"expected one for each of {' '.join(tile_levels)}")
    if len(set(dumps.values())) != len(dumps):
        raise ReportError(f"{path}: two tile instances share one dump")
    if sorted(level_pins) != sorted(levels):
        raise ReportError(f"{path}: pins counted for {' '.join(sorted(level_pins)) or 'no level'}, "
                          f"expected {' '.join(sorted(levels))}")

    annotated = sum(count for source, count in annotation.items() if source != "unannotated")
    total_pins = annotated + annotation["unannotated"]
    if total_pins == 0:
        raise ReportError(f"{path}: no pins counted")
    if sum(total for _, total in level_pins.values()) != total_pins or \
            sum(count for count, _ in level_pins.values()) != annotated:
        raise ReportError(f"{path}: the levels' pin counts do not add up to the annotation counts")
    if any(total == 0 for _, total in level_pins.values()):
        raise ReportError(f"{path}: a level has no pins")
    cell_power = groups["Total"] - sram_power
    if cell_power <= 0.0:
        raise ReportError(f"{path}: standard-cell power {cell_power:.4e} W is not positive")
    return {
        "run": header["run"],
        "source": header["activity_source"],
        "window_cycles": header["window_cycles"],
        "corner": header["corner"],
        "levels": levels,
        "unannotated_drivers": parasitics["unannotated"],
        "cell_power": cell_power,
        "clock_power": groups["Clock"],
        "sram_power": sram_power,
        "annotated_share": annotated / total_pins,
        "pins": total_pins,
        "level_shares": {level: count / total for level, (count, total) in level_pins.items()},
        "level_pin_counts": level_pins,
    }


def main():
    parser = argparse.ArgumentParser(description="Check the idle and partial-load power ratios")
    parser.add_argument("--full", required=True, help="power report of the full-load run")
    parser.add_argument("--partial", required=True, help="power report of the partial-load run")
    parser.add_argument("--idle", required=True, help="power report of the idle run")
    parser.add_argument("--srams", type=int, default=6, help="SRAM instances expected in each report")
    parser.add_argument("--tiles", type=int, default=8, help="tile instances expected in each report")
    arguments = parser.parse_args()

    # Read the three reports
    results = {}
    trusted = True
    for name in ("full", "partial", "idle"):
        path = getattr(arguments, name)
        print(f"Reading the {name} report {path}")
        try:
            results[name] = parse_report(path, arguments.srams, arguments.tiles)
        except ReportError as error:
            print(f"ERROR {error}")
            trusted = False
    if not trusted:
        print("POWER RATIO FAIL: a report is missing or unparsable")
        return 2

    # Print each run's power, then each level's
    print(f"{'load':8} {'run':10} {'activity':10} {'cycles':>7} {'corner':>7} {'cells mW':>9} {'clock mW':>9} "
          f"{'SRAM mW':>8} {'annotated':>10} {'no RC':>6}")
    for name, result in results.items():
        print(f"{name:8} {result['run']:10} {result['source']:10} {result['window_cycles']:>7} {result['corner']:>7} "
              f"{result['cell_power'] * 1e3:9.3f} {result['clock_power'] * 1e3:9.3f} {result['sram_power'] * 1e3:8.3f} "
              f"{result['annotated_share']:10.1%} {result['unannotated_drivers']:6d}")
    print(f"{'load':8} {'level':10} {'clock mW':>9} {'seq mW':>9} {'comb mW':>9} {'leak mW':>9} {'total mW':>9} "
          f"{'annotated':>10}")
    for name, result in results.items():
        for level, power in result["levels"].items():
            print(f"{name:8} {level:10} " + " ".join(f"{power[group] * 1e3:9.3f}" for group in LEVEL_GROUPS)
                  + f" {result['level_shares'][level]:10.1%}")
    for name, result in results.items():
        if result["annotated_share"] < MINIMUM_ANNOTATED:
            print(f"ERROR {name}: only {result['annotated_share']:.1%} of {result['pins']} pins have activity, "
                  f"below {MINIMUM_ANNOTATED:.0%}")
            trusted = False
        for level, share in result["level_shares"].items():
            if share < MINIMUM_ANNOTATED:
                annotated, total = result["level_pin_counts"][level]
                print(f"ERROR {name}: only {share:.1%} of the {total} pins of {level} have activity, "
                      f"below {MINIMUM_ANNOTATED:.0%}")
                trusted = False

    # Compare the ratios with their limits
    failed = False
    for name, limit in LIMITS.items():
        ratio = results[name]["cell_power"] / results["full"]["cell_power"]
        verdict = "met" if ratio <= limit else "MISSED"
        failed = failed or ratio > limit
        print(f"ratio {name}/full {ratio:.3f}, limit {limit:.2f}, {verdict}")
    if not trusted:
        print("POWER RATIO FAIL: the activity is not trustworthy")
        return 2
    if failed:
        print("POWER RATIO FAIL")
        return 1
    print("POWER RATIO PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
