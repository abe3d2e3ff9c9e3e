#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import struct
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scenario  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
SELFTESTS = {
    "selftest_phy": ["selftest/phy_selftest.sv", "rgmii_phy.sv"],
    "selftest_sdram": ["selftest/sdram_selftest.sv", "sdram_model.sv"],
    "selftest_lvds": ["selftest/lvds_selftest.sv", "lvds_receiver.sv", "../prims/ODDR71B.v", "../prims/CLKDIVF.v"],
    "selftest_mdio": ["selftest/mdio_selftest.sv", "mdio_phy.sv"],
}


# The SDRAM model's output timing depends on how the simulator orders delayed
# assignments, so its self-check also runs in Verilator.
VERILATOR_SELFTESTS = {"selftest_sdram_verilator": ("sdram_selftest", SELFTESTS["selftest_sdram"])}


def run_verilator_selftest(name, out):
    top, sources = VERILATOR_SELFTESTS[name]
    directory = os.path.join(out, name)
    os.makedirs(directory, exist_ok=True)
    log_path = os.path.join(directory, "sim.log")
    with open(log_path, "w") as log:
        build = ["verilator", "--binary", "--timing", "--top-module", top, "--timescale", "1ns/1ps", "-Wno-fatal",
                 "-Wno-lint", "-Wno-style", "--build-jobs", "1", "--Mdir", os.path.join(directory, "obj")]
        if subprocess.run(build + [os.path.join(HERE, path) for path in sources], stdout=log,
                          stderr=subprocess.STDOUT).returncode:
            return False, "does not build, see " + log_path, {}
        try:
            subprocess.run([os.path.join(directory, "obj", "V" + top)], stdout=log, stderr=subprocess.STDOUT,
                           timeout=300)
        except subprocess.TimeoutExpired:
            return False, "timed out", {}
    passed = f"{top}: PASS" in open(log_path).read()
    return passed, "" if passed else "see " + log_path, {}


def run_checker_selftest():
    failures = scenario.checker_selftest()
    return not failures, "; ".join(failures), {}


def run_selftest(name, out):
    directory = os.path.join(out, name)
    os.makedirs(directory, exist_ok=True)
    sources = [os.path.join(HERE, path) for path in SELFTESTS[name]]
    binary = os.path.join(directory, "sim.vvp")
    log_path = os.path.join(directory, "sim.log")
    with open(log_path, "w") as log:
        if subprocess.run(["iverilog", "-g2012", "-o", binary] + sources, stdout=log, stderr=subprocess.STDOUT).returncode:
            return False, "does not compile", {}
        if name == "selftest_phy":
            frames = [scenario.ethernet_frame(scenario.register_message(1, [(0, 1)] * n, True)) for n in (3, 20, 100)]
            with open(os.path.join(directory, "frames.bin"), "wb") as out_file:
                for frame in frames:
                    out_file.write(struct.pack("<H", len(frame)) + frame)
        arguments = ["vvp", "-n", binary, f"+frames={directory}/frames.bin", f"+out={directory}"]
        try:
            subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT, timeout=300)
        except subprocess.TimeoutExpired:
            return False, "timed out", {}
    text = open(log_path).read()
    passed = f"{name[9:]}_selftest: PASS" in text
    return passed, "" if passed else "see " + log_path, {}


def run_scenario(path, args):
    name = os.path.basename(path)[:-4]
    directory = os.path.join(args.out, name)
    if os.path.exists(directory):
        subprocess.run(["rm", "-rf", directory])
    os.makedirs(directory)
    try:
        compiler = scenario.Compiler(path, directory, args.cases, args.cache, args.model_tool, args.mode)
        compiler.compile()
        compiler.write()
    except scenario.ScenarioError as error:
        return False, f"scenario does not compile: {error}", {}
    expect = json.load(open(os.path.join(directory, "expect.json")))
    if not os.path.exists(args.sim):
        return False, f"no simulator {args.sim}", {}
    started = time.time()
    with open(os.path.join(directory, "sim.log"), "w") as log:
        try:
            subprocess.run([args.sim, f"+scenario={directory}", f"+limit_us={expect['limit_us']}"],
                           stdout=log, stderr=subprocess.STDOUT, timeout=args.wall_limit)
        except subprocess.TimeoutExpired:
            return False, f"wall-clock limit of {args.wall_limit} s", {}
    wall = time.time() - started
    misses, notes, figures = scenario.check(directory)
    figures["wall_s"] = round(wall, 1)
    with open(os.path.join(directory, "check.txt"), "w") as out:
        for note in notes:
            out.write(f"note: {note}\n")
        for miss in misses:
            out.write(f"miss: {miss}\n")
    if misses:
        more = f" (+{len(misses) - 1} more, see {directory}/check.txt)" if len(misses) > 1 else ""
        return False, misses[0] + more, figures
    return True, "", figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scenarios", nargs="*")
    parser.add_argument("--sim", default="build/tbtop/bit/obj/Vtb_top")
    parser.add_argument("--out", default="build/tbtop/runs")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--cache", default="build/tbtop/cases")
    parser.add_argument("--model-tool", default="build/model/d2db_case")
    parser.add_argument("--mode", default="bit", choices=["bit", "fast"])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--wall-limit", type=int, default=1200)
    parser.add_argument("--selftests", action="store_true")
    parser.add_argument("--results")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    tests = []
    if args.selftests:
        tests += [(name, lambda name=name: run_selftest(name, args.out)) for name in SELFTESTS]
        tests.append(("selftest_checker", run_checker_selftest))
        tests += [(name, lambda name=name: run_verilator_selftest(name, args.out)) for name in VERILATOR_SELFTESTS]
    # The scenarios start longest first, by their limit of simulated time, so
    # that the longest does not wait for a free job behind shorter ones.
    for path in sorted(args.scenarios, key=lambda path: -scenario.limit_of(path)):
        name = os.path.basename(path)[:-4]
        tests.append((name, lambda path=path: run_scenario(path, args)))
    if not tests:
        sys.exit("run: nothing to run")

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(job): name for name, job in tests}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            try:
                passed, reason, figures = future.result()
            except Exception as error:  # a crash of the harness is a failure of the test
                passed, reason, figures = False, f"harness error: {error!r}", {}
            results[name] = (passed, reason, figures)
            print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + reason if reason else ''}", flush=True)

    if args.results:
        with open(args.results, "w") as out:
            for name, _ in tests:
                passed, reason, figures = results[name]
                shown = " ".join(f"{key}={value:.3f}" if isinstance(value, float) else f"{key}={value}"
                                 for key, value in sorted(figures.items()))
                out.write(f"{name} {'PASS' if passed else 'FAIL'} {shown} {reason}\n")
    failed = sum(1 for passed, _, _ in results.values() if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
