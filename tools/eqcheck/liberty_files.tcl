# Liberty files of a level for eqcheck, one a line: every flavour at the slow
# corner, and the SRAM's at the top
source flow/platform.tcl

set level [lindex $argv 0]
foreach flavour {L R SL} {
  foreach lib [cell_libs $flavour SS] {
    puts $lib
  }
}
if {$level eq "rast_top"} {
  puts $sram_lib
}
