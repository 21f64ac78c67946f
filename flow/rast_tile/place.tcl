# Tile placement settings

set place_density 0.74
set_routing_layers -signal M2-M6 -clock M4-M6
set scan_chain_count 8
