# Worst slack at each port of rast_top, timed either on the routed top
# (SIDE=routed) or on its own Liberty model in a wrapper (SIDE=model), both
# from the hand-off set and under the same port constraints
set handoff $::env(HANDOFF)
set side $::env(SIDE)
set corner $::env(CORNER)
set corner_name [string tolower $corner]
set top_dir $handoff/rast_top
source flow/platform.tcl

# Port constraints of the functional mode. The references to registers
# inside the top are dropped, so that every budget counts from the clock
# port as it must for the model, and only clocks, derates, port delays and
# loads are kept. The model was written without driving cells and with
# scan_en free, so those lines go too.
set fp [open $top_dir/rast_top.func.$corner_name.sdc]
set port_constraints {}
foreach line [split [read $fp] "\n"] {
  if {![regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_timing_derate|set_input_delay|set_output_delay|set_load) } $line]} {
    continue
  }
  if {[regexp {get_(cells|pins|lib_cells|nets)} [regsub {\s-reference_pin \[get_pins \{[^\}]*\}\]} $line ""]]} {
    continue
  }
  lappend port_constraints [regsub {\s-reference_pin \[get_pins \{[^\}]*\}\]} $line ""]
}
close $fp
if {[llength $port_constraints] < 100} {
  puts "FAIL macro_timing_$side\_$corner_name: only [llength $port_constraints] port constraints read"
  exit 1
}

if {$side eq "routed"} {
  foreach flavour {R L SL} {
    foreach lib [cell_libs $flavour $corner] {
      read_liberty $lib
    }
  }
  read_liberty $handoff/rast_tile/rast_tile_$corner_name.lib
  read_liberty $top_dir/fakeram_256x128.lib
  read_verilog $top_dir/rast_top_only.v
  link_design rast_top
  read_spef $top_dir/rast_top_$corner_name.spef
} else {
  read_liberty $top_dir/rast_top_$corner_name.lib

  # Wrapper with the top's ports, taken from the netlist's declarations
  set fp [open $top_dir/rast_top_only.v]
  set header [read $fp 200000]
  close $fp
  set declarations [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $header]
  set names {}
  set body {}
  set connections {}
  foreach {whole direction range name} $declarations {
    lappend names $name
    lappend body "  $direction $range $name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper $::env(OUT_DIR)/rast_top_macro_check.v
  set fp [open $wrapper w]
  puts $fp "module rast_top_macro_check ([join $names {, }]);"
  puts $fp [join $body "\n"]
  puts $fp "  rast_top u_macro ([join $connections {, }]);"
  puts $fp "endmodule"
  close $fp
  read_verilog $wrapper
  link_design rast_top_macro_check
}

foreach line $port_constraints {
  eval $line
}

# Worst path from each input and to each output
set out [open $::env(SLACKS) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in {core_clk apb_clk}} {
    continue
  }
  foreach path_side {max min} {
    if {$direction eq "input"} {
      set ends [sta::find_timing_paths -from $port -path_delay $path_side -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [sta::find_timing_paths -to $port -path_delay $path_side -group_path_count 1 -endpoint_path_count 1]
    }
    foreach end $ends {
      set pin [$end pin]
      puts $out [join [list $path_side [$end check_role] [$pin is_top_level_port] \
        [format %.4f [expr {[$end slack] * 1e12}]] [sta::get_full_name $pin] \
        [sta::get_full_name [get_property $end startpoint]]] \t]
    }
  }
}
close $out
puts "wrote $::env(SLACKS)"
