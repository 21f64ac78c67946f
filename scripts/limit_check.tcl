# Slew, capacitance and fanout limit violators of a saved layout, in OpenROAD
source flow/platform.tcl

set level $::env(LEVEL)
set def_file $::env(DEF)
set out $::env(OUT)
set_thread_count $::env(THREADS)

# Physical views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {$level eq "rast_top"} {
  read_lef $::env(TILE_VIEWS)/rast_tile.lef
  read_lef $sram_lef
}

# Slow corner; the SRAM comes last because it counts in ns
foreach flavour {L R SL} {
  foreach lib [cell_libs $flavour SS] {
    read_liberty $lib
  }
}
if {$level eq "rast_top"} {
  read_liberty $::env(TILE_VIEWS)/rast_tile_ss.lib
  read_liberty $sram_lib
}

read_def $def_file
read_sdc constraints/$level.flow.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Wires from the placement, or from a global route when asked
if {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)} {
  set_routing_layers -signal M2-[expr {$level eq "rast_top" ? "M7" : "M6"}]
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $out.rpt
report_check_types -max_slew -max_capacitance -max_count 3000 -digits 1 > $out.worst.rpt
write_verilog $out.v
