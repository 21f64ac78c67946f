# rast_top, functional mode (times in ps, loads in fF)

# Clocks
create_clock -name core_clk -period 690 [get_ports core_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 20 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its own delays get twice the usual spread.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Scan shift is timed in its own mode, so the functional paths alone are timed here.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Splat input
set splat_inputs [get_ports {splat_valid splat_data[*] splat_first splat_last splat_tile[*]}]
set_input_delay {*}$core_outside -max 310 $splat_inputs
set_input_delay {*}$core_outside -min 0 $splat_inputs
set_output_delay {*}$core_outside -max 310 [get_ports splat_ready]
set_output_delay {*}$core_outside -min 0 [get_ports splat_ready]

# Pixel output
set pix_outputs [get_ports {pix_valid pix_data[*] pix_first pix_last pix_tile[*]}]
set_input_delay {*}$core_outside -max 275 [get_ports pix_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pix_ready]
set_output_delay {*}$core_outside -max 275 $pix_outputs
set_output_delay {*}$core_outside -min 0 $pix_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 2500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports, chain 64 on apb_clk and the others on core_clk
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 64} {incr chain} {
  lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 345 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 345 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 2500 [get_ports {scan_in[64]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[64]}]
set_output_delay {*}$apb_outside -max 2500 [get_ports {scan_out[64]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[64]}]

# Resets
# Both resets are synchronous to their clocks outside, but the SoC's reset
# tree is not balanced to our clock tree. Each enters a two-flop synchronizer
# and is bounded like an asynchronous input, with no hold check. The bound
# keeps the clock latency, because the port's outside delay already counts
# from the mean clock arrival and would otherwise take the tree's latency
# from the period.
set_input_delay {*}$core_outside -max 345 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside -max 2500 [get_ports apb_rst_n]
set_input_delay {*}$apb_outside -min 0 [get_ports apb_rst_n]
set core_reset_sync [get_cells {u_reset.u_core_sync.stage1*}]
set apb_reset_sync [get_cells {u_reset.u_apb_sync.stage1*}]
set_max_delay 690 -from [get_ports core_rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync
set_max_delay 5000 -from [get_ports apb_rst_n] -to $apb_reset_sync
set_false_path -hold -from [get_ports apb_rst_n] -to $apb_reset_sync

# Crossings between apb_clk and core_clk
# The APB request, the core's acknowledge and the core-in-reset flag each
# enter a two-flop synchronizer. The held access and the response word are
# read only after the synchronized request or acknowledge, so every crossing
# needs a bound of one capture period and no hold check.
set apb_to_core [get_cells {u_regs.u_apb.request* u_regs.u_apb.access_*}]
set core_to_apb [get_cells {u_regs.u_core.acknowledge* u_regs.u_core.response_* u_reset.core_flag*}]
set_max_delay -ignore_clock_latency 690 -from $apb_to_core -to [get_clocks core_clk]
set_false_path -hold -from $apb_to_core -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 5000 -from $core_to_apb -to [get_clocks apb_clk]
set_false_path -hold -from $core_to_apb -to [get_clocks apb_clk]
