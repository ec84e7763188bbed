# Holds a placed level and its flow settings to the floorplan and scan targets.
# Run in openroad with CHECK_LEVEL, CHECK_DEF, CHECK_SETUP and, for a one-line
# verdict, CHECK_RESULT; exits 1 on a miss.

set level $::env(CHECK_LEVEL)
source flow/plan.tcl
source $::env(CHECK_SETUP)

read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set checked 0
set missed {}

proc um {value} { expr {double($value) / $::dbu} }

proc expect {condition text} {
    incr ::checked
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass  $text"
    } else {
        puts "MISS  $text"
        lappend ::missed $text
    }
}

proc port_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]] }
    }
    return {}
}

proc edge_of {name} {
    lassign [port_box $name] x1 y1 x2 y2 layer
    if {$x1 eq ""} { return none }
    if {$x1 <= [$::die xMin]} { return west }
    if {$x2 >= [$::die xMax]} { return east }
    if {$y1 <= [$::die yMin]} { return south }
    if {$y2 >= [$::die yMax]} { return north }
    return inside
}

proc signal_ports {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    lsort -dictionary $names
}

# Repair buffers with delay cells too
proc is_buffer {master} {
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

# Ports that a net reaches through the buffers and inverters that repair put
# in: back to the driving port for an input, on to the loads' ports for an output
proc ports_through_repair {net backward} {
    set ports {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] && [dict size $seen] < 256} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_buffer $master]} {
                set output X
            } elseif {[string match sg13g2_inv_* $master]} {
                set output Y
            } else {
                continue
            }
            if {$backward && [$iterm isOutputSignal]} { lappend queue [[$inst findITerm A] getNet] }
            if {!$backward && [$iterm isInputSignal]} { lappend queue [[$inst findITerm $output] getNet] }
        }
    }
    lsort -unique $ports
}

# Routing layers
set tech [ord::get_db_tech]
set top_level [[$tech findLayer Metal5] getRoutingLevel]
foreach {setting layers} [list place_layers $place_layers route_layers $route_layers] {
    set high [$tech findLayer [lindex [split $layers -] end]]
    expect {$high ne "NULL" && [$high getRoutingLevel] <= $top_level} "signal $setting end at or below Metal5 ($layers)"
}
set above {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [port_box [$bterm getName]] x1 y1 x2 y2 layer
    if {$layer ne "" && [[$tech findLayer $layer] getRoutingLevel] > $top_level} { lappend above [$bterm getName] }
}
expect {[llength $above] == 0} "no signal pin above Metal5 ([llength $above] found)"

# Signal wires, in a routed DEF only
set routed 0
set high_nets {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    incr routed
    $decoder begin [$net getWire]
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend high_nets [$net getName]; break }
    }
}
if {$routed} {
    expect {[llength $high_nets] == 0} "no signal wire above Metal5 ([llength $high_nets] of $routed routed nets)"
} else {
    puts "      no signal net is routed in this DEF, so only the settings and pins hold the layers"
}

# Utilization of the placed cells, fill aside
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

if {$level eq "trk_tile"} {
    set utilization [expr {$cell_area / $core_area}]
    expect {abs($plan_tile_utilization - 0.58) < 1e-6} "planned tile utilization is 58% ($plan_tile_utilization)"
    expect {$utilization >= 0.57 && $utilization <= 0.65} \
        "placed utilization [format %.1f [expr {100 * $utilization}]]% lies from 57% (the plan, scan included) to 65% (after repair)"

    # Chains west to east at matching offsets on Metal3
    expect {$pin_layer_side eq "Metal3"} "chain pins are set on Metal3 ($pin_layer_side)"
    foreach chain {sample down dump} {
        set inputs [signal_ports ${chain}_in*]
        set outputs [signal_ports ${chain}_out*]
        set wrong 0
        foreach in_pin $inputs out_pin $outputs {
            lassign [port_box $in_pin] ix1 iy1 ix2 iy2 ilayer
            lassign [port_box $out_pin] ox1 oy1 ox2 oy2 olayer
            if {[edge_of $in_pin] ne "west" || [edge_of $out_pin] ne "east" || $iy1 != $oy1 || $iy2 != $oy2 || $ilayer ne "Metal3" || $olayer ne "Metal3"} { incr wrong }
        }
        expect {[llength $inputs] > 0 && [llength $inputs] == [llength $outputs] && $wrong == 0} \
            "${chain}_in on the west and ${chain}_out on the east at matching offsets on Metal3 ([llength $inputs] bits, $wrong wrong)"
    }
    foreach port [concat clk rst_n scan_en [signal_ports scan_in*] [signal_ports scan_out*]] {
        expect {[edge_of $port] eq "south"} "$port on the south edge"
    }
    set chain_ports $scan_chains
} else {
    # Tiles in two rows of three, channels of at most 30 um, margins of about 110 um
    set tiles {}
    set srams {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {$name eq $tile_master} { lappend tiles $inst }
        if {$name in $sram_masters} { lappend srams $inst }
    }
    expect {[llength $tiles] == 6} "six tiles ([llength $tiles])"
    set xs [lsort -unique -integer [lmap inst $tiles { [$inst getBBox] xMin }]]
    set ys [lsort -unique -integer [lmap inst $tiles { [$inst getBBox] yMin }]]
    expect {[llength $xs] == 3 && [llength $ys] == 2} "tiles in two rows of three"
    set gaps {}
    foreach inst $tiles {
        set box [$inst getBBox]
        set east {}
        set north {}
        foreach other $tiles {
            set next [$other getBBox]
            if {[$next xMin] > [$box xMax] && [$next yMin] == [$box yMin]} { lappend east [um [expr {[$next xMin] - [$box xMax]}]] }
            if {[$next yMin] > [$box yMax] && [$next xMin] == [$box xMin]} { lappend north [um [expr {[$next yMin] - [$box yMax]}]] }
        }
        if {[llength $east]} { lappend gaps [tcl::mathfunc::min {*}$east] }
        if {[llength $north]} { lappend gaps [tcl::mathfunc::min {*}$north] }
    }
    set channel [tcl::mathfunc::max {*}$gaps]
    expect {$channel <= 30.0} "channels between neighbouring tiles at most 30 um (widest [format %.2f $channel] um)"
    set west_margin [um [expr {[lindex $xs 0] - [$core xMin]}]]
    set east_margin [um [expr {[$core xMax] - [lindex $xs end] - [[[lindex $tiles 0] getMaster] getWidth]}]]
    expect {$west_margin >= 90 && $west_margin <= 150 && $east_margin >= 90 && $east_margin <= 150} \
        "west and east margins of about 110 um ([format %.1f $west_margin], [format %.1f $east_margin])"
    set ratio [expr {double([$die dx]) / [$die dy]}]
    expect {abs($ratio - 2.0) < 0.01} "outline of 2:1 ([format %.3f $ratio])"

    # Mirroring about x keeps west pins west: the upper row is mirrored so that
    # its clock, reset and scan pins face the north strip
    set turned {}
    foreach inst $tiles {
        set orientation [expr {[[$inst getBBox] yMin] == [lindex $ys 0] ? "R0" : "MX"}]
        if {[$inst getOrient] ne $orientation} { lappend turned "[$inst getName] [$inst getOrient]" }
    }
    expect {[llength $turned] == 0} "lower row of tiles at R0, upper row at MX ([llength $turned] otherwise[expr {[llength $turned] ? ": [join $turned {, }]" : ""}])"

    # SRAM band south of the tile rows, in four columns
    set band_top [tcl::mathfunc::max {*}[lmap inst $srams { [$inst getBBox] yMax }]]
    expect {[llength $srams] == 9 && $band_top < [lindex $ys 0]} \
        "nine SRAMs in the band under the tile rows (band top at [format %.2f [um $band_top]] um, lower row at [format %.2f [um [lindex $ys 0]]] um)"
    set columns {}
    set right -1
    foreach entry [lsort -integer -index 0 [lmap inst $srams { list [[$inst getBBox] xMin] $inst }]] {
        set box [[lindex $entry 1] getBBox]
        if {[$box xMin] >= $right} { lappend columns {} }
        lset columns end [linsert [lindex $columns end] end [lindex $entry 1]]
        set right [expr {max($right, [$box xMax])}]
    }
    set columns [lmap column $columns { lmap entry [lsort -integer -index 0 [lmap inst $column { list [[$inst getBBox] yMin] $inst }]] { lindex $entry 1 } }]
    proc sram_role {inst} {
        if {[string match *feeder* [$inst getName]]} { return code }
        if {[string match *engine* [$inst getName]]} { return loop }
        if {[[$inst getMaster] getName] eq [lindex $::sram_masters 1]} { return measurement }
        return other
    }
    set roles [lmap column $columns { join [lmap inst $column { sram_role $inst }] / }]
    if {$plan_loop_column eq "east"} {
        set planned {code/code code/code code/code measurement/loop/measurement}
    } else {
        set planned {code/code code/code code/loop/code measurement/measurement}
    }
    expect {$roles eq $planned} "SRAM columns west to east, each from the south, as planned with the loop SRAM in the $plan_loop_column column ([join $roles {, }])"

    # Keep-outs: the tile array, every SRAM with its halo, and the channel
    # between the stacked column's middle SRAM and the SRAM above it
    set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
    proc covered {x1 y1 x2 y2} {
        foreach box $::blockages {
            if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} { return 1 }
        }
        return 0
    }
    set array_x1 [tcl::mathfunc::min {*}[lmap inst $tiles { [$inst getBBox] xMin }]]
    set array_y1 [tcl::mathfunc::min {*}[lmap inst $tiles { [$inst getBBox] yMin }]]
    set array_x2 [tcl::mathfunc::max {*}[lmap inst $tiles { [$inst getBBox] xMax }]]
    set array_y2 [tcl::mathfunc::max {*}[lmap inst $tiles { [$inst getBBox] yMax }]]
    expect {[covered $array_x1 $array_y1 $array_x2 $array_y2]} "a keep-out covers the tiles and the channels between them"
    set halo [expr {round($sram_halo * $dbu)}]
    set bare 0
    foreach inst $srams {
        set box [$inst getBBox]
        if {![covered [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]} { incr bare }
    }
    expect {[llength $srams] == 9 && $bare == 0} "nine SRAMs, each with a keep-out of $sram_halo um round it ($bare without)"
    set stacked {}
    foreach column $columns { if {[llength $column] == 3} { set stacked $column } }
    if {[llength $stacked] == 3} {
        set lower [[lindex $stacked 1] getBBox]
        set upper [[lindex $stacked 2] getBBox]
        set gap [um [expr {[$upper yMin] - [$lower yMax]}]]
        set filled [covered [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
    } else {
        set gap 0.0
        set filled 0
    }
    expect {$filled && $gap >= 39.99} "a keep-out fills the channel of at least 40 um under the stacked column's north SRAM ([format %.2f $gap] um, [expr {$filled ? "kept out" : "open"}])"

    # SRAM pins: the lowest SRAM of a column faces north onto its strip, and every
    # SRAM above faces south, onto the strip or across the stacked column's channel
    set wrong 0
    foreach column $columns {
        foreach inst $column {
            set box [$inst getBBox]
            set sum 0
            set count 0
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
                set pin [$iterm getBBox]
                incr sum [expr {([$pin yMin] + [$pin yMax]) / 2}]
                incr count
            }
            set pins_north [expr {$count && $sum / $count > ([$box yMin] + [$box yMax]) / 2}]
            if {$pins_north != ($inst eq [lindex $column 0])} {
                incr wrong
                puts "      [$inst getName] [$inst getOrient] has its pins on its [expr {$pins_north ? "north" : "south"}] edge"
            }
        }
    }
    expect {$wrong == 0} "SRAM pins on the north edge of each column's lowest SRAM and on the south edge of every SRAM above it ($wrong otherwise)"

    # Port sides
    set sides {}
    foreach port [signal_ports sample_*] { dict set sides $port west }
    foreach port [signal_ports meas_*] { dict set sides $port east }
    foreach port [concat clk rst_n test_mode [signal_ports ring_*] [signal_ports scan_*]] { dict set sides $port south }
    dict for {port side} $sides { expect {[edge_of $port] eq $side} "$port on the $side edge" }
    set unsided {}
    foreach port [signal_ports *] { if {![dict exists $sides $port]} { lappend unsided $port } }
    expect {[llength $unsided] == 0} "every signal port has its edge ([llength $unsided] without[expr {[llength $unsided] ? ": [join $unsided {, }]" : ""}])"
    set chain_ports [concat $scan_chains_clk $scan_chains_ring]

    # Chains 0 to 11 pass through the tiles, two a tile, each tile scan pin on
    # its own port of those chains
    set through {}
    foreach inst $tiles {
        foreach pin {scan_in[0] scan_in[1] scan_out[0] scan_out[1]} {
            set direction [lindex [split $pin {[}] 0]
            set ports [ports_through_repair [[$inst findITerm $pin] getNet] [expr {$direction eq "scan_in"}]]
            if {[llength $ports] == 1 && [regexp "^${direction}\\\[(\\d+)\\\]\$" [lindex $ports 0] -> index] && $index < 12} {
                lappend through [lindex $ports 0]
            } else {
                puts "      [$inst getName]/$pin reaches [expr {[llength $ports] ? [join $ports {, }] : "no port"}] through buffers and inverters"
            }
        }
    }
    set through [lsort -unique $through]
    expect {[llength $through] == 24} "chains 0 to 11 run from their scan ports through the tiles ([llength $through] of 24 tile scan pins on a port of their own)"
}

# Scan chains: each from its scan input through scan flops to its scan output, in
# one clock domain, not ending on a synchronizer's first stage
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach pin {CLK A} {
                    set input [[$iterm getInst] findITerm $pin]
                    if {$input ne "NULL"} { set next [$input getNet]; break }
                }
            }
        }
        set net $next
    }
    return ""
}

proc feeds_one_flop {inst} {
    set net [[$inst findITerm Q] getNet]
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"}
}

# Next scan flop (or the output port) behind a net, through the buffers and
# inverters that repair may have put in
proc next_in_chain {net out_port} {
    set queue [list $net]
    set seen {}
    set port {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] { if {[$bterm getName] eq $out_port} { set port [list port $out_port] } }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop $inst] }
            set master [[$inst getMaster] getName]
            if {[is_buffer $master]} { lappend queue [[$inst findITerm X] getNet] }
            if {[string match sg13g2_inv_* $master]} { lappend queue [[$inst findITerm Y] getNet] }
        }
    }
    return $port
}

set stitched 0
foreach pair $chain_ports {
    lassign $pair in_port out_port
    set net [[$block findBTerm $in_port] getNet]
    set length 0
    set roots {}
    set last ""
    set ends_at_port 0
    while {$length < 100000} {
        lassign [next_in_chain $net $out_port] kind found
        if {$kind eq "port"} { set ends_at_port 1; break }
        if {$kind ne "flop"} break
        lappend roots [clock_root $found]
        set last $found
        incr length
        set net [[$found findITerm Q] getNet]
    }
    set domains [lsort -unique $roots]
    if {!$ends_at_port && $last ne ""} {
        puts "      chain ends at [$last getName], whose output reaches:"
        foreach iterm [[[$last findITerm Q] getNet] getITerms] {
            puts "        [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName])"
        }
    }
    expect {$length > 0 && $ends_at_port && [llength $domains] == 1 && ![feeds_one_flop $last]} \
        "chain $in_port to $out_port: $length flops, clock [join $domains {, }], [expr {$ends_at_port ? {reaches its output} : {does not reach its output}}]"
    if {$length > 0 && $ends_at_port} { incr stitched }
}
set expected [expr {$level eq "trk_tile" ? 2 : 4}]
expect {$stitched == $expected && [llength $chain_ports] == $expected} "$expected chains stitched by the flow ($stitched)"

# Verdict
set def_name [file tail $::env(CHECK_DEF)]
if {[llength $missed]} {
    set verdict "FAIL floorplan | $level $def_name: [llength $missed] of $checked items missed | [join $missed { | }]"
} else {
    set verdict "PASS floorplan | $level $def_name: all $checked items met"
}
if {[info exists ::env(CHECK_RESULT)]} {
    set result [open $::env(CHECK_RESULT) w]
    puts $result $verdict
    close $result
}
if {[llength $missed]} {
    puts "check_floorplan: [llength $missed] targets missed"
    exit 1
}
puts "check_floorplan: every target met"
