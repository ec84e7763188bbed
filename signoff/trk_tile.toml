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
    ["Metal5", 34.88, 40.98], ["Metal5", 84.64, 40.98], ["Metal5", 134.40, 40.98], ["Metal5", 184.16, 40.98],
    ["Metal5", 233.92, 40.98], ["Metal5", 283.68, 40.98], ["Metal5", 333.44, 40.98], ["Metal5", 383.20, 40.98],
    ["Metal5", 432.96, 40.98], ["Metal5", 482.72, 40.98], ["Metal5", 532.48, 40.98], ["Metal5", 582.24, 40.98],
    ["Metal5", 632.00, 40.98], ["Metal5", 681.76, 40.98], ["Metal5", 731.52, 40.98], ["Metal5", 781.28, 40.98],
    ["Metal5", 831.04, 40.98], ["Metal5", 880.80, 40.98], ["Metal5", 930.56, 40.98], ["Metal5", 980.32, 40.98],
    ["Metal5", 1030.08, 40.98], ["Metal5", 1079.84, 40.98], ["Metal5", 1129.60, 40.98], ["Metal5", 1179.36, 40.98],
    ["Metal5", 1229.12, 40.98], ["Metal5", 1278.88, 40.98], ["Metal5", 34.88, 91.38], ["Metal5", 84.64, 91.38],
    ["Metal5", 134.40, 91.38], ["Metal5", 184.16, 91.38], ["Metal5", 233.92, 91.38], ["Metal5", 283.68, 91.38],
    ["Metal5", 333.44, 91.38], ["Metal5", 383.20, 91.38], ["Metal5", 432.96, 91.38], ["Metal5", 482.72, 91.38],
    ["Metal5", 532.48, 91.38], ["Metal5", 582.24, 91.38], ["Metal5", 632.00, 91.38], ["Metal5", 681.76, 91.38],
    ["Metal5", 731.52, 91.38], ["Metal5", 781.28, 91.38], ["Metal5", 831.04, 91.38], ["Metal5", 880.80, 91.38],
    ["Metal5", 930.56, 91.38], ["Metal5", 980.32, 91.38], ["Metal5", 1030.08, 91.38], ["Metal5", 1079.84, 91.38],
    ["Metal5", 1129.60, 91.38], ["Metal5", 1179.36, 91.38], ["Metal5", 1229.12, 91.38], ["Metal5", 1278.88, 91.38],
    ["Metal5", 34.88, 141.78], ["Metal5", 84.64, 141.78], ["Metal5", 134.40, 141.78], ["Metal5", 184.16, 141.78],
    ["Metal5", 233.92, 141.78], ["Metal5", 283.68, 141.78], ["Metal5", 333.44, 141.78], ["Metal5", 383.20, 141.78],
    ["Metal5", 432.96, 141.78], ["Metal5", 482.72, 141.78], ["Metal5", 532.48, 141.78], ["Metal5", 582.24, 141.78],
    ["Metal5", 632.00, 141.78], ["Metal5", 681.76, 141.78], ["Metal5", 731.52, 141.78], ["Metal5", 781.28, 141.78],
    ["Metal5", 831.04, 141.78], ["Metal5", 880.80, 141.78], ["Metal5", 930.56, 141.78], ["Metal5", 980.32, 141.78],
    ["Metal5", 1030.08, 141.78], ["Metal5", 1079.84, 141.78], ["Metal5", 1129.60, 141.78], ["Metal5", 1179.36, 141.78],
    ["Metal5", 1229.12, 141.78], ["Metal5", 1278.88, 141.78], ["Metal5", 34.88, 192.18], ["Metal5", 84.64, 192.18],
    ["Metal5", 134.40, 192.18], ["Metal5", 184.16, 192.18], ["Metal5", 233.92, 192.18], ["Metal5", 283.68, 192.18],
    ["Metal5", 333.44, 192.18], ["Metal5", 383.20, 192.18], ["Metal5", 432.96, 192.18], ["Metal5", 482.72, 192.18],
    ["Metal5", 532.48, 192.18], ["Metal5", 582.24, 192.18], ["Metal5", 632.00, 192.18], ["Metal5", 681.76, 192.18],
    ["Metal5", 731.52, 192.18], ["Metal5", 781.28, 192.18], ["Metal5", 831.04, 192.18], ["Metal5", 880.80, 192.18],
    ["Metal5", 930.56, 192.18], ["Metal5", 980.32, 192.18], ["Metal5", 1030.08, 192.18], ["Metal5", 1079.84, 192.18],
    ["Metal5", 1129.60, 192.18], ["Metal5", 1179.36, 192.18], ["Metal5", 1229.12, 192.18], ["Metal5", 1278.88, 192.18],
    ["Metal5", 34.88, 242.58], ["Metal5", 84.64, 242.58], ["Metal5", 134.40, 242.58], ["Metal5", 184.16, 242.58],
    ["Metal5", 233.92, 242.58], ["Metal5", 283.68, 242.58], ["Metal5", 333.44, 242.58], ["Metal5", 383.20, 242.58],
    ["Metal5", 432.96, 242.58], ["Metal5", 482.72, 242.58], ["Metal5", 532.48, 242.58], ["Metal5", 582.24, 242.58],
    ["Metal5", 632.00, 242.58], ["Metal5", 681.76, 242.58], ["Metal5", 731.52, 242.58], ["Metal5", 781.28, 242.58],
    ["Metal5", 831.04, 242.58], ["Metal5", 880.80, 242.58], ["Metal5", 930.56, 242.58], ["Metal5", 980.32, 242.58],
    ["Metal5", 1030.08, 242.58], ["Metal5", 1079.84, 242.58], ["Metal5", 1129.60, 242.58], ["Metal5", 1179.36, 242.58],
    ["Metal5", 1229.12, 242.58], ["Metal5", 1278.88, 242.58], ["Metal5", 34.88, 292.98], ["Metal5", 84.64, 292.98],
    ["Metal5", 134.40, 292.98], ["Metal5", 184.16, 292.98], ["Metal5", 233.92, 292.98], ["Metal5", 283.68, 292.98],
    ["Metal5", 333.44, 292.98], ["Metal5", 383.20, 292.98], ["Metal5", 432.96, 292.98], ["Metal5", 482.72, 292.98],
    ["Metal5", 532.48, 292.98], ["Metal5", 582.24, 292.98], ["Metal5", 632.00, 292.98], ["Metal5", 681.76, 292.98],
    ["Metal5", 731.52, 292.98], ["Metal5", 781.28, 292.98], ["Metal5", 831.04, 292.98], ["Metal5", 880.80, 292.98],
    ["Metal5", 930.56, 292.98], ["Metal5", 980.32, 292.98], ["Metal5", 1030.08, 292.98], ["Metal5", 1079.84, 292.98],
    ["Metal5", 1129.60, 292.98], ["Metal5", 1179.36, 292.98], ["Metal5", 1229.12, 292.98], ["Metal5", 1278.88, 292.98],
    ["Metal5", 34.88, 343.38], ["Metal5", 84.64, 343.38], ["Metal5", 134.40, 343.38], ["Metal5", 184.16, 343.38],
    ["Metal5", 233.92, 343.38], ["Metal5", 283.68, 343.38], ["Metal5", 333.44, 343.38], ["Metal5", 383.20, 343.38],
    ["Metal5", 432.96, 343.38], ["Metal5", 482.72, 343.38], ["Metal5", 532.48, 343.38], ["Metal5", 582.24, 343.38],
    ["Metal5", 632.00, 343.38], ["Metal5", 681.76, 343.38], ["Metal5", 731.52, 343.38], ["Metal5", 781.28, 343.38],
    ["Metal5", 831.04, 343.38], ["Metal5", 880.80, 343.38], ["Metal5", 930.56, 343.38], ["Metal5", 980.32, 343.38],
    ["Metal5", 1030.08, 343.38], ["Metal5", 1079.84, 343.38], ["Metal5", 1129.60, 343.38], ["Metal5", 1179.36, 343.38],
    ["Metal5", 1229.12, 343.38], ["Metal5", 1278.88, 343.38], ["Metal5", 34.88, 393.78], ["Metal5", 84.64, 393.78],
    ["Metal5", 134.40, 393.78], ["Metal5", 184.16, 393.78], ["Metal5", 233.92, 393.78], ["Metal5", 283.68, 393.78],
    ["Metal5", 333.44, 393.78], ["Metal5", 383.20, 393.78], ["Metal5", 432.96, 393.78], ["Metal5", 482.72, 393.78],
    ["Metal5", 532.48, 393.78], ["Metal5", 582.24, 393.78], ["Metal5", 632.00, 393.78], ["Metal5", 681.76, 393.78],
    ["Metal5", 731.52, 393.78], ["Metal5", 781.28, 393.78], ["Metal5", 831.04, 393.78], ["Metal5", 880.80, 393.78],
    ["Metal5", 930.56, 393.78], ["Metal5", 980.32, 393.78], ["Metal5", 1030.08, 393.78], ["Metal5", 1079.84, 393.78],
    ["Metal5", 1129.60, 393.78], ["Metal5", 1179.36, 393.78], ["Metal5", 1229.12, 393.78], ["Metal5", 1278.88, 393.78],
    ["Metal5", 34.88, 444.18], ["Metal5", 84.64, 444.18], ["Metal5", 134.40, 444.18], ["Metal5", 184.16, 444.18],
    ["Metal5", 233.92, 444.18], ["Metal5", 283.68, 444.18], ["Metal5", 333.44, 444.18], ["Metal5", 383.20, 444.18],
    ["Metal5", 432.96, 444.18], ["Metal5", 482.72, 444.18], ["Metal5", 532.48, 444.18], ["Metal5", 582.24, 444.18],
    ["Metal5", 632.00, 444.18], ["Metal5", 681.76, 444.18], ["Metal5", 731.52, 444.18], ["Metal5", 781.28, 444.18],
    ["Metal5", 831.04, 444.18], ["Metal5", 880.80, 444.18], ["Metal5", 930.56, 444.18], ["Metal5", 980.32, 444.18],
    ["Metal5", 1030.08, 444.18], ["Metal5", 1079.84, 444.18], ["Metal5", 1129.60, 444.18], ["Metal5", 1179.36, 444.18],
    ["Metal5", 1229.12, 444.18], ["Metal5", 1278.88, 444.18],
]
sources.VSS = [
    ["Metal5", 10.00, 15.78], ["Metal5", 59.76, 15.78], ["Metal5", 109.52, 15.78], ["Metal5", 159.28, 15.78],
    ["Metal5", 209.04, 15.78], ["Metal5", 258.80, 15.78], ["Metal5", 308.56, 15.78], ["Metal5", 358.32, 15.78],
    ["Metal5", 408.08, 15.78], ["Metal5", 457.84, 15.78], ["Metal5", 507.60, 15.78], ["Metal5", 557.36, 15.78],
    ["Metal5", 607.12, 15.78], ["Metal5", 656.88, 15.78], ["Metal5", 706.64, 15.78], ["Metal5", 756.40, 15.78],
    ["Metal5", 806.16, 15.78], ["Metal5", 855.92, 15.78], ["Metal5", 905.68, 15.78], ["Metal5", 955.44, 15.78],
    ["Metal5", 1005.20, 15.78], ["Metal5", 1054.96, 15.78], ["Metal5", 1104.72, 15.78], ["Metal5", 1154.48, 15.78],
    ["Metal5", 1204.24, 15.78], ["Metal5", 1254.00, 15.78], ["Metal5", 1303.76, 15.78], ["Metal5", 10.00, 66.18],
    ["Metal5", 59.76, 66.18], ["Metal5", 109.52, 66.18], ["Metal5", 159.28, 66.18], ["Metal5", 209.04, 66.18],
    ["Metal5", 258.80, 66.18], ["Metal5", 308.56, 66.18], ["Metal5", 358.32, 66.18], ["Metal5", 408.08, 66.18],
    ["Metal5", 457.84, 66.18], ["Metal5", 507.60, 66.18], ["Metal5", 557.36, 66.18], ["Metal5", 607.12, 66.18],
    ["Metal5", 656.88, 66.18], ["Metal5", 706.64, 66.18], ["Metal5", 756.40, 66.18], ["Metal5", 806.16, 66.18],
    ["Metal5", 855.92, 66.18], ["Metal5", 905.68, 66.18], ["Metal5", 955.44, 66.18], ["Metal5", 1005.20, 66.18],
    ["Metal5", 1054.96, 66.18], ["Metal5", 1104.72, 66.18], ["Metal5", 1154.48, 66.18], ["Metal5", 1204.24, 66.18],
    ["Metal5", 1254.00, 66.18], ["Metal5", 1303.76, 66.18], ["Metal5", 10.00, 116.58], ["Metal5", 59.76, 116.58],
    ["Metal5", 109.52, 116.58], ["Metal5", 159.28, 116.58], ["Metal5", 209.04, 116.58], ["Metal5", 258.80, 116.58],
    ["Metal5", 308.56, 116.58], ["Metal5", 358.32, 116.58], ["Metal5", 408.08, 116.58], ["Metal5", 457.84, 116.58],
    ["Metal5", 507.60, 116.58], ["Metal5", 557.36, 116.58], ["Metal5", 607.12, 116.58], ["Metal5", 656.88, 116.58],
    ["Metal5", 706.64, 116.58], ["Metal5", 756.40, 116.58], ["Metal5", 806.16, 116.58], ["Metal5", 855.92, 116.58],
    ["Metal5", 905.68, 116.58], ["Metal5", 955.44, 116.58], ["Metal5", 1005.20, 116.58], ["Metal5", 1054.96, 116.58],
    ["Metal5", 1104.72, 116.58], ["Metal5", 1154.48, 116.58], ["Metal5", 1204.24, 116.58], ["Metal5", 1254.00, 116.58],
    ["Metal5", 1303.76, 116.58], ["Metal5", 10.00, 166.98], ["Metal5", 59.76, 166.98], ["Metal5", 109.52, 166.98],
    ["Metal5", 159.28, 166.98], ["Metal5", 209.04, 166.98], ["Metal5", 258.80, 166.98], ["Metal5", 308.56, 166.98],
    ["Metal5", 358.32, 166.98], ["Metal5", 408.08, 166.98], ["Metal5", 457.84, 166.98], ["Metal5", 507.60, 166.98],
    ["Metal5", 557.36, 166.98], ["Metal5", 607.12, 166.98], ["Metal5", 656.88, 166.98], ["Metal5", 706.64, 166.98],
    ["Metal5", 756.40, 166.98], ["Metal5", 806.16, 166.98], ["Metal5", 855.92, 166.98], ["Metal5", 905.68, 166.98],
    ["Metal5", 955.44, 166.98], ["Metal5", 1005.20, 166.98], ["Metal5", 1054.96, 166.98], ["Metal5", 1104.72, 166.98],
    ["Metal5", 1154.48, 166.98], ["Metal5", 1204.24, 166.98], ["Metal5", 1254.00, 166.98], ["Metal5", 1303.76, 166.98],
    ["Metal5", 10.00, 217.38], ["Metal5", 59.76, 217.38], ["Metal5", 109.52, 217.38], ["Metal5", 159.28, 217.38],
    ["Metal5", 209.04, 217.38], ["Metal5", 258.80, 217.38], ["Metal5", 308.56, 217.38], ["Metal5", 358.32, 217.38],
    ["Metal5", 408.08, 217.38], ["Metal5", 457.84, 217.38], ["Metal5", 507.60, 217.38], ["Metal5", 557.36, 217.38],
    ["Metal5", 607.12, 217.38], ["Metal5", 656.88, 217.38], ["Metal5", 706.64, 217.38], ["Metal5", 756.40, 217.38],
    ["Metal5", 806.16, 217.38], ["Metal5", 855.92, 217.38], ["Metal5", 905.68, 217.38], ["Metal5", 955.44, 217.38],
    ["Metal5", 1005.20, 217.38], ["Metal5", 1054.96, 217.38], ["Metal5", 1104.72, 217.38], ["Metal5", 1154.48, 217.38],
    ["Metal5", 1204.24, 217.38], ["Metal5", 1254.00, 217.38], ["Metal5", 1303.76, 217.38], ["Metal5", 10.00, 267.78],
    ["Metal5", 59.76, 267.78], ["Metal5", 109.52, 267.78], ["Metal5", 159.28, 267.78], ["Metal5", 209.04, 267.78],
    ["Metal5", 258.80, 267.78], ["Metal5", 308.56, 267.78], ["Metal5", 358.32, 267.78], ["Metal5", 408.08, 267.78],
    ["Metal5", 457.84, 267.78], ["Metal5", 507.60, 267.78], ["Metal5", 557.36, 267.78], ["Metal5", 607.12, 267.78],
    ["Metal5", 656.88, 267.78], ["Metal5", 706.64, 267.78], ["Metal5", 756.40, 267.78], ["Metal5", 806.16, 267.78],
    ["Metal5", 855.92, 267.78], ["Metal5", 905.68, 267.78], ["Metal5", 955.44, 267.78], ["Metal5", 1005.20, 267.78],
    ["Metal5", 1054.96, 267.78], ["Metal5", 1104.72, 267.78], ["Metal5", 1154.48, 267.78], ["Metal5", 1204.24, 267.78],
    ["Metal5", 1254.00, 267.78], ["Metal5", 1303.76, 267.78], ["Metal5", 10.00, 318.18], ["Metal5", 59.76, 318.18],
    ["Metal5", 109.52, 318.18], ["Metal5", 159.28, 318.18], ["Metal5", 209.04, 318.18], ["Metal5", 258.80, 318.18],
    ["Metal5", 308.56, 318.18], ["Metal5", 358.32, 318.18], ["Metal5", 408.08, 318.18], ["Metal5", 457.84, 318.18],
    ["Metal5", 507.60, 318.18], ["Metal5", 557.36, 318.18], ["Metal5", 607.12, 318.18], ["Metal5", 656.88, 318.18],
    ["Metal5", 706.64, 318.18], ["Metal5", 756.40, 318.18], ["Metal5", 806.16, 318.18], ["Metal5", 855.92, 318.18],
    ["Metal5", 905.68, 318.18], ["Metal5", 955.44, 318.18], ["Metal5", 1005.20, 318.18], ["Metal5", 1054.96, 318.18],
    ["Metal5", 1104.72, 318.18], ["Metal5", 1154.48, 318.18], ["Metal5", 1204.24, 318.18], ["Metal5", 1254.00, 318.18],
    ["Metal5", 1303.76, 318.18], ["Metal5", 10.00, 368.58], ["Metal5", 59.76, 368.58], ["Metal5", 109.52, 368.58],
    ["Metal5", 159.28, 368.58], ["Metal5", 209.04, 368.58], ["Metal5", 258.80, 368.58], ["Metal5", 308.56, 368.58],
    ["Metal5", 358.32, 368.58], ["Metal5", 408.08, 368.58], ["Metal5", 457.84, 368.58], ["Metal5", 507.60, 368.58],
    ["Metal5", 557.36, 368.58], ["Metal5", 607.12, 368.58], ["Metal5", 656.88, 368.58], ["Metal5", 706.64, 368.58],
    ["Metal5", 756.40, 368.58], ["Metal5", 806.16, 368.58], ["Metal5", 855.92, 368.58], ["Metal5", 905.68, 368.58],
    ["Metal5", 955.44, 368.58], ["Metal5", 1005.20, 368.58], ["Metal5", 1054.96, 368.58], ["Metal5", 1104.72, 368.58],
    ["Metal5", 1154.48, 368.58], ["Metal5", 1204.24, 368.58], ["Metal5", 1254.00, 368.58], ["Metal5", 1303.76, 368.58],
    ["Metal5", 10.00, 418.98], ["Metal5", 59.76, 418.98], ["Metal5", 109.52, 418.98], ["Metal5", 159.28, 418.98],
    ["Metal5", 209.04, 418.98], ["Metal5", 258.80, 418.98], ["Metal5", 308.56, 418.98], ["Metal5", 358.32, 418.98],
    ["Metal5", 408.08, 418.98], ["Metal5", 457.84, 418.98], ["Metal5", 507.60, 418.98], ["Metal5", 557.36, 418.98],
    ["Metal5", 607.12, 418.98], ["Metal5", 656.88, 418.98], ["Metal5", 706.64, 418.98], ["Metal5", 756.40, 418.98],
    ["Metal5", 806.16, 418.98], ["Metal5", 855.92, 418.98], ["Metal5", 905.68, 418.98], ["Metal5", 955.44, 418.98],
    ["Metal5", 1005.20, 418.98], ["Metal5", 1054.96, 418.98], ["Metal5", 1104.72, 418.98], ["Metal5", 1154.48, 418.98],
    ["Metal5", 1204.24, 418.98], ["Metal5", 1254.00, 418.98], ["Metal5", 1303.76, 418.98],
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
