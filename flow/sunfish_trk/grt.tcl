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
        set tied 0
        foreach other [$net getITerms] {
            if {![[[$other getInst] getMaster] isBlock]} { set outside 1 }
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} { set tied 1 }
        }
        if {!$outside && ![llength [$net getBTerms]]} continue
        # A tied input's tie cell stands at its pin, and its diffusion serves
        if {$tied} continue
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

# An SRAM whose pin edge faces another SRAM's back across the channel has no
# cell near its pins, so its read outputs run to the channel's ends, up to
# about 300 um, and two of them came 0.01 pF over the SRAM's 0.06 pF load
# limit (R23). These nets get twice the layers' spacing, which takes most of
# the coupling off their wires.
set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ni $sram_masters} continue; set inst }]
create_ndr -name sram_channel_output -spacing *2
set channel_outputs 0
foreach sram $srams {
    set box [$sram getBBox]
    set faces 0
    foreach other $srams {
        set other_box [$other getBBox]
        set gap [expr {([$box yMin] - [$other_box yMax]) / double([$block getDbUnitsPerMicron])}]
        if {$other ne $sram && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && $gap > 0 && $gap <= $plan_east_channel + 1} { set faces 1 }
    }
    if {!$faces} continue
    foreach iterm [$sram getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        assign_ndr -ndr sram_channel_output -net [[$iterm getNet] getName]
        incr channel_outputs
    }
}
puts "grt: $channel_outputs SRAM outputs into a channel with twice the spacing"

# The reset trees' trunks run up to reset_tree_reach between buffers, past
# switching neighbours whose coupling could pull them far enough to reset
# registers, which repair buffers against. With repeaters every 400 um it
# buffered five trunks, and one with twice the spacing; every 300 um, one,
# and none with twice the spacing; every 250 um, one, in the west margin
# beside the chains' climb (R25). The trunks, driven by the trees' trunk
# buffers and repeaters, get twice the layers' spacing.
create_ndr -name reset_trunk -spacing *2
set reset_trunks 0
foreach inst [$block getInsts] {
    if {![string match reset_tree* [$inst getName]] && ![string match tile_reset* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne $reset_tree_trunk} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    assign_ndr -ndr reset_trunk -net [$net getName]
    incr reset_trunks
}
puts "grt: $reset_trunks reset tree trunk nets with twice the spacing"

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
