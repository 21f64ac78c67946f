# Session set-up for every router stage. The stage sets $input (netlist or a
# checkpoint) before sourcing this file, and may set $sdc_file.
source flow/platform.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {![info exists sdc_file]} {
  set sdc_file constraints/$level.func.sdc
}
set_thread_count $::env(THREADS)

# Macros of the level
set macro_lefs {}
set macro_libs {}
if {$level eq "rast_top"} {
  lappend macro_lefs $tile_views/rast_tile.lef $sram_lef
  lappend macro_libs $tile_views/rast_tile_[string tolower $corner].lib $sram_lib
}

# Physical views or the previous checkpoint
if {$input eq "netlist"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
} else {
  read_db $input
}

# Timing libraries; the SRAM's comes last because it counts in ns
foreach flavour {L R SL} {
  foreach lib [cell_libs $flavour $corner] {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

if {$input eq "netlist"} {
  read_verilog $build/synth.v
  link_design $level
}

read_sdc $sdc_file
if {[file exists tools/hooks/repair.tcl]} {
  source tools/hooks/repair.tcl
}

# Wire values; the clock tree is estimated on M5 where it will run
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# SLVT stays out until a level frees it
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]
