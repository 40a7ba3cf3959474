#!/usr/bin/env python3
"""Rate of tile 7's output in a long stream of even blocks, in windows inside and across ingress halves.

Builds the top testbench with scripts/ring_window_probe.sv bound into it, writes one case with the case
generator's own commands and runs it at one pair of clock periods. For each block length the case does what
the forward case does before ring_rate_evenL (four egress regions filled behind EGR_PAUSE, frames queued,
EGR_PAUSE cleared once the ring stands behind the packer), but queues FRAMES frames, so that the stream
outlasts many ingress halves. The fabric side is the testbench's ingress writer, which starts each half once
a read of ING_STATUS shows it returned, polling back to back.

From the probe's lines it reports, from the cycle in which the 256 held words have left the egress port:
the samples standing in the ring then, the feeder's waits at the ingress half boundaries, and tile 7's rate
in the WINDOW clk_core cycles from that cycle, in every window of SHORT cycles that lies between tile 7's
first and last sample of one ingress half, in every window of LONG cycles, and over whole halves to the
end of the stream. It stops with an error when a step fails, the run does not end in BENCH PASS, or a
figure cannot be found in the probe's lines. It checks no bound: it measures.

    python3 scripts/ring_window_probe.py --out build/ring_window_probe [--threads 4]
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import gen_cases as gc  # noqa: E402

CASE = "ring_window_probe"
HALF_SAMPLES = gc.HALF_SAMPLES
HELD_WORDS = gc.REGIONS * gc.REGION_WORDS


def fail(message):
    sys.exit("ring_window_probe: " + message)


def write_case(out, core_ns, fab_ns, lengths, frames):
    """Write the probe's case with the generator's commands into out/tests/cases."""
    gc.LANES = gc.package_lanes()
    gc.CLOCKS = gc.Clocks(core_ns, fab_ns)
    gc.CASES = os.path.join(out, "tests", "cases")
    case = gc.Case(CASE, seed=4242, watchdog=400000)
    case.configure(gc.FORWARD)
    case.frame_registers(frame_len=1024, block_len=1024)
    for block_len in lengths:
        case.note("probe %d" % block_len)
        case.fill_regions(2 * HELD_WORDS)
        frame_len = 2 * block_len * (1024 // (2 * block_len))
        case.frame_registers(frame_len=frame_len, block_len=block_len)
        for _ in range(frames):
            case.frame(case.random_samples(frame_len))
        case.hold_full()
        case.gapless(HELD_WORDS)
        case.egress_status(0, limit=400000)
    case.finish(limit=2000000)
    return frame_len


def build(out, threads, flow_home):
    """Copy the sources, add the probe to the bench's file list and build the bench as sign-off does."""
    for folder in ("rtl", "tb", "models"):
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(out, folder))
    shutil.copy(os.path.join(ROOT, "scripts", "ring_window_probe.sv"), out)
    with open(os.path.join(ROOT, "tb", "firebrat_tb.f")) as handle:
        lines = [re.sub(r"^\$FLOW_HOME", flow_home, line.rstrip("\n")) for line in handle]
    with open(os.path.join(out, "bench.f"), "w") as handle:
        handle.write("\n".join(lines + ["ring_window_probe.sv"]) + "\n")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(threads), "--top-module", "firebrat_tb", "-Mdir", "obj", "-o", "bench", "-f", "bench.f"]
    with open(os.path.join(out, "build.log"), "w") as log:
        if subprocess.call(command, cwd=out, stdout=log, stderr=subprocess.STDOUT) != 0:
            fail("the bench did not build; see %s" % os.path.join(out, "build.log"))


def run(out, core_ns, fab_ns):
    command = [os.path.join("obj", "bench"), "+test=" + CASE, "+ring_probe", "+fab_period_ns=%g" % fab_ns,
               "+period_ns=%g" % core_ns]
    log_path = os.path.join(out, "run.log")
    with open(log_path, "w") as log:
        subprocess.call(command, cwd=out, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as handle:
        text = handle.read()
    if not re.search(r"^BENCH PASS", text, re.M):
        fail("the run did not end in BENCH PASS; see %s" % log_path)
    return text


def parse(text):
    """Split the probe's lines at each block length's note."""
    phases = []
    for line in text.splitlines():
        match = re.match(r"Step at\s+[\d.]+ ns: probe (\d+)$", line)
        if match:
            phases.append({"length": int(match.group(1)), "core": [], "fab": []})
            continue
        if not phases or not line.startswith(("RC ", "RF ")):
            continue
        fields = line.split()
        if len(fields) != 4 or not re.fullmatch(r"[\d.]+", fields[1]) or fields[2] not in "01" or \
                fields[3] not in "01":
            fail("unparsed probe line: %s" % line)
        record = (float(fields[1]), fields[2] == "1", fields[3] == "1")
        phases[-1]["core" if fields[0] == "RC" else "fab"].append(record)
    return phases


def measure(phase, window, short, long_window):
    core, fab = phase["core"], phase["fab"]
    if not core or not fab:
        fail("no probe lines for %d-sample blocks" % phase["length"])

    # The held words: the first HELD_WORDS egress words after EGR_PAUSE is cleared
    egress_times = [time for time, _, egress in fab if egress]
    if len(egress_times) < HELD_WORDS:
        fail("fewer than %d egress words for %d-sample blocks" % (HELD_WORDS, phase["length"]))
    held_left = egress_times[HELD_WORDS - 1]

    # Cumulative counts per clk_core cycle
    fed, sent = [0], [0]
    for _, into, out in core:
        fed.append(fed[-1] + into)
        sent.append(sent[-1] + out)
    times = [time for time, _, _ in core]
    start = next((index for index, time in enumerate(times) if time > held_left), None)
    if start is None:
        fail("no clk_core cycle after the held words left for %d-sample blocks" % phase["length"])
    total = fed[-1]
    if sent[-1] != total:
        fail("tile 7 sent %d of %d samples for %d-sample blocks" % (sent[-1], total, phase["length"]))

    # The stream's halves in tile 0's input order: the feeder reads half k from sample 512 k on
    first_fed = next(index for index in range(len(core)) if core[index][1])
    base = fed[first_fed]
    waits = []
    run_start = None
    for index in range(first_fed, len(core)):
        if fed[index + 1] >= total:
            break
        if not core[index][1]:
            run_start = index if run_start is None else run_start
        elif run_start is not None:
            waits.append((index - run_start, fed[index] - base, run_start >= start, run_start))
            run_start = None
    boundary_waits = [length for length, position, after, _ in waits if after and position % HALF_SAMPLES == 0]
    other_waits = [(length, position) for length, position, after, _ in waits
                   if after and position % HALF_SAMPLES != 0]
    window_waits = [length for length, position, _, cycle in waits
                    if start <= cycle < start + window and position % HALF_SAMPLES == 0]

    # The last cycle of the stream at tile 7: the window ends before tile 7 sends the last half's samples
    last_full = base + HALF_SAMPLES * ((total - base) // HALF_SAMPLES)
    end = next(index for index in range(len(core)) if sent[index] >= last_full - HALF_SAMPLES)

    def rate(first, last):
        return (sent[last] - sent[first]) / (last - first)

    bench_rate = rate(start, start + window)
    long_rates = [rate(index, index + long_window) for index in range(start, end - long_window)]

    # Windows that lie between tile 7's first and last sample of one ingress half
    short_rates = []
    for index in range(start, end - short):
        half = (sent[index + 1] - 1 - base) // HALF_SAMPLES
        if sent[index + 1] > sent[index] and (sent[index + short] - 1 - base) // HALF_SAMPLES == half \
                and sent[index + short] < base + HALF_SAMPLES * (half + 1):
            short_rates.append(rate(index, index + short))

    # Whole halves at tile 7 from the first half that it starts after the window opens
    first_whole = base + HALF_SAMPLES * -(-(sent[start] - base) // HALF_SAMPLES)
    whole_start = next(index for index in range(start, len(core)) if sent[index] >= first_whole)
    whole_end = next(index for index in range(len(core)) if sent[index] >= last_full)
    halves = (last_full - first_whole) // HALF_SAMPLES
    if halves < 2 or not long_rates or not short_rates or not boundary_waits:
        fail("the stream of %d-sample blocks is too short to measure" % phase["length"])
    return {
        "length": phase["length"],
        "standing": fed[start] - sent[start],
        "boundary_waits": boundary_waits,
        "other_waits": other_waits,
        "bench_rate": bench_rate,
        "window_waits": window_waits,
        "short": (min(short_rates), max(short_rates), len(short_rates)),
        "long": (min(long_rates), max(long_rates), len(long_rates)),
        "halves": halves,
        "whole_rate": (last_full - first_whole) / (whole_end - whole_start),
    }


def report(results, arguments):
    lines = ["Ring window probe: clk_core %g ns, clk_fab %g ns, %d frames of whole blocks after four full regions, "
             "the testbench's ingress writer (back-to-back ING_STATUS polls)"
             % (arguments.core_ns, arguments.fab_ns, arguments.frames)]
    for result in results:
        waits = result["boundary_waits"]
        lines += [
            "%d-sample blocks:" % result["length"],
            "  samples standing in the ring when the held words have left: %d" % result["standing"],
            "  feeder waits at ingress half boundaries after that: %d, of %d to %d clk_core cycles (%s)"
            % (len(waits), min(waits), max(waits), " ".join(str(wait) for wait in waits)),
            "  other runs of cycles in which the feeder sent nothing: %s"
            % (", ".join("%d at sample %d of the phase" % wait for wait in result["other_waits"]) or "none"),
            "  tile 7 rate, the %d cycles from then: %.4f, which hold %d feeder waits at half boundaries (%s cycles)"
            % (arguments.window, result["bench_rate"], len(result["window_waits"]),
               " ".join(str(wait) for wait in result["window_waits"]) or "none"),
            "  tile 7 rate, %d windows of %d cycles inside one ingress half: %.4f to %.4f"
            % (result["short"][2], arguments.short, result["short"][0], result["short"][1]),
            "  tile 7 rate, %d windows of %d cycles: %.4f to %.4f"
            % (result["long"][2], arguments.long, result["long"][0], result["long"][1]),
            "  tile 7 rate over %d whole ingress halves: %.4f" % (result["halves"], result["whole_rate"]),
        ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--core-ns", type=float, default=0.833)
    parser.add_argument("--fab-ns", type=float, default=1.667)
    parser.add_argument("--lengths", default="128,2", help="even block lengths")
    parser.add_argument("--frames", type=int, default=12)
    parser.add_argument("--window", type=int, default=gc.ODD_CYCLES, help="cycles of the window that opens when the held words have left (the testbench's ring_rate_evenL wait)")
    parser.add_argument("--short", type=int, default=300)
    parser.add_argument("--long", type=int, default=2000)
    parser.add_argument("--reuse", action="store_true", help="measure the run.log in --out again")
    arguments = parser.parse_args()
    lengths = [int(length) for length in arguments.lengths.split(",")]
    if any(length % 2 for length in lengths):
        fail("the lengths must be even")

    if arguments.reuse:
        try:
            with open(os.path.join(arguments.out, "run.log")) as handle:
                text = handle.read()
        except OSError as error:
            fail("cannot read the earlier run: %s" % error)
        if not re.search(r"^BENCH PASS", text, re.M):
            fail("the earlier run did not end in BENCH PASS")
    else:
        shutil.rmtree(arguments.out, ignore_errors=True)
        os.makedirs(arguments.out)
        write_case(arguments.out, arguments.core_ns, arguments.fab_ns, lengths, arguments.frames)
        build(arguments.out, arguments.threads, arguments.flow_home)
        text = run(arguments.out, arguments.core_ns, arguments.fab_ns)
    phases = parse(text)
    if [phase["length"] for phase in phases] != lengths:
        fail("the run's notes name lengths %s, not %s" % ([phase["length"] for phase in phases], lengths))
    results = [measure(phase, arguments.window, arguments.short, arguments.long) for phase in phases]
    text = report(results, arguments)
    with open(os.path.join(arguments.out, "report.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
