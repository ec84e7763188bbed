# Constraints of one mode on the routed netlist, written out by the timer. The
# port delays then name their reference register, and the file no longer needs
# sign-off's procs.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/read.tcl

read_views {slow fast}
read_verilog $::env(FLOW_FINAL_NETLIST)
link_design $level

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set file $::env(FLOW_MODE_SDC)
write_sdc $file.new

# write_sdc ties the port drivers to the slow library, which a session at another
# corner lacks. Drop the library, so that each corner finds the cell in its own.
set channel [open $file.new]
set text [read $channel]
close $channel
set channel [open $file w]
puts -nonewline $channel [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $channel
file delete $file.new
