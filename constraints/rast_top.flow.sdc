# rast_top, layout flow: functional mode with the scan paths timed too

source constraints/rast_top.func.sdc

# The functional mode holds scan_en low. The flow frees it so that the SI
# paths and the lockup latches get hold repair, but leaves out setup from
# scan_en itself. It is static in functional mode, and its tree reaches the
# tiles' root clock gates, which take their clock a tile's insertion delay
# ahead of the registers. The shift mode times it with its 5 ns budget.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# The apb_clk flops take scan_en only in scan shift, where it is static
# during each shift, so the flow leaves that crossing out.
set_false_path -from [get_ports scan_en] -to [get_clocks apb_clk]

