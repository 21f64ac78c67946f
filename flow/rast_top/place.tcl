# rast_top placement settings

# Cells go in the strip alone, a fifth of the core, so a low target density
# spreads them over all of it.
set place_density 0.55
set_routing_layers -signal M2-M7 -clock M4-M7

# Repair may take SLVT cells on the late paths; synthesis uses none. The
# general bar is set again, since freeing SLVT also freed its smallest sizes.
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells

# Timed placement keeps the buffers and sizes of its own repair here, unlike
# in the tile. Without them the feeder's decode paths missed by 59 ps at
# global route (top route run 13), behind a long select net.

# Port buffers
# Timing repair removed the buffers of two splat inputs on their late paths
# (top route run 7), so every port buffer is kept from here on. The scan
# ports are left out, since the chain stitching replaces their ties.
set existing {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set existing [$inst getName] 1
}
buffer_ports -inputs -outputs
set port_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $existing [$inst getName]]} {
    continue
  }
  set on_scan_port 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[string match scan_* [$bterm getName]]} {
          set on_scan_port 1
        }
      }
    }
  }
  if {!$on_scan_port} {
    lappend port_buffers [$inst getName]
  }
}
puts "rast_top place: [llength $port_buffers] port buffers kept"
set_dont_touch [get_cells $port_buffers]

# Guides for the hop registers
# The column entry registers go under their column's term inputs and the
# back's drain registers under the drain outputs, so each hop to or from
# tile 0 stays a short wire. The placer leaves a pure pipeline register
# anywhere along its two nets, so it needs the guide. The regions are
# inclusive: other cells may share them. They are made here, after the flops
# were swapped for scan flops.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_top [[[$block findInst u_tile_w0] getBBox] yMin]
set guide_top [expr {$strip_top - 2 * $dbu}]
set guide_bottom [expr {$guide_top - 8 * $dbu}]
set guide_margin [expr {2 * $dbu}]

foreach {name tile pin_prefix cells} {
  west_entry u_tile_w0 term_in_ west_term_*
  east_entry u_tile_e0 term_in_ east_term_*
  west_drain u_tile_w0 drain_out_ u_back.west_*
  east_drain u_tile_e0 drain_out_ u_back.east_*
} {
  set xs {}
  foreach iterm [[$block findInst $tile] getITerms] {
    if {[string match $pin_prefix* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
    }
  }
  set left [expr {[tcl::mathfunc::min {*}$xs] - $guide_margin}]
  set right [expr {[tcl::mathfunc::max {*}$xs] + $guide_margin}]

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $guide_bottom $right $guide_top
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $cells [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "rast_top place: no cells match $cells for the $name guide"
  }
  puts [format "rast_top place: %s guide holds %d cells in x %.1f to %.1f um" \
    $name $members [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
}
