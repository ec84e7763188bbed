# sunfish_trk pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Ports of a name pattern, bits in order of index
proc ports_matching {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern $name]} { lappend found $name }
    }
    lsort -dictionary $found
}

proc place_column {pins layer x y_top pitch} {
    set y $y_top
    foreach pin $pins {
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size {0.6 0.3} -force_to_die_boundary
        set y [expr {$y - $pitch}]
    }
}

# Samples on the west edge at the height of the band's logic strip, and the
# measurement port on the east edge at the height of the east column's strip,
# where their registers are. The port's pins close up to fit that strip.
set pitch [expr {$pin_side_tracks * 0.42}]
set strip_middle [expr {$plan_core_margin + $plan_south_margin + $band_height / 2}]
set west [concat [ports_matching sample_strobe] [ports_matching sample_data*]]
place_column $west $pin_layer_side 0 [plan_snap [expr {$strip_middle + ([llength $west] - 1) * $pitch / 2}] 0.42] $pitch
set east [concat [ports_matching meas_ready] [ports_matching meas_valid] [ports_matching meas_last] [ports_matching meas_data*]]
set east_tracks [expr {min($pin_side_tracks, int(($strip_y2 - $strip_y1) / 0.42 / [llength $east]))}]
if {$east_tracks < 2} { error "pins: the east strip holds [llength $east] port pins at less than two tracks apart" }
set east_pitch [expr {$east_tracks * 0.42}]
set east_middle [expr {($strip_y1 + $strip_y2) / 2}]
place_column $east $pin_layer_side $width [plan_snap [expr {$east_middle + ([llength $east] - 1) * $east_pitch / 2}] 0.42] $east_pitch

# Clocks, resets, ring and scan on the south edge, where the south SRAM row leaves
# it free: at the band's west and east ends and under the free column (the loop
# engine's logic). Scan ports of a tile go to the free part nearest its column of
# tiles, and the rest, with the top's own chains, under the free column.
proc tile_column_of {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $::tile_master} {
            set x [[$inst getBBox] xMin]
            set columns [lsort -integer -unique [lmap tile [instances_of $::tile_master] { [$tile getBBox] xMin }]]
            return [lsearch $columns $x]
        }
    }
    return ""
}

set groups [dict create 0 {} 1 {} 2 {}]
foreach port [concat [ports_matching scan_in*] [ports_matching scan_out*]] {
    set column [tile_column_of $port]
    dict lappend groups [expr {$column eq "" ? 1 : $column}] $port
}
dict lappend groups 1 {*}[concat [ports_matching scan_en] [ports_matching test_mode] \
    [ports_matching rst_n] [ports_matching clk] \
    [ports_matching ring_clk] [ports_matching ring_rst_n] [ports_matching ring_in_*] [ports_matching ring_out_*]]

set sram_x1 [expr {double([tcl::mathfunc::min {*}[lmap inst [concat $code $loop $fifo] { [$inst getBBox] xMin }]]) / $dbu}]
set sram_x2 [expr {double([tcl::mathfunc::max {*}[lmap inst [concat $code $loop $fifo] { [$inst getBBox] xMax }]]) / $dbu}]
set centers [list [expr {($plan_core_margin + $sram_x1 - $sram_halo) / 2}] $free_column_middle \
    [expr {($width - $plan_core_margin + $sram_x2 + $sram_halo) / 2}]]
foreach column {0 1 2} {
    set pins [dict get $groups $column]
    set x [plan_snap [expr {[lindex $centers $column] - ([llength $pins] - 1) * $pin_south_pitch / 2}] 0.48]
    foreach pin $pins {
        place_pin -pin_name $pin -layer $pin_layer_south -location [list $x 0] -pin_size {0.3 0.6} -force_to_die_boundary
        set x [expr {$x + $pin_south_pitch}]
    }
}
