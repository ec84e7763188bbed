# Sunfish-TRK tile
include = "signoff/trk_tile.limits.toml"
design = "$design"

[vars]
design = "designs/trk_tile.json"

[files]
synth = "build/flow/trk_tile/synth.v"
def = "build/flow/trk_tile/final.def"
gds = "build/flow/trk_tile/final.gds"

[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/trk_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_tile.shift.sdc"]

# Port budgets of the tile, derived in the tile budget document. West inputs may
# arrive before the mean clock by the top's neighbour clock difference.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["sample_in*", "down_in*", "dump_in*"]
modes = ["func"]
input_ns = [-0.04, 2.206]

[[timing.port]]
name = ["sample_out*", "down_out*", "dump_out*"]
modes = ["func"]
output_ns = [0.0, 5.514]

[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# The top feeds the tile through TopVia1 where its TopMetal1 straps (50 um
# apart, VDD and VSS alternating) cross the tile's Metal5 straps. These are the
# crossings over tile 0, in the tile's own coordinates.
[power]
sources.VDD = [
    ["Metal5", 35.08, 40.98], ["Metal5", 85.08, 40.98], ["Metal5", 135.08, 40.98], ["Metal5", 185.08, 40.98],
    ["Metal5", 235.08, 40.98], ["Metal5", 285.08, 40.98], ["Metal5", 335.08, 40.98], ["Metal5", 385.08, 40.98],
    ["Metal5", 435.08, 40.98], ["Metal5", 485.08, 40.98], ["Metal5", 535.08, 40.98], ["Metal5", 585.08, 40.98],
    ["Metal5", 635.08, 40.98], ["Metal5", 685.08, 40.98], ["Metal5", 735.08, 40.98], ["Metal5", 785.08, 40.98],
    ["Metal5", 835.08, 40.98], ["Metal5", 885.08, 40.98], ["Metal5", 935.08, 40.98], ["Metal5", 985.08, 40.98],
    ["Metal5", 1035.08, 40.98], ["Metal5", 1085.08, 40.98], ["Metal5", 1135.08, 40.98], ["Metal5", 1185.08, 40.98],
    ["Metal5", 1235.08, 40.98], ["Metal5", 1285.08, 40.98], ["Metal5", 35.08, 91.38], ["Metal5", 85.08, 91.38],
    ["Metal5", 135.08, 91.38], ["Metal5", 185.08, 91.38], ["Metal5", 235.08, 91.38], ["Metal5", 285.08, 91.38],
    ["Metal5", 335.08, 91.38], ["Metal5", 385.08, 91.38], ["Metal5", 435.08, 91.38], ["Metal5", 485.08, 91.38],
    ["Metal5", 535.08, 91.38], ["Metal5", 585.08, 91.38], ["Metal5", 635.08, 91.38], ["Metal5", 685.08, 91.38],
    ["Metal5", 735.08, 91.38], ["Metal5", 785.08, 91.38], ["Metal5", 835.08, 91.38], ["Metal5", 885.08, 91.38],
    ["Metal5", 935.08, 91.38], ["Metal5", 985.08, 91.38], ["Metal5", 1035.08, 91.38], ["Metal5", 1085.08, 91.38],
    ["Metal5", 1135.08, 91.38], ["Metal5", 1185.08, 91.38], ["Metal5", 1235.08, 91.38], ["Metal5", 1285.08, 91.38],
    ["Metal5", 35.08, 141.78], ["Metal5", 85.08, 141.78], ["Metal5", 135.08, 141.78], ["Metal5", 185.08, 141.78],
    ["Metal5", 235.08, 141.78], ["Metal5", 285.08, 141.78], ["Metal5", 335.08, 141.78], ["Metal5", 385.08, 141.78],
    ["Metal5", 435.08, 141.78], ["Metal5", 485.08, 141.78], ["Metal5", 535.08, 141.78], ["Metal5", 585.08, 141.78],
    ["Metal5", 635.08, 141.78], ["Metal5", 685.08, 141.78], ["Metal5", 735.08, 141.78], ["Metal5", 785.08, 141.78],
    ["Metal5", 835.08, 141.78], ["Metal5", 885.08, 141.78], ["Metal5", 935.08, 141.78], ["Metal5", 985.08, 141.78],
    ["Metal5", 1035.08, 141.78], ["Metal5", 1085.08, 141.78], ["Metal5", 1135.08, 141.78], ["Metal5", 1185.08, 141.78],
    ["Metal5", 1235.08, 141.78], ["Metal5", 1285.08, 141.78], ["Metal5", 35.08, 192.18], ["Metal5", 85.08, 192.18],
    ["Metal5", 135.08, 192.18], ["Metal5", 185.08, 192.18], ["Metal5", 235.08, 192.18], ["Metal5", 285.08, 192.18],
    ["Metal5", 335.08, 192.18], ["Metal5", 385.08, 192.18], ["Metal5", 435.08, 192.18], ["Metal5", 485.08, 192.18],
    ["Metal5", 535.08, 192.18], ["Metal5", 585.08, 192.18], ["Metal5", 635.08, 192.18], ["Metal5", 685.08, 192.18],
    ["Metal5", 735.08, 192.18], ["Metal5", 785.08, 192.18], ["Metal5", 835.08, 192.18], ["Metal5", 885.08, 192.18],
    ["Metal5", 935.08, 192.18], ["Metal5", 985.08, 192.18], ["Metal5", 1035.08, 192.18], ["Metal5", 1085.08, 192.18],
    ["Metal5", 1135.08, 192.18], ["Metal5", 1185.08, 192.18], ["Metal5", 1235.08, 192.18], ["Metal5", 1285.08, 192.18],
    ["Metal5", 35.08, 242.58], ["Metal5", 85.08, 242.58], ["Metal5", 135.08, 242.58], ["Metal5", 185.08, 242.58],
    ["Metal5", 235.08, 242.58], ["Metal5", 285.08, 242.58], ["Metal5", 335.08, 242.58], ["Metal5", 385.08, 242.58],
    ["Metal5", 435.08, 242.58], ["Metal5", 485.08, 242.58], ["Metal5", 535.08, 242.58], ["Metal5", 585.08, 242.58],
    ["Metal5", 635.08, 242.58], ["Metal5", 685.08, 242.58], ["Metal5", 735.08, 242.58], ["Metal5", 785.08, 242.58],
    ["Metal5", 835.08, 242.58], ["Metal5", 885.08, 242.58], ["Metal5", 935.08, 242.58], ["Metal5", 985.08, 242.58],
    ["Metal5", 1035.08, 242.58], ["Metal5", 1085.08, 242.58], ["Metal5", 1135.08, 242.58], ["Metal5", 1185.08, 242.58],
    ["Metal5", 1235.08, 242.58], ["Metal5", 1285.08, 242.58], ["Metal5", 35.08, 292.98], ["Metal5", 85.08, 292.98],
    ["Metal5", 135.08, 292.98], ["Metal5", 185.08, 292.98], ["Metal5", 235.08, 292.98], ["Metal5", 285.08, 292.98],
    ["Metal5", 335.08, 292.98], ["Metal5", 385.08, 292.98], ["Metal5", 435.08, 292.98], ["Metal5", 485.08, 292.98],
    ["Metal5", 535.08, 292.98], ["Metal5", 585.08, 292.98], ["Metal5", 635.08, 292.98], ["Metal5", 685.08, 292.98],
    ["Metal5", 735.08, 292.98], ["Metal5", 785.08, 292.98], ["Metal5", 835.08, 292.98], ["Metal5", 885.08, 292.98],
    ["Metal5", 935.08, 292.98], ["Metal5", 985.08, 292.98], ["Metal5", 1035.08, 292.98], ["Metal5", 1085.08, 292.98],
    ["Metal5", 1135.08, 292.98], ["Metal5", 1185.08, 292.98], ["Metal5", 1235.08, 292.98], ["Metal5", 1285.08, 292.98],
    ["Metal5", 35.08, 343.38], ["Metal5", 85.08, 343.38], ["Metal5", 135.08, 343.38], ["Metal5", 185.08, 343.38],
    ["Metal5", 235.08, 343.38], ["Metal5", 285.08, 343.38], ["Metal5", 335.08, 343.38], ["Metal5", 385.08, 343.38],
    ["Metal5", 435.08, 343.38], ["Metal5", 485.08, 343.38], ["Metal5", 535.08, 343.38], ["Metal5", 585.08, 343.38],
    ["Metal5", 635.08, 343.38], ["Metal5", 685.08, 343.38], ["Metal5", 735.08, 343.38], ["Metal5", 785.08, 343.38],
    ["Metal5", 835.08, 343.38], ["Metal5", 885.08, 343.38], ["Metal5", 935.08, 343.38], ["Metal5", 985.08, 343.38],
    ["Metal5", 1035.08, 343.38], ["Metal5", 1085.08, 343.38], ["Metal5", 1135.08, 343.38], ["Metal5", 1185.08, 343.38],
    ["Metal5", 1235.08, 343.38], ["Metal5", 1285.08, 343.38], ["Metal5", 35.08, 393.78], ["Metal5", 85.08, 393.78],
    ["Metal5", 135.08, 393.78], ["Metal5", 185.08, 393.78], ["Metal5", 235.08, 393.78], ["Metal5", 285.08, 393.78],
    ["Metal5", 335.08, 393.78], ["Metal5", 385.08, 393.78], ["Metal5", 435.08, 393.78], ["Metal5", 485.08, 393.78],
    ["Metal5", 535.08, 393.78], ["Metal5", 585.08, 393.78], ["Metal5", 635.08, 393.78], ["Metal5", 685.08, 393.78],
    ["Metal5", 735.08, 393.78], ["Metal5", 785.08, 393.78], ["Metal5", 835.08, 393.78], ["Metal5", 885.08, 393.78],
    ["Metal5", 935.08, 393.78], ["Metal5", 985.08, 393.78], ["Metal5", 1035.08, 393.78], ["Metal5", 1085.08, 393.78],
    ["Metal5", 1135.08, 393.78], ["Metal5", 1185.08, 393.78], ["Metal5", 1235.08, 393.78], ["Metal5", 1285.08, 393.78],
    ["Metal5", 35.08, 444.18], ["Metal5", 85.08, 444.18], ["Metal5", 135.08, 444.18], ["Metal5", 185.08, 444.18],
    ["Metal5", 235.08, 444.18], ["Metal5", 285.08, 444.18], ["Metal5", 335.08, 444.18], ["Metal5", 385.08, 444.18],
    ["Metal5", 435.08, 444.18], ["Metal5", 485.08, 444.18], ["Metal5", 535.08, 444.18], ["Metal5", 585.08, 444.18],
    ["Metal5", 635.08, 444.18], ["Metal5", 685.08, 444.18], ["Metal5", 735.08, 444.18], ["Metal5", 785.08, 444.18],
    ["Metal5", 835.08, 444.18], ["Metal5", 885.08, 444.18], ["Metal5", 935.08, 444.18], ["Metal5", 985.08, 444.18],
    ["Metal5", 1035.08, 444.18], ["Metal5", 1085.08, 444.18], ["Metal5", 1135.08, 444.18], ["Metal5", 1185.08, 444.18],
    ["Metal5", 1235.08, 444.18], ["Metal5", 1285.08, 444.18],
]
sources.VSS = [
    ["Metal5", 10.08, 15.78], ["Metal5", 60.08, 15.78], ["Metal5", 110.08, 15.78], ["Metal5", 160.08, 15.78],
    ["Metal5", 210.08, 15.78], ["Metal5", 260.08, 15.78], ["Metal5", 310.08, 15.78], ["Metal5", 360.08, 15.78],
    ["Metal5", 410.08, 15.78], ["Metal5", 460.08, 15.78], ["Metal5", 510.08, 15.78], ["Metal5", 560.08, 15.78],
    ["Metal5", 610.08, 15.78], ["Metal5", 660.08, 15.78], ["Metal5", 710.08, 15.78], ["Metal5", 760.08, 15.78],
    ["Metal5", 810.08, 15.78], ["Metal5", 860.08, 15.78], ["Metal5", 910.08, 15.78], ["Metal5", 960.08, 15.78],
    ["Metal5", 1010.08, 15.78], ["Metal5", 1060.08, 15.78], ["Metal5", 1110.08, 15.78], ["Metal5", 1160.08, 15.78],
    ["Metal5", 1210.08, 15.78], ["Metal5", 1260.08, 15.78], ["Metal5", 1310.08, 15.78], ["Metal5", 10.08, 66.18],
    ["Metal5", 60.08, 66.18], ["Metal5", 110.08, 66.18], ["Metal5", 160.08, 66.18], ["Metal5", 210.08, 66.18],
    ["Metal5", 260.08, 66.18], ["Metal5", 310.08, 66.18], ["Metal5", 360.08, 66.18], ["Metal5", 410.08, 66.18],
    ["Metal5", 460.08, 66.18], ["Metal5", 510.08, 66.18], ["Metal5", 560.08, 66.18], ["Metal5", 610.08, 66.18],
    ["Metal5", 660.08, 66.18], ["Metal5", 710.08, 66.18], ["Metal5", 760.08, 66.18], ["Metal5", 810.08, 66.18],
    ["Metal5", 860.08, 66.18], ["Metal5", 910.08, 66.18], ["Metal5", 960.08, 66.18], ["Metal5", 1010.08, 66.18],
    ["Metal5", 1060.08, 66.18], ["Metal5", 1110.08, 66.18], ["Metal5", 1160.08, 66.18], ["Metal5", 1210.08, 66.18],
    ["Metal5", 1260.08, 66.18], ["Metal5", 1310.08, 66.18], ["Metal5", 10.08, 116.58], ["Metal5", 60.08, 116.58],
    ["Metal5", 110.08, 116.58], ["Metal5", 160.08, 116.58], ["Metal5", 210.08, 116.58], ["Metal5", 260.08, 116.58],
    ["Metal5", 310.08, 116.58], ["Metal5", 360.08, 116.58], ["Metal5", 410.08, 116.58], ["Metal5", 460.08, 116.58],
    ["Metal5", 510.08, 116.58], ["Metal5", 560.08, 116.58], ["Metal5", 610.08, 116.58], ["Metal5", 660.08, 116.58],
    ["Metal5", 710.08, 116.58], ["Metal5", 760.08, 116.58], ["Metal5", 810.08, 116.58], ["Metal5", 860.08, 116.58],
    ["Metal5", 910.08, 116.58], ["Metal5", 960.08, 116.58], ["Metal5", 1010.08, 116.58], ["Metal5", 1060.08, 116.58],
    ["Metal5", 1110.08, 116.58], ["Metal5", 1160.08, 116.58], ["Metal5", 1210.08, 116.58], ["Metal5", 1260.08, 116.58],
    ["Metal5", 1310.08, 116.58], ["Metal5", 10.08, 166.98], ["Metal5", 60.08, 166.98], ["Metal5", 110.08, 166.98],
    ["Metal5", 160.08, 166.98], ["Metal5", 210.08, 166.98], ["Metal5", 260.08, 166.98], ["Metal5", 310.08, 166.98],
    ["Metal5", 360.08, 166.98], ["Metal5", 410.08, 166.98], ["Metal5", 460.08, 166.98], ["Metal5", 510.08, 166.98],
    ["Metal5", 560.08, 166.98], ["Metal5", 610.08, 166.98], ["Metal5", 660.08, 166.98], ["Metal5", 710.08, 166.98],
    ["Metal5", 760.08, 166.98], ["Metal5", 810.08, 166.98], ["Metal5", 860.08, 166.98], ["Metal5", 910.08, 166.98],
    ["Metal5", 960.08, 166.98], ["Metal5", 1010.08, 166.98], ["Metal5", 1060.08, 166.98], ["Metal5", 1110.08, 166.98],
    ["Metal5", 1160.08, 166.98], ["Metal5", 1210.08, 166.98], ["Metal5", 1260.08, 166.98], ["Metal5", 1310.08, 166.98],
    ["Metal5", 10.08, 217.38], ["Metal5", 60.08, 217.38], ["Metal5", 110.08, 217.38], ["Metal5", 160.08, 217.38],
    ["Metal5", 210.08, 217.38], ["Metal5", 260.08, 217.38], ["Metal5", 310.08, 217.38], ["Metal5", 360.08, 217.38],
    ["Metal5", 410.08, 217.38], ["Metal5", 460.08, 217.38], ["Metal5", 510.08, 217.38], ["Metal5", 560.08, 217.38],
    ["Metal5", 610.08, 217.38], ["Metal5", 660.08, 217.38], ["Metal5", 710.08, 217.38], ["Metal5", 760.08, 217.38],
    ["Metal5", 810.08, 217.38], ["Metal5", 860.08, 217.38], ["Metal5", 910.08, 217.38], ["Metal5", 960.08, 217.38],
    ["Metal5", 1010.08, 217.38], ["Metal5", 1060.08, 217.38], ["Metal5", 1110.08, 217.38], ["Metal5", 1160.08, 217.38],
    ["Metal5", 1210.08, 217.38], ["Metal5", 1260.08, 217.38], ["Metal5", 1310.08, 217.38], ["Metal5", 10.08, 267.78],
    ["Metal5", 60.08, 267.78], ["Metal5", 110.08, 267.78], ["Metal5", 160.08, 267.78], ["Metal5", 210.08, 267.78],
    ["Metal5", 260.08, 267.78], ["Metal5", 310.08, 267.78], ["Metal5", 360.08, 267.78], ["Metal5", 410.08, 267.78],
    ["Metal5", 460.08, 267.78], ["Metal5", 510.08, 267.78], ["Metal5", 560.08, 267.78], ["Metal5", 610.08, 267.78],
    ["Metal5", 660.08, 267.78], ["Metal5", 710.08, 267.78], ["Metal5", 760.08, 267.78], ["Metal5", 810.08, 267.78],
    ["Metal5", 860.08, 267.78], ["Metal5", 910.08, 267.78], ["Metal5", 960.08, 267.78], ["Metal5", 1010.08, 267.78],
    ["Metal5", 1060.08, 267.78], ["Metal5", 1110.08, 267.78], ["Metal5", 1160.08, 267.78], ["Metal5", 1210.08, 267.78],
    ["Metal5", 1260.08, 267.78], ["Metal5", 1310.08, 267.78], ["Metal5", 10.08, 318.18], ["Metal5", 60.08, 318.18],
    ["Metal5", 110.08, 318.18], ["Metal5", 160.08, 318.18], ["Metal5", 210.08, 318.18], ["Metal5", 260.08, 318.18],
    ["Metal5", 310.08, 318.18], ["Metal5", 360.08, 318.18], ["Metal5", 410.08, 318.18], ["Metal5", 460.08, 318.18],
    ["Metal5", 510.08, 318.18], ["Metal5", 560.08, 318.18], ["Metal5", 610.08, 318.18], ["Metal5", 660.08, 318.18],
    ["Metal5", 710.08, 318.18], ["Metal5", 760.08, 318.18], ["Metal5", 810.08, 318.18], ["Metal5", 860.08, 318.18],
    ["Metal5", 910.08, 318.18], ["Metal5", 960.08, 318.18], ["Metal5", 1010.08, 318.18], ["Metal5", 1060.08, 318.18],
    ["Metal5", 1110.08, 318.18], ["Metal5", 1160.08, 318.18], ["Metal5", 1210.08, 318.18], ["Metal5", 1260.08, 318.18],
    ["Metal5", 1310.08, 318.18], ["Metal5", 10.08, 368.58], ["Metal5", 60.08, 368.58], ["Metal5", 110.08, 368.58],
    ["Metal5", 160.08, 368.58], ["Metal5", 210.08, 368.58], ["Metal5", 260.08, 368.58], ["Metal5", 310.08, 368.58],
    ["Metal5", 360.08, 368.58], ["Metal5", 410.08, 368.58], ["Metal5", 460.08, 368.58], ["Metal5", 510.08, 368.58],
    ["Metal5", 560.08, 368.58], ["Metal5", 610.08, 368.58], ["Metal5", 660.08, 368.58], ["Metal5", 710.08, 368.58],
    ["Metal5", 760.08, 368.58], ["Metal5", 810.08, 368.58], ["Metal5", 860.08, 368.58], ["Metal5", 910.08, 368.58],
    ["Metal5", 960.08, 368.58], ["Metal5", 1010.08, 368.58], ["Metal5", 1060.08, 368.58], ["Metal5", 1110.08, 368.58],
    ["Metal5", 1160.08, 368.58], ["Metal5", 1210.08, 368.58], ["Metal5", 1260.08, 368.58], ["Metal5", 1310.08, 368.58],
    ["Metal5", 10.08, 418.98], ["Metal5", 60.08, 418.98], ["Metal5", 110.08, 418.98], ["Metal5", 160.08, 418.98],
    ["Metal5", 210.08, 418.98], ["Metal5", 260.08, 418.98], ["Metal5", 310.08, 418.98], ["Metal5", 360.08, 418.98],
    ["Metal5", 410.08, 418.98], ["Metal5", 460.08, 418.98], ["Metal5", 510.08, 418.98], ["Metal5", 560.08, 418.98],
    ["Metal5", 610.08, 418.98], ["Metal5", 660.08, 418.98], ["Metal5", 710.08, 418.98], ["Metal5", 760.08, 418.98],
    ["Metal5", 810.08, 418.98], ["Metal5", 860.08, 418.98], ["Metal5", 910.08, 418.98], ["Metal5", 960.08, 418.98],
    ["Metal5", 1010.08, 418.98], ["Metal5", 1060.08, 418.98], ["Metal5", 1110.08, 418.98], ["Metal5", 1160.08, 418.98],
    ["Metal5", 1210.08, 418.98], ["Metal5", 1260.08, 418.98], ["Metal5", 1310.08, 418.98],
]

# The bench runs the tile where it stands in the top, among the top's SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan flops replace the RTL's flops at the floorplan, and the flow stitches
# two chains from scan_in to scan_out, which the RTL ties low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow"
