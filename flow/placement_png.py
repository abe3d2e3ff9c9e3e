#!/usr/bin/env python3
import argparse
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from routed_netlist import load_top  # noqa: E402
from units import OTHER, UNITS, unit_of  # noqa: E402

parser = argparse.ArgumentParser(description="Draw the placement of nextpnr by unit as a small PNG.")
parser.add_argument("svg", help="placement picture of nextpnr, for the sites of the device")
parser.add_argument("netlist", help="routed netlist of nextpnr, for the site of each cell")
parser.add_argument("png")
parser.add_argument("--regions", help="floorplan report with the region rectangles")
parser.add_argument("--zoom", type=int, default=6)
parser.add_argument("--limit-kb", type=int, default=200)
args = parser.parse_args()


def fail(message):
    sys.exit(f"placement_png: {message}")


LANE_COLOURS = [(230, 25, 75), (245, 130, 48), (210, 180, 20), (60, 180, 75),
                (0, 160, 160), (0, 110, 220), (145, 30, 180), (240, 50, 230)]
COLOURS = {f"lane {lane}": colour for lane, colour in enumerate(LANE_COLOURS)}
COLOURS.update({"dispatcher": (0, 0, 0), "packer": (128, 0, 0), "MAC": (128, 128, 0),
                "SDRAM controller": (0, 0, 128), "slot manager": (170, 110, 40), OTHER: (150, 150, 150)})
FREE = (232, 232, 232)
EMPTY = (255, 255, 255)
OUTLINE = (0, 0, 0)
NAMES = [unit for unit, _, _ in UNITS] + [OTHER]


# DEVICE SITES
try:
    with open(args.svg) as handle:
        text = handle.read()
except OSError as error:
    fail(f"cannot read {args.svg}: {error}")
view = re.search(r'<svg[^>]*viewBox="([-\d.]+) ([-\d.]+) ([\d.]+) ([\d.]+)"', text)
if not view:
    fail(f"{args.svg} has no viewBox")
left, top, width, height = (float(value) for value in view.groups())
pitch = 50.0                                # nextpnr draws ECP5 tiles 50 units apart
tiles_x, tiles_y = int(width / pitch) + 1, int(height / pitch) + 1
sites = set()
pattern = re.compile(r'<rect x="([-\d.]+)" y="([-\d.]+)" width="([-\d.]+)" height="([-\d.]+)"')
for match in pattern.finditer(text):
    x, y, w, h = (float(value) for value in match.groups())
    if abs(w) >= width * 0.9:
        continue
    sites.add((min(int((x + w / 2 - left) / pitch), tiles_x - 1), min(int((y + h / 2 - top) / pitch), tiles_y - 1)))

# CELLS BY TILE
try:
    netlist = load_top(args.netlist)
except (OSError, ValueError) as error:
    fail(f"cannot read {args.netlist}: {error}")
counts = {}
placed = 0
for name, cell in netlist.get("cells", {}).items():
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
    site = re.match(r"X(\d+)/Y(\d+)/", bel)
    if not site:
        continue
    tile = (int(site.group(1)), int(site.group(2)))
    if tile[0] >= tiles_x or tile[1] >= tiles_y:
        fail(f"{name} at {bel} lies outside the picture of {args.svg}")
    unit = NAMES.index(unit_of(name, str(cell.get("attributes", {}).get("src", ""))))
    counts.setdefault(tile, [0] * len(NAMES))[unit] += 1
    placed += 1
if placed == 0:
    fail(f"{args.netlist} shows no placed cell")

regions = []
if args.regions:
    try:
        with open(args.regions) as handle:
            report = handle.read()
    except OSError as error:
        fail(f"cannot read {args.regions}: {error}")
    regions = [tuple(int(value) for value in match) for match in
               re.findall(r"cells in \S+ \((\d+), (\d+), (\d+), (\d+)\)", report)]
    if not regions:
        fail(f"{args.regions} names no region")

# TILES
# Each tile takes the colour of the unit with most cells in it.
zoom = args.zoom
canvas_width = tiles_x * zoom + 150
canvas_height = max(tiles_y * zoom, 16 * 14 + 8)
image = [[EMPTY] * canvas_width for _ in range(canvas_height)]


def fill(x0, y0, x1, y1, colour):
    for row in range(max(y0, 0), min(y1, canvas_height)):
        image[row][max(x0, 0):min(x1, canvas_width)] = [colour] * (min(x1, canvas_width) - max(x0, 0))


palette = [COLOURS[name] for name in NAMES]
for column in range(tiles_x):
    for row in range(tiles_y):
        tile = (column, row)
        if tile in counts:
            tally = counts[tile]
            colour = palette[max(range(len(tally)), key=lambda index: tally[index])]
        elif tile in sites:
            colour = FREE
        else:
            continue
        fill(column * zoom, row * zoom, (column + 1) * zoom - 1, (row + 1) * zoom - 1, colour)

for x0, y0, x1, y1 in regions:
    x0, y0, x1, y1 = x0 * zoom, y0 * zoom, (x1 + 1) * zoom - 1, (y1 + 1) * zoom - 1
    fill(x0, y0, x1 + 1, y0 + 1, OUTLINE)
    fill(x0, y1, x1 + 1, y1 + 1, OUTLINE)
    fill(x0, y0, x0 + 1, y1 + 1, OUTLINE)
    fill(x1, y0, x1 + 1, y1 + 1, OUTLINE)

# LEGEND
GLYPHS = {
    "0": " ### |#   #|#  ##|# # #|##  #|#   #| ### ", "1": "  #  | ##  |  #  |  #  |  #  |  #  | ### ",
    "2": " ### |#   #|    #|   # |  #  | #   |#####", "3": "#####|   # |  #  |   # |    #|#   #| ### ",
    "4": "   # |  ## | # # |#  # |#####|   # |   # ", "5": "#####|#    |#### |    #|    #|#   #| ### ",
    "6": "  ## | #   |#    |#### |#   #|#   #| ### ", "7": "#####|    #|   # |  #  | #   | #   | #   ",
    "A": " ### |#   #|#   #|#####|#   #|#   #|#   #", "C": " ### |#   #|#    |#    |#    |#   #| ### ",
    "D": "#### |#   #|#   #|#   #|#   #|#   #|#### ", "M": "#   #|## ##|# # #|# # #|#   #|#   #|#   #",
    "R": "#### |#   #|#   #|#### |# #  |#  # |#   #", "S": " ####|#    |#    | ### |    #|    #|#### ",
    "a": "     |     | ### |    #| ####|#   #| ####", "c": "     |     | ### |#    |#    |#   #| ### ",
    "d": "    #|    #| ## #|#  ##|#   #|#   #| ####", "e": "     |     | ### |#   #|#####|#    | ### ", "f": "  ## | #  #| #   |###  | #   | #   | #   ",
    "g": "     | ####|#   #|#   #| ####|    #| ### ", "h": "#    |#    |# ## |##  #|#   #|#   #|#   #",
    "i": "  #  |     | ##  |  #  |  #  |  #  | ### ", "k": "#    |#    |#  # |# #  |##   |# #  |#  # ",
    "l": " ##  |  #  |  #  |  #  |  #  |  #  | ### ", "m": "     |     |## # |# # #|# # #|#   #|#   #",
    "n": "     |     |# ## |##  #|#   #|#   #|#   #", "o": "     |     | ### |#   #|#   #|#   #| ### ",
    "p": "     |     |#### |#   #|#### |#    |#    ", "r": "     |     |# ## |##  #|#    |#    |#    ",
    "s": "     |     | ####|#    | ### |    #|#### ", "t": " #   | #   |###  | #   | #   | #  #|  ## ",
    "u": "     |     |#   #|#   #|#   #|#  ##| ## #", " ": "     |     |     |     |     |     |     ",
}


def write(x, y, label):
    for character in label:
        glyph = GLYPHS.get(character)
        if glyph is None:
            fail(f"no glyph for {character!r}")
        for row, line in enumerate(glyph.split("|")):
            for column, dot in enumerate(line):
                if dot == "#":
                    image[y + row][x + column] = OUTLINE
        x += 6


entries = [(name, COLOURS[name]) for name in NAMES] + [("free", FREE)]
if regions:
    entries.append(("region", None))
legend_x = tiles_x * zoom + 10
for index, (name, colour) in enumerate(entries):
    y = 6 + index * 14
    if colour is None:
        fill(legend_x, y, legend_x + 10, y + 1, OUTLINE)
        fill(legend_x, y + 9, legend_x + 10, y + 10, OUTLINE)
        fill(legend_x, y, legend_x + 1, y + 10, OUTLINE)
        fill(legend_x + 9, y, legend_x + 10, y + 10, OUTLINE)
    else:
        fill(legend_x, y, legend_x + 10, y + 10, colour)
    write(legend_x + 16, y + 2, name)

# PNG
raw = b"".join(b"\x00" + b"".join(bytes(pixel) for pixel in line) for line in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


png = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", canvas_width, canvas_height, 8, 2, 0, 0, 0)) +
       chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
if len(png) > args.limit_kb * 1024:
    fail(f"{args.png} would take {len(png) // 1024} KB, more than {args.limit_kb} KB")
with open(args.png, "wb") as handle:
    handle.write(png)
used = sum(1 for tile in counts)
print(f"placement_png: {args.png}, {canvas_width} x {canvas_height} pixels, {len(png) // 1024} KB, "
      f"{placed} cells in {used} tiles, {len(regions)} regions")
