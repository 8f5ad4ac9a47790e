#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from flat_netlist import ROOT, Broken, cell_models, macro_instances, macro_models, netlist_paths, read_flat

BENCH_TESTS = ("bist", "bist_fault")
RANDOM_START = ["+verilator+rand+reset+2", "+verilator+seed+1"]
VERILATE_LIMIT_S = 1800
BUILD_LIMIT_S = 3600
RUN_LIMIT_S = 3600
THREADS = 1
BUILD_JOBS = 2
# Runs are separate processes with logs of their own, so several go side by side.
RUN_JOBS = int(os.environ.get("FLAT_SIM_JOBS", "4"))
VERILATOR_FLAGS = ["--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps", "--top-module", "dlu_tb",
                   "--prefix", "Vbench", "-o", "bench", "--threads", str(THREADS), "--verilate-jobs", str(BUILD_JOBS),
                   "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "1000",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
                   "-Wno-ZERODLY", "-Wno-SPECIFYIGN"]


# BIST_FAIL BITS
# Bit 4p + b is bank b of partition p, bit 16 the directory and bit 17 the reorder buffer.
def fail_bits():
    bits = {}
    for partition in range(4):
        for bank in range(4):
            bits[f"u_walk{partition}.u_bank{bank}.u_macro"] = (4 * partition + bank, 128)
    bits["u_directory.u_macro"] = (16, 64)
    bits["u_rob_ram.u_macro"] = (17, 64)
    return bits


def path_matches(path, target):
    """The macro models' rule: the levels of the target are found in order in the instance path."""
    start = 0
    for level in target.split("."):
        found = path.find(level, start)
        if found < 0:
            return False
        start = found + len(level)
    return True


def expected_fail(plusargs, bits):
    """The BIST_FAIL word that a bist_fault run must read: the stuck bit's macros and the coupled node macros."""
    values = dict(re.findall(r"\+(\w+)=(\S+)", plusargs))
    if "stuck_macro" not in values or "stuck_bit" not in values:
        raise Broken(f"run '{plusargs}' names no stuck macro and bit")
    word = 0
    for path, (bit, width) in bits.items():
        if path_matches(path, values["stuck_macro"]) and int(values["stuck_bit"]) < width:
            word |= 1 << bit
    if "couple_macro" in values:
        for path, (bit, width) in bits.items():
            if bit < 16 and path_matches(path, values["couple_macro"]):
                word |= 1 << bit
    if not word:
        raise Broken(f"run '{plusargs}' faults no macro")
    return word


# RUNS
def bench_runs(sweep):
    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    runs = [entry for entry in design["bench"]["plusargs"]
            if re.search(r"\+test=(\S+)", entry) and re.search(r"\+test=(\S+)", entry).group(1) in BENCH_TESTS]
    if not any("+test=bist " in f"{entry} " for entry in runs) or not any("+test=bist_fault" in entry for entry in runs):
        raise Broken("design.json lists no bist run or no bist_fault run")
    if sweep:
        for index, path in enumerate(fail_bits()):
            width = fail_bits()[path][1]
            macro = path.rsplit(".", 1)[0]
            runs.append(f"+test=bist_fault +stuck_macro={macro} +stuck_bit={(37 * index + 11) % width} "
                        f"+stuck_value={index % 2}")
    return runs, period


def run_name(plusargs):
    return ",".join(item.lstrip("+") for item in plusargs.split())[:100]


def judge(log_text, plusargs, bits):
    """Problems with one run's log; none when the bench passed and said what this run must show."""
    problems = []
    lines = log_text.splitlines()
    bench_lines = [line for line in lines if line.strip() and not line.startswith("- ")]
    for line in lines:
        if re.match(r"(ERROR|BENCH FAIL|%Error|%Fatal|%Warning)", line) or "Assertion failed" in line:
            problems.append(line.strip())
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        problems.append(f"last line of the bench is {bench_lines[-1].strip() if bench_lines else 'missing'!r}, "
                        "not BENCH PASS")
    if not any("Verilog $finish" in line for line in lines):
        problems.append("the run did not reach $finish")
    # The bench compares BIST_FAIL, STATUS and the TAP with the word it prints here, and that word must set
    # exactly the faulted macros' bits.
    if "+test=bist_fault" in plusargs:
        word = expected_fail(plusargs, bits)
        flagged = re.search(r"bist_fault: \S+ bit \d+ flagged as BIST_FAIL ([0-9a-fA-F]+)", log_text)
        if not flagged:
            problems.append("no line 'bist_fault: ... flagged as BIST_FAIL' in the log")
        elif int(flagged.group(1), 16) != word:
            problems.append(f"the bench checked BIST_FAIL against {flagged.group(1)}, the faulted macros give {word:05x}")
    else:
        if not re.search(r"NOTE .*bist after power-up: req_ready closed for \d+ cycles", log_text):
            problems.append("no line 'bist after power-up: req_ready closed' in the log")
        if not re.search(r"NOTE .*bist: \d+ results checked", log_text):
            problems.append("no line 'bist: N results checked' in the log")
    return problems


# BUILD
# A build takes about 20 minutes, so one made from identical files and flags is used again.
def build(folder, files):
    folder.mkdir(parents=True, exist_ok=True)
    objects = folder / "obj"
    command = ["verilator"] + VERILATOR_FLAGS + ["--Mdir", str(objects)] + [str(path) for path in files]
    digest = hashlib.sha256(shlex.join(command).encode())
    for path in files:
        digest.update(Path(path).read_bytes())
    stamp = folder / "build.sha256"
    if (objects / "bench").is_file() and stamp.is_file() and stamp.read_text().strip() == digest.hexdigest():
        return objects / "bench", None
    stamp.unlink(missing_ok=True)
    (folder / "verilate.cmd").write_text(shlex.join(command) + "\n")
    started = time.monotonic()
    with open(folder / "verilate.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=VERILATE_LIMIT_S).returncode:
            raise Broken(f"verilator failed, see {folder / 'verilate.log'}")
    make = ["make", "-s", "-C", str(objects), "-f", "Vbench.mk", f"-j{BUILD_JOBS}", "OPT_FAST=-O1", "OPT_GLOBAL=-O1",
            "OBJCACHE="]
    with open(folder / "make.log", "w") as log:
        if subprocess.run(make, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_LIMIT_S).returncode:
            raise Broken(f"the C++ build failed, see {folder / 'make.log'}")
    stamp.write_text(digest.hexdigest() + "\n")
    return objects / "bench", time.monotonic() - started


# Line buffering lets a long run be followed in its log.
def simulate(binary, folder, plusargs, period):
    arguments = ["stdbuf", "-oL", str(binary)] + RANDOM_START + plusargs.split() + [f"+period_ns={period:g}"]
    name = run_name(plusargs)
    (folder / f"run.{name}.cmd").write_text(f"cd {ROOT} && {shlex.join(arguments)}\n")
    started = time.monotonic()
    with open(folder / f"run.{name}.log", "w") as log:
        returncode = subprocess.run(arguments, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=RUN_LIMIT_S).returncode
    return returncode, (folder / f"run.{name}.log").read_text(errors="replace"), time.monotonic() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", action="append", default=[], help="a macro model that replaces the bench's of its name")
    parser.add_argument("--sweep", action="store_true", help="also a bist_fault run for each macro alone")
    parser.add_argument("--only", help="runs whose plusargs match this regular expression")
    arguments = parser.parse_args()
    top_netlist, walk_netlist = netlist_paths()
    folder = Path(os.environ.get("CHECK_OUT", ROOT / "build/checks")) / "flat_bist"
    failures = []
    passed = 0
    try:
        walk_modules, modules = read_flat(top_netlist, walk_netlist)
        bits = fail_bits()
        found = sorted(path for path, _ in macro_instances(modules))
        if found != sorted(bits):
            raise Broken(f"macros in the netlists {found} are not the 18 of BIST_FAIL")
        runs, period = bench_runs(arguments.sweep)
        if arguments.only:
            runs = [entry for entry in runs if re.search(arguments.only, entry)]
            if not runs:
                raise Broken(f"no run matches {arguments.only!r}")
        for entry in runs:
            if "+test=bist_fault" in entry:
                expected_fail(entry, bits)
        models = macro_models(arguments.model)
        files = cell_models(folder / "cells") + models + [walk_netlist, top_netlist, ROOT / "tb/dlu_tb.sv"]
        print(f"netlists: {top_netlist} with {walk_netlist} for {', '.join(sorted(walk_modules))} at u_walk0..3; "
              f"18 macros found")
        print(f"macro models: {', '.join(str(path) for path in models)}")
        binary, seconds = build(folder, files)
        if seconds is None:
            print(f"build {binary} reused: same files and flags (Verilator, {THREADS} simulation thread)")
        else:
            print(f"built in {seconds:.0f} s (Verilator, {BUILD_JOBS} build jobs, {THREADS} simulation thread)")
        with ThreadPoolExecutor(max_workers=RUN_JOBS) as pool:
            results = list(pool.map(lambda entry: simulate(binary, folder, entry, period), runs))
        print(f"{len(runs)} runs, {RUN_JOBS} side by side")
        for entry, (returncode, log_text, seconds) in zip(runs, results):
            problems = judge(log_text, entry, bits)
            if returncode:
                problems.insert(0, f"exit status {returncode}")
            notes = [line.split(": ", 1)[1] for line in log_text.splitlines()
                     if line.startswith("NOTE") and ("BIST_FAIL" in line or "power-up" in line)]
            if problems:
                failures.append(f"{entry}: {problems[0]}")
                print(f"FAIL {entry} ({seconds:.0f} s): {problems[0]}")
                for problem in problems[1:8]:
                    print(f"     {problem}")
            else:
                passed += 1
                print(f"PASS {entry} ({seconds:.0f} s): {'; '.join(notes)}")
    except (OSError, Broken, subprocess.TimeoutExpired, KeyError, ValueError) as error:
        failures.append(f"could not run: {error}")
        print(f"FAIL could not run: {error}")
    if failures:
        print(f"FLAT BIST FAIL ({len(failures)} problems, {passed} runs passed)")
        return 1
    print(f"FLAT BIST PASS ({passed} runs on the final netlists of both levels)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
