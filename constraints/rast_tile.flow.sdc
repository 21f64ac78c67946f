# rast_tile, layout flow: functional mode with the scan paths timed too

source constraints/rast_tile.func.sdc

# The functional mode holds scan_en low. The flow frees it so that the SI
# paths get hold repair, and drops its outside delay. It is static in
# functional mode, and the root clock gate takes it about 250 ps ahead of
# the registers, where no repair could meet the functional budget. The shift
# mode times it with its 5 ns budget.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]

# The shift mode gives the hop inputs no minimum delay, against 10 ps in
# functional mode, so hold is repaired to the stricter of the two
set_input_delay {*}$outside -min 0 $hop_inputs

# The top's scan_out ports take the tile's chain ends through long wires, so
# the flow gives the chain ends 145 ps less than the functional budget.
# Sign-off keeps the functional 345 ps.
set_output_delay {*}$outside -max 490 [get_ports {scan_out[*]}]
