# sunfish_trk power grid: TopMetal1 and TopMetal2 straps over the whole block,
# Metal1 rails in the logic, Metal5 straps across the SRAMs' Metal4 pins, and the
# tiles' Metal5 pins joined from TopMetal1

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# Strap places from the plan, in the first tile's coordinates. The grid starts
# each layer's first strap middle at the core's corner plus the offset.
lassign [plan_top_straps $tile_width $tile_height] tm1_space tm1_phase tm2_space tm2_phase
set first_tile [[lindex [instances_of $tile_master] 0] getBBox]
set pdn_tm1_offset [plan_round [expr {fmod(double([$first_tile xMin]) / $dbu + $tm1_phase - $core_x, 2 * $tm1_space)}]]
set pdn_tm2_offset [plan_round [expr {fmod(double([$first_tile yMin]) / $dbu + $tm2_phase - $core_y, 2 * $tm2_space)}]]

set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name top -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $plan_tm1_width -pitch [expr {2 * $tm1_space}] -offset $pdn_tm1_offset
add_pdn_stripe -grid top -layer TopMetal2 -width $plan_tm2_width -pitch [expr {2 * $tm2_space}] -offset $pdn_tm2_offset -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# SRAMs
define_pdn_grid -name srams -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width $pdn_sram_width -pitch $pdn_sram_pitch -offset $pdn_sram_offset
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

# Tiles
define_pdn_grid -name tiles -macro -cells $tile_master
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}

pdngen

# Every tile must see the straps where its TopMetal fill leaves room for them
proc strap_places {inst layer} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    set mirrored [string match *MX [$inst getOrient]]
    set places {}
    foreach net {VDD VSS} {
        foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
                if {[$shape xMax] <= [$box xMin] || [$shape xMin] >= [$box xMax]} continue
                if {[$shape yMax] <= [$box yMin] || [$shape yMin] >= [$box yMax]} continue
                if {$layer eq "TopMetal1"} {
                    set offset [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu - double([$box xMin]) / $dbu}]
                    set size [$shape dx]
                } else {
                    set middle [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
                    set offset [expr {$mirrored ? double([$box yMax]) / $dbu - $middle : $middle - double([$box yMin]) / $dbu}]
                    set size [$shape dy]
                }
                lappend places [list $offset [expr {double($size) / $dbu}]]
            }
        }
    }
    lsort -unique -real -index 0 $places
}

foreach layer {TopMetal1 TopMetal2} space [list $tm1_space $tm2_space] phase [list $tm1_phase $tm2_phase] \
        width [list $plan_tm1_width $plan_tm2_width] extent [list $tile_width $tile_height] {
    set expected [expr {int(floor(($extent - $phase) / $space)) + 1}]
    foreach inst [instances_of $tile_master] {
        set places [strap_places $inst $layer]
        foreach place $places {
            lassign $place offset size
            set step [expr {($offset - $phase) / $space}]
            if {abs($step - round($step)) * $space > 0.003 || abs($size - $width) > 0.003} {
                error "pdn: $layer strap of $size um at $offset um in [$inst getName], planned every $space um from $phase um, $width um wide"
            }
        }
        if {[llength $places] != $expected} {
            error "pdn: [llength $places] $layer straps over [$inst getName], $expected planned"
        }
    }
    puts "pdn: $layer straps over every tile at $phase + k * $space um in its own coordinates, $expected a tile"
}
