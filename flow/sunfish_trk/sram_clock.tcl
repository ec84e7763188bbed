# SRAM clock pins on an earlier branch of the clk tree

# The SRAMs need about 1.1 ns of hold on their inputs at the slow corner, far
# more than a register, so each SRAM is clocked earlier than the registers by
# its worst input hold. The tree first balances the SRAMs with the registers,
# which gives their real clock slew; each clock pin then moves up its own branch
# to the buffer that reaches it that much earlier, through a buffer of its own.
# That buffer is fed by a tap buffer beside the driver of the tapped net, so the
# long wire to the SRAM hangs on the SRAM's own branch: the tree's common nets
# take one short extra load, and the registers and tiles below them keep the
# arrivals that the tree builder balanced.

set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach name {A_CLK B_CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend sram_clock_pins $iterm }
    }
}

set register_mean [register_mean]

# Worst hold of any SRAM input at the slow corner, with the slews of this tree
set sram_inputs {}
foreach iterm $sram_clock_pins {
    lappend sram_inputs {*}[get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "direction == input"]
}
with_output_to_variable text {
    report_checks -path_delay min -scene slow -to $sram_inputs \
        -group_path_count [llength $sram_inputs] -endpoint_path_count 1 -format full -digits 3
}
set worst_hold 0.0
foreach {line value} [regexp -all -inline {(-?[0-9.]+)\s+[-0-9.]+\s+library hold time} $text] {
    set worst_hold [expr {max($worst_hold, $value)}]
}
set sram_offset [expr {$worst_hold + $sram_hold_uncertainty}]
set target [expr {$register_mean - $sram_offset}]
puts [format "sram clock: registers at %.3f ns on average, worst SRAM input hold %.3f ns, offset %.3f ns, target %.3f ns" \
    $register_mean $worst_hold $sram_offset $target]

# The branch of each pin: the nets from its leaf up to the root, each with
# the arrival at its driver
proc sram_branch {iterm} {
    set branch {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        lappend branch [list $net [late_arrival [clock_pin $driver]]]
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $branch
}

# The driver's place of a net of the tree
proc net_driver_location {net} {
    set driver [driver_of $net]
    if {$driver eq ""} { error "clock net [$net getName] has no driver" }
    [$driver getInst] getLocation
}

# Each pin gets a buffer of its own beside it, fed through a tap buffer beside
# the driver of the deepest net of its branch that drives early enough for both
# buffers and their wire
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set taps {}
foreach iterm $sram_clock_pins index [lsearch -all $sram_clock_pins *] {
    set branch [sram_branch $iterm]
    set level 0
    while {$level < [llength $branch] - 1 && [lindex $branch $level 1] + 2 * $sram_clock_buffer_delay > $target} { incr level }

    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    set pin_box [$iterm getBBox]
    $buffer setLocation [$pin_box xCenter] [$pin_box yCenter]
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block sram_clock_net_$index]
    $new_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $new_net
    [$buffer findITerm X] connect $new_net

    set tap [odb::dbInst_create $block $buffer_master sram_clock_tap_$index]
    $tap setLocation {*}[net_driver_location [lindex $branch $level 0]]
    $tap setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block sram_clock_tap_net_$index]
    $tap_net setSigType CLOCK
    [$tap findITerm X] connect $tap_net
    [$buffer findITerm A] connect $tap_net
    [$tap findITerm A] connect [lindex $branch $level 0]
    lappend taps [list $iterm $tap $branch $level]
}
global_connect
detailed_placement

# A pin that still arrives late, for a long wire from its tap, moves up one
# more buffer
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set moved 0
    set next {}
    foreach entry $taps {
        lassign $entry iterm tap branch level
        if {[late_arrival [clock_pin $iterm]] > $target + $sram_offset_tolerance && $level < [llength $branch] - 1} {
            incr level
            [$tap findITerm A] disconnect
            [$tap findITerm A] connect [lindex $branch $level 0]
            $tap setLocation {*}[net_driver_location [lindex $branch $level 0]]
            incr moved
        }
        lappend next [list $iterm $tap $branch $level]
    }
    set taps $next
    if {!$moved} break
    detailed_placement
}
estimate_parasitics -placement

# The offset of each SRAM, reported apart from the registers' own skew
set channel [open $out/cts.sram_clock.rpt w]
puts $channel [format "registers of clk, mean arrival at slow: %.3f ns" $register_mean]
puts $channel [format "worst SRAM input hold at slow: %.3f ns, offset asked: %.3f ns" $worst_hold $sram_offset]
puts $channel "pin arrival_slow_ns offset_ns slew_ns"
foreach iterm $sram_clock_pins {
    set pin [clock_pin $iterm]
    set arrival [late_arrival $pin]
    puts $channel [format "%s %.3f %.3f %.3f" [get_full_name $pin] $arrival [expr {$register_mean - $arrival}] [get_property $pin slew_max]]
}
close $channel
