# sunfish_trk ECO on its routed database: setup and hold on extracted wires

route_setup
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
extract_routed route

# New and resized cells need room, so the fill goes and comes back after
remove_fillers
global_route -start_incremental

# In scan shift rst_n is timed as data, and the first two stages of its
# synchronizer, which take it straight from the port, missed removal by 0.06 ns
# at the fast corner. Their reset pins get a delay cell of their own, which
# the flow's hold repair can't add, since the functional mode leaves rst_n
# without a hold check.
set block [ord::get_db_block]
set stages {}
foreach name $reset_sync_stages { lappend stages [[$block findInst $name] findITerm RESET_B] }
set delay [odb::dbInst_create $block [[ord::get_db] findMaster $reset_sync_delay] reset_sync_delay]
set delayed [odb::dbNet_create $block reset_sync_delayed]
[$delay findITerm A] connect [[lindex $stages 0] getNet]
[$delay findITerm X] connect $delayed
foreach iterm $stages {
    $iterm disconnect
    $iterm connect $delayed
}
set box [[[lindex $stages 0] getInst] getBBox]
$delay setLocation [$box xMin] [$box yMin]
$delay setPlacementStatus PLACED

# The release of rst_n launches the block's longest path, across the die into
# the tiles' rst_n pins. With the tiles' views at sign-off's max RC, the path to
# the farthest tile missed setup by 0.06 ns. Both synchronizer stages take
# their clock three levels higher up the tree, from a net that keeps within the
# fanout limit, so the release leaves earlier. Removal and the scan paths into
# the stages lose the same time, which the hold repair below covers.
set reset_release_clock_levels 3
proc clock_net_above {net levels} {
    for {set level 0} {$level < $levels} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "clock net [$net getName] has no driver" }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { error "clock driver [[$driver getInst] getName] has no input A" }
        set net [$input getNet]
    }
    return $net
}
set touched {}
foreach name $reset_sync_stages {
    set clock_pin [[$block findInst $name] findITerm CLK]
    set leaf [$clock_pin getNet]
    set upper [clock_net_above $leaf $reset_release_clock_levels]
    $clock_pin disconnect
    $clock_pin connect $upper
    lappend touched $leaf $upper
    puts "reset release: $name clocked from [$upper getName] instead of [$leaf getName]"
}
foreach net [lsort -unique $touched] {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > 8} { error "clock net [$net getName] would drive $loads pins, over the fanout limit of 8" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Sign-off extracts the slow corner with 12% more capacitance than the flow's
# nominal rules, so setup is repaired with a margin for it
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_iterations $route_congestion_rounds

filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $out/route_eco.drc.rpt
check_placement -verbose
