# rast_top, scan shift (times in ps, loads in fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 20 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its own delays get twice the usual spread.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# scan_en is timed from its port like the other core_clk inputs, to the SE
# pins of the scan flops, the clock gates and the tiles. It is not held at
# 1: a constant 1 on a clock gate's SE pin stops the gate's rising edge in
# OpenSTA. Left free, the gates pass the clock as they do when open, and both
# the D and the SI paths of every scan flop are timed.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Ports on core_clk, half the period outside
set core_inputs [get_ports {splat_valid splat_data[*] splat_first splat_last splat_tile[*] pix_ready scan_en}]
set core_outputs [get_ports {splat_ready pix_valid pix_data[*] pix_first pix_last pix_tile[*]}]
for {set chain 0} {$chain < 64} {incr chain} {
  lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ports on apb_clk, half the period outside
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*] scan_in[64]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[64]}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Resets
# Each reset enters a two-flop synchronizer from a reset tree that is not
# balanced to ours, so it is bounded like an asynchronous input, with no hold
# check.
set_input_delay {*}$core_outside -max 5000 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside -max 5000 [get_ports apb_rst_n]
set_input_delay {*}$apb_outside -min 0 [get_ports apb_rst_n]
set core_reset_sync [get_cells {u_reset.u_core_sync.stage1*}]
set apb_reset_sync [get_cells {u_reset.u_apb_sync.stage1*}]
set_max_delay -ignore_clock_latency 10000 -from [get_ports core_rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync
set_max_delay -ignore_clock_latency 10000 -from [get_ports apb_rst_n] -to $apb_reset_sync
set_false_path -hold -from [get_ports apb_rst_n] -to $apb_reset_sync

# Crossings between apb_clk and core_clk
# The two clocks come from separate pins and stay asynchronous in shift. The
# functional crossings keep their synchronizers and qualified data, so they
# keep the bound of one capture period and no hold check.
set apb_to_core [get_cells {u_regs.u_apb.request* u_regs.u_apb.access_*}]
set core_to_apb [get_cells {u_regs.u_core.acknowledge* u_regs.u_core.response_* u_reset.core_flag*}]
set_max_delay -ignore_clock_latency 10000 -from $apb_to_core -to [get_clocks core_clk]
set_false_path -hold -from $apb_to_core -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 10000 -from $core_to_apb -to [get_clocks apb_clk]
set_false_path -hold -from $core_to_apb -to [get_clocks apb_clk]
