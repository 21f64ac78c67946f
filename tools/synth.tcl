# gatesyn script for one level: reads LEVEL, BUILD, THREADS, RTL_FILES,
# BLACKBOXES, KEEP_MODULES and SDC from the environment
source flow/platform.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# Libraries at the slow corner, LVT first for units and flops
foreach flavour {L R} {
  read_liberty [cell_libs $flavour SS]
}
if {$level eq "rast_top" && [file exists $tile_views/rast_tile_ss.lib]} {
  read_liberty $tile_views/rast_tile_ss.lib
}
read_liberty $sram_lib
set_dont_use [concat $dont_use_cells {SDF* ICG*}]
read_lef -tech $tech_lef
read_lef -library [lindex $cell_lefs 0]
source $platform_dir/setRC.tcl

# Registers stay as written, so the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Kept modules give their cells a path name, which the floorplan finds
if {$::env(KEEP_MODULES) ne ""} {
  set_keep_hierarchy {*}$::env(KEEP_MODULES)
}

foreach module $::env(BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $level {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# The top's feeder sums missed the clock by about 115 ps after its tree at
# the default effort, so the top gets the longer search
set effort [expr {$level eq "rast_top" ? "high" : "medium"}]
synthesize -effort $effort
report_results
report_checks -path_count 5 > $build/synth_timing.rpt
report_cell_usage -flat > $build/synth_usage.rpt
write_netlist -flat -paths $build/synth.v

# Cell count: totals, flops and the share of each flavour
set counts [dict create cells 0 flops 0 L 0 R 0 SL 0 macros 0]
set area 0.0
set fp [open $build/synth_usage.rpt]
while {[gets $fp line] >= 0} {
  if {[regexp {^\s+(\d+)\s+[0-9.]+\s+cells$} $line -> total]} {
    set reported_total $total
  } elseif {[regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> count cell_area cell]} {
    dict incr counts cells $count
    set area [expr {$area + $cell_area}]
    if {[regexp {^(DFF|SDF)} $cell]} {
      dict incr counts flops $count
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour]} {
      dict incr counts $flavour $count
    } else {
      dict incr counts macros $count
    }
  }
}
close $fp
if {![info exists reported_total] || $reported_total != [dict get $counts cells]} {
  error "synth_usage.rpt: cell lines do not add up to the reported total"
}
set cells [dict get $counts cells]
set out [open $build/synth_cells.txt w]
puts $out "level  $level"
puts $out [format "cells  %d" $cells]
puts $out [format "flops  %d" [dict get $counts flops]]
puts $out [format "area_um2  %.1f" $area]
foreach flavour {L R SL} {
  puts $out [format "cells_%s  %d  (%.1f%%)" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}
puts $out [format "macros  %d" [dict get $counts macros]]
close $out
