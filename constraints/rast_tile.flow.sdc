# rast_tile, layout flow: functional mode with the scan paths timed too

source constraints/rast_tile.func.sdc

# scan_en is static in functional mode and moves only between shift and
# capture at 100 MHz, where the shift constraints give it 5 ns. The flow
# keeps it free so that the SI paths get hold repair, and drops its outside
# delay, because the root clock gate takes scan_en about 250 ps ahead of the
# registers and no repair could meet the functional budget there.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
