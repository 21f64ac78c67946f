# Stand-alone constraints of one mode (MODE) at one corner (CORNER)
source flow/platform.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
set mode $::env(MODE)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# The layout as DEF, which every timer reads
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {$level eq "rast_top"} {
  read_lef $tile_views/rast_tile.lef
  read_lef $sram_lef
}
read_def $build/6_final.def

# Cell libraries, the tile's view and the SRAM
foreach flavour {R L SL} {
  foreach lib [cell_libs $flavour $corner] {
    read_liberty $lib
  }
}
if {$level eq "rast_top"} {
  read_liberty $tile_views/rast_tile_[string tolower $corner].lib
  read_liberty $sram_lib
}

# The committed constraints take their port budgets from the mean clock
# arrival on the routed tree. They are read once, after the corner's
# parasitics, so that write_sdc gives each budget the reference register
# that this corner's tree gives, and the helper they source is not needed
# by the reader of the written file.
read_spef $::env(SPEF)
set ::clock_tree_built 1

# Shift holds scan_en high. Held at 1 on a clock gate's SE pin, the kit's
# gate passes no rising edge in OpenSTA, so a reader with the kit's Liberty
# would see most registers unclocked in shift. The hold moves from the port
# to the scan flops' SE pins and the tiles' scan_en pins, which takes the
# same values, and the gates stay free. scan_en is static in shift, so no
# path from it is timed, as under the port's hold.
set sdc_file constraints/$level.$mode.sdc
if {$mode eq "shift"} {
  set fp [open $sdc_file]
  set lines [split [read $fp] "\n"]
  close $fp
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_case_analysis\s+1\s+\[get_ports scan_en\]}]
  if {[llength $kept] != [llength $lines] - 1} {
    error "$sdc_file holds scan_en in [expr {[llength $lines] - [llength $kept]}] lines, not one"
  }
  set sdc_file $::env(SDC_OUT).in
  set fp [open $sdc_file w]
  puts $fp [join $kept "\n"]
  close $fp
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
  file delete $sdc_file
}

if {$mode eq "shift"} {
  set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  if {[llength $scan_enables] == 0} {
    error "no scan flop to hold in shift"
  }
  set_case_analysis 1 $scan_enables
  set_case_analysis 1 [get_pins u_tile_*/scan_en]
  set_false_path -from [get_ports scan_en]
  puts "shift: scan_en held at [llength $scan_enables] scan flops and 8 tiles"
}

write_sdc -no_timestamp -digits 6 $::env(SDC_OUT)
