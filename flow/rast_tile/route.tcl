# Tile routing settings

set_routing_layers -signal M2-M6 -clock M4-M6
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells

# Global routing capacity held back for detailed routing, most on M2 where
# the rails and pin access crowd. With 0.5 on M2, 0.3 on M3 and 0.2 above,
# nine edges stayed over capacity, and with 0.1 above one. One M3 edge in
# lane 6 with 16 nets on 15 tracks stayed through every round of rip-up
# (route run 5), at 38% of M3 in use, so M3 keeps 0.15 back. The flat-lane
# tile at 318 rows kept one M2 edge in lane 2 one track over with a quarter
# of M2 held back, also after 100 rounds (tile route runs 8 and 9), at 32%
# of M2 in use. With 0.2 it routed without overflow and the detailed router
# left no violation (tile route run 10).
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M6 0.05

# More rounds of rip-up before the route is judged, as at the top
set global_route_args {-congestion_iterations 100}

set hold_margin 5
# Setup at global route reads about 20 ps worse than after detailed routing
# and extraction (tile route run 1: -7.4 ps at global route, +11.9 ps final),
# so detailed routing starts from a miss of up to 25 ps.
set route_setup_limit 25
set route_hold_limit 2
set route_args [list -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1]
