#!/usr/bin/env python3
"""Fill of an ECO against its start: taken out only under new cells.

Every fill cell of the start must stand in the ECO's layout as it stood, or
overlap a cell that the ECO added. Every fill cell that the ECO added must lie
on sites that fill or a removed cell of the start held, and that no added cell
takes.
"""

import argparse
import re
import sys

COMPONENT = re.compile(r'-\s+(\S+)\s+(\S+)\s+(?:\+\s+\w+(?:\s+\w+)?\s+)*\+\s+(PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')


def read_def(path, sizes):
    text = open(path).read()
    start = text.index('\nCOMPONENTS ')
    end = text.index('\nEND COMPONENTS', start)
    cells = {}
    for entry in text[start:end].split(';'):
        match = COMPONENT.search(entry)
        if not match:
            continue
        name, master, _, x, y, orient = match.groups()
        width, height = sizes.get(master, (0, 0))
        cells[name] = (master, int(x), int(y), orient, int(x) + width, int(y) + height)
    if not cells:
        raise SystemExit('eco_fill: no placed components in %s' % path)
    return cells


def read_sizes(lef, dbu):
    sizes = {}
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ['MACRO']:
            master = words[1]
        elif words[:1] == ['SIZE'] and master:
            sizes[master] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
    return sizes


def overlaps(a, b):
    return a[1] < b[4] and b[1] < a[4] and a[2] < b[5] and b[2] < a[5]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--start', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--lef', required=True, help="the cells' LEF, for their sizes")
    parser.add_argument('--fill', default='sg13g2_fill_', help='start of the fill masters')
    parser.add_argument('--dbu', type=int, default=1000)
    parser.add_argument('--result', required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef, args.dbu)
    start = read_def(args.start, sizes)
    eco = read_def(args.eco, sizes)
    is_fill = lambda cell: cell[0].startswith(args.fill)
    for name, cell in list(start.items()) + list(eco.items()):
        if is_fill(cell) and cell[0] not in sizes:
            raise SystemExit('eco_fill: no size for fill master %s' % cell[0])

    added = [cell for name, cell in eco.items() if not is_fill(cell) and name not in start]
    if not added:
        raise SystemExit('eco_fill: the ECO added no cell')
    rows = {}
    for cell in added:
        rows.setdefault(cell[2], []).append(cell)

    kept = 0
    removed = []
    misses = []
    for name, cell in start.items():
        if not is_fill(cell):
            continue
        if eco.get(name) == cell:
            kept += 1
            continue
        removed.append(cell)
        if not any(overlaps(cell, other) for other in rows.get(cell[2], [])):
            misses.append('fill %s at (%d, %d) is gone, and no new cell stands on it' % (name, cell[1], cell[2]))

    # New fill may stand on the sites of start fill that was taken out, and of
    # start cells that the ECO removed
    gone = [cell for name, cell in start.items() if not is_fill(cell) and name not in eco]
    removed_rows = {}
    for cell in removed + gone:
        removed_rows.setdefault(cell[2], []).append(cell)
    new_fill = 0
    for name, cell in eco.items():
        if not is_fill(cell) or start.get(name) == cell:
            continue
        new_fill += 1
        covered = sum(max(0, min(cell[4], other[4]) - max(cell[1], other[1])) for other in removed_rows.get(cell[2], []))
        if covered < cell[4] - cell[1]:
            misses.append('new fill %s at (%d, %d) stands where the start had no fill' % (name, cell[1], cell[2]))
        if any(overlaps(cell, other) for other in rows.get(cell[2], [])):
            misses.append('new fill %s at (%d, %d) overlaps a new cell' % (name, cell[1], cell[2]))

    figures = 'start fill %d, kept %d, taken out %d, added %d; cells added %d, removed %d' % (
        kept + len(removed), kept, len(removed), new_fill, len(added), len(gone))
    verdict = 'FAIL' if misses else 'PASS'
    line = '%s eco_fill: %s%s' % (verdict, figures, ''.join('; ' + miss for miss in misses[:5]))
    with open(args.result, 'w') as result:
        result.write(line + '\n')
    for miss in misses[:20]:
        print('MISS ' + miss)
    if len(misses) > 20:
        print('MISS and %d more' % (len(misses) - 20))
    print(line)
    return 1 if misses else 0


if __name__ == '__main__':
    sys.exit(main())
