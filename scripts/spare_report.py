#!/usr/bin/env python3
# Spare cells in use and left

import argparse
import collections
import math
import sys


class ReportError(Exception):
    pass


def read_table(path):
    """Read the table of flow/spare_use.tcl: core, macros, spare cells and their pins."""
    level = None
    core = None
    macros = {}
    spares = {}
    pins = collections.defaultdict(list)
    try:
        handle = open(path)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if not fields or fields[0].startswith("#"):
                    continue
                if fields[0] == "level" and len(fields) == 2:
                    level = fields[1]
                elif fields[0] == "core" and len(fields) == 5:
                    core = tuple(float(value) for value in fields[1:])
                elif fields[0] == "macro" and len(fields) == 6:
                    macros[fields[1].replace("\\", "")] = tuple(float(value) for value in fields[2:])
                elif fields[0] == "spare" and len(fields) == 6:
                    name, master, cluster, x, y = fields[1:]
                    spares[name] = {"master": master, "cluster": int(cluster), "x": float(x), "y": float(y)}
                elif fields[0] == "pin" and len(fields) == 9:
                    cell, pin, direction, net, driver, driver_master, farthest, where = fields[1:]
                    if cell not in spares:
                        raise ValueError(f"pin of {cell}, which is listed as no spare above")
                    pins[cell].append({"pin": pin, "direction": direction, "net": net, "driver": driver,
                                       "driver_master": driver_master, "farthest": float(farthest), "where": where})
                else:
                    raise ValueError("not a table line")
            except ValueError as error:
                raise ReportError(f"{path}:{number}: {error}: {line.strip()}")
    if level is None or core is None:
        raise ReportError(f"{path}: no level or core line")
    if not spares:
        raise ReportError(f"{path}: no spare cells")
    for name, spare in spares.items():
        if not spare["master"].startswith("TIE") and not pins[name]:
            raise ReportError(f"{path}: spare {name} has no pins listed")
    return level, core, macros, spares, pins


def is_tied(pin):
    return pin["driver_master"].startswith("TIE")


def is_used(pins):
    """A spare is in use when an output drives a net, or its clock pin is off the tie net."""
    for pin in pins:
        if pin["direction"] == "OUTPUT" and pin["net"] != "-":
            return True
        if pin["pin"] == "CLK" and not is_tied(pin):
            return True
    return False


def sample_points(core, macros, step):
    """Points of the core outside the macros, on a grid of about the step given."""
    # Count the grid's steps from the core's whole microns, as the cluster builder's report does, so that
    # both give the same figure for a level with no spare in use
    x0, y0, x1, y1 = core
    x_count = int(math.ceil(math.floor(x1 - x0 + 1e-6) / step))
    y_count = int(math.ceil(math.floor(y1 - y0 + 1e-6) / step))
    x_step = (x1 - x0) / x_count
    y_step = (y1 - y0) / y_count
    points = []
    for i in range(x_count + 1):
        x = x0 + i * x_step
        for j in range(y_count + 1):
            y = y0 + j * y_step
            if not any(mx0 < x < mx1 and my0 < y < my1 for mx0, my0, mx1, my1 in macros):
                points.append((x, y))
    return points


def largest_distance(points, sites, rank=1):
    """Largest Manhattan distance from a point to its nearest site, or its second nearest with rank 2."""
    largest = -1.0
    where = None
    for x, y in points:
        nearest = sorted(abs(x - site_x) + abs(y - site_y) for site_x, site_y in sites)[rank - 1]
        if nearest > largest:
            largest = nearest
            where = (x, y)
    return largest, where


def corner_box(core, macros, name, margin):
    """Box from the core's south-west corner to a macro's north-east corner grown by the margin."""
    if name not in macros:
        raise ReportError(f"no macro {name} for the corner")
    return core[0], core[1], macros[name][2] + margin, macros[name][3] + margin


def main():
    parser = argparse.ArgumentParser(description="Spare cells in use and left, with the reach of those left")
    parser.add_argument("table", help="table written by flow/spare_use.tcl")
    parser.add_argument("--reach", type=float, required=True, help="largest distance to a spare of each kind, um")
    parser.add_argument("--step", type=float, default=1.0, help="grid step of the core's sample points, um")
    parser.add_argument("--corner", nargs=2, metavar=("MACRO", "MARGIN"),
                        help="also judge each kind with its nearest cluster used up, from the core's south-west "
                             "corner to the macro's north-east corner grown by the margin in um")
    arguments = parser.parse_args()

    # Read the table
    level, core, macros, spares, pins = read_table(arguments.table)
    print(f"spare report: {level}, {len(spares)} spare cells in {len({s['cluster'] for s in spares.values()})} "
          f"clusters, {len(macros)} macros", flush=True)

    # Sort the spares into used and left
    kinds = collections.Counter()
    left = collections.Counter()
    used_by_cluster = collections.defaultdict(list)
    unused_kinds_by_cluster = collections.defaultdict(set)
    for name, spare in sorted(spares.items()):
        master = spare["master"]
        if master.startswith("TIE"):
            continue
        kinds[master] += 1
        if is_used(pins[name]):
            used_by_cluster[spare["cluster"]].append(name)
        else:
            left[master] += 1
            unused_kinds_by_cluster[spare["cluster"]].add(master)

    # Report the used cells by cluster, each with its farthest pin on a net other than the tie net
    used_count = sum(len(names) for names in used_by_cluster.values())
    print(f"spare used: {used_count} cells in {len(used_by_cluster)} clusters")
    for cluster in sorted(used_by_cluster):
        names = used_by_cluster[cluster]
        print(f"spare used: cluster {cluster}, {len(names)} cells")
        for name in names:
            signal_pins = [pin for pin in pins[name] if pin["net"] != "-" and not is_tied(pin)]
            farthest = max(signal_pins, key=lambda pin: pin["farthest"], default=None)
            if farthest is None:
                print(f"spare used:   {name:24} {spares[name]['master']:22} no net")
                continue
            print(f"spare used:   {name:24} {spares[name]['master']:22} farthest pin {farthest['farthest']:6.1f} um "
                  f"({farthest['where']} on {farthest['net']}, from pin {farthest['pin']})")
            for pin in signal_pins:
                print(f"spare net:     {name}/{pin['pin']} {pin['net']} driven by {pin['driver']}, "
                      f"farthest pin {pin['farthest']:.1f} um ({pin['where']})")

    # Count the spares left by kind
    for master in sorted(kinds):
        print(f"spare left: {left[master]:4} of {kinds[master]:4} {master}")
    print(f"spare left: {sum(left.values())} of {sum(kinds.values())} cells")

    # Reach of each kind from the clusters that still hold one, sites as the clusters' mean cell centres
    centres = collections.defaultdict(list)
    for spare in spares.values():
        centres[spare["cluster"]].append((spare["x"], spare["y"]))
    sites = {cluster: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
             for cluster, cells in centres.items()}
    points = sample_points(core, list(macros.values()), arguments.step)
    if not points:
        raise ReportError("no sample points in the core outside the macros")
    cache = {}
    misses = []
    groups = [(master, {c for c, held in unused_kinds_by_cluster.items() if master in held}) for master in sorted(kinds)]
    groups.append(("any kind", set(unused_kinds_by_cluster)))
    for label, clusters in groups:
        if not clusters:
            print(f"spare reach: {label:22} none left, beyond the reach of {arguments.reach:.1f} um")
            misses.append(label)
            continue
        key = frozenset(clusters)
        if key not in cache:
            cache[key] = largest_distance(points, [sites[c] for c in sorted(clusters)])
        largest, where = cache[key]
        verdict = "within" if largest <= arguments.reach else "BEYOND"
        print(f"spare reach: {label:22} {len(clusters):3} clusters  largest distance {largest:5.1f} um "
              f"at {where[0]:.1f} {where[1]:.1f}, {verdict} {arguments.reach:.1f} um")
        if largest > arguments.reach:
            misses.append(label)

    # Reach of each kind in the corner once the nearest cluster that holds it is used up
    corner_text = ""
    if arguments.corner:
        box = corner_box(core, macros, arguments.corner[0], float(arguments.corner[1]))
        corner_points = [(x, y) for x, y in points if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        if not corner_points:
            raise ReportError(f"no sample points in the corner {box}")
        print(f"spare corner: {len(corner_points)} points from {box[0]:.1f} {box[1]:.1f} to {box[2]:.1f} {box[3]:.1f}")
        for label, clusters in groups:
            if len(clusters) < 2:
                print(f"spare corner: {label:22} {len(clusters):3} clusters, none left once one is used up")
                misses.append(f"{label} in the corner")
                continue
            largest, where = largest_distance(corner_points, [sites[c] for c in sorted(clusters)], rank=2)
            verdict = "within" if largest <= arguments.reach else "BEYOND"
            print(f"spare corner: {label:22} {len(clusters):3} clusters  nearest used up, largest distance "
                  f"{largest:5.1f} um at {where[0]:.1f} {where[1]:.1f}, {verdict} {arguments.reach:.1f} um")
            if largest > arguments.reach:
                misses.append(f"{label} in the corner")
        corner_text = ", and in the corner with the nearest cluster used up"

    if misses:
        print(f"spare report: FAIL, {len(misses)} beyond the reach: {', '.join(misses)}")
        return 1
    print(f"spare report: PASS, every kind within {arguments.reach:.1f} um{corner_text}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print(f"spare report: ERROR {error}")
        sys.exit(2)
