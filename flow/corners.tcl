# Session set-up with the slow and fast corners for the stages from the clock
# tree on. The stage sets $input (a checkpoint) and ::clock_tree_built before
# sourcing this file.
source flow/platform.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
# The final report times each corner in a session of its own (TIMING_CORNER),
# because the port budgets take one reference pin for all loaded corners
if {[info exists ::env(TIMING_CORNER)]} {
  set corners [list $::env(TIMING_CORNER)]
} else {
  set corners {SS FF}
}
# The flow's constraints time the scan paths beside the functional ones
if {![info exists sdc_file]} {
  set sdc_file constraints/$level.flow.sdc
}
set_thread_count $::env(THREADS)

define_corners {*}$corners
read_db $input

# Cell libraries of each corner, then the level's macros
foreach corner $corners {
  foreach flavour {L R SL} {
    foreach lib [cell_libs $flavour $corner] {
      read_liberty -corner $corner $lib
    }
  }
  if {$level eq "rast_top"} {
    read_liberty -corner $corner $tile_views/rast_tile_[string tolower $corner].lib
    read_liberty -corner $corner $sram_lib
  }
}

# Wire values; the clock tree is estimated on M5 where it runs
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Port budgets follow the mean clock arrival once the tree stands, so the
# constraints are read on estimated wires and with propagated clocks
if {$::clock_tree_built} {
  estimate_parasitics -placement
}
read_sdc $sdc_file
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SLVT stays out until a level frees it
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]

# Once extracted parasitics are read, the constraints are read again, so
# that port budgets follow the mean clock arrival on the extracted wires, as
# sign-off reads them, and not on the estimate that they were first read on
proc read_constraints_extracted {} {
  global sdc_file
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}
