#!/usr/bin/env python3
"""Splice the wiring of the ECO's changed nets into the rewired layout."""

import argparse
import re
import sys


def section(text, name):
    """Return the start and end offsets of a DEF section's body."""
    match = re.search(r"^%s\s+\d+\s*;\s*$" % name, text, re.M)
    if not match:
        raise SystemExit("splice: no %s section" % name)
    end = text.index("\nEND %s" % name, match.end())
    return match.end(), end


def entries(text, name):
    """Map each net's name to its whole entry in a DEF section, in order."""
    start, end = section(text, name)
    body = text[start:end]
    result = {}
    for match in re.finditer(r"^\s*- (\S+).*?;\s*$", body, re.M | re.S):
        result[match.group(1)] = match.group(0)
    return result, start, end


def routing(entry):
    """Return an entry's wiring, from its first ROUTED statement on."""
    index = entry.find("+ ROUTED")
    return entry[index:] if index >= 0 else ""


def connections(entry):
    """Return an entry's name and pins, without wiring or properties."""
    index = entry.find("+ ")
    return " ".join((entry[:index] if index >= 0 else entry).split())


def layers(entry):
    """Count the wire segments and vias of an entry by layer."""
    counts = {}
    for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", routing(entry)):
        counts[layer] = counts.get(layer, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="rewired layout, changed nets without wires")
    parser.add_argument("--routed", required=True, help="layout in which only the changed nets were routed")
    parser.add_argument("--nets", required=True, help="names of the changed nets")
    parser.add_argument("--start", required=True, help="routed layout before the ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = open(args.layout).read()
    routed = open(args.routed).read()
    start = open(args.start).read()
    names = [line.strip() for line in open(args.nets) if line.strip()]
    print("splice: %d changed nets" % len(names))

    # Escape bus brackets as DEF writes them
    def_names = {name: name.replace("[", "\\[").replace("]", "\\]") for name in names}
    layout_nets, layout_start, layout_end = entries(layout, "NETS")
    routed_nets, _, _ = entries(routed, "NETS")
    start_nets, _, _ = entries(start, "NETS")

    # Check the rewired layout: changed nets unrouted, every other net wired as at the start
    failures = []
    for name in names:
        entry = layout_nets.get(def_names[name])
        if entry is None:
            failures.append("%s is not in the rewired layout" % name)
        elif routing(entry):
            failures.append("%s still has wires in the rewired layout" % name)
    changed = set(def_names.values())
    kept = 0
    for name, entry in layout_nets.items():
        if name in changed:
            continue
        if start_nets.get(name) != entry:
            failures.append("%s differs from the start although the patch does not change it" % name)
        else:
            kept += 1
    if set(start_nets) - set(layout_nets) - changed:
        failures.append("nets of the start missing: %s" % " ".join(sorted(set(start_nets) - set(layout_nets))[:5]))
    print("splice: %d other nets equal to the start" % kept)

    # Take each changed net's wiring from the routed session, with the rewired layout's pins
    spliced = {}
    for name in names:
        def_name = def_names[name]
        entry = routed_nets.get(def_name)
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", connections(layout_nets[def_name])))
        if entry is not None and not routing(entry) and pins < 2:
            print("splice: %s | %d pin left, nothing to route" % (name, pins))
            continue
        if entry is None or not routing(entry):
            failures.append("%s has no wires in the routed session" % name)
            continue
        if connections(entry) != connections(layout_nets[def_name]):
            failures.append("%s has other pins in the routed session" % name)
            continue
        spliced[def_name] = entry
        old = start_nets.get(def_name)
        before = " ".join("%s %d" % item for item in sorted(layers(old).items())) if old else "new"
        after = " ".join("%s %d" % item for item in sorted(layers(entry).items()))
        print("splice: %s | before: %s | after: %s" % (name, before, after))
    if failures:
        for failure in failures:
            print("splice: FAIL " + failure)
        sys.exit(1)

    # Put the supply pins after the signal pins, as the start's database holds them, since the grid adds them
    # last. DEF lists them first, and a layout read back from it would otherwise write them first into its LEF.
    pins_start, pins_end = section(layout, "PINS")
    pins = re.findall(r"^\s*- \S+.*?;\s*$\n?", layout[pins_start:pins_end], re.M | re.S)
    if "".join(pins).strip() != layout[pins_start:pins_end].strip():
        print("splice: FAIL the PINS section holds text outside its pins")
        sys.exit(1)
    supply = [pin for pin in pins if re.search(r"\+ USE (POWER|GROUND)", pin)]
    signal = [pin for pin in pins if pin not in supply]
    layout = layout[:pins_start] + "\n" + "".join(signal + supply).rstrip("\n") + layout[pins_end:]
    print("splice: %d signal pins, then %d supply pins" % (len(signal), len(supply)))
    layout_nets, layout_start, layout_end = entries(layout, "NETS")

    # Write the layout with the spliced entries in place
    body = layout[layout_start:layout_end]
    for def_name, entry in spliced.items():
        old = layout_nets[def_name]
        if body.count(old) != 1:
            print("splice: FAIL entry of %s is not unique" % def_name)
            sys.exit(1)
        body = body.replace(old, entry)
    with open(args.out, "w") as handle:
        handle.write(layout[:layout_start] + body + layout[layout_end:])
    print("splice: wrote %s with %d nets routed again" % (args.out, len(spliced)))


if __name__ == "__main__":
    main()
