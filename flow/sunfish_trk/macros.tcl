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

# SRAMs. Their pins are all on one long edge: the south row is mirrored so that
# its pins face north, and the north row keeps them facing south, both onto the
# logic strip. The code SRAMs fill the west columns next to the rows' west inputs,
# the loop SRAM comes next, and the measurement FIFO sits at the east end by the port.
set single [lindex $sram_masters 0]
set dual [lindex $sram_masters 1]
set code [instances_of $single *feeder*]
set loop [instances_of $single *engine*]
set fifo [instances_of $dual]
if {[llength $code] != 6 || [llength $loop] != 1 || [llength $fifo] != 2} {
    error "macros: found [llength $code] code, [llength $loop] loop and [llength $fifo] FIFO SRAMs"
}
set south [list [lindex $code 0] [lindex $code 1] [lindex $code 2] {} [lindex $fifo 0]]
set north [list [lindex $code 3] [lindex $code 4] [lindex $code 5] [lindex $loop 0] [lindex $fifo 1]]

set band_y [expr {$core_y + $plan_south_margin}]
set band_top [expr {$band_y + $band_height}]
set column_x [plan_snap [expr {$core_x + ($core_width - $band_width) / 2}] 0.48]
set column_width [expr {double([[$db findMaster $single] getWidth]) / $dbu}]
foreach south_inst $south north_inst $north {
    if {$south_inst eq ""} { set free_column_middle [expr {$column_x + $column_width / 2}] }
    foreach inst [list $south_inst $north_inst] row {south north} {
        if {$inst eq ""} continue
        set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        if {$row eq "south"} {
            place_at $inst $column_x [plan_snap $band_y 0.42] MX
        } else {
            place_at $inst $column_x [plan_snap [expr {$band_top - $height}] 0.42] R0
        }
        set box [$inst getBBox]
        odb::dbBlockage_create $block \
            [expr {[$box xMin] - round($sram_halo * $dbu)}] [expr {[$box yMin] - round($sram_halo * $dbu)}] \
            [expr {[$box xMax] + round($sram_halo * $dbu)}] [expr {[$box yMax] + round($sram_halo * $dbu)}]
    }
    set column_x [plan_snap [expr {$column_x + $column_width + $plan_sram_gap}] 0.48]
}

# Rows under the macros go, so that no rail runs over them
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
