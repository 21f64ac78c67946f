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

read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 6 $::env(SDC_OUT)
