# Abstract and timing views of a level, one corner (CORNER) a session
set build $::env(BUILD)
set level $::env(LEVEL)
set view_source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final"}]
file mkdir $build/views

# The timing model would count the driving cell of the clock port into
# every arc, so the views are written from a copy without set_driving_cell.
# The copy also leaves scan_en free, so that the views keep the scan ports'
# arcs for the top's shift mode.
set fp [open constraints/$level.func.sdc]
set lines [split [read $fp] "\n"]
close $fp
set sdc_file $build/views/$level.views.sdc
set fp [open $sdc_file w]
puts $fp [join [lsearch -all -inline -not -regexp $lines \
  {^\s*(set_driving_cell\s|set_case_analysis\s+0\s+\[get_ports scan_en\])}] "\n"]
close $fp

set input $build/$view_source.odb
source flow/common.tcl
set corner_name [string tolower $corner]

# A finished layout is timed on its extracted wires and its built tree, and
# the constraints are read again so that port budgets follow the tree
if {$view_source eq "6_final"} {
  read_spef [string map [list % $corner_name] $::env(VIEW_SPEF)]
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner_name -cell_name $level \
  $build/views/${level}_$corner_name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
