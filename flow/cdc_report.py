#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

from routed_netlist import load_top

parser = argparse.ArgumentParser(description="List every clock crossing of a routed design and bound its delay.")
parser.add_argument("--netlist", required=True, help="netlist written by nextpnr --write")
parser.add_argument("--report", required=True, help="nextpnr --report file with --detailed-timing-report")
parser.add_argument("--rtl", default="rtl", help="RTL tree, read for the lines of the held-data registers")
parser.add_argument("--label", default="")
parser.add_argument("--out", help="full crossing list in Markdown")
parser.add_argument("--summary", help="summary table in Markdown")
args = parser.parse_args()


def fail(message):
    sys.exit(f"cdc_report: {message}")


def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


# HELD-DATA REGISTERS
# A crossing into a held-data register is accepted only when it comes from
# the register that the same cell holds stable. The registers are found by
# the always_ff block that assigns them, because synthesis keeps the block's
# line in each flip-flop's src attribute and renames the flip-flops freely.
def block_lines(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    assigned = {}
    start = None
    for number, line in enumerate(lines, 1):
        if re.match(r"\s*always_ff\b", line):
            start = number
        elif re.match(r"\s*(endmodule|endgenerate|always_comb|assign)\b", line):
            start = None
        if start is not None:
            for name in re.findall(r"\b(\w+)\s*(?:\[[^\]]*\])?\s*<=", line):
                assigned.setdefault(name, start)
    return assigned


def find_rtl(name):
    for root, _, files in os.walk(args.rtl):
        if name in files:
            return os.path.join(root, name)
    fail(f"{name} is not under {args.rtl}")


handshake = block_lines(find_rtl("cdc_handshake.sv"))
clock_reset = block_lines(find_rtl("clock_reset.sv"))
for register in ("request_word", "dst_data", "response_word", "src_response"):
    if register not in handshake:
        fail(f"cdc_handshake.sv assigns no {register} in an always_ff block")
if "divider_rst" not in clock_reset:
    fail("clock_reset.sv assigns no divider_rst in an always_ff block")

HELD_PAIRS = {
    (("cdc_handshake.sv", handshake["dst_data"]), ("cdc_handshake.sv", handshake["request_word"])),
    (("cdc_handshake.sv", handshake["src_response"]), ("cdc_handshake.sv", handshake["response_word"])),
}
SERIALIZER_RESET = ("clock_reset.sv", clock_reset["divider_rst"])

# The pass descriptor is held stable by slot_manager from the grant toggle
# until the dispatcher's next request, and the dispatcher takes it only after
# its own synchronizer has passed the toggle.
dispatcher = block_lines(find_rtl("dispatcher.sv"))
slot_manager = block_lines(find_rtl("slot_manager.sv"))
DESCRIPTOR = {"pass_slot": "grant_slot", "pass_number": "grant_pass", "pass_width64": "grant_width64",
              "pass_length": "grant_length", "pass_bank": "grant_bank", "pass_two_sets": "grant_two_sets",
              "pass_layer_map": "grant_layer_map", "pass_cv": "grant_cv", "pass_ch": "grant_ch"}
for taken, held in DESCRIPTOR.items():
    if taken not in dispatcher:
        fail(f"dispatcher.sv assigns no {taken} in an always_ff block")
    if held not in slot_manager:
        fail(f"slot_manager.sv assigns no {held} in an always_ff block")
    HELD_PAIRS.add((("dispatcher.sv", dispatcher[taken]), ("slot_manager.sv", slot_manager[held])))

# NETLIST
try:
    top = load_top(args.netlist)
except (OSError, ValueError) as error:
    fail(f"cannot read {args.netlist}: {error}")
cells = top.get("cells", {})
if not cells:
    fail(f"{args.netlist} has no cells")

net_name = {}
net_attributes = {}
for name, net in top.get("netnames", {}).items():
    for bit in net.get("bits", []):
        if isinstance(bit, int) and bit not in net_name:
            net_name[bit] = name
            net_attributes[bit] = net.get("attributes", {})

driver = {}
for name, cell in cells.items():
    directions = cell.get("port_directions", {})
    for port, bits in cell.get("connections", {}).items():
        if directions.get(port) == "output":
            for bit in bits:
                if isinstance(bit, int):
                    driver[bit] = (name, port)


def bit_of(cell, port):
    bits = cell["connections"].get(port, [])
    return bits[0] if bits and isinstance(bits[0], int) else None


def sources(cell):
    found = []
    for part in cell.get("attributes", {}).get("src", "").split("|"):
        match = re.match(r"(.*?):(\d+)\.", part)
        if match:
            found.append((os.path.basename(match.group(1)), int(match.group(2))))
    return found


def parameter_int(cell, name, default=0):
    value = cell.get("parameters", {}).get(name)
    if value is None:
        return default
    value = value.strip()
    return int(value, 2) if re.fullmatch(r"[01]{8,}", value) else int(value)


ASYNC = "<async>"

# CELL TIMING MODEL
# Each cell type says which inputs are captured and which outputs are
# launched on which clock pin, and which inputs reach an output through
# logic alone. An unknown type stops the report rather than guess.
CLOCK_CELLS = {"DCCA", "DCSC", "ECLKSYNCB", "TRELLIS_ECLKBUF", "CLKDIVF", "EHXPLLL"}
CLOCK_PORTS = {"DCCA": {"CLKI"}, "DCSC": {"CLK0", "CLK1"}, "ECLKSYNCB": {"ECLKI"},
               "TRELLIS_ECLKBUF": {"ECLKI"}, "CLKDIVF": {"CLKI"}, "EHXPLLL": {"CLKI", "CLKFB"}}
RAM_WRITE_PORTS = {"WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"}
MULTIPLIER_CLOCKS = ("CLK0", "CLK1", "CLK2", "CLK3")


def inputs_of(cell):
    directions = cell.get("port_directions", {})
    return [port for port, bits in cell["connections"].items()
            if directions.get(port) == "input" and bits and isinstance(bits[0], int)]


def model(name):
    cell = cells[name]
    kind = cell["type"]
    captured, launched, logic = {}, {}, {}
    if kind == "TRELLIS_FF":
        captured = {port: "CLK" for port in ("DI", "M", "CE", "LSR")}
        launched = {"Q": "CLK"}
    elif kind == "TRELLIS_COMB":
        connected = set(inputs_of(cell))
        lut = [port for port in ("A", "B", "C", "D", "FCI") if port in connected]
        logic = {"F": lut, "FCO": lut,
                 "OFX": lut + [port for port in ("F1", "M", "FXA", "FXB") if port in connected]}
        if cell.get("parameters", {}).get("MODE", "LOGIC") == "DPRAM":
            captured = {port: "WCK" for port in RAM_WRITE_PORTS}
            launched = {"F": "WCK"}
    elif kind == "TRELLIS_RAMW":
        data = inputs_of(cell)
        logic = {port: data for port, direction in cell["port_directions"].items() if direction == "output"}
    elif kind == "DP16KD":
        pseudo_dual = 36 in (parameter_int(cell, "DATA_WIDTH_A", 18), parameter_int(cell, "DATA_WIDTH_B", 18))
        for port in list(cell["connections"]):
            match = re.match(r"(DI|AD|CE|OCE|WE|CS|RST|DO)([AB])\d*$", port)
            if not match:
                continue
            side = "CLK" + match.group(2)
            if pseudo_dual and match.group(1) == "DI":
                side = "CLKA"
            if pseudo_dual and match.group(1) == "DO":
                side = "CLKB"
            (launched if match.group(1) == "DO" else captured)[port] = side
    elif kind in ("MULT18X18D", "ALU54B"):
        clocks = {net_name.get(bit_of(cell, port)) for port in MULTIPLIER_CLOCKS if bit_of(cell, port) is not None}
        data = [port for port in inputs_of(cell) if port not in MULTIPLIER_CLOCKS]
        outputs = [port for port, direction in cell["port_directions"].items() if direction == "output"]
        if len(clocks) > 1:
            fail(f"{name} uses more than one clock")
        if clocks:
            clock_port = next(port for port in MULTIPLIER_CLOCKS if bit_of(cell, port) is not None)
            captured = {port: clock_port for port in data}
            launched = {port: clock_port for port in outputs}
        else:
            logic = {port: data for port in outputs}
    elif kind in ("IOLOGIC", "SIOLOGIC"):
        for port in cell["connections"]:
            if re.match(r"(TXDATA|TSDATA)\d$", port) or port in ("CE", "LSR"):
                captured[port] = "CLK"
            elif re.match(r"RXDATA\d$", port) or port == "INFF":
                launched[port] = "CLK"
    elif kind == "TRELLIS_IO":
        pass
    elif kind in CLOCK_CELLS:
        pass
    else:
        fail(f"{name} has type {kind}, which the crossing model does not know")
    return captured, launched, logic


models = {name: model(name) for name in cells}


def clock_event(name, clock_port):
    cell = cells[name]
    bit = bit_of(cell, clock_port)
    if bit is None:
        return None
    edge = "posedge"
    if cell["type"] == "TRELLIS_FF" and cell.get("parameters", {}).get("CLKMUX", "CLK").strip() == "INV":
        edge = "negedge"
    return f"{edge} {net_name.get(bit, bit)}"


# LAUNCH CLOCKS
# The clocks that reach each output are found once, walking back through
# logic cells to the registers, pads and PLL lock outputs that start them.
clock_memo = {}
loops = []


def output_clocks(start):
    stack = [start]
    on_path = set()
    while stack:
        node = stack[-1]
        if node in clock_memo:
            stack.pop()
            continue
        name, port = node
        captured, launched, logic = models[name]
        upstream = [driver.get(bit_of(cells[name], input_port)) for input_port in logic.get(port, [])]
        upstream = [item for item in upstream if item is not None]
        pending = [item for item in upstream if item not in clock_memo]
        if pending and node not in on_path:
            on_path.add(node)
            for item in pending:
                if item in on_path:
                    loops.append(item)
                else:
                    stack.append(item)
            continue
        stack.pop()
        on_path.discard(node)
        kind = cells[name]["type"]
        total = set()
        if port in launched:
            total.add(clock_event(name, launched[port]))
        elif kind == "TRELLIS_IO" or (kind == "EHXPLLL" and port == "LOCK"):
            total.add(ASYNC)
        elif kind in CLOCK_CELLS:
            total.add(f"clock {net_name.get(bit_of(cells[name], port))}")
        for item in upstream:
            total |= clock_memo.get(item, frozenset())
        clock_memo[node] = frozenset(total)
    return clock_memo[start]


def launch_points(bit, foreign):
    # Registers, pads and RAMs of the foreign clocks behind one input,
    # and whether any logic cell lies between them and the input.
    found = []
    seen = set()
    stack = [(driver.get(bit), False)]
    while stack:
        node, through_logic = stack.pop()
        if node is None or (node, through_logic) in seen:
            continue
        seen.add((node, through_logic))
        if not (output_clocks(node) & foreign):
            continue
        name, port = node
        captured, launched, logic = models[name]
        kind = cells[name]["type"]
        if port in launched or kind == "TRELLIS_IO" or kind in CLOCK_CELLS:
            found.append((name, port, through_logic))
        for input_port in logic.get(port, []):
            stack.append((driver.get(bit_of(cells[name], input_port)), True))
    return found


# ROUTED DELAYS
report = load_json(args.report)
if "detailed_net_timings" not in report:
    fail(f"{args.report} has no detailed_net_timings, so nextpnr ran without --detailed-timing-report")
periods = {}
for clock, figures in report.get("fmax", {}).items():
    if figures.get("constraint", 0) > 0:
        periods[clock] = 1000.0 / figures["constraint"]
arrival = defaultdict(float)
timed_crossings = set()
for net in report["detailed_net_timings"]:
    for endpoint in net.get("endpoints", []):
        key = (endpoint["cell"], endpoint["port"])
        arrival[key] = max(arrival[key], float(endpoint["delay"][1]))
        if endpoint["event"] != ASYNC and net.get("event") != endpoint["event"]:
            timed_crossings.add(key)


def period_of(event):
    if event == ASYNC or event.startswith("clock "):
        return None
    clock = event.split(" ", 1)[1]
    if clock not in periods:
        fail(f"no period for clock {clock} in {args.report}")
    return periods[clock]


def short(event):
    if event == ASYNC:
        return "async"
    return re.sub(r"^(posedge |negedge )?(\$glbnet\$)?", "", event).replace("$TRELLIS_IO_IN", "")


# CROSSINGS
def synchronizer_flop(name):
    cell = cells[name]
    if cell["type"] != "TRELLIS_FF":
        return False
    bit = bit_of(cell, "Q")
    return net_attributes.get(bit, {}).get("async_reg") is not None or \
        any(source in ("sync_bit.sv", "reset_sync.sv") for source, _ in sources(cell))


def first_stage(name):
    cell = cells[name]
    if cell["type"] != "TRELLIS_FF":
        return False
    bit = bit_of(cell, "Q")
    return re.search(r"(^|\.)cdc_meta(\[\d+\])?$", net_name.get(bit, "")) is not None and \
        net_attributes.get(bit, {}).get("async_reg") is not None


DESCRIPTOR_CELL = re.compile(r"(?:^|\.)(pass_\w+?|grant_\w+?)(?:_TRELLIS_\w+|\$.*)?$")


def descriptor_pair(load, name):
    # Yosys drops the src attribute of some of these flip-flops, so the
    # descriptor pair is also recognized by register name.
    taken = DESCRIPTOR_CELL.search(load)
    held = DESCRIPTOR_CELL.search(name)
    return bool(taken and held and DESCRIPTOR.get(taken.group(1)) == held.group(1))


def held_pair(load, launches):
    load_sources = set(sources(cells[load]))
    for name, _, _ in launches:
        if descriptor_pair(load, name):
            continue
        if not any((target, origin) in HELD_PAIRS
                   for target in load_sources for origin in sources(cells[name])):
            return False
    return True


fifo_instances = {}


def async_fifo_instance(prefix):
    if prefix not in fifo_instances:
        fifo_instances[prefix] = any(
            name.startswith(prefix + ".") and any(source == "async_fifo.sv" for source, _ in sources(cell))
            for name, cell in cells.items())
    return fifo_instances[prefix]


def fifo_ram_read(load, launches):
    # The read register of a LUT RAM loses its src attribute in synthesis,
    # so the load is tied to the RAM by the instance name they share.
    for name, _, _ in launches:
        match = re.match(r"(.+)\.memory\.\d+\.\d+\$DPRAM_COMB\d$", name)
        if not (match and cells[name].get("parameters", {}).get("MODE") == "DPRAM"):
            return False
        if not load.startswith(match.group(1) + ".") or not async_fifo_instance(match.group(1)):
            return False
    return bool(launches)


def serializer_reset(load, port, launches):
    cell = cells[load]
    if cell["type"] != "IOLOGIC" or port != "LSR" or "ODDR71" not in json.dumps(cell.get("parameters", {})):
        return False
    return all(SERIALIZER_RESET in sources(cells[name]) for name, _, _ in launches)


def classify(load, port, launches):
    direct = not any(through for _, _, through in launches)
    if port in ("DI", "M") and first_stage(load):
        return ("synchronizer", None) if direct else (None, "logic between the source register and the synchronizer")
    if port == "LSR" and synchronizer_flop(load):
        return "reset synchronizer", None
    if port in ("DI", "M", "CE") and held_pair(load, launches):
        return "handshake data", None
    if port in ("DI", "M") and fifo_ram_read(load, launches):
        return "FIFO RAM read", None
    if serializer_reset(load, port, launches):
        return "serializer reset, edge clock stopped", None
    return None, "not synchronized"


def group_of(name):
    group = re.split(r"_TRELLIS_|\$|_LUT4|_PFUMX|_L6MUX|_CCU2|_MULT", name)[0]
    return re.sub(r"\[\d+\]", "", group)


crossings = []
controls = []
found_keys = set()
for name, cell in cells.items():
    captured, _, _ = models[name]
    kind = cell["type"]
    ports = dict(captured)
    if kind in CLOCK_CELLS:
        ports = {port: None for port in inputs_of(cell) if port not in CLOCK_PORTS[kind]}
    for port, clock_port in ports.items():
        bit = bit_of(cell, port)
        if bit is None or bit not in driver:
            continue
        launch_clocks = output_clocks(driver[bit])
        if clock_port is None:
            foreign = {event for event in launch_clocks if not event.startswith("clock ")}
            if foreign:
                controls.append((name, port, sorted(foreign), arrival.get((name, port))))
            continue
        capture = clock_event(name, clock_port)
        foreign = frozenset(event for event in launch_clocks if event != capture)
        if not foreign:
            continue
        found_keys.add((name, port))
        launches = launch_points(bit, foreign)
        rule, problem = classify(name, port, launches)
        delay = arrival.get((name, port))
        bounds = [period for period in map(period_of, list(foreign) + [capture]) if period]
        bound = min(bounds) if bounds else None
        note = None
        if problem is None and delay is None and launches and \
                all(cells[launch]["type"] == "EHXPLLL" for launch, _, _ in launches):
            note = "not bounded, nextpnr does not time the PLL lock output"
        elif problem is None and delay is None:
            problem = "no routed delay in the report"
        elif problem is None and bound is not None and delay >= bound:
            problem = "routed delay is not below one period of the faster clock"
        crossings.append({
            "from": ", ".join(sorted(short(event) for event in foreign)), "to": short(capture),
            "net": net_name.get(bit, str(bit)), "load": f"{name}.{port}",
            "sources": sorted({launch for launch, _, _ in launches}),
            "rule": rule or "none", "delay": delay, "bound": bound, "problem": problem,
            "group": group_of(name), "note": note,
        })

# A crossing that nextpnr timed but the netlist walk missed means that the
# cell model is wrong, so it fails the report.
missed = sorted(key for key in timed_crossings
                if key not in found_keys and cells.get(key[0], {}).get("type") not in CLOCK_CELLS)
if loops:
    print(f"cdc_report: {len(loops)} combinational loops cut in the walk")

# OUTPUT
groups = defaultdict(list)
for crossing in crossings:
    groups[(crossing["from"], crossing["to"], crossing["rule"], crossing["group"])].append(crossing)


def figure(value):
    return "—" if value is None else f"{value:.2f}"


def state_of(members):
    problems = sorted({member["problem"] for member in members if member["problem"]})
    notes = sorted({member["note"] for member in members if member["note"]})
    return "; ".join(problems or notes) or "met"


def row(members):
    delays = [member["delay"] for member in members if member["delay"] is not None]
    bounds = [member["bound"] for member in members if member["bound"] is not None]
    return (f"{len(members)} | {figure(max(delays) if delays else None)} | "
            f"{figure(min(bounds) if bounds else None)} | {state_of(members)} |")


pairs = defaultdict(list)
for crossing in crossings:
    pairs[(crossing["from"], crossing["to"], crossing["rule"])].append(crossing)
summary = ["| From | To | Rule | Loads | Worst delay (ns) | Bound (ns) | State |", "|---|---|---|---|---|---|---|"]
summary += [f"| {source} | {target} | {rule} | " + row(members)
            for (source, target, rule), members in sorted(pairs.items())]
summary.append("")
if controls:
    summary += ["Clock cell control inputs, asynchronous to the clock they control and not bounded:", "",
                "| Input | From | Routed delay (ns) |", "|---|---|---|"]
    summary += [f"| {name}.{port} | {', '.join(short(event) for event in foreign)} | {figure(delay)} |"
                for name, port, foreign, delay in sorted(controls)]
    summary.append("")
summary += ["| From | To | Rule | Group | Loads | Worst delay (ns) | Bound (ns) | State |",
            "|---|---|---|---|---|---|---|---|"]
summary += [f"| {source} | {target} | {rule} | {group} | " + row(members)
            for (source, target, rule, group), members in sorted(groups.items())]
summary.append("")
violations = [crossing for crossing in crossings if crossing["problem"]]
summary.append(f"{len(crossings)} crossing loads in {len(groups)} groups, {len(violations)} failing, "
               f"{len(missed)} timed by nextpnr but not found in the netlist.")
summary_text = "\n".join(summary) + "\n"

listing = [f"# Clock crossings {args.label}".rstrip(), "",
           f"Netlist {args.netlist}, report {args.report}.", "", summary_text,
           "| From | To | Net | Load | Sources | Rule | Delay (ns) | Bound (ns) | State |",
           "|---|---|---|---|---|---|---|---|---|"]
for crossing in sorted(crossings, key=lambda item: (item["from"], item["to"], item["load"])):
    listing.append(f"| {crossing['from']} | {crossing['to']} | {crossing['net']} | {crossing['load']} | "
                   f"{' '.join(crossing['sources'][:4])}{' …' if len(crossing['sources']) > 4 else ''} | "
                   f"{crossing['rule']} | {figure(crossing['delay'])} | {figure(crossing['bound'])} | "
                   f"{crossing['problem'] or crossing['note'] or ''} |")
for name, port in sorted(missed):
    listing.append(f"| | | | {name}.{port} | | timed by nextpnr, not found in the netlist | "
                   f"{figure(arrival.get((name, port)))} | | model error |")
if args.out:
    with open(args.out, "w") as handle:
        handle.write("\n".join(listing) + "\n")
if args.summary:
    with open(args.summary, "w") as handle:
        handle.write(summary_text)
print(summary_text.split("\n\n")[0] + "\n")
print(summary_text.rstrip().split("\n")[-1])
for crossing in violations[:20]:
    print(f"cdc_report: {crossing['load']} from {crossing['from']} to {crossing['to']}: {crossing['problem']}")
for name, port in missed[:20]:
    print(f"cdc_report: {name}.{port} is a crossing in the report that the netlist walk did not find")
if violations or missed:
    sys.exit(1)
