# Sunfish-TRK block
include = "signoff/sunfish_trk.limits.toml"
design = "$design"

[vars]
design = "designs/sunfish_trk.json"
tile_views = "build/flow/trk_tile/views"

[files]
synth = "build/flow/sunfish_trk/synth.v"
def = "build/flow/sunfish_trk/final.def"
gds = "build/flow/sunfish_trk/final.gds"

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
# at its west and east edges, so each strap is fed at both ends.
[power]
sources.VDD = [
    ["TopMetal2", 2.50, 52.56], ["TopMetal2", 4229.18, 52.56], ["TopMetal2", 2.50, 102.56], ["TopMetal2", 4229.18, 102.56],
    ["TopMetal2", 2.50, 152.56], ["TopMetal2", 4229.18, 152.56], ["TopMetal2", 2.50, 202.56], ["TopMetal2", 4229.18, 202.56],
    ["TopMetal2", 2.50, 252.56], ["TopMetal2", 4229.18, 252.56], ["TopMetal2", 2.50, 302.56], ["TopMetal2", 4229.18, 302.56],
    ["TopMetal2", 2.50, 352.56], ["TopMetal2", 4229.18, 352.56], ["TopMetal2", 2.50, 402.56], ["TopMetal2", 4229.18, 402.56],
    ["TopMetal2", 2.50, 452.56], ["TopMetal2", 4229.18, 452.56], ["TopMetal2", 2.50, 502.56], ["TopMetal2", 4229.18, 502.56],
    ["TopMetal2", 2.50, 552.56], ["TopMetal2", 4229.18, 552.56], ["TopMetal2", 2.50, 602.56], ["TopMetal2", 4229.18, 602.56],
    ["TopMetal2", 2.50, 652.56], ["TopMetal2", 4229.18, 652.56], ["TopMetal2", 2.50, 702.56], ["TopMetal2", 4229.18, 702.56],
    ["TopMetal2", 2.50, 752.56], ["TopMetal2", 4229.18, 752.56], ["TopMetal2", 2.50, 802.56], ["TopMetal2", 4229.18, 802.56],
    ["TopMetal2", 2.50, 852.56], ["TopMetal2", 4229.18, 852.56], ["TopMetal2", 2.50, 902.56], ["TopMetal2", 4229.18, 902.56],
    ["TopMetal2", 2.50, 952.56], ["TopMetal2", 4229.18, 952.56], ["TopMetal2", 2.50, 1002.56], ["TopMetal2", 4229.18, 1002.56],
    ["TopMetal2", 2.50, 1052.56], ["TopMetal2", 4229.18, 1052.56], ["TopMetal2", 2.50, 1102.56], ["TopMetal2", 4229.18, 1102.56],
    ["TopMetal2", 2.50, 1152.56], ["TopMetal2", 4229.18, 1152.56], ["TopMetal2", 2.50, 1202.56], ["TopMetal2", 4229.18, 1202.56],
    ["TopMetal2", 2.50, 1252.56], ["TopMetal2", 4229.18, 1252.56], ["TopMetal2", 2.50, 1302.56], ["TopMetal2", 4229.18, 1302.56],
    ["TopMetal2", 2.50, 1352.56], ["TopMetal2", 4229.18, 1352.56], ["TopMetal2", 2.50, 1402.56], ["TopMetal2", 4229.18, 1402.56],
    ["TopMetal2", 2.50, 1452.56], ["TopMetal2", 4229.18, 1452.56], ["TopMetal2", 2.50, 1502.56], ["TopMetal2", 4229.18, 1502.56],
    ["TopMetal2", 2.50, 1552.56], ["TopMetal2", 4229.18, 1552.56], ["TopMetal2", 2.50, 1602.56], ["TopMetal2", 4229.18, 1602.56],
    ["TopMetal2", 2.50, 1652.56], ["TopMetal2", 4229.18, 1652.56], ["TopMetal2", 2.50, 1702.56], ["TopMetal2", 4229.18, 1702.56],
    ["TopMetal2", 2.50, 1752.56], ["TopMetal2", 4229.18, 1752.56], ["TopMetal2", 2.50, 1802.56], ["TopMetal2", 4229.18, 1802.56],
    ["TopMetal2", 2.50, 1852.56], ["TopMetal2", 4229.18, 1852.56], ["TopMetal2", 2.50, 1902.56], ["TopMetal2", 4229.18, 1902.56],
    ["TopMetal2", 2.50, 1952.56], ["TopMetal2", 4229.18, 1952.56], ["TopMetal2", 2.50, 2002.56], ["TopMetal2", 4229.18, 2002.56],
    ["TopMetal2", 2.50, 2052.56], ["TopMetal2", 4229.18, 2052.56], ["TopMetal2", 2.50, 2102.56], ["TopMetal2", 4229.18, 2102.56],
]
sources.VSS = [
    ["TopMetal2", 2.50, 27.56], ["TopMetal2", 4229.18, 27.56], ["TopMetal2", 2.50, 77.56], ["TopMetal2", 4229.18, 77.56],
    ["TopMetal2", 2.50, 127.56], ["TopMetal2", 4229.18, 127.56], ["TopMetal2", 2.50, 177.56], ["TopMetal2", 4229.18, 177.56],
    ["TopMetal2", 2.50, 227.56], ["TopMetal2", 4229.18, 227.56], ["TopMetal2", 2.50, 277.56], ["TopMetal2", 4229.18, 277.56],
    ["TopMetal2", 2.50, 327.56], ["TopMetal2", 4229.18, 327.56], ["TopMetal2", 2.50, 377.56], ["TopMetal2", 4229.18, 377.56],
    ["TopMetal2", 2.50, 427.56], ["TopMetal2", 4229.18, 427.56], ["TopMetal2", 2.50, 477.56], ["TopMetal2", 4229.18, 477.56],
    ["TopMetal2", 2.50, 527.56], ["TopMetal2", 4229.18, 527.56], ["TopMetal2", 2.50, 577.56], ["TopMetal2", 4229.18, 577.56],
    ["TopMetal2", 2.50, 627.56], ["TopMetal2", 4229.18, 627.56], ["TopMetal2", 2.50, 677.56], ["TopMetal2", 4229.18, 677.56],
    ["TopMetal2", 2.50, 727.56], ["TopMetal2", 4229.18, 727.56], ["TopMetal2", 2.50, 777.56], ["TopMetal2", 4229.18, 777.56],
    ["TopMetal2", 2.50, 827.56], ["TopMetal2", 4229.18, 827.56], ["TopMetal2", 2.50, 877.56], ["TopMetal2", 4229.18, 877.56],
    ["TopMetal2", 2.50, 927.56], ["TopMetal2", 4229.18, 927.56], ["TopMetal2", 2.50, 977.56], ["TopMetal2", 4229.18, 977.56],
    ["TopMetal2", 2.50, 1027.56], ["TopMetal2", 4229.18, 1027.56], ["TopMetal2", 2.50, 1077.56], ["TopMetal2", 4229.18, 1077.56],
    ["TopMetal2", 2.50, 1127.56], ["TopMetal2", 4229.18, 1127.56], ["TopMetal2", 2.50, 1177.56], ["TopMetal2", 4229.18, 1177.56],
    ["TopMetal2", 2.50, 1227.56], ["TopMetal2", 4229.18, 1227.56], ["TopMetal2", 2.50, 1277.56], ["TopMetal2", 4229.18, 1277.56],
    ["TopMetal2", 2.50, 1327.56], ["TopMetal2", 4229.18, 1327.56], ["TopMetal2", 2.50, 1377.56], ["TopMetal2", 4229.18, 1377.56],
    ["TopMetal2", 2.50, 1427.56], ["TopMetal2", 4229.18, 1427.56], ["TopMetal2", 2.50, 1477.56], ["TopMetal2", 4229.18, 1477.56],
    ["TopMetal2", 2.50, 1527.56], ["TopMetal2", 4229.18, 1527.56], ["TopMetal2", 2.50, 1577.56], ["TopMetal2", 4229.18, 1577.56],
    ["TopMetal2", 2.50, 1627.56], ["TopMetal2", 4229.18, 1627.56], ["TopMetal2", 2.50, 1677.56], ["TopMetal2", 4229.18, 1677.56],
    ["TopMetal2", 2.50, 1727.56], ["TopMetal2", 4229.18, 1727.56], ["TopMetal2", 2.50, 1777.56], ["TopMetal2", 4229.18, 1777.56],
    ["TopMetal2", 2.50, 1827.56], ["TopMetal2", 4229.18, 1827.56], ["TopMetal2", 2.50, 1877.56], ["TopMetal2", 4229.18, 1877.56],
    ["TopMetal2", 2.50, 1927.56], ["TopMetal2", 4229.18, 1927.56], ["TopMetal2", 2.50, 1977.56], ["TopMetal2", 4229.18, 1977.56],
    ["TopMetal2", 2.50, 2027.56], ["TopMetal2", 4229.18, 2027.56], ["TopMetal2", 2.50, 2077.56], ["TopMetal2", 4229.18, 2077.56],
]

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
