"""Track use of the top's global routes in the regions that the floorplan rules watch.

Usage: track_use.py GUIDES DEF TILE_LEF CORE_MARGIN TILE_HALO SRAM_HALO LIMIT_PCT

Each guide that runs along its layer's direction uses one track at every gcell
edge it crosses. Use is that count over the layer's tracks across one gcell,
taken over the edges inside each region:

- west, east: the margins between the core's edge and the tile array, as high
  as the two tile rows, where the chains climb from the band to the rows;
- east_strip: the east column's logic strip, between the south measurement
  SRAM's keep-out and the loop SRAM's, as wide as the column;
- word_select: the box round the code feeder's word registers and word select
  registers (u_feeder.feeder_word, second_word and word_*), from the 5th to the
  95th percentile of their places in x and in y, where the words of six SRAMs
  are selected for both rows' downstream chains;
- code_strip, free_band: the code columns' logic strip, and the band width
  between the code columns and the east column (reported, not judged).

The floorplan's rule is that in west, east_strip and word_select the 95th
percentile of use on every layer stays under LIMIT_PCT. The script prints one
line a region and layer and a verdict, and exits 1 if a judged region misses
the rule or can't be found.
"""

import re
import sys

from route_guides import LAYERS, edge_crossings, read_guides

guides_path, def_path, lef_path, core_margin, halo, sram_halo, limit = sys.argv[1:8]
core_margin = float(core_margin)
halo = float(halo)
sram_halo = float(sram_halo)
limit = float(limit)

layers = LAYERS

text = open(def_path).read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / dbu for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
width, height = [float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(lef_path).read()).groups()]
tiles = [(float(x) / dbu, float(y) / dbu) for x, y in
         re.findall(r"- \S+ trk_tile \+ \w+ \( (\d+) (\d+) \)", text)]
if len(tiles) != 6:
    sys.exit("track_use: %d tiles in %s, six expected" % (len(tiles), def_path))
array_x1 = min(x for x, _ in tiles) - halo
array_x2 = max(x for x, _ in tiles) + width + halo
array_y1 = min(y for _, y in tiles)
array_y2 = max(y for _, y in tiles) + height

# SRAMs: the instances of the kit's RM_ masters, each boxed by its keep-out,
# the placement blockage whose corner lies a halo off the SRAM's corner
placements = re.findall(r"- (\S+) (RM_\S+) \+ \w+ \( (\d+) (\d+) \) (\w+)", text)
blockages = [[float(v) / dbu for v in box] for box in
             re.findall(r"- PLACEMENT[^;]*?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)]


def keep_out(x, y):
    """The SRAM keep-out whose lower left corner is the SRAM's, less the halo."""
    for box in blockages:
        if abs(box[0] + sram_halo - x) < 0.01 and abs(box[1] + sram_halo - y) < 0.01:
            return box
    sys.exit("track_use: no keep-out round the SRAM at (%.2f, %.2f)" % (x, y))


srams = {}
for name, master, x, y, _ in placements:
    srams[name.replace("\\", "")] = (master, keep_out(float(x) / dbu, float(y) / dbu))
code = [box for name, (_, box) in srams.items() if "feeder" in name]
loop = [box for name, (_, box) in srams.items() if "engine" in name]
fifo = sorted((box for name, (master, box) in srams.items() if "2P" in master), key=lambda box: box[1])
if len(code) != 6 or len(loop) != 1 or len(fifo) != 2:
    sys.exit("track_use: found %d code, %d loop and %d FIFO SRAMs" % (len(code), len(loop), len(fifo)))
loop = loop[0]
code_south = [box for box in code if box[1] < loop[1]]
code_north = [box for box in code if box[1] >= loop[1]]
east_x1 = min(loop[0], fifo[0][0], fifo[1][0])
east_x2 = max(loop[2], fifo[0][2], fifo[1][2])

# Word select: the box round the feeder's word registers
words = [(float(x) / dbu, float(y) / dbu) for name, x, y in
         re.findall(r"- (u_feeder\.(?:feeder_word|second_word|word_)\S*) \S+ \+ \w+ \( (\d+) (\d+) \)", text.replace("\\", ""))]
if not words:
    sys.exit("track_use: no word registers of the code feeder in %s" % def_path)


def percentile(values, share):
    values = sorted(values)
    return values[int(share * (len(values) - 1))]

regions = {
    "west": (die[0] + core_margin, array_y1, array_x1, array_y2),
    "east": (array_x2, array_y1, die[2] - core_margin, array_y2),
    "east_strip": (east_x1, fifo[0][3], east_x2, loop[1]),
    "word_select": (percentile([x for x, _ in words], 0.05), percentile([y for _, y in words], 0.05),
                    percentile([x for x, _ in words], 0.95), percentile([y for _, y in words], 0.95)),
    "code_strip": (min(box[0] for box in code), max(box[3] for box in code_south),
                   max(box[2] for box in code), min(box[1] for box in code_north)),
    "free_band": (max(box[2] for box in code), min(box[1] for box in code_south), east_x1, max(box[3] for box in code_north)),
}
judged = ["west", "east_strip", "word_select"]

# Guide boxes per net, and the nets across each gcell edge per layer
boxes, gcell = read_guides(guides_path, dbu, "track_use")
crossings = edge_crossings(boxes, gcell)

print("region x1 y1 x2 y2 layer edges mean_pct p95_pct max_pct")
misses = []
for name, (left, bottom, right, top) in regions.items():
    if right - left < gcell or top - bottom < gcell:
        sys.exit("track_use: region %s (%.1f %.1f %.1f %.1f) is smaller than a gcell" % (name, left, bottom, right, top))
    for layer, (pitch, direction) in layers.items():
        tracks = gcell / pitch
        uses = []
        edges = crossings[layer]
        for (ex, ey), nets in edges.items():
            if left <= ex < right and bottom <= ey < top:
                uses.append(len(nets) / tracks)
        columns = int((right - left) / gcell)
        rows = int((top - bottom) / gcell)
        count = columns * rows
        uses += [0.0] * max(0, count - len(uses))
        uses.sort()
        mean = 100.0 * sum(uses) / len(uses)
        p95 = 100.0 * uses[int(0.95 * (len(uses) - 1))]
        print("%s %.1f %.1f %.1f %.1f %s %d %.1f %.1f %.1f" % (name, left, bottom, right, top, layer, len(uses), mean, p95, 100.0 * uses[-1]))
        if name in judged and p95 >= limit:
            misses.append("%s %s at %.1f%%" % (name, layer, p95))
if misses:
    print("track use: MISS, 95th percentile at or over %.0f%% in %s" % (limit, "; ".join(misses)))
    sys.exit(1)
print("track use: pass, 95th percentile under %.0f%% on every layer of %s" % (limit, ", ".join(judged)))
