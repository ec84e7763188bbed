# Clock arrival at every register and macro clock pin, midway between early and
# late as the port budgets count it, one row a pin: pin, kind, clock, ns

proc write_clock_arrivals {file} {
    set channel [open $file w]
    set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13*"]
    set pins [concat [all_registers -clock_pins] [get_pins -quiet -of_objects $macros -filter "direction == input"]]
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match *gcp* $master]} continue
        set kind [expr {[string match RM_IHPSG13* $master] ? "sram" : "register"}]
        if {$kind eq "sram" && ![string match *CLK [get_property $pin lib_pin_name]]} continue
        with_output_to_variable text [list report_arrival -digits 4 $pin]
        foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
            puts $channel "[get_full_name $pin]\t$kind\t$clock\t[format %.4f [expr {($early + $late) / 2}]]"
        }
    }
    close $channel
}

# Clock arrival at every tile's clock pin, where the tiles are leaf cells of
# their Liberty view, so the tile's own tree is left out
proc write_tile_clock_arrivals {file} {
    set channel [open $file w]
    foreach tile [get_cells -quiet -filter "ref_name == trk_tile"] {
        set pin [get_pins [get_full_name $tile]/clk]
        with_output_to_variable text [list report_arrival -digits 4 $pin]
        foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
            puts $channel "[get_full_name $pin]\ttile\t$clock\t[format %.4f [expr {($early + $late) / 2}]]"
        }
    }
    close $channel
}
