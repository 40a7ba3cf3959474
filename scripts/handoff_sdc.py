#!/usr/bin/env python3
# Resolved hand-off constraints

import argparse
import concurrent.futures
import difflib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SESSION = Path(__file__).resolve().parent.parent / "flow" / "handoff_sdc.tcl"
COMMON_PERIOD = re.compile(r"^Warning \d+: No common period was found between clocks")
MODES = [("functional", "", "functional mode"), ("shift", "_shift", "scan shift mode")]


def say(text):
    print(text, flush=True)


# Run one timing session and return its log
def run_session(arguments, name, sdc, resolve, figures, written=None, open_gates=False):
    log = Path(arguments.work) / f"{name}.log"
    environment = dict(os.environ, DESIGN=arguments.level, CORNER_LIBS=arguments.corner_libs,
                       MACRO_LIBS=arguments.macro_libs, LEFS=arguments.lefs, NETLIST=arguments.netlist, SPEF=arguments.spef,
                       SDC=str(sdc), RESOLVE="1" if resolve else "0", FIGURES=str(figures),
                       OPEN_CLOCK_GATES="1" if open_gates else "0")
    environment.pop("SDC_OUT", None)
    if written:
        environment["SDC_OUT"] = str(written)
    figures.unlink(missing_ok=True)
    with open(log, "w") as output:
        status = subprocess.run([arguments.sta, "-no_init", "-threads", "1", "-exit", str(SESSION)], env=environment,
                                stdout=output, stderr=subprocess.STDOUT, timeout=arguments.session_timeout).returncode
    text = log.read_text(errors="replace")

    # Fail on an error, or on a warning that is not about the kit's Liberty files
    problems = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))
                or (line.startswith("Warning") and ".lib" not in line)]
    if status != 0 or problems or not figures.exists() or (written and not written.exists()):
        raise RuntimeError(f"{name} session failed (exit {status}): {problems[:3]}, see {log}")
    return text


# Write one mode's constraints with every value resolved, then read them back in a plain session
def resolve_mode(arguments, mode, suffix, title):
    started = time.time()
    work = Path(arguments.work)
    name = f"{arguments.level}{suffix}_{arguments.corner}"
    source = Path(arguments.constraints) / f"{arguments.level}{suffix}.sdc"
    shipped = Path(arguments.out) / f"{name}.sdc"
    written = work / f"{name}.written.sdc"

    # Time the project's constraints and write them out
    say(f"handoff sdc: {name}, project constraints at {arguments.corner.upper()}")
    # Shift mode's figures are read with the clock gates open, as sign-off reads them
    open_gates = suffix == "_shift"
    run_session(arguments, f"{name}_project", source, True, work / f"{name}_project.txt", written, open_gates)

    # Give the file a title
    body = written.read_text()
    header = [f"# {arguments.level} constraints, {title}, {arguments.corner.upper()}",
              f"# Written by write_sdc from the project's constraints in a session at {arguments.corner.upper()} of "
              f"{Path(arguments.netlist).name} with {Path(arguments.spef).name}.",
              "# Port delays count from the clock arrival at the register pin named by -reference_pin, the one "
              f"nearest the mean arrival at {arguments.corner.upper()}.",
              f"# Valid at {arguments.corner.upper()} for the routed database that this folder came with.", ""]
    shipped.write_text("\n".join(header) + "\n" + body)

    # Read the written file in a plain session and compare every figure
    say(f"handoff sdc: {name}, written constraints in a plain session")
    run_session(arguments, f"{name}_shipped", shipped, False, work / f"{name}_shipped.txt", open_gates=open_gates)
    # Leave out the warning on clocks without a common period. The timer gives it once for each search
    # that crosses between the clocks, and the project's session searches also while it reads the constraints.
    project = (work / f"{name}_project.txt").read_text().splitlines()
    again = (work / f"{name}_shipped.txt").read_text().splitlines()
    warnings = sorted(set(line for line in project + again if line.startswith("Warning")))
    project = [line for line in project if not COMMON_PERIOD.match(line)]
    again = [line for line in again if not COMMON_PERIOD.match(line)]
    differences = [line for line in difflib.unified_diff(project, again, "project", "shipped", lineterm="", n=0)]

    # Summarize what the file holds
    commands = {}
    for line in body.splitlines():
        word = line.split(" ", 1)[0]
        if word and not word.startswith(("#", "-", "[")):
            commands[word] = commands.get(word, 0) + 1
    references = {}
    for clock, pin in re.findall(r"-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]", body):
        references.setdefault((clock, pin), 0)
        references[(clock, pin)] += 1
    files = [line.strip() for line in body.splitlines() if re.match(r"\s*(source|read_sdc)\b", line)]
    endpoints = sum(1 for line in project if re.search(r"\((MET|VIOLATED)\)$", line))
    return {"name": name, "mode": mode, "commands": commands, "references": references, "files": files, "warnings": warnings,
            "differences": differences, "lines": len(project), "endpoints": endpoints,
            "seconds": time.time() - started}


def main():
    parser = argparse.ArgumentParser(description="Write a level's constraints with every value resolved.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="the level's routed netlist")
    parser.add_argument("--spef", required=True, help="its SPEF at the resolving corner")
    parser.add_argument("--corner", default="ss", help="the corner of the session")
    parser.add_argument("--corner-libs", required=True, help="the kit's Liberty files at that corner")
    parser.add_argument("--macro-libs", default="", help="the macros' Liberty files at that corner")
    parser.add_argument("--lefs", default="", help="technology, cell and block LEFs, for a timer that keeps a database")
    parser.add_argument("--constraints", required=True, help="the project's constraints folder")
    parser.add_argument("--out", required=True, help="the level's hand-off folder")
    parser.add_argument("--work", required=True, help="a folder for the sessions' files")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, one thread each")
    parser.add_argument("--session-timeout", type=int, default=1800)
    arguments = parser.parse_args()
    Path(arguments.work).mkdir(parents=True, exist_ok=True)

    # Resolve both modes
    results = []
    failed = False
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(resolve_mode, arguments, *mode) for mode in MODES]
        for future in futures:
            try:
                results.append(future.result())
            except Exception as error:
                say(f"handoff sdc: FAIL, {error}")
                failed = True

    # Report each mode
    for result in results:
        name = result["name"]
        listed = ", ".join(f"{count} {command}" for command, count in sorted(result["commands"].items()))
        say(f"handoff sdc: {name}.sdc holds {listed}")
        for (clock, pin), count in sorted(result["references"].items()):
            say(f"  {count} port delays on {clock} count from {pin}")
        for line in result["warnings"]:
            say(f"  a report warned: {line}")
        if result["files"]:
            say(f"  MISS it still reads files: {result['files']}")
            failed = True
        if result["differences"]:
            say(f"  MISS the written file times differently from the project's constraints:")
            for line in result["differences"][:20]:
                say(f"    {line}")
            failed = True
        else:
            say(f"  project and written constraints give the same {result['lines']} report lines, "
                f"{result['endpoints']} endpoint slack lines ({result['seconds']:.0f} s)")

    # Ship neither file when one fails
    if failed:
        for _, suffix, _ in MODES:
            (Path(arguments.out) / f"{arguments.level}{suffix}_{arguments.corner}.sdc").unlink(missing_ok=True)
    say(f"handoff sdc: {arguments.level} " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
