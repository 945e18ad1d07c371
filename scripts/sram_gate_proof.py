#!/usr/bin/env python3
# SRAM clock gate proofs

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

WRAPPERS = ("sram_256x32", "sram_512x32")
MODELS = ("tb/models/sram_macros.v", "tb/models/sky130_fd_sc_hd__sdlclkp_1.v", "tb/models/sky130_fd_sc_hd__mux2_1.v")
BENCHES = ("scripts/sram_gate_pair.sv", "scripts/sram_gate_proof.sv")
JOBS = {"sram_256x32": "sram_gate_proof.sby", "sram_512x32": "sram_gate_proof.sby"}
TIME_LIMIT = 3600  # s, past sby's own limit
passed = 0
failed = 0


def report(ok, text):
    global passed, failed
    if ok:
        passed += 1
        print(f"sram_gate_proof: pass {text}", flush=True)
    else:
        failed += 1
        print(f"sram_gate_proof: FAIL {text}", flush=True)


def git_show(release, path):
    return subprocess.run(["git", "show", f"{release}:{path}"], check=True, capture_output=True, text=True).stdout


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as file:
        file.write(text)


def rename(text, name, path):
    renamed, count = re.subn(rf"^module {name} \(", f"module {name}_release (", text, flags=re.M)
    if count != 1:
        raise RuntimeError(f"release file {path} has {count} module headers of {name}")
    return renamed


def prepare(out, wrapper_release, files):
    inputs = os.path.join(out, "inputs")
    shutil.rmtree(inputs, ignore_errors=True)

    # Take renamed copies of the reference wrappers and their clock gate
    for name in WRAPPERS:
        text = rename(git_show(wrapper_release, f"rtl/{name}.sv"), name, f"rtl/{name}.sv")
        text, count = re.subn(r"^(\s*)clock_gate u_", r"\1clock_gate_release u_", text, flags=re.M)
        print(f"sram_gate_proof: reference {name} of {wrapper_release}, {count} clock gates", flush=True)
        write(os.path.join(inputs, "wrappers", f"{name}_release.sv"), text)
    gate = rename(git_show(wrapper_release, "rtl/clock_gate.sv"), "clock_gate", "rtl/clock_gate.sv")
    write(os.path.join(inputs, "wrappers", "clock_gate_release.sv"), gate)

    # Copy the new sources, the models and the benches
    for path in files:
        write(os.path.join(inputs, "rtl", os.path.basename(path)), open(path).read())
    for path in MODELS:
        write(os.path.join(inputs, "models", os.path.basename(path)), open(path).read())
    for path in BENCHES:
        write(os.path.join(inputs, "scripts", os.path.basename(path)), open(path).read())
    for name in set(JOBS.values()):
        shutil.copy(os.path.join("scripts", name), os.path.join(out, name))

    # List the files of each read
    new = [f"rtl/{os.path.basename(path)}" for path in files]
    for name in WRAPPERS:
        if f"rtl/{name}.sv" not in new:
            raise RuntimeError(f"no {name}.sv among the new sources")
    models = [f"models/{os.path.basename(path)}" for path in MODELS]
    pair = [f"wrappers/{name}_release.sv" for name in WRAPPERS] + ["wrappers/clock_gate_release.sv"] \
        + [f"rtl/{name}.sv" for name in WRAPPERS] + ["rtl/clock_gate.sv", "scripts/sram_gate_pair.sv"] + models
    write(os.path.join(inputs, "pair.f"), "\n".join(pair) + "\n")
    print(f"sram_gate_proof: wrappers against {wrapper_release}, {len(files)} new files", flush=True)


def run(out, task):
    job = os.path.join(out, task)
    shutil.rmtree(job, ignore_errors=True)
    command = ["sby", "-f", "-d", task, JOBS[task]] + ([task] if task in WRAPPERS else [])
    start = time.time()
    with open(f"{job}.log", "w") as log:
        try:
            result = subprocess.run(command, cwd=out, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    seconds = time.time() - start
    text = open(f"{job}.log").read()
    status = open(os.path.join(job, "status")).read().split()[0] if os.path.exists(os.path.join(job, "status")) else "ERROR"

    # Name the failed assertions and the closing step of the induction
    failures = sorted(set(re.findall(r"failed assertion \S+?\.(\w+) at \S+ step (\d+)", text)))
    tries = re.findall(r"Trying induction in step (\d+)", text)
    depth = re.search(r"^depth (\d+)", open(os.path.join(out, JOBS[task])).read(), re.M).group(1)
    if status == "PASS" and code == 0 and "successful proof by k-induction" in text and tries:
        steps = int(depth) - int(tries[-1])
        report(True, f"{task}: k-induction closes over {steps} of {depth} steps, {seconds:.0f} s")
    elif status == "FAIL":
        where = ", ".join(f"{name} fails at step {step}" for name, step in failures)
        report(False, f"{task}: counterexample, {where or 'no assertion named'}, {seconds:.0f} s, see {job}.log")
    else:
        report(False, f"{task}: {status} (exit {code}), {seconds:.0f} s, see {job}.log")

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--wrapper-release", required=True)
    parser.add_argument("--tasks", nargs="+", required=True)
    parser.add_argument("--files", nargs="+", required=True)
    options = parser.parse_args()

    try:
        if shutil.which("sby") is None or shutil.which("yices-smt2") is None:
            raise RuntimeError("sby or yices-smt2 is not installed")
        unknown = [task for task in options.tasks if task not in JOBS]
        if unknown:
            raise RuntimeError(f"unknown tasks {' '.join(unknown)}")
        prepare(options.out, options.wrapper_release, options.files)
    except (OSError, RuntimeError, subprocess.CalledProcessError, KeyError, ValueError) as error:
        report(False, f"inputs: {error}")
    else:
        for task in options.tasks:
            print(f"sram_gate_proof: run {task}", flush=True)
            run(options.out, task)

    print(f"sram_gate_proof: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
