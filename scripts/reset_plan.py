#!/usr/bin/env python3
"""Plan of the top's reset trees: buffers, repeaters and their places.

The layout stage writes the free pieces of the rows (those outside every
placement blockage), the release gate's place and the loads of each tree; this
returns the buffers to insert, children before parents. Wires are planned
through the free rows only, on a grid of GRID um: the SRAMs, their halos and
the tile array are walls.

A tree of many loads (the registers) is built from its loads upwards. A group
of loads becomes a leaf, one buffer, when it holds at most FANOUT loads within
LEAF_SPAN um and no wall stands inside its box; else it is cut at the median
of its longer side and its parts get a trunk buffer at the free place nearest
their middle. A branch whose wire, on the shortest way round the walls, is
longer than REACH um gets repeaters spaced evenly along that way, at free
places. The tree's top is joined to a root buffer beside the release gate in
the same way.

A tree of a few far loads (style "paths": the tiles' reset pins, which face
the strips below and above the tile rows) follows the shortest ways from the
root to each load, which share their common part, and gets a repeater where
the wire that one buffer would drive passes REACH um or FANOUT loads. Its
head, a buffer beside the root, drives what is left.

The tree of release 1.2 planned repeaters on the straight line between a
buffer and its child. Where an SRAM stood between them the wire went round it,
up to three times as long as planned, and repair put 48 buffers on its nets.

Usage: reset_plan.py IN.json OUT.json
IN:  {"grid", "fanout", "leaf_span", "reach", "pieces": [[y0, y1, x0, x1]],
      "inset", "root": [x, y], "trees": [{"name", "style", "leaf", "trunk",
      "loads": [[pin, x, y]]}],
      "heads": [null or pin], "root_name", "root_master"}
OUT: one line for each buffer, "buffer NAME MASTER X Y LOAD...", where a load
     is a pin or "#N", the input of the Nth buffer (from 0); then a line
     "figures KEY VALUE ...". A tree with a head pin hangs from that pin's
     buffer, which the root drives and which stands at the root's place.
"""
import json
import math
import sys
from collections import deque


class Grid:
    """Free cells of the rows on a square grid, with the walls between them."""

    def __init__(self, pieces, grid, inset):
        self.g = grid
        self.inset = inset
        self.pieces = pieces
        self.x0 = min(p[2] for p in pieces)
        self.y0 = min(p[0] for p in pieces)
        x1 = max(p[3] for p in pieces)
        y1 = max(p[1] for p in pieces)
        self.nx = int(math.ceil((x1 - self.x0) / grid)) + 1
        self.ny = int(math.ceil((y1 - self.y0) / grid)) + 1
        self.free = bytearray(self.nx * self.ny)
        for y_lo, y_hi, x_lo, x_hi in pieces:
            j_lo = max(0, int((y_lo - self.y0) / grid))
            j_hi = min(self.ny - 1, int((y_hi - self.y0) / grid))
            for j in range(j_lo, j_hi + 1):
                cell_lo = self.y0 + j * grid
                if min(y_hi, cell_lo + grid) - max(y_lo, cell_lo) <= 0:
                    continue
                i_lo = int(math.ceil((x_lo - self.x0) / grid - 0.5))
                i_hi = int(math.floor((x_hi - self.x0) / grid - 0.5))
                for i in range(max(0, i_lo), min(self.nx - 1, i_hi) + 1):
                    self.free[j * self.nx + i] = 1
        # Prefix sums of the walls, for boxes
        self.walls = [0] * ((self.nx + 1) * (self.ny + 1))
        w = self.nx + 1
        for j in range(self.ny):
            run = 0
            for i in range(self.nx):
                run += 0 if self.free[j * self.nx + i] else 1
                self.walls[(j + 1) * w + i + 1] = self.walls[j * w + i + 1] + run
        self._nearest = None

    def cell(self, x, y):
        i = min(self.nx - 1, max(0, int((x - self.x0) / self.g)))
        j = min(self.ny - 1, max(0, int((y - self.y0) / self.g)))
        return j * self.nx + i

    def centre(self, c):
        return (self.x0 + (c % self.nx + 0.5) * self.g, self.y0 + (c // self.nx + 0.5) * self.g)

    def neighbours(self, c):
        i, j = c % self.nx, c // self.nx
        if i > 0:
            yield c - 1
        if i < self.nx - 1:
            yield c + 1
        if j > 0:
            yield c - self.nx
        if j < self.ny - 1:
            yield c + self.nx

    def nearest_free(self, x, y):
        """The free cell nearest (x, y), by steps over the grid."""
        if self._nearest is None:
            near = [-1] * (self.nx * self.ny)
            queue = deque()
            for c in range(self.nx * self.ny):
                if self.free[c]:
                    near[c] = c
                    queue.append(c)
            while queue:
                c = queue.popleft()
                for n in self.neighbours(c):
                    if near[n] < 0:
                        near[n] = near[c]
                        queue.append(n)
            self._nearest = near
        return self._nearest[self.cell(x, y)]

    def box_has_wall(self, cells):
        i_lo = min(c % self.nx for c in cells)
        i_hi = max(c % self.nx for c in cells)
        j_lo = min(c // self.nx for c in cells)
        j_hi = max(c // self.nx for c in cells)
        w = self.nx + 1
        s = self.walls
        count = s[(j_hi + 1) * w + i_hi + 1] - s[j_lo * w + i_hi + 1] - s[(j_hi + 1) * w + i_lo] + s[j_lo * w + i_lo]
        return count > 0

    def straight(self, a, b):
        """An L-shaped way between two free cells through free cells, or None."""
        ia, ja, ib, jb = a % self.nx, a // self.nx, b % self.nx, b // self.nx
        step_i = 1 if ib >= ia else -1
        step_j = 1 if jb >= ja else -1
        for first in ("x", "y"):
            cells = []
            if first == "x":
                cells += [ja * self.nx + i for i in range(ia, ib + step_i, step_i)]
                cells += [j * self.nx + ib for j in range(ja + step_j, jb + step_j, step_j)]
            else:
                cells += [j * self.nx + ia for j in range(ja, jb + step_j, step_j)]
                cells += [jb * self.nx + i for i in range(ia + step_i, ib + step_i, step_i)]
            if all(self.free[c] for c in cells):
                return cells
        return None

    def search(self, a, b=None):
        """Breadth-first search through free cells from free cell a, to b or
        to every cell that a reaches: each reached cell's parent (a's is
        None) and its steps from a."""
        parent = {a: None}
        steps = {a: 0}
        queue = deque([a])
        while queue:
            c = queue.popleft()
            if c == b:
                break
            for n in self.neighbours(c):
                if self.free[n] and n not in parent:
                    parent[n] = c
                    steps[n] = steps[c] + 1
                    queue.append(n)
        return parent, steps

    def way(self, a, b):
        """Shortest way from free cell a to free cell b through free cells."""
        cells = self.straight(a, b)
        if cells is not None:
            return cells, False
        parent, _ = self.search(a, b)
        if b not in parent:
            x, y = self.centre(b)
            raise SystemExit(f"reset_plan: no way through the free rows to ({x:.1f}, {y:.1f})")
        cells = [b]
        while cells[-1] != a:
            cells.append(parent[cells[-1]])
        return cells[::-1], True

    def spot(self, x, y):
        """The nearest place at least `inset` um inside a free piece of a row."""
        best = None
        for y_lo, y_hi, x_lo, x_hi in self.pieces:
            lo, hi = x_lo + self.inset, x_hi - self.inset
            if hi < lo:
                continue
            sx = min(max(x, lo), hi)
            sy = (y_lo + y_hi) / 2
            d = abs(sx - x) + abs(sy - y)
            if best is None or d < best[0]:
                best = (d, sx, sy)
        return best[1], best[2]


class Planner:
    def __init__(self, spec):
        self.grid = Grid(spec["pieces"], spec["grid"], spec["inset"])
        self.fanout = spec["fanout"]
        self.leaf_span = spec["leaf_span"]
        self.reach = spec["reach"]
        self.buffers = []
        self.detours = 0
        self.longest = 0.0

    def add(self, name, master, x, y, loads):
        self.buffers.append({"name": name, "master": master, "x": round(x, 3), "y": round(y, 3), "loads": loads})
        return len(self.buffers) - 1

    def place(self, x, y):
        """A free place near (x, y), and its cell."""
        c = self.grid.nearest_free(x, y)
        cx, cy = self.grid.centre(c)
        if self.grid.free[self.grid.cell(x, y)]:
            cx, cy = x, y
        sx, sy = self.grid.spot(cx, cy)
        return sx, sy, self.grid.cell(sx, sy) if self.grid.free[self.grid.cell(sx, sy)] else c

    def branch(self, load, x, y, cell, name, trunk):
        """Repeaters on the way from a buffer at (x, y) to one load; the pin that the buffer drives."""
        pin, lx, ly, lcell = load
        cells, detour = self.grid.way(cell, lcell)
        self.detours += detour
        points = [(x, y)] + [self.grid.centre(c) for c in cells[1:-1]] + [(lx, ly)]
        steps = [abs(points[k + 1][0] - points[k][0]) + abs(points[k + 1][1] - points[k][1]) for k in range(len(points) - 1)]
        length = sum(steps)
        count = max(0, int(math.ceil(length / self.reach)) - 1)
        for index in range(count, 0, -1):
            target = length * index / (count + 1)
            walked = 0.0
            for k, step in enumerate(steps):
                if walked + step >= target:
                    part = (target - walked) / step if step else 0.0
                    px = points[k][0] + (points[k + 1][0] - points[k][0]) * part
                    py = points[k][1] + (points[k + 1][1] - points[k][1]) * part
                    break
                walked += step
            sx, sy, _ = self.place(px, py)
            pin = self.add(f"{name}_repeater", trunk, sx, sy, [pin])
        self.longest = max(self.longest, length / (count + 1))
        return pin

    def split(self, loads, parts):
        if parts == 1 or len(loads) < 2:
            return [loads]
        xs = [l[1] for l in loads]
        ys = [l[2] for l in loads]
        side = 1 if max(xs) - min(xs) >= max(ys) - min(ys) else 2
        ordered = sorted(loads, key=lambda l: (l[side], l[3 - side]))
        half = len(ordered) // 2
        return self.split(ordered[:half], parts // 2) + self.split(ordered[half:], parts // 2)

    def tree(self, loads, name, leaf, trunk):
        """Buffers for a group of loads, [pin, x, y, cell] each; returns the group's root as a load."""
        master = leaf
        span = (max(l[1] for l in loads) - min(l[1] for l in loads)) + (max(l[2] for l in loads) - min(l[2] for l in loads))
        walled = len(loads) > 1 and self.grid.box_has_wall([l[3] for l in loads])
        if len(loads) > self.fanout or (len(loads) > 1 and (span > self.leaf_span or walled)):
            parts = 2
            while parts < 4 and parts * self.fanout < len(loads):
                parts *= 2
            loads = [self.tree(group, name, leaf, trunk) for group in self.split(loads, parts)]
            master = trunk
        x = sum(l[1] for l in loads) / len(loads)
        y = sum(l[2] for l in loads) / len(loads)
        sx, sy, cell = self.place(x, y)
        pins = [self.branch(l, sx, sy, cell, name, trunk) for l in loads]
        index = self.add(name, master, sx, sy, pins)
        return [index, sx, sy, cell]

    def paths(self, loads, name, trunk, x, y, cell):
        """A tree along the shortest ways from the free cell of (x, y) to a few
        loads. From the far ends inwards, a child's branch gets a repeater at
        the child's cell where the wire that one buffer would drive passes
        REACH um or FANOUT loads. Returns the pins that (x, y) drives."""
        g = self.grid
        parent, dist = g.search(cell)
        at = {}
        kids = {}
        used = {cell}
        for pin, lx, ly, lcell in loads:
            if lcell not in parent:
                sys.exit(f"reset_plan: no way through the free rows to {pin}")
            cx, cy = g.centre(lcell)
            at.setdefault(lcell, []).append((pin, abs(lx - cx) + abs(ly - cy)))
            c = lcell
            while c not in used:
                used.add(c)
                kids.setdefault(parent[c], []).append(c)
                c = parent[c]
        pending = {}
        for c in sorted(used, key=lambda c: -dist[c]):
            # groups of (child cell or None, wire um, pins) that c would drive
            groups = [(None, stub, [pin]) for pin, stub in at.get(c, [])]
            for k in kids.get(c, []):
                wire, pins = pending.pop(k)
                groups.append((k, wire + g.g, pins))
            while sum(w for _, w, _ in groups) > self.reach or sum(len(p) for _, _, p in groups) > self.fanout:
                branches = [i for i, group in enumerate(groups) if group[0] is not None]
                if not branches:
                    sys.exit(f"reset_plan: more loads at one place than a buffer drives, near {g.centre(c)}")
                i = max(branches, key=lambda i: groups[i][1])
                k, wire, pins = groups[i]
                kx, ky = g.centre(k)
                sx, sy, _ = self.place(kx, ky)
                self.longest = max(self.longest, wire - g.g)
                groups[i] = (None, g.g, [self.add(f"{name}_repeater", trunk, sx, sy, pins)])
            pending[c] = (sum(w for _, w, _ in groups), [pin for _, _, p in groups for pin in p])
        wire, pins = pending[cell]
        self.longest = max(self.longest, wire)
        return pins

    def load(self, pin, x, y):
        """A load pin with the free cell where its wire leaves the rows."""
        return [pin, x, y, self.grid.nearest_free(x, y)]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: reset_plan.py IN.json OUT.json")
    with open(sys.argv[1]) as handle:
        spec = json.load(handle)
    planner = Planner(spec)
    root_x, root_y, root_cell = planner.place(*spec["root"])
    tops = []
    figures = {}
    for tree, head in zip(spec["trees"], spec["heads"]):
        if not tree["loads"]:
            sys.exit(f"reset_plan: tree {tree['name']} has no loads")
        before = len(planner.buffers)
        loads = [planner.load(*l) for l in tree["loads"]]
        if tree.get("style") == "paths":
            # A head buffer at the root drives what the paths leave over
            pins = planner.paths(loads, tree["name"], tree["trunk"], root_x, root_y, root_cell)
            if head is None:
                sys.exit(f"reset_plan: tree {tree['name']} of style paths needs a head")
            tops.append(head)
            figures[tree["name"] + "_head_loads"] = len(pins)
        else:
            top = planner.tree(loads, tree["name"], tree["leaf"], tree["trunk"])
            top_pin = planner.branch(top, root_x, root_y, root_cell, tree["name"], tree["trunk"])
            tops.append(top_pin if head is None else head)
        figures[tree["name"]] = len(planner.buffers) - before
    planner.add(spec["root_name"], spec["root_master"], root_x, root_y, tops)
    figures["detours"] = planner.detours
    figures["longest_branch_um"] = round(planner.longest, 1)
    with open(sys.argv[2], "w") as handle:
        for buffer in planner.buffers:
            loads = [f"#{load}" if isinstance(load, int) else load for load in buffer["loads"]]
            if any(" " in text for text in [buffer["name"], buffer["master"]] + loads):
                sys.exit("reset_plan: a name holds a space")
            handle.write(" ".join(["buffer", buffer["name"], buffer["master"], str(buffer["x"]), str(buffer["y"])] + loads) + "\n")
        handle.write("figures " + " ".join(f"{key} {value}" for key, value in figures.items()) + "\n")


if __name__ == "__main__":
    main()
