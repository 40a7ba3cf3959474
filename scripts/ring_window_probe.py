#!/usr/bin/env python3
"""Rate of tile 7's output with even blocks, in windows inside and across ingress halves.

Builds the top testbench with scripts/ring_window_probe.sv bound into it and runs it twice at one pair of
clock periods:

- the forward case, whose ring_rate_evenL windows it reads as the bench does, from tile 7's SENT reads;
- a probe case written with the case generator's own commands. For each block length it does what the
  forward case does before ring_rate_evenL (four egress regions filled behind EGR_PAUSE, frames queued,
  EGR_PAUSE cleared once the ring stands behind the packer), but queues FRAMES frames, so that the
  stream outlasts many ingress halves.

The fabric side is the testbench's ingress writer, which reads ING_STATUS at the start of each frame and
polls it back to back before each half. A half boundary is the cycle in which the feeder returns a half
(its acknowledge toggles); a feeder wait is a run of cycles in which it sends nothing, and one that starts
within two cycles of a return is a wait at the boundary.

For the forward case it reports each ring_rate_evenL window: its cycles, the samples standing in the ring
(fed to tile 0, not yet sent by tile 7) when it opens, the feeder's waits in it and tile 7's rate. For the
probe case, from the cycle in which the 256 held words have left the egress port: the standing samples,
the feeder's waits, and tile 7's rate in the WINDOW cycles from then, in every window of SHORT cycles that
lies between tile 7's first and last sample of one ingress half, in every window of LONG cycles, and over
whole halves. It stops with an error when a step fails, a run does not end in BENCH PASS, a line is not
understood, or a figure cannot be found. It checks no bound: it measures.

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
HELD_WORDS = gc.REGIONS * gc.REGION_WORDS
TILE7_SENT = gc.tile_address(7, gc.T_SENT)
BOUNDARY_REACH = 2
PROBE_NOTE = r"probe (\d+)"
FORWARD_NOTE = r"ring rate, (\d+)-sample blocks from full regions"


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


def build(out, threads, flow_home):
    """Copy the sources and cases, add the probe to the bench's file list and build the bench as sign-off does."""
    for folder in ("rtl", "tb", "models"):
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(out, folder))
    shutil.copytree(os.path.join(ROOT, "tests", "cases", "forward"), os.path.join(out, "tests", "cases", "forward"))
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


def run(out, test, core_ns, fab_ns):
    command = [os.path.join("obj", "bench"), "+test=" + test, "+ring_probe", "+fab_period_ns=%g" % fab_ns,
               "+period_ns=%g" % core_ns]
    with open(os.path.join(out, test + ".log"), "w") as log:
        subprocess.call(command, cwd=out, stdout=log, stderr=subprocess.STDOUT)
    return read_log(out, test)


def read_log(out, test):
    path = os.path.join(out, test + ".log")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    if not re.search(r"^BENCH PASS", text, re.M):
        fail("%s did not end in BENCH PASS" % path)
    return text


def parse(text, note):
    """Split the probe's lines at the bench's notes; keep the parts whose note matches `note`."""
    phases = []
    current = None
    for line in text.splitlines():
        match = re.match(r"Step at\s+[\d.]+ ns: (.*)$", line)
        if match:
            wanted = re.fullmatch(note, match.group(1))
            current = {"length": int(wanted.group(1)), "core": [], "fab": [], "reads": []} if wanted else None
            if current:
                phases.append(current)
            continue
        if not line.startswith(("RC ", "RF ", "RR ")):
            continue
        fields = line.split()
        if fields[0] == "RC" and len(fields) == 5 and re.fullmatch(r"[01]", fields[2]) and \
                re.fullmatch(r"[01]", fields[3]) and re.fullmatch(r"[01]{2}", fields[4]):
            record = (float(fields[1]), fields[2] == "1", fields[3] == "1", fields[4])
            kind = "core"
        elif fields[0] == "RF" and len(fields) == 4 and re.fullmatch(r"[01]", fields[2]) and \
                re.fullmatch(r"[01]", fields[3]):
            record = (float(fields[1]), fields[2] == "1", fields[3] == "1")
            kind = "fab"
        elif fields[0] == "RR" and len(fields) == 3 and re.fullmatch(r"[0-9a-f]{3}", fields[2]):
            record = (float(fields[1]), int(fields[2], 16))
            kind = "reads"
        else:
            fail("unparsed probe line: %s" % line)
        if current:
            current[kind].append(record)
    return phases


class Stream:
    """Cumulative counts, half returns and feeder waits of one part of a run."""

    def __init__(self, phase):
        self.length = phase["length"]
        self.core = phase["core"]
        if not self.core or not phase["fab"]:
            fail("no probe lines for %d-sample blocks" % self.length)
        self.fed, self.sent = [0], [0]
        for _, into, out, _ in self.core:
            self.fed.append(self.fed[-1] + into)
            self.sent.append(self.sent[-1] + out)
        self.times = [record[0] for record in self.core]
        self.returns = [index for index in range(1, len(self.core)) if self.core[index][3] != self.core[index - 1][3]]
        fed_cycles = [index for index in range(len(self.core)) if self.core[index][1]]
        if not fed_cycles:
            fail("the feeder sent nothing for %d-sample blocks" % self.length)
        first_fed, last_fed = fed_cycles[0], fed_cycles[-1]
        self.waits = []
        run_start = None
        for index in range(first_fed, last_fed + 1):
            if not self.core[index][1]:
                run_start = index if run_start is None else run_start
            elif run_start is not None:
                boundary = any(abs(run_start - ret) <= BOUNDARY_REACH for ret in self.returns)
                self.waits.append((run_start, index - run_start, boundary))
                run_start = None

    def cycle_after(self, time):
        index = next((index for index, stamp in enumerate(self.times) if stamp > time), None)
        if index is None:
            fail("no clk_core cycle after %.3f ns for %d-sample blocks" % (time, self.length))
        return index

    def rate(self, first, last):
        return (self.sent[last] - self.sent[first]) / (last - first)

    def waits_in(self, first, last):
        return [(length, boundary) for start, length, boundary in self.waits if first <= start < last]


def describe_waits(waits):
    at = [str(length) for length, boundary in waits if boundary]
    other = [str(length) for length, boundary in waits if not boundary]
    text = "%d at half boundaries (%s cycles)" % (len(at), " ".join(at) or "none")
    if other:
        text += ", %d elsewhere (%s cycles)" % (len(other), " ".join(other))
    return text


def measure_forward(phase):
    """The bench's own window: between the part's first two reads of tile 7's SENT."""
    stream = Stream(phase)
    reads = [time for time, address in phase["reads"] if address == TILE7_SENT]
    if len(reads) < 2:
        fail("fewer than two reads of tile 7's SENT for %d-sample blocks in the forward case" % stream.length)
    first, last = stream.cycle_after(reads[0]), stream.cycle_after(reads[1])
    return {
        "length": stream.length,
        "cycles": last - first,
        "standing": stream.fed[first] - stream.sent[first],
        "waits": stream.waits_in(first, last),
        "rate": stream.rate(first, last),
    }


def measure_probe(phase, window, short, long_window):
    stream = Stream(phase)
    egress_times = [time for time, _, egress in phase["fab"] if egress]
    if len(egress_times) < HELD_WORDS:
        fail("fewer than %d egress words for %d-sample blocks" % (HELD_WORDS, stream.length))
    start = stream.cycle_after(egress_times[HELD_WORDS - 1])
    if stream.sent[-1] != stream.fed[-1]:
        fail("tile 7 sent %d of %d samples for %d-sample blocks" % (stream.sent[-1], stream.fed[-1], stream.length))

    # Half boundaries in the feeder's sample count from the window's start on; the acknowledge toggles in
    # the cycle in which the feeder drives the half's last sample
    bounds = [stream.fed[index + 1] for index in stream.returns if index >= start]
    if len(bounds) < 4:
        fail("the stream of %d-sample blocks crosses too few half boundaries to measure" % stream.length)

    def cycle_of_sample(count):
        return next(index for index in range(start, len(stream.sent)) if stream.sent[index] >= count)

    # The first whole half at tile 7 starts after bounds[0]; the last whole one ends at bounds[-1]
    edges = [cycle_of_sample(count) for count in bounds]
    end = edges[-1]
    short_rates = []
    for low, high in zip(bounds, bounds[1:]):
        first = cycle_of_sample(low + 1) - 1
        last = cycle_of_sample(high)
        short_rates += [stream.rate(index, index + short) for index in range(first, last - short + 1)]
    long_rates = [stream.rate(index, index + long_window) for index in range(start, end - long_window + 1)]
    if not short_rates or not long_rates:
        fail("the stream of %d-sample blocks is too short to measure" % stream.length)
    return {
        "length": stream.length,
        "standing": stream.fed[start] - stream.sent[start],
        "waits": stream.waits_in(start, end),
        "window_rate": stream.rate(start, start + window),
        "window_waits": stream.waits_in(start, start + window),
        "short": (min(short_rates), max(short_rates), len(short_rates)),
        "long": (min(long_rates), max(long_rates), len(long_rates)),
        "halves": len(bounds) - 1,
        "whole_rate": (bounds[-1] - bounds[0]) / (edges[-1] - edges[0]),
    }


def report(forward, probe, arguments):
    lines = ["Ring window probe: clk_core %g ns, clk_fab %g ns, the testbench's ingress writer "
             "(ING_STATUS read at each frame and polled back to back before each half)"
             % (arguments.core_ns, arguments.fab_ns),
             "Forward case, ring_rate_evenL windows between tile 7's SENT reads:"]
    for result in forward:
        lines.append("  %d-sample blocks: %d cycles, %d samples standing at the start, feeder waits %s, "
                     "tile 7 rate %.4f" % (result["length"], result["cycles"], result["standing"],
                                           describe_waits(result["waits"]), result["rate"]))
    lines.append("Probe case, %d frames after four full regions, from the cycle in which the held words have "
                 "left:" % arguments.frames)
    for result in probe:
        lines += [
            "  %d-sample blocks:" % result["length"],
            "    samples standing in the ring: %d" % result["standing"],
            "    feeder waits: %s" % describe_waits(result["waits"]),
            "    tile 7 rate in the %d cycles from then: %.4f, feeder waits %s"
            % (arguments.window, result["window_rate"], describe_waits(result["window_waits"])),
            "    tile 7 rate in %d windows of %d cycles inside one ingress half: %.4f to %.4f"
            % (result["short"][2], arguments.short, result["short"][0], result["short"][1]),
            "    tile 7 rate in %d windows of %d cycles: %.4f to %.4f"
            % (result["long"][2], arguments.long, result["long"][0], result["long"][1]),
            "    tile 7 rate over %d whole ingress halves: %.4f" % (result["halves"], result["whole_rate"]),
        ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--core-ns", type=float, default=0.833)
    parser.add_argument("--fab-ns", type=float, default=1.667)
    parser.add_argument("--lengths", default="128,2", help="even block lengths of the probe case")
    parser.add_argument("--frames", type=int, default=12)
    parser.add_argument("--window", type=int, default=gc.ODD_CYCLES,
                        help="cycles from the held words' leaving (the bench's wait in ring_rate_evenL)")
    parser.add_argument("--short", type=int, default=300)
    parser.add_argument("--long", type=int, default=2000)
    parser.add_argument("--reuse", action="store_true", help="measure the logs in --out again")
    arguments = parser.parse_args()
    lengths = [int(length) for length in arguments.lengths.split(",")]
    if any(length % 2 for length in lengths):
        fail("the lengths must be even")

    if arguments.reuse:
        forward_text = read_log(arguments.out, "forward")
        probe_text = read_log(arguments.out, CASE)
    else:
        shutil.rmtree(arguments.out, ignore_errors=True)
        os.makedirs(arguments.out)
        write_case(arguments.out, arguments.core_ns, arguments.fab_ns, lengths, arguments.frames)
        build(arguments.out, arguments.threads, arguments.flow_home)
        forward_text = run(arguments.out, "forward", arguments.core_ns, arguments.fab_ns)
        probe_text = run(arguments.out, CASE, arguments.core_ns, arguments.fab_ns)

    forward_phases = parse(forward_text, FORWARD_NOTE)
    even = [phase for phase in forward_phases if phase["length"] % 2 == 0]
    if not even:
        fail("the forward case has no ring_rate_evenL window at these periods")
    probe_phases = parse(probe_text, PROBE_NOTE)
    if [phase["length"] for phase in probe_phases] != lengths:
        fail("the probe run's notes name lengths %s, not %s" % ([phase["length"] for phase in probe_phases], lengths))
    forward = [measure_forward(phase) for phase in even]
    probe = [measure_probe(phase, arguments.window, arguments.short, arguments.long) for phase in probe_phases]
    text = report(forward, probe, arguments)
    with open(os.path.join(arguments.out, "report.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
