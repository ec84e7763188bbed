# Abstract of a routed block for the level above: its LEF, or its Liberty at
# one corner. Each corner has a session of its own, since with several loaded
# every view would take the slow corner's clock-to-output.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/read.tcl
source $flow_dir/lib/route.tcl
set views $::env(FLOW_VIEWS)
file mkdir $views

read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEFS) { read_lef $lef }

# The upper row of the top is mirrored, which the LEF must allow
proc write_lef_view {} {
    read_db $::out/final.odb
    set file $::views/$::level.lef
    write_abstract_lef -bloat_occupied_layers $file.new
    set channel [open $file.new]
    set text [read $channel]
    close $channel
    set channel [open $file w]
    puts -nonewline $channel [regsub {(\n  CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X Y ;\n"]
    close $channel
    file delete $file.new
}

# The kit's extraction rules are nominal. Each corner is timed with the RC that
# sign-off gives it, the nominal capacitance times the corner's factor, by the
# project's own SPEF scaler
proc read_corner_parasitics {spef factor} {
    exec $::env(FLOW_PYTHON) $::env(FLOW_CORNER_SPEF) $spef $spef.corner $factor
    read_spef $spef.corner
    puts "parasitics of $spef with the capacitance times $factor"
}

# The timing view comes from the SDC without the port driver, which the model
# would otherwise count into every arc
proc write_lib_view {corner} {
    foreach lib $::env(FLOW_CORNER_LIBS) { read_liberty $lib }
    read_db $::out/final.odb
    set source_sdc [open $::env(FLOW_SDC)]
    set text [read $source_sdc]
    close $source_sdc
    set sdc_copy [open $::views/$::level.abstract.sdc w]
    foreach line [split $text \n] {
        if {![string match "set_driving_cell*" $line]} { puts $sdc_copy $line }
    }
    close $sdc_copy
    set ::clock_tree_built 1
    read_sdc $::views/$::level.abstract.sdc
    set_propagated_clock [all_clocks]
    source $::platform/setRC.tcl
    extract_routed views_$corner
    read_corner_parasitics $::out/views_$corner.spef $::env(FLOW_CORNER_CAP_FACTOR)
    write_timing_model -library_name ${::level}_$corner -cell_name $::level $::views/${::level}_$corner.lib
}

if {$::env(FLOW_VIEW) eq "lef"} {
    write_lef_view
} else {
    write_lib_view $::env(FLOW_CORNER)
}
