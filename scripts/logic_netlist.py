#!/usr/bin/env python3
# Routed netlist without physical cells

import argparse
import collections
import fnmatch
import sys

# Tie cells are not listed, since they drive logic constants
PHYSICAL_CELLS = ["FILLER*", "DECAP*", "TAPCELL*"]


def main():
    parser = argparse.ArgumentParser(description="Copy a routed netlist without its fill, decap and tap cells.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # Split the netlist into statements, each ending with a semicolon or standing alone
    removed = collections.Counter()
    kept = 0
    statement = []
    with open(arguments.netlist) as source, open(arguments.output, "w") as output:
        for line in source:
            statement.append(line)
            text = "".join(statement).strip()
            if text and not text.endswith(";") and not text.startswith(("module", "endmodule", "//", "`")):
                continue
            if text.startswith("module") and not text.endswith(";"):
                continue

            # Drop an instance of a physical cell, which has no connections
            words = text.split()
            master = words[0] if words else ""
            family = next((pattern for pattern in PHYSICAL_CELLS if fnmatch.fnmatchcase(master, pattern)), None)
            if family:
                if "." in text:
                    sys.exit(f"netlist: {master} {words[1]} has connections, stopping")
                removed[family] += 1
            else:
                output.writelines(statement)
                kept += 1
            statement = []
        if statement:
            sys.exit(f"netlist: {arguments.netlist} ends inside a statement")

    # Report what was removed
    families = ", ".join(f"{count} {family}" for family, count in sorted(removed.items()))
    print(f"netlist: removed {sum(removed.values())} physical cells ({families}), kept {kept} statements, wrote {arguments.output}")


if __name__ == "__main__":
    main()
