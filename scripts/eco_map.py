#!/usr/bin/env python3
"""Picture of an ECO's area from the start and changed DEFs: standing cells in
grey, fill in dark blue, the ECO's new cells in red and its new fill in green,
and the places of the cells that it removed outlined in yellow."""

import argparse
import os
import sys

from eco_fill import read_def, read_sizes

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'flow'))
from png_image import write_png  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--start', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--margin', type=float, default=15.0, help='um round the new cells')
    parser.add_argument('--scale', type=float, default=3.0, help='pixels per um')
    args = parser.parse_args()

    sizes = read_sizes(args.lef, 1000)
    start = read_def(args.start, sizes)
    eco = read_def(args.eco, sizes)
    fill = lambda cell: cell[0].startswith('sg13g2_fill_')
    added = [cell for name, cell in eco.items() if name not in start and not fill(cell)]
    new_fill = [cell for name, cell in eco.items() if fill(cell) and start.get(name) != cell]
    removed = [cell for name, cell in start.items() if name not in eco and not fill(cell)]
    margin = args.margin * 1000
    x0 = min(cell[1] for cell in added) - margin
    y0 = min(cell[2] for cell in added) - margin
    x1 = max(cell[4] for cell in added) + margin
    y1 = max(cell[5] for cell in added) + margin
    scale = args.scale / 1000
    width = int((x1 - x0) * scale) + 1
    height = int((y1 - y0) * scale) + 1
    pixels = [bytearray([0, 0, 0] * width) for _ in range(height)]

    def box(cell, rgb, outline=False):
        left = int((cell[1] - x0) * scale)
        right = int((cell[4] - x0) * scale) - 1
        top = int((y1 - cell[5]) * scale) + 1
        bottom = int((y1 - cell[2]) * scale) - 1
        for y in range(max(0, top), min(height, bottom + 1)):
            for x in range(max(0, left), min(width, right + 1)):
                if not outline or y in (top, bottom) or x in (left, right):
                    pixels[y][3 * x:3 * x + 3] = bytes(rgb)

    for cell in eco.values():
        if cell[4] < x0 or cell[1] > x1 or cell[5] < y0 or cell[2] > y1:
            continue
        box(cell, (20, 20, 90) if fill(cell) else (120, 120, 120))
    for cell in new_fill:
        box(cell, (0, 170, 60))
    for cell in added:
        box(cell, (230, 30, 30))
    for cell in removed:
        if x0 <= cell[1] <= x1 and y0 <= cell[2] <= y1:
            box(cell, (255, 230, 0), outline=True)

    write_png(args.out, pixels)
    print('eco_map: %d new cells, %d new fill cells, %d removed cells in %.0f by %.0f um, %s'
          % (len(added), len(new_fill), len(removed), (x1 - x0) / 1000, (y1 - y0) / 1000, args.out))


if __name__ == '__main__':
    main()
