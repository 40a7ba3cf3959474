#!/usr/bin/env python3
# Top bench on wrong versions of the egress-full change

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

BENCH_OPTIONS = [
    "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
    "--top-module", "firebrat_tb", "-Mdir", "obj", "-o", "bench", "-f", "bench.f",
]
VERDICT = re.compile(r"^BENCH (PASS|FAIL)")
NAMED = re.compile(r"EGR_FULL|reg_irq")
CASE_PREFIX = "egress_full_"


def report(text):
    print(f"eco bench: {text}", flush=True)


class Variant:
    def __init__(self, name, kind, rtl, models, patch=None):
        self.name = name
        self.kind = kind
        self.rtl = rtl
        self.models = models
        self.patch = patch
        self.folder = None
        self.problem = None
        self.runs = {}


class Run:
    def __init__(self, variant, case, log):
        self.variant = variant
        self.case = case
        self.log = log
        self.verdict = None
        self.errors = []
        self.named = []
        self.note = ""

    @property
    def failed(self):
        return self.verdict == "FAIL"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", default=".", help="folder with the released change's rtl, tb, models and cases")
    parser.add_argument("--release-rtl", required=True, help="release 1.3 RTL, written by make base-src")
    parser.add_argument("--release-models", required=True)
    parser.add_argument("--bench-list", required=True, help="bench file list, paths relative to a copy")
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--root", default=os.getcwd(), help="folder from which the bench runs")
    parser.add_argument("--bench-cases", default="tests/cases",
                        help="folder, under the root, from which the patched bench reads its cases")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--period-ns", default="0.909", help="clk_core period of the runs")
    parser.add_argument("--fab-period-ns", default="1.667", help="clk_fab period of the runs")
    parser.add_argument("--run-timeout", type=float, default=600.0)
    parser.add_argument("--cases", nargs="+", required=True)
    parser.add_argument("--patches", nargs="+", required=True)
    return parser.parse_args()


def prepare(variant, arguments, tb):
    folder = os.path.join(arguments.out, variant.name)
    variant.folder = folder
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    shutil.copytree(variant.rtl, os.path.join(folder, "rtl"))
    shutil.copytree(tb, os.path.join(folder, "tb"))
    shutil.copytree(variant.models, os.path.join(folder, "models"))

    # Apply the wrong patch exactly, since a patch applied with fuzz may change other lines
    if variant.patch:
        with open(variant.patch) as patch_file:
            result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", folder],
                                    stdin=patch_file, capture_output=True, text=True)
        if result.returncode != 0:
            output = " ".join((result.stdout + result.stderr).split())
            variant.problem = f"{variant.patch} does not apply: {output}"
            return False

    with open(arguments.bench_list) as source, open(os.path.join(folder, "bench.f"), "w") as target:
        for line in source:
            target.write(line.replace("$FLOW_HOME", arguments.flow_home))
    return True


def build(variant, jobs):
    start = time.time()
    with open(os.path.join(variant.folder, "build.log"), "w") as log:
        result = subprocess.run(["verilator", *BENCH_OPTIONS, "-j", str(jobs)], cwd=variant.folder,
                                stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    if result.returncode != 0:
        variant.problem = f"the bench does not build, see {variant.folder}/build.log"
        report(f"{variant.name}: build FAILED after {seconds:.0f} s")
        return False
    report(f"{variant.name}: built in {seconds:.0f} s")
    return True


def run_case(variant, case, arguments):
    run = Run(variant.name, case, os.path.join(variant.folder, f"{case}.log"))
    command = [os.path.abspath(os.path.join(variant.folder, "obj", "bench")), f"+test={case}",
               f"+fab_period_ns={arguments.fab_period_ns}", f"+period_ns={arguments.period_ns}"]

    # Run from the root, because the bench opens its cases by a path relative to it
    try:
        with open(run.log, "w") as log:
            result = subprocess.run(command, cwd=arguments.root, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.run_timeout)
        if result.returncode != 0:
            run.note = f"exit status {result.returncode}"
    except subprocess.TimeoutExpired:
        run.note = f"timed out after {arguments.run_timeout:.0f} s"

    with open(run.log, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            match = VERDICT.match(line)
            if match:
                run.verdict = match.group(1)
            if line.startswith("ERROR"):
                run.errors.append(line)
                if NAMED.search(line):
                    run.named.append(line)
    variant.runs[case] = run
    return run


def failed_cases(variant, cases):
    return [case for case in cases if case in variant.runs and variant.runs[case].failed]


def judge(variant, cases):
    if variant.problem:
        return [variant.problem]
    problems = []
    for case in cases:
        run = variant.runs.get(case)
        if run is None:
            problems.append(f"{case} did not run")
        elif run.verdict is None:
            problems.append(f"{case} ended without a verdict ({run.note or 'no BENCH line'}), see {run.log}")
        elif run.failed and not run.named:
            problems.append(f"{case} failed for another reason only: {run.errors[0] if run.errors else 'no ERROR line'}")
        elif not run.failed and run.errors:
            problems.append(f"{case} passed with {len(run.errors)} ERROR lines")
    failed = failed_cases(variant, cases)
    if variant.kind == "sound" and failed:
        problems.append(f"the released change fails {', '.join(failed)}, so the cases are not sound")
    if variant.kind == "release":
        missed = [case for case in cases if case not in failed]
        if missed:
            problems.append(f"the release 1.3 RTL passes {', '.join(missed)}")
    if variant.kind == "wrong" and not any(variant.runs[case].named for case in failed):
        problems.append("no case fails on the egress-full bit")
    return problems


def describe(variant, cases):
    failed = failed_cases(variant, cases)
    report(f"{variant.name}: {len(failed)} of {len(cases)} cases failed")
    for case in failed:
        run = variant.runs[case]
        first = run.named[0] if run.named else (run.errors[0] if run.errors else "no ERROR line")
        report(f"  {case}: {first}")
    return failed


def short(case):
    return case[len(CASE_PREFIX):] if case.startswith(CASE_PREFIX) else case


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.out, exist_ok=True)
    threads = max(1, arguments.threads)
    tb = os.path.join(arguments.sources, "tb")
    cases_folder = os.path.join(arguments.sources, "tests", "cases")

    # Find every case before building anything, in the folder that the bench reads
    read_folder = os.path.join(arguments.root, arguments.bench_cases)
    if os.path.realpath(read_folder) != os.path.realpath(cases_folder):
        report(f"FAIL: the bench reads its cases from {read_folder}, not from {cases_folder}")
        return 1
    periods = "%d_%d" % (round(float(arguments.period_ns) * 1000), round(float(arguments.fab_period_ns) * 1000))
    missing = [case for case in arguments.cases
               if not os.path.isfile(os.path.join(cases_folder, case, periods, "commands.hex"))]
    if missing:
        report(f"FAIL: no case {', '.join(missing)} for the periods {periods} in {cases_folder}")
        return 1

    sound = Variant("released", "sound", os.path.join(arguments.sources, "rtl"),
                    os.path.join(arguments.sources, "models"))
    others = [Variant("release_1_3", "release", arguments.release_rtl, arguments.release_models)]
    for patch in arguments.patches:
        name = os.path.basename(patch)
        name = name[:-len(".patch")] if name.endswith(".patch") else name
        others.append(Variant(short(name), "wrong", os.path.join(arguments.sources, "rtl"),
                              os.path.join(arguments.sources, "models"), patch))
    names = [variant.name for variant in [sound, *others]]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        report(f"FAIL: two versions share the folder name {', '.join(repeated)}")
        return 1
    start = time.time()

    # Prove the cases sound on the released change first
    report(f"building the released change with {threads} threads")
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        if prepare(sound, arguments, tb) and build(sound, threads):
            for run in pool.map(lambda case: run_case(sound, case, arguments), arguments.cases):
                report(f"released: {run.case} BENCH {run.verdict or 'no verdict'}")
    problems = [f"released: {text}" for text in judge(sound, arguments.cases)]
    describe(sound, arguments.cases)
    if problems:
        for text in problems:
            report(f"FAIL {text}")
        report(f"the other {len(others)} versions were not run")
        return 1

    # Build the other versions in waves that share the threads, then run each wave's cases
    ready = []
    for variant in others:
        if prepare(variant, arguments, tb):
            ready.append(variant)
        else:
            report(f"{variant.name}: {variant.problem}")
    for first in range(0, len(ready), threads):
        wave = ready[first:first + threads]
        jobs = max(1, threads // len(wave))
        report(f"building {', '.join(variant.name for variant in wave)} with {jobs} thread(s) each")
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(wave)) as pool:
            built = [variant for variant, done in zip(wave, pool.map(lambda variant: build(variant, jobs), wave))
                     if done]
        tasks = [(variant, case) for variant in built for case in arguments.cases]
        with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
            for run in pool.map(lambda task: run_case(task[0], task[1], arguments), tasks):
                report(f"{run.variant}: {run.case} BENCH {run.verdict or 'no verdict'}")

    # Judge each version and print the table
    rows = [(sound.name, "pass all", failed_cases(sound, arguments.cases), [])]
    for variant in others:
        failed = describe(variant, arguments.cases)
        found = judge(variant, arguments.cases)
        problems += [f"{variant.name}: {text}" for text in found]
        rows.append((variant.name, "fail all" if variant.kind == "release" else "fail one", failed, found))

    print(flush=True)
    print(f"{'version':<24} {'must':<9} {'cases failed (' + CASE_PREFIX + '*)':<44} outcome")
    for name, must, failed, found in rows:
        listed = ", ".join(short(case) for case in failed) or "none"
        outcome = "MISS" if found else ("met, one case only" if must == "fail one" and len(failed) == 1 else "met")
        print(f"{name:<24} {must:<9} {listed:<44} {outcome}")
    print(flush=True)

    report(f"{time.time() - start:.0f} s in all")
    if problems:
        for text in problems:
            report(f"FAIL {text}")
        return 1
    report(f"PASS: every wrong version fails a case on EGR_FULL or reg_irq, the release 1.3 RTL fails all "
           f"{len(arguments.cases)} cases and the released change passes them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
