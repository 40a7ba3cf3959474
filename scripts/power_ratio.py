#!/usr/bin/env python3
# Idle and partial-load power ratios

import argparse
import re
import sys

# Targets, standard-cell power against full load
LIMITS = {"idle": 0.15, "partial": 0.45}
MINIMUM_ANNOTATED = 0.95
LOADS = ("full", "partial", "idle")
SHARED_HEADER = ("run", "activity_source", "window_ns", "window_cycles", "scope", "netlists", "parasitics")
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


def parse_report(path, expected_corner, expected_srams, expected_tiles):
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
    if header["corner"] != expected_corner:
        raise ReportError(f"{path}: corner '{header['corner']}', expected {expected_corner}")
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
        "header": header,
        "dumps": dumps,
        "run": header["run"],
        "source": header["activity_source"],
        "window_cycles": header["window_cycles"],
        "corner": header["corner"],
        "levels": levels,
        "unannotated_drivers": parasitics["unannotated"],
        "cell_power": cell_power,
        "leakage": sum(leakage[group] for group in ("Clock", "Sequential", "Combinational")),
        "clock_power": groups["Clock"],
        "sram_power": sram_power,
        "annotated_share": annotated / total_pins,
        "pins": total_pins,
        "level_shares": {level: count / total for level, (count, total) in level_pins.items()},
        "level_pin_counts": level_pins,
    }


def activity_difference(result, reference):
    for key in SHARED_HEADER:
        if result["header"].get(key) != reference["header"].get(key):
            return f"'{key}' is '{result['header'].get(key)}' against '{reference['header'].get(key)}'"
    for instance in sorted(set(result["dumps"]) | set(reference["dumps"])):
        if result["dumps"].get(instance) != reference["dumps"].get(instance):
            return f"the dump of {instance} is '{result['dumps'].get(instance)}' against '{reference['dumps'].get(instance)}'"
    return None


def main():
    parser = argparse.ArgumentParser(description="Check the idle and partial-load power ratios at each corner")
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("CORNER", "FULL", "PARTIAL", "IDLE"),
                        help="corner that the reports' headers name, then the power reports of the full-load, "
                             "partial-load and idle runs at that corner; give it once for each corner")
    parser.add_argument("--srams", type=int, default=6, help="SRAM instances expected in each report")
    parser.add_argument("--tiles", type=int, default=8, help="tile instances expected in each report")
    arguments = parser.parse_args()
    corners = [entry[0] for entry in arguments.corner]
    if len(set(corners)) != len(corners):
        parser.error(f"a corner is given twice: {' '.join(corners)}")

    # Read the three reports of each corner
    results = {}
    trusted = True
    for corner, *paths in arguments.corner:
        results[corner] = {}
        for load, path in zip(LOADS, paths):
            print(f"Reading the {corner} {load} report {path}")
            try:
                results[corner][load] = parse_report(path, corner, arguments.srams, arguments.tiles)
            except ReportError as error:
                print(f"ERROR {error}")
                trusted = False
    if not trusted:
        print("POWER RATIO FAIL: a report is missing or unparsable")
        return 2

    # Check that every corner reads the first corner's activity, netlists and parasitics
    first = corners[0]
    for corner in corners[1:]:
        for load in LOADS:
            difference = activity_difference(results[corner][load], results[first][load])
            if difference:
                print(f"ERROR {corner} {load}: {difference} in the {first} report of the same load")
                trusted = False
    if not trusted:
        print("POWER RATIO FAIL: the corners do not share one activity")
        return 2

    # Print each run's power, then each level's
    print(f"{'corner':6} {'load':8} {'run':10} {'activity':10} {'cycles':>7} {'cells mW':>9} {'clock mW':>9} "
          f"{'leak mW':>8} {'SRAM mW':>8} {'annotated':>10} {'no RC':>6}")
    for corner, loads in results.items():
        for name, result in loads.items():
            print(f"{corner:6} {name:8} {result['run']:10} {result['source']:10} {result['window_cycles']:>7} "
                  f"{result['cell_power'] * 1e3:9.3f} {result['clock_power'] * 1e3:9.3f} "
                  f"{result['leakage'] * 1e3:8.3f} {result['sram_power'] * 1e3:8.3f} "
                  f"{result['annotated_share']:10.1%} {result['unannotated_drivers']:6d}")
    print(f"{'corner':6} {'load':8} {'level':10} {'clock mW':>9} {'seq mW':>9} {'comb mW':>9} {'leak mW':>9} "
          f"{'total mW':>9} {'annotated':>10}")
    for corner, loads in results.items():
        for name, result in loads.items():
            for level, power in result["levels"].items():
                print(f"{corner:6} {name:8} {level:10} " + " ".join(f"{power[group] * 1e3:9.3f}" for group in LEVEL_GROUPS)
                      + f" {result['level_shares'][level]:10.1%}")

    # Refuse activity that leaves pins without a dump of their own
    for corner, loads in results.items():
        for name, result in loads.items():
            if result["annotated_share"] < MINIMUM_ANNOTATED:
                print(f"ERROR {corner} {name}: only {result['annotated_share']:.1%} of {result['pins']} pins have "
                      f"activity, below {MINIMUM_ANNOTATED:.0%}")
                trusted = False
            for level, share in result["level_shares"].items():
                if share < MINIMUM_ANNOTATED:
                    annotated, total = result["level_pin_counts"][level]
                    print(f"ERROR {corner} {name}: only {share:.1%} of the {total} pins of {level} have activity, "
                          f"below {MINIMUM_ANNOTATED:.0%}")
                    trusted = False

    # Compare the ratios with their limits at each corner
    verdicts = {}
    for corner, loads in results.items():
        verdicts[corner] = "PASS"
        for name, limit in LIMITS.items():
            ratio = loads[name]["cell_power"] / loads["full"]["cell_power"]
            if ratio > limit:
                verdicts[corner] = "FAIL"
            print(f"ratio {corner} {name}/full {ratio:.3f}, limit {limit:.2f}, {'met' if ratio <= limit else 'MISSED'}")
    if not trusted:
        print("POWER RATIO FAIL: the activity is not trustworthy")
        return 2

    # Sum up each corner on one line: power, ratios and leakage share of each load
    print(f"{'corner':6} {'idle mW':>8} {'partial mW':>10} {'full mW':>8} {'idle/full':>9} {'partial/full':>12} "
          f"{'leak idle':>9} {'leak partial':>12} {'leak full':>9} verdict")
    for corner, loads in results.items():
        power = {name: loads[name]["cell_power"] for name in LOADS}
        leakage = {name: loads[name]["leakage"] / power[name] for name in LOADS}
        print(f"{corner:6} {power['idle'] * 1e3:8.3f} {power['partial'] * 1e3:10.3f} {power['full'] * 1e3:8.3f} "
              f"{power['idle'] / power['full']:9.1%} {power['partial'] / power['full']:12.1%} "
              f"{leakage['idle']:9.1%} {leakage['partial']:12.1%} {leakage['full']:9.1%} {verdicts[corner]}")
    failed = [corner for corner, verdict in verdicts.items() if verdict != "PASS"]
    if failed:
        print(f"POWER RATIO FAIL at {' '.join(failed)}")
        return 1
    print(f"POWER RATIO PASS at {' '.join(corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
