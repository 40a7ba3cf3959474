#!/usr/bin/env python3
# Idle and partial-load power ratios

import argparse
import re
import sys

# Targets, standard-cell power against full load
LIMITS = {"idle": 0.15, "partial": 0.45}
MINIMUM_ANNOTATED = 0.95
NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
GROUP_LINE = re.compile(rf"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%$")
INSTANCE_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)$")
ANNOTATION_LINE = re.compile(r"^(\w+)\s+(\d+)$")


class ReportError(Exception):
    pass


def parse_report(path, expected_srams):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise ReportError(f"{path}: cannot be read ({error.strerror})")

    # Read the header
    header = {}
    for line in lines:
        if line.startswith("Group"):
            break
        key, _, value = line.partition(" ")
        header[key] = value.strip()
    for key in ("run", "activity", "activity_source", "parasitics", "sram_instances"):
        if key not in header:
            raise ReportError(f"{path}: no '{key}' line in the header")
    try:
        srams = int(header["sram_instances"])
    except ValueError:
        raise ReportError(f"{path}: bad sram_instances '{header['sram_instances']}'")
    if srams != expected_srams:
        raise ReportError(f"{path}: {srams} SRAM instances found, expected {expected_srams}")

    # Read the power groups, the SRAM instances and the annotation counts
    groups = {}
    instances = {}
    annotation = {}
    for line in lines:
        match = GROUP_LINE.match(line)
        if match:
            groups[match.group(1)] = float(match.group(5))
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

    annotated = sum(count for source, count in annotation.items() if source != "unannotated")
    total_pins = annotated + annotation["unannotated"]
    if total_pins == 0:
        raise ReportError(f"{path}: no pins counted")
    cell_power = groups["Total"] - sram_power
    if cell_power <= 0.0:
        raise ReportError(f"{path}: standard-cell power {cell_power:.4e} W is not positive")
    return {
        "run": header["run"],
        "source": header["activity_source"],
        "cell_power": cell_power,
        "clock_power": groups["Clock"],
        "sram_power": sram_power,
        "annotated_share": annotated / total_pins,
        "pins": total_pins,
    }


def main():
    parser = argparse.ArgumentParser(description="Check the idle and partial-load power ratios")
    parser.add_argument("--full", required=True, help="power report of the full-load run")
    parser.add_argument("--partial", required=True, help="power report of the partial-load run")
    parser.add_argument("--idle", required=True, help="power report of the idle run")
    parser.add_argument("--srams", type=int, default=6, help="SRAM instances expected in each report")
    arguments = parser.parse_args()

    # Read the three reports
    results = {}
    trusted = True
    for name in ("full", "partial", "idle"):
        path = getattr(arguments, name)
        print(f"Reading the {name} report {path}")
        try:
            results[name] = parse_report(path, arguments.srams)
        except ReportError as error:
            print(f"ERROR {error}")
            trusted = False
    if not trusted:
        print("POWER RATIO FAIL: a report is missing or unparsable")
        return 2

    # Print each run's power
    print(f"{'load':8} {'run':10} {'activity':10} {'cells mW':>9} {'clock mW':>9} {'SRAM mW':>8} {'annotated':>10}")
    for name, result in results.items():
        print(f"{name:8} {result['run']:10} {result['source']:10} {result['cell_power'] * 1e3:9.3f} "
              f"{result['clock_power'] * 1e3:9.3f} {result['sram_power'] * 1e3:8.3f} {result['annotated_share']:10.1%}")
        if result["annotated_share"] < MINIMUM_ANNOTATED:
            print(f"ERROR {name}: only {result['annotated_share']:.1%} of {result['pins']} pins have activity, "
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
