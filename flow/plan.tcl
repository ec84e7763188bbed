# Block plan that both levels share, in um

# Tiles
set plan_tile_utilization 0.58
set plan_tile_margin_x 2.88
set plan_tile_margin_y 3.78

# Top
set plan_side_margin 110.0
set plan_channel 30.0
set plan_band_height 649.74
set plan_band_gap 30.0
set plan_south_margin 10.0
set plan_north_margin 40.0
set plan_core_margin 5.04
set plan_sram_gap 40.0

# Widest gap in clock arrival between tiles that a chain joins, in ns rather
# than um. The tile's minimum input delay at its west pins counts on it.
set plan_neighbour_skew 0.10

# The band's SRAM columns: four single-port 256x64 (784.48 um) and one two-port
# 256x32 (702.83 um), with gaps between them
set plan_band_width [expr {4 * 784.48 + 702.83 + 4 * $plan_sram_gap}]

# The band stops short of the die's sides by the tile margins, so that the
# chains climb from its logic strip to the tile rows past its ends (about 190
# wires on the west side, the dump chains and the port on the east side). At
# 20 um and 80 um that climb overflowed the global routes.
set plan_band_edge $plan_side_margin

# Tile width for a 2:1 top of tile area a. The top's width is 2 margins, 3 tiles and
# 2 channels, its height the band, 2 tile rows and the gaps between them, so
# 3 w^2 + 2 (margins + channel - rest of the height) w - 4 a = 0. The tile row
# is never narrower than the band, which then sets the width.
proc plan_tile_width {area} {
    set rest [expr {$::plan_south_margin + $::plan_band_height + $::plan_band_gap + $::plan_channel + $::plan_north_margin}]
    set b [expr {2.0 * ($::plan_side_margin + $::plan_channel - $rest)}]
    set square [expr {(-$b + sqrt($b * $b + 48.0 * $area)) / 6.0}]
    set band [expr {($::plan_band_width + 2 * $::plan_band_edge - 2 * $::plan_side_margin - 2 * $::plan_channel) / 3}]
    expr {max($square, $band)}
}

# Block outline for tiles of die size w x h: die width, die height and the
# height that the tiles and the band need
proc plan_block_size {w h} {
    set core_width [expr {max(2 * $::plan_side_margin + 3 * $w + 2 * $::plan_channel, $::plan_band_width + 2 * $::plan_band_edge)}]
    set die_width [plan_snap [expr {$core_width + 2 * $::plan_core_margin}] 0.48]
    set die_height [plan_snap [expr {$die_width / 2}] 0.42]
    set needed [expr {$::plan_south_margin + $::plan_band_height + $::plan_band_gap + 2 * $h + $::plan_channel + $::plan_north_margin + 2 * $::plan_core_margin}]
    list $die_width $die_height $needed
}

proc plan_snap {value grid} {
    expr {round(ceil($value / $grid - 1e-9)) * $grid}
}

proc plan_snap_down {value grid} {
    expr {round(floor($value / $grid + 1e-9)) * $grid}
}
