# Clock tree stage: the tree below the root gate, then setup and hold repair
# with the slow and fast corners loaded
set input $::env(BUILD)/3_place.odb
set ::clock_tree_built 0
source flow/corners.tcl

# Tree and repair settings of the level
set tree_args {}
set setup_args {}
set hold_args {}
set hold_margin 0
set port_buffers {-inputs}
source flow/$level/cts.tcl
if {[file exists tools/hooks/cts.tcl]} {
  source tools/hooks/cts.tcl
}

# Each port gets a buffer of its own at its pin, so that no port meets
# logic directly
if {[llength $port_buffers]} {
  buffer_ports {*}$port_buffers
  detailed_placement
}

# Tree, with the level's own steps before and after it
estimate_parasitics -placement
if {[file exists flow/$level/tree_before.tcl]} {
  source flow/$level/tree_before.tcl
}
clock_tree_synthesis {*}$tree_args
if {[file exists flow/$level/tree_after.tcl]} {
  source flow/$level/tree_after.tcl
}
if {[file exists tools/hooks/tree_after.tcl]} {
  source tools/hooks/tree_after.tcl
}
detailed_placement

# Port budgets follow the tree from here on
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup first, then hold
repair_timing -setup {*}$setup_args
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin {*}$hold_args
detailed_placement
check_placement
estimate_parasitics -placement

set report $build/4_cts_timing.rpt
set stage 4_cts
source scripts/stage_report.tcl
set clock_report $build/4_cts_clock.rpt
source scripts/clock_report.tcl

write_db $build/4_cts.odb
write_def $build/4_cts.def
write_sdc $build/4_cts.sdc
