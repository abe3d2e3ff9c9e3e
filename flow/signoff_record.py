#!/usr/bin/env python3
import argparse
import datetime
import json
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(description="Write the record of a sign-off run and file it under runs/.")
parser.add_argument("--dir", required=True, help="sign-off output folder with one folder per seed")
parser.add_argument("--flow", required=True, help="place and route folder with one folder per seed")
parser.add_argument("--seeds", nargs="+", required=True)
parser.add_argument("--committed", required=True)
parser.add_argument("--command", required=True)
parser.add_argument("--runs", default="runs")
parser.add_argument("--build", default="build", help="build folder, named build/ in the record")
parser.add_argument("--floorplan", required=True)
args = parser.parse_args()

CHECKS = [("cdc", "Crossings synchronized and bounded", "crossings_summary.md"),
          ("io", "Interface budgets", "budget.md"),
          ("pll", "PLL settings", "pll.md"),
          ("dsp", "Multiplier registers against synthesis", "dsp.md"),
          ("png", "Placement picture", None)]
RESOURCES = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO")


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"signoff_record: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout.rstrip()


def read(path):
    try:
        with open(path) as handle:
            return handle.read().strip()
    except OSError:
        return None


def state(folder, step):
    code = read(os.path.join(folder, f"{step}.rc"))
    if code is None:
        return "not run"
    return "pass" if code == "0" else "FAIL"


# Tool versions can carry the compiler's install path, which is cut to its name.
def tool(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except OSError:
        return "not found"
    line = (result.stdout + result.stderr).strip().split("\n")[0]
    return re.sub(r"(?<![\w.~$-])/(?:[\w.+-]+/)+([\w.+-]+)", r"\1", line)


# A record names a file by its path in the repository or in the build folder.
def shown(path):
    full = os.path.realpath(path)
    build = os.path.realpath(args.build)
    if full == build or full.startswith(build + os.sep):
        return os.path.join("build", os.path.relpath(full, build))
    here = os.path.realpath(os.getcwd())
    if full.startswith(here + os.sep):
        return os.path.relpath(full, here)
    sys.exit(f"signoff_record: {path} lies outside the repository and the build folder")


def clock_name(clock):
    return re.sub(r"^\$glbnet\$", "", clock).replace("$TRELLIS_IO_IN", "")


# nextpnr prints a hold line only when some path violates hold, and the
# routed figures follow the last routing step of the log.
def seed_timing(seed):
    folder = os.path.join(args.flow, f"seed{seed}")
    log = read(os.path.join(folder, "nextpnr.log"))
    try:
        with open(os.path.join(folder, "report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError):
        return None
    if log is None or "Routing" not in log or not report.get("fmax"):
        return None
    routed = log[log.rfind("Routing"):]
    holds = sum(int(count) for count in re.findall(r"(\d+) Hold/min time violations", routed))
    return report["fmax"], holds, report.get("utilization", {})


commit = git("rev-parse", "HEAD")
short = git("rev-parse", "--short", "HEAD")
changed = git("status", "--porcelain", "--untracked-files=no")
pnr_state = read(os.path.join(args.flow, "commit"))
if pnr_state is None:
    sys.exit(f"signoff_record: {shown(args.flow)}/commit is missing, so the commit of the place and route is unknown")
pnr_commit, *pnr_changed = pnr_state.split("\n")
today = datetime.date.today().isoformat()
folders = {seed: os.path.join(args.dir, f"seed{seed}") for seed in args.seeds}
committed = folders[args.committed]
failed = []

# TIMING
timings = {seed: seed_timing(seed) for seed in args.seeds}
met = {seed: bool(timing) and timing[1] == 0 and
       all(figures["achieved"] >= figures["constraint"] for figures in timing[0].values())
       for seed, timing in timings.items()}
release_timing = met[args.committed] and any(met[seed] for seed in args.seeds if seed != args.committed)
if not release_timing:
    failed.append(("timing", None, "timing is not met on the committed seed and at least one other, "
                                   "see Fmax and hold"))
summary_state = state(args.dir, "timing")
if summary_state != "pass":
    failed.append(("timing_summary.py", args.dir, "timing"))

columns = " | ".join(f"seed {seed}" for seed in args.seeds)
timing_lines = ["## Fmax and hold", "", f"| Clock | Target (MHz) | {columns} |",
                "|---|---|" + "---|" * len(args.seeds)]
clocks = sorted({clock for timing in timings.values() if timing for clock in timing[0]})
for clock in clocks:
    target = next(timing[0][clock]["constraint"] for timing in timings.values() if timing and clock in timing[0])
    cells = []
    for timing in timings.values():
        if not timing or clock not in timing[0]:
            cells.append("missing")
        else:
            achieved = timing[0][clock]["achieved"]
            cells.append(f"{achieved:.2f}{'' if achieved >= target else ' FAIL'}")
    timing_lines.append(f"| {clock_name(clock)} | {target:.2f} | " + " | ".join(cells) + " |")
timing_lines.append("| hold violations | | " +
                    " | ".join(str(timing[1]) if timing else "missing" for timing in timings.values()) + " |")
timing_lines += ["", f"Timing is {'met' if release_timing else 'not met'} on the committed seed "
                     f"({args.committed}) and at least one other.", ""]
utilization = timings[args.committed][2] if timings[args.committed] else {}
timing_lines += ["## Utilization, seed " + args.committed, ""]
if utilization:
    timing_lines += ["| Resource | Used | Available |", "|---|---|---|"]
    timing_lines += [f"| {resource} | {utilization[resource]['used']} | {utilization[resource]['available']} |"
                     for resource in RESOURCES if resource in utilization]
else:
    timing_lines.append("No utilization was found in the report.")
timing_lines.append("")

# RESULT
result_lines = ["## Result", "", f"| Check | {columns} |", "|---|" + "---|" * len(args.seeds),
                "| Every clock and hold met | " + " | ".join("pass" if met[seed] else "FAIL"
                                                        for seed in args.seeds) + " |"]
for step, title, _ in CHECKS:
    cells = []
    for seed, folder in folders.items():
        result = state(folder, step)
        cells.append(result)
        if result != "pass":
            failed.append((f"{step}, seed {seed}", folder, step))
    result_lines.append(f"| {title} | " + " | ".join(cells) + " |")
result_lines += ["", f"timing_summary.py, which judges the committed seed and one other from the logs: "
                     f"{summary_state}.", ""]

# RECORD
lines = [f"# Sign-off run {today} at {pnr_commit}, floorplan {args.floorplan}", "",
         "Generated by flow/signoff_record.py.", "",
         f"Command `{args.command}` at commit {commit}, on the results of "
         f"`make pnr FLOORPLAN={args.floorplan}` at commit {pnr_commit} for seeds "
         f"{', '.join(args.seeds)} (committed seed {args.committed}).",
         f"Tools: {tool(['nextpnr-ecp5', '--version'])}; {tool(['yosys', '-V'])}.", ""]
if changed or pnr_changed:
    lines += ["The tracked files differed from the commit when this run was made, so it does not count "
              "for a release:", "", "```", *(pnr_changed + ([changed] if changed else [])), "```", ""]
lines += result_lines + timing_lines

# UNIT PATHS
summary = read(os.path.join(args.dir, "timing.md")) or ""
start = summary.find("Worst slack between units")
end = summary.find("Crossing delays", start)
lines += ["## Paths between units", ""]
if start < 0 or end < 0:
    lines.append("timing_summary.py wrote no unit paths.")
    failed.append(("unit paths", None, "not in timing.md"))
else:
    lines += [summary[start:end].strip(), ""]
for step, title, name in CHECKS:
    if name is not None:
        text = read(os.path.join(committed, name))
        lines += [f"## {title}, seed {args.committed}", "", text or "Not written.", ""]

# A seed that misses a clock is listed even when the release verdict passes.
misses = []
for seed, timing in timings.items():
    if timing is None:
        misses.append(f"Seed {seed} has no routed timing.")
        continue
    slow = [f"{clock_name(clock)} {figures['achieved']:.2f} MHz against {figures['constraint']:.2f}"
            for clock, figures in sorted(timing[0].items()) if figures["achieved"] < figures["constraint"]]
    if slow:
        misses.append(f"Seed {seed} misses {', '.join(slow)}.")
    if timing[1]:
        misses.append(f"Seed {seed} has {timing[1]} hold violations.")

lines += ["## Failed or not checked", ""]
if not failed and not misses:
    lines.append("Every check passed on every seed.")
for miss in misses:
    lines += [miss, ""]
for label, folder, log_name in failed:
    if folder is None:
        lines += [f"{label}: {log_name}.", ""]
        continue
    log = read(os.path.join(folder, f"{log_name}.log")) or "no log"
    tail = [line for line in log.split("\n") if line.strip()][-6:]
    lines += [f"{label}, last lines of {shown(os.path.join(folder, log_name + '.log'))}:", "", "```", *tail, "```", ""]
text = "\n".join(lines).rstrip() + "\n"

record = os.path.join(args.dir, "record.md")
with open(record, "w") as handle:
    handle.write(text)
destination = os.path.join(args.runs, f"{today}-{pnr_commit}-{args.floorplan}")
os.makedirs(destination, exist_ok=True)
shutil.copy(record, os.path.join(destination, "record.md"))
picture = os.path.join(committed, "placement.png")
if os.path.exists(picture):
    shutil.copy(picture, os.path.join(destination, "placement.png"))
print(f"signoff_record: {shown(record)}, filed in {destination}")
if failed:
    sys.exit(1)
