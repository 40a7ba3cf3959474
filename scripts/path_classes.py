#!/usr/bin/env python3
"""Failing path classes of a level."""
import argparse
import json
import re
import sys

# Classes by the path's start and end, first match wins
TILE_CLASSES = [
    ("tile ports", lambda s, e, sc, ec: "/" not in s or "/" not in e),
    ("clock-gate enables", lambda s, e, sc, ec: re.search(r"u_icg/(ENA|SE)$", e)),
    ("lanes' M1 stage", lambda s, e, sc, ec: re.search(r"u_lane\.m1_", e)),
    ("M2 accumulate loop", lambda s, e, sc, ec: re.search(r"u_lane\.(acc|last_|wrap)", e)),
    ("readout R1 to R3", lambda s, e, sc, ec: e.startswith("u_readout.")),
    ("link FIFO and credit", lambda s, e, sc, ec: re.match(r"u_link_(in|out)\.", e)),
    ("sequencer and token counters", lambda s, e, sc, ec: re.match(r"u_(sequencer|config)\.", e)),
    ("local store", lambda s, e, sc, ec: e.startswith("u_local_store.")),
    ("other", lambda s, e, sc, ec: True),
]
TOP_CLASSES = [
    ("crossings", lambda s, e, sc, ec: sc and ec and sc != ec),
    ("top ports", lambda s, e, sc, ec: "/" not in s or "/" not in e),
    ("tile links", lambda s, e, sc, ec: re.match(r"u_tile_\d+/", s) and re.match(r"u_tile_\d+/", e)),
    ("tile pins from the top", lambda s, e, sc, ec: re.match(r"u_tile_\d+/", e)),
    ("tile pins to the top", lambda s, e, sc, ec: re.match(r"u_tile_\d+/", s)),
    ("clock-gate enables", lambda s, e, sc, ec: re.search(r"u_icg/(ENA|SE)$", e)),
    ("configuration bridge", lambda s, e, sc, ec: e.startswith("u_cfg_bridge.")),
    ("ingress feeder", lambda s, e, sc, ec: e.startswith("u_ingress_feeder.")),
    ("egress packer", lambda s, e, sc, ec: e.startswith("u_egress_packer.")),
    ("other clk_core logic", lambda s, e, sc, ec: ec == "clk_core"),
    ("other clk_fab logic", lambda s, e, sc, ec: ec == "clk_fab"),
    ("other", lambda s, e, sc, ec: True),
]


def classify(path, rules):
    checks = json.load(open(path))["checks"]
    table = {}
    for check in checks:
        start, end = check["startpoint"], check["endpoint"]
        slack = float(check["slack"]) * 1e12
        source, target = check.get("source_clock", ""), check.get("target_clock", "")
        name = next(n for n, rule in rules if rule(start, end, source, target))
        count, worst, total, example = table.get(name, (0, 0.0, 0.0, ""))
        if slack < worst or not example:
            example = f"{start} -> {end}"
        table[name] = (count + 1, min(worst, slack), total + slack, example)
    return len(checks), table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--setup", required=True, help="failing setup paths, report_checks -format json")
    parser.add_argument("--hold", required=True, help="failing hold paths, report_checks -format json")
    args = parser.parse_args()
    rules = TILE_CLASSES if args.level == "tile" else TOP_CLASSES
    for kind, path in (("setup", args.setup), ("hold", args.hold)):
        try:
            count, table = classify(path, rules)
        except (OSError, ValueError, KeyError, StopIteration) as error:
            print(f"path classes: cannot read {path}: {error}")
            return 1
        print(f"{kind}: {count} failing endpoints")
        print(f"  {'class':32} {'count':>6} {'worst ps':>9} {'total ps':>10}  worst path")
        for name, _ in rules:
            if name in table:
                n, worst, total, example = table[name]
                print(f"  {name:32} {n:6d} {worst:9.1f} {total:10.1f}  {example}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
