# trk_tile settings with the chain pins on Metal4 and signals routed up to TopMetal1, both against the targets

# Floorplan
set site CoreSite

# Pins
set pin_layer_side Metal4
set pin_layer_south Metal2
set pin_tracks 10
set pin_chains {sample down dump}
set pin_south {scan_out[1] scan_in[1] scan_en clk rst_n scan_in[0] scan_out[0]}
set pin_south_pitch 9.6

# Power grid
set pdn_rail_width 0.44
set pdn_strap_width 2.2
set pdn_strap_pitch 50.4
set pdn_strap_offset 12.0

# Placement
set place_density 0.68
set place_layers Metal2-TopMetal1
set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}

# Routing
set route_layers Metal1-TopMetal1
