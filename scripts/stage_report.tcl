# Cell counts and timing of a stage at each loaded corner. Sourced by the
# stages with $report, $stage, $level and $corners.

# Worst slack of a scene over every path group: each clock, and "path
# delay" for the set_max_delay bounds
proc worst_slack_of {scene delay} {
  with_output_to_variable text [list report_checks -scenes $scene -path_delay $delay -format slack_only]
  set worst ""
  set in_table 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^-+$} $line]} {
      set in_table 1
      continue
    }
    if {!$in_table || $line eq ""} {
      continue
    }
    if {![regexp {^\S.*\s(-?[0-9.]+)$} $line -> slack]} {
      error "stage_report: unread line '$line' in the $delay slack at $scene"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "stage_report: no $delay slack at $scene"
  }
  return $worst
}

proc total_negative_slack {delay} {
  with_output_to_variable text [list report_tns -$delay -digits 1]
  if {![regexp {tns \w+ (-?[0-9.]+)} $text -> tns]} {
    error "stage_report: no $delay TNS"
  }
  return $tns
}

# Cells by flavour; fillers are left out and taps counted. Hold repair names
# its buffers hold<N>.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt_cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}

set fp [open $report w]
puts $fp "level $level, $stage, corners [join $corners { and }], propagated clocks, times in ps"
puts $fp [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt_cells [expr {100.0 * $slvt_cells / $cells}]]
puts $fp [format "cell_area_um2 %.1f" $cell_area]
puts $fp [format "hold_buffers %d, %.1f um2 (%.2f%% of cell area)" $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}]]
foreach corner $corners {
  set name [string tolower $corner]
  puts $fp [format "setup_${name}_worst %.1f" [worst_slack_of $corner max]]
  puts $fp [format "hold_${name}_worst %.1f" [worst_slack_of $corner min]]
}
puts $fp [format "setup_tns %.1f" [total_negative_slack max]]
puts $fp [format "hold_tns %.1f" [total_negative_slack min]]
close $fp

report_design_area >> $report
foreach corner $corners {
  foreach delay {max min} {
    report_checks -scenes $corner -path_delay $delay -group_path_count 20 -format end >> $report
  }
}
foreach corner $corners {
  foreach delay {max min} {
    report_checks -scenes $corner -path_delay $delay -group_path_count 3 \
      -fields {slew capacitance fanout} -digits 1 >> $report
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
