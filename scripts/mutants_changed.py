#!/usr/bin/env python3
# usage: scripts/mutants_changed.py [--list FILE] [--build DIR]   (default tests/mutants/core_regs.txt, build/mutants-changed)
# Each line of the list is a fragment of the target RTL, " ==> " and its replacement. Without settings the target
# is rtl/core_regs.sv and the bench tb/core_regs_tb.sv. A "target FILE" line starts a group of mutants of another
# module, and the "sources", "bench", "top" and "kit" lines after it name its RTL, its bench and the kit models.
# Every mutant is built in its own copy of the RTL under DIR and run on its unit bench, four at a time.
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SEPARATOR = " ==> "
SETTINGS = ("target", "sources", "bench", "top", "kit")
CELLS = "stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
WORKERS = 4
BUILD_SECONDS = 600
RUN_SECONDS = 60


class Group:
    def __init__(self, target, sources=(), bench=(), top="", named=True):
        self.target = target
        self.sources = list(sources)
        self.bench = list(bench)
        self.top = top
        self.kit = [CELLS]
        self.named = named
        self.mutants = []


def register_block():
    return Group("rtl/core_regs.sv", ["rtl/core_regs.sv", "rtl/clock_gate.sv"],
                 ["tb/pca_registers_pkg.sv", "tb/core_regs_tb.sv"], "core_regs_tb", named=False)


def stop(message):
    print(f"mutants_changed: FAIL {message}")
    sys.exit(1)


def read_list(path):
    groups = []
    group = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        word, _, value = line.strip().partition(" ")
        if SEPARATOR not in line and word in SETTINGS:
            if not value.strip():
                stop(f"{path}:{number}: '{word}' names nothing")
            if word == "target":
                group = Group(value.strip())
                groups.append(group)
            elif group is None or not group.named:
                stop(f"{path}:{number}: '{word}' before any 'target' line")
            elif group.mutants:
                stop(f"{path}:{number}: '{word}' after the first mutant of {group.target}")
            elif word == "top":
                group.top = value.strip()
            else:
                setattr(group, word, value.split())
            continue
        if line.count(SEPARATOR) != 1:
            stop(f"{path}:{number}: no single '{SEPARATOR.strip()}' in: {line}")
        original, replacement = (part.strip() for part in line.split(SEPARATOR))
        if not original or original == replacement:
            stop(f"{path}:{number}: the replacement changes nothing: {line}")
        if group is None:
            group = register_block()
            groups.append(group)
        group.mutants.append((original, replacement))

    if not any(group.mutants for group in groups):
        stop(f"{path} holds no mutant")
    for group in groups:
        if not group.mutants:
            stop(f"{path}: no mutant of {group.target}")
        if not group.sources or not group.bench or not group.top:
            stop(f"{path}: {group.target} needs 'sources', 'bench' and 'top' lines")
        if group.target not in group.sources:
            stop(f"{path}: {group.target} is not among its own sources")
        for name in [group.target] + group.sources + group.bench:
            if not os.path.isfile(name):
                stop(f"{path}: no file {name}")
    return groups


def is_memory(name):
    stem = os.path.splitext(os.path.basename(name))[0]
    liberty = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM", f"{stem}.lib")
    return os.path.isfile(liberty) and re.search(r"^\s*memory\s*\(", open(liberty).read(), re.M) is not None


# The kit SRAM models OR new data into the stored word, so a copy with a plain write is built against.
# An SRAM model is known by the memory group of the kit's Liberty file of the same name, not by the
# design file, because a list names the wrappers of its own benches.
def kit_models(names, folder):
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog")
    models = []
    for name in names:
        path = os.path.join(kit, name)
        if not os.path.isfile(path):
            stop(f"no kit model at {path}")
        if is_memory(name):
            text = open(path).read().replace("(wd_in) | (mem[addr_in])", "(wd_in)")
            if "mem[addr_in] <= (wd_in);" not in text:
                stop(f"cannot correct the write of {path}")
            os.makedirs(folder, exist_ok=True)
            path = os.path.join(folder, os.path.basename(name))
            open(path, "w").write(text)
        models.append(path)
    return models


def last_line(text):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    return lines[-1] if lines else ""


def build_and_run(folder, group, source, kit):
    """Returns (outcome, detail), the outcome one of pass, fail, hang and build error."""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "rtl"))
    files = []
    for name in group.sources:
        copy = os.path.join(folder, name)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        if name == group.target:
            open(copy, "w").write(source)
        else:
            shutil.copyfile(os.path.join(ROOT, name), copy)
        files.append(copy)

    # one compile job each, since four mutants build at once
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "-j", "1", "--timescale", "1ns/1ps", "--top-module", group.top, "-Mdir", os.path.join(folder, "obj")] \
        + files + [os.path.join(ROOT, name) for name in group.bench] + kit
    with open(os.path.join(folder, "build.log"), "w") as log:
        try:
            built = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
        except subprocess.TimeoutExpired:
            return "build error", f"no binary after {BUILD_SECONDS} s"
    if built.returncode != 0:
        return "build error", f"see {os.path.join(folder, 'build.log')}"

    try:
        run = subprocess.run([os.path.join(folder, "obj", f"V{group.top}")], cwd=ROOT, capture_output=True, text=True,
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

    if shutil.which("verilator") is None:
        stop("verilator not found")
    groups = read_list(arguments.list)
    build = os.path.abspath(arguments.build)
    for group in groups:
        group.kit_files = kit_models(group.kit, os.path.join(build, "kit"))
        group.source = open(group.target).read()
        stem = os.path.splitext(os.path.basename(group.target))[0]
        group.original_folder = os.path.join(build, f"{stem}-original" if group.named else "original")

    # every bench must pass on the RTL as it stands before any mutant counts
    with concurrent.futures.ThreadPoolExecutor(max_workers=WORKERS) as pool:
        outcomes = list(pool.map(lambda group: build_and_run(group.original_folder, group, group.source,
                                                             group.kit_files), groups))
    for group, (outcome, detail) in zip(groups, outcomes):
        if outcome != "pass":
            stop(f"the unit bench does not pass on {group.target} as it stands: {outcome} {detail}")
        print(f"original  pass  " + (f"{group.top}  " if group.named else "") + f"({time.time() - started:.0f} s)")

    # mutants whose fragment is missing or repeated cannot run
    jobs = []
    for group in groups:
        for original, replacement in group.mutants:
            index = len(jobs) + 1
            found = group.source.count(original)
            if found != 1:
                jobs.append((index, group, original, replacement, None, f"fragment found {found} times"))
                continue
            line = group.source[:group.source.index(original)].count("\n") + 1
            jobs.append((index, group, original, replacement, line, group.source.replace(original, replacement)))

    def judge(job):
        index, group, original, replacement, line, text = job
        if line is None:
            return "cannot run", text
        outcome, detail = build_and_run(os.path.join(build, f"{index:02d}"), group, text, group.kit_files)
        verdict = {"pass": "SURVIVED", "fail": "killed", "hang": "killed"}.get(outcome, "cannot run")
        return verdict, detail

    def place(job):
        index, group, original, replacement, line, _ = job
        where = str(line) if line else "?"
        return f"{os.path.basename(group.target)}:{where}" if group.named else f"line {where}"

    width = max(8, max(len(place(job)) for job in jobs))
    counts = {"killed": 0, "SURVIVED": 0, "cannot run": 0}
    with concurrent.futures.ThreadPoolExecutor(max_workers=WORKERS) as pool:
        for job, (verdict, detail) in zip(jobs, pool.map(judge, jobs)):
            index, group, original, replacement, line, _ = job
            counts[verdict] += 1
            print(f"{index:2d}  {verdict:10s}  {place(job):{width}s}  {original}{SEPARATOR}{replacement}"
                  + (f"  [{detail[:100]}]" if detail else ""))

    print(f"{len(jobs)} mutants: {counts['killed']} killed, {counts['SURVIVED']} survived, "
          f"{counts['cannot run']} could not run ({time.time() - started:.0f} s)")
    if counts["killed"] != len(jobs):
        print("mutants_changed: FAIL")
        sys.exit(1)
    print("mutants_changed: PASS")


main()
