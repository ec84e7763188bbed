# sunfish_trk settings, by stage

# Floorplan
set site CoreSite
set tile_master trk_tile
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Pins
set pin_layer_side Metal3
set pin_layer_south Metal2
set pin_side_tracks 12
set pin_south_pitch 9.6

# Macros
set sram_halo 10.0
set tile_halo 5.0
# The global router's gcell (its grid starts at the die's corner), and the most
# of it that an SRAM's pin edge may cover
set route_gcell 7.2
set route_pin_gcell 1.5

# Power grid
set pdn_rail_width 0.44
set pdn_sram_width 2.2
set pdn_sram_pitch 20.0
set pdn_sram_offset 8.0

# Placement
set place_max_slew 0.735
set place_density 0.60
# Pins of a macro that share one tie cell: the library's fanout limit
set macro_tie_fanout 8
set tile_reset_buffer sg13g2_buf_16
set reset_tree_buffer sg13g2_buf_8
set reset_tree_trunk sg13g2_buf_16
set reset_tree_reach 300.0
set reset_tree_fanout 6
set reset_tree_leaf_span 200.0
# Grid of the reset plan's ways through the free rows, in um
set reset_tree_grid 10.0
set place_layers Metal2-Metal5
set scan_chains_clk {{scan_in[12] scan_out[12]} {scan_in[13] scan_out[13]} {scan_in[14] scan_out[14]}}
set scan_chains_ring {{scan_in[15] scan_out[15]}}

# Clock tree
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_max_skew 0.4
set cts_hold_margin 0.03

# Tile clock branches
set tile_clock_root_buffer sg13g2_buf_16
set tile_clock_arm_buffer sg13g2_buf_16
set tile_clock_leaf_buffer sg13g2_buf_8
set tile_clock_tap_buffer sg13g2_buf_16
set tile_clock_feed_buffer sg13g2_buf_16
set tile_clock_mouth_buffer sg13g2_buf_8
set tile_clock_chain_buffer sg13g2_buf_16
set tile_clock_chain_limit 16
set tile_clock_offset 5.0
set tile_clock_tolerance 0.05
set tile_clock_rounds 6
set tile_clock_distance_weight 0.0001
set tile_clock_fanout_limit 8

# SRAM clock branch
set sram_clock_buffer sg13g2_buf_8
set sram_clock_buffer_delay 0.10
set sram_hold_uncertainty 0.05
set sram_offset_tolerance 0.04

# Routing
set route_layers Metal1-Metal5
set route_adjustments {Metal1 0.8 Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set route_hold_margin 0.05
set route_congestion_rounds 100
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Routed ECO
set eco_setup_margin 0.15
set reset_sync_stages {u_reset.u_release.first_stage$_DFF_PN0_ u_reset.u_release.q$_DFF_PN0_}
set reset_sync_delay sg13g2_dlygate4sd3_1
