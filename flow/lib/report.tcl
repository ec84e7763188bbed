# Stage reports and the figures for the runs table

proc report_stage {name} {
    set file $::out/$name
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $file.setup.rpt
    report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $file.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file.electrical.rpt
    check_setup -verbose > $file.check_setup.rpt
    report_design_area > $file.area.rpt

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cells 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        incr cells
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set figures [dict create stage $name \
        setup_slack_ns [format %.3f [sta::worst_slack -max]] \
        tns_ns [format %.3f [sta::total_negative_slack -max]] \
        hold_slack_ns [format %.3f [sta::worst_slack -min]] \
        cells $cells cell_area_um2 [format %.0f $cell_area] \
        utilization [format %.3f [expr {$cell_area / $core_area}]]]
    set channel [open $file.figures.tcl w]
    puts $channel $figures
    close $channel
    puts "figures: $figures"
}

# Gates of a stage: unconstrained endpoints, supplies and macros. Each line of
# NAME.gates.txt is a gate, pass or fail, and what was found.
proc check_gates {name} {
    set block [ord::get_db_block]
    set lines {}

    check_setup -unconstrained_endpoints > $::out/$name.unconstrained.rpt
    set channel [open $::out/$name.unconstrained.rpt]
    set found [lsearch -all -inline -nocase [split [read $channel] \n] *unconstrained*]
    close $channel
    lappend lines [list constrained [expr {[llength $found] ? "fail" : "pass"}] [join $found {; }]]

    set loose 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
        }
    }
    set grid pass
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} { set grid "fail" }
    }
    lappend lines [list supplies [expr {$loose == 0 && $grid eq "pass" ? "pass" : "fail"}] "$loose supply pins unconnected, grid check $grid"]

    set core [$block getCoreArea]
    set bad {}
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    foreach inst $macros {
        set box [$inst getBBox]
        if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend bad [$inst getName]
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set next [$other getBBox]
            if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} { lappend bad [$inst getName] }
        }
    }
    lappend lines [list macros [expr {[llength $bad] ? "fail" : "pass"}] "[llength $macros] macros, [llength [lsort -unique $bad]] outside the core or overlapping"]

    set channel [open $::out/$name.gates.txt w]
    foreach line $lines { puts $channel [join $line \t] }
    close $channel
}

# The gate that the release register drives, through any buffers that repair
# has put between them: the scan mode's reset bypass, a mux, which the trees
# of the release net hang from
proc reset_release_gate {register} {
    set block [ord::get_db_block]
    set inst [$block findInst $register]
    if {$inst eq "NULL"} { error "reset: no register $register" }
    set gates {}
    set nets [list [[$inst findITerm Q] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_mux2* $master]} {
                lappend gates [$iterm getInst]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                foreach other [[$iterm getInst] getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
                }
            }
        }
    }
    if {[llength $gates] != 1} { error "reset: $register drives [llength $gates] muxes, one expected" }
    lindex $gates 0
}

# Buffers and inverters that repair has put on the release net's trees: every
# one met on the way from the release register through its bypass mux down to
# the registers and tiles, other than the trees' own (named PREFIX*). Each is
# listed with the net it drives, that net's pin-box half perimeter, and where
# it stands: "tree" below the mux, "release" between the register and the mux,
# or "branch" on a wire that leaves the register's output for other loads and
# never reaches the mux (the scan chain's next register), which is no reset net.
proc buffer_output {inst} {
    foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} { return [$other getNet] }
    }
    return NULL
}
proc reaches_inst {net target depth} {
    if {$depth > 64} { error "reset: buffers nested over 64 deep on [$net getName]" }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {$inst eq $target} { return 1 }
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            set output [buffer_output $inst]
            if {$output ne "NULL" && [reaches_inst $output $target [expr {$depth + 1}]]} { return 1 }
        }
    }
    return 0
}
proc reset_repair_buffers {register prefixes} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set gate [reset_release_gate $register]
    set start [[[$block findInst $register] findITerm Q] getNet]
    set nets [list [list $start 0]]
    set seen [dict create [$start getName] 1]
    set found {}
    while {[llength $nets]} {
        lassign [lindex $nets 0] net below
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$inst ne $gate && ![regexp {^sg13g2_(buf|inv|dlygate)} $master]} continue
            set output [buffer_output $inst]
            if {$output eq "NULL" || [dict exists $seen [$output getName]]} continue
            dict set seen [$output getName] 1
            lappend nets [list $output [expr {$below || $inst eq $gate}]]
            if {$inst eq $gate} continue
            set own 0
            foreach prefix $prefixes {
                if {[string match $prefix* [$inst getName]]} { set own 1 }
            }
            if {!$own} {
                set box [$output getTermBBox]
                if {$below} {
                    set place tree
                } elseif {[reaches_inst $output $gate 0]} {
                    set place release
                } else {
                    set place branch
                }
                lappend found [list [$inst getName] $master [$output getName] [expr {double([$box dx] + [$box dy]) / $dbu}] $place]
            }
        }
    }
    return $found
}

# Repair's buffers behind the release register of the top (reset_sync_stages),
# the trees' own buffers aside: all of them, and those on the reset trees
# (the entries not on a branch that reaches no reset pin)
proc reset_tree_repairs {} {
    set found [reset_repair_buffers [lindex $::reset_sync_stages end] {reset_tree tile_reset}]
    list $found [lsearch -all -inline -not -index 4 $found branch]
}

# Count of repair's buffers on the release net's trees, written to
# NAME.reset.rpt with one line for each, and printed
proc report_reset_buffers {name} {
    lassign [reset_tree_repairs] found on_reset
    set channel [open $::out/$name.reset.rpt w]
    puts $channel "repair buffers on the reset trees: [llength $on_reset]"
    puts $channel "repair buffers on branches of the release register's output that reach no reset pin: [expr {[llength $found] - [llength $on_reset]}]"
    foreach entry $found { puts $channel [join $entry \t] }
    close $channel
    puts "$name: [llength $on_reset] repair buffers on the reset trees, [expr {[llength $found] - [llength $on_reset]}] on other branches of the release register's output"
}
