# Finishing stage: fillers, extraction, clock tree figures, final layout,
# netlist and parasitics. It starts from the ECO's checkpoint where the
# level has that stage.
set source [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "5_route"}]
set input $::env(BUILD)/$source.odb
set ::clock_tree_built 1
source flow/corners.tcl

# Placement guides served the placer only. Repair cells that joined a
# guide's group ended up outside it, so the final layout drops them.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# Filler cells of the level
source flow/$level/finish.tcl

filler_placement $filler_cells
global_connect
check_placement
source scripts/check_fill.tcl

# The kit has one set of extraction rules, so every corner takes the same
# parasitics. Each loaded corner reads its own file, and TT's serves the views.
# Slack is reported by flow/final_timing.tcl, one corner a session.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $build/6_final_[string tolower $corner].spef
}
foreach corner $corners {
  read_spef -corner $corner $build/6_final_[string tolower $corner].spef
}
read_constraints_extracted

set clock_report $build/6_final_clock.rpt
source scripts/clock_report.tcl

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $filler_cells $build/6_final.v
