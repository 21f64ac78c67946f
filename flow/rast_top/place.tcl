# rast_top placement settings

# The strip and the channels hold about a fifth of the core in rows, so the
# density is set for the cells to spread over the strip.
set place_density 0.55
set_routing_layers -signal M2-M7 -clock M4-M7

# Port buffers
buffer_ports -inputs -outputs
