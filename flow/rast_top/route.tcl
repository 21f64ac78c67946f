# rast_top routing settings

set_routing_layers -signal M2-M7 -clock M4-M7
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells

# Capacity held back for detailed routing. With the tile's settings (0.3 on
# M2, 0.2 on M3, 0.05 above) eight edges at the foot of the list buffer's
# pin channels stayed one track over the adjusted capacity on M2 and M6,
# each with tracks still free, while M2 was 13% and M6 23% in use over the
# die. The strip keeps less back.
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0

# With that, one to five edges stay one track over, all in the die's
# south margin under the pin-side corners of the list buffer SRAMs, with
# tracks still free on them. The detailed router left no violation there
# in top route runs 6 and 12, so it starts with up to six such edges and
# its violation count decides.
set route_overflow_limit 6

# More rounds of rip-up before the route is judged. With the default, eight
# or nine edges stayed over by a track in the strip, near the list buffer's
# SRAM pin channels.
set global_route_args {-congestion_iterations 100}

set hold_margin 5

# Global routing read the worst path, a tile's scan_out through its hold
# buffers to the die edge, 41 ps worse than extraction after detailed
# routing (top route run 15: -38.5 ps at global route, +2.5 ps extracted,
# +15.6 ps after the ECO stage), so detailed routing starts from a miss of
# up to 40 ps.
set route_setup_limit 40
set route_hold_limit 2
set route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1]
