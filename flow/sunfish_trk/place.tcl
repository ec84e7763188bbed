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
# across the band. The tiles' resets leave the release on a net of their own,
# behind tile_reset, and both nets are left alone until the timing-driven
# placement has put the registers at their final places; the trees are then
# planned on those places (reset_tree.tcl). Each stage reports the buffers
# that repair still adds on these nets (NAME.reset.rpt).
source $flow_dir/$level/reset_tree.tcl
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

# Placement with the chains, then repair. The code feeder's word select
# fills the strip's Metal5 to the floorplan rule's limit (95th percentile of
# 70% in one build, 64% in another): placement that swells cells where the
# global routes crowd took its mean use from 49.9% to 44.6% (R25).
global_placement -density $place_density -timing_driven -routability_driven

# The reset synchronizer's stages stand side by side. Timing placed the last
# stage beside the release gate, whose trees it drives, and left the first,
# which only the port's reset and the scan chain reach, some 830 um away
# (R23, R25); the first stage now stands beside the last, and the legalizer
# finds it a free site there.
set sync_last [[ord::get_db_block] findInst [lindex $reset_sync_stages end]]
foreach name [lrange $reset_sync_stages 0 end-1] {
    set stage [[ord::get_db_block] findInst $name]
    set box [$sync_last getBBox]
    $stage setLocation [expr {[$box xMin] - [[$stage getMaster] getWidth]}] [$box yMin]
    set sync_last $stage
}
unset_dont_touch [get_nets [list [$release_net getName] [$tile_reset_net getName]]]
unset_dont_touch [get_cells [$tile_reset_inst getName]]
build_reset_trees $release_net $tile_reset_inst $release_gate
set_dont_touch [get_cells reset_tree*]
set_dont_touch [get_cells tile_reset*]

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
