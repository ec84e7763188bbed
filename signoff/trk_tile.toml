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

# The top feeds the tile through TopVia1 where its TopMetal1 straps (24.88 um
# apart, VDD and VSS alternating) cross the tile's Metal5 straps. The table is
# written by scripts/power_sources.py from the top's grid (make power-sources):
# the crossings over tile 0, in the tile's own coordinates.
[power]
sources.VDD = [
    ["Metal5", 33.94, 40.98], ["Metal5", 82.76, 40.98], ["Metal5", 131.58, 40.98], ["Metal5", 180.40, 40.98],
    ["Metal5", 229.22, 40.98], ["Metal5", 278.04, 40.98], ["Metal5", 326.86, 40.98], ["Metal5", 375.68, 40.98],
    ["Metal5", 424.50, 40.98], ["Metal5", 473.32, 40.98], ["Metal5", 522.14, 40.98], ["Metal5", 570.96, 40.98],
    ["Metal5", 619.78, 40.98], ["Metal5", 668.60, 40.98], ["Metal5", 717.42, 40.98], ["Metal5", 766.24, 40.98],
    ["Metal5", 815.06, 40.98], ["Metal5", 863.88, 40.98], ["Metal5", 912.70, 40.98], ["Metal5", 961.52, 40.98],
    ["Metal5", 1010.34, 40.98], ["Metal5", 1059.16, 40.98], ["Metal5", 1107.98, 40.98], ["Metal5", 33.94, 91.38],
    ["Metal5", 82.76, 91.38], ["Metal5", 131.58, 91.38], ["Metal5", 180.40, 91.38], ["Metal5", 229.22, 91.38],
    ["Metal5", 278.04, 91.38], ["Metal5", 326.86, 91.38], ["Metal5", 375.68, 91.38], ["Metal5", 424.50, 91.38],
    ["Metal5", 473.32, 91.38], ["Metal5", 522.14, 91.38], ["Metal5", 570.96, 91.38], ["Metal5", 619.78, 91.38],
    ["Metal5", 668.60, 91.38], ["Metal5", 717.42, 91.38], ["Metal5", 766.24, 91.38], ["Metal5", 815.06, 91.38],
    ["Metal5", 863.88, 91.38], ["Metal5", 912.70, 91.38], ["Metal5", 961.52, 91.38], ["Metal5", 1010.34, 91.38],
    ["Metal5", 1059.16, 91.38], ["Metal5", 1107.98, 91.38], ["Metal5", 33.94, 141.78], ["Metal5", 82.76, 141.78],
    ["Metal5", 131.58, 141.78], ["Metal5", 180.40, 141.78], ["Metal5", 229.22, 141.78], ["Metal5", 278.04, 141.78],
    ["Metal5", 326.86, 141.78], ["Metal5", 375.68, 141.78], ["Metal5", 424.50, 141.78], ["Metal5", 473.32, 141.78],
    ["Metal5", 522.14, 141.78], ["Metal5", 570.96, 141.78], ["Metal5", 619.78, 141.78], ["Metal5", 668.60, 141.78],
    ["Metal5", 717.42, 141.78], ["Metal5", 766.24, 141.78], ["Metal5", 815.06, 141.78], ["Metal5", 863.88, 141.78],
    ["Metal5", 912.70, 141.78], ["Metal5", 961.52, 141.78], ["Metal5", 1010.34, 141.78], ["Metal5", 1059.16, 141.78],
    ["Metal5", 1107.98, 141.78], ["Metal5", 33.94, 192.18], ["Metal5", 82.76, 192.18], ["Metal5", 131.58, 192.18],
    ["Metal5", 180.40, 192.18], ["Metal5", 229.22, 192.18], ["Metal5", 278.04, 192.18], ["Metal5", 326.86, 192.18],
    ["Metal5", 375.68, 192.18], ["Metal5", 424.50, 192.18], ["Metal5", 473.32, 192.18], ["Metal5", 522.14, 192.18],
    ["Metal5", 570.96, 192.18], ["Metal5", 619.78, 192.18], ["Metal5", 668.60, 192.18], ["Metal5", 717.42, 192.18],
    ["Metal5", 766.24, 192.18], ["Metal5", 815.06, 192.18], ["Metal5", 863.88, 192.18], ["Metal5", 912.70, 192.18],
    ["Metal5", 961.52, 192.18], ["Metal5", 1010.34, 192.18], ["Metal5", 1059.16, 192.18], ["Metal5", 1107.98, 192.18],
    ["Metal5", 33.94, 242.58], ["Metal5", 82.76, 242.58], ["Metal5", 131.58, 242.58], ["Metal5", 180.40, 242.58],
    ["Metal5", 229.22, 242.58], ["Metal5", 278.04, 242.58], ["Metal5", 326.86, 242.58], ["Metal5", 375.68, 242.58],
    ["Metal5", 424.50, 242.58], ["Metal5", 473.32, 242.58], ["Metal5", 522.14, 242.58], ["Metal5", 570.96, 242.58],
    ["Metal5", 619.78, 242.58], ["Metal5", 668.60, 242.58], ["Metal5", 717.42, 242.58], ["Metal5", 766.24, 242.58],
    ["Metal5", 815.06, 242.58], ["Metal5", 863.88, 242.58], ["Metal5", 912.70, 242.58], ["Metal5", 961.52, 242.58],
    ["Metal5", 1010.34, 242.58], ["Metal5", 1059.16, 242.58], ["Metal5", 1107.98, 242.58], ["Metal5", 33.94, 292.98],
    ["Metal5", 82.76, 292.98], ["Metal5", 131.58, 292.98], ["Metal5", 180.40, 292.98], ["Metal5", 229.22, 292.98],
    ["Metal5", 278.04, 292.98], ["Metal5", 326.86, 292.98], ["Metal5", 375.68, 292.98], ["Metal5", 424.50, 292.98],
    ["Metal5", 473.32, 292.98], ["Metal5", 522.14, 292.98], ["Metal5", 570.96, 292.98], ["Metal5", 619.78, 292.98],
    ["Metal5", 668.60, 292.98], ["Metal5", 717.42, 292.98], ["Metal5", 766.24, 292.98], ["Metal5", 815.06, 292.98],
    ["Metal5", 863.88, 292.98], ["Metal5", 912.70, 292.98], ["Metal5", 961.52, 292.98], ["Metal5", 1010.34, 292.98],
    ["Metal5", 1059.16, 292.98], ["Metal5", 1107.98, 292.98], ["Metal5", 33.94, 343.38], ["Metal5", 82.76, 343.38],
    ["Metal5", 131.58, 343.38], ["Metal5", 180.40, 343.38], ["Metal5", 229.22, 343.38], ["Metal5", 278.04, 343.38],
    ["Metal5", 326.86, 343.38], ["Metal5", 375.68, 343.38], ["Metal5", 424.50, 343.38], ["Metal5", 473.32, 343.38],
    ["Metal5", 522.14, 343.38], ["Metal5", 570.96, 343.38], ["Metal5", 619.78, 343.38], ["Metal5", 668.60, 343.38],
    ["Metal5", 717.42, 343.38], ["Metal5", 766.24, 343.38], ["Metal5", 815.06, 343.38], ["Metal5", 863.88, 343.38],
    ["Metal5", 912.70, 343.38], ["Metal5", 961.52, 343.38], ["Metal5", 1010.34, 343.38], ["Metal5", 1059.16, 343.38],
    ["Metal5", 1107.98, 343.38], ["Metal5", 33.94, 393.78], ["Metal5", 82.76, 393.78], ["Metal5", 131.58, 393.78],
    ["Metal5", 180.40, 393.78], ["Metal5", 229.22, 393.78], ["Metal5", 278.04, 393.78], ["Metal5", 326.86, 393.78],
    ["Metal5", 375.68, 393.78], ["Metal5", 424.50, 393.78], ["Metal5", 473.32, 393.78], ["Metal5", 522.14, 393.78],
    ["Metal5", 570.96, 393.78], ["Metal5", 619.78, 393.78], ["Metal5", 668.60, 393.78], ["Metal5", 717.42, 393.78],
    ["Metal5", 766.24, 393.78], ["Metal5", 815.06, 393.78], ["Metal5", 863.88, 393.78], ["Metal5", 912.70, 393.78],
    ["Metal5", 961.52, 393.78], ["Metal5", 1010.34, 393.78], ["Metal5", 1059.16, 393.78], ["Metal5", 1107.98, 393.78],
    ["Metal5", 33.94, 444.18], ["Metal5", 82.76, 444.18], ["Metal5", 131.58, 444.18], ["Metal5", 180.40, 444.18],
    ["Metal5", 229.22, 444.18], ["Metal5", 278.04, 444.18], ["Metal5", 326.86, 444.18], ["Metal5", 375.68, 444.18],
    ["Metal5", 424.50, 444.18], ["Metal5", 473.32, 444.18], ["Metal5", 522.14, 444.18], ["Metal5", 570.96, 444.18],
    ["Metal5", 619.78, 444.18], ["Metal5", 668.60, 444.18], ["Metal5", 717.42, 444.18], ["Metal5", 766.24, 444.18],
    ["Metal5", 815.06, 444.18], ["Metal5", 863.88, 444.18], ["Metal5", 912.70, 444.18], ["Metal5", 961.52, 444.18],
    ["Metal5", 1010.34, 444.18], ["Metal5", 1059.16, 444.18], ["Metal5", 1107.98, 444.18], ["Metal5", 33.94, 494.58],
    ["Metal5", 82.76, 494.58], ["Metal5", 131.58, 494.58], ["Metal5", 180.40, 494.58], ["Metal5", 229.22, 494.58],
    ["Metal5", 278.04, 494.58], ["Metal5", 326.86, 494.58], ["Metal5", 375.68, 494.58], ["Metal5", 424.50, 494.58],
    ["Metal5", 473.32, 494.58], ["Metal5", 522.14, 494.58], ["Metal5", 570.96, 494.58], ["Metal5", 619.78, 494.58],
    ["Metal5", 668.60, 494.58], ["Metal5", 717.42, 494.58], ["Metal5", 766.24, 494.58], ["Metal5", 815.06, 494.58],
    ["Metal5", 863.88, 494.58], ["Metal5", 912.70, 494.58], ["Metal5", 961.52, 494.58], ["Metal5", 1010.34, 494.58],
    ["Metal5", 1059.16, 494.58], ["Metal5", 1107.98, 494.58],
]
sources.VSS = [
    ["Metal5", 9.53, 15.78], ["Metal5", 58.35, 15.78], ["Metal5", 107.17, 15.78], ["Metal5", 155.99, 15.78],
    ["Metal5", 204.81, 15.78], ["Metal5", 253.63, 15.78], ["Metal5", 302.45, 15.78], ["Metal5", 351.27, 15.78],
    ["Metal5", 400.09, 15.78], ["Metal5", 448.91, 15.78], ["Metal5", 497.73, 15.78], ["Metal5", 546.55, 15.78],
    ["Metal5", 595.37, 15.78], ["Metal5", 644.19, 15.78], ["Metal5", 693.01, 15.78], ["Metal5", 741.83, 15.78],
    ["Metal5", 790.65, 15.78], ["Metal5", 839.47, 15.78], ["Metal5", 888.29, 15.78], ["Metal5", 937.11, 15.78],
    ["Metal5", 985.93, 15.78], ["Metal5", 1034.75, 15.78], ["Metal5", 1083.57, 15.78], ["Metal5", 1132.39, 15.78],
    ["Metal5", 9.53, 66.18], ["Metal5", 58.35, 66.18], ["Metal5", 107.17, 66.18], ["Metal5", 155.99, 66.18],
    ["Metal5", 204.81, 66.18], ["Metal5", 253.63, 66.18], ["Metal5", 302.45, 66.18], ["Metal5", 351.27, 66.18],
    ["Metal5", 400.09, 66.18], ["Metal5", 448.91, 66.18], ["Metal5", 497.73, 66.18], ["Metal5", 546.55, 66.18],
    ["Metal5", 595.37, 66.18], ["Metal5", 644.19, 66.18], ["Metal5", 693.01, 66.18], ["Metal5", 741.83, 66.18],
    ["Metal5", 790.65, 66.18], ["Metal5", 839.47, 66.18], ["Metal5", 888.29, 66.18], ["Metal5", 937.11, 66.18],
    ["Metal5", 985.93, 66.18], ["Metal5", 1034.75, 66.18], ["Metal5", 1083.57, 66.18], ["Metal5", 1132.39, 66.18],
    ["Metal5", 9.53, 116.58], ["Metal5", 58.35, 116.58], ["Metal5", 107.17, 116.58], ["Metal5", 155.99, 116.58],
    ["Metal5", 204.81, 116.58], ["Metal5", 253.63, 116.58], ["Metal5", 302.45, 116.58], ["Metal5", 351.27, 116.58],
    ["Metal5", 400.09, 116.58], ["Metal5", 448.91, 116.58], ["Metal5", 497.73, 116.58], ["Metal5", 546.55, 116.58],
    ["Metal5", 595.37, 116.58], ["Metal5", 644.19, 116.58], ["Metal5", 693.01, 116.58], ["Metal5", 741.83, 116.58],
    ["Metal5", 790.65, 116.58], ["Metal5", 839.47, 116.58], ["Metal5", 888.29, 116.58], ["Metal5", 937.11, 116.58],
    ["Metal5", 985.93, 116.58], ["Metal5", 1034.75, 116.58], ["Metal5", 1083.57, 116.58], ["Metal5", 1132.39, 116.58],
    ["Metal5", 9.53, 166.98], ["Metal5", 58.35, 166.98], ["Metal5", 107.17, 166.98], ["Metal5", 155.99, 166.98],
    ["Metal5", 204.81, 166.98], ["Metal5", 253.63, 166.98], ["Metal5", 302.45, 166.98], ["Metal5", 351.27, 166.98],
    ["Metal5", 400.09, 166.98], ["Metal5", 448.91, 166.98], ["Metal5", 497.73, 166.98], ["Metal5", 546.55, 166.98],
    ["Metal5", 595.37, 166.98], ["Metal5", 644.19, 166.98], ["Metal5", 693.01, 166.98], ["Metal5", 741.83, 166.98],
    ["Metal5", 790.65, 166.98], ["Metal5", 839.47, 166.98], ["Metal5", 888.29, 166.98], ["Metal5", 937.11, 166.98],
    ["Metal5", 985.93, 166.98], ["Metal5", 1034.75, 166.98], ["Metal5", 1083.57, 166.98], ["Metal5", 1132.39, 166.98],
    ["Metal5", 9.53, 217.38], ["Metal5", 58.35, 217.38], ["Metal5", 107.17, 217.38], ["Metal5", 155.99, 217.38],
    ["Metal5", 204.81, 217.38], ["Metal5", 253.63, 217.38], ["Metal5", 302.45, 217.38], ["Metal5", 351.27, 217.38],
    ["Metal5", 400.09, 217.38], ["Metal5", 448.91, 217.38], ["Metal5", 497.73, 217.38], ["Metal5", 546.55, 217.38],
    ["Metal5", 595.37, 217.38], ["Metal5", 644.19, 217.38], ["Metal5", 693.01, 217.38], ["Metal5", 741.83, 217.38],
    ["Metal5", 790.65, 217.38], ["Metal5", 839.47, 217.38], ["Metal5", 888.29, 217.38], ["Metal5", 937.11, 217.38],
    ["Metal5", 985.93, 217.38], ["Metal5", 1034.75, 217.38], ["Metal5", 1083.57, 217.38], ["Metal5", 1132.39, 217.38],
    ["Metal5", 9.53, 267.78], ["Metal5", 58.35, 267.78], ["Metal5", 107.17, 267.78], ["Metal5", 155.99, 267.78],
    ["Metal5", 204.81, 267.78], ["Metal5", 253.63, 267.78], ["Metal5", 302.45, 267.78], ["Metal5", 351.27, 267.78],
    ["Metal5", 400.09, 267.78], ["Metal5", 448.91, 267.78], ["Metal5", 497.73, 267.78], ["Metal5", 546.55, 267.78],
    ["Metal5", 595.37, 267.78], ["Metal5", 644.19, 267.78], ["Metal5", 693.01, 267.78], ["Metal5", 741.83, 267.78],
    ["Metal5", 790.65, 267.78], ["Metal5", 839.47, 267.78], ["Metal5", 888.29, 267.78], ["Metal5", 937.11, 267.78],
    ["Metal5", 985.93, 267.78], ["Metal5", 1034.75, 267.78], ["Metal5", 1083.57, 267.78], ["Metal5", 1132.39, 267.78],
    ["Metal5", 9.53, 318.18], ["Metal5", 58.35, 318.18], ["Metal5", 107.17, 318.18], ["Metal5", 155.99, 318.18],
    ["Metal5", 204.81, 318.18], ["Metal5", 253.63, 318.18], ["Metal5", 302.45, 318.18], ["Metal5", 351.27, 318.18],
    ["Metal5", 400.09, 318.18], ["Metal5", 448.91, 318.18], ["Metal5", 497.73, 318.18], ["Metal5", 546.55, 318.18],
    ["Metal5", 595.37, 318.18], ["Metal5", 644.19, 318.18], ["Metal5", 693.01, 318.18], ["Metal5", 741.83, 318.18],
    ["Metal5", 790.65, 318.18], ["Metal5", 839.47, 318.18], ["Metal5", 888.29, 318.18], ["Metal5", 937.11, 318.18],
    ["Metal5", 985.93, 318.18], ["Metal5", 1034.75, 318.18], ["Metal5", 1083.57, 318.18], ["Metal5", 1132.39, 318.18],
    ["Metal5", 9.53, 368.58], ["Metal5", 58.35, 368.58], ["Metal5", 107.17, 368.58], ["Metal5", 155.99, 368.58],
    ["Metal5", 204.81, 368.58], ["Metal5", 253.63, 368.58], ["Metal5", 302.45, 368.58], ["Metal5", 351.27, 368.58],
    ["Metal5", 400.09, 368.58], ["Metal5", 448.91, 368.58], ["Metal5", 497.73, 368.58], ["Metal5", 546.55, 368.58],
    ["Metal5", 595.37, 368.58], ["Metal5", 644.19, 368.58], ["Metal5", 693.01, 368.58], ["Metal5", 741.83, 368.58],
    ["Metal5", 790.65, 368.58], ["Metal5", 839.47, 368.58], ["Metal5", 888.29, 368.58], ["Metal5", 937.11, 368.58],
    ["Metal5", 985.93, 368.58], ["Metal5", 1034.75, 368.58], ["Metal5", 1083.57, 368.58], ["Metal5", 1132.39, 368.58],
    ["Metal5", 9.53, 418.98], ["Metal5", 58.35, 418.98], ["Metal5", 107.17, 418.98], ["Metal5", 155.99, 418.98],
    ["Metal5", 204.81, 418.98], ["Metal5", 253.63, 418.98], ["Metal5", 302.45, 418.98], ["Metal5", 351.27, 418.98],
    ["Metal5", 400.09, 418.98], ["Metal5", 448.91, 418.98], ["Metal5", 497.73, 418.98], ["Metal5", 546.55, 418.98],
    ["Metal5", 595.37, 418.98], ["Metal5", 644.19, 418.98], ["Metal5", 693.01, 418.98], ["Metal5", 741.83, 418.98],
    ["Metal5", 790.65, 418.98], ["Metal5", 839.47, 418.98], ["Metal5", 888.29, 418.98], ["Metal5", 937.11, 418.98],
    ["Metal5", 985.93, 418.98], ["Metal5", 1034.75, 418.98], ["Metal5", 1083.57, 418.98], ["Metal5", 1132.39, 418.98],
    ["Metal5", 9.53, 469.38], ["Metal5", 58.35, 469.38], ["Metal5", 107.17, 469.38], ["Metal5", 155.99, 469.38],
    ["Metal5", 204.81, 469.38], ["Metal5", 253.63, 469.38], ["Metal5", 302.45, 469.38], ["Metal5", 351.27, 469.38],
    ["Metal5", 400.09, 469.38], ["Metal5", 448.91, 469.38], ["Metal5", 497.73, 469.38], ["Metal5", 546.55, 469.38],
    ["Metal5", 595.37, 469.38], ["Metal5", 644.19, 469.38], ["Metal5", 693.01, 469.38], ["Metal5", 741.83, 469.38],
    ["Metal5", 790.65, 469.38], ["Metal5", 839.47, 469.38], ["Metal5", 888.29, 469.38], ["Metal5", 937.11, 469.38],
    ["Metal5", 985.93, 469.38], ["Metal5", 1034.75, 469.38], ["Metal5", 1083.57, 469.38], ["Metal5", 1132.39, 469.38],
    ["Metal5", 9.53, 519.78], ["Metal5", 58.35, 519.78], ["Metal5", 107.17, 519.78], ["Metal5", 155.99, 519.78],
    ["Metal5", 204.81, 519.78], ["Metal5", 253.63, 519.78], ["Metal5", 302.45, 519.78], ["Metal5", 351.27, 519.78],
    ["Metal5", 400.09, 519.78], ["Metal5", 448.91, 519.78], ["Metal5", 497.73, 519.78], ["Metal5", 546.55, 519.78],
    ["Metal5", 595.37, 519.78], ["Metal5", 644.19, 519.78], ["Metal5", 693.01, 519.78], ["Metal5", 741.83, 519.78],
    ["Metal5", 790.65, 519.78], ["Metal5", 839.47, 519.78], ["Metal5", 888.29, 519.78], ["Metal5", 937.11, 519.78],
    ["Metal5", 985.93, 519.78], ["Metal5", 1034.75, 519.78], ["Metal5", 1083.57, 519.78], ["Metal5", 1132.39, 519.78],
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
