# rast_top scan chains by location, after a first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![info exists scan_tiles]} {
  set scan_tiles {u_tile_w0 u_tile_w1 u_tile_w2 u_tile_w3 u_tile_e0 u_tile_e1 u_tile_e2 u_tile_e3}
}
if {![info exists scan_last_excluded]} {
  set scan_last_excluded {*stage1*}
}
set lockup_master_name DLLx1_ASAP7_75t_R

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "rast_top scan_stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

# Port whose net reaches a clock pin through clock gates and buffers, or ""
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      set input [$inst findITerm A]
    } else {
      return ""
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Removes the cells left driving a net with no loads, back to the ties. The
# tie outputs are shared with tile_id and the drain inputs of the top tiles,
# so a tie goes only once its last load is gone.
proc scan_remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      return
    }
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {![regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_remove_unloaded $input
  }
}

proc scan_disconnect {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $iterm disconnect
    scan_remove_unloaded $net
  }
}

# Flops by clock
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [expr {$clock_net eq "NULL" ? "" : [scan_clock_root $clock_net]}]
  switch -- $root {
    core_clk { lappend core_flops [list $inst {*}[scan_center $inst]] }
    apb_clk { lappend apb_flops [list $inst {*}[scan_center $inst]] }
    default { error "rast_top scan_stitch: [$inst getName] is clocked by neither core_clk nor apb_clk" }
  }
}
set core_clock_net [[$block findBTerm core_clk] getNet]

# Chains and their tile pins
set tile_chains 0
foreach iterm [[$block findInst [lindex $scan_tiles 0]] getITerms] {
  if {[string match {scan_in\[*\]} [[$iterm getMTerm] getName]]} {
    incr tile_chains
  }
}
set core_chains [expr {[llength $scan_tiles] * $tile_chains}]
set apb_chain $core_chains
if {[$block findBTerm "scan_in\[$apb_chain\]"] eq "NULL" ||
    [$block findBTerm "scan_in\[[expr {$apb_chain + 1}]\]"] ne "NULL"} {
  error "rast_top scan_stitch: [llength $scan_tiles] tiles of $tile_chains chains do not match the scan ports"
}
if {[llength $core_flops] < $core_chains || [llength $apb_flops] == 0} {
  error "rast_top scan_stitch: [llength $core_flops] core_clk and [llength $apb_flops] apb_clk flops for $core_chains + 1 chains"
}

set targets {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set tile [$block findInst [lindex $scan_tiles [expr {$chain / $tile_chains}]]]
  if {$tile eq "NULL"} {
    error "rast_top scan_stitch: no tile [lindex $scan_tiles [expr {$chain / $tile_chains}]]"
  }
  set box [[$tile findITerm "scan_in\[[expr {$chain % $tile_chains}]\]"] getBBox]
  lappend targets [list $chain [$box xMin] [$box yMin]]
}

# Each chain starts at the free core_clk flop nearest its scan_in pin. The
# pins sit together on the south edge, up to 250 um from the strips of the
# western chains, and a port path has only half the period in the
# functional mode, while the hop from that flop to the chain's strip is a
# path between flops with the whole period.
set chain_heads [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set pin_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set best 0
  set best_distance {}
  set index 0
  foreach entry $core_flops {
    set distance [expr {abs([lindex $entry 1] - [$pin_box xMin]) + abs([lindex $entry 2] - [$pin_box yMin])}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  dict set chain_heads $chain [lindex $core_flops $best 0]
  set core_flops [lreplace $core_flops $best $best]
}

# The other core_clk flops are cut into strips of equal count from west to east,
# and the chains take them in the order of their tile pins along x, so that
# each chain runs north through its strip to its tile's pins.
set strip_chains [lmap target [lsort -integer -index 1 [lsort -integer -index 2 $targets]] {lindex $target 0}]
set core_flops [lsort -integer -index 1 $core_flops]
set core_count [llength $core_flops]
set orders [dict create]
for {set strip 0} {$strip < $core_chains} {incr strip} {
  set first [expr {$strip * $core_count / $core_chains}]
  set last [expr {($strip + 1) * $core_count / $core_chains - 1}]
  set members [lrange $core_flops $first $last]

  # Bands across the strip, taken south to north and each in turn east and
  # west, about as tall as the spacing of the flops
  set xs [lmap entry $members {lindex $entry 1}]
  set ys [lmap entry $members {lindex $entry 2}]
  set south [tcl::mathfunc::min {*}$ys]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $dbu) *
                  ([tcl::mathfunc::max {*}$ys] - $south + $dbu)}]
  set band_height [expr {max($dbu, sqrt(2.0 * $area / [llength $members]))}]
  set keyed {}
  foreach entry $members {
    set band [expr {int(([lindex $entry 2] - $south) / $band_height)}]
    set x [lindex $entry 1]
    lappend keyed [list [lindex $entry 0] $band [expr {$band % 2 ? -$x : $x}]]
  }
  set order [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  set chain [lindex $strip_chains $strip]
  dict set orders $chain [concat [list [dict get $chain_heads $chain]] [lmap entry $order {lindex $entry 0}]]
}

# The apb_clk chain from scan_in to scan_out, nearest flop next
set position [[[$block findBTerm "scan_in\[$apb_chain\]"] getBBox] xMin]
set position [list $position [[[$block findBTerm "scan_in\[$apb_chain\]"] getBBox] yMin]]
set remaining $apb_flops
set order {}
while {[llength $remaining] > 0} {
  set best 0
  set best_distance {}
  set index 0
  foreach entry $remaining {
    set distance [expr {abs([lindex $entry 1] - [lindex $position 0]) + abs([lindex $entry 2] - [lindex $position 1])}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set entry [lindex $remaining $best]
  lappend order [lindex $entry 0]
  set position [lrange $entry 1 2]
  set remaining [lreplace $remaining $best $best]
}
dict set orders $apb_chain $order

set scan_out_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set lockup_master [[ord::get_db] findMaster $lockup_master_name]
if {$lockup_master eq "NULL"} {
  error "rast_top scan_stitch: no $lockup_master_name"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set lockup_taken {}
set released_after_global {}

# Highest row that ends at least 2 um under a tile
proc lockup_row {tile_bottom} {
  set best ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $tile_bottom - 2 * $::dbu && [$box yMin] >= $tile_bottom - 12 * $::dbu} {
      if {$best eq "" || [$box yMin] > [[$best getBBox] yMin]} {
        set best $row
      }
    }
  }
  if {$best eq ""} {
    error "rast_top scan_stitch: no row under the tile at [expr {$tile_bottom / double($::dbu)}] um"
  }
  return $best
}

set lengths {}
for {set chain 0} {$chain <= $apb_chain} {incr chain} {
  set order [dict get $orders $chain]

  # No chain ends on a synchronizer's first stage
  set end [expr {[llength $order] - 1}]
  set swap_with $end
  while {$swap_with > 0 && [string match $scan_last_excluded [[lindex $order $swap_with] getName]]} {
    incr swap_with -1
  }
  if {$swap_with != $end} {
    set kept [lindex $order $swap_with]
    lset order $swap_with [lindex $order $end]
    lset order $end $kept
  }

  # scan_in[k] to the first flop, each QN to the next SI
  set net [scan_port_net "scan_in\[$chain\]"]
  set index 0
  foreach flop $order {
    scan_disconnect [$flop findITerm SI]
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_$index"]
      $output connect $net
    }
    incr index
  }
  lappend lengths [llength $order]

  # The top's part enters its tile through a latch that is open while
  # core_clk is low. It holds the last flop's bit through the high phase,
  # so the tile's flops, which are clocked later through their own tree,
  # still see it.
  if {$chain < $core_chains} {
    set tile [$block findInst [lindex $scan_tiles [expr {$chain / $tile_chains}]]]
    set tile_chain [expr {$chain % $tile_chains}]
    set last [lindex $order end]
    set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect $core_clock_net
    set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$latch findITerm Q] connect $net
    set tile_input [$tile findITerm "scan_in\[$tile_chain\]"]
    scan_disconnect $tile_input
    $tile_input connect $net

    # The latch sits under its tile's scan_in pin, in the channel or the
    # strip below the tile, so that the half-cycle path from the latch into
    # the tile stays short. The path from the top's last flop to the latch
    # has the whole low phase on top of it. The channels carry soft
    # blockages, where the placer finds no room for a guide, so the latch
    # is fixed in the highest row under the tile through global placement,
    # clear of the latches already there, and legalized afterwards.
    set pin_box [$tile_input getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / $site_width * $site_width}]
    set tile_bottom [[$tile getBBox] yMin]
    set row [lockup_row $tile_bottom]
    set y [[$row getBBox] yMin]
    while {[dict exists $lockup_taken $y,$x]} {
      incr x [$lockup_master getWidth]
    }
    for {set step 0} {$step < [$lockup_master getWidth]} {incr step $site_width} {
      dict set lockup_taken $y,[expr {$x + $step}] 1
      dict set lockup_taken $y,[expr {$x - $step}] 1
    }
    $latch setOrient [$row getOrient]
    $latch setLocation $x $y
    $latch setPlacementStatus FIRM
    lappend released_after_global $latch

    set net [[$tile findITerm "scan_out\[$tile_chain\]"] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_tile_${chain}_out"]
      [$tile findITerm "scan_out\[$tile_chain\]"] connect $net
    }
  }

  # The chain's end drives scan_out[k] in place of its tie, through a
  # buffer of its own at the pin. Without one, a tile's scan_out pin would
  # meet the port directly wherever repair left the net alone.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    scan_remove_unloaded $old_net
  }
  set buffer [odb::dbInst_create $block $scan_out_buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_out_buffer_${chain}_y"]
  [$buffer findITerm Y] connect $net
  $scan_out connect $net

  # In the row nearest the pin, at the pin's end of it, fixed through
  # global placement as the latches are
  set pin_box [$scan_out getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x [expr {min(max($pin_x, [$box xMin]), [$box xMax] - [$scan_out_buffer_master getWidth])}]
    set distance [expr {abs($x - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $row
      set best_distance $distance
      set best_x $x
    }
  }
  set y [[$best getBBox] yMin]
  set x [expr {$best_x / $site_width * $site_width}]
  set step [expr {$x > [[$best getBBox] xMin] + ([[$best getBBox] dx] / 2) ? -1 : 1}]
  while {[dict exists $lockup_taken $y,$x]} {
    incr x [expr {$step * [$scan_out_buffer_master getWidth]}]
  }
  for {set offset 0} {$offset < [$scan_out_buffer_master getWidth]} {incr offset $site_width} {
    dict set lockup_taken $y,[expr {$x + $offset}] 1
    dict set lockup_taken $y,[expr {$x - $offset}] 1
  }
  $buffer setOrient [$best getOrient]
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  lappend released_after_global $buffer
}
set_dont_touch [get_cells scan_out_buffer_*]

set core_lengths [lrange $lengths 0 end-1]
puts [format "rast_top scan_stitch: %d core_clk flops on %d chains of %d to %d, each into its tile's chain through a latch" \
  [expr {$core_count + $core_chains}] $core_chains [tcl::mathfunc::min {*}$core_lengths] [tcl::mathfunc::max {*}$core_lengths]]
puts "rast_top scan_stitch: chain $apb_chain holds the [lindex $lengths end] apb_clk flops"
puts "rast_top scan_stitch: $core_chains latches fixed under their tiles' scan inputs"
puts "rast_top scan_stitch: [expr {$apb_chain + 1}] scan_out buffers fixed at their pins"
puts "rast_top scan_stitch: top flops by chain [join $lengths {, }]"
