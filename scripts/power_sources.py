#!/usr/bin/env python3
"""Supply source points of both levels' IR analysis, from the top's power grid.

The block is fed where its TopMetal2 straps end at the die's west and east
edges. The tile is fed through the TopVia1 cuts where the top's TopMetal1
straps cross its Metal5 straps, taken over the first tile in its own
coordinates. The [power] tables of the sign-off configurations are written by
this script (--write) or compared with it (--check, which fails on any
difference).
"""

import argparse
import re
import sys

NETS = ("VDD", "VSS")
TILE = "u_tile_0"
TILE_CUT = re.compile(r"^via5_6_\d+_2200_")


def special_nets(text):
    """Paths of each supply net: (layer, width, points, via) per segment."""
    body = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    segments = {net: [] for net in NETS}
    for block in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)", block)
        if not match or match.group(1) not in NETS:
            continue
        net = match.group(1)
        for part in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            words = re.match(r"\s*(\S+)\s+(\d+)(.*)", part, re.S)
            if not words:
                continue
            layer, width, rest = words.group(1), int(words.group(2)), words.group(3)
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            via = re.search(r"\)\s*([A-Za-z]\w*)\s*$", rest.strip())
            segments[net].append((layer, width, points, via.group(1) if via else None))
    return segments


def block_sources(text, dbu, die):
    sources = {}
    for net, segments in special_nets(text).items():
        ends = {}
        for layer, width, points, via in segments:
            if layer != "TopMetal2" or via or len(points) != 2 or points[0][1] != points[1][1]:
                continue
            low, high = ends.get(points[0][1], (None, None, width))[:2]
            xs = [p[0] for p in points]
            ends[points[0][1]] = (min(xs + ([low] if low is not None else [])),
                                  max(xs + ([high] if high is not None else [])), width)
        found = []
        for y, (low, high, width) in sorted(ends.items()):
            # Only straps that reach both edges are fed, at a point half their width inside
            if low > die[0] + width // 2 or high < die[2] - width // 2:
                continue
            found += [((die[0] + width / 2) / dbu, y / dbu), ((die[2] - width / 2) / dbu, y / dbu)]
        sources[net] = [("TopMetal2", x, y) for x, y in found]
    return sources


def tile_sources(text, dbu, lef):
    match = re.search(r"-\s+%s\s+\S+\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)" % TILE, text)
    if not match:
        raise SystemExit("power_sources: %s not placed in the top's DEF" % TILE)
    x0, y0, orient = int(match.group(1)), int(match.group(2)), match.group(3)
    if orient != "N":
        raise SystemExit("power_sources: %s has orientation %s, N expected" % (TILE, orient))
    size = re.search(r"MACRO trk_tile.*?SIZE\s+(\S+)\s+BY\s+(\S+)", lef, re.S)
    width, height = float(size.group(1)), float(size.group(2))
    sources = {}
    for net, segments in special_nets(text).items():
        found = set()
        for layer, _, points, via in segments:
            if via and TILE_CUT.match(via) and len(points) == 1:
                x, y = (points[0][0] - x0) / dbu, (points[0][1] - y0) / dbu
                if 0 <= x <= width and 0 <= y <= height:
                    found.add((round(x, 3), round(y, 3)))
        sources[net] = [("Metal5", x, y) for x, y in sorted(found, key=lambda p: (p[1], p[0]))]
    return sources


def power_table(sources):
    lines = ["[power]"]
    for net in NETS:
        if not sources[net]:
            raise SystemExit("power_sources: no source points on %s" % net)
        items = ['["%s", %.2f, %.2f]' % point for point in sources[net]]
        lines.append("sources.%s = [" % net)
        for start in range(0, len(items), 4):
            lines.append("    " + ", ".join(items[start:start + 4]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["trk_tile", "sunfish_trk"])
parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF, with its power grid")
parser.add_argument("--lef", help="the tile's LEF (for trk_tile)")
parser.add_argument("--toml", required=True)
action = parser.add_mutually_exclusive_group(required=True)
action.add_argument("--write", action="store_true")
action.add_argument("--check", action="store_true")
args = parser.parse_args()

text = open(args.def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
if args.level == "trk_tile":
    if not args.lef:
        raise SystemExit("power_sources: --lef is needed for trk_tile")
    sources = tile_sources(text, dbu, open(args.lef).read())
else:
    sources = block_sources(text, dbu, die)
table = power_table(sources)

config = open(args.toml).read()
found = re.search(r"^\[power\]\n(?:sources\.\w+ = \[\n(?:    .*\n)*\]\n)+", config, re.M)
if not found:
    raise SystemExit("power_sources: no [power] table of sources in %s" % args.toml)
if args.write:
    open(args.toml, "w").write(config[:found.start()] + table + config[found.end():])
    print("power_sources: wrote %d and %d source points to %s" % (len(sources["VDD"]), len(sources["VSS"]), args.toml))
elif found.group(0) != table:
    print("power_sources: FAIL %s [power] differs from the top's grid in %s" % (args.toml, args.def_file))
    sys.exit(1)
else:
    print("power_sources: PASS %s [power] matches %s" % (args.toml, args.def_file))
