# Figures of one level's database for the target check.
# Run with the flow's environment, CHECK_STAGE, CHECK_SPEF and CHECK_OUT.

source flow/lib/read.tcl
source scripts/clock_arrivals.tcl
read_stage $::env(CHECK_STAGE)
set out $::env(CHECK_OUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
set figures [dict create level $level stage $::env(CHECK_STAGE)]

# Cell areas, fill and taps aside. Hold delays are those that repair inserted
# and those that the RTL places at the tile's west pins.
set cell_area 0.0
set repair_hold 0.0
set designed_hold 0.0
set tiles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} continue
    if {[$master getName] eq "trk_tile"} { lappend tiles $inst }
    if {[$master isBlock]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {[string match hold* $name]} { set repair_hold [expr {$repair_hold + $area}] }
    if {[regexp {^u_\w+_delay\.} $name]} { set designed_hold [expr {$designed_hold + $area}] }
}
set core [$block getCoreArea]
dict set figures core_um2 [format %.1f [expr {[um [$core dx]] * [um [$core dy]]}]]
dict set figures cell_um2 [format %.1f $cell_area]
dict set figures repair_hold_um2 [format %.1f $repair_hold]
dict set figures designed_hold_um2 [format %.1f $designed_hold]

set die [$block getDieArea]
dict set figures die_width_um [format %.3f [um [$die dx]]]
dict set figures die_height_um [format %.3f [um [$die dy]]]

# Tile pins: every chain input on the west edge, its output on the east edge at the
# same offset and layer, the rest on the south edge
proc pin_place {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set edge inside
            if {[$box xMin] <= [$::die xMin]} { set edge west }
            if {[$box xMax] >= [$::die xMax]} { set edge east }
            if {[$box yMin] <= [$::die yMin]} { set edge south }
            if {[$box yMax] >= [$::die yMax]} { set edge north }
            return [list $edge [$box yMin] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    return {none 0 0 none}
}

if {$level eq "trk_tile"} {
    set chain_bits 0
    set wrong {}
    set south_wrong {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {[regexp {^(sample|down|dump)_in(\[\d+\])?$} $name all chain bit]} {
            set partner [$block findBTerm ${chain}_out$bit]
            lassign [pin_place $bterm] edge y1 y2 layer
            if {$partner eq "NULL"} { lappend wrong $name; continue }
            lassign [pin_place $partner] partner_edge partner_y1 partner_y2 partner_layer
            incr chain_bits
            if {$edge ne "west" || $partner_edge ne "east" || $y1 != $partner_y1 || $y2 != $partner_y2 || $layer ne $partner_layer} {
                lappend wrong $name
            }
        } elseif {![regexp {^(sample|down|dump)_out} $name]} {
            if {[lindex [pin_place $bterm] 0] ne "south"} { lappend south_wrong $name }
        }
    }
    dict set figures chain_pin_pairs $chain_bits
    dict set figures chain_pins_wrong [llength $wrong]
    dict set figures south_pins_wrong [llength $south_wrong]
    dict set figures wrong_pins [lrange [concat $wrong $south_wrong] 0 9]

    # Clock arrivals at the slow corner, behind the tree
    if {$::env(CHECK_STAGE) ne "place"} {
        set ::clock_tree_built 1
        read_constraints
        set_propagated_clock [all_clocks]
        read_spef $::env(CHECK_SPEF)
        write_clock_arrivals $out.arrivals.tsv
    }
}

# Top: outline, and the channels between neighbouring tiles of a row and of a column
if {$level eq "sunfish_trk"} {
    set widest 0.0
    set narrowest 1e9
    foreach inst $tiles {
        set box [$inst getBBox]
        set east {}
        set north {}
        foreach other $tiles {
            set next [$other getBBox]
            if {[$next xMin] >= [$box xMax] && [$next yMin] < [$box yMax] && [$next yMax] > [$box yMin]} { lappend east [um [expr {[$next xMin] - [$box xMax]}]] }
            if {[$next yMin] >= [$box yMax] && [$next xMin] < [$box xMax] && [$next xMax] > [$box xMin]} { lappend north [um [expr {[$next yMin] - [$box yMax]}]] }
        }
        foreach gaps [list $east $north] {
            if {[llength $gaps]} {
                set gap [tcl::mathfunc::min {*}$gaps]
                set widest [expr {max($widest, $gap)}]
                set narrowest [expr {min($narrowest, $gap)}]
            }
        }
    }
    dict set figures tiles [llength $tiles]
    dict set figures channel_widest_um [format %.2f $widest]
    dict set figures channel_narrowest_um [format %.2f $narrowest]

    # Chain neighbours, each a tile whose chain outputs reach another tile's chain
    # inputs. A cell of one signal input and one output counts as a repeater on the way.
    proc chain_loads {net} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getName] eq "trk_tile"} {
                if {[regexp {^(sample|down|dump)_in} [[$iterm getMTerm] getName]]} { lappend loads [$inst getName] }
                continue
            }
            set inputs {}
            set outputs {}
            foreach other [$inst getITerms] {
                if {[[$other getMTerm] getSigType] ne "SIGNAL"} continue
                switch [[$other getMTerm] getIoType] {
                    INPUT { lappend inputs $other }
                    OUTPUT { lappend outputs $other }
                }
            }
            if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
                lappend loads {*}[chain_loads [[lindex $outputs 0] getNet]]
            }
        }
        return $loads
    }
    set neighbours {}
    foreach inst $tiles {
        foreach iterm [$inst getITerms] {
            if {![regexp {^(sample|down|dump)_out} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            foreach load [chain_loads [$iterm getNet]] {
                if {$load ne [$inst getName]} { lappend neighbours "[$inst getName]>$load" }
            }
        }
    }
    dict set figures chain_neighbours [lsort -unique $neighbours]

    # Buffers that repair put on the reset trees, below the release register
    source flow/lib/report.tcl
    source flow/$level/setup.tcl
    lassign [reset_tree_repairs] found on_reset
    dict set figures reset_repair_buffers [llength $on_reset]
    dict set figures reset_repair_names [lrange [lmap entry $on_reset { lindex $entry 0 }] 0 9]
}

set channel [open $out.figures w]
puts $channel $figures
close $channel
puts "figures: $figures"
