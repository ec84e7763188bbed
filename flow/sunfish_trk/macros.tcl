# sunfish_trk macros: tiles in two rows, SRAMs in the band facing its logic strip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# Instances of a master, in the order of the numbers in their names
proc instances_of {master {pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found [list [$inst getName] $inst] }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Tiles: row 0 holds the first three, west to east, and row 1 the rest. The rows'
# origins sit on the Metal3 track grid, so the chains cross the channels straight.
# Row 1 is mirrored so that its clock, reset and scan pins face the north strip,
# where repeaters and clock buffers can stand, and not the plain channel between
# the rows. Mirroring keeps west pins west and east pins east.
set tiles [instances_of $tile_master]
if {[llength $tiles] != 6} { error "macros: [llength $tiles] instances of $tile_master, six expected" }
lassign [plan_tile_pitches $tile_width $tile_height] tile_pitch row_pitch
set row0_y [plan_snap [expr {$core_y + $plan_south_margin + $band_height + $plan_band_gap}] 0.42]
set row1_y [expr {$row0_y + $row_pitch}]
set core_width [expr {double([$core dx]) / $dbu}]
set tiles_x [plan_snap [expr {$core_x + ($core_width - 3 * $tile_width - 2 * $plan_channel) / 2}] 0.48]
foreach inst $tiles index {0 1 2 3 4 5} {
    set column [expr {$index % 3}]
    set x [expr {$tiles_x + $column * $tile_pitch}]
    if {$index < 3} {
        place_at $inst $x $row0_y R0
    } else {
        place_at $inst $x $row1_y MX
    }
}

# The channels between tiles stay plain: no cell is placed in the tile array
set array_x1 [expr {$tiles_x - $tile_halo}]
set array_y1 [expr {$row0_y - $tile_halo}]
set array_x2 [expr {$tiles_x + 2 * $tile_pitch + $tile_width + $tile_halo}]
set array_y2 [expr {$row1_y + $tile_height + $tile_halo}]
odb::dbBlockage_create $block {*}[lmap value [list $array_x1 $array_y1 $array_x2 $array_y2] { expr {round($value * $dbu)} }]

# SRAMs. Their pins are all on one long edge. The code SRAMs fill the three
# west columns next to the rows' west inputs: the south one is mirrored so that
# its pins face north and the north one keeps them facing south, both onto the
# logic strip between them. The east column, by the port, stacks from the south
# the south measurement SRAM (mirrored, pins north), the strip, the loop SRAM
# (pins south onto the strip), a channel and the north measurement SRAM (pins
# south, across the channel onto the loop SRAM's back). Each SRAM is centred in
# its column, which is as wide as its widest SRAM. The code columns start at the
# band's west edge and the east column ends at its east edge; the band width
# that the tile rows leave over lies between them, where the loop engine's
# logic goes.
set single [lindex $sram_masters 0]
set dual [lindex $sram_masters 1]
set code [instances_of $single *feeder*]
set loop [instances_of $single *engine*]
set fifo [instances_of $dual]
if {[llength $code] != 6 || [llength $loop] != 1 || [llength $fifo] != 2} {
    error "macros: found [llength $code] code, [llength $loop] loop and [llength $fifo] FIFO SRAMs"
}
# The plan's fallback stacks the loop SRAM in the east-most code column instead.
if {$plan_loop_column eq "east"} {
    set columns [list \
        [list [lindex $code 0] [lindex $code 3]] \
        [list [lindex $code 1] [lindex $code 4]] \
        [list [lindex $code 2] [lindex $code 5]] \
        [list [lindex $fifo 0] [lindex $loop 0] [lindex $fifo 1]]]
} else {
    set columns [list \
        [list [lindex $code 0] [lindex $code 3]] \
        [list [lindex $code 1] [lindex $code 4]] \
        [list [lindex $code 2] [lindex $loop 0] [lindex $code 5]] \
        [list [lindex $fifo 0] [lindex $fifo 1]]]
}
set stacked [lsearch -exact [lmap column $columns { llength $column }] 3]

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
proc column_width {column} {
    tcl::mathfunc::max {*}[lmap inst $column { lindex [size_of $inst] 0 }]
}

# An SRAM's pins sit on its edge. Where that edge covers most of a gcell of the
# global router, the gcell that the pins' wires leave by has few free tracks,
# and the first trial overflowed there, beside the loop SRAM's pins. Each SRAM
# is moved towards the strip, a 0.42 um step at a time, until its pin edge
# covers at most route_pin_gcell of the gcell that holds the pins.
proc pin_edge_y {y height orientation} {
    set gcell $::route_gcell
    for {set step 0} {$step < 40} {incr step} {
        if {$orientation eq "R0"} {
            set covered [expr {$gcell * ceil($y / $gcell - 1e-9) - $y}]
        } else {
            set top [expr {$y + $height}]
            set covered [expr {$top - $gcell * floor($top / $gcell + 1e-9)}]
        }
        if {$covered >= 0.3 && $covered <= $::route_pin_gcell} { return $y }
        set y [expr {round($y / 0.42 + ($orientation eq "R0" ? -1 : 1)) * 0.42}]
    }
    error "macros: no place within 40 steps of $y um keeps an SRAM's pin edge off its gcell"
}

set band_y [plan_snap [expr {$core_y + $plan_south_margin}] 0.42]
set band_top [expr {$core_y + $plan_south_margin + $band_height}]
set band_x1 [expr {$core_x + $plan_band_edge}]
set band_x2 [expr {$core_x + $core_width - $plan_band_edge}]
set column_xs {}
set x $band_x1
foreach column [lrange $columns 0 end-1] {
    lappend column_xs [plan_snap $x 0.48]
    set x [expr {[lindex $column_xs end] + [column_width $column] + $plan_sram_gap}]
}
lappend column_xs [plan_snap_down [expr {$band_x2 - [column_width [lindex $columns end]]}] 0.48]
set free_x1 [expr {[lindex $column_xs end-1] + [column_width [lindex $columns end-1]]}]
set free_x2 [lindex $column_xs end]
if {$free_x2 - $free_x1 < $plan_sram_gap} {
    error "macros: [format %.2f [expr {$free_x2 - $free_x1}]] um between the code columns and the east column, $plan_sram_gap um needed"
}
set free_column_middle [expr {($free_x1 + $free_x2) / 2}]
puts [format "macros: band from %.2f to %.2f um, %.2f um free between the code columns and the east column" \
    $band_x1 $band_x2 [expr {$free_x2 - $free_x1}]]

# The north SRAMs' tops stand no higher than the lowest of the code columns'
# north SRAMs, so that the rows between the band's keep-outs and the tiles'
# (where the lower tiles' clock leaves stand) keep a full strap pitch: a
# measurement SRAM 3.9 um higher than the code SRAMs left no row above it
set north_top ""
foreach column $columns column_x $column_xs {
    set width [column_width $column]
    set places {}
    lassign [size_of [lindex $column 0]] w h
    lappend places [list [lindex $column 0] $w $band_y MX]
    lassign [size_of [lindex $column end]] w h
    set top $band_top
    if {$north_top ne ""} { set top [expr {min($top, $north_top)}] }
    set north_y [plan_snap_down [expr {$top - $h}] 0.42]
    lappend places [list [lindex $column end] $w $north_y R0]
    set north_y [pin_edge_y $north_y $h R0]
    lset places end 2 $north_y
    if {[llength $column] == 2} {
        set north_top [expr {$north_top eq "" ? $north_y + $h : min($north_top, $north_y + $h)}]
    }
    if {[llength $column] == 3} {
        lassign [size_of [lindex $column 1]] w h
        lappend places [list [lindex $column 1] $w [plan_snap_down [expr {$north_y - $plan_east_channel - $h}] 0.42] R0]
    }
    foreach place $places {
        lassign $place inst w y orientation
        set y [pin_edge_y $y [lindex [size_of $inst] 1] $orientation]
        place_at $inst [plan_snap [expr {$column_x + ($width - $w) / 2}] 0.48] $y $orientation
        puts [format "macros: %s at (%.2f, %.2f) %s" [$inst getName] [expr {double([[$inst getBBox] xMin]) / $dbu}] $y $orientation]
        set box [$inst getBBox]
        odb::dbBlockage_create $block \
            [expr {[$box xMin] - round($sram_halo * $dbu)}] [expr {[$box yMin] - round($sram_halo * $dbu)}] \
            [expr {[$box xMax] + round($sram_halo * $dbu)}] [expr {[$box yMax] + round($sram_halo * $dbu)}]
    }
}

# The east column's logic strip, between the keep-outs of its south SRAM and of
# the SRAM above the strip
set east_south [lindex $columns end 0]
set east_north [lindex $columns end end]
set loop_inst [lindex $columns $stacked 1]
set strip_y1 [expr {double([[$east_south getBBox] yMax]) / $dbu + $sram_halo}]
set strip_y2 [expr {double([[[expr {$plan_loop_column eq "east" ? $loop_inst : $east_north}] getBBox] yMin]) / $dbu - $sram_halo}]
puts [format "macros: east strip %.2f um high" [expr {$strip_y2 - $strip_y1}]]

# The channel between the loop SRAM's back and the SRAM above it is for that
# SRAM's nets alone: no cell stands in it
set above [lindex $columns $stacked end]
odb::dbBlockage_create $block [[$loop_inst getBBox] xMin] [[$loop_inst getBBox] yMax] \
    [[$loop_inst getBBox] xMax] [[$above getBBox] yMin]

# Rows under the macros go, so that no rail runs over them
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
