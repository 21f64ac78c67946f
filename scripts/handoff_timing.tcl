# Slack of every endpoint of rast_top from the hand-off set alone, one mode
# (MODE) and one corner (CORNER) a session
set handoff $::env(HANDOFF)
set mode $::env(MODE)
set corner $::env(CORNER)
set corner_name [string tolower $corner]
source flow/platform.tcl

# Kit cells; the tile and the SRAM come from the set
foreach flavour {R L SL} {
  foreach lib [cell_libs $flavour $corner] {
    read_liberty $lib
  }
}
read_liberty $handoff/rast_tile/rast_tile_$corner_name.lib
read_liberty $handoff/rast_top/fakeram_256x128.lib

# The top with its tiles as macros, as sign-off times it
read_verilog $handoff/rast_top/rast_top_only.v
link_design rast_top
read_spef $handoff/rast_top/rast_top_$corner_name.spef
read_sdc $handoff/rast_top/rast_top.$mode.$corner_name.sdc

# Analysis settings of sign-off
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# One line an endpoint, with the start of its worst path
set out [open $::env(SLACKS) w]
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    set pin [$end pin]
    set start [sta::get_full_name [get_property $end startpoint]]
    puts $out [join [list $side [$end check_role] [$pin is_top_level_port] \
      [format %.4f [expr {[$end slack] * 1e12}]] [sta::get_full_name $pin] $start] \t]
  }
}
close $out
puts "wrote $::env(SLACKS)"
