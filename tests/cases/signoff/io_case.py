#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser(description="Write a routed-netlist excerpt and a report excerpt "
                                             "with the renderer's I/O cells, in nextpnr's formats.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--bad", action="store_true", help="leave the input register of sdram_dq_io[5] out")
parser.add_argument("--slow-txc", action="store_true", help="give rgmii_txc_o a slow slew rate")
parser.add_argument("--fabric-pad-clock", action="store_true", help="route the SDRAM pad clock outside the DCCA")
args = parser.parse_args()

cells = {}
netnames = {}
bits = {}
ports = {}


def net(name):
    if name not in bits:
        bits[name] = len(bits) + 2
        netnames[name] = {"hide_name": 0, "bits": [bits[name]], "attributes": {}}
    return [bits[name]]


def word(value):
    return format(value, "032b")


def cell(name, kind, inputs, outputs, parameters=None, attributes=None):
    connections = {port: net(signal) for port, signal in {**inputs, **outputs}.items()}
    directions = {**{port: "input" for port in inputs}, **{port: "output" for port in outputs}}
    cells[name] = {"hide_name": 0, "type": kind, "parameters": parameters or {},
                   "attributes": attributes or {}, "port_directions": directions, "connections": connections}


def top_port(name, direction):
    # The pad's B pin sits on the port net, as nextpnr writes it.
    base, _, index = name.partition("[")
    entry = ports.setdefault(base, {"direction": direction, "bits": []})
    position = int(index[:-1]) if index else 0
    entry["bits"] += [0] * (position + 1 - len(entry["bits"]))
    entry["bits"][position] = net(name)[0]
    return name


# CLOCKS
def pll(name, dividers, outputs):
    parameters = {"CLKI_DIV": word(dividers[0]), "CLKFB_DIV": word(dividers[1]), "FEEDBK_PATH": "CLKOP"}
    for output, (divider, cphase, fphase) in dividers[2].items():
        parameters.update({f"{output}_DIV": word(divider), f"{output}_CPHASE": word(cphase),
                           f"{output}_FPHASE": word(fphase), f"{output}_ENABLE": "ENABLED"})
    cell(name, "EHXPLLL", {"CLKI": "clk50"}, outputs, parameters)


pll("clocks.pll_a", (2, 5, {"CLKOP": (6, 5, 0), "CLKOS": (10, 9, 0)}), {"CLKOP": "tx_clk", "CLKOS": "render_clk"})
pll("clocks.pll_b", (3, 8, {"CLKOP": (5, 4, 0), "CLKOS": (5, 6, 1)}), {"CLKOP": "sdram_clk", "CLKOS": "sdram_pad_clk"})
pll("clocks.pll_c", (5, 28, {"CLKOP": (2, 1, 0)}), {"CLKOP": "clocks.pll_c_op"})
cell("clocks.eclk_sync", "ECLKSYNCB", {"ECLKI": "clocks.pll_c_op"}, {"ECLKO": "eclk"})
cell("eclk$eclk6_0$buffer", "TRELLIS_ECLKBUF", {"ECLKI": "eclk"}, {"ECLKO": "eclk$eclk6_0"})
cell("clocks.pixel_divider", "CLKDIVF", {"CLKI": "eclk$eclk6_0"}, {"CDIVX": "pixel_clk"}, {"DIV": "3.5"})
for clock in ("tx_clk", "sdram_clk", "sdram_pad_clk", "pixel_clk", "rgmii_rxc_i$TRELLIS_IO_IN"):
    cell(f"$gbuf${clock}", "DCCA", {"CLKI": clock}, {"CLKO": f"$glbnet${clock}"})
cell("rgmii_rxc_i$tr_io", "TRELLIS_IO", {"B": top_port("rgmii_rxc_i", "input")},
     {"O": "rgmii_rxc_i$TRELLIS_IO_IN"}, {"DIR": "INPUT"}, {"LOC": "K23", "NEXTPNR_BEL": "X126/Y50/PIOA"})


# I/O CELLS
# The SDRAM data pads are explicit BB cells, which nextpnr names after the
# instance, not after the port.
LVCMOS33 = {"IO_TYPE": "LVCMOS33", "DRIVE": "8", "SLEWRATE": "FAST"}


def port(name, ball, mode, clock, inputs, outputs, eclk=None, pad=None, standard=None):
    pad = pad or f"{name}$tr_io"
    parameters = {"MODE": mode}
    if mode == "ODDR71":
        parameters = {"MODE": "ODDRXN", "ODDRXN.MODE": "ODDR71"}
    wiring = {"CLK": f"$glbnet${clock}" if clock != "pixel_clk" else "$glbnet$pixel_clk"}
    if eclk:
        wiring["ECLK"] = eclk
    cell(f"{pad}$IOL", "IOLOGIC", {**wiring, **{pin: f"{name}.{pin}" for pin in inputs}},
         {pin: f"{name}.{pin}" for pin in outputs}, parameters)
    cell(pad, "TRELLIS_IO", {"IOLDO": f"{name}.IOLDO", "B": top_port(name, "output")}, {}, {"DIR": "OUTPUT"},
         {"LOC": ball, **(standard or LVCMOS33)})


for index in range(4):
    port(f"rgmii_rxd_i[{index}]", "C23", "IDDRX1_ODDRX1", "rgmii_rxc_i$TRELLIS_IO_IN", [], ["RXDATA0", "RXDATA1"])
    port(f"rgmii_txd_o[{index}]", "D25", "IDDRX1_ODDRX1", "tx_clk", ["TXDATA0", "TXDATA1"], [])
port("rgmii_rx_ctl_i", "B26", "IDDRX1_ODDRX1", "rgmii_rxc_i$TRELLIS_IO_IN", [], ["RXDATA0", "RXDATA1"])
port("rgmii_tx_ctl_o", "F25", "IDDRX1_ODDRX1", "tx_clk", ["TXDATA0", "TXDATA1"], [])
port("rgmii_txc_o", "B24", "IDDRX1_ODDRX1", "tx_clk", ["TXDATA0", "TXDATA1"], [],
     standard={**LVCMOS33, "SLEWRATE": "SLOW"} if args.slow_txc else None)

commands = ["sdram_cke_o", "sdram_cs_n_o", "sdram_ras_n_o", "sdram_cas_n_o", "sdram_we_n_o"]
commands += [f"sdram_ba_o[{index}]" for index in range(2)] + [f"sdram_a_o[{index}]" for index in range(13)]
commands += [f"sdram_dqm_o[{index}]" for index in range(4)]
for name in commands:
    port(name, "B13", "IREG_OREG", "sdram_clk", ["TXDATA0"], [])
for index in range(32):
    outputs = [] if args.bad and index == 5 else ["INFF"]
    port(f"sdram_dq_io[{index}]", "B4", "IREG_OREG", "sdram_clk", ["TXDATA0", "TSDATA0"], outputs,
         pad=f"pads.dq[{index}].pad")
port("sdram_clk_o", "A18", "IDDRX1_ODDRX1", "sdram_pad_clk", ["TXDATA0", "TXDATA1"], [])
if args.fabric_pad_clock:
    cells["sdram_clk_o$tr_io$IOL"]["connections"]["CLK"] = net("sdram_pad_clk")

lvds_balls = ["H3", "K2", "L2", "N1", "R4", "V4", "W4", "T3"]
for index, ball in enumerate(lvds_balls):
    port(f"lvds_data_o[{index}]", ball, "ODDR71", "pixel_clk", [f"TXDATA{bit}" for bit in range(7)], [],
         eclk="eclk$eclk6_0", standard={"IO_TYPE": "LVDS"})
port("lvds_clk_o", "P4", "ODDR71", "pixel_clk", [f"TXDATA{bit}" for bit in range(7)], [], eclk="eclk$eclk6_0",
     standard={"IO_TYPE": "LVDS"})

# STRIPE SYNC
cell("stripe_sync_i$tr_io", "TRELLIS_IO", {"B": top_port("stripe_sync_i", "input")},
     {"O": "stripe_sync_i$TRELLIS_IO_IN"}, {"DIR": "INPUT"}, {"LOC": "J24"})
cell("output_packer.pack.sync_input.cdc_meta_TRELLIS_FF_Q", "TRELLIS_FF",
     {"M": "stripe_sync_i$TRELLIS_IO_IN", "CLK": "$glbnet$pixel_clk"}, {"Q": "output_packer.pack.sync_input.cdc_meta"})

netlist = {"creator": "nextpnr-ecp5 excerpt for the signoff self-test",
           "modules": {"top": {"settings": {}, "attributes": {"top": word(1)}, "ports": ports,
                               "cells": cells, "netnames": netnames}}}
report = {"utilization": {}, "fmax": {}, "critical_paths": [],
          "detailed_net_timings": [{"net": "stripe_sync_i$TRELLIS_IO_IN", "sources": [],
                                    "driver": "stripe_sync_i$tr_io", "port": "O", "event": "<async>",
                                    "endpoints": [{"cell": "output_packer.pack.sync_input.cdc_meta_TRELLIS_FF_Q",
                                                   "port": "M", "event": "posedge $glbnet$pixel_clk",
                                                   "delay": [4.2, 4.5]}]}]}
with open(args.netlist, "w") as handle:
    json.dump(netlist, handle, indent=1)
with open(args.report, "w") as handle:
    json.dump(report, handle, indent=1)
