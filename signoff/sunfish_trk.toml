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
# at its west and east edges, so each strap is fed at both ends. The table is
# written by scripts/power_sources.py from the grid (make power-sources).
[power]
sources.VDD = [
    ["TopMetal2", 2.50, 35.03], ["TopMetal2", 4229.18, 35.03], ["TopMetal2", 2.50, 85.03], ["TopMetal2", 4229.18, 85.03],
    ["TopMetal2", 2.50, 135.03], ["TopMetal2", 4229.18, 135.03], ["TopMetal2", 2.50, 185.03], ["TopMetal2", 4229.18, 185.03],
    ["TopMetal2", 2.50, 235.03], ["TopMetal2", 4229.18, 235.03], ["TopMetal2", 2.50, 285.03], ["TopMetal2", 4229.18, 285.03],
    ["TopMetal2", 2.50, 335.03], ["TopMetal2", 4229.18, 335.03], ["TopMetal2", 2.50, 385.03], ["TopMetal2", 4229.18, 385.03],
    ["TopMetal2", 2.50, 435.03], ["TopMetal2", 4229.18, 435.03], ["TopMetal2", 2.50, 485.03], ["TopMetal2", 4229.18, 485.03],
    ["TopMetal2", 2.50, 535.03], ["TopMetal2", 4229.18, 535.03], ["TopMetal2", 2.50, 585.03], ["TopMetal2", 4229.18, 585.03],
    ["TopMetal2", 2.50, 635.03], ["TopMetal2", 4229.18, 635.03], ["TopMetal2", 2.50, 685.03], ["TopMetal2", 4229.18, 685.03],
    ["TopMetal2", 2.50, 735.03], ["TopMetal2", 4229.18, 735.03], ["TopMetal2", 2.50, 785.03], ["TopMetal2", 4229.18, 785.03],
    ["TopMetal2", 2.50, 835.03], ["TopMetal2", 4229.18, 835.03], ["TopMetal2", 2.50, 885.03], ["TopMetal2", 4229.18, 885.03],
    ["TopMetal2", 2.50, 935.03], ["TopMetal2", 4229.18, 935.03], ["TopMetal2", 2.50, 985.03], ["TopMetal2", 4229.18, 985.03],
    ["TopMetal2", 2.50, 1035.03], ["TopMetal2", 4229.18, 1035.03], ["TopMetal2", 2.50, 1085.03], ["TopMetal2", 4229.18, 1085.03],
    ["TopMetal2", 2.50, 1135.03], ["TopMetal2", 4229.18, 1135.03], ["TopMetal2", 2.50, 1185.03], ["TopMetal2", 4229.18, 1185.03],
    ["TopMetal2", 2.50, 1235.03], ["TopMetal2", 4229.18, 1235.03], ["TopMetal2", 2.50, 1285.03], ["TopMetal2", 4229.18, 1285.03],
    ["TopMetal2", 2.50, 1335.03], ["TopMetal2", 4229.18, 1335.03], ["TopMetal2", 2.50, 1385.03], ["TopMetal2", 4229.18, 1385.03],
    ["TopMetal2", 2.50, 1435.03], ["TopMetal2", 4229.18, 1435.03], ["TopMetal2", 2.50, 1485.03], ["TopMetal2", 4229.18, 1485.03],
    ["TopMetal2", 2.50, 1535.03], ["TopMetal2", 4229.18, 1535.03], ["TopMetal2", 2.50, 1585.03], ["TopMetal2", 4229.18, 1585.03],
    ["TopMetal2", 2.50, 1635.03], ["TopMetal2", 4229.18, 1635.03], ["TopMetal2", 2.50, 1685.03], ["TopMetal2", 4229.18, 1685.03],
    ["TopMetal2", 2.50, 1735.03], ["TopMetal2", 4229.18, 1735.03], ["TopMetal2", 2.50, 1785.03], ["TopMetal2", 4229.18, 1785.03],
    ["TopMetal2", 2.50, 1835.03], ["TopMetal2", 4229.18, 1835.03], ["TopMetal2", 2.50, 1885.03], ["TopMetal2", 4229.18, 1885.03],
    ["TopMetal2", 2.50, 1935.03], ["TopMetal2", 4229.18, 1935.03], ["TopMetal2", 2.50, 1985.03], ["TopMetal2", 4229.18, 1985.03],
    ["TopMetal2", 2.50, 2035.03], ["TopMetal2", 4229.18, 2035.03], ["TopMetal2", 2.50, 2085.03], ["TopMetal2", 4229.18, 2085.03],
]
sources.VSS = [
    ["TopMetal2", 2.50, 10.03], ["TopMetal2", 4229.18, 10.03], ["TopMetal2", 2.50, 60.03], ["TopMetal2", 4229.18, 60.03],
    ["TopMetal2", 2.50, 110.03], ["TopMetal2", 4229.18, 110.03], ["TopMetal2", 2.50, 160.03], ["TopMetal2", 4229.18, 160.03],
    ["TopMetal2", 2.50, 210.03], ["TopMetal2", 4229.18, 210.03], ["TopMetal2", 2.50, 260.03], ["TopMetal2", 4229.18, 260.03],
    ["TopMetal2", 2.50, 310.03], ["TopMetal2", 4229.18, 310.03], ["TopMetal2", 2.50, 360.03], ["TopMetal2", 4229.18, 360.03],
    ["TopMetal2", 2.50, 410.03], ["TopMetal2", 4229.18, 410.03], ["TopMetal2", 2.50, 460.03], ["TopMetal2", 4229.18, 460.03],
    ["TopMetal2", 2.50, 510.03], ["TopMetal2", 4229.18, 510.03], ["TopMetal2", 2.50, 560.03], ["TopMetal2", 4229.18, 560.03],
    ["TopMetal2", 2.50, 610.03], ["TopMetal2", 4229.18, 610.03], ["TopMetal2", 2.50, 660.03], ["TopMetal2", 4229.18, 660.03],
    ["TopMetal2", 2.50, 710.03], ["TopMetal2", 4229.18, 710.03], ["TopMetal2", 2.50, 760.03], ["TopMetal2", 4229.18, 760.03],
    ["TopMetal2", 2.50, 810.03], ["TopMetal2", 4229.18, 810.03], ["TopMetal2", 2.50, 860.03], ["TopMetal2", 4229.18, 860.03],
    ["TopMetal2", 2.50, 910.03], ["TopMetal2", 4229.18, 910.03], ["TopMetal2", 2.50, 960.03], ["TopMetal2", 4229.18, 960.03],
    ["TopMetal2", 2.50, 1010.03], ["TopMetal2", 4229.18, 1010.03], ["TopMetal2", 2.50, 1060.03], ["TopMetal2", 4229.18, 1060.03],
    ["TopMetal2", 2.50, 1110.03], ["TopMetal2", 4229.18, 1110.03], ["TopMetal2", 2.50, 1160.03], ["TopMetal2", 4229.18, 1160.03],
    ["TopMetal2", 2.50, 1210.03], ["TopMetal2", 4229.18, 1210.03], ["TopMetal2", 2.50, 1260.03], ["TopMetal2", 4229.18, 1260.03],
    ["TopMetal2", 2.50, 1310.03], ["TopMetal2", 4229.18, 1310.03], ["TopMetal2", 2.50, 1360.03], ["TopMetal2", 4229.18, 1360.03],
    ["TopMetal2", 2.50, 1410.03], ["TopMetal2", 4229.18, 1410.03], ["TopMetal2", 2.50, 1460.03], ["TopMetal2", 4229.18, 1460.03],
    ["TopMetal2", 2.50, 1510.03], ["TopMetal2", 4229.18, 1510.03], ["TopMetal2", 2.50, 1560.03], ["TopMetal2", 4229.18, 1560.03],
    ["TopMetal2", 2.50, 1610.03], ["TopMetal2", 4229.18, 1610.03], ["TopMetal2", 2.50, 1660.03], ["TopMetal2", 4229.18, 1660.03],
    ["TopMetal2", 2.50, 1710.03], ["TopMetal2", 4229.18, 1710.03], ["TopMetal2", 2.50, 1760.03], ["TopMetal2", 4229.18, 1760.03],
    ["TopMetal2", 2.50, 1810.03], ["TopMetal2", 4229.18, 1810.03], ["TopMetal2", 2.50, 1860.03], ["TopMetal2", 4229.18, 1860.03],
    ["TopMetal2", 2.50, 1910.03], ["TopMetal2", 4229.18, 1910.03], ["TopMetal2", 2.50, 1960.03], ["TopMetal2", 4229.18, 1960.03],
    ["TopMetal2", 2.50, 2010.03], ["TopMetal2", 4229.18, 2010.03], ["TopMetal2", 2.50, 2060.03], ["TopMetal2", 4229.18, 2060.03],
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
