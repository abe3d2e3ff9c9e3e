#!/usr/bin/env python3
import argparse
import re
import sys

# Signals of clock_reset that the top-level testbench reads by name.
TAPS = ["ctrl_rst", "rx_rst", "tx_rst", "render_rst", "sdram_rst", "pixel_rst", "pixel_clk"]

# Signals that it forces to reset a domain. Each rerouted net leaves the
# netlist from its one driver and comes back to every reader through the
# wrapper, where the testbench can force it. The other requests are merged by
# synthesis into the logic that reads them (want_tx and want_render are one
# net, and the flush and event logic reads pll_up directly), so forcing them
# would not act as in the RTL. They stay as constants, and the make target
# refuses scenarios that reset tx, render, sdram or pixel alone.
REROUTED = ["pll_a_lock", "pll_b_lock", "pll_c_lock", "want_rx"]
CONSTANT = {"want_tx": 0, "want_render": 0, "want_sdram": 0, "want_pixel": 0}
DRIVER_PORTS = ("LOCK", "Z", "Q")

# Outputs of a model that are tied to 0 and must not be read.
UNMODELLED = {"MULT18X18D": re.compile(r"^(SRO[AB]\d+|RO[ABC]\d+|SIGNEDP)$")}


def module_definitions(path, seen=None):
    """Module name -> True when the file gives it a body, False for a black box."""
    seen = seen if seen is not None else set()
    if path in seen:
        return {}
    seen.add(path)
    text = open(path).read()
    found = {}
    directory = path.rsplit("/", 1)[0] if "/" in path else "."
    for include in re.findall(r'^\s*`include\s+"([^"]+)"', text, re.M):
        for name, body in module_definitions(f"{directory}/{include}", seen).items():
            found.setdefault(name, body)
    for match in re.finditer(r"((?:\(\*[^*]*\*\)\s*)*)^\s*module\s+(\\\S+|\w+)", text, re.M):
        attributes, name = match.group(1), match.group(2).lstrip("\\")
        found.setdefault(name, "blackbox" not in attributes)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="renderer_top_netlist")
    parser.add_argument("--shell", required=True, help="wrapper written here")
    parser.add_argument("--models", nargs="+", required=True,
                        help="model files in the order the simulator reads them")
    parser.add_argument("--netlist-out", required=True, help="netlist with the rerouted nets written here")
    parser.add_argument("--plant", help="also write a copy of it with bit 3 of LVDS pair 0 stuck at 1")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(rf"^module\s+{args.top}\s*\(", text, re.M)
    if not header:
        sys.exit(f"prepare: no module {args.top} in {args.netlist}")
    body = text[header.start():text.index("endmodule", header.start())]

    # CELL MODELS
    models = {}
    for path in args.models:
        for name, has_body in module_definitions(path).items():
            models.setdefault(name, (has_body, path))
    cells = {}
    current = None
    for line in body.split("\n"):
        if current is not None:
            if line.startswith("  );"):
                current = None
            else:
                current.append(line)
            continue
        match = re.match(r"^  (\\\S+|[A-Za-z_]\w*)\s+(#\(|\\|[A-Za-z_])", line)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "reg", "assign"):
            current = [line]
            cells.setdefault(match.group(1).lstrip("\\"), []).append(current)
    failed = False
    print(f"{'Cell':18} {'Count':>7}  Model")
    for kind in sorted(cells):
        has_body, path = models.get(kind, (False, "none"))
        state = path if has_body else f"{path} (black box)" if kind in models else "none"
        print(f"{kind:18} {len(cells[kind]):7d}  {state}")
        if not has_body:
            failed = True
        pattern = UNMODELLED.get(kind)
        if pattern:
            for instance in cells[kind]:
                for port in re.findall(r"\.(\w+)\(", "\n".join(instance)):
                    if pattern.match(port):
                        print(f"prepare: a {kind} output {port} is connected, and the model does not drive it")
                        failed = True
                        break
    if failed:
        sys.exit("prepare: the netlist uses cells without a behavioural model")

    # WRAPPER
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\\?\S+)\s*;", body, re.M)
    if not ports:
        sys.exit("prepare: no ports found")
    for name in TAPS:
        if not re.search(rf"^\s*wire\s+(\[\d+:\d+\]\s+)?\\clocks\.{name} ;", body, re.M):
            sys.exit(f"prepare: the netlist has no net clocks.{name}")

    # REROUTED NETS
    # The driver's pin moves to a new output port, and an assignment from a
    # new input port drives the net for its readers.
    start, end = header.start(), header.start() + len(body)
    declarations, assignments = [], []
    for name in REROUTED:
        net = re.escape(f"\\clocks.{name} ")
        drivers = list(re.finditer(rf"^(    \.(?:{'|'.join(DRIVER_PORTS)})\(){net}\)", body, re.M))
        if len(drivers) != 1 or re.search(rf"^\s*assign\s+{net}\s*=", body, re.M):
            sys.exit(f"prepare: clocks.{name} does not have exactly one cell driver in the netlist")
        body = body[:drivers[0].start()] + drivers[0].group(1) + f"driven_{name})" + body[drivers[0].end():]
        declarations += [f"  output driven_{name};", f"  input forced_{name};"]
        assignments.append(f"  assign \\clocks.{name}  = forced_{name};")
    extra = ", ".join(f"driven_{name}, forced_{name}" for name in REROUTED)
    body = re.sub(rf"^(module\s+{args.top}\s*\()", rf"\g<1>{extra}, ", body, count=1, flags=re.M)
    body = body.replace(");\n", ");\n" + "\n".join(declarations) + "\n", 1)
    text = text[:start] + body + "\n".join(assignments) + "\n" + text[end:]
    with open(args.netlist_out, "w") as out:
        out.write(text)
    lines = ["// Generated by tb/netlist/prepare.py from the synthesized netlist.",
             "module renderer_top ("]
    lines += [f"  {direction} wire {width or ''}{name}{',' if k < len(ports) - 1 else ''}"
              for k, (direction, width, name) in enumerate(ports)]
    lines += [");", ""]
    lines += [f"  wire driven_{name};" for name in REROUTED]
    lines += ["", f"  {args.top} netlist ("]
    lines += [f"    .driven_{name}(driven_{name}), .forced_{name}(clocks.{name})," for name in REROUTED]
    lines += [f"    .{name}({name}){',' if k < len(ports) - 1 else ''}" for k, (_, _, name) in enumerate(ports)]
    lines += ["  );", "", "  if (1) begin : clocks"]
    lines += [f"    wire {name} = netlist.\\clocks.{name} ;" for name in TAPS]
    for name in REROUTED:
        lines += [f"    logic {name};", f"    assign {name} = driven_{name};"]
    lines += [f"    logic {name} = 1'b{value};" for name, value in CONSTANT.items()]
    lines += ["  end", "", "endmodule", ""]
    with open(args.shell, "w") as out:
        out.write("\n".join(lines))

    # PLANTED FAULT
    if args.plant:
        cell = text.find("gen_pair[0].data_cell ")
        end = text.find("  );", cell)
        planted, count = re.subn(r"\.D3\([^()]*\)", ".D3(1'h1)", text[cell:end])
        if cell < 0 or count != 1:
            sys.exit("prepare: the serializer cell of LVDS pair 0 was not found, nothing planted")
        with open(args.plant, "w") as out:
            out.write(text[:cell] + planted + text[end:])


if __name__ == "__main__":
    main()
