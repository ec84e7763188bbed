# The top's reset trees, planned by the project's reset plan script
# (FLOW_RESET_PLAN) on the final places of their loads, after the
# timing-driven placement.
#
# The release reaches some 3,000 registers across the band and the six tiles'
# reset pins. Left to repair, it became chains of small buffers, 6.6 ns long.
# Trees planned on straight lines between buffers still had repair put 48 to
# 161 buffers on their nets (releases 1.1 and 1.2): where an SRAM stood between
# a buffer and its child, the wire went round it, and the tiles' branch ran
# across the die twice, 4.6 ns long. The plan script routes every branch
# through the free rows round the SRAMs and the tile array, and spaces
# repeaters along that way; the tiles' tree starts beside the release gate.

# Pieces of rows free of placement blockages, as {yMin yMax xMin xMax} in um;
# pieces shorter than 20 um are left out
proc free_pieces {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
    set result {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach blocked $blockages {
            if {[$blocked yMax] <= [$box yMin] || [$blocked yMin] >= [$box yMax]} continue
            set next {}
            foreach piece $pieces {
                lassign $piece lo hi
                if {[$blocked xMax] <= $lo || [$blocked xMin] >= $hi} { lappend next $piece; continue }
                if {[$blocked xMin] > $lo} { lappend next [list $lo [$blocked xMin]] }
                if {[$blocked xMax] < $hi} { lappend next [list [$blocked xMax] $hi] }
            }
            set pieces $next
        }
        foreach piece $pieces {
            lassign $piece lo hi
            if {$hi - $lo >= 20 * $dbu} {
                lappend result [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}] [expr {$lo / $dbu}] [expr {$hi / $dbu}]]
            }
        }
    }
    return $result
}

proc pin_load {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]
}

# A JSON string or number list, without a JSON package
proc json_string {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }
proc json_load {load} {
    lassign $load pin x y
    return "\[[json_string $pin], $x, $y\]"
}

# Plans and builds both trees. release_net: the release gate's output net,
# whose register loads the first tree takes; tile_head: the buffer whose net
# reaches the tiles' reset pins, moved beside the gate to head the second tree.
proc build_reset_trees {release_net tile_head gate} {
    set loads {}
    foreach iterm [$release_net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $tile_head && ![[$iterm getInst] isDoNotTouch]} { lappend loads [pin_load $iterm] }
    }
    set tile_net [[$tile_head findITerm X] getNet]
    set tile_loads {}
    foreach iterm [$tile_net getITerms] {
        if {[$iterm isInputSignal]} { lappend tile_loads [pin_load $iterm] }
    }
    set spec_file $::out/reset_plan.in.json
    set plan_file $::out/reset_plan.json
    set channel [open $spec_file w]
    puts $channel "\{\"grid\": $::reset_tree_grid, \"inset\": 5.0, \"fanout\": $::reset_tree_fanout,"
    puts $channel " \"leaf_span\": $::reset_tree_leaf_span, \"reach\": $::reset_tree_reach,"
    puts $channel " \"root\": \[[join [inst_center $gate] {, }]\], \"root_name\": \"reset_tree_root\", \"root_master\": [json_string $::reset_tree_trunk],"
    puts $channel " \"heads\": \[null, [json_string [$tile_head getName]/A]\],"
    puts $channel " \"pieces\": \[[join [lmap piece [free_pieces] { string cat "\[" [join $piece {, }] "\]" }] {, }]\],"
    puts $channel " \"trees\": \["
    puts $channel "  \{\"name\": \"reset_tree\", \"leaf\": [json_string $::reset_tree_buffer], \"trunk\": [json_string $::reset_tree_trunk],"
    puts $channel "   \"loads\": \[[join [lmap load $loads { json_load $load }] {, }]\]\},"
    puts $channel "  \{\"name\": \"tile_reset_tree\", \"style\": \"paths\", \"leaf\": [json_string $::reset_tree_buffer], \"trunk\": [json_string $::reset_tree_trunk],"
    puts $channel "   \"loads\": \[[join [lmap load $tile_loads { json_load $load }] {, }]\]\}\]\}"
    close $channel
    exec $::env(FLOW_PYTHON) $::env(FLOW_RESET_PLAN) $spec_file $plan_file
    set channel [open $plan_file]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set lines [split [string trim [read $channel]] \n]
    close $channel

    # The buffers, children first: each takes its loads off the net that they
    # share, which is the release net or the tiles' net
    set made {}
    set figures {}
    foreach line $lines {
        set fields [split $line " "]
        if {[lindex $fields 0] eq "figures"} { set figures [lrange $fields 1 end]; continue }
        if {[lindex $fields 0] ne "buffer" || [llength $fields] < 6} { error "reset: unreadable line of the plan: $line" }
        lassign $fields - name master x y
        set pins {}
        foreach load [lrange $fields 5 end] {
            if {[string index $load 0] eq "#"} {
                lappend pins [lindex $made [string range $load 1 end]]/A
            } else {
                lappend pins $load
            }
        }
        if {$name eq "reset_tree_root"} {
            # The head of the tiles' tree stands beside the release gate
            $tile_head setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $tile_head setPlacementStatus PLACED
        }
        set pin_objects [get_pins $pins]
        if {[llength $pin_objects] != [llength $pins]} { error "reset: the plan names pins that the design lacks: $pins" }
        insert_buffer -load_pins $pin_objects -buffer_cell $master -location [list $x $y] -buffer_name $name -net_name $name
        lappend made [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pin_objects 0]] -filter "direction == output"]]]
    }
    if {![llength $figures]} { error "reset: the plan has no figures line" }
    puts "place: reset trees of [llength $loads] registers and [llength $tile_loads] tile pins: [llength $made] buffers planned and inserted ([join [lmap {key value} $figures { string cat $key = $value }] {, }])"
    return $made
}
