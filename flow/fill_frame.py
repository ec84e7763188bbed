# Scratch copy of a merged GDS for the kit's filler. Run by klayout -zz -r with
# -rd gds, out and margin (um).
#
# The kit's filler fills only inside a seal ring, and a block has none, so this
# copy gets an EdgeSeal frame whose opening is the die less the margin. Only the
# filler's cells are taken from its output: the frame never reaches final.gds.

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
die = top.bbox()
inset = int(round(float(margin) / layout.dbu))
frame = pya.Region(die.enlarged(inset, inset)) - pya.Region(die.enlarged(-inset, -inset))
top.shapes(layout.layer(39, 0)).insert(frame)
layout.write(out)
