#!/usr/bin/env python3
# Equivalence job preparation

import argparse
import re
import shutil
from pathlib import Path


def remove_ports(text, ports):
    # Turn the named outputs into plain wires of the top module
    for port in ports:
        text, count = re.subn(r"\boutput(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", text, count=1)
        if count != 1:
            raise SystemExit(f"eqcheck_prepare: no output {port} in the netlist")
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        names = [name for name in names if name != port]
        text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    return text


def detach_bits(text, bits):
    # Drive the named output bits low, as the RTL does, and keep the chain behind them as wires
    for bit in bits:
        port, index = re.match(r"(\w+)\[(\d+)\]$", bit).groups()
        wire = f"{port}_{index}_detached"
        text, count = re.subn(re.escape(bit) + r"(?!\w)", wire, text)
        if count == 0:
            raise SystemExit(f"eqcheck_prepare: no {bit} in the netlist")
        header = re.search(r"module\s+\w+\s*\(.*?\);", text, re.S)
        text = text[:header.end()] + f"\n  wire {wire};" + text[header.end():]
        text = re.sub(r"\bendmodule\b", f"  assign {bit} = 1'b0;\nendmodule", text, count=1)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", default="")
    parser.add_argument("--clocks", default="")
    parser.add_argument("--constants", default="")
    parser.add_argument("--resets", default="")
    parser.add_argument("--reset-cycles", default="4")
    parser.add_argument("--remove", default="")
    parser.add_argument("--detach", default="")
    parser.add_argument("--threads", default="8")
    parser.add_argument("--budget", default="3600")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)

    print(f"eqcheck_prepare: netlist {arguments.netlist} into {folder}/in")
    text = Path(arguments.netlist).read_text()
    text = remove_ports(text, arguments.remove.split())
    text = detach_bits(text, arguments.detach.split())
    (folder / "in" / "net.v").write_text(text)
    shutil.copytree(arguments.hints, folder / "in" / "hints", dirs_exist_ok=True)

    clocks = arguments.clocks.split()
    constants = [item.split("=") for item in arguments.constants.split()]
    resets = [item.split("=") for item in arguments.resets.split()]
    extra = "control_rule: off\n" if len(clocks) > 1 else ""
    if resets:
        extra += "reset: {" + ", ".join(f"{name}: {value}" for name, value in resets) + "}\n"
        extra += f"reset_cycles: {arguments.reset_cycles}\n"

    # Add the keys that the synthesis hints ask for
    hints = Path(arguments.hints) / "hints.lec"
    for line in hints.read_text().splitlines():
        needed = re.match(r"#\s*the job needs\s+(\w+):\s*(\S+)", line)
        if needed:
            extra += f"{needed.group(1)}: {needed.group(2)}\n"
    template = (Path(__file__).parent / "eqcheck_job.yaml").read_text()
    job = (template.replace("@TOP@", arguments.top)
           .replace("@LIBS@", "[" + ", ".join(f"'{lib}'" for lib in arguments.libs.split()) + "]")
           .replace("@CLOCKS@", "[" + ", ".join(f"'{clock}'" for clock in clocks) + "]")
           .replace("@CONSTANTS@", "{" + ", ".join(f"{name}: {value}" for name, value in constants) + "}")
           .replace("@THREADS@", arguments.threads)
           .replace("@BUDGET@", arguments.budget)
           .replace("@EXTRA@", extra))
    (folder / "job.yaml").write_text(job)
    print(f"eqcheck_prepare: job {folder}/job.yaml")


if __name__ == "__main__":
    main()
