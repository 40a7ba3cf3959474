#!/usr/bin/env python3
# Crosstalk estimate from coupling capacitance

import argparse
import collections
import os
import re
import sys

# Factors on a victim's coupling capacitance: aggressors switching against it, or with it
FACTORS = {"setup": 2.0, "hold": 0.0}
CHECKS = {"max": "setup", "min": "hold"}
PATH_LINE = re.compile(r"^path (\d+) (max|min) (\S+) (-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?) (\S+) (\S+)$")
POINT_LINE = re.compile(r"^point (\d+) (\S+)$")
RETIMED_LINE = re.compile(r"^retimed (\d+) (max|min) (\S+) (-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?|none) "
                          r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?|none)$")
WORST_LINE = re.compile(r"^worst (nominal|retimed|bound) (max|min) (\S+) (-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?) (\d+)$")
CLOCK_LINE = re.compile(r"^clock (\S+)$")
UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6}


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Spef:
    """Nets of one SPEF file: the pins that each connects, its ground and coupling capacitance."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.nets = {}
        self.blocks = {}
        self.pins = {}
        self.ports = collections.defaultdict(list)
        self.instance_cells = {}
        self.read()

    def read(self):
        print(f"crosstalk: reading {self.path}")
        try:
            lines = open(self.path).read().splitlines()
        except OSError as error:
            raise InputError(f"cannot read {self.path}: {error.strerror}")
        names = {}
        scale = None
        position = 0

        # Read the header and the name map
        while position < len(lines) and not lines[position].startswith("*D_NET"):
            line = lines[position]
            self.header.append(line)
            words = line.split()
            if words[:1] == ["*C_UNIT"]:
                if len(words) != 3 or words[2].upper() not in UNITS:
                    raise InputError(f"{self.path} line {position + 1}: unknown capacitance unit {line!r}")
                scale = float(words[1]) * UNITS[words[2].upper()]
            elif len(words) == 2 and re.match(r"^\*\d+$", words[0]):
                names[words[0]] = unescape(words[1])
            position += 1
        if not self.header or not self.header[0].startswith("*SPEF"):
            raise InputError(f"{self.path}: no *SPEF line, so not a SPEF file")
        if scale is None:
            raise InputError(f"{self.path}: no *C_UNIT line")

        def name_of(text, number):
            if text.startswith("*"):
                if text not in names:
                    raise InputError(f"{self.path} line {number}: {text} is not in the name map")
                return names[text]
            return unescape(text)

        def node(text, number):
            # Split a node into its net or instance and its pin or subnode
            if ":" in text:
                head, tail = text.rsplit(":", 1)
                return name_of(head, number), tail
            return name_of(text, number), None

        # Read each net
        while position < len(lines):
            line = lines[position]
            if not line.strip():
                position += 1
                continue
            words = line.split()
            if words[0] != "*D_NET" or len(words) != 3:
                raise InputError(f"{self.path} line {position + 1}: expected *D_NET, found {line!r}")
            start = position
            net = name_of(words[1], position + 1)
            if net in self.nets:
                raise InputError(f"{self.path} line {position + 1}: net {net} given twice")
            section = None
            ground = 0.0
            coupling = 0.0
            position += 1
            while True:
                if position >= len(lines):
                    raise InputError(f"{self.path}: net {net} from line {start + 1} has no *END")
                line = lines[position]
                words = line.split()
                number = position + 1
                position += 1
                if not words:
                    continue
                if words[0] == "*END":
                    break
                if words[0] in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    section = words[0]
                    continue
                if section == "*CONN":
                    if words[0] == "*P" and len(words) >= 3:
                        port = name_of(words[1], number)
                        self.pins["", port] = net
                        self.ports[net].append(port)
                    elif words[0] == "*I" and len(words) >= 3:
                        instance, pin = node(words[1], number)
                        if pin is None:
                            raise InputError(f"{self.path} line {number}: pin without a name: {line!r}")
                        self.pins[instance, pin] = net
                        if "*D" in words:
                            self.instance_cells[instance] = words[words.index("*D") + 1]
                    else:
                        raise InputError(f"{self.path} line {number}: cannot read connection {line!r}")
                elif section == "*CAP":
                    try:
                        if len(words) == 3:
                            ground += float(words[2]) * scale
                        elif len(words) == 4:
                            coupling += float(words[3]) * scale
                        else:
                            raise ValueError
                    except ValueError:
                        raise InputError(f"{self.path} line {number}: cannot read capacitance {line!r}")
                elif section == "*RES":
                    if len(words) != 4:
                        raise InputError(f"{self.path} line {number}: cannot read resistance {line!r}")
                else:
                    raise InputError(f"{self.path} line {number}: unexpected line {line!r}")
            self.nets[net] = (ground, coupling)
            self.blocks[net] = lines[start:position]
        if not self.nets:
            raise InputError(f"{self.path}: no nets")

    def coupling_total(self):
        return sum(coupling for _, coupling in self.nets.values())

    def write(self, path, nets):
        with open(path, "w") as handle:
            handle.write("\n".join(self.header) + "\n")
            for net in nets:
                handle.write("\n".join(self.blocks[net]) + "\n\n")


def read_paths(path):
    print(f"crosstalk: reading {path}")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    paths = {}
    worst = {}
    clocks = []
    for number, line in enumerate(lines, 1):
        match = CLOCK_LINE.match(line)
        if match:
            clocks.append(match.group(1))
            continue
        match = PATH_LINE.match(line)
        if match:
            index = int(match.group(1))
            if index in paths:
                raise InputError(f"{path} line {number}: path {index} given twice")
            paths[index] = {"delay": match.group(2), "corner": match.group(3), "slack": float(match.group(4)),
                            "start": match.group(5), "end": match.group(6), "points": []}
            continue
        match = POINT_LINE.match(line)
        if match:
            index = int(match.group(1))
            if index not in paths:
                raise InputError(f"{path} line {number}: point of path {index}, which is not given before it")
            paths[index]["points"].append(match.group(2))
            continue
        match = WORST_LINE.match(line)
        if match and match.group(1) == "nominal":
            worst[match.group(2), match.group(3)] = (float(match.group(4)), int(match.group(5)))
            continue
        raise InputError(f"{path} line {number}: cannot read {line!r}")
    if not paths:
        raise InputError(f"{path}: no paths")
    if not clocks:
        raise InputError(f"{path}: no clock drivers")
    for index, item in paths.items():
        if len(item["points"]) < 2:
            raise InputError(f"{path}: path {index} has {len(item['points'])} points")
        if (item["delay"], item["corner"]) not in worst:
            raise InputError(f"{path}: no nominal worst slack for {item['delay']} at {item['corner']}")
    return paths, worst, clocks


def tag_of(path):
    return os.path.basename(path).rsplit(".", 1)[0]


def locate(pin, tile_instances):
    """Return the scope and the local instance and pin of a path point."""
    if "/" not in pin:
        return "", ("", pin)
    first, rest = pin.split("/", 1)
    if first in tile_instances:
        if "/" in rest:
            instance, local = rest.rsplit("/", 1)
            return first, (instance, local)
        return first, ("", rest)
    instance, local = pin.rsplit("/", 1)
    return "", (instance, local)


def net_of(pin, spefs, tile_instances, where):
    scope, key = locate(pin, tile_instances)
    spef = spefs[scope]
    if key not in spef.pins:
        raise InputError(f"{spef.path}: {where} {pin} is on no net")
    return scope, spef.pins[key]


def beyond_ports(scope, net, spefs):
    """Return the top's nets that a tile net reaches through the tile's ports."""
    found = []
    for port in spefs[scope].ports.get(net, []) if scope else []:
        outer = spefs[""].pins.get((scope, port))
        if outer is None:
            raise InputError(f"{spefs[''].path}: no net on {scope}/{port}")
        found.append(("", outer))
    return found


def victims(arguments):
    lists = [(tag_of(path),) + read_paths(path) for path in arguments.paths]
    level = Spef(arguments.spef)
    spefs = {"": level}
    tile_instances = []
    if arguments.tile_spef:
        tile = Spef(arguments.tile_spef)
        tile_instances = sorted(instance for instance, cell in level.instance_cells.items()
                                if cell == arguments.tile_module)
        if not tile_instances:
            raise InputError(f"{arguments.spef}: no instance of {arguments.tile_module}")
        for instance in tile_instances:
            spefs[instance] = tile
    for scope, spef in spefs.items():
        if spef.coupling_total() == 0.0:
            raise InputError(f"{spef.path}: no coupling capacitance between nets, so crosstalk cannot be estimated")

    # Find the net of every point on each path, and the top's net beyond each tile port on the path
    chosen = {check: collections.defaultdict(set) for check in FACTORS}
    listing = []
    for tag, paths, _, _ in lists:
        for index in sorted(paths):
            item = paths[index]
            nets = []
            for pin in item["points"]:
                scope, net = net_of(pin, spefs, tile_instances, f"path {index} point")
                for pair in [(scope, net)] + beyond_ports(scope, net, spefs):
                    if pair not in nets:
                        nets.append(pair)
            for scope, net in nets:
                ground, coupling = spefs[scope].nets[net]
                chosen[CHECKS[item["delay"]]][scope].add(net)
                listing.append(f"net {tag} {index} {scope or '-'} {net} {ground:.6f} {coupling:.6f}")

    # Find the nets of the clock network
    clocks = collections.defaultdict(set)
    for tag, _, _, pins in lists:
        for pin in pins:
            scope, net = net_of(pin, spefs, tile_instances, "clock driver")
            for pair in [(scope, net)] + beyond_ports(scope, net, spefs):
                clocks[pair[0]].add(pair[1])
    for scope in list(clocks):
        if scope:
            for instance in tile_instances:
                clocks[instance] |= clocks[scope]
    for scope in spefs:
        if not clocks[scope]:
            raise InputError(f"no clock nets found in {scope or 'the level'}")

    # Write the victims and the clock nets of each scope as SPEF files of their own
    written = {}
    with open(arguments.out + ".victims", "w") as handle:
        handle.write("\n".join(listing) + "\n")
        for check, scopes in chosen.items():
            for scope, nets in sorted(scopes.items()):
                file = f"{arguments.out}.{check}.{scope or 'level'}.spef"
                spefs[scope].write(file, sorted(nets))
                handle.write(f"spef victims {check} {FACTORS[check]:g} {scope or '-'} {file}\n")
                print(f"crosstalk: {len(nets)} {check} victim nets of {scope or 'the level'} in {file}")
        for check in FACTORS:
            for scope in sorted(spefs):
                handle.write(f"spef level {check} {FACTORS[check]:g} {scope or '-'} {spefs[scope].path}\n")
        for scope in sorted(spefs):
            key = (id(spefs[scope]), frozenset(clocks[scope]))
            if key not in written:
                written[key] = f"{arguments.out}.clock.{scope or 'level'}.spef"
                spefs[scope].write(written[key], sorted(clocks[scope]))
                print(f"crosstalk: {len(clocks[scope])} clock nets of {scope or 'the level'} in {written[key]}")
            for check in FACTORS:
                handle.write(f"spef clock {check} 1 {scope or '-'} {written[key]}\n")
    print(f"crosstalk: victims listed in {arguments.out}.victims")
    return 0


def report(arguments):
    paths, worst, _ = read_paths(arguments.paths)
    tag = tag_of(arguments.paths)
    print(f"crosstalk: reading {arguments.victims}")
    nets = collections.defaultdict(list)
    try:
        lines = open(arguments.victims).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {arguments.victims}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) == 7 and words[0] == "net":
            try:
                if words[1] == tag:
                    nets[int(words[2])].append((words[3], words[4], float(words[5]), float(words[6])))
            except ValueError:
                raise InputError(f"{arguments.victims} line {number}: cannot read {line!r}")
        elif len(words) == 6 and words[0] == "spef" and words[1] in ("victims", "level", "clock") and words[2] in FACTORS:
            continue
        else:
            raise InputError(f"{arguments.victims} line {number}: cannot read {line!r}")
    print(f"crosstalk: reading {arguments.retimed}")
    retimed = {}
    worst_after = {}
    bound = {}
    try:
        lines = open(arguments.retimed).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {arguments.retimed}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        match = RETIMED_LINE.match(line)
        if match:
            index = int(match.group(1))
            if index not in paths or paths[index]["delay"] != match.group(2) or paths[index]["corner"] != match.group(3):
                raise InputError(f"{arguments.retimed} line {number}: path {index} is not the listed one")
            if match.group(4) == "none":
                raise InputError(f"{arguments.retimed} line {number}: path {index} was not found again")
            retimed[index] = (float(match.group(4)), None if match.group(5) == "none" else float(match.group(5)))
            continue
        match = WORST_LINE.match(line)
        if match and match.group(1) in ("retimed", "bound"):
            (worst_after if match.group(1) == "retimed" else bound)[match.group(2), match.group(3)] = \
                (float(match.group(4)), int(match.group(5)))
            continue
        raise InputError(f"{arguments.retimed} line {number}: cannot read {line!r}")
    missing = sorted(set(paths) - set(retimed))
    if missing:
        raise InputError(f"{arguments.retimed}: path {missing[0]} and {len(missing) - 1} more not re-timed")
    if sorted(worst_after) != sorted(worst) or sorted(bound) != sorted(worst):
        raise InputError(f"{arguments.retimed}: worst slack after re-timing missing for some checks")
    for index in paths:
        if not nets.get(index):
            raise InputError(f"{arguments.victims}: no nets for path {index}")

    # Print each path: its nets' capacitance, slack before and after, and the change
    print(f"Crosstalk estimate of {arguments.name}: victim coupling counted twice for setup and not at all for hold")
    print(f"{'path':>4} {'check':5} {'corner':6} {'nets':>4} {'coupled':>7} {'ground fF':>9} {'coupling fF':>11} "
          f"{'slack ps':>9} {'re-timed':>9} {'change':>7} {'endpoint':>9}  start -> end")
    for index in sorted(paths):
        item = paths[index]
        ground = sum(net[2] for net in nets[index])
        coupling = sum(net[3] for net in nets[index])
        coupled = sum(1 for net in nets[index] if net[3] > 0.0)
        same, endpoint = retimed[index]
        print(f"{index:4d} {CHECKS[item['delay']]:5} {item['corner']:6} {len(nets[index]):4d} {coupled:7d} {ground:9.3f} "
              f"{coupling:11.3f} {item['slack']:9.2f} {same:9.2f} {same - item['slack']:+7.2f} "
              f"{'-' if endpoint is None else format(endpoint, '.2f'):>9}  {item['start']} -> {item['end']}")
    print("Worst slack of each check, nominal and with the listed paths' victims re-timed")
    for key in sorted(worst):
        changes = [retimed[index][0] - paths[index]["slack"] for index in paths
                   if (paths[index]["delay"], paths[index]["corner"]) == key]
        print(f"worst {CHECKS[key[0]]} {key[1]} nominal {worst[key][0]:.2f} ps ({worst[key][1]} failing), "
              f"re-timed {worst_after[key][0]:.2f} ps ({worst_after[key][1]} failing), "
              f"change {worst_after[key][0] - worst[key][0]:+.2f} ps, paths {len(changes)}, "
              f"largest path change {min(changes):+.2f} ps")
    print("Worst slack of each check with the coupling of every net outside the clock network counted alike")
    for key in sorted(worst):
        print(f"bound {CHECKS[key[0]]} {key[1]} nominal {worst[key][0]:.2f} ps ({worst[key][1]} failing), "
              f"every data net {bound[key][0]:.2f} ps ({bound[key][1]} failing), "
              f"change {bound[key][0] - worst[key][0]:+.2f} ps")

    # Fail on any check whose bound falls below zero, which the routing rule for coupled nets must prevent
    below = [key for key in sorted(bound) if bound[key][0] < 0.0]
    for key in below:
        print(f"crosstalk: FAIL {arguments.name}: {CHECKS[key[0]]} {key[1]} bound {bound[key][0]:.2f} ps "
              f"with {bound[key][1]} failing endpoints")
    if below:
        return 1
    print(f"crosstalk: {arguments.name}: every bound at or above 0 ps")
    print("CROSSTALK ESTIMATE DONE")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Crosstalk estimate from coupling capacitance")
    commands = parser.add_subparsers(dest="command", required=True)
    chooser = commands.add_parser("victims", help="write the nets of the listed paths as SPEF files")
    chooser.add_argument("--paths", nargs="+", required=True, help="paths listed by flow/crosstalk.tcl")
    chooser.add_argument("--spef", required=True, help="parasitics of the level")
    chooser.add_argument("--tile-spef", help="parasitics of the tile, for a flat top")
    chooser.add_argument("--tile-module", default="firebrat_tile", help="module of the tile")
    chooser.add_argument("--out", required=True, help="prefix of the files written")
    summary = commands.add_parser("report", help="compare the re-timed paths with the nominal ones")
    summary.add_argument("--name", required=True, help="name of the level and corner")
    summary.add_argument("--paths", required=True)
    summary.add_argument("--victims", required=True)
    summary.add_argument("--retimed", required=True)
    arguments = parser.parse_args()
    if arguments.command == "victims":
        return victims(arguments)
    return report(arguments)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"crosstalk: ERROR {error}")
        sys.exit(2)
