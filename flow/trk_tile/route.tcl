# trk_tile antenna repair, fill and detailed route

route_setup
unset_case_analysis [get_ports scan_en]

# The tile's input pins take the top's wires, whose drivers the tile's own
# antenna check cannot see, so a long wire from a pin to its first gate
# passes here and can break the antenna rule in the assembled block: a
# stricter reading of the kit's antenna deck found the hold-delay cells of
# west inputs 90 to 105 um from their pins at ratios of 389 and 511 (R22).
# Each input but the clock gets a diode beside its pin.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set pin_diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk" || [$bterm getNet] eq "NULL"} continue
    set box [$bterm getBBox]
    set diode [odb::dbInst_create $block $diode_master pin_diode_$pin_diodes]
    $diode setLocation [$box xCenter] [$box yCenter]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$bterm getNet]
    incr pin_diodes
}
detailed_placement
puts "route: $pin_diodes diodes beside the input pins"
global_route

# Diodes on the global routes, then fill cells in every gap before the
# detailed route, which is clean that way
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $out/route.drc.rpt

# Diodes that the router adds take the place of fill cells
check_placement -verbose
