# Placement stage: global placement, scan chains, repair, legal placement
set input $::env(BUILD)/2_pdn.odb
source flow/common.tcl

# Density, layers, chains and guides of the level
set global_placement_args {}
source flow/$level/place.tcl

global_placement -density $place_density {*}$global_placement_args

if {[info exists scan_chain_count]} {
  source flow/scan_stitch.tcl
}
global_placement -density $place_density -incremental -timing_driven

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
puts $fp "level $level, 3_place, corner $corner, ideal clocks"
puts $fp [format "wns %.1f ps" [sta::worst_slack -max]]
puts $fp [format "tns %.1f ps" [sta::total_negative_slack -max]]
puts $fp [format "hold %.1f ps" [sta::worst_slack -min]]
close $fp
report_design_area >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $build/3_place.odb
write_def $build/3_place.def
