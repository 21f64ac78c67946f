# Parasitics of a finished level for the hand-off, from its final DEF
source flow/platform.tcl

set level $::env(LEVEL)
set build $::env(BUILD)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {$level eq "rast_top"} {
  read_lef $tile_views/rast_tile.lef
  read_lef $sram_lef
}
read_def $build/6_final.def

# The kit's LEF gives the cuts no resistance, so each via takes the value
# of the platform's RC settings (kohm there, ohm here). Without it the
# extractor leaves every via out of the wire resistance.
set fp [open $platform_dir/setRC.tcl]
set vias [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $fp]]
close $fp
if {[llength $vias] == 0} {
  error "no via resistance in $platform_dir/setRC.tcl"
}
foreach {line via resistance} $vias {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
}

# The kit has one set of extraction rules, so one file serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
