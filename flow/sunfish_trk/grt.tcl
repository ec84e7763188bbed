# sunfish_trk antenna cells at the tiles, global route and the repairs on its wires

route_setup

# The tile's abstract holds no diffusion that the top's router can count on,
# so a long net into a tile can break the antenna rule in the GDS while the
# router's own check passes. Each tile input gets an antenna diode beside its
# pin, and each gate that a tile drives gets one beside it. The plain chain
# wires between neighbouring tiles are left out: they run 30 um on the tiles'
# own pin layer, and so are the clock pins. Each has a leaf buffer of its own,
# and in the lower row, where the SRAM band holds no rows near the pins, a
# diode would stand hundreds of um away and lengthen one tile's clock alone.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc place_diode {net x y} {
    set diode [odb::dbInst_create $::block $::diode_master tile_diode_$::diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr ::diodes
}
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne $tile_master} continue
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[[$iterm getMTerm] getName] eq "clk"} continue
        set outside 0
        foreach other [$net getITerms] {
            if {![[[$other getInst] getMaster] isBlock]} { set outside 1 }
        }
        if {!$outside && ![llength [$net getBTerms]]} continue
        set box [$iterm getBBox]
        if {[$iterm isInputSignal]} {
            place_diode $net [$box xCenter] [$box yCenter]
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                set load_box [$load getBBox]
                place_diode $net [$load_box xCenter] [$load_box yCenter]
            }
        }
    }
}
puts "grt: $diodes antenna diodes beside the tiles' pins and the gates they drive"
global_connect
detailed_placement
check_placement -verbose

# Shift paths get hold repair too. Sign-off holds scan_en in each mode, but the
# flow leaves it free so that the chains are repaired with the functional
# paths. The enable itself is constant in every mode, so its own paths are
# not timed.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

global_route -verbose -congestion_iterations $route_congestion_rounds -congestion_report_file $out/grt.congestion.rpt
estimate_parasitics -global_routing

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -verbose -congestion_iterations $route_congestion_rounds -congestion_report_file $out/grt.congestion.rpt
check_placement -verbose

# Repair's buffers on the reset nets
report_reset_buffers grt
