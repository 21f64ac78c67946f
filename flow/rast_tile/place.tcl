# Tile placement settings

set place_density 0.74
set_routing_layers -signal M2-M6 -clock M4-M6
set scan_chain_count 8

# Repair may take SLVT cells on the late paths; synthesis uses none. The
# general bar is set again, since freeing SLVT also freed its smallest sizes.
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells

# Lane columns across the width. Lanes that read the same column terms sit
# side by side, and the term register and buffers take the middle column.
set column_order {lane0 lane4 lane1 lane5 term lane2 lane6 lane3 lane7}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set members [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^g_lane\\?\[([0-9])\\?\]\.u_lane\.} $name -> lane]} {
    set group lane$lane
  } elseif {[regexp {^(term_out_|fill_|blend_)} $name]} {
    set group term
  } else {
    continue
  }
  set master [$inst getMaster]
  dict lappend members $group $inst
  dict incr areas $group [expr {[$master getWidth] * [$master getHeight]}]
}

# Each column as wide as its share of the grouped cell area. The cells start
# spread over their column and the placer goes on from there; fences would
# keep the control and drain cells out of the columns.
set core [$block getCoreArea]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
expr {srand(1)}
set x [$core xMin]
foreach group $column_order {
  if {![dict exists $members $group]} {
    error "place: no cells for column $group"
  }
  set width [expr {double([$core dx]) * [dict get $areas $group] / $total_area}]
  foreach inst [dict get $members $group] {
    $inst setLocation [expr {round($x + rand() * $width)}] \
      [expr {round([$core yMin] + rand() * [$core dy])}]
    $inst setPlacementStatus PLACED
  }
  puts [format "place: column %s %.1f um wide, %d cells" $group \
    [expr {$width / $dbu}] [llength [dict get $members $group]]]
  set x [expr {$x + $width}]
}
set global_placement_args -skip_initial_place
