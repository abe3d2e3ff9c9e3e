#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys

from routed_netlist import load_top
from rst_table import table_with_header

parser = argparse.ArgumentParser(description="Check the I/O structure of a routed design and work out the "
                                             "external interface timing budgets.")
parser.add_argument("--netlist", required=True, help="netlist written by nextpnr --write")
parser.add_argument("--report", required=True, help="nextpnr --report file with --detailed-timing-report")
parser.add_argument("--figures", default="doc/timing_budget.rst")
parser.add_argument("--pins", default="doc/pins.txt")
parser.add_argument("--controller", default="rtl/sdram/sdram_ctrl.sv")
parser.add_argument("--input-mhz", type=float, required=True)
parser.add_argument("--database", help="Trellis database folder, else TRELLIS_DB or the one beside ecppack")
parser.add_argument("--speed", default="7")
parser.add_argument("--out")
args = parser.parse_args()

errors = []


def fail(message):
    sys.exit(f"io_budget: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def load_json(path):
    try:
        return json.loads(read(path))
    except ValueError as error:
        fail(f"cannot parse {path}: {error}")


# FIGURES
table = table_with_header(read(args.figures), ("Symbol", "Figure", "Min", "Max"))
if not table:
    fail(f"{args.figures} has no figures table")
figures = {}
sources = {}
for row in table[1:]:
    try:
        figures[row[0]] = (float(row[2]) if row[2] else None, float(row[3]) if row[3] else None)
    except ValueError:
        fail(f"{args.figures}: figure {row[0]} does not parse")
    sources[row[0]] = row[5] if len(row) > 5 else ""


def low(symbol):
    if symbol not in figures or figures[symbol][0] is None:
        fail(f"{args.figures} gives no minimum for {symbol}")
    return figures[symbol][0]


def high(symbol):
    if symbol not in figures or figures[symbol][1] is None:
        fail(f"{args.figures} gives no maximum for {symbol}")
    return figures[symbol][1]


# NETLIST
try:
    top = load_top(args.netlist)
except (OSError, ValueError) as error:
    fail(f"cannot read {args.netlist}: {error}")
cells = top.get("cells", {})
net_name = {}
for name, net in top.get("netnames", {}).items():
    for bit in net.get("bits", []):
        net_name.setdefault(bit, name)
driver = {}
for name, cell in cells.items():
    for port, bits in cell.get("connections", {}).items():
        if cell.get("port_directions", {}).get(port) == "output":
            for bit in bits:
                driver[bit] = (name, port)


def bit_of(cell, port):
    bits = cell.get("connections", {}).get(port, [])
    return bits[0] if bits and isinstance(bits[0], int) else None


# A pad takes the name of its buffer cell, which is the port's name for an
# inferred buffer but the instance name for an explicit BB (pads.dq[0].pad),
# so pads are found by the port net on their B pin.
pad_at = {}
for name, cell in cells.items():
    if cell["type"] == "TRELLIS_IO" and bit_of(cell, "B") is not None:
        pad_at[bit_of(cell, "B")] = name


def pad_of(port):
    base, index = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", port).groups()
    bits = top.get("ports", {}).get(base, {}).get("bits", [])
    position = int(index) if index else 0
    if position >= len(bits):
        return None
    return pad_at.get(bits[position])


BUFFERS = {"DCCA": "CLKI", "TRELLIS_ECLKBUF": "ECLKI", "ECLKSYNCB": "ECLKI", "DCSC": "CLK0"}


def clock_source(bit):
    # Follow a clock net back through buffers to the PLL, divider or pad
    # that makes it.
    while bit in driver:
        name, port = driver[bit]
        kind = cells[name]["type"]
        if kind not in BUFFERS:
            return name, port
        bit = bit_of(cells[name], BUFFERS[kind])
    return None, None


def io_cell(port, mode, used):
    pad = pad_of(port)
    if pad is None:
        errors.append(f"{port} has no pad")
        return None
    cell = cells.get(f"{pad}$IOL")
    if cell is None or cell["type"] not in ("IOLOGIC", "SIOLOGIC"):
        source = driver.get(bit_of(cells[pad], "I"), ("nothing",))[0]
        errors.append(f"{port} is not registered in an I/O cell, its pad is driven by {source}")
        return None
    parameters = cell.get("parameters", {})
    actual = parameters.get("MODE", "")
    if actual == "ODDRXN":
        actual = parameters.get("ODDRXN.MODE", actual)
    if actual != mode:
        errors.append(f"{port} has I/O cell mode {actual}, the budget needs {mode}")
    missing = [pin for pin in used if bit_of(cell, pin) is None]
    if missing:
        errors.append(f"{port} I/O cell does not use {' '.join(missing)}")
    return cell


def pad_settings(ports):
    settings = set()
    for port in ports:
        pad = cells.get(pad_of(port) or "", {})
        attributes = pad.get("attributes", {})
        settings.add(tuple(str(attributes.get(name, "")) for name in ("IO_TYPE", "DRIVE", "SLEWRATE")))
    return settings


def one_clock(ports, mode, used, pin="CLK"):
    nets = set()
    for port in ports:
        cell = io_cell(port, mode, used)
        if cell is not None:
            nets.add(bit_of(cell, pin))
    if len(nets) != 1 or None in nets:
        errors.append(f"{ports[0]} and its group are not on one {pin} net")
        return None
    return nets.pop()


def expect_source(bit, kinds, ports, what):
    name, port = clock_source(bit)
    if name is None or cells[name]["type"] not in kinds or port not in ports:
        errors.append(f"{what} comes from {name}.{port}, not from {' or '.join(kinds)} {'/'.join(ports)}")
        return None
    return name


def on_global(bit, what):
    # The clock network delay cancels between launch and capture only when
    # both ends sit on the primary network, so a clock routed in the fabric
    # is an error rather than a term.
    if bit is not None and (bit not in driver or cells[driver[bit][0]]["type"] != "DCCA"):
        errors.append(f"{what} does not reach its I/O cells through a DCCA")


def same_bank(ports, what):
    found = {banks.get(cells.get(pad_of(port) or "", {}).get("attributes", {}).get("LOC")) for port in ports}
    if len(found) != 1 or None in found:
        errors.append(f"{what} pads are in banks {sorted(str(bank) for bank in found)}, not in one bank")


def expand(name, width):
    return [f"{name}[{index}]" for index in range(width)] if width else [name]


banks = {}
for line in read(args.pins).split("\n"):
    fields = line.split()
    if len(fields) >= 3 and fields[2].isdigit():
        banks[fields[1]] = fields[2]


# PLL FIGURES
def parameter(cell, name, default=0):
    value = str(cell.get("parameters", {}).get(name, default)).strip()
    return int(value, 2) if re.fullmatch(r"[01]{8,}", value) else int(value)


def pll_output(name, output):
    cell = cells[name]
    vco = args.input_mhz * parameter(cell, "CLKFB_DIV", 1) / parameter(cell, "CLKI_DIV", 1) * \
        parameter(cell, "CLKOP_DIV", 1)
    divider = parameter(cell, f"{output}_DIV", 1)
    phase = parameter(cell, f"{output}_CPHASE") + parameter(cell, f"{output}_FPHASE") / 8 - (divider - 1)
    return vco / divider, phase * 1000.0 / vco


# RGMII
rx_ports = expand("rgmii_rxd_i", 4) + ["rgmii_rx_ctl_i"]
rx_clock = one_clock(rx_ports, "IDDRX1_ODDRX1", ["RXDATA0", "RXDATA1"])
if rx_clock is not None:
    source, port = clock_source(rx_clock)
    if source is None or source != pad_of("rgmii_rxc_i"):
        errors.append(f"RGMII receive cells are clocked from {source}.{port}, not from the RXC pad")
tx_ports = expand("rgmii_txd_o", 4) + ["rgmii_tx_ctl_o", "rgmii_txc_o"]
tx_clock = one_clock(tx_ports, "IDDRX1_ODDRX1", ["TXDATA0", "TXDATA1"])
if tx_clock is not None:
    expect_source(tx_clock, ("EHXPLLL",), ("CLKOP",), "the RGMII transmit clock")
    on_global(tx_clock, "the RGMII transmit clock")
same_bank(tx_ports, "the RGMII transmit")
if len(pad_settings(tx_ports)) != 1:
    errors.append(f"the RGMII transmit pads differ in I/O type, drive or slew rate: {sorted(pad_settings(tx_ports))}")

# SDRAM
command_ports = (["sdram_cke_o", "sdram_cs_n_o", "sdram_ras_n_o", "sdram_cas_n_o", "sdram_we_n_o"] +
                 expand("sdram_ba_o", 2) + expand("sdram_a_o", 13) + expand("sdram_dqm_o", 4))
data_ports = expand("sdram_dq_io", 32)
command_clock = one_clock(command_ports, "IREG_OREG", ["TXDATA0"])
data_clock = one_clock(data_ports, "IREG_OREG", ["TXDATA0", "TSDATA0", "INFF"])
pad_clock = one_clock(["sdram_clk_o"], "IDDRX1_ODDRX1", ["TXDATA0", "TXDATA1"])
sdram_pll = pad_pll = None
if command_clock is not None and data_clock is not None and command_clock != data_clock:
    errors.append("SDRAM command and data registers are on different clock nets")
if command_clock is not None:
    sdram_pll = expect_source(command_clock, ("EHXPLLL",), ("CLKOP",), "the SDRAM register clock")
if pad_clock is not None:
    pad_pll = expect_source(pad_clock, ("EHXPLLL",), ("CLKOS",), "the SDRAM pad clock")
if sdram_pll and pad_pll and sdram_pll != pad_pll:
    errors.append("the SDRAM pad clock and register clock come from different PLLs")
on_global(command_clock, "the SDRAM register clock")
on_global(pad_clock, "the SDRAM pad clock")
sdram_types = {settings[0] for settings in pad_settings(command_ports + data_ports + ["sdram_clk_o"])}
if len(sdram_types) != 1:
    errors.append(f"the SDRAM pads have I/O types {sorted(sdram_types)}, the budget needs one")
sdram_type = sdram_types.pop() if len(sdram_types) == 1 else None

# LVDS
lvds_ports = expand("lvds_data_o", 8) + ["lvds_clk_o"]
lvds_clock = one_clock(lvds_ports, "ODDR71", ["TXDATA0", "TXDATA6", "ECLK"])
lvds_edge = one_clock(lvds_ports, "ODDR71", [], pin="ECLK")
edge_pll = None
if lvds_clock is not None:
    expect_source(lvds_clock, ("CLKDIVF",), ("CDIVX",), "the LVDS serializer clock")
if lvds_edge is not None:
    edge_pll = expect_source(lvds_edge, ("EHXPLLL",), ("CLKOP",), "the LVDS edge clock")
same_bank(lvds_ports, "the LVDS")

# STRIPE SYNC
report = load_json(args.report)
sync_pad = cells.get(pad_of("stripe_sync_i"))
sync_delay = None
if sync_pad is None or bit_of(sync_pad, "O") is None:
    errors.append("stripe_sync_i has no input pad")
else:
    pad_net = net_name.get(bit_of(sync_pad, "O"))
    for net in report.get("detailed_net_timings", []):
        if net.get("net") == pad_net:
            delays = [endpoint["delay"][1] for endpoint in net["endpoints"]]
            sync_delay = max(delays) if delays else None
    if "detailed_net_timings" not in report:
        errors.append(f"{args.report} has no detailed_net_timings")
    elif sync_delay is None:
        errors.append(f"{args.report} gives no routed delay from the stripe-sync pad")

# DESIGN FIGURES
controller = read(args.controller)
capture = re.search(r"parameter\s+int\s+CAPTURE\s*=\s*(\d+)", controller)
latency = re.search(r"localparam\s+int\s+CL\s*=\s*(\d+)", controller)
if not capture or not latency:
    fail(f"{args.controller} gives no CAPTURE or CL")
capture, latency = int(capture.group(1)), int(latency.group(1))

for message in errors:
    print(f"io_budget: {message}")
if errors:
    sys.exit(1)

sdram_mhz, _ = pll_output(sdram_pll, "CLKOP")
_, shift = pll_output(pad_pll, "CLKOS")
_, base = pll_output(sdram_pll, "CLKOP")
shift -= base
period = 1000.0 / sdram_mhz
edge_mhz, _ = pll_output(edge_pll, "CLKOP")
divider = float(cells[next(name for name, cell in cells.items() if cell["type"] == "CLKDIVF")]
                ["parameters"].get("DIV", "0"))
if divider <= 0:
    fail("the CLKDIVF has no divider")
unit_interval = 1000.0 / (2 * edge_mhz)
pixel = divider * 1000.0 / edge_mhz

# TIMING DATABASE
# Figures whose source is the timing database are checked against it, for the
# routed I/O type of the SDRAM pads.
DATABASE_FIGURES = {
    "oreg_output": ("IOLOGIC:MODE=OREG", "CLK", "IOLDO"),
    "tsreg_output": ("IOLOGIC:MODE=TSREG", "CLK", "IOLTO"),
    "oddr_output": ("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO"),
    "ireg_setup": ("IOLOGIC:MODE=IREG", "setup", "DI"),
    "ireg_hold": ("IOLOGIC:MODE=IREG", "hold", "DI"),
    "pad_output": ("PIO", "PADDO", "PAD"),
    "pad_enable": ("PIO", "PADDT", "PAD"),
    "pad_input": ("PIO", "PAD", "PADDI"),
}
database = args.database or os.environ.get("TRELLIS_DB")
if not database:
    ecppack = shutil.which("ecppack")
    if not ecppack:
        fail("ecppack not on PATH and TRELLIS_DB not set, so the timing database cannot be found")
    database = os.path.join(os.path.dirname(os.path.dirname(os.path.realpath(ecppack))), "share", "trellis",
                            "database")
timing = load_json(os.path.join(database, "ECP5", "timing", f"speed_{args.speed}", "cells.json"))


def database_range(symbol):
    cell, first, second = DATABASE_FIGURES[symbol]
    if cell == "PIO":
        cell = f"PIO:IOTYPE={sdram_type}"
    entries = timing.get(cell)
    if entries is None:
        fail(f"the timing database has no {cell}")
    values = []
    for entry in entries:
        if first in ("setup", "hold") and entry.get("type") == "SetupHold" and entry.get("pin") == second:
            values += entry[first]
        elif entry.get("type") == "IOPath" and entry.get("from_pin") == first and entry.get("to_pin") == second:
            values += entry["rising"] + entry["falling"]
    if not values:
        fail(f"the timing database gives no {first} {second} for {cell}")
    return min(values) / 1000.0, max(values) / 1000.0


for symbol in DATABASE_FIGURES:
    if symbol not in figures:
        fail(f"{args.figures} gives no figure {symbol}")
    if not sources[symbol].startswith("ECP5 timing database"):
        errors.append(f"{symbol} does not name the ECP5 timing database as its source")
    least, most = database_range(symbol)
    typed = figures[symbol]
    if (typed[0] is not None and abs(typed[0] - least) > 0.0005) or \
            (typed[1] is not None and abs(typed[1] - most) > 0.0005):
        errors.append(f"{symbol} is {typed[0]} to {typed[1]} ns in {args.figures}, "
                      f"the timing database gives {least:.3f} to {most:.3f} ns for {sdram_type}")
for message in errors:
    print(f"io_budget: {message}")
if errors:
    sys.exit(1)

# BUDGETS
budgets = []


def budget(interface, check, terms):
    margin = sum(value for _, value in terms)
    budgets.append((interface, check, terms, margin))


budget("RGMII receive", "setup", [("rgmii_phy_valid", low("rgmii_phy_valid")),
                                  ("rgmii_rx_board", -high("rgmii_rx_board")),
                                  ("ddr_rx_setup", -high("ddr_rx_setup"))])
budget("RGMII receive", "hold", [("rgmii_phy_valid", low("rgmii_phy_valid")),
                                 ("rgmii_rx_board", -high("rgmii_rx_board")),
                                 ("ddr_rx_hold", -high("ddr_rx_hold"))])
budget("RGMII transmit", "skew", [("rgmii_phy_skew", high("rgmii_phy_skew")),
                                  ("ddr_tx_skew", -high("ddr_tx_skew")),
                                  ("rgmii_tx_board", -high("rgmii_tx_board"))])


# Every time is taken from the CLKOP edge at the PLL. Both PLL B outputs
# reach the I/O cells through the primary network, so its delay is common to
# launch and capture and only the skew between the two outputs remains.
def sdram_terms(phase):
    clock_early = [("routed pad clock shift", phase), ("oddr_output", low("oddr_output")),
                   ("pad_output clock", low("pad_output"))]
    clock_late = [("routed pad clock shift", phase), ("oddr_output", high("oddr_output")),
                  ("pad_output clock", high("pad_output"))]
    clocks = [("pll_output_skew", -high("pll_output_skew")), ("pll_jitter", -high("pll_jitter"))]
    write_setup = clock_early + [("oreg_output", -high("oreg_output")), ("pad_output data", -high("pad_output"))] + \
        clocks + [("sdram_board", -high("sdram_board")), ("sdram_setup", -low("sdram_setup"))]
    first_word_setup = clock_early + [("tsreg_output", -high("tsreg_output")), ("pad_enable", -high("pad_enable"))] + \
        clocks + [("sdram_board", -high("sdram_board")), ("sdram_setup", -low("sdram_setup"))]
    write_hold = [("routed period", period), ("oreg_output", low("oreg_output")),
                  ("pad_output data", low("pad_output"))] + [(label, -value) for label, value in clock_late] + \
        clocks + [("sdram_board", -high("sdram_board")), ("sdram_hold", -low("sdram_hold"))]
    read_setup = [("CAPTURE periods", capture * period)] + clocks + [("ireg_setup", -high("ireg_setup")),
                                                                     ("CL - 1 periods", -(latency - 1) * period)] + \
        [(label, -value) for label, value in clock_late] + \
        [("sdram_clock_trace", -high("sdram_clock_trace")), ("sdram_access", -high("sdram_access")),
         ("sdram_data_trace", -high("sdram_data_trace")), ("pad_input", -high("pad_input"))]
    read_hold = [("CL periods", latency * period)] + clock_early + \
        [("sdram_clock_trace", low("sdram_clock_trace")), ("sdram_output_hold", low("sdram_output_hold")),
         ("sdram_data_trace", low("sdram_data_trace")), ("pad_input", low("pad_input")),
         ("CAPTURE periods", -capture * period)] + clocks + [("ireg_hold", -high("ireg_hold"))]
    return {"write setup": write_setup, "first write word setup": first_word_setup, "write hold": write_hold,
            "read setup": read_setup, "read hold": read_hold}


for check, terms in sdram_terms(shift).items():
    budget("SDRAM", check, terms)

# Every SDRAM margin moves by plus or minus the shift, so the shifts that
# keep all four at zero or above form one window.
earliest, latest = -1e9, 1e9
for check, terms in sdram_terms(0.0).items():
    rest = sum(value for _, value in terms)
    if check in ("write setup", "first write word setup", "read hold"):
        earliest = max(earliest, -rest)
    else:
        latest = min(latest, rest)

budget("LVDS", "pair-to-pair skew", [("lvds_window x routed unit interval", low("lvds_window") * unit_interval),
                                     ("lvds_output_skew", -high("lvds_output_skew")),
                                     ("lvds_board", -high("lvds_board")), ("lvds_cable", -high("lvds_cable"))])
budget("Stripe-sync", "pulse", [("sync_pulse x routed pixel period", low("sync_pulse") * pixel),
                                ("sync_distortion", -high("sync_distortion")), ("routed pixel period", -pixel),
                                ("sync_aperture", -high("sync_aperture"))])
budget("Stripe-sync", "path", [("routed pixel period", pixel), ("routed pad to flip-flop", -sync_delay),
                               ("io_in_buffer", -high("io_in_buffer")), ("sync_aperture", -high("sync_aperture"))])

# OUTPUT
lines = ["| Interface | Check | Terms (ns) | Margin (ns) |", "|---|---|---|---|"]
for interface, check, terms, margin in budgets:
    listed = ", ".join(f"{label} {value:+.3f}" for label, value in terms)
    lines.append(f"| {interface} | {check} | {listed} | {margin:.3f}{'' if margin >= 0 else ' NEGATIVE'} |")
lines.append("")
lines.append(f"Routed: SDRAM clock {sdram_mhz:.3f} MHz, pad clock shift {shift:.4f} ns "
             f"({shift / period * 360:.1f} degrees), shifts from {earliest:.3f} to {latest:.3f} ns "
             f"({earliest / period * 360:.0f} to {latest / period * 360:.0f} degrees) meet every SDRAM margin; "
             f"LVDS unit interval {unit_interval:.3f} ns; pixel period {pixel:.3f} ns; "
             f"stripe-sync pad to flip-flop {sync_delay:.3f} ns. CAPTURE {capture}, CL {latency} "
             f"from {args.controller}.")
text = "\n".join(lines) + "\n"
print(text)
if args.out:
    with open(args.out, "w") as handle:
        handle.write(text)
negative = [f"{interface} {check}" for interface, check, _, margin in budgets if margin < 0]
for item in negative:
    print(f"io_budget: {item} margin is negative")
if negative:
    sys.exit(1)
