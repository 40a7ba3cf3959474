#!/usr/bin/env python3
# Scan chain order and polarity

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gated_share import CheckError, Design, find_top, read_netlists, tied_spare_flops  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
MAX_BUFFER_DEPTH = 32


class ChainFault(Exception):
    pass


class Chains:
    def __init__(self, design, scan_in, scan_out):
        self.design = design
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.loads = collections.defaultdict(list)
        self.outputs = {}

        # Index the scan inputs and buffer inputs by net
        for index, (path, cell, _, pins) in enumerate(design.leaves):
            if SCAN_FLOP.match(cell) and "SI" in pins:
                pin = "SI"
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and "A" in pins:
                pin = "A"
            else:
                continue
            if len(pins[pin]) != 1:
                raise CheckError(f"pin {pin} of {path} is not a single bit")
            self.loads[design.find(pins[pin][0])].append(index)

        # Index the scan output ports by net
        for (name, bit), node in design.top_bits.items():
            if name == scan_out:
                self.outputs.setdefault(design.find(node), []).append(bit)

    def output_node(self, index, pin):
        pins = self.design.leaves[index][3]
        if pin not in pins or len(pins[pin]) != 1:
            raise CheckError(f"pin {pin} of {self.design.leaves[index][0]} is not connected")
        return self.design.find(pins[pin][0])

    def reach(self, node, inversions=0, depth=0, buffers=()):
        """List the scan inputs and scan outputs that a net reaches through buffers and inverters."""
        if depth > MAX_BUFFER_DEPTH:
            raise CheckError("buffer path too deep or looped after " + " ".join(buffers[-3:]))
        hits = [("port", bit, inversions, buffers) for bit in self.outputs.get(node, [])]
        for index in self.loads.get(node, []):
            path, cell = self.design.leaves[index][:2]
            if SCAN_FLOP.match(cell):
                hits.append(("flop", index, inversions, buffers))
            else:
                inverting = 1 if INVERTER.match(cell) else 0
                hits += self.reach(self.output_node(index, "Y"), inversions + inverting, depth + 1,
                                   buffers + (path,))
        return hits

    def trace(self, bit):
        """Follow one chain from its scan input to its scan output."""
        label = f"{self.scan_in}[{bit}]" if bit is not None else self.scan_in
        node = self.design.top_node(self.scan_in, bit)
        flops = []
        seen = set()
        inversions = 0
        inverters = 0
        last = label
        while True:
            hits = self.reach(node)
            if not hits:
                raise ChainFault(f"chain {label} is broken after {last}: its output reaches no scan input "
                                 f"and no {self.scan_out} bit")
            if len(hits) > 1:
                names = [self.design.leaves[hit[1]][0] if hit[0] == "flop" else f"{self.scan_out}[{hit[1]}]"
                         for hit in hits]
                raise ChainFault(f"chain {label} forks after {last} into " + ", ".join(names[:6]))
            kind, target, path_inversions, buffers = hits[0]
            inversions += path_inversions
            inverters += path_inversions
            if kind == "port":
                if target != bit:
                    raise ChainFault(f"chain {label} ends at {self.scan_out}[{target}]")
                return flops, inversions % 2 == 1, inverters
            path, cell = self.design.leaves[target][:2]
            if target in seen:
                raise ChainFault(f"chain {label} loops back to {path}")
            seen.add(target)
            flops.append(path)
            pins = self.design.leaves[target][3]
            if "QN" in pins:
                inversions += 1
                node = self.output_node(target, "QN")
            elif "Q" in pins:
                node = self.output_node(target, "Q")
            else:
                raise CheckError(f"scan flop {path} ({cell}) has no Q or QN connection")
            last = path


def main():
    parser = argparse.ArgumentParser(description="Order and polarity of the scan chains in a stitched netlist")
    parser.add_argument("netlists", nargs="+", help="structural netlists (.v) of the design")
    parser.add_argument("--top", help="top module (default: the one module no other instantiates)")
    parser.add_argument("--scan-in", default="scan_in", help="scan input port")
    parser.add_argument("--scan-out", default="scan_out", help="scan output port")
    parser.add_argument("--report", help="write the ordered flops of each chain here")
    parser.add_argument("--table", help="write the top, chain lengths and polarities here for the shift test")
    arguments = parser.parse_args()

    # Read and flatten the netlist
    print("Reading " + ", ".join(arguments.netlists))
    modules = read_netlists(arguments.netlists)
    top = find_top(modules, arguments.top)
    design = Design(modules, top)
    print(f"  top {top}, {len(design.leaves)} connected leaf cells")
    module = modules[top]
    for port in (arguments.scan_in, arguments.scan_out):
        if port not in module.ports:
            raise CheckError(f"{top} has no port {port}")
    width = module.ranges.get(arguments.scan_in)
    if width != module.ranges.get(arguments.scan_out):
        raise CheckError(f"{arguments.scan_in} and {arguments.scan_out} differ in width")
    bits = [None] if width is None else list(range(min(width), max(width) + 1))

    # Trace every chain
    chains = Chains(design, arguments.scan_in, arguments.scan_out)
    results = []
    faults = 0
    for bit in bits:
        try:
            flops, inverting, inverters = chains.trace(bit)
            if not flops:
                raise ChainFault(f"chain {arguments.scan_in}[{bit}] holds no flops")
        except ChainFault as fault:
            print(f"  FAIL: {fault}")
            faults += 1
            continue
        polarity = "inverting" if inverting else "non-inverting"
        print(f"  chain {bit}: {len(flops)} flops, inverters on the links {inverters}, {polarity}")
        results.append((bit, flops, inverting))

    # Check that every scan flop is on a chain
    chained = {path for _, flops, _ in results for path in flops}
    scan_flops = [leaf[0] for leaf in design.leaves if SCAN_FLOP.match(leaf[1])]
    plain_flops = [leaf[0] for leaf in design.leaves if PLAIN_FLOP.match(leaf[1])]
    spares = tied_spare_flops(design)
    loose = [path for path in scan_flops if path not in chained and path not in spares]
    print(f"Scan flops: {len(scan_flops)}, on chains: {len(chained)}")
    if spares:
        print(f"Spare flops with tied clocks, on no chain: {len(spares)} (for example {min(spares)})")
    if plain_flops:
        print(f"Flops without scan, on no chain: {len(plain_flops)} (for example {plain_flops[0]})")

    # Write the report and the table
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(f"top {top}\n")
            for bit, flops, inverting in results:
                handle.write(f"chain {bit} length {len(flops)} {'inverting' if inverting else 'non-inverting'}\n")
                handle.writelines(f"  {path}\n" for path in flops)
        print(f"Wrote {arguments.report}")
    if arguments.table and not faults:
        with open(arguments.table, "w") as handle:
            handle.write(f"top {top} {len(results)}\n")
            for position, (bit, flops, inverting) in enumerate(results):
                handle.write(f"{position} {len(flops)} {int(inverting)}\n")
        print(f"Wrote {arguments.table}")

    if faults:
        print(f"FAIL: {faults} of {len(bits)} chains broken")
        return 1
    if loose:
        print(f"FAIL: {len(loose)} scan flops on no chain (for example {', '.join(loose[:3])})")
        return 1
    print(f"PASS: {len(results)} chains traced")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ERROR: {error}")
        sys.exit(2)
