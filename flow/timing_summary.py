#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from units import LANES, unit_of  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--committed", required=True)
parser.add_argument("--out")
parser.add_argument("seed_dirs", nargs="+")
args = parser.parse_args()

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD = re.compile(r"(\d+) Hold/min time violations")
CROSS = re.compile(r"Max delay (\S+ \S+|<async>)\s+-> (\S+ \S+|<async>)\s*: ([\d.]+) ns")


def read_seed(directory):
    log_path = os.path.join(directory, "nextpnr.log")
    report_path = os.path.join(directory, "report.json")
    for path in (log_path, report_path):
        if not os.path.exists(path):
            sys.exit(f"timing_summary: {path} is missing")
    with open(log_path) as handle:
        log = handle.read()
    if "Program finished normally" not in log and "Info: Program finished" not in log:
        if not os.path.exists(os.path.join(directory, "renderer.bit")):
            sys.exit(f"timing_summary: {log_path} did not finish")
    routed = log[log.rfind("Routing"):] if "Routing" in log else ""
    if not routed:
        sys.exit(f"timing_summary: {log_path} has no routing section")
    clocks = {}
    for name, achieved, state, target in FMAX.findall(routed):
        clocks[name] = (float(achieved), float(target), state)
    if not clocks:
        sys.exit(f"timing_summary: no post-route clock figures in {log_path}")
    holds = sum(int(count) for count in HOLD.findall(routed))
    crossings = {}
    for source, destination, delay in CROSS.findall(routed):
        crossings[(source, destination)] = float(delay)
    with open(report_path) as handle:
        report = json.load(handle)
    return clocks, holds, crossings, report["utilization"], unit_paths(report, report_path)


# UNIT PATHS
# nextpnr's detailed net timing gives, for every endpoint, the latest arrival
# of its launching clock and the cell that drives its net. A path between two
# units is taken as an endpoint of one unit on a net driven by the other. The
# report has no setup time per endpoint, so each endpoint takes the largest
# setup that the report's critical paths show for its port name, or the
# largest of all where its port is not shown, which can only lower the slack.
PAIRS = [("dispatcher to lane", "dispatcher", [f"lane {lane}" for lane in range(LANES)]),
         ("lane to packer", [f"lane {lane}" for lane in range(LANES)], "packer")]


def unit_paths(report, path):
    if "detailed_net_timings" not in report:
        sys.exit(f"timing_summary: {path} has no detailed net timing")
    periods = {f"posedge {name}": 1000.0 / figures["constraint"] for name, figures in report["fmax"].items()}
    setups = {}
    for critical in report.get("critical_paths", []):
        for segment in critical["path"]:
            if segment["type"] == "setup":
                port = segment["to"]["port"]
                setups[port] = max(setups.get(port, 0.0), segment["delay"])
    if not setups:
        sys.exit(f"timing_summary: {path} has no setup segment in its critical paths")
    largest = max(setups.values())
    worst = {}
    for net in report["detailed_net_timings"]:
        source = unit_of(net["driver"])
        for endpoint in net["endpoints"]:
            if endpoint["event"] != net["event"] or endpoint["event"] not in periods:
                continue
            sink = unit_of(endpoint["cell"])
            for label, sources, sinks in PAIRS:
                if source in sources and sink in sinks:
                    setup = setups.get(endpoint["port"], largest)
                    slack = periods[endpoint["event"]] - endpoint["delay"][1] - setup
                    lane = source if source.startswith("lane") else sink
                    if label not in worst or slack < worst[label][0]:
                        worst[label] = (slack, lane, endpoint["cell"], endpoint["port"], net["driver"])
    for label, _, _ in PAIRS:
        if label not in worst:
            sys.exit(f"timing_summary: {path} has no {label} path")
    return worst


results = {}
for directory in args.seed_dirs:
    seed = re.sub(r"\D", "", os.path.basename(directory.rstrip("/")))
    results[seed] = read_seed(directory)

names = sorted({name for clocks, _, _, _, _ in results.values() for name in clocks})
lines = ["| Clock | Target (MHz) | " + " | ".join(f"seed {seed}" for seed in results) + " |",
         "|---|---|" + "---|" * len(results)]
for name in names:
    target = next(clocks[name][1] for clocks, _, _, _, _ in results.values() if name in clocks)
    cells = []
    for seed, (clocks, _, _, _, _) in results.items():
        achieved, _, state = clocks.get(name, (0.0, target, "MISSING"))
        cells.append(f"{achieved:.2f} {state}")
    lines.append(f"| {name} | {target:.2f} | " + " | ".join(cells) + " |")
lines.append("| hold violations | | " + " | ".join(str(h) for _, h, _, _, _ in results.values()) + " |")

verdicts = {}
for seed, (clocks, holds, _, _, _) in results.items():
    verdicts[seed] = all(state == "PASS" for _, _, state in clocks.values()) and holds == 0
lines.append("")
lines.append("| Seed | Every clock and hold met |")
lines.append("|---|---|")
for seed, met in verdicts.items():
    lines.append(f"| {seed}{' (committed)' if seed == args.committed else ''} | {'yes' if met else 'no'} |")

lines.append("")
lines.append("Worst slack between units (ns), with the lane of that path:")
lines.append("")
lines.append("| Path | " + " | ".join(f"seed {seed}" for seed in results) + " |")
lines.append("|---|" + "---|" * len(results))
for label, _, _ in PAIRS:
    cells = []
    for seed, (_, _, _, _, paths) in results.items():
        slack, lane, _, _, _ = paths[label]
        cells.append(f"{slack:.2f} ({lane})")
    lines.append(f"| {label} | " + " | ".join(cells) + " |")
lines.append("")
for label, _, _ in PAIRS:
    slack, lane, cell, port, driver = results[args.committed][4][label]
    lines.append(f"Seed {args.committed}, worst {label}: {driver} to {cell} ({port}), slack {slack:.2f} ns.")

clocks, holds, crossings, utilization, _ = results[args.committed]
lines.append("")
lines.append(f"Crossing delays on seed {args.committed} (ns):")
lines.append("")
lines.append("| From | To | Max delay |")
lines.append("|---|---|---|")
for (source, destination), delay in sorted(crossings.items()):
    lines.append(f"| {source} | {destination} | {delay:.2f} |")
lines.append("")
lines.append("| Resource | Used | Available |")
lines.append("|---|---|---|")
for resource in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO"):
    if resource in utilization:
        lines.append(f"| {resource} | {utilization[resource]['used']} | {utilization[resource]['available']} |")

text = "\n".join(lines) + "\n"
print(text)
if args.out:
    with open(args.out, "w") as handle:
        handle.write(text)
others = [met for seed, met in verdicts.items() if seed != args.committed]
if not verdicts[args.committed] or not any(others):
    print("timing_summary: timing is not met on the committed seed and at least one other")
    sys.exit(1)
