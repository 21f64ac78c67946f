# Tile floorplan: a 2:1 die sized for 68% utilization, term and drain pins
# stacked for abutment, the root clock gate at the clock pin

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set utilization 0.68
set margin 1.08
set row_height 0.27

# Cell area with every flop counted as its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^DFF([HL])QN(x[0-9]_ASAP7_75t_\w+)$} $master_name -> edge rest]} {
    set master [[ord::get_db] findMaster SDF${edge}$rest]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Die width twice its height and both on the 0.54 um grid, so that the core
# keeps the site grid and tiles abut with their rails in step. With margin m,
# core height h and core width 2h + 2m: h^2 + m h = area / 2.
set core_area [expr {$cell_area / $utilization}]
set core_height [expr {(-$margin + sqrt($margin * $margin + 2.0 * $core_area)) / 2.0}]
set rows [expr {2 * int(round($core_height / (2 * $row_height)))}]
set die_height [expr {$rows * $row_height + 2 * $margin}]

# The top stacks four tiles on a pitch of 8.64 um steps, so the height also
# has to leave a usable channel and keep M4 and M6 tracks off the edges.
# Rows step up, two at a time, to the next height that does.
source flow/tile_pitch.tcl
set edge_tracks [platform_tracks $platform_dir/openRoad/make_tracks.tcl]
set fitted_rows $rows
while {[set problem [tile_height_problem $die_height $edge_tracks]] ne ""} {
  puts [format "floorplan: %d rows (%.2f um) rejected, %s" $rows $die_height $problem]
  incr rows 2
  set die_height [expr {$rows * $row_height + 2 * $margin}]
  if {$rows > $fitted_rows + 40} {
    error "floorplan: no tile height within 40 rows above $fitted_rows suits the top"
  }
}
puts "floorplan: [tile_pitch_report $die_height $edge_tracks]"
set die_width [expr {2 * $die_height}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, die %.2f x %.2f um, %d rows, %.1f%% of the core" \
  $cell_area $die_width $die_height $rows \
  [expr {100.0 * $cell_area / (($die_width - 2 * $margin) * ($die_height - 2 * $margin))}]]

# Pins on M5, four tracks apart
set pin_pitch 0.192
set center [expr {$die_width / 2.0}]

proc bus_bits {names} {
  set bits {}
  foreach name $names {
    set port_names [lsort -dictionary -unique [lmap port [get_ports -quiet [list $name $name\[*\]]] {get_name $port}]]
    if {[llength $port_names] == 0} {
      error "floorplan: no port $name"
    }
    lappend bits {*}$port_names
  }
  return $bits
}

proc place_row {bits x edge} {
  set y [expr {$edge eq "south" ? 0.0 : $::die_height}]
  foreach bit $bits {
    place_pin -pin_name $bit -layer M5 -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $::pin_pitch}]
  }
  return $x
}

# Term bus in the middle, south in and north out at the same X
set term_fields {valid beat last data}
set term_in [bus_bits [lmap field $term_fields {string cat term_in_ $field}]]
set term_out [bus_bits [lmap field $term_fields {string cat term_out_ $field}]]
set term_start [expr {$center - [llength $term_in] * $pin_pitch / 2.0}]
set term_end [place_row $term_in $term_start south]
place_row $term_out $term_start north

# Drain bus east of it, north in and south out at the same X
set drain_fields {valid index data}
set drain_start [expr {$term_end + 2.0}]
set drain_end [place_row [bus_bits [lmap field $drain_fields {string cat drain_out_ $field}]] $drain_start south]
place_row [bus_bits [lmap field $drain_fields {string cat drain_in_ $field}]] $drain_start north

# Clock, controls and half the chains west of the term bus, the clock
# nearest the middle; the other chains east of the drain bus
set west_pins [concat core_clk clk_en core_rst_n [bus_bits {tile_id scan_en}] \
  [lmap k {0 1 2 3} {list scan_in\[$k\] scan_out\[$k\]}]]
set west_pins [join $west_pins]
place_row [lreverse $west_pins] [expr {$term_start - 2.0 - [llength $west_pins] * $pin_pitch}] south
place_row [join [lmap k {4 5 6 7} {list scan_in\[$k\] scan_out\[$k\]}]] [expr {$drain_end + 2.0}] south

# Root clock gate: the ICG on the clock port's own net, fixed at the pin
set clock_net [[$block findBTerm core_clk] getNet]
set root_gates {}
foreach iterm [$clock_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend root_gates [$iterm getInst]
  }
}
if {[llength $root_gates] != 1} {
  error "floorplan: expected one clock gate on core_clk, found [llength $root_gates]"
}
set root_gate [lindex $root_gates 0]

# The root gate drives the whole tree, so it takes a strong SLVT gate. The
# RTL's ICGx1 in RVT took 31 ps of the tile's 256 ps of insertion at SS.
$root_gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set clock_pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set site_width [expr {round(0.054 * $dbu)}]
set gate_x [expr {[$clock_pin_box xMin] / $site_width * $site_width}]
$root_gate setLocation $gate_x [expr {round($margin * $dbu)}]
$root_gate setPlacementStatus FIRM
puts "floorplan: root clock gate [$root_gate getName] at the clock pin"
