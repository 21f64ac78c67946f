# Tile ECO settings

set setup_margin 5

# Setup repair leaves this clock gate's enable about 2.6 ps late, at the
# end of the scan_en tree behind a buffer of 32 loads. It takes the input of
# that buffer instead.
set bypass_pins {g_lane[2].u_lane.g_full_gate[1].u_gate.u_icg/SE}
