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

# The tiles' resets leave the release on a net of their own, so that they
# get a direct path across the die and not the far branches of the registers'
# reset tree
insert_buffer -load_pins [get_pins -of_objects [get_cells -filter "ref_name == $tile_master"] -filter "name == rst_n"] \
    -buffer_cell $tile_reset_buffer -buffer_name tile_reset -net_name tile_reset
set_dont_touch [get_cells tile_reset*]

# The rest of the release net reaches over 4,000 registers across the die.
# Left to repair, it became a chain of some 40 small buffers, 6.6 ns long. It
# gets a tree instead: the loads are cut at the median of the longer side, three
# times over, into eight groups, and so on down to groups of eight, and each
# group gets a buffer at its middle.
proc split_loads {loads parts} {
    if {$parts == 1 || [llength $loads] < 2} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set side [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $side $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 $half-1] [expr {$parts / 2}]] [split_loads [lrange $sorted $half end] [expr {$parts / 2}]]
}
proc reset_tree {loads} {
    if {[llength $loads] > $::reset_tree_fanout} {
        set loads [concat {*}[lmap group [split_loads $loads $::reset_tree_fanout] { reset_tree $group }]]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] / [llength $loads]}]
    set pins [get_pins [lmap load $loads { lindex $load 0 }]]
    insert_buffer -load_pins $pins -buffer_cell $::reset_tree_buffer -location [list $x $y] \
        -buffer_name reset_tree -net_name reset_tree
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]]
    list [list [get_full_name $buffer]/A $x $y]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set release_net [[[$block findInst [get_full_name [lindex [get_cells tile_reset*] 0]]] findITerm A] getNet]
set loads {}
foreach iterm [$release_net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] isDoNotTouch]} continue
    set box [[$iterm getInst] getBBox]
    lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}
reset_tree $loads
set_dont_touch [get_cells reset_tree*]
puts "place: the release net's [llength $loads] loads behind a tree of [llength [get_cells reset_tree*]] buffers"

# Repair holds slews to a tenth of the period, far under the library's 2.5 ns,
# so that long wires get repeaters and not slow edges
set_max_transition $place_max_slew [current_design]

# Placement with the chains, then repair
global_placement -density $place_density -timing_driven
estimate_parasitics -placement
repair_design
repair_timing -setup

# Timing repair rebuilds some logic with small cells on long wires: their slews
# are repaired again
repair_design
detailed_placement
check_placement -verbose
