#!/usr/bin/env python3
import argparse
import json
import re
import sys

from routed_netlist import load_top

parser = argparse.ArgumentParser(
    description="Compare each routed MULT18X18D register with the synthesized one: clock, enable and reset.")
parser.add_argument("--synth", required=True, help="synthesized netlist, the input of nextpnr")
parser.add_argument("--netlist", required=True, help="routed netlist written by nextpnr")
parser.add_argument("--out", help="Markdown summary")
args = parser.parse_args()

REGISTERS = ("INPUTA", "INPUTB", "INPUTC", "PIPELINE", "OUTPUT")
CONSTANTS = {"$PACKER_VCC_NET": "1", "$PACKER_GND_NET": "0", "$PACKER_VCC": "1", "$PACKER_GND": "0"}
DATA = re.compile(r"^(A|B|SIGNEDA|SIGNEDB|SOURCEA|SOURCEB)\d*$")


def fail(message):
    sys.exit(f"dsp_check: {message}")


def load(path):
    try:
        return load_top(path)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


# A net is known by every name that the netlist gives its bit, or by its
# value when it is a constant. Yosys names a bit of a bus by its index, and
# nextpnr names a promoted clock $glbnet$ and its source.
def names_of(top):
    names = {}
    for name, net in top.get("netnames", {}).items():
        bits = net["bits"]
        offset = net.get("offset", 0)
        for index, bit in enumerate(bits):
            if len(bits) > 1:
                number = offset + (len(bits) - 1 - index if net.get("upto") else index)
                label = f"{name}[{number}]"
            else:
                label = name
            names.setdefault(bit, set()).add(re.sub(r"^\$glbnet\$", "", label))
    return names


def net(top, names, cell, pin):
    bits = top["cells"][cell]["connections"].get(pin)
    if not bits:
        return None
    if len(bits) != 1:
        fail(f"{cell}.{pin} has {len(bits)} bits")
    bit = bits[0]
    if isinstance(bit, str):
        return {bit}
    known = names.get(bit, set())
    values = {CONSTANTS[name] for name in known if name in CONSTANTS}
    return values or known or {f"bit {bit}"}


def register_pins(cell, name):
    parameters = cell["parameters"]
    clock = parameters.get(f"REG_{name}_CLK", "NONE")
    if clock == "NONE":
        return None
    return clock, parameters.get(f"REG_{name}_CE", "CE0"), parameters.get(f"REG_{name}_RST", "RST0")


synth = load(args.synth)
routed = load(args.netlist)
synth_names = names_of(synth)
routed_names = names_of(routed)

synth_cells = sorted(name for name, cell in synth["cells"].items() if cell["type"] == "MULT18X18D")
routed_cells = {name for name, cell in routed["cells"].items() if cell["type"] == "MULT18X18D"}
if not synth_cells:
    fail(f"{args.synth} has no MULT18X18D")
missing = [name for name in synth_cells if name not in routed_cells]
if missing:
    fail(f"{len(missing)} multipliers are missing from the routed netlist, first {missing[0]}")
if len(routed_cells) != len(synth_cells):
    fail(f"{len(routed_cells)} routed multipliers against {len(synth_cells)} synthesized")

# REGISTERS AND DATA PINS
# Each register must stay on its clock, enable and reset nets, whichever pin
# nextpnr moved it to, and every data and sign pin must keep its net.
problems = []
moved = {}
for name in synth_cells:
    before = synth["cells"][name]
    after = routed["cells"][name]
    for register in REGISTERS:
        want = register_pins(before, register)
        have = register_pins(after, register)
        if (want is None) != (have is None):
            problems.append(f"{name}: {register} register {'lost' if have is None else 'added'}")
            continue
        if want is None:
            continue
        for role, pin_before, pin_after in zip(("clock", "enable", "reset"), want, have):
            net_before = net(synth, synth_names, name, pin_before)
            net_after = net(routed, routed_names, name, pin_after)
            if net_before is None or net_after is None or not net_before & net_after:
                problems.append(f"{name}: {register} {role} on {pin_after} is {sorted(net_after or ['nothing'])[0]}, "
                                f"synthesized on {pin_before} as {sorted(net_before or ['nothing'])[0]}")
            elif pin_before != pin_after:
                key = f"{register} {role} {pin_before} to {pin_after}"
                moved[key] = moved.get(key, 0) + 1
    # nextpnr leaves a data pin open where the synthesized netlist ties it to 0
    for pin in before["connections"]:
        if DATA.match(pin):
            net_before = net(synth, synth_names, name, pin)
            net_after = net(routed, routed_names, name, pin)
            if net_after is None and net_before == {"0"}:
                continue
            if net_after is None or not net_before & net_after:
                problems.append(f"{name}: {pin} is {sorted(net_after or ['nothing'])[0]}, "
                                f"synthesized as {sorted(net_before)[0]}")

lines = ["| Multipliers | Registers moved to another pin | Mismatches |", "|---|---|---|",
         f"| {len(synth_cells)} | " + (", ".join(f"{key} ({count})" for key, count in sorted(moved.items())) or "none")
         + f" | {len(problems)} |"]
if args.out:
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
for problem in problems:
    print(f"dsp_check: {problem}")
if problems:
    sys.exit(1)
print(f"dsp_check: {len(synth_cells)} multipliers keep their register clocks, enables, resets and data nets")
