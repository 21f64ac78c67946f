# rast_top: two columns of tiles above a strip of SRAMs and logic

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Macros by query
set tiles {}
set list_srams {}
set resolve_srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "rast_tile"} {
    dict set tiles $name $inst
  } elseif {$master eq "fakeram_256x128" && [string match u_front* $name]} {
    lappend list_srams $name
  } elseif {$master eq "fakeram_256x128" && [string match u_back* $name]} {
    lappend resolve_srams $name
  }
}
set list_srams [lsort -dictionary $list_srams]
set resolve_srams [lsort -dictionary $resolve_srams]
foreach {count found what} [list 8 [dict size $tiles] tiles 8 [llength $list_srams] "list buffer SRAMs" \
                              2 [llength $resolve_srams] "resolve SRAMs"] {
  if {$count != $found} {
    error "rast_top floorplan: expected $count $what, found $found"
  }
}

lassign [master_size [dict get $tiles u_tile_w0]] tile_width tile_height
lassign [master_size [$block findInst [lindex $list_srams 0]]] sram_width sram_height

# Grid steps: rows, and the common step of sites and M5 tracks
set row_height 0.27
set column_step 0.432

# Sizes in um
# The core edge sits on a multiple of 2.16 um, where rows, sites and the M4
# and M5 tracks all start, so that flush macros have their pins on track.
set margin 2.16

# Tile rows on the pitch of the tile height. A height that leaves no room in
# the channel, or a track just outside a tile edge, stops the floorplan.
source flow/tile_pitch.tcl
set edge_tracks [platform_tracks $platform_dir/openRoad/make_tracks.tcl]
set problem [tile_height_problem $tile_height $edge_tracks]
puts "rast_top floorplan: [tile_pitch_report $tile_height $edge_tracks]"
if {$problem ne ""} {
  error "rast_top floorplan: the tile height of $tile_height um does not fit the tile rows: $problem"
}
set tile_pitch [tile_row_pitch $tile_height]
set channel [expr {$tile_pitch - $tile_height}]
set north_band [snap 5.4 $row_height]
# Each SRAM pair faces across a pin channel. At 20 um, global routing kept
# 74 edges over capacity at the foot of a list buffer channel (top route
# run 5), where about 560 pins and their hold buffers leave northwards.
set pin_channel [snap 30 $column_step]
set halo $tile_halo

# Strip height
# At least 120 um, and tall enough that the cells of the netlist fill no more
# than 45% of the strip's rows, which leaves room for the clock tree, hold
# buffers and timing repair.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set core_width [snap_down [expr {2 * $tile_width + 10}] $column_step]
set sram_footprint [expr {10 * ($sram_width + $halo) * ($sram_height + $halo)}]
set strip_height [snap_up [expr {max(120.0, ($cell_area / 0.45 + $sram_footprint) / $core_width)}] $row_height]

# Die and core
set strip_height [expr {$tile_phase + [snap_up [expr {$margin + $strip_height - $tile_phase}] $track_period] - $margin}]
set core_height [snap_up [expr {$strip_height + 4 * $tile_height + 3 * $channel + $north_band}] $row_height]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$core_bottom + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Tiles
# The east column is mirrored, so the two columns are mirror images about the
# middle of the die. Tile 0 of each column is at the bottom.
set column_channel [expr {$core_width - 2 * $tile_width}]
if {$column_channel > 10} {
  error "rast_top floorplan: channel between the columns is $column_channel um"
}
set tiles_bottom [expr {$core_bottom + $strip_height}]
set east_left [expr {$core_right - $tile_width}]
for {set position 0} {$position < 4} {incr position} {
  set y [expr {$tiles_bottom + $position * $tile_pitch}]
  place_macro -macro_name u_tile_w$position -location [list $core_left $y] -orientation R0
  place_macro -macro_name u_tile_e$position -location [list $east_left $y] -orientation MY
}

# Channels between the tile rows and the band above them
# The placer would spill strip logic into them, which then reaches the strip
# only over M7, so they get soft blockages. Repair and the clock tree can
# still put buffers there for the tiles above the first.
set band_bottom [expr {$tiles_bottom + $tile_height}]
for {set position 1} {$position <= 4} {incr position} {
  set band_top [expr {$position < 4 ? $tiles_bottom + $position * $tile_pitch : $core_top}]
  create_blockage -region [list $core_left $band_bottom $core_right $band_top] -soft
  set band_bottom [expr {$band_top + $tile_height}]
}

# SRAMs
# Mirrored pairs face each other across a shared pin channel, flush with the
# south core edge: the list buffer from the west edge, resolve at the east.
set pair_width [expr {2 * $sram_width + $pin_channel}]
set x $core_left
foreach {left right} $list_srams {
  place_macro -macro_name $left -location [list $x $core_bottom] -orientation MY
  place_macro -macro_name $right -location [list [expr {$x + $sram_width + $pin_channel}] $core_bottom] -orientation R0
  set x [expr {$x + $pair_width}]
}
set list_right $x
set resolve_left [expr {$core_right - $pair_width}]
lassign $resolve_srams left right
place_macro -macro_name $left -location [list $resolve_left $core_bottom] -orientation MY
place_macro -macro_name $right -location [list [expr {$resolve_left + $sram_width + $pin_channel}] $core_bottom] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Rows
# Row pieces under 14 um, as in the channel between the columns, are dropped
# because the tap cells leave them without a tap.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# Rows and scan_out pin room left in each channel between tile rows
for {set position 1} {$position < 4} {incr position} {
  set channel_bottom [expr {round(($tiles_bottom + $position * $tile_pitch - $channel) * $dbu)}]
  set channel_top [expr {round(($tiles_bottom + $position * $tile_pitch) * $dbu)}]
  set row_levels {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $channel_bottom && [$box yMax] <= $channel_top} {
      lappend row_levels [$box yMin]
    }
  }
  set channel_rows [llength [lsort -unique $row_levels]]
  puts [format "rast_top floorplan: channel %d, %.2f um, %d rows, scan_out pin gap %.2f um" \
    $position $channel $channel_rows [expr {$channel - 2 * $halo}]]
  if {$channel_rows == 0 || $channel - 2 * $halo < $scan_pin_gap - 1e-6} {
    error "rast_top floorplan: channel $position has no room for rows and the scan_out pins"
  }
}

# Pins
# Splat input on the west edge and pixel output on the east edge, both above
# the SRAMs; APB, clocks, resets and scan on the south edge between the SRAM
# groups, under the register block.
set side_low [expr {$core_bottom + $sram_height + $halo}]
set side_high [expr {$core_bottom + $strip_height}]
set south_low [expr {$list_right + $halo}]
set south_high [expr {$resolve_left - $halo}]
set_io_pin_constraint -pin_names [get_ports splat_*] -region left:$side_low-$side_high
set_io_pin_constraint -pin_names [get_ports pix_*] -region right:$side_low-$side_high
set_io_pin_constraint -pin_names [get_ports {apb_* core_clk apb_clk core_rst_n apb_rst_n scan_en scan_in*}] \
  -region bottom:$south_low-$south_high

# A core chain ends in its tile, so its scan_out sits on the die's side
# edge in the gap under that tile, or the top of the strip under the first
# tile. The chain's last stage then reaches the pin in under 150 um.
set chain 0
foreach tile {u_tile_w0 u_tile_w1 u_tile_w2 u_tile_w3 u_tile_e0 u_tile_e1 u_tile_e2 u_tile_e3} {
  set tile_bottom [expr {[[[$block findInst $tile] getBBox] yMin] / double($dbu)}]
  set side [expr {[string match u_tile_w* $tile] ? "left" : "right"}]
  set names {}
  for {set tile_chain 0} {$tile_chain < 8} {incr tile_chain} {
    lappend names "scan_out\[$chain\]"
    incr chain
  }
  set_io_pin_constraint -pin_names [get_ports $names] \
    -region $side:[expr {$tile_bottom - $channel + $halo}]-[expr {$tile_bottom - $halo}]
}
set_io_pin_constraint -pin_names [get_ports {scan_out[64]}] -region bottom:$south_low-$south_high
place_pins -hor_layers M4 -ver_layers M5

puts [format "rast_top floorplan: die %.3f x %.3f um, tiles %.3f x %.3f um, strip %.2f um" \
  $die_width $die_height $tile_width $tile_height $strip_height]
