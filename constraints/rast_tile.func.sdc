# rast_tile, functional mode. Times in ps, loads in fF.

# Clock
create_clock -name core_clk -period 690 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift is timed in its own mode, so the functional paths alone are timed here
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Term and drain hops: each tile owns half of the period
set hop_inputs [get_ports {term_in_* drain_in_*}]
set hop_outputs [get_ports {term_out_* drain_out_*}]
set_input_delay {*}$outside -max 345 $hop_inputs
set_input_delay {*}$outside -min 10 $hop_inputs
set_output_delay {*}$outside -max 345 $hop_outputs

# The sender keeps 40 ps of clock-to-output, so the receiver holds with
# 30 ps of skew between neighbours
set_output_delay {*}$outside -min -40 $hop_outputs

# Controls, tile number and scan
set control_inputs [get_ports {clk_en core_rst_n tile_id[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -max 345 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 345 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
