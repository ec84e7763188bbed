# Functional ECO of the top: the patched RTL's changed cones, on the routed and
# filled database of the frozen release, with every standing cell in its place

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/read.tcl
source $flow_dir/lib/save.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/route.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/eco/function.tcl
source $flow_dir/plan.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/function_eco.tcl
source $::env(FLOW_ECO_PLAN)
set start $::env(FLOW_ECO_START)

# Names of new cells and nets begin with the prefix, so that an ECO on the
# result of another keeps apart from its cells
set ::eco_prefix [expr {[info exists ::env(FLOW_ECO_PREFIX)] ? $::env(FLOW_ECO_PREFIX) : "eco"}]
set fill_prefix [string toupper $::eco_prefix]_FILL_

proc save_step {name} {
    write_db $::out/$name.odb.new
    file rename -force $::out/$name.odb.new $::out/$name.odb
    puts "eco: saved $name.odb"
}

# Start: the routed database at sign-off's RC, scan paths timed as well
set ::clock_tree_built 1
read_views {slow fast}
read_db $start
read_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
route_setup
estimate_parasitics -placement
foreach corner {slow fast} {
    set factor $::env(FLOW_CORNER_CAP_[string toupper $corner])
    exec $::env(FLOW_PYTHON) $::env(FLOW_CORNER_SPEF) $::env(FLOW_ECO_START_SPEF) $out/start.$corner.spef $factor
    read_spef -corner $corner $out/start.$corner.spef
}
report_stage eco_start

set block [ord::get_db_block]
set standing [dict create]
foreach inst [$block getInsts] { dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]] }
set ::eco_touched [dict create]
set ::eco_registers {}
global_route -start_incremental

# Copied cones, and the cells that they leave without a load
eco_apply_plan
set removed [eco_sweep [eco_rewire_endpoints]]
eco_write_list $out/eco.removed.txt "cell\tmaster\tx\ty" $removed
eco_write_list $out/eco.copied.txt "cell\tmaster" [lmap inst $::eco_added { list [$inst getName] [[$inst getMaster] getName] }]
puts "eco: [llength $::eco_added] cells of the patch added, [llength $removed] cells removed"

# New cells at the mean of what they connect to, then on legal sites with every
# standing cell locked
eco_targets $::eco_added 40
save_step eco_netlist
set status [eco_lock_all]
foreach inst $::eco_added { $inst setPlacementStatus PLACED }
set taken [eco_legalize $::eco_added $eco_fill_margin $eco_fill_rows $eco_fill_rounds]

# Clock, reset and scan of the new flops, from the trees that stand
set clock_leaves {}
set chain {}
if {[llength $::eco_registers]} {
    set like [dict get [lindex $::eco_plan_registers 0 2] CLK like]
    set clock_leaves [eco_clock_leaves $::eco_registers $like $cts_cluster_size ${::eco_prefix}_clock_leaf]
    set like_inst [eco_find_inst [lindex [split $like /] 0]]
    # Each reset pin joins the tree that the plan names for it: the block's
    # reset, or the tie of registers that take none
    set reset_likes [dict create]
    foreach cell $::eco_plan_registers inst $::eco_registers {
        set pins [lindex $cell 2]
        if {[dict exists $pins RESET_B like]} { dict lappend reset_likes [dict get $pins RESET_B like] $inst }
    }
    dict for {reset_like flops} $reset_likes {
        set reset_pin [split $reset_like /]
        eco_join_leaves $flops RESET_B [[[eco_find_inst [lindex $reset_pin 0]] findITerm [lindex $reset_pin 1]] getNet] $cts_cluster_size
    }
    eco_join_leaves $::eco_registers SCE [[$like_inst findITerm SCE] getNet] $cts_cluster_size
    set chain [eco_stitch $::eco_registers $scan_chains_clk]
}
set channel [open $out/eco.chain.txt w]
puts $channel [join {scan_in scan_out flops_before flops_after after before} \t]
if {[llength $chain]} { puts $channel [join $chain \t] }
close $channel
foreach inst $::eco_added { $inst setPlacementStatus LOCKED }
lappend taken {*}[eco_legalize $clock_leaves $eco_fill_margin $eco_fill_rows $eco_fill_rounds]
foreach inst $::eco_added { $inst setPlacementStatus PLACED }
set new_cells [concat $::eco_added $clock_leaves]
global_connect
check_placement -verbose
save_step eco_place

# Repair of the touched paths alone: every other cell and net is kept as it is
set kept {}
foreach inst [$block getInsts] {
    if {[dict exists $standing [$inst getName]] && ![$inst isDoNotTouch]} { $inst setDoNotTouch 1; lappend kept $inst }
}
foreach net [$block getNets] {
    if {![dict exists $::eco_touched [$net getName]] && ![$net isDoNotTouch]} { $net setDoNotTouch 1; lappend kept $net }
}
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner $out/start.$corner.spef }
report_stage eco_edit
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $route_hold_margin -skip_cell_moves -skip_placing_again
set repair_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $standing [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} { lappend repair_cells $inst }
}
puts "eco: repair added [llength $repair_cells] cells"
foreach object $kept { $object setDoNotTouch 0 }
if {[llength $repair_cells]} {
    foreach inst $repair_cells { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
    lappend taken {*}[eco_legalize $repair_cells $eco_fill_margin $eco_fill_rows $eco_fill_rounds]
}
save_step eco_repair

# Touched nets are routed again in full
foreach inst [$block getInsts] {
    if {[dict exists $standing [$inst getName]]} continue
    foreach iterm [$inst getITerms] { eco_touch [$iterm getNet] }
}
set rerouted 0
dict for {name net} $::eco_touched {
    if {[$block findNet $name] eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
global_route -end_incremental -congestion_iterations $route_congestion_rounds

# Fill back where no new cell stands, and fill cells in the gaps that are left
set added [lmap inst [$block getInsts] { expr {[dict exists $standing [$inst getName]] ? [continue] : $inst} }]
set removed_fill [eco_restore_fill $taken $added]
filler_placement -prefix $fill_prefix $fill_cells
global_connect
eco_unlock $status
check_placement -verbose

detailed_route -output_drc $out/eco.drc.rpt
check_placement -verbose

# Antennas of the routed nets. A violation gets diodes on its global route,
# the diodes take fill sites like the other new cells, and the nets are routed
# again, at most three rounds.
set antenna_rounds 0
while {[set antennas [check_antennas -report_file $out/eco.antenna.rpt]] > 0} {
    if {[incr antenna_rounds] > 3} { error "eco: $antennas antenna violations after three rounds of repair" }
    puts "eco: $antennas antenna violations, repair round $antenna_rounds"
    set before [lsort [lmap inst [$block getInsts] { $inst getName }]]
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    set diodes [lmap inst [$block getInsts] { expr {[lsearch -exact -sorted $before [$inst getName]] < 0 ? $inst : [continue]} }]
    set status [eco_lock_all]
    foreach inst $diodes { $inst setPlacementStatus PLACED }
    set taken [eco_legalize $diodes $eco_fill_margin $eco_fill_rows $eco_fill_rounds]
    lappend removed_fill {*}[eco_restore_fill $taken $diodes]
    filler_placement -prefix $fill_prefix $fill_cells
    global_connect
    eco_unlock $status
    global_route -start_incremental
    foreach inst $diodes { foreach iterm [$inst getITerms] { eco_touch [$iterm getNet] } }
    foreach inst $diodes {
        set net [[$inst findITerm A] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_iterations $route_congestion_rounds
    detailed_route -output_drc $out/eco.drc.rpt
    check_placement -verbose
}
puts "eco: no antenna violation after $antenna_rounds rounds of repair"
eco_write_list $out/eco.fill_removed.txt "cell\tmaster\tx\ty\torient" $removed_fill

# Cells that stand where they stood, and what changed
set gone [lmap name [dict keys $standing] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]
set fill_added 0
set other_added {}
foreach inst [$block getInsts] {
    if {[dict exists $standing [$inst getName]]} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fill_added; continue }
    lappend other_added [list [$inst getName] [[$inst getMaster] getName] {*}[eco_center $inst]]
}
eco_write_list $out/eco.added.txt "cell\tmaster\tx\ty" $other_added
set channel [open $out/eco.figures.tcl w]
puts $channel [list patch_cells [expr {[llength $::eco_plan_cells] + [llength $::eco_plan_registers]}] \
    cells_added [llength $other_added] fill_added $fill_added cells_removed [llength $removed] \
    fill_removed [llength $removed_fill] nets_rerouted $rerouted clock_leaves [llength $clock_leaves] \
    repair_cells [llength $repair_cells] removed_total [llength $gone]]
close $channel
puts "eco: [llength $other_added] cells added (fill left out), $fill_added fill cells added, [llength $removed] cells and [llength $removed_fill] fill cells removed, $rerouted nets routed again"
save_step eco
