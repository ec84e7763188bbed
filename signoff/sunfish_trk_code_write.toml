# The repaired block with code SRAM writes that a reset decides by one register
# bit, made as a functional ECO on the repaired block's routed layout
include = "signoff/sunfish_trk.limits.toml"
design = "$design"

[vars]
design = "designs/sunfish_trk_code_write.json"
tile_views = "build/flow/trk_tile/views"

[files]
synth = "build/flow/sunfish_trk_code_write/synth.v"
def = "build/flow/sunfish_trk_code_write/final.def"
gds = "build/flow/sunfish_trk_code_write/final.gds"

[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/sunfish_trk.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sunfish_trk.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The hardened tile, by the views and the sign-off run of the routed tile
[[macro]]
name = "trk_tile"
lef = "$tile_views/trk_tile.lef"
gds = "build/flow/trk_tile/final.gds"
lib = { slow = "$tile_views/trk_tile_slow.lib", typical = "$tile_views/trk_tile_typ.lib", fast = "$tile_views/trk_tile_fast.lib" }
report = "build/signoff-layout/trk_tile/report.json"

# The chip's TopMetal2 grid joins the block's TopMetal2 straps where they end
# at its west and east edges, so each strap is fed at both ends. The table is
# written by scripts/power_sources.py from the grid (make power-sources).
[power]
sources.VDD = [
    ["TopMetal2", 2.50, 78.07], ["TopMetal2", 3713.66, 78.07], ["TopMetal2", 2.50, 128.07], ["TopMetal2", 3713.66, 128.07],
    ["TopMetal2", 2.50, 178.07], ["TopMetal2", 3713.66, 178.07], ["TopMetal2", 2.50, 228.07], ["TopMetal2", 3713.66, 228.07],
    ["TopMetal2", 2.50, 278.07], ["TopMetal2", 3713.66, 278.07], ["TopMetal2", 2.50, 328.07], ["TopMetal2", 3713.66, 328.07],
    ["TopMetal2", 2.50, 378.07], ["TopMetal2", 3713.66, 378.07], ["TopMetal2", 2.50, 428.07], ["TopMetal2", 3713.66, 428.07],
    ["TopMetal2", 2.50, 478.07], ["TopMetal2", 3713.66, 478.07], ["TopMetal2", 2.50, 528.07], ["TopMetal2", 3713.66, 528.07],
    ["TopMetal2", 2.50, 578.07], ["TopMetal2", 3713.66, 578.07], ["TopMetal2", 2.50, 628.07], ["TopMetal2", 3713.66, 628.07],
    ["TopMetal2", 2.50, 678.07], ["TopMetal2", 3713.66, 678.07], ["TopMetal2", 2.50, 728.07], ["TopMetal2", 3713.66, 728.07],
    ["TopMetal2", 2.50, 778.07], ["TopMetal2", 3713.66, 778.07], ["TopMetal2", 2.50, 828.07], ["TopMetal2", 3713.66, 828.07],
    ["TopMetal2", 2.50, 878.07], ["TopMetal2", 3713.66, 878.07], ["TopMetal2", 2.50, 928.07], ["TopMetal2", 3713.66, 928.07],
    ["TopMetal2", 2.50, 978.07], ["TopMetal2", 3713.66, 978.07], ["TopMetal2", 2.50, 1028.07], ["TopMetal2", 3713.66, 1028.07],
    ["TopMetal2", 2.50, 1078.07], ["TopMetal2", 3713.66, 1078.07], ["TopMetal2", 2.50, 1128.07], ["TopMetal2", 3713.66, 1128.07],
    ["TopMetal2", 2.50, 1178.07], ["TopMetal2", 3713.66, 1178.07], ["TopMetal2", 2.50, 1228.07], ["TopMetal2", 3713.66, 1228.07],
    ["TopMetal2", 2.50, 1278.07], ["TopMetal2", 3713.66, 1278.07], ["TopMetal2", 2.50, 1328.07], ["TopMetal2", 3713.66, 1328.07],
    ["TopMetal2", 2.50, 1378.07], ["TopMetal2", 3713.66, 1378.07], ["TopMetal2", 2.50, 1428.07], ["TopMetal2", 3713.66, 1428.07],
    ["TopMetal2", 2.50, 1478.07], ["TopMetal2", 3713.66, 1478.07], ["TopMetal2", 2.50, 1528.07], ["TopMetal2", 3713.66, 1528.07],
    ["TopMetal2", 2.50, 1578.07], ["TopMetal2", 3713.66, 1578.07], ["TopMetal2", 2.50, 1628.07], ["TopMetal2", 3713.66, 1628.07],
    ["TopMetal2", 2.50, 1678.07], ["TopMetal2", 3713.66, 1678.07], ["TopMetal2", 2.50, 1728.07], ["TopMetal2", 3713.66, 1728.07],
    ["TopMetal2", 2.50, 1778.07], ["TopMetal2", 3713.66, 1778.07], ["TopMetal2", 2.50, 1828.07], ["TopMetal2", 3713.66, 1828.07],
]
sources.VSS = [
    ["TopMetal2", 2.50, 53.07], ["TopMetal2", 3713.66, 53.07], ["TopMetal2", 2.50, 103.07], ["TopMetal2", 3713.66, 103.07],
    ["TopMetal2", 2.50, 153.07], ["TopMetal2", 3713.66, 153.07], ["TopMetal2", 2.50, 203.07], ["TopMetal2", 3713.66, 203.07],
    ["TopMetal2", 2.50, 253.07], ["TopMetal2", 3713.66, 253.07], ["TopMetal2", 2.50, 303.07], ["TopMetal2", 3713.66, 303.07],
    ["TopMetal2", 2.50, 353.07], ["TopMetal2", 3713.66, 353.07], ["TopMetal2", 2.50, 403.07], ["TopMetal2", 3713.66, 403.07],
    ["TopMetal2", 2.50, 453.07], ["TopMetal2", 3713.66, 453.07], ["TopMetal2", 2.50, 503.07], ["TopMetal2", 3713.66, 503.07],
    ["TopMetal2", 2.50, 553.07], ["TopMetal2", 3713.66, 553.07], ["TopMetal2", 2.50, 603.07], ["TopMetal2", 3713.66, 603.07],
    ["TopMetal2", 2.50, 653.07], ["TopMetal2", 3713.66, 653.07], ["TopMetal2", 2.50, 703.07], ["TopMetal2", 3713.66, 703.07],
    ["TopMetal2", 2.50, 753.07], ["TopMetal2", 3713.66, 753.07], ["TopMetal2", 2.50, 803.07], ["TopMetal2", 3713.66, 803.07],
    ["TopMetal2", 2.50, 853.07], ["TopMetal2", 3713.66, 853.07], ["TopMetal2", 2.50, 903.07], ["TopMetal2", 3713.66, 903.07],
    ["TopMetal2", 2.50, 953.07], ["TopMetal2", 3713.66, 953.07], ["TopMetal2", 2.50, 1003.07], ["TopMetal2", 3713.66, 1003.07],
    ["TopMetal2", 2.50, 1053.07], ["TopMetal2", 3713.66, 1053.07], ["TopMetal2", 2.50, 1103.07], ["TopMetal2", 3713.66, 1103.07],
    ["TopMetal2", 2.50, 1153.07], ["TopMetal2", 3713.66, 1153.07], ["TopMetal2", 2.50, 1203.07], ["TopMetal2", 3713.66, 1203.07],
    ["TopMetal2", 2.50, 1253.07], ["TopMetal2", 3713.66, 1253.07], ["TopMetal2", 2.50, 1303.07], ["TopMetal2", 3713.66, 1303.07],
    ["TopMetal2", 2.50, 1353.07], ["TopMetal2", 3713.66, 1353.07], ["TopMetal2", 2.50, 1403.07], ["TopMetal2", 3713.66, 1403.07],
    ["TopMetal2", 2.50, 1453.07], ["TopMetal2", 3713.66, 1453.07], ["TopMetal2", 2.50, 1503.07], ["TopMetal2", 3713.66, 1503.07],
    ["TopMetal2", 2.50, 1553.07], ["TopMetal2", 3713.66, 1553.07], ["TopMetal2", 2.50, 1603.07], ["TopMetal2", 3713.66, 1603.07],
    ["TopMetal2", 2.50, 1653.07], ["TopMetal2", 3713.66, 1653.07], ["TopMetal2", 2.50, 1703.07], ["TopMetal2", 3713.66, 1703.07],
    ["TopMetal2", 2.50, 1753.07], ["TopMetal2", 3713.66, 1753.07], ["TopMetal2", 2.50, 1803.07], ["TopMetal2", 3713.66, 1803.07],
]

# Release 1.2's target: the block in at most 7.0 mm2, with four SRAM columns
# in the band and nearer-square tiles (Implementation notes, "Outline"). The
# specification's locked limit of 8,955,000 um2 stays as it is; this goal is
# the tighter of the two.
[[goal]]
figure = "die_area_um2"
max = 7000000

# Scan flops replace the RTL's flops at the floorplan, and the flow stitches
# chains 12 to 15 to their ports, which the RTL ties low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and the top's own chains are inserted by the layout flow"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is released through the two-stage synchronizer of its own domain"

# In test mode both resets reach every register directly, so that shifting never resets anything
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds the resets still while shifting"

# Ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
reason = "the ring node's request, seen by the register file through its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.acknowledge", "u_register_file.busy", "u_register_file.ready"]
reason = "the register file's handshake lines, seen by the ring node through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.request_write"]
reason = "held by the ring node from the request until the acknowledge returns, and read by the clk side only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.result_data", "u_register_file.result_refused"]
reason = "held by the register file from the acknowledge until the next request, and read by the ring node only after its synchronized acknowledge"

# The ECO keeps the repaired block's routed layout as it stands, but for the
# cells that the patch adds and the cells that it leaves without a load, which
# it removes (eco.removed.txt of the ECO stage, the same list in the same
# order), and the clock tree's new leaves with the new registers on them.
# Fill cells are not in sign-off's comparison, and the project's own check
# compares them with the start.
[frozen]
start = "build/flow/sunfish_trk_repairs/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
except = [
    "repair__22244_",
    "repair__22245_",
    "rebuffer14521",
    "rebuffer14525",
    "rebuffer3746",
    "rebuffer15533",
    "rebuffer14488",
    "rebuffer15536",
    "rebuffer15504",
    "rebuffer15555",
    "rebuffer15532",
    "rebuffer15535",
    "rebuffer3791",
    "rebuffer14568",
    "rebuffer3719",
    "rebuffer3732",
    "rebuffer12754",
    "rebuffer14531",
    "rebuffer3762",
    "rebuffer14461",
    "load_slew15913",
    "rebuffer3747",
    "repair__22243_",
    "rebuffer14520",
    "rebuffer3733",
    "rebuffer3745",
    "rebuffer3758",
    "rebuffer3774",
    "rebuffer15503",
    "rebuffer15554",
    "rebuffer14530",
    "rebuffer14539",
    "load_slew12147",
    "rebuffer14524",
    "rebuffer14572",
    "rebuffer14487",
    "rebuffer14462",
    "rebuffer15553",
    "rebuffer3751",
    "rebuffer14536",
    "rebuffer3725",
    "rebuffer14523",
    "rebuffer14571",
    "rebuffer3767",
    "rebuffer14567",
    "rebuffer15534",
    "rebuffer14522",
    "cwrite_clock_leaf_*",
    "u_feeder.write_pending*",
    "u_feeder.write_address*",
    "u_feeder.write_select*",
]
reason = "the code SRAM writes' functional ECO: dead cells of the old cones removed, new clock leaves and their new flops"

# The ECO's own targets. The patch is 214 cells (cones.rpt of the ECO stage),
# so at most 428 cells may be added, fill left out; no start cell moves, and
# the die is the repaired block's.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 428

[[goal]]
figure = "die_width_um"
min = 3716.16
max = 3716.16

[[goal]]
figure = "die_height_um"
min = 1858.08
max = 1858.08
