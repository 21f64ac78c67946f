# Routing stage: global route, repair on its wires, detailed route
set input $::env(BUILD)/4_cts.odb
set ::clock_tree_built 1
source flow/corners.tcl

# Layers, capacity and repair settings of the level
set setup_args {}
set hold_args {}
set hold_margin 0
set global_route_args {}
set route_args {}
set route_overflow_limit 0
source flow/$level/route.tcl

# Overflow is read from the congestion table that a verbose global route
# prints, the last figure of its Total line
proc route_globally {congestion_report args} {
  file delete $congestion_report
  with_output_to_variable text [list global_route -verbose -congestion_report_file $congestion_report {*}$args]
  puts $text
  if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow]} {
    error "route: no congestion table from global routing"
  }
  return $overflow
}

set congestion_report $build/5_route_congestion.rpt
set first_overflow [route_globally $congestion_report {*}$global_route_args]
estimate_parasitics -global_routing

set report $build/5_route_global_before.rpt
set stage "5_route, global route before repair"
source scripts/stage_report.tcl

# Repair on the global routes, each step followed by legal placement and
# new routes for the nets it moved
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup {*}$setup_args
repair_timing -hold -hold_margin $hold_margin {*}$hold_args
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement

# A full route again, so that the guides and the overflow count come from
# one route of the repaired netlist
set overflow [route_globally $congestion_report {*}$global_route_args]
estimate_parasitics -global_routing

set report $build/5_route_global.rpt
set stage "5_route, global route"
source scripts/stage_report.tcl

# Detailed routing waits for a route without overflow and for timing
# within the level's limits
set fp [open $build/5_route_global.rpt a]
puts $fp "global route overflow $overflow, first route $first_overflow"
close $fp
if {$overflow > $route_overflow_limit} {
  error "route: global routing left an overflow of $overflow, over the level's limit of $route_overflow_limit"
}
set setup_slack [worst_slack_of SS max]
set hold_slack [worst_slack_of FF min]
if {$setup_slack < -$route_setup_limit || $hold_slack < -$route_hold_limit} {
  error "route: setup $setup_slack ps and hold $hold_slack ps at global route, outside the limits of $route_setup_limit and $route_hold_limit ps"
}

set drc_report $build/5_route_drc.rpt
detailed_route -output_drc $drc_report {*}$route_args

# Violations left by the router, one per marker in its report
if {![file exists $drc_report]} {
  error "route: the router wrote no violation report"
}
set fp [open $drc_report]
set drc_count [regexp -all {violation type} [read $fp]]
close $fp
set fp [open $build/5_route_global.rpt a]
puts $fp "detailed route violations $drc_count"
close $fp
puts "route: $drc_count violations after detailed routing"

write_db $build/5_route.odb
write_def $build/5_route.def
