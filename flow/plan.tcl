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

# The top's supply straps: TopMetal1 upright and TopMetal2 across, VDD and VSS
# alternating about 25 um apart. Tiles are handed over filled on every layer, so
# each tile keeps its TopMetal fill off the places where the top's straps will
# cross it, and every tile must see those straps at the same places in its own
# coordinates (plan_top_straps).
set plan_tm1_width 4.0
set plan_tm2_width 5.0
set plan_strap_space 25.0

# Widest gap in clock arrival between tiles that a chain joins, in ns rather
# than um. The tile's minimum input delay at its west pins counts on it.
set plan_neighbour_skew 0.10

# The band's SRAM columns, each as wide as its widest SRAM: three of the code
# feeder's single-port 256x64 SRAMs (784.48 um), south and north, and an east
# column that stacks the south measurement SRAM (two-port 256x32, 702.83 um),
# the loop SRAM (single-port 256x64, 784.48 um), a channel and the north
# measurement SRAM, with gaps between the columns. The top's floorplan checks
# this width against the SRAMs' own views.
set plan_loop_column east
set plan_band_width [expr {($plan_loop_column eq "east" ? 4 * 784.48 : 3 * 784.48 + 702.83) + 3 * $plan_sram_gap}]

# Channel in the east column between the loop SRAM's back and the pin edge of
# the north measurement SRAM, whose nets leave it past the loop SRAM's ends
set plan_east_channel 40.0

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

# Pitches of the tile array, column to column and row to row. Rows and columns sit
# on the placement grid.
proc plan_tile_pitches {w h} {
    list [plan_snap_down [expr {$w + $::plan_channel}] 0.48] [plan_snap_down [expr {$h + $::plan_channel}] 0.42]
}

# The top's straps over a tile of die size w x h, in the tile's own coordinates:
# the distance between neighbouring TopMetal1 straps and the x of the first one's
# middle, then the same for TopMetal2 in y. Every column sees TopMetal1 alike
# when the strap distance divides the column pitch. The upper row is the lower
# row mirrored about the middle of the channel between them, so both see
# TopMetal2 alike when the straps are symmetric about that line: twice the first
# strap's y is then the row pitch plus the tile height, modulo the distance. Of
# the two phases that allows, the one farther from the tile's edges is taken.
proc plan_top_straps {w h} {
    lassign [plan_tile_pitches $w $h] column_pitch row_pitch
    set tm1_space [plan_strap_division $column_pitch]
    set tm1_phase [expr {fmod($w, $tm1_space) / 2}]
    set tm2_space $::plan_strap_space
    set base [expr {fmod(($row_pitch + $h) / 2, $tm2_space / 2)}]
    set best -1
    foreach phase [list $base [expr {$base + $tm2_space / 2}]] {
        set clear [expr {min([plan_edge_clearance $phase $tm2_space], [plan_edge_clearance [expr {$h - $phase}] $tm2_space])}]
        if {$clear > $best} { set best $clear; set tm2_phase $phase }
    }
    lmap value [list $tm1_space $tm1_phase $tm2_space $tm2_phase] { plan_round $value }
}

# Strap distance that divides a column pitch into a whole number of steps on
# the manufacturing grid, so that the grid's straps never drift off the plan
# across the columns: of the counts nearest to the plan's strap distance, the
# first that divides exactly
proc plan_strap_division {pitch} {
    set nearest [expr {round($pitch / $::plan_strap_space)}]
    foreach step {0 1 -1 2 -2 3 -3} {
        set count [expr {$nearest + $step}]
        set grid_steps [expr {round($pitch * 200)}]
        if {$count > 0 && $grid_steps % $count == 0} { return [expr {$grid_steps / $count / 200.0}] }
    }
    error "plan: no strap distance near $::plan_strap_space um divides the column pitch of $pitch um on the 0.005 um grid"
}

# Nearest point of the manufacturing grid
proc plan_round {value} {
    expr {round($value * 200) / 200.0}
}

# Distance from a strap's middle at offset to the nearest tile edge, for straps
# repeated every space
proc plan_edge_clearance {offset space} {
    set rest [expr {fmod(fmod($offset, $space) + $space, $space)}]
    expr {min($rest, $space - $rest)}
}
