# sunfish_trk ECO on its routed database: setup and hold on extracted wires

route_setup
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
extract_routed route
read_signoff_parasitics route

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
# Setup repair resized the delay cell to a buffer_1 in every build up to R25,
# which left 7.8 ps of removal slack in shift at the fast corner (R25): it is
# kept from repair
set_dont_touch [get_cells reset_sync_delay]

repair_timing -setup -setup_margin $eco_setup_margin
# Setup repair can move the first load of a net further away: in one run it
# put the north measurement SRAM's read outputs on buffers beyond the SRAM,
# 0.02 pF over its 0.06 pF load limit. Repair of slews and loads follows it.
repair_design
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_iterations $route_congestion_rounds

filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $out/route_eco.drc.rpt
check_placement -verbose

# Repair's buffers on the reset nets
report_reset_buffers route_eco
