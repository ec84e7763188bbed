# ECO stage of a routed level: the level's edits on the routed database, which
# is routed and extracted again

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/read.tcl
source $flow_dir/lib/save.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/route.tcl
source $flow_dir/plan.tcl
source $flow_dir/$level/setup.tcl

set ::clock_tree_built 1
read_stage route {slow fast}
set_propagated_clock [all_clocks]

source $flow_dir/$level/route_eco.tcl

save_stage route_eco
extract_routed route_eco
read_signoff_parasitics route_eco
report_stage route_eco
report_routed route_eco
check_gates route_eco
