"""Global route guides of a level, for track_use.py and congestion_map.py.

read_guides gives each guide box as (net, layer, [x1, y1, x2, y2]) in um and
the gcell size (the smallest box); edge_crossings gives, for each signal
layer, the nets whose guides cross each gcell edge along the layer's
direction, keyed by the edge's lower or left end in um. Each stops the
calling script on input that it can't read.
"""

import sys
from collections import defaultdict

# Pitch and direction of each signal layer, as the flow's tracks set them
LAYERS = {"Metal2": (0.48, "V"), "Metal3": (0.42, "H"), "Metal4": (0.48, "V"), "Metal5": (0.42, "H")}


def read_guides(path, dbu, caller):
    boxes = []
    net = None
    for line in open(path):
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0]
        elif len(fields) == 5 and fields[4] in LAYERS:
            boxes.append((net, fields[4], [float(v) / dbu for v in fields[:4]]))
    if not boxes:
        sys.exit("%s: no guides in %s" % (caller, path))
    gcell = min(min(x2 - x1, y2 - y1) for _, _, (x1, y1, x2, y2) in boxes)
    return boxes, gcell


def edge_crossings(boxes, gcell):
    crossings = {layer: defaultdict(set) for layer in LAYERS}
    for net, layer, (x1, y1, x2, y2) in boxes:
        if LAYERS[layer][1] == "V":
            for step in range(1, round((y2 - y1) / gcell)):
                crossings[layer][(round(x1, 3), round(y1 + step * gcell, 3))].add(net)
        else:
            for step in range(1, round((x2 - x1) / gcell)):
                crossings[layer][(round(x1 + step * gcell, 3), round(y1, 3))].add(net)
    return crossings
