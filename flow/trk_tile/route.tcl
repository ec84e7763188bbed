# trk_tile antenna repair, fill and detailed route

route_setup
unset_case_analysis [get_ports scan_en]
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
