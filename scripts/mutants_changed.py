#!/usr/bin/env python3
# usage: scripts/mutants_changed.py [--list FILE] [--build DIR]   (default tests/mutants/core_regs.txt, build/mutants-changed)
# Each line of the list is a fragment of rtl/core_regs.sv, " ==> " and its replacement. Every mutant is built in
# its own copy of the RTL under DIR and run on the unit bench of core_regs, four at a time.
import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TARGET = "rtl/core_regs.sv"
SOURCES = ["rtl/core_regs.sv", "rtl/clock_gate.sv"]
BENCH = ["tb/pca_registers_pkg.sv", "tb/core_regs_tb.sv"]
TOP = "core_regs_tb"
SEPARATOR = " ==> "
WORKERS = 4
BUILD_SECONDS = 600
RUN_SECONDS = 60


def stop(message):
    print(f"mutants_changed: FAIL {message}")
    sys.exit(1)


def read_list(path):
    mutants = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        if line.count(SEPARATOR) != 1:
            stop(f"{path}:{number}: no single '{SEPARATOR.strip()}' in: {line}")
        original, replacement = (part.strip() for part in line.split(SEPARATOR))
        if not original or original == replacement:
            stop(f"{path}:{number}: the replacement changes nothing: {line}")
        mutants.append((original, replacement))
    if not mutants:
        stop(f"{path} holds no mutant")
    return mutants


def last_line(text):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    return lines[-1] if lines else ""


def build_and_run(folder, source, kit):
    """Returns (outcome, detail), the outcome one of pass, fail, hang and build error."""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "rtl"))
    files = []
    for name in SOURCES:
        copy = os.path.join(folder, name)
        if name == TARGET:
            open(copy, "w").write(source)
        else:
            shutil.copyfile(os.path.join(ROOT, name), copy)
        files.append(copy)

    # one compile job each, since four mutants build at once
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "-j", "1", "--timescale", "1ns/1ps", "--top-module", TOP, "-Mdir", os.path.join(folder, "obj")] \
        + files + [os.path.join(ROOT, name) for name in BENCH] + [kit]
    with open(os.path.join(folder, "build.log"), "w") as log:
        try:
            built = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
        except subprocess.TimeoutExpired:
            return "build error", f"no binary after {BUILD_SECONDS} s"
    if built.returncode != 0:
        return "build error", f"see {os.path.join(folder, 'build.log')}"

    try:
        run = subprocess.run([os.path.join(folder, "obj", f"V{TOP}")], cwd=ROOT, capture_output=True, text=True,
                             timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        return "hang", f"no end after {RUN_SECONDS} s"
    output = run.stdout + run.stderr
    open(os.path.join(folder, "run.log"), "w").write(output)
    failure = next((line for line in output.splitlines() if "BENCH FAIL" in line), "")
    if last_line(output) == "BENCH PASS" and not failure and run.returncode == 0:
        return "pass", ""
    return "fail", failure or f"last line '{last_line(output)}', exit {run.returncode}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", default="tests/mutants/core_regs.txt")
    parser.add_argument("--build", default="build/mutants-changed")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    started = time.time()

    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
    if not os.path.isfile(kit):
        stop(f"no kit cell models at {kit}")
    if shutil.which("verilator") is None:
        stop("verilator not found")
    mutants = read_list(arguments.list)
    source = open(TARGET).read()
    build = os.path.abspath(arguments.build)

    outcome, detail = build_and_run(os.path.join(build, "original"), source, kit)
    if outcome != "pass":
        stop(f"the unit bench does not pass on {TARGET} as it stands: {outcome} {detail}")
    print(f"original  pass  ({time.time() - started:.0f} s)")

    # mutants whose fragment is missing or repeated cannot run
    jobs = []
    for index, (original, replacement) in enumerate(mutants, 1):
        found = source.count(original)
        if found != 1:
            jobs.append((index, original, replacement, None, f"fragment found {found} times"))
            continue
        line = source[:source.index(original)].count("\n") + 1
        jobs.append((index, original, replacement, line, source.replace(original, replacement)))

    def judge(job):
        index, original, replacement, line, text = job
        if line is None:
            return "cannot run", text
        outcome, detail = build_and_run(os.path.join(build, f"{index:02d}"), text, kit)
        verdict = {"pass": "SURVIVED", "fail": "killed", "hang": "killed"}.get(outcome, "cannot run")
        return verdict, detail

    counts = {"killed": 0, "SURVIVED": 0, "cannot run": 0}
    with concurrent.futures.ThreadPoolExecutor(max_workers=WORKERS) as pool:
        for job, (verdict, detail) in zip(jobs, pool.map(judge, jobs)):
            index, original, replacement, line, _ = job
            counts[verdict] += 1
            place = f"line {line}" if line else "line ?"
            print(f"{index:2d}  {verdict:10s}  {place:8s}  {original}{SEPARATOR}{replacement}"
                  + (f"  [{detail[:100]}]" if detail else ""))

    print(f"{len(jobs)} mutants: {counts['killed']} killed, {counts['SURVIVED']} survived, "
          f"{counts['cannot run']} could not run ({time.time() - started:.0f} s)")
    if counts["killed"] != len(jobs):
        print("mutants_changed: FAIL")
        sys.exit(1)
    print("mutants_changed: PASS")


main()
