#!/usr/bin/env python3
# Broken hand-off views and constraints for the intake check and the constraints writer

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

TOP = "firebrat"
TILE = "firebrat_tile"
ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "handoff_check.py"
WRITER = ROOT / "scripts" / "handoff_sdc.py"
CASES_FOLDER = Path(__file__).resolve().parent


# Find the end of the braced group that opens at start
def group_end(text, start, name):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"group {name} does not close")


def move_lef_pin(folder):
    path = folder / TILE / f"{TILE}.lef"
    text = path.read_text()
    start = text.index("  PIN in_valid\n")
    end = text.index("  END in_valid\n", start)

    # Shift the pin's rectangles up by 1 um, off its GDS label and shapes
    def shift(found):
        left, bottom, right, top = (float(value) for value in found.groups())
        return f"RECT  {left:g} {bottom + 1:g} {right:g} {top + 1:g} ;"
    moved = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", shift, text[start:end])
    if moved == text[start:end]:
        raise ValueError("in_valid has no rectangle in the LEF")
    path.write_text(text[:start] + moved + text[end:])
    return "moved the LEF pin in_valid of the tile up by 1 um"


def drop_liberty_pin(folder):
    path = folder / TILE / f"{TILE}_ss.lib"
    text = path.read_text()
    start = text.index('pin("in_valid")')
    end = group_end(text, start, "in_valid")
    path.write_text(text[:start] + text[end:])
    return "dropped pin in_valid from the tile's SS Liberty view"


def slow_liberty_arc(folder):
    path = folder / TILE / f"{TILE}_ss.lib"
    text = path.read_text()
    start = text.index('pin("sts_busy")')
    end = group_end(text, start, "sts_busy")

    # Add 20 ps to every cell delay of the pin, leaving its transitions
    def later(found):
        values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + 20:.2f}", found.group(2))
        return found.group(1) + values
    group = re.sub(r"(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()([^;]*)", later, text[start:end])
    path.write_text(text[:start] + group + text[end:])
    return "added 20 ps to the clock-to-output delays of sts_busy in the tile's SS Liberty view"


def drop_spef_net(folder):
    path = folder / TILE / f"{TILE}_ss.spef"
    text = path.read_text()

    # Remove the first net whose connections hold a load
    for found in re.finditer(r"^\*D_NET .*?^\*END\n", text, re.MULTILINE | re.DOTALL):
        if re.search(r"^\*I \S+ I\b", found.group(), re.MULTILINE):
            net = found.group().split()[1]
            mapped = re.search(rf"^{re.escape(net)} (\S+)$", text, re.MULTILINE)
            net = mapped.group(1) if mapped else net
            path.write_text(text[:found.start()] + text[found.end():])
            return f"removed the parasitics of net {net} from the tile's SS SPEF"
    raise ValueError("no loaded net in the SPEF")


def move_gds_tile(folder):
    import klayout.db as db

    path = folder / TOP / f"{TOP}.gds"
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(TOP)

    # Move the first tile instance east by 1 um
    tiles = [instance for instance in top.each_inst() if instance.cell.name == TILE]
    if not tiles:
        raise ValueError("no tile instance in the top's GDS")
    before = tiles[0].dcplx_trans
    tiles[0].dcplx_trans = db.DCplxTrans(1.0, before.angle, before.is_mirror(), before.disp + db.DVector(1.0, 0.0))
    layout.write(str(path))
    return f"moved the tile instance at {before} east by 1 um in the top's GDS"


def outside_sdc(folder):
    shutil.copyfile(CASES_FOLDER / "handoff_sdc_outside.sdc", folder / TILE / f"{TILE}_ss.sdc")
    return "replaced the tile's SS SDC with one that sources the sign-off installation's file and reads a file beside the folder"


def move_shift_reference(folder):
    path = folder / TILE / f"{TILE}_shift_ss.sdc"
    text, count = re.subn(r"-reference_pin \[get_pins \{[^}]*\}\]", "-reference_pin [get_pins {rst_local_n$_DFF_P_/CLK}]",
                          path.read_text())
    if not count:
        raise ValueError("the tile's SS shift SDC has no reference pin")
    path.write_text(text)
    return f"moved the {count} port delays of the tile's SS shift SDC onto the clock pin of rst_local_n, a register far from the mean arrival"


def remove_top_lef(folder):
    (folder / TOP / f"{TOP}.lef").unlink()
    return "removed the top's LEF"


# Name, the view that the patch edits, the patch, the check's options, and a text that its report must hold
CASES = [
    ("lef_pin_moved", (TILE, f"{TILE}.lef"), move_lef_pin, ["--only", "views", "--levels", TILE],
     "in_valid: no label in firebrat_tile.gds lies on its LEF shapes"),
    ("liberty_pin_dropped", (TILE, f"{TILE}_ss.lib"), drop_liberty_pin, ["--only", "views", "--levels", TILE],
     "in_valid is in firebrat_tile.lef but not in firebrat_tile_ss.lib"),
    ("gds_tile_moved", (TOP, f"{TOP}.gds"), move_gds_tile, ["--only", "placement"],
     "no GDS instance at"),
    ("liberty_arc_slowed", (TILE, f"{TILE}_ss.lib"), slow_liberty_arc,
     ["--only", "timing", "--levels", TILE, "--corners", "ss"], "clock_to_output_max of sts_busy to clk_core"),
    ("spef_net_dropped", (TILE, f"{TILE}_ss.spef"), drop_spef_net,
     ["--only", "timing", "--levels", TILE, "--corners", "ss"], "loaded nets of firebrat_tile_ss.spef have no parasitics"),
    ("top_lef_missing", None, remove_top_lef, ["--only", "views"],
     "firebrat/firebrat.lef is missing"),
    ("sdc_outside", (TILE, f"{TILE}_ss.sdc"), outside_sdc, ["--only", "constraints", "--levels", TILE],
     "firebrat_tile_ss.sdc line 8: source /opt/signoff/sdc.tcl reads a file outside the hand-off folder"),
    ("shift_reference_moved", (TILE, f"{TILE}_shift_ss.sdc"), move_shift_reference,
     ["--only", "constraints", "--levels", TILE, "--corners", "ss"], "shift setup at SS: the views read"),
]


# Name, the constraints folder that the writer reads instead of the project's, and a text that its report must hold
WRITER_CASES = [
    ("sdc_annotated", CASES_FOLDER / "handoff_sdc_annotated", "MISS the written file times differently"),
]


# Write the tile's constraints from a broken folder, which the writer must refuse
def run_writer_case(name, constraints, expected, source, work, check_arguments):
    started = time.time()
    shutil.rmtree(work / name, ignore_errors=True)
    (work / name / "out").mkdir(parents=True)
    print(f"case {name}: the tile's constraints from {constraints.relative_to(ROOT)}", flush=True)
    corner_libs = check_arguments[check_arguments.index("--libs-ss") + 1]
    command = [sys.executable, str(WRITER), "--level", TILE, "--netlist", str(source / TILE / f"{TILE}.v"),
               "--spef", str(source / TILE / f"{TILE}_ss.spef"), "--corner-libs", corner_libs,
               "--constraints", str(constraints), "--out", str(work / name / "out"), "--work", str(work / name / "work")]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    report = result.stdout + result.stderr
    (work / name / "writer.log").write_text(report)
    for line in [line.strip() for line in report.splitlines() if "MISS" in line or line.startswith("    ")][:6]:
        print(f"  {line}")
    verdict = next((line for line in reversed(report.splitlines()) if line.startswith("handoff sdc: ")), "no verdict")
    print(f"  {verdict} (exit {result.returncode}, {time.time() - started:.0f} s)")
    if result.returncode != 1 or expected not in report:
        print(f"case {name}: WRONG, the writer should fail with '{expected}'", flush=True)
        return False
    print(f"case {name}: failed as it should", flush=True)
    return True


# Link every view into a case's folder, so that only the patched file is a copy
def link_views(source, folder):
    for level in (TILE, TOP):
        (folder / level).mkdir(parents=True)
        for view in sorted((source / level).iterdir()):
            (folder / level / view.name).symlink_to(view.resolve())


def copy_view(folder, level, name):
    link = folder / level / name
    target = link.resolve()
    link.unlink()
    shutil.copyfile(target, link)


def main():
    parser = argparse.ArgumentParser(description="Run the hand-off check on broken copies of the views.")
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--work", required=True, help="a folder for the broken copies")
    parser.add_argument("--case", action="append", help="run only this case")
    parser.add_argument("check_arguments", nargs=argparse.REMAINDER, help="-- then the check's kit options")
    arguments = parser.parse_args()
    check_arguments = [word for word in arguments.check_arguments if word != "--"]
    source = Path(arguments.handoff)
    work = Path(arguments.work)

    failures = []
    cases = [case for case in CASES if not arguments.case or case[0] in arguments.case]
    writer_cases = [case for case in WRITER_CASES if not arguments.case or case[0] in arguments.case]
    if not cases and not writer_cases:
        sys.exit(f"cases: none of {arguments.case} is a case")
    for name, edited, patch, options, expected in cases:
        started = time.time()
        folder = work / name / "handoff"
        shutil.rmtree(work / name, ignore_errors=True)
        link_views(source, folder)

        # Break one view
        if edited:
            copy_view(folder, *edited)
        change = patch(folder)
        print(f"case {name}: {change}", flush=True)

        # Run the check, which must fail with the expected miss
        command = [sys.executable, str(CHECK), "--handoff", str(folder), "--work", str(work / name / "check")]
        result = subprocess.run(command + check_arguments + options, capture_output=True, text=True)
        report = result.stdout + result.stderr
        (work / name / "check.log").write_text(report)
        misses = [line.strip() for line in report.splitlines() if line.strip().startswith("MISS")]
        for line in misses[:5]:
            print(f"  {line}")
        verdict = next((line for line in reversed(report.splitlines()) if line.startswith("handoff: ")), "no verdict")
        print(f"  {verdict} (exit {result.returncode}, {time.time() - started:.0f} s)")
        if result.returncode != 1 or expected not in report:
            failures.append(name)
            print(f"case {name}: WRONG, the check should fail with '{expected}'", flush=True)
        else:
            print(f"case {name}: failed as it should", flush=True)

    # Run the constraints writer on its broken inputs
    for name, constraints, expected in writer_cases:
        if not run_writer_case(name, constraints, expected, source, work, check_arguments):
            failures.append(name)

    # Report the result
    total = len(cases) + len(writer_cases)
    print(f"cases: {total - len(failures)} of {total} broken inputs failed the check or the constraints writer")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
