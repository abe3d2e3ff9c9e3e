#!/usr/bin/env python3
"""Generate, compile and run the Murphi models with rumur, and judge each run."""

import argparse
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

RUMUR_THREADS = 2
TIME_LIMIT = 300


def apply_settings(text, settings):
    for setting in settings:
        name, value = setting.split("=", 1)
        pattern = re.compile(r"^(\s*" + re.escape(name) + r"\s*:\s*)[^;]+;", re.MULTILINE)
        text, count = pattern.subn(lambda match: match.group(1) + value + ";", text)
        if count != 1:
            raise SystemExit(f"run.py: constant {name} is not declared once in the model")
    return text


def print_trace(error):
    for element in error:
        if element.tag == "transition":
            print(f"    -> {element.text}")
        elif element.tag == "state":
            changes = [f"{part.get('name')}={part.get('value')}" for part in element
                       if part.tag == "state_component" and part.get("value") != "Undefined"]
            print("       " + " ".join(changes))


def error_trace(root):
    return "".join(ElementTree.tostring(error, encoding="unicode") for error in root.findall("error"))


def run_model(model, build, settings, show_trace, expected_error, time_limit, threads, repeat):
    name = model.stem
    build = build / "-".join(["run", name] + [setting.replace("=", "-") for setting in settings])
    build.mkdir(parents=True, exist_ok=True)
    source = build / f"{name}.m"
    program = build / name
    source.write_text(apply_settings(model.read_text(), settings))

    subprocess.run(["rumur", "--quiet", "--threads", str(threads),
                    "--output-format", "machine-readable", "--counterexample-trace", "diff",
                    str(source), "--output", str(build / f"{name}.c")], check=True)
    subprocess.run(["gcc", "-O2", "-mcx16", "-o", str(program), str(build / f"{name}.c"),
                    "-lpthread"], check=True)

    # REPEATED RUNS
    # Every run must stop at the same first error with the same trace.
    traces = []
    for attempt in range(1, repeat + 1):
        started = time.monotonic()
        try:
            result = subprocess.run([str(program)], capture_output=True, text=True,
                                    timeout=time_limit)
        except subprocess.TimeoutExpired:
            print(f"{name}: FAIL, no result within {time_limit} s")
            return False
        elapsed = time.monotonic() - started
        output = build / (f"{name}.xml" if attempt == 1 else f"{name}-{attempt}.xml")
        output.write_text(result.stdout)

        try:
            root = ElementTree.fromstring(result.stdout)
        except ElementTree.ParseError as problem:
            print(f"{name}: FAIL, output not parsed ({problem}), exit code {result.returncode}")
            return False
        traces.append(error_trace(root))
        if attempt == 1:
            first = (result, root, elapsed)
        elif traces[-1] != traces[0]:
            print(f"{name}: FAIL, run {attempt} found another first error or trace than run 1 "
                  f"(compare {build / f'{name}.xml'} and {output})")
            return False
    if repeat > 1:
        print(f"{name}: {repeat} runs with {threads} thread{'s' if threads > 1 else ''}, "
              f"identical error traces ({len(traces[0])} characters)")
    result, root, elapsed = first

    summary = root.find("summary")
    if summary is None:
        print(f"{name}: FAIL, no summary in the output, exit code {result.returncode}")
        return False

    states = int(summary.get("states"))
    rules = int(summary.get("rules_fired"))
    errors = int(summary.get("errors"))
    errors_found = root.findall("error")
    for error in errors_found:
        message = error.findtext("message")
        print(f"{name}: error: {message}")
        if show_trace:
            print_trace(error)

    if expected_error is None:
        passed = errors == 0 and not errors_found and result.returncode == 0
    else:
        messages = [error.findtext("message") or "" for error in errors_found]
        passed = result.returncode != 0 and any(expected_error in text for text in messages)
    verdict = "pass" if passed else "FAIL"
    variant = f" with {' '.join(settings)}" if settings else ""
    expectation = f", expecting \"{expected_error}\"" if expected_error else ""
    print(f"{name}{variant}: {verdict}{expectation}, {states} states, {rules} rules fired, "
          f"{elapsed:.1f} s, exit code {result.returncode}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", nargs="+", type=Path)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--set", dest="settings", action="append", default=[],
                        metavar="NAME=VALUE", help="override a constant of the model")
    parser.add_argument("--trace", action="store_true", help="print the counterexample")
    parser.add_argument("--time-limit", type=float, default=TIME_LIMIT, metavar="SECONDS")
    parser.add_argument("--expect-error", metavar="TEXT",
                        help="pass only if the model reports an error containing TEXT")
    parser.add_argument("--threads", type=int, metavar="N",
                        help=f"verifier threads, 1 with --expect-error and {RUMUR_THREADS} otherwise")
    parser.add_argument("--repeat", type=int, default=1, metavar="N",
                        help="run the verifier N times and require identical error traces")
    arguments = parser.parse_args()
    threads = arguments.threads or (1 if arguments.expect_error else RUMUR_THREADS)

    for tool in ("rumur", "gcc"):
        if shutil.which(tool) is None:
            sys.exit(f"run.py: {tool} is not installed")
    results = [run_model(model, arguments.build, arguments.settings, arguments.trace,
                         arguments.expect_error, arguments.time_limit, threads, arguments.repeat)
               for model in arguments.models]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
