#!/usr/bin/env python3
import concurrent.futures
import os
import subprocess
import sys
import time

# A check listed here starts only after the checks it names have passed.
AFTER = {"pack": ["synth"], "signoff": ["pnr"]}
# The protocol models have a time limit and are checked for it, so when they
# are among the checks every other check but the long simulations waits until
# they have finished, pass or fail, and the models run on a machine that is
# not yet full.
FIRST = {"model": ["tb-top-full"]}

build = os.environ.get("BUILD", "build")
targets = sys.argv[1:]
label = "ci"
if targets[:1] == ["--label"] and len(targets) > 1:
    label, targets = targets[1], targets[2:]
if not targets:
    sys.exit("run_checks: no checks given")
os.makedirs(os.path.join(build, label), exist_ok=True)
results = {}


def run(target):
    for first, beside in FIRST.items():
        if first in targets and target != first and target not in beside:
            while first not in results:
                time.sleep(1)
    for needed in AFTER.get(target, []):
        if needed in targets:
            while needed not in results:
                time.sleep(1)
            if not results[needed]:
                print(f"run_checks: {target} not run because {needed} failed", flush=True)
                return target, False
    log_path = os.path.join(build, label, f"{target}.log")
    start = time.time()
    with open(log_path, "w") as log:
        code = subprocess.run(["make", "--no-print-directory", f"BUILD={build}", target],
                              stdout=log, stderr=subprocess.STDOUT).returncode
    elapsed = time.time() - start
    with open(log_path) as log:
        tail = log.read().strip().split("\n")[-12:]
    state = "passed" if code == 0 else "FAILED"
    print(f"run_checks: {target} {state} in {elapsed:.0f} s", flush=True)
    for line in tail:
        print(f"    {line}", flush=True)
    return target, code == 0


with concurrent.futures.ThreadPoolExecutor(max_workers=len(targets)) as pool:
    futures = [pool.submit(run, target) for target in targets]
    for future in concurrent.futures.as_completed(futures):
        target, passed = future.result()
        results[target] = passed

failed = [target for target, passed in results.items() if not passed]
if failed:
    print("run_checks: failed: " + " ".join(sorted(failed)))
print(f"{label}: {len(results) - len(failed)} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
