# Clock arrival at the tiles' clock pins at one corner, from the top's netlist
# with the tiles by their Liberty views. Settings come from scripts/checks.mk.

source scripts/clock_arrivals.tcl

foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design sunfish_trk

set ::clock_tree_built 1
read_sdc constraints/sunfish_trk.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

write_tile_clock_arrivals $::env(CHECK_OUT)
