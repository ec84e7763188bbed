# Routing settings and the reports of a routed level

proc route_setup {} {
    set_routing_layers -signal $::route_layers
    foreach {layer share} $::route_adjustments { set_global_routing_layer_adjustment $layer $share }
}

# Parasitics from the routed wires, which the timer reads back from SPEF
proc extract_routed {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::out/$name.spef
    read_spef $::out/$name.spef
}

# Sign-off times the slow corner at max RC and the fast one at min RC, the
# nominal extraction's capacitance times each corner's factor
proc read_signoff_parasitics {name} {
    foreach corner {slow fast} {
        set factor $::env(FLOW_CORNER_CAP_[string toupper $corner])
        exec $::env(FLOW_PYTHON) $::env(FLOW_CORNER_SPEF) $::out/$name.spef $::out/$name.$corner.spef $factor
        read_spef -corner $corner $::out/$name.$corner.spef
    }
}

proc report_routed {name} {
    set file $::out/$name
    detailed_route -check_only -output_drc $file.drc.rpt
    set violations [detailed_route_num_drvs]
    check_antennas -report_file $file.antenna.rpt
    set antennas [ant::antenna_violation_count]
    set channel [open $file.figures.tcl a]
    puts $channel [list router_violations $violations antenna_violations $antennas]
    close $channel
    puts "routed: $violations router violations, $antennas antenna violations"
}
