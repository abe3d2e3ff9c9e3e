# Cell counts of the packed design by instance path, run as nextpnr's --run script.
import os

LANES = 8
LANE_PREFIX = "gen_lane[{lane}].render_lane."
LANE_UNITS = ("scan", "distance", "profile", "blur")
KINDS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")


def tally(kinds):
    counts = dict.fromkeys(KINDS, 0)
    for kind in kinds:
        if kind in counts:
            counts[kind] += 1
    return counts


def row(label, counts):
    return f"{label:<28}" + "".join(f"{counts[kind]:>18,}" for kind in KINDS)


def spread(values):
    low, high = min(values), max(values)
    return f"{low:,}" if low == high else f"{low:,} to {high:,}"


def count(cells):
    failures = []
    lanes = []
    for lane in range(LANES):
        prefix = LANE_PREFIX.format(lane=lane)
        inside = [(name[len(prefix):], kind) for name, kind in cells if name.startswith(prefix)]
        if not inside:
            failures.append(f"no cell matches {prefix}")
        units = {}
        for unit in LANE_UNITS:
            members = [kind for name, kind in inside if name.startswith(unit + ".")]
            if inside and not members:
                failures.append(f"no cell matches {prefix}{unit}.")
            units[unit] = tally(members)
        units["lane logic"] = tally(kind for name, kind in inside
                                    if not name.startswith(tuple(unit + "." for unit in LANE_UNITS)))
        lanes.append((tally(kind for _, kind in inside), units))

    # Cells outside the lanes go to the first part of their path.
    others = {}
    for name, kind in cells:
        if name.startswith("gen_lane["):
            continue
        head = name.split(".", 1)[0] if "." in name else "(top level)"
        others.setdefault(head, []).append(kind)

    header = f"{'':<28}" + "".join(f"{kind:>18}" for kind in KINDS)
    lines = ["PER LANE", header]
    for lane, (totals, _) in enumerate(lanes):
        lines.append(row(f"lane {lane}", totals))
    lines.append(f"{'range':<28}" + "".join(f"{spread([totals[kind] for totals, _ in lanes]):>18}"
                                             for kind in KINDS))

    lines += ["", "PER LANE UNIT, RANGE OVER THE LANES", header]
    for unit in LANE_UNITS + ("lane logic",):
        lines.append(f"{unit:<28}" + "".join(
            f"{spread([units[unit][kind] for _, units in lanes]):>18}" for kind in KINDS))

    lines += ["", "OUTSIDE THE LANES", header]
    for head in sorted(others, key=lambda head: -len(others[head])):
        lines.append(row(head, tally(others[head])))

    total = tally(kind for _, kind in cells)
    lane_share = {kind: sum(totals[kind] for totals, _ in lanes) for kind in KINDS}
    lines += ["", row("design", total), row("eight lanes", lane_share)]
    return lines, failures


# The packer adds a CCU2C where a carry chain is fed in or out from logic, and
# names its two halves $nextpnr_CCU2C_<n>$CCU2_COMB0 and COMB1. They take the
# path of the chain cell that their carry connects to, or they would all land
# outside the lanes.
def carry_neighbours(cell):
    names = []
    for port, info in cell.ports:
        net = info.net
        if net is None:
            continue
        if port == "FCI" and net.driver.cell is not None:
            names.append(net.driver.cell.name)
        if port == "FCO":
            for user in net.users:
                names.append(user.cell.name)
    return names


def packed_cells():
    unpacked = False
    for _, cell in ctx.cells:
        unpacked = unpacked or cell.type in ("LUT4", "CCU2C")
    if unpacked:
        ctx.pack()

    # nextpnr's cell map iterates in a for statement but not in a comprehension.
    cells = []
    links = {}
    for name, cell in ctx.cells:
        cells.append((name, cell.type))
        if name.startswith("$nextpnr_CCU2C_"):
            links.setdefault(name.split("$CCU2_")[0], []).extend(carry_neighbours(cell))

    owners = {}
    for _ in range(len(links) + 1):
        changed = False
        for stem, neighbours in links.items():
            if stem in owners:
                continue
            for neighbour in neighbours:
                owner = owners.get(neighbour.split("$CCU2_")[0], neighbour)
                if not owner.startswith("$"):
                    owners[stem] = owner
                    changed = True
                    break
        if not changed:
            break
    attributed = [(owners.get(name.split("$CCU2_")[0], name) if name.startswith("$nextpnr_CCU2C_") else name, kind)
                  for name, kind in cells]
    return attributed, sum(1 for name, _ in cells if name.startswith("$nextpnr_CCU2C_"))


def main():
    cells, carry_cells = packed_cells()
    lines, failures = count(cells)
    loose = sum(1 for name, _ in cells if name.startswith("$nextpnr_CCU2C_"))
    lines.append(f"packer carry cells {carry_cells:,}, of which {loose:,} found no chain cell with a path")
    lines += [f"unit_cells: {failure}" for failure in failures]

    text = "".join(line + "\n" for line in lines)
    print(text, end="")
    if os.environ.get("UNIT_CELLS_REPORT"):
        with open(os.environ["UNIT_CELLS_REPORT"], "w") as handle:
            handle.write(text)
    if failures:
        raise RuntimeError("unit_cells: " + "; ".join(failures))


main()
