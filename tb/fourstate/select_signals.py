#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

# A net is a control signal when one word of its own name is one of CONTROL,
# or of STROBE for a single bit, none is a data word, and it is at most 8
# bits wide. Row and pass marks that travel with pixels are not in the class,
# and neither are the fields of the pass descriptor (grant_slot, grant_bank
# and so on), which are held stable beside the pass_grant toggle.
CONTROL = {"valid", "ready", "state", "empty", "full", "afull", "busy", "pending", "request", "grant",
           "toggle", "ack", "done", "primed", "rst", "flush", "locked", "running"}
STROBE = {"write", "en", "enable"}
DATA = {"data", "entry", "word", "words", "addr", "address", "value", "response", "status", "band",
        "count", "bytes", "rdata", "head"}
WIDEST = 8

# Signals whose names read as control but which decode a data word, each with
# its reason. They are X exactly while that word is, and nothing reads them
# without the word's own valid.
DECODED = {
    "named_state": "slot_manager: state of the slot named by the rx FIFO word, read only under rx_valid",
    "type_write": "mac_rx: message type decoded from the last parsed bytes, read only at a header, after the "
                  "bytes that load it",
}


def unpacked_arrays(paths):
    """Names declared with one unpacked dimension of literal size, and their indices."""
    arrays, unsized, plain = {}, set(), set()
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for statement in text.split(";"):
            match = re.search(r"^\s*(?:(?:input|output|inout)\s+)?(?:logic|wire|reg|bit|integer)\b(?:\s+signed)?"
                              r"((?:\s*\[[^\]]*\])*)(.*)$", statement, re.S | re.M)
            if not match:
                continue
            for item in match.group(2).split(","):
                declared = re.match(r"\s*([A-Za-z_]\w*)\s*((?:\[[^\]]*\]\s*)+)", item)
                if not declared:
                    named = re.match(r"\s*([A-Za-z_]\w*)\s*(=|$)", item)
                    if named:
                        plain.add(named.group(1))
                    continue
                name, dimensions = declared.group(1), re.findall(r"\[([^\]]*)\]", declared.group(2))
                size = re.fullmatch(r"\s*(\d+)\s*", dimensions[0])
                span = re.fullmatch(r"\s*(\d+)\s*:\s*(\d+)\s*", dimensions[0])
                if len(dimensions) == 1 and size:
                    arrays[name] = list(range(int(size.group(1))))
                elif len(dimensions) == 1 and span:
                    low, high = sorted(int(value) for value in span.groups())
                    arrays[name] = list(range(low, high + 1))
                else:
                    unsized.add(name)
    # A name that is an array in one module and a plain signal in another
    # cannot be told apart in the flattened design.
    unsized |= set(arrays) & plain
    return arrays, unsized


def words(name):
    return set(re.split(r"_+", re.sub(r"\[\d+\]", "", name).lower()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="write_json of the elaborated design")
    parser.add_argument("--top", default="renderer_top")
    parser.add_argument("--prefix", default="tb_top.dut")
    parser.add_argument("--check", required=True, help="the checker, which must name every output port")
    parser.add_argument("--include", required=True, help="generated checks written here")
    parser.add_argument("--list", required=True, help="checked signals written here")
    parser.add_argument("--sources", nargs="+", required=True, help="the RTL, for its unpacked arrays")
    args = parser.parse_args()

    design = json.load(open(args.design))
    module = design["modules"].get(args.top)
    if module is None:
        sys.exit(f"select_signals: no module {args.top} in {args.design}")

    # OUTPUT PORTS
    # A port that the checker does not name would go unchecked.
    checker = open(args.check).read()
    outputs = [name for name, port in module["ports"].items() if port["direction"] in ("output", "inout")]
    missing = [name for name in outputs if not re.search(rf"\b{re.escape(name)}\b", checker)]
    if missing:
        sys.exit("select_signals: the checker does not check the outputs " + " ".join(missing))

    # INTERNAL CONTROL SIGNALS
    # Aliases of one net are checked once, under the name inside the unit
    # that drives or receives it.
    chosen = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name") or "$" in name or "genblk" in name:
            continue
        bits = net["bits"]
        if len(bits) > WIDEST or all(isinstance(bit, str) for bit in bits):
            continue
        path = net.get("attributes", {}).get("hdlname", name).split(" ")
        own = words(path[-1])
        if not (own & CONTROL or (len(bits) == 1 and own & STROBE)) or own & DATA:
            continue
        if path[-1].startswith("grant_") or path[-1] in DECODED:
            continue
        if not all(re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", part) for part in path):
            continue
        key = tuple(bits)
        if key not in chosen or len(path) > len(chosen[key]):
            chosen[key] = path
    if not chosen:
        sys.exit("select_signals: no control signals found")

    # Icarus takes an unpacked array one element at a time.
    arrays, unsized = unpacked_arrays(args.sources)
    signals, skipped = [], []
    for path in chosen.values():
        name = ".".join(path)
        if path[-1] in unsized:
            skipped.append(name)
        elif path[-1] in arrays:
            signals += [f"{name}[{index}]" for index in arrays[path[-1]]]
        else:
            signals.append(name)
    signals.sort()
    # Each check waits 1 ps for the time step to settle, so that an X that
    # lasts only between two updates of one time step is not reported.
    lines = ["// Generated by tb/fourstate/select_signals.py from the elaborated design."]
    for number, signal in enumerate(signals):
        reference = f"{args.prefix}.{signal}"
        lines.append(f"always @({reference} or internal_on) #0.001")
        lines.append(f"  if (internal_on && ^({reference}) === 1'bx) report_x({number}, \"{signal}\");")
    with open(args.include, "w") as out:
        out.write("\n".join(lines) + "\n")

    units = collections.Counter(re.sub(r"\[\d+\]", "[*]", ".".join(signal.split(".")[:-1])) or "(top)"
                                for signal in signals)
    for name in sorted(skipped):
        print(f"select_signals: {name} not checked, an unpacked array of parameter size or of two shapes")
    with open(args.list, "w") as out:
        for signal in signals:
            out.write(signal + "\n")
    print(f"select_signals: {len(outputs)} output ports named by the checker, "
          f"{len(signals)} internal control signals in {len(units)} units")
    for unit, count in sorted(units.items()):
        print(f"  {unit:48} {count}")


if __name__ == "__main__":
    main()
