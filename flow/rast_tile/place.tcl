# Tile placement settings

set place_density 0.74
set_routing_layers -signal M2-M6 -clock M4-M6
set scan_chain_count 8

# Timed placement leaves the netlist alone. The buffers that it kept from
# its repair at a rough placement (3,135 in clean sign-off run 2) were
# placed for wires that later moved; repair after legal placement buffers
# only the nets that still need it.
set timing_placement_args {-keep_resize_below_overflow 0}

# Repair may take SLVT cells on the late paths; synthesis uses none. The
# general bar is set again, since freeing SLVT also freed its smallest sizes.
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells

# Lane columns across the width. Lanes that read the same column terms sit
# side by side, and the term register and buffers take the middle column.
set column_order {lane0 lane4 lane1 lane5 term lane2 lane6 lane3 lane7}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group_of [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^g_lane\\?\[([0-9])\\?\]\.u_lane\.} $name -> lane]} {
    dict set group_of $inst lane$lane
  } elseif {[regexp {^(term_out_|fill_|blend_)} $name]} {
    dict set group_of $inst term
  }
}

# Synthesis leaves the lanes flat, so only registers and clock gates keep
# their lane in the name. Every other cell joins the column that most of
# its loads sit in, pass by pass backwards from the registers. Nets of more
# than 32 loads (clock, reset, scan enable, term fan-out) carry no column.
set seeded [dict size $group_of]
set next_group [dict create]
for {set pass 0} {$pass < 40} {incr pass} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[dict exists $group_of $inst] || ![[$inst getMaster] isCore]} {
      continue
    }
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > 33} {
        continue
      }
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[dict exists $group_of $load_inst]} {
          dict incr votes [dict get $group_of $load_inst]
        }
      }
    }
    if {[dict size $votes] > 0} {
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      dict set next_group $inst $best
      incr joined
    }
  }
  if {$joined == 0} {
    break
  }
  set group_of [dict merge $group_of $next_group]
  set next_group [dict create]
}
puts [format "place: %d cells named by lane or term, %d joined in %d passes" \
  $seeded [expr {[dict size $group_of] - $seeded}] $pass]

set members [dict create]
set areas [dict create]
dict for {inst group} $group_of {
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
