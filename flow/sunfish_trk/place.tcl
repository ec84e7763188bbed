# sunfish_trk placement

set_routing_layers -signal $place_layers

# The chains between neighbouring tiles are plain wires across the channels:
# repair must not buffer them, since any buffer would stand outside the tile
# array and pull the wire round it
set chain_nets {}
foreach net [[ord::get_db_block] getNets] {
    set chain_pins 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $tile_master && [regexp {^(sample|down|dump)_(in|out)\[} [[$iterm getMTerm] getName]]} { incr chain_pins }
    }
    if {$chain_pins == 2 && [llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} { lappend chain_nets [$net getName] }
}
set_dont_touch [get_nets $chain_nets]
puts "place: [llength $chain_nets] nets between tiles left as plain wires"

# Synthesis leaves two tie cells at this level, which drive some 2,000 tied
# inputs of the SRAMs and tiles. Repair gives a tie cell of its own to most
# of them, but left about a hundred of the north measurement SRAM's on the
# first tie and then buffered that net for its fanout: buffer_1 and buffer_8
# nets along the SRAM's pin edge, at up to 1.03 ns of slew against the SRAM's
# 0.595 ns at the slow corner (R22), which this flow's timer does not report
# on a constant net. Each macro's tied inputs therefore get tie cells of their
# own before placement: neighbouring pins of one value, taken along the pin
# edge, share one tie cell, up to the library's fanout limit, and the tie
# cells and their nets are kept from repair. A tie cell has no timing arc, so
# its net has no driver slew to pass on. A tie cell for each pin was tried
# first: the north measurement SRAM's pins face a channel without rows, and
# its 254 tie nets from the channel's ends pushed three of its read outputs
# over their 0.06 pF load limit.
proc macro_ties {} {
    set block [ord::get_db_block]
    set made {}
    set groups [dict create]
    foreach tie [$block getInsts] {
        set master [$tie getMaster]
        if {[$master getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
        foreach output [$tie getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach iterm [[$output getNet] getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![[$inst getMaster] isBlock]} continue
                set box [$iterm getBBox]
                dict lappend groups [list [$inst getName] [$master getName] [[$output getMTerm] getName]] \
                    [list $iterm [$box xCenter] [$box yCenter]]
            }
        }
    }
    dict for {key pins} $groups {
        lassign $key inst_name master_name output_name
        set master [[ord::get_db] findMaster $master_name]
        set pins [lsort -integer -index 2 [lsort -integer -index 1 $pins]]
        for {set first 0} {$first < [llength $pins]} {incr first $::macro_tie_fanout} {
            set group [lrange $pins $first [expr {$first + $::macro_tie_fanout - 1}]]
            set name [regsub -all {[^A-Za-z0-9_]} tie_${inst_name}_[string range $master_name end-1 end]_[expr {$first / $::macro_tie_fanout}] _]
            set new [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            set x [expr {round([tcl::mathop::+ {*}[lmap pin $group { lindex $pin 1 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap pin $group { lindex $pin 2 }]] / double([llength $group]))}]
            $new setLocation $x $y
            $new setPlacementStatus PLACED
            [$new findITerm $output_name] connect $net
            foreach pin $group {
                set iterm [lindex $pin 0]
                $iterm disconnect
                $iterm connect $net
            }
            lappend made $name
        }
    }
    return $made
}
set macro_tie_cells [macro_ties]
if {[llength $macro_tie_cells]} {
    set_dont_touch [get_cells $macro_tie_cells]
    set_dont_touch [get_nets [lmap name $macro_tie_cells { string cat $name _net }]]
}
puts "place: the macros' tied inputs on [llength $macro_tie_cells] tie cells of their own"

# Every port gets a buffer at its pin, as sign-off asks of a port that switches
buffer_ports

# First placement, for the scan order
global_placement -density $place_density

# Chains 12 to 14 through the clk registers and 15 through the ring_clk ones.
# The tiles' own chains are wired in the RTL.
set clk_flops {}
set ring_flops {}
foreach inst [scan_flops] {
    switch [scan_clock_root $inst] {
        clk { lappend clk_flops $inst }
        ring_clk { lappend ring_flops $inst }
        default { error "scan: [$inst getName] has no clock root at clk or ring_clk" }
    }
}
set enable [[[ord::get_db_block] findBTerm scan_en] getNet]
scan_stitch_domain $clk_flops $scan_chains_clk $enable
scan_stitch_domain $ring_flops $scan_chains_ring $enable

# The release reaches the six tiles' reset pins and some 3,000 registers
# across the band. Left to repair, it became chains of small buffers, 6.6 ns
# long, and a tree of buffer_8 at a fanout of 8, built before the timing-driven
# placement, still had repair string about 200 buffers between its levels
# (fanout, long wires, slews). The tiles' resets leave the release on a net of
# their own, so that they get a direct path across the die. The registers get
# a tree built on their final places, after the timing-driven placement, which
# leaves both nets alone until then. The loads are cut at the median of the
# longer side into as few groups as hold reset_tree_fanout loads each (two or
# four), and so on down, until a group holds at most reset_tree_fanout loads
# within reset_tree_leaf_span um; each group gets a buffer at its middle,
# reset_tree_buffer where it drives registers and reset_tree_trunk above them.
# A branch longer than reset_tree_reach gets repeaters (reset_tree_trunk) on
# the straight line to its child. Each stage reports the buffers that repair
# still adds on these nets (NAME.reset.rpt).
proc split_loads {loads parts} {
    if {$parts == 1 || [llength $loads] < 2} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set side [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $side $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 $half-1] [expr {$parts / 2}]] [split_loads [lrange $sorted $half end] [expr {$parts / 2}]]
}
# The nearest place to (x, y), in um, where a row is free of placement
# blockages. A tree buffer or repeater put in the SRAM band or the tile array
# was moved by the legalizer to the nearest free row, often the east strip,
# up to a thousand um from where its branches were planned, and repair then
# strung buffers on them (R22): each is planned at a free place instead.
# Free pieces of rows shorter than 20 um are left out, and a buffer stands
# at least 5 um inside a piece's ends, so that it is placed where it is
# planned.
proc free_intervals {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
    set intervals {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach blocked $blockages {
            if {[$blocked yMax] <= [$box yMin] || [$blocked yMin] >= [$box yMax]} continue
            set next {}
            foreach piece $pieces {
                lassign $piece lo hi
                if {[$blocked xMax] <= $lo || [$blocked xMin] >= $hi} { lappend next $piece; continue }
                if {[$blocked xMin] > $lo} { lappend next [list $lo [$blocked xMin]] }
                if {[$blocked xMax] < $hi} { lappend next [list [$blocked xMax] $hi] }
            }
            set pieces $next
        }
        foreach piece $pieces {
            lassign $piece lo hi
            if {$hi - $lo >= 20 * $dbu} { lappend intervals [list [expr {[$box yCenter] / $dbu}] [expr {$lo / $dbu + 5}] [expr {$hi / $dbu - 5}]] }
        }
    }
    return $intervals
}
proc free_spot {x y} {
    if {![info exists ::free_rows]} { set ::free_rows [free_intervals] }
    set best ""
    foreach interval $::free_rows {
        lassign $interval row_y lo hi
        set spot_x [expr {min(max($x, $lo), $hi)}]
        set distance [expr {abs($spot_x - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $spot_x $row_y] }
    }
    lrange $best 1 2
}
proc tree_buffer {pins master x y name} {
    insert_buffer -load_pins $pins -buffer_cell $master -location [list $x $y] -buffer_name $name -net_name $name
    get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
}
proc repeat_branch {load x y name} {
    lassign $load pin load_x load_y
    set length [expr {abs($load_x - $x) + abs($load_y - $y)}]
    set count [expr {int(ceil($length / $::reset_tree_reach)) - 1}]
    for {set index $count} {$index >= 1} {incr index -1} {
        set fraction [expr {double($index) / ($count + 1)}]
        set spot [free_spot [expr {$x + ($load_x - $x) * $fraction}] [expr {$y + ($load_y - $y) * $fraction}]]
        set repeater [tree_buffer [get_pins $pin] $::reset_tree_trunk {*}$spot ${name}_repeater]
        set pin [get_full_name $repeater]/A
    }
    return $pin
}
proc load_span {loads} {
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
proc reset_tree {loads name} {
    set master $::reset_tree_buffer
    if {[llength $loads] > $::reset_tree_fanout || ([llength $loads] > 1 && [load_span $loads] > $::reset_tree_leaf_span)} {
        set parts 2
        while {$parts < 4 && $parts * $::reset_tree_fanout < [llength $loads]} { set parts [expr {$parts * 2}] }
        set loads [concat {*}[lmap group [split_loads $loads $parts] { reset_tree $group $name }]]
        set master $::reset_tree_trunk
    }
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] / [llength $loads]}]
    lassign [free_spot $x $y] x y
    set pins [get_pins [lmap load $loads { repeat_branch $load $x $y $name }]]
    set buffer [tree_buffer $pins $master $x $y $name]
    list [list [get_full_name $buffer]/A $x $y]
}
proc pin_load {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]
}
set release_gate [reset_release_gate [lindex $reset_sync_stages end]]
set release_net [[$release_gate findITerm X] getNet]
insert_buffer -load_pins [get_pins -of_objects [get_cells -filter "ref_name == $tile_master"] -filter "name == rst_n"] \
    -buffer_cell $tile_reset_buffer -buffer_name tile_reset -net_name tile_reset
set_dont_touch [get_cells tile_reset*]
set tile_reset_inst [[ord::get_db_block] findInst [get_full_name [get_cells tile_reset*]]]
set tile_reset_net [[$tile_reset_inst findITerm X] getNet]
set_dont_touch [get_nets [list [$release_net getName] [$tile_reset_net getName]]]

# Repair holds slews to a tenth of the period, far under the library's 2.5 ns,
# so that long wires get repeaters and not slow edges
set_max_transition $place_max_slew [current_design]

# Placement with the chains, then repair
global_placement -density $place_density -timing_driven
unset_dont_touch [get_nets [list [$release_net getName] [$tile_reset_net getName]]]
set loads {}
foreach iterm [$release_net getITerms] {
    if {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} { lappend loads [pin_load $iterm] }
}
# The tiles' six reset pins lie across the die: they get a tree of their own
# behind the tile reset buffer. The wires from the release gate to the roots
# of both trees get repeaters as any long branch does, since repair strung
# some thirty buffers on them and on the tile reset net (R22).
proc inst_center {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]
}
unset_dont_touch [get_cells [$tile_reset_inst getName]]
set tile_loads {}
foreach iterm [$tile_reset_net getITerms] {
    if {[$iterm isInputSignal]} { lappend tile_loads [pin_load $iterm] }
}
lassign [inst_center $tile_reset_inst] tile_reset_x tile_reset_y
lassign [lindex [reset_tree $tile_loads tile_reset_tree] 0] tile_root_pin tile_root_x tile_root_y
repeat_branch [list $tile_root_pin $tile_root_x $tile_root_y] $tile_reset_x $tile_reset_y tile_reset_tree
lassign [inst_center $release_gate] gate_x gate_y
lassign [lindex [reset_tree $loads reset_tree] 0] root_pin root_x root_y
repeat_branch [list $root_pin $root_x $root_y] $gate_x $gate_y reset_tree
repeat_branch [list [$tile_reset_inst getName]/A $tile_reset_x $tile_reset_y] $gate_x $gate_y tile_reset_link
set_dont_touch [get_cells reset_tree*]
set_dont_touch [get_cells tile_reset_*]
set_dont_touch [get_cells [$tile_reset_inst getName]]
puts "place: the release net's [llength $loads] registers behind a tree of [llength [get_cells reset_tree*]] buffers, [llength [get_cells reset_tree_repeater*]] of them repeaters; the tiles' resets behind [llength [get_cells tile_reset_*]]"

estimate_parasitics -placement
repair_design
repair_timing -setup

# Timing repair rebuilds some logic with small cells on long wires: their slews
# are repaired again
repair_design
detailed_placement
check_placement -verbose

# Repair's buffers on the reset nets
report_reset_buffers place
