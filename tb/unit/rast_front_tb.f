rtl/rast_pkg.sv
rtl/rast_clock_gate.sv
rtl/rast_sram_256x128.sv
tb/models/fakeram_256x128.sv
tb/unit/ICGx1_ASAP7_75t_R.sv
rtl/rast_splat_input.sv
rtl/rast_list_buffer.sv
rtl/rast_weight.sv
rtl/rast_term_decode.sv
rtl/rast_term_lanes.sv
rtl/rast_feeder.sv
rtl/rast_front.sv
tb/unit/rast_front_tb.sv
