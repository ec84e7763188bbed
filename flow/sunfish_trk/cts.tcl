# sunfish_trk clock tree and the repairs behind it

# The tiles' clock pins get branches of their own once the tree stands
set tile_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set iterm [$inst findITerm clk]
    $iterm disconnect
    lappend tile_clock_pins $iterm
}

# IHP's fanout limit of 8 binds the tree's leaves too
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# Port budgets follow the tree, so the constraints are read again behind it
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock figures that the tile and SRAM branches share, at the slow corner
proc clock_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc late_arrival {pin} {
    get_property $pin arrival_max_rise
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Mean arrival at the registers of clk; the tiles' and SRAMs' clock pins are
# left out
proc register_mean {} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
        if {![string match */CLK [get_full_name $pin]]} continue
        set total [expr {$total + [late_arrival $pin]}]
        incr count
    }
    expr {$total / $count}
}

source $flow_dir/$level/tile_clock.tcl
source $flow_dir/$level/sram_clock.tcl

repair_timing -setup
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

# Repair's buffers on the reset nets
report_reset_buffers cts
