# sunfish_trk settings that break the floorplan and scan targets

# Floorplan, with the loop SRAM planned in a code column
set tile_master trk_tile
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set plan_loop_column code

# Macros, with a wider keep-out than the layout has
set sram_halo 20.0

# Placement, up to TopMetal1 and with chains 12 and 13 crossed
set place_layers Metal2-TopMetal1
set scan_chains_clk {{scan_in[12] scan_out[13]} {scan_in[13] scan_out[12]} {scan_in[14] scan_out[14]}}
set scan_chains_ring {{scan_in[15] scan_out[15]}}

# Routing
set route_layers Metal1-TopMetal1
