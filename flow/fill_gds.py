# Fill of a level's merged GDS, drawn in its top cell. Run by klayout -zz -r with
# -rd gds, out, layers, macros (hard macros of the level) and straps (the level
# above's straps to keep clear of; empty for none).
#
# The free area of a layer is cut by a grid of slits into pieces no wider
# than the largest fill shape, and pieces under the least width are dropped.

import pya

# The kit's fill rules (SG13G2 rule deck, 5.6 Activ:filler, 5.18 Metal(n):filler,
# 5.23 and 5.26 TopMetal(n):filler): drawn layer, least and largest fill width,
# fill space, fill space to the drawn layer, and the global density range
RULES = {
    "Activ": ((1, 0), 1.0, 5.0, 0.42, 0.42, (0.35, 0.55)),
    "Metal1": ((8, 0), 1.0, 5.0, 0.42, 0.42, (0.35, 0.60)),
    "Metal2": ((10, 0), 1.0, 5.0, 0.42, 0.42, (0.35, 0.60)),
    "Metal3": ((30, 0), 1.0, 5.0, 0.42, 0.42, (0.35, 0.60)),
    "Metal4": ((50, 0), 1.0, 5.0, 0.42, 0.42, (0.35, 0.60)),
    "Metal5": ((67, 0), 1.0, 5.0, 0.42, 0.42, (0.35, 0.60)),
    "TopMetal1": ((126, 0), 5.0, 10.0, 3.0, 3.0, (0.25, 0.70)),
    "TopMetal2": ((134, 0), 5.0, 10.0, 3.0, 3.0, (0.25, 0.70)),
}
TRANS_SPACE = {"Activ": 1.0, "TopMetal1": 4.9, "TopMetal2": 4.9}

# Pitches of the slit grid, sparsest first. The densest metal pitch keeps an open
# 800 um window under the local limit of 75%. Activ fill can stand only outside
# the cells, in the channels and margins, and needs the densest grid that the
# fill space allows: the local limit of 65% is then left to the density deck.
PITCHES = {"Activ": [8.0, 7.0, 6.0, 5.42], "TopMetal1": [16.0, 14.0, 13.0], "TopMetal2": [16.0, 14.0, 13.0]}
METAL_PITCHES = [8.0, 7.0, 6.5, 6.0]

# Activ fill stays outside every cell, 1.1 um from its outline, since a cell may
# hold Cont and GatPoly (AFil.c, 1.1 um) and NWell (AFil.d, 1.0 um) up to its edge
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0), (46, 21)]
CELL_SPACE = 1.1
PWELL_BLOCK_SPACE = 1.5

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
die = top.bbox()
macro_names = set(macros.split())
store = pya.DeepShapeStore()
um = lambda value: int(round(value / layout.dbu))


def region(specs, skip=(), depth=None, deep=False):
    # Shapes from the DEF carry their net as a property, and a merge keeps shapes
    # of different nets apart: the region is built from the shape iterator, which
    # leaves the properties out
    found = pya.Region()
    for spec in specs:
        index = layout.find_layer(*spec)
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            if skip:
                shapes.unselect_cells([layout.cell(name).cell_index() for name in skip if layout.has_cell(name)])
            if depth is not None:
                shapes.max_depth = depth
            found += pya.Region(shapes, store) if deep else pya.Region(shapes)
    return found if deep else found.merged()


def draws(cell, specs):
    indexes = [layout.find_layer(*spec) for spec in specs]
    return any(index is not None and not cell.bbox_per_layer(index).empty() for index in indexes)


def outlines(specs, names=None):
    boxes = pya.Region()
    for inst in top.each_inst():
        if (names is None or inst.cell.name in names) and draws(inst.cell, specs):
            boxes.insert(inst.bbox())
    return boxes.merged()


def pieces(free, low, high, space, pitch, across=None):
    slits = pya.Region()
    gap = um(pitch - high)
    if across != "x":
        for x in range(die.left + um(high), die.right, um(pitch)):
            slits.insert(pya.Box(x, die.bottom, x + gap, die.top))
    if across != "y":
        for y in range(die.bottom + um(high), die.top, um(pitch)):
            slits.insert(pya.Box(die.left, y, die.right, y + gap))
    found = (free - slits).sized(-um(low / 2)).sized(um(low / 2))
    # The opening can leave a notch or a neck under the fill space: drop those pieces.
    # A neck between two inner corners gives an edge pair of two points, whose
    # polygon has no area and touches nothing, so each marker is grown by 1 dbu.
    faults = found.width_check(um(low)).polygons(1) + found.space_check(um(space)).polygons(1)
    return found.not_interacting(faults).with_bbox_max(0, um(high) + 1)


# Straps that the level above will draw over this one, from lines of layer, axis,
# distance, first middle and width
def strap_pattern(name):
    if not straps:
        return None
    for line in open(straps):
        layer, axis, space, phase, width = line.split()
        if layer == name:
            return axis, float(space), float(phase), float(width)
    return None


def strips(axis, space, phase, width):
    found = pya.Region()
    low, high = (die.left, die.right) if axis == "x" else (die.bottom, die.top)
    middle = phase - space * (int((phase - low * layout.dbu) // space) + 1)
    while um(middle - width / 2) < high:
        if axis == "x":
            found.insert(pya.Box(um(middle - width / 2), die.bottom, um(middle + width / 2), die.top))
        else:
            found.insert(pya.Box(die.left, um(middle - width / 2), die.right, um(middle + width / 2)))
        middle += space
    return found & pya.Region(die)


for name in layers.split():
    (number, datatype), low, high, space, keep, (least, most) = RULES[name]
    drawn = [(number, datatype), (number, 2)]
    pattern = strap_pattern(name)
    if name == "Activ":
        margin = CELL_SPACE
        blocked = outlines(DEVICE_LAYERS).sized(um(CELL_SPACE)) + region(drawn, depth=0).sized(um(keep))
        blocked += region([(46, 21)]).sized(um(PWELL_BLOCK_SPACE))
    else:
        # A hard macro is handed over filled: keep out of it on the layers it draws
        margin = keep
        blocked = outlines(drawn + [(number, 22)], macro_names) + region(drawn, skip=macro_names)
        if pattern:
            blocked += strips(*pattern)
        blocked = blocked.sized(um(keep))
    blocked += region([(26, 0)]).sized(um(TRANS_SPACE.get(name, 1.0)))
    blocked += region([(number, 23), (number, 24), (160, 0)])
    blocked += region([(number, 22)]).sized(um(space))
    free = pya.Region(die.enlarged(-um(margin), -um(margin))) - blocked

    # Between two of the level above's straps, the room is split down its middle
    # into two lines of fill, which the slit grid then cuts only across them
    across = None
    if pattern:
        axis, strap_space, phase, width = pattern
        free -= strips(axis, strap_space, phase + strap_space / 2, space)
        across = axis

    # Sparsest pitch that takes the layer to the middle of its density range. Fill
    # and the shapes already there never overlap, so their areas add.
    present = region([(number, datatype), (number, 22)], deep=True).area()
    for pitch in PITCHES.get(name, METAL_PITCHES):
        fill = pieces(free, low, high, space, pitch, across)
        density = (present + fill.area()) / die.area()
        if density >= (least + most) / 2:
            break
    top.shapes(layout.layer(number, 22)).insert(fill)
    print("fill: %s pitch %.2f um, %d shapes, density %.2f%%" % (name, pitch, fill.count(), 100 * density))

# Without time stamps the same layout gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print("fill: wrote %s" % out)
