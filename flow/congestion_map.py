"""Congestion picture of the top's global routes.

Usage: congestion_map.py GUIDES DEF TILE_LEF CONGESTION_RPT PNG

Each gcell is drawn in the colour of its busiest edge on any signal layer:
the nets whose guides cross that edge along the layer's direction, over the
layer's tracks across one gcell (the count that track_use.py takes), from dark
blue at 0 through green and yellow to red at 100% and more. The placement
keep-outs (SRAMs, tile array, channels) are drawn in white outline, the tiles
in grey, and every gcell that the global router's congestion report names is
ringed in magenta. The picture is written to PNG, with one line of figures on
standard output; the script exits 1 on input that it can't read.
"""

import re
import sys
from collections import defaultdict

from png_image import write_png
from route_guides import LAYERS, edge_crossings, read_guides

guides_path, def_path, lef_path, report_path, png_path = sys.argv[1:6]

layers = LAYERS

text = open(def_path).read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / dbu for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
width, height = [float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(lef_path).read()).groups()]
tiles = [(float(x) / dbu, float(y) / dbu) for x, y in re.findall(r"- \S+ trk_tile \+ \w+ \( (\d+) (\d+) \)", text)]
if len(tiles) != 6:
    sys.exit("congestion_map: %d tiles in %s, six expected" % (len(tiles), def_path))
blockages = [[float(v) / dbu for v in box] for box in
             re.findall(r"- PLACEMENT[^;]*?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)]
if not blockages:
    sys.exit("congestion_map: no placement blockages in %s" % def_path)

boxes, gcell = read_guides(guides_path, dbu, "congestion_map")

# Nets across each edge, per layer; an edge belongs to the gcell below or west of it
crossings = {layer: defaultdict(set) for layer in layers}
for layer, edges in edge_crossings(boxes, gcell).items():
    for (x, y), nets in edges.items():
        cell = (round(x / gcell), round(y / gcell) - 1) if layers[layer][1] == "V" else (round(x / gcell) - 1, round(y / gcell))
        crossings[layer][cell] |= nets
use = defaultdict(float)
for layer, (pitch, _) in layers.items():
    tracks = gcell / pitch
    for cell, nets in crossings[layer].items():
        use[cell] = max(use[cell], len(nets) / tracks)

# Overflowing gcells from the router's report
overflows = []
for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(report_path).read()):
    overflows.append([float(v) for v in match.groups()])

columns = int(round(die[2] / gcell)) + 1
rows = int(round(die[3] / gcell)) + 1
scale = 3
image_width = columns * scale
image_height = rows * scale
pixels = [bytearray([0, 0, 40] * image_width) for _ in range(image_height)]


def fill(x1, y1, x2, y2, rgb):
    for y in range(max(0, int(y1)), min(image_height, int(y2) + 1)):
        row = pixels[y]
        for x in range(max(0, int(x1)), min(image_width, int(x2) + 1)):
            row[3 * x:3 * x + 3] = bytes(rgb)


def outline(box, rgb, width=1):
    x1, y1, x2, y2 = box
    for step in range(width):
        fill(x1 - step, y1 - step, x2 + step, y1 - step, rgb)
        fill(x1 - step, y2 + step, x2 + step, y2 + step, rgb)
        fill(x1 - step, y1 - step, x1 - step, y2 + step, rgb)
        fill(x2 + step, y1 - step, x2 + step, y2 + step, rgb)


def colour(share):
    share = max(0.0, min(1.0, share))
    stops = [(0.0, (0, 0, 90)), (0.35, (0, 140, 200)), (0.55, (0, 190, 60)), (0.75, (240, 220, 0)), (1.0, (230, 0, 0))]
    for (s0, c0), (s1, c1) in zip(stops, stops[1:]):
        if share <= s1:
            t = (share - s0) / (s1 - s0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def pixel_box(x1, y1, x2, y2):
    return [x1 / gcell * scale, (die[3] - y2) / gcell * scale, x2 / gcell * scale, (die[3] - y1) / gcell * scale]


for (cx, cy), share in use.items():
    fill(cx * scale, (rows - 1 - cy) * scale, cx * scale + scale - 1, (rows - 1 - cy) * scale + scale - 1, colour(share))
for x, y in tiles:
    outline(pixel_box(x, y, x + width, y + height), (150, 150, 150))
for box in blockages:
    outline(pixel_box(*box), (255, 255, 255))
for box in overflows:
    x1, y1, x2, y2 = pixel_box(*box)
    outline([x1 - 3, y1 - 3, x2 + 3, y2 + 3], (255, 0, 255), 2)
write_png(png_path, pixels)

busy = sorted(use.values())
print("congestion map: %d gcells of %.1f um, 99th percentile %.0f%%, busiest %.0f%%, %d overflowing gcells ringed, %s"
      % (len(busy), gcell, 100 * busy[int(0.99 * (len(busy) - 1))], 100 * busy[-1], len(overflows), png_path))
