# Functional ECO on a routed database: a plan of copied cones applied as new
# cells, the cells that no longer drive anything swept, and the new flops joined
# to the clock, reset and scan trees that stand

proc eco_block {} { ord::get_db_block }

# The database keeps the netlist's bus brackets escaped in flat names
proc eco_name {name} { string map {[ \\[ ] \\]} $name }

proc eco_find_inst {name} {
    set inst [[eco_block] findInst [eco_name $name]]
    if {$inst eq "NULL"} { set inst [[eco_block] findInst $name] }
    return $inst
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { lappend loads $iterm }
    }
    return $loads
}

proc eco_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Net that a plan's reference names: a new net, a pin of a standing cell or a port
proc eco_net {reference} {
    set block [eco_block]
    if {[dict exists $reference new]} {
        return [dict get $::eco_nets [dict get $reference new]]
    }
    if {[dict exists $reference port]} {
        set bterm [$block findBTerm [dict get $reference port]]
        if {$bterm eq "NULL"} { error "eco: no port [dict get $reference port]" }
        return [$bterm getNet]
    }
    set inst [eco_find_inst [dict get $reference inst]]
    if {$inst eq "NULL"} { error "eco: no instance [dict get $reference inst]" }
    set iterm [$inst findITerm [dict get $reference pin]]
    if {$iterm eq "NULL"} { error "eco: no pin [dict get $reference pin] on [dict get $reference inst]" }
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block [eco_name "${::eco_prefix}_[dict get $reference inst]_[dict get $reference pin]"]]
    }
    return [$iterm getNet]
}

proc eco_touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::eco_touched [$net getName] $net }
}

# Flops, latches and clock gates, which the sweep keeps
proc eco_sequential {master} {
    expr {[string match sg13g2_*df* $master] || [string match sg13g2_dl* $master] || [string match sg13g2_*lgcp* $master]}
}

# New nets of the plan, then its cells and registers; a register takes its
# scan twin, whose scan pins are joined later
proc eco_apply_plan {} {
    set block [eco_block]
    set ::eco_nets [dict create]
    set ::eco_added {}
    foreach cell [concat $::eco_plan_cells $::eco_plan_registers] {
        dict for {pin reference} [lindex $cell 2] {
            if {[dict exists $reference new] && ![dict exists $::eco_nets [dict get $reference new]]} {
                set name [dict get $reference new]
                if {![string match u_* $name] || [$block findNet [eco_name $name]] ne "NULL"} { set name "${::eco_prefix}_$name" }
                dict set ::eco_nets [dict get $reference new] [odb::dbNet_create $block [eco_name $name]]
            }
        }
    }
    set created [dict create]
    foreach cell $::eco_plan_registers {
        lassign $cell name master pins
        if {[eco_find_inst $name] ne "NULL"} { error "eco: register $name stands already" }
        set inst [odb::dbInst_create $block [scan_master [dict get $::scan_twins $master]] [eco_name $name]]
        dict set created $name $inst
        lappend ::eco_added $inst
        lappend ::eco_registers $inst
    }
    foreach cell $::eco_plan_cells {
        lassign $cell name master pins
        set inst [odb::dbInst_create $block [scan_master $master] [eco_name "${::eco_prefix}_$name"]]
        dict set created $name $inst
        lappend ::eco_added $inst
    }
    foreach cell [concat $::eco_plan_registers $::eco_plan_cells] {
        lassign $cell name master pins
        set inst [dict get $created $name]
        dict for {pin reference} $pins {
            if {[dict exists $reference like]} continue
            set net [eco_net $reference]
            [$inst findITerm $pin] connect $net
            eco_touch $net
        }
    }
}

# Changed registers and macro pins take their new cones; the old nets are kept
# to sweep what drove them
proc eco_rewire_endpoints {} {
    set block [eco_block]
    set old_nets {}
    foreach point $::eco_plan_endpoints {
        lassign $point name pin reference
        set iterm [[eco_find_inst $name] findITerm $pin]
        lappend old_nets [$iterm getNet]
        eco_touch [$iterm getNet]
        $iterm disconnect
        set net [eco_net $reference]
        $iterm connect $net
        eco_touch $net
    }
    return $old_nets
}

# Cells left without a load, and the antenna cells on their nets, back to the
# first cell that still drives something. Reset tree buffers are kept from
# timing repair, not from the sweep.
proc eco_sweep {nets} {
    set block [eco_block]
    set removed {}
    set names [lmap net $nets { $net getName }]
    while {[llength $names]} {
        set net [$block findNet [lindex $names 0]]
        set names [lrange $names 1 end]
        if {$net eq "NULL"} continue
        if {[llength [eco_loads $net]] || [llength [$net getBTerms]]} continue
        set driver [eco_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [eco_sequential [$master getName]]} continue
        set outputs_used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                if {[llength [eco_loads [$iterm getNet]]]} { set outputs_used 1 }
            }
        }
        if {$outputs_used} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL"} {
                lappend names [$input getName]
                eco_touch $input
            }
        }
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {$other ne $inst} {
                lappend removed [list [$other getName] [[$other getMaster] getName] {*}[eco_center $other]]
                $other setDoNotTouch 0
                odb::dbInst_destroy $other
            }
        }
        lappend removed [list [$inst getName] [$master getName] {*}[eco_center $inst]]
        dict unset ::eco_touched [$net getName]
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    return $removed
}

# Targets for the new cells: each at the mean of the pins it connects, with the
# pins of standing cells fixed, repeated until the places settle
proc eco_targets {cells rounds} {
    set places [dict create]
    set standing [dict create]
    foreach inst $cells { dict set places $inst {} }
    foreach inst $cells {
        set points {}
        set neighbours {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial]} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                if {[dict exists $places $cell]} {
                    lappend neighbours $cell
                } elseif {[[$cell getMaster] isBlock]} {
                    set box [$other getBBox]
                    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                } else {
                    lappend points [eco_center $cell]
                }
            }
        }
        dict set standing $inst [list $points $neighbours]
    }
    set all {}
    foreach inst $cells { lappend all {*}[lindex [dict get $standing $inst] 0] }
    if {![llength $all]} { error "eco: the new cells connect to no standing cell" }
    set x 0
    set y 0
    foreach point $all { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
    set middle [list [expr {$x / [llength $all]}] [expr {$y / [llength $all]}]]
    foreach inst $cells {
        lassign [dict get $standing $inst] points neighbours
        if {![llength $points] && ![llength $neighbours]} { error "eco: [$inst getName] connects to nothing" }
        dict set places $inst $middle
    }
    for {set round 0} {$round < $rounds} {incr round} {
        set next [dict create]
        foreach inst $cells {
            lassign [dict get $standing $inst] points neighbours
            foreach cell $neighbours { lappend points [dict get $places $cell] }
            set x 0
            set y 0
            foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
            dict set next $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
        set places $next
    }
    dict for {inst place} $places {
        lassign $place x y
        set master [$inst getMaster]
        $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
        $inst setPlacementStatus PLACED
    }
}

# Root of a tree of buffers and inverters: each cell's input up to a cell of
# another kind, or to a port, with the count of inversions on the way
proc eco_tree_root {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName] [expr {$inversions % 2}]] }
        set driver [eco_driver $net]
        if {$driver eq ""} { return [list net [$net getName] [expr {$inversions % 2}]] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set input [$inst findITerm A]
        if {$input eq "NULL" || !([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master])} {
            return [list pin [$inst getName]/[[$driver getMTerm] getName] [expr {$inversions % 2}]]
        }
        if {[string match sg13g2_inv_* $master]} { incr inversions }
        set net [$input getNet]
    }
    error "eco: no root for [$net getName]"
}

# The nets of a buffer tree, from its root net down, that drive the given pin
# of some cell: the tree's leaves for that pin
proc eco_tree_leaves {net pin} {
    set leaves {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        set leaf 0
        foreach iterm [eco_loads $current] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq $pin} { set leaf 1 }
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
        if {$leaf} { lappend leaves $current }
    }
    return $leaves
}

proc eco_tree_top {net} {
    set root [eco_tree_root $net]
    set block [eco_block]
    switch [lindex $root 0] {
        port { return [[$block findBTerm [lindex $root 1]] getNet] }
        net { return [$block findNet [lindex $root 1]] }
        pin {
            lassign [split [lindex $root 1] /] inst pin
            return [[[$block findInst $inst] findITerm $pin] getNet]
        }
    }
}

# Join each flop's pin to the nearest net that drives that pin of standing
# flops, comes from the same root with the same polarity, and has a load to spare
proc eco_join_leaves {flops pin like_net fanout_limit} {
    set root [eco_tree_root $like_net]
    set leaves {}
    set seen [dict create]
    foreach inst [[eco_block] getInsts] {
        if {[lsearch -exact $flops $inst] >= 0} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[eco_tree_root $net] ne $root} continue
        set driver [eco_driver $net]
        if {$driver eq ""} continue
        lappend leaves [list $net [eco_center [$driver getInst]]]
    }
    foreach inst $flops {
        set place [eco_center $inst]
        set best ""
        foreach leaf $leaves {
            lassign $leaf net at
            if {[llength [eco_loads $net]] >= $fanout_limit} continue
            set distance [eco_distance $place $at]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
        }
        if {$best eq ""} { error "eco: no net of [$like_net getName]'s tree has room for [$inst getName]/$pin" }
        [$inst findITerm $pin] connect [lindex $best 0]
        eco_touch [lindex $best 0]
    }
    puts "eco: $pin of [llength $flops] flops joined to [llength $leaves] candidate nets from [lindex $root 1]"
}

# New leaf buffers of the clock tree: the flops in groups of at most the fanout
# limit, west to east, each group on a new buffer hung from the nearest branch
# net that drives leaf buffers and has room for one more
proc eco_clock_leaves {flops like_pin fanout_limit prefix} {
    set block [eco_block]
    set like [split $like_pin /]
    set like_net [[[eco_find_inst [lindex $like 0]] findITerm [lindex $like 1]] getNet]
    set branches {}
    foreach net [eco_tree_leaves [eco_tree_top $like_net] A] {
        set driver [eco_driver $net]
        if {$driver eq ""} continue
        set leaf_master ""
        foreach iterm [eco_loads $net] {
            set inst [$iterm getInst]
            set output [$inst findITerm X]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            foreach sink [eco_loads [$output getNet]] {
                if {[[$sink getMTerm] getName] eq "CLK"} { set leaf_master [[$inst getMaster] getName] }
            }
        }
        if {$leaf_master ne ""} { lappend branches [list $net $leaf_master [eco_center [$driver getInst]]] }
    }
    set sorted [lmap key [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [eco_center $inst] 0] }]] { lindex $key 0 }]
    set buffers {}
    for {set first 0; set index 0} {$first < [llength $sorted]} {incr first $fanout_limit; incr index} {
        set group [lrange $sorted $first [expr {$first + $fanout_limit - 1}]]
        set x 0
        set y 0
        foreach inst $group { lassign [eco_center $inst] cx cy; set x [expr {$x + $cx}]; set y [expr {$y + $cy}] }
        set place [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
        set best ""
        foreach branch $branches {
            lassign $branch net master at
            if {[llength [eco_loads $net]] >= $fanout_limit} continue
            set distance [eco_distance $place $at]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $branch $distance] }
        }
        if {$best eq ""} { error "eco: no clock branch has room for a new leaf buffer" }
        lassign [lindex $best 0] parent master
        set buffer [odb::dbInst_create $block [scan_master $master] "${prefix}_$index"]
        set leaf [odb::dbNet_create $block "${prefix}net_$index"]
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $leaf
        foreach inst $group { [$inst findITerm CLK] connect $leaf }
        set mx [[$buffer getMaster] getWidth]
        $buffer setLocation [expr {int([lindex $place 0] - $mx / 2)}] [expr {int([lindex $place 1])}]
        $buffer setPlacementStatus PLACED
        eco_touch $parent
        eco_touch $leaf
        lappend buffers $buffer
        puts "eco: clock leaf [$buffer getName] ($master) on [$parent getName], [llength $group] flops"
    }
    return $buffers
}

# Scan: the chain of the given ports whose flop lies nearest the new flops takes
# them after that flop, in an order that starts there
proc eco_chain {in_port} {
    set block [eco_block]
    set net [[$block findBTerm $in_port] getNet]
    set flops {}
    for {set guard 0} {$guard < 100000} {incr guard} {
        set next ""
        set queue [list $net]
        while {[llength $queue] && $next eq ""} {
            set current [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [eco_loads $current] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} { set next $iterm; break }
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                    lappend queue [[$inst findITerm X] getNet]
                } elseif {[string match sg13g2_inv_* $master]} {
                    lappend queue [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$next eq ""} { return $flops }
        lappend flops $next
        set net [[[$next getInst] findITerm Q] getNet]
    }
    error "eco: chain from $in_port does not end"
}

proc eco_stitch {flops chains} {
    set x 0
    set y 0
    foreach inst $flops { lassign [eco_center $inst] cx cy; set x [expr {$x + $cx}]; set y [expr {$y + $cy}] }
    set place [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
    set best ""
    foreach ports $chains {
        set chain [eco_chain [lindex $ports 0]]
        for {set k 0} {$k < [llength $chain] - 1} {incr k} {
            set distance [eco_distance $place [eco_center [[lindex $chain $k] getInst]]]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $ports $k [llength $chain] $chain] }
        }
    }
    lassign $best distance ports k length chain
    set after [[lindex $chain $k] getInst]
    set before [lindex $chain [expr {$k + 1}]]

    # Nearest first from the flop before the new ones
    set order {}
    set left $flops
    set at [eco_center $after]
    while {[llength $left]} {
        set nearest [lindex $left 0]
        foreach inst $left { if {[eco_distance $at [eco_center $inst]] < [eco_distance $at [eco_center $nearest]]} { set nearest $inst } }
        lappend order $nearest
        set left [lsearch -all -inline -not -exact $left $nearest]
        set at [eco_center $nearest]
    }

    set net [$before getNet]
    $before disconnect
    eco_touch $net
    foreach inst $order {
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
        eco_touch $net
    }
    $before connect $net
    puts "eco: chain [lindex $ports 0] takes [llength $order] flops after [$after getName], [expr {$length + [llength $order]}] flops in all"
    return [list [lindex $ports 0] [lindex $ports 1] $length [expr {$length + [llength $order]}] [$after getName] [[$before getInst] getName]]
}

# Fill: taken out in a window round each new cell, put back where no new cell
# stands once they are legal, and the gaps filled anew
proc eco_open_fill {cells margin_x rows} {
    set block [eco_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {int($margin_x * $dbu)}]
    set windows [dict create]
    foreach inst $cells {
        set box [$inst getBBox]
        set window [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $rows * $row_height}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $rows * $row_height}]]
        for {set row [expr {[lindex $window 1] / $row_height}]} {$row <= [lindex $window 3] / $row_height} {incr row} {
            dict lappend windows $row $window
        }
    }
    set taken {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        set box [$inst getBBox]
        set row [expr {[$box yMin] / $row_height}]
        if {![dict exists $windows $row]} continue
        foreach window [dict get $windows $row] {
            lassign $window x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend taken [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
                odb::dbInst_destroy $inst
                break
            }
        }
    }
    return $taken
}

# Legal places for the given cells, all others locked: the fill round them is
# taken out in a window that doubles until the legalizer finds room
proc eco_legalize {cells margin_x rows rounds} {
    set taken {}
    for {set round 1} {1} {incr round} {
        lappend taken {*}[eco_open_fill $cells $margin_x $rows]
        if {![catch {detailed_placement} message]} break
        if {$round == $rounds} { error "eco: no legal places for the new cells after $rounds rounds: $message" }
        puts "eco: no room within $margin_x um and $rows rows, the window widens"
        set margin_x [expr {$margin_x * 2}]
        set rows [expr {$rows * 2}]
    }
    return $taken
}

proc eco_restore_fill {taken cells} {
    set block [eco_block]
    set boxes [lmap inst $cells { $inst getBBox }]
    set removed {}
    foreach fill $taken {
        lassign $fill name master x y orient
        set width [[scan_master $master] getWidth]
        set height [[scan_master $master] getHeight]
        set clear 1
        foreach box $boxes {
            if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} { set clear 0; break }
        }
        if {$clear} {
            set inst [odb::dbInst_create $block [scan_master $master] $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        } else {
            lappend removed $fill
        }
    }
    return $removed
}

proc eco_lock_all {} {
    set status [dict create]
    foreach inst [[eco_block] getInsts] {
        dict set status [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    return $status
}

proc eco_unlock {status} {
    set block [eco_block]
    dict for {name placement} $status {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus $placement }
    }
}

proc eco_write_list {file header rows} {
    set channel [open $file w]
    puts $channel $header
    foreach row $rows { puts $channel [join $row \t] }
    close $channel
}
