# Placement stage: global placement, scan chains, repair, legal placement
set input $::env(BUILD)/2_pdn.odb
source flow/common.tcl

# Density, layers, chains and guides of the level
set global_placement_args {}
set timing_placement_args {}
source flow/$level/place.tcl

global_placement -density $place_density {*}$global_placement_args

if {[info exists scan_chain_count]} {
  source flow/scan_stitch.tcl
} elseif {[file exists flow/$level/scan_stitch.tcl]} {
  source flow/$level/scan_stitch.tcl
}
global_placement -density $place_density -incremental -timing_driven {*}$timing_placement_args

# Cells that the level fixed through global placement are legalized with
# the rest from here on
if {[info exists released_after_global]} {
  foreach inst $released_after_global {
    $inst setPlacementStatus PLACED
  }
}

# Repair at the slow corner with wires estimated from the placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# Timing report: summary first, then the worst paths
set report $build/3_place_timing.rpt
set fp [open $report w]
puts $fp "level $level, 3_place, corner $corner, ideal clocks, times in ps"
close $fp
set cells 0
set slvt_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isCore]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt_cells
    }
  }
}
set fp [open $report a]
puts $fp [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt_cells [expr {100.0 * $slvt_cells / $cells}]]
close $fp
report_worst_slack -max -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $build/3_place.odb
write_def $build/3_place.def
