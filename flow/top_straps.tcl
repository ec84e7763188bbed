# Places of the top's TopMetal straps over a tile, in its own coordinates, for the
# tile's fill to keep clear of: layer, axis, distance, first middle and width

source [file join [file dirname [file normalize [info script]]] plan.tcl]

set channel [open $::env(STRAPS_DEF)]
set text [read $channel]
close $channel
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu] ||
    ![regexp {DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $text -> x1 y1 x2 y2]} {
    error "top_straps: no units or die area in $::env(STRAPS_DEF)"
}
set width [expr {double($x2 - $x1) / $dbu}]
set height [expr {double($y2 - $y1) / $dbu}]
lassign [plan_top_straps $width $height] tm1_space tm1_phase tm2_space tm2_phase

set channel [open $::env(STRAPS_OUT) w]
puts $channel "TopMetal1 x $tm1_space $tm1_phase $plan_tm1_width"
puts $channel "TopMetal2 y $tm2_space $tm2_phase $plan_tm2_width"
close $channel
