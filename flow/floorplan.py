# Pre-place script for nextpnr-ecp5 (--pre-place), run inside nextpnr's Python.
import itertools
import json
import os
import sys

LANES = 8
HARD_BLOCKS = ("DP16KD", "MULT18X18D")

# Slices share clock, reset and enable between their two flip-flops, and the
# placer needs room to spread, so a region is taken as full well before every
# bel is used.
FILL_LIMIT = {"TRELLIS_COMB": 0.80, "TRELLIS_FF": 0.80, "TRELLIS_RAMW": 0.80,
              "DP16KD": 1.0, "MULT18X18D": 1.0, "ALU54B": 1.0}


# FIXED REGIONS
# The packer's word selection spans the eight lane FIFO heads, and the placer
# otherwise spreads it between the FIFOs and the bank 6 pins with 13 ns of
# routing. Keep it with the serializers in the lower left quarter.
OUTPUT = ("output_region", (1, 40, 45, 94),
          ("output_packer.", "serializer."), ("rtl/output/",), None)

# Keep the receive MAC beside bank 2 with the write side of its FIFOs, and the
# register request FIFO whose RAM it writes. The download FIFO's write side is
# named by its registers, because its wr_pointer_sync is on the read clock.
DOWNLOAD_WRITE_SIDE = ("download_fifo.wr_bin", "download_fifo.wr_gray", "download_fifo.wr_accept",
                       "download_fifo.wr_full", "download_fifo.wr_free", "download_fifo.wr_used",
                       "download_fifo.wr_side_reset.", "download_fifo.rd_pointer_sync.",
                       "download_fifo.rd_bin_at_wr", "download_fifo.rd_gray_at_wr")
RECEIVE = ("receive_region", (98, 30, 125, 62),
           ("receive.", "rgmii_receive.", "request_fifo.") + DOWNLOAD_WRITE_SIDE,
           ("rtl/mac/mac_rx.sv", "rtl/mac/rgmii_rx.sv"), None)


# LANE ANCHORS
# The multiplier and block RAM sites lie in rows across the die. The lanes
# take a grid of four columns by two bands, each column holding a quarter of
# the multiplier sites of a row, and the upper band taking the first four hard
# rows. Each lane's multipliers go to the multiplier row nearest the middle of
# its band and its block RAMs to the block RAM row nearest that, in the lane's
# own column. A lane has more block RAMs than its share of one row, so the rest
# go to the band's other block RAM row, filled from the column's right end,
# which keeps the left ends of rows 46 and 82 free for the lane FIFOs of the
# output region.
#
# Neither the lane logic nor the dispatcher is held in a region. The static
# placer does not see regions until it legalises, and a region whose cells the
# solver left far outside it makes the strict legaliser rip them up in turn,
# which had not ended after 12 and 22 minutes in two trials. The fixed RAMs and
# multipliers pull each lane's logic to them, and the dispatcher is left to the
# pull of its eight lane buses.
FIRST_ROW = {}


def lane_anchors(sites, width, height):
    multiplier_columns = sorted({x for x, _, kind in sites if kind == "MULT18X18D"})
    rows = sorted({y for _, y, kind in sites if kind in HARD_BLOCKS})
    if len(multiplier_columns) < 4 or len(rows) < 5:
        raise RuntimeError("floorplan: the device has too few multiplier columns or hard rows for the lane grid")

    share = len(multiplier_columns) / 4
    edges = [0]
    for column in range(1, 4):
        split = int(round(column * share))
        edges.append((multiplier_columns[split - 1] + multiplier_columns[split]) // 2)
    edges.append(width)
    band = (rows[3] + rows[4]) // 2
    bands = [(1, band), (band + 1, height - 1)]

    anchors = []
    for lane in range(LANES):
        top, bottom = bands[lane // 4]
        left, right = edges[lane % 4] + 1, edges[lane % 4 + 1]
        middle = (top + bottom) / 2
        multiplier_rows = sorted({y for _, y, kind in sites if kind == "MULT18X18D" and top <= y <= bottom})
        ram_rows = sorted({y for _, y, kind in sites if kind == "DP16KD" and top <= y <= bottom})
        multiplier_row = min(multiplier_rows, key=lambda y: abs(y - middle))
        ram_rows.sort(key=lambda y: (abs(y - multiplier_row), abs(y - middle)))
        first_row, second_row = ram_rows[0], ram_rows[1]
        prefix = (f"gen_lane[{lane}].render_lane.",)
        FIRST_ROW[f"lane{lane}_rams"] = first_row
        anchors.append((f"lane{lane}_rams", (left, min(first_row, second_row), right, max(first_row, second_row)),
                        prefix, (), ("DP16KD",)))
        anchors.append((f"lane{lane}_multipliers", (left, multiplier_row, right, multiplier_row), prefix, (),
                        ("MULT18X18D",)))
    return anchors


def inside(rectangle, x, y):
    x0, y0, x1, y1 = rectangle
    return x0 <= x <= x1 and y0 <= y <= y1


# CAPACITY CHECK
# A set of regions can hold its cells only if, for every subset of regions and
# every bel type, the cells of the subset fit in the bels of the union of its
# rectangles (Hall's condition). Only subsets of regions that overlap one
# another need checking, and tiles are grouped by the regions that cover them,
# so a union is a sum over these groups.
def check_capacity(regions, sites, demand):
    names = [region[0] for region in regions]
    rectangles = [region[1] for region in regions]
    groups = {}
    for x, y, kind in sites:
        mask = 0
        for index, rectangle in enumerate(rectangles):
            if inside(rectangle, x, y):
                mask |= 1 << index
        if mask:
            groups.setdefault(mask, {}).setdefault(kind, 0)
            groups[mask][kind] += 1

    def capacity(subset, kind):
        return sum(counts.get(kind, 0) for mask, counts in groups.items() if mask & subset)

    lines, failures = [], []
    kinds = sorted({kind for counts in demand.values() for kind in counts})
    for index, name in enumerate(names):
        cells = demand.get(name, {})
        parts = []
        for kind in kinds:
            available = capacity(1 << index, kind)
            if cells.get(kind, 0):
                parts.append(f"{kind} {cells[kind]}/{available}")
        lines.append(f"{name}: " + ", ".join(parts))

    def overlap(first, second):
        return any(mask >> first & 1 and mask >> second & 1 for mask in groups)

    components = []
    for index in range(len(names)):
        joined = [component for component in components if any(overlap(index, other) for other in component)]
        components = [component for component in components if component not in joined]
        components.append(sorted({index}.union(*joined)))

    for component in components:
        for size in range(1, len(component) + 1):
            for members in itertools.combinations(component, size):
                subset = sum(1 << index for index in members)
                for kind in kinds:
                    needed = sum(demand.get(names[index], {}).get(kind, 0) for index in members)
                    if needed == 0:
                        continue
                    available = capacity(subset, kind)
                    if needed > FILL_LIMIT.get(kind, 1.0) * available:
                        label = " + ".join(names[index] for index in members)
                        failures.append(f"{label}: {needed} {kind} in {available} bels, "
                                        f"over the limit of {FILL_LIMIT.get(kind, 1.0):.0%}")
    return lines, failures


# A region with a list of cell types takes only those cells of its instance,
# which are fixed to its sites in name order instead of being constrained.
def match(regions, cells):
    members = {}
    for name, source, kind in cells:
        for region, _, prefixes, files, kinds in regions:
            if kinds is not None and kind not in kinds:
                continue
            if name.startswith(prefixes) or (files and source.startswith(files)):
                members.setdefault(region, []).append((name, kind))
                break
    return members


def plan(variant, sites, width, height):
    if variant == "files":
        return [OUTPUT, RECEIVE]
    if variant == "lanes":
        return [OUTPUT, RECEIVE] + lane_anchors(sites, width, height)
    raise RuntimeError(f"floorplan: unknown variant {variant!r}, expected files or lanes")


def apply(ctx, variant):
    sites = []
    bels = {}
    width = height = 0
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        kind = ctx.getBelType(bel)
        sites.append((location.x, location.y, kind))
        bels.setdefault(kind, []).append((location.x, location.y, bel))
        width, height = max(width, location.x), max(height, location.y)
    regions = plan(variant, sites, width, height)

    # nextpnr's cell map iterates in a for statement but not in a comprehension.
    cells = []
    for name, cell in ctx.cells:
        cells.append((name, str(cell.attrs["src"]) if "src" in cell.attrs else "", cell.type))
    members = match(regions, cells)
    demand = {}
    for region, items in members.items():
        for _, kind in items:
            demand.setdefault(region, {}).setdefault(kind, 0)
            demand[region][kind] += 1

    report = [f"variant {variant}"]
    for region, rectangle, _, _, _ in regions:
        if not members.get(region):
            raise RuntimeError(f"floorplan: no cell matched {region}")
        report.append(f"{len(members[region])} cells in {region} {rectangle}")
    lines, failures = check_capacity(regions, sites, demand)
    report += lines + [f"over-full {failure}" for failure in failures]

    # nextpnr's Python prints to standard output, not to its log, so the
    # report also goes to the file that pnr.sh names.
    text = "".join(f"floorplan: {line}\n" for line in report)
    print(text, end="")
    if os.environ.get("FLOORPLAN_REPORT"):
        with open(os.environ["FLOORPLAN_REPORT"], "w") as handle:
            handle.write(text)
    if failures:
        raise RuntimeError("floorplan: over-full regions:\n" + "\n".join(failures))

    for region, rectangle, _, _, kinds in regions:
        if kinds is None:
            ctx.createRectangularRegion(region, *rectangle)
            for name, _ in members[region]:
                ctx.constrainCellToRegion(name, region)
            continue
        first_row = FIRST_ROW.get(region)
        free = sorted(((first_row is not None and y != first_row, x if y == first_row or first_row is None else -x), bel)
                      for kind in kinds for x, y, bel in bels.get(kind, [])
                      if inside(rectangle, x, y) and ctx.checkBelAvail(bel))
        for name, _ in sorted(members[region]):
            while free:
                _, bel = free.pop(0)
                ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)
                if ctx.isBelLocationValid(bel, False):
                    break
                ctx.unbindBel(bel)
            else:
                raise RuntimeError(f"floorplan: no valid site left in {region} for {name}")


# STANDALONE CHECK
# Outside nextpnr the script checks a case file of sites, regions and cell
# counts, which is how the capacity check is tested on a bad input.
def check_case(path):
    with open(path) as handle:
        case = json.load(handle)
    sites = []
    for kind, rows in case["sites"].items():
        for x0, y0, x1, y1 in rows:
            sites += [(x, y, kind) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)]
    regions = [(name, tuple(rectangle), (), (), None) for name, rectangle in case["regions"].items()]
    lines, failures = check_capacity(regions, sites, case["demand"])
    for line in lines:
        print(f"floorplan: {line}")
    for failure in failures:
        print(f"floorplan: over-full {failure}")
    return not failures


if "ctx" in globals():
    # Run with --run instead of --pre-place, the script finds the design
    # unpacked, and packs it only to check the regions.
    unpacked = False
    for _, cell in ctx.cells:
        unpacked = unpacked or cell.type in ("LUT4", "CCU2C")
    if unpacked:
        ctx.pack()
    apply(ctx, os.environ.get("FLOORPLAN", "lanes"))
elif __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: floorplan.py CASE.json")
    sys.exit(0 if check_case(sys.argv[1]) else 1)
