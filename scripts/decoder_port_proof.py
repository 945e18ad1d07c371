#!/usr/bin/env python3
# Decoder port proof

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

TIME_LIMIT = 1800  # s
JOB = "decoder_port_proof.sby"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--package", required=True)
    options = parser.parse_args()
    passed = failed = 0

    try:
        if shutil.which("sby") is None or shutil.which("yices-smt2") is None:
            raise RuntimeError("sby or yices-smt2 is not installed")

        # Take release 1.1's port under another name
        inputs = os.path.join(options.out, "inputs")
        shutil.rmtree(inputs, ignore_errors=True)
        os.makedirs(inputs)
        text = subprocess.run(["git", "show", f"{options.release}:rtl/decoder_port.sv"], check=True,
                              capture_output=True, text=True).stdout
        text, count = re.subn(r"^module decoder_port$", "module decoder_port_release", text, flags=re.M)
        if count != 1:
            raise RuntimeError(f"release decoder_port.sv has {count} module headers")
        with open(os.path.join(inputs, "decoder_port_release.sv"), "w") as file:
            file.write(text)

        # Copy the new port, the package and the benches
        for path in (options.source, options.package, "scripts/decoder_port_pair.sv", "scripts/decoder_port_proof.sv"):
            shutil.copy(path, inputs)
        with open(os.path.join(inputs, "pair.f"), "w") as file:
            names = [os.path.basename(options.package), "decoder_port_release.sv", os.path.basename(options.source),
                     "decoder_port_pair.sv"]
            file.write("".join(f"{name}\n" for name in names))
        shutil.copy(os.path.join("scripts", JOB), options.out)
        print(f"decoder_port_proof: {options.source} against rtl/decoder_port.sv of {options.release}", flush=True)
    except (OSError, RuntimeError, subprocess.CalledProcessError) as error:
        print(f"decoder_port_proof: FAIL inputs: {error}", flush=True)
        failed += 1
    else:
        # Run the proof
        job = os.path.join(options.out, "decoder_port")
        shutil.rmtree(job, ignore_errors=True)
        start = time.time()
        with open(f"{job}.log", "w") as log:
            try:
                code = subprocess.run(["sby", "-f", "-d", "decoder_port", JOB], cwd=options.out, stdout=log,
                                      stderr=subprocess.STDOUT, timeout=TIME_LIMIT).returncode
            except subprocess.TimeoutExpired:
                code = "time-out"
        seconds = time.time() - start
        text = open(f"{job}.log").read()
        status_path = os.path.join(job, "status")
        status = open(status_path).read().split()[0] if os.path.exists(status_path) else "ERROR"

        # Judge only a decided induction
        failures = sorted(set(re.findall(r"failed assertion \S+?\.(\w+) at \S+ step (\d+)", text)))
        tries = re.findall(r"Trying induction in step (\d+)", text)
        if status == "PASS" and code == 0 and "successful proof by k-induction" in text and tries:
            print(f"decoder_port_proof: pass decoder_port: k-induction closes, {seconds:.0f} s", flush=True)
            passed += 1
        elif status == "FAIL":
            where = ", ".join(f"{name} fails at step {step}" for name, step in failures)
            print(f"decoder_port_proof: FAIL decoder_port: counterexample, {where or 'no assertion named'}, "
                  f"{seconds:.0f} s, see {job}.log", flush=True)
            failed += 1
        else:
            print(f"decoder_port_proof: FAIL decoder_port: {status} (exit {code}), {seconds:.0f} s, see {job}.log",
                  flush=True)
            failed += 1

    print(f"decoder_port_proof: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
