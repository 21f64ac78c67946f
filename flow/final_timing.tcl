# Final timing of one corner (TIMING_CORNER) on the finished layout
set input $::env(BUILD)/6_final.odb
set ::clock_tree_built 1
source flow/corners.tcl

# Port budgets follow this corner's mean clock arrival alone, as in sign-off
set corner_name [string tolower $::env(TIMING_CORNER)]
read_spef $build/6_final_$corner_name.spef
read_constraints_extracted

set report $build/6_final_timing_$corner_name.rpt
set stage 6_final
source scripts/stage_report.tcl
