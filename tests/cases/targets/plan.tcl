set plan_tile_utilization 0.62
set plan_neighbour_skew 0.10
