# Tile clock branches

# The tiles' clock pins were taken off the net before the tree was built,
# because the tree builder clusters macro pins loosely and clocked neighbouring
# tiles up to 0.36 ns apart. Each row of tiles gets a branch that is symmetric
# by construction, so that every tile of the row sees the same buffers and the
# same wire lengths (the two kinds are drawn below). The registers' tree is
# moved behind a short chain of buffers at the port, and each row's branch is
# fed by a tap buffer beside a driver of that chain or of the tree, chosen so
# that the tiles' registers are clocked with the top's: the tiles' pins arrive
# at the registers' mean less the tile's own insertion delay.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc place_buffer {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name driver loads} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    [$driver findITerm X] connect $net
    foreach load $loads { $load connect $net }
    return $net
}

# The tile's own insertion delay at the slow corner: its Liberty's
# max_clock_tree_path on the clock pin, at the leaf buffer's slew
set tile_lib ""
foreach lib $::env(FLOW_MACRO_SLOW_LIBS) {
    if {[string match *${tile_master}_slow.lib $lib]} { set tile_lib $lib }
}
if {$tile_lib eq ""} { error "tile clock: no slow Liberty of $tile_master among the macro views" }
set channel [open $tile_lib]
set text [read $channel]
close $channel
if {![regexp {max_clock_tree_path;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} $text -> template delays]} {
    error "tile clock: $tile_lib has no max_clock_tree_path on its clock pin"
}
if {![regexp "lu_table_template\\s*\\(\\s*$template\\s*\\)\\s*\\{\[^\\}\]*index_1\\s*\\(\\s*\"(\[^\"\]+)\"" $text -> slews]} {
    error "tile clock: $tile_lib has no index for its table template $template"
}
set slews [split [string map {" " ""} $slews] ,]
set delays [split [string map {" " ""} $delays] ,]

proc tile_insertion {slew} {
    set slews $::slews
    set delays $::delays
    for {set index 1} {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {incr index} {}
    set s0 [lindex $slews [expr {$index - 1}]]
    set s1 [lindex $slews $index]
    set d0 [lindex $delays [expr {$index - 1}]]
    set d1 [lindex $delays $index]
    expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}
}

# A legal place for a cell centred on x: in the row nearest to y whose
# segment holds the whole cell, and wholly below a height if one is given
proc row_place {master x y {below ""}} {
    set width [$master getWidth]
    set height [$master getHeight]
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set origin [$row getOrigin]
        set box [$row getBBox]
        set pitch [$row getSpacing]
        set left [expr {[lindex $origin 0] + round(double($x - $width / 2 - [lindex $origin 0]) / $pitch) * $pitch}]
        if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
        if {$below ne "" && [lindex $origin 1] + $height > $below} continue
        set distance [expr {abs([lindex $origin 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $left [lindex $origin 1] [$row getOrient]] }
    }
    if {$best eq ""} { error "tile clock: no row holds [$master getName] at ($x, $y)" }
    lrange $best 1 3
}

# The branch buffers stand exactly where the script puts them, and the
# legalizer moves the logic out of their way
proc fixed_buffer {master_name name x y {below ""}} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    lassign [row_place $master $x $y $below] left bottom orientation
    $inst setOrient $orientation
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    return $inst
}

# The branches' long wires run on the upper layers, several times faster than
# the placement's estimate for clock wires, so the branches and the registers'
# mean are measured on a global route
source $flow_dir/lib/route.tcl
route_setup
proc routed_estimate {} {
    global_route -congestion_iterations $::route_congestion_rounds
    estimate_parasitics -global_routing
}

# Rows of tiles by the height of their clock pins, west to east
set rows [dict create]
set north_edge 0
foreach iterm $tile_clock_pins {
    set box [$iterm getBBox]
    dict lappend rows [$box yCenter] [list [$box xCenter] $iterm]
    set north_edge [expr {max($north_edge, [[[$iterm getInst] getBBox] yMax])}]
}

# Rows of cells in the north strip: the upper tiles' leaves, then their root
# and arms, then the feed of the lower tiles
set clock_root [[$block findBTerm clk] getNet]
set row_height [expr {round(3.78 * $dbu)}]
set offset [expr {round(($tile_halo + $tile_clock_offset) * $dbu)}]
set leaf_y [lindex [row_place [[ord::get_db] findMaster $tile_clock_root_buffer] [[$block getDieArea] xCenter] [expr {$north_edge + $offset + $row_height / 2}]] 1]
set arm_y [expr {$leaf_y + $row_height}]
set feed_y [expr {$arm_y + $row_height}]

# The tree's first buffer, beside the port
set tree_root ""
foreach iterm [$clock_root getITerms] {
    set tree_root [$iterm getInst]
}
if {$tree_root eq ""} { error "tile clock: the clock port drives no tree" }

set branches {}
set row_index 0
foreach y [lsort -integer [dict keys $rows]] {
    set pins [lsort -integer -index 0 [dict get $rows $y]]
    if {[llength $pins] % 2 != 1} { error "tile clock: a row of [llength $pins] tiles has no middle tile" }
    set center_x [lindex $pins [expr {[llength $pins] / 2}] 0]
    set west_x [lindex $pins 0 0]
    set tiles [lmap entry $pins { [lindex $entry 1] getInst }]
    set tile_box [[lindex $tiles 0] getBBox]

    if {[$tile_box yMax] - $y < $y - [$tile_box yMin]} {
        # Pins on the north edge: a root in line with the middle tile drives an
        # arm halfway to each tile, and each arm a leaf beside its tile's pin.
        # The middle tile's arm stands beside the west arm, so that its wire
        # runs back the same distance.
        set root [fixed_buffer $tile_clock_root_buffer tile_clock_root_$row_index $center_x $arm_y]
        set arm_width [[[ord::get_db] findMaster $tile_clock_arm_buffer] getWidth]
        set loads {}
        foreach entry $pins {
            lassign $entry pin_x iterm
            set tile [[$iterm getInst] getName]
            if {$pin_x == $center_x} {
                set arm_x [expr {($west_x + $center_x) / 2 + 2 * $arm_width}]
            } else {
                set arm_x [expr {($pin_x + $center_x) / 2}]
            }
            set arm [fixed_buffer $tile_clock_arm_buffer tile_clock_arm_$tile $arm_x $arm_y]
            set leaf [fixed_buffer $tile_clock_leaf_buffer tile_clock_leaf_$tile $pin_x $leaf_y]
            clock_net tile_clock_arm_net_$tile $arm [list [$leaf findITerm A]]
            clock_net tile_clock_net_$tile $leaf [list $iterm]
            lappend loads [$arm findITerm A]
        }
    } else {
        # Pins on the south edge face the SRAM band, where only the channels'
        # mouths hold rows. The mouths stand halfway between neighbouring pins,
        # so each tile's leaf stands by the mouth nearest its pin, and every
        # leaf wire is about half a tile pitch long. Each mouth is fed down its
        # channel from the north strip, by a feed buffer above the channel, and
        # the feeds by a root in line with the middle tile.
        set channels {}
        foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
            lappend channels [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2}]
        }
        set mouth_top [expr {[$tile_box yMin] - round($tile_halo * $dbu)}]
        set root [fixed_buffer $tile_clock_root_buffer tile_clock_root_$row_index $center_x $feed_y]
        set loads {}
        foreach channel_x $channels index [lsearch -all $channels *] {
            set mouth [fixed_buffer $tile_clock_mouth_buffer tile_clock_mouth_${row_index}_$index $channel_x $mouth_top $mouth_top]
            set feed [fixed_buffer $tile_clock_feed_buffer tile_clock_feed_${row_index}_$index $channel_x $feed_y]
            clock_net tile_clock_feed_net_${row_index}_$index $feed [list [$mouth findITerm A]]
            set mouth_loads {}
            set mouth_leaf_y [expr {[lindex [$mouth getLocation] 1] - $row_height}]
            set near {}
            foreach entry $pins {
                lassign $entry pin_x iterm
                set nearest [lindex [lsort -real -index 1 [lmap x $channels i [lsearch -all $channels *] { list $i [expr {abs($x - $pin_x)}] }]] 0 0]
                if {$nearest == $index} { lappend near $iterm }
            }
            # The mouth's leaves stand side by side in the row under it, two
            # cell widths apart about the channel's middle, since the band's
            # keep-outs leave only two rows below the tiles
            set leaf_step [expr {2 * [[[ord::get_db] findMaster $tile_clock_mouth_buffer] getWidth]}]
            foreach iterm $near position [lsearch -all $near *] {
                set tile [[$iterm getInst] getName]
                set leaf_x [expr {round($channel_x + ($position - ([llength $near] - 1) / 2.0) * $leaf_step)}]
                set leaf [fixed_buffer $tile_clock_mouth_buffer tile_clock_leaf_$tile $leaf_x $mouth_leaf_y $mouth_top]
                clock_net tile_clock_net_$tile $leaf [list $iterm]
                lappend mouth_loads [$leaf findITerm A]
            }
            clock_net tile_clock_mouth_net_${row_index}_$index $mouth $mouth_loads
            lappend loads [$feed findITerm A]
        }
    }
    clock_net tile_clock_root_net_$row_index $root $loads

    # The tap starts on the clock's root net beside the port, so that the
    # branch's delay from the port can be measured
    set tap [place_buffer $tile_clock_tap_buffer tile_clock_tap_$row_index {*}[$tree_root getLocation]]
    clock_net tile_clock_tap_net_$row_index $tap [list [$root findITerm A]]
    [$tap findITerm A] connect $clock_root
    lappend branches [list $row_index $root $tap [lmap entry $pins { lindex $entry 1 }]]
    incr row_index
}
global_connect
detailed_placement
routed_estimate

# The branch's figures: target, mean and each tile's arrival, and the slew
proc measure_branch {branch} {
    lassign $branch row_index root tap iterms
    set arrivals [lmap iterm $iterms { late_arrival [clock_pin $iterm] }]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set slew [get_property [clock_pin [lindex $iterms 0]] slew_max]
    set target [expr {$::register_mean - [tile_insertion $slew]}]
    list $row_index $target $mean $arrivals $slew [[[$tap findITerm A] getNet] getName]
}

# The registers' tree starts behind a chain of buffers at the port, long
# enough that the slowest row, tapped at the port, still clocks its registers
# no later than the top's
set register_mean [register_mean]
set latest 0.0
foreach branch $branches {
    lassign [measure_branch $branch] row_index target mean arrivals slew
    set latest [expr {max($latest, $mean + [tile_insertion $slew])}]
}
set taps [lmap branch $branches { lindex $branch 2 }]
set chain 0
while {[register_mean] < $latest + $tile_clock_tolerance} {
    if {$chain == $tile_clock_chain_limit} { error "tile clock: $chain buffers in the root chain and the registers still lead the tiles" }
    set head [place_buffer $tile_clock_chain_buffer tile_clock_chain_$chain {*}[$tree_root getLocation]]
    set chain_net [odb::dbNet_create $block tile_clock_chain_net_$chain]
    $chain_net setSigType CLOCK
    foreach iterm [$clock_root getITerms] {
        if {[$iterm getInst] in $taps} continue
        $iterm disconnect
        $iterm connect $chain_net
    }
    [$head findITerm X] connect $chain_net
    [$head findITerm A] connect $clock_root
    global_connect
    detailed_placement
    routed_estimate
    incr chain
}
set register_mean [register_mean]
puts [format "tile clock: %d buffers ahead of the registers' tree, registers at %.3f ns, latest row's registers at %.3f ns" $chain $register_mean $latest]

# Nets of the tree of clk that can take the tap: driven by a buffer of the
# tree, with room under the fanout limit
proc from_clock_root {net} {
    while {[set driver [driver_of $net]] ne ""} {
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    expr {$net eq $::clock_root}
}
proc tree_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [regexp {^(tile_clock_(tap|root|arm|feed|mouth)_net|tile_clock_net|sram_clock)} [$net getName]]} continue
        if {[llength [$net getITerms]] > $::tile_clock_fanout_limit - 1} continue
        set driver [driver_of $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $::cts_buffers || ![from_clock_root $net]} continue
        lappend nets [list $net $driver]
    }
    return $nets
}

# Each round measures the branch's own delay, from the tap's input to the mean
# of its tiles' pins, and moves the tap to the driver whose arrival leaves the
# tiles at their target, the nearer the better
for {set round 0} {$round < $tile_clock_rounds} {incr round} {
    routed_estimate
    set moved 0
    set register_mean [register_mean]
    foreach branch $branches {
        lassign $branch row_index root tap iterms
        lassign [measure_branch $branch] row_index target mean
        set error [expr {$mean - $target}]
        if {abs($error) <= $tile_clock_tolerance} continue

        set wanted [expr {[late_arrival [get_pins [$tap getName]/A]] - $error}]
        set root_location [$root getLocation]
        set best ""
        set best_cost 1e30
        foreach candidate [tree_nets] {
            lassign $candidate net driver
            if {$net eq [[$tap findITerm A] getNet]} continue
            set arrival [late_arrival [get_pins "[[$driver getInst] getName]/X"]]
            set location [[$driver getInst] getLocation]
            set distance [expr {(abs([lindex $location 0] - [lindex $root_location 0]) + abs([lindex $location 1] - [lindex $root_location 1])) / double($dbu)}]
            set cost [expr {abs($arrival - $wanted) + $distance * $tile_clock_distance_weight}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $candidate
            }
        }
        if {$best eq ""} { error "tile clock: no tree net can take the tap of row $row_index" }
        lassign $best net driver
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect $net
        $tap setLocation {*}[[$driver getInst] getLocation]
        incr moved
    }
    if {!$moved} break
    detailed_placement
}
if {$round == $tile_clock_rounds} { puts "tile clock: the taps still moved in the last of $tile_clock_rounds rounds" }
routed_estimate
set register_mean [register_mean]

set channel [open $out/cts.tile_clock.rpt w]
puts $channel [format "registers of clk, mean arrival at slow: %.3f ns" $register_mean]
puts $channel "row target_ns mean_ns slew_ns tapped_net arrivals_ns"
foreach branch $branches {
    lassign [measure_branch $branch] row_index target mean arrivals slew net
    puts $channel [format "%d %.3f %.3f %.3f %s %s" $row_index $target $mean $slew $net [lmap value $arrivals { format %.3f $value }]]
}
close $channel
estimate_parasitics -placement
