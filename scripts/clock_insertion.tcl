# Clock arrivals at the top's port registers and at the reference register of
# its port delays, at one corner. Settings come from the CHECK_ variables that
# the Makefile sets.

source scripts/clock_arrivals.tcl
set out $::env(CHECK_OUT)

foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design sunfish_trk
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# Parasitics of every loaded net. The SPEF leaves out drivers without a load,
# such as the east tiles' chain outputs and spare tree leaves.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set counts {}
set listed {}
set missing {}
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line all count partly]} {
        set section [expr {$partly eq "" ? "whole" : "partial"}]
        dict set counts $section $count
        continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    if {![info exists section]} { error "unread line in the parasitics report: $line" }
    dict incr listed $section
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} { set pin [get_ports -quiet $name] }
    if {[llength $pin] == 0} { error "unread line in the parasitics report: $line" }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || $net eq "NULL"} continue
    set ends [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
    if {$section eq "partial" || [llength $ends] > 1} { lappend missing $name }
}
foreach section {whole partial} {
    if {![dict exists $counts $section]} { error "the parasitics report of $::env(CHECK_SPEF) gives no $section count" }
    set seen [expr {[dict exists $listed $section] ? [dict get $listed $section] : 0}]
    if {$seen != [dict get $counts $section]} { error "the parasitics report lists $seen $section drivers, not [dict get $counts $section]" }
}
if {[llength $missing]} {
    error "[llength $missing] loaded nets lack parasitics in $::env(CHECK_SPEF), such as [lrange $missing 0 4]"
}
puts "parasitics: [dict get $counts whole] drivers without, none of them loaded"

# Clock pin of each edge-triggered register, by instance
set clock_pins {}
foreach clock [all_clocks] {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        dict set clock_pins [get_full_name [get_cells -of_objects $pin]] [list [get_name $clock] [get_full_name $pin]]
    }
}
set data_pins {}
foreach pin [all_registers -data_pins] { dict set data_pins [get_full_name $pin] 1 }
foreach pin [all_registers -async_pins] { dict unset data_pins [get_full_name $pin] }

# Registers that capture an input port or launch an output port. Constant ports
# reach none, and the resets reach only clear pins. A tile counts by its model.
proc port_end {channel port pin} {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {![dict exists $::clock_pins $name]} return
    lassign [dict get $::clock_pins $name] clock clock_pin
    set kind [expr {[get_property $cell is_macro] ? "macro" : "register"}]
    if {[string match RM_IHPSG13* [get_property $cell ref_name]]} { set kind sram }
    puts $channel [join [list [get_full_name $port] $clock $clock_pin $kind] \t]
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set channel [open $out.ports.tsv w]
foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    foreach pin [get_fanout -from $port -endpoints_only] {
        if {[dict exists $data_pins [get_full_name $pin]]} { port_end $channel $port $pin }
    }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only] {
        if {[get_property $pin is_register_clock]} { port_end $channel $port $pin }
    }
}
close $channel

# Reference register of the port delays, as the hand-off SDC names it
set channel [open $::env(CHECK_SDC)]
set text [read $channel]
close $channel
set references {}
foreach {all clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] -m(?:ax|in) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    lappend references "$clock\t$pin"
}
set channel [open $out.references.tsv w]
puts -nonewline $channel [join [lsort -unique $references] \n]
close $channel

write_clock_arrivals $out.arrivals.tsv
