# Checks a placed rast_top against its floorplan rules; exits 1 on any fault.
# Usage: DEF=build/rast_top/3_place.def openroad -exit -no_splash scripts/check_top_floorplan.tcl
# CHANNELS_ONLY=1 stops after the channels between the tiles.

source flow/platform.tcl

set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/rast_top/3_place.def"}]
set tile_lef [expr {[info exists ::env(TILE_LEF)] ? $::env(TILE_LEF) : "$tile_views/rast_tile.lef"}]
set max_channel [expr {[info exists ::env(MAX_CHANNEL)] ? $::env(MAX_CHANNEL) : 10.0}]
set channels_only [info exists ::env(CHANNELS_ONLY)]
set max_utilization 0.70
set top_signal_layer M7

set faults 0
proc fault {text} {
  global faults
  puts "FAULT: $text"
  incr faults
}
# Ends the run on a fault that leaves nothing else to check
proc stop {} {
  global channels_only
  puts [expr {$channels_only ? "FAIL rast_top_layout_channels" : "check_top_floorplan: FAIL"}]
  exit 1
}
# Prints the section's result if no fault came up since its start
proc pass {text start} {
  global faults
  if {$faults == $start} {
    puts "ok: $text"
  }
}

foreach file [list $def_file $tile_lef] {
  if {![file readable $file]} {
    puts "FAULT: cannot read $file"
    stop
  }
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $tile_lef
read_lef $sram_lef
read_def $def_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  expr {$value / $dbu}
}

# Macros
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rast_tile"} {
    dict set tiles [$inst getName] $inst
  } elseif {$master eq "fakeram_256x128"} {
    lappend srams $inst
  }
}
if {[dict size $tiles] != 8 || [llength $srams] != 10} {
  fault "expected 8 tiles and 10 SRAMs, found [dict size $tiles] and [llength $srams]"
  stop
}
foreach inst [concat [dict values $tiles] $srams] {
  if {![$inst isPlaced]} {
    fault "[$inst getName] is not placed"
  }
}

# Tile columns
set start $faults
set expected_orient {w R0 e MY}
foreach side {w e} {
  for {set position 0} {$position < 4} {incr position} {
    set name u_tile_$side$position
    if {![dict exists $tiles $name]} {
      fault "no instance $name"
      continue
    }
    set inst [dict get $tiles $name]
    set orient [$inst getOrient]
    if {$orient ne [dict get $expected_orient $side]} {
      fault "$name is $orient, not [dict get $expected_orient $side]"
    }
  }
}
if {[dict size $tiles] != 8 || ![dict exists $tiles u_tile_w0]} {
  stop
}

for {set position 0} {$position < 4} {incr position} {
  set west [[dict get $tiles u_tile_w$position] getBBox]
  set east [[dict get $tiles u_tile_e$position] getBBox]
  set gap [um [expr {[$east xMin] - [$west xMax]}]]
  puts [format "channel u_tile_w%d u_tile_e%d %.3f um" $position $position $gap]
  if {$gap < 0 || $gap > $max_channel} {
    fault [format "channel between u_tile_w%d and u_tile_e%d is %.3f um" $position $position $gap]
  }
  if {[$west yMin] != [$east yMin]} {
    fault "u_tile_w$position and u_tile_e$position are not side by side"
  }
  if {$position > 0} {
    foreach side {w e} {
      set below [[dict get $tiles u_tile_$side[expr {$position - 1}]] getBBox]
      set above [[dict get $tiles u_tile_$side$position] getBBox]
      set gap [um [expr {[$above yMin] - [$below yMax]}]]
      puts [format "channel u_tile_%s%d u_tile_%s%d %.3f um" $side [expr {$position - 1}] $side $position $gap]
      if {$gap < 0 || $gap > $max_channel} {
        fault [format "channel under u_tile_%s%d is %.3f um" $side $position $gap]
      }
      if {[$above xMin] != [$below xMin]} {
        fault "u_tile_$side$position is not above u_tile_$side[expr {$position - 1}]"
      }
    }
  }
}
pass "tile channels at most $max_channel um, columns straight, orientations R0 and MY" $start
if {$channels_only} {
  puts "[expr {$faults ? "FAIL" : "PASS"}] rast_top_layout_channels"
  exit [expr {$faults > 0}]
}

# Term and drain hops
# Each output bit of one tile must sit at exactly the X of the input bit of
# the next tile that it feeds, so the hop is one straight vertical wire.
set start $faults
proc pin_x {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return ""
  }
  set box [$iterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}
set hops 0
set crooked 0
foreach side {w e} {
  for {set position 0} {$position < 3} {incr position} {
    set lower [dict get $tiles u_tile_$side$position]
    set upper [dict get $tiles u_tile_$side[expr {$position + 1}]]
    foreach mterm [[$upper getMaster] getMTerms] {
      set name [$mterm getName]
      if {[regexp {^term_in_(.*)$} $name -> bit]} {
        set from [pin_x $lower term_out_$bit]
        set to [pin_x $upper $name]
      } elseif {[regexp {^drain_out_(.*)$} $name -> bit]} {
        set from [pin_x $upper $name]
        set to [pin_x $lower drain_in_$bit]
      } else {
        continue
      }
      incr hops
      if {$from eq "" || $to eq "" || $from != $to} {
        incr crooked
        if {$crooked <= 5} {
          fault "hop $name between u_tile_$side$position and u_tile_$side[expr {$position + 1}] is not straight"
        }
      }
    }
  }
}
if {$hops == 0} {
  fault "no term or drain pins found on the tiles"
} elseif {$crooked == 0} {
  pass "$hops term and drain hops are straight" $start
} else {
  fault "$crooked of $hops hops are not straight"
}

# SRAMs
# Each sits on the south core edge, and neighbours that face each other
# (MY on the west, R0 on the east) share one pin channel.
set start $faults
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
set pairs 0
set index 0
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box yMin] != [$core yMin]} {
    fault [format "%s is not flush with the south core edge (y %.3f)" [$inst getName] [um [$box yMin]]]
  }
  set orient [$inst getOrient]
  set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
  if {$orient ne $expected} {
    fault "[$inst getName] is $orient, not $expected"
  }
  incr index
}
foreach {left right} $srams {
  set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  if {$channel <= 0} {
    fault "[$left getName] and [$right getName] leave no pin channel"
  } else {
    incr pairs
  }
}
set list_count 0
foreach inst [lrange $srams 0 7] {
  if {[string match u_front* [$inst getName]]} {
    incr list_count
  }
}
if {$list_count != 8} {
  fault "the eight western SRAMs are not all the list buffer's"
}
pass "$pairs SRAM pairs checked on the south edge" $start

# Pins
set start $faults
set die_right [$die xMax]
set die_top [$die yMax]
set strip_top [[[dict get $tiles u_tile_w0] getBBox] yMin]
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match VDD* $name] || [string match VSS* $name]} {
    continue
  }
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box xMax] == 0 && [$box yMax] == 0} {
    fault "pin $name is not placed"
    continue
  }
  set layer_number 0
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL"} {
        set layer_number [$layer getRoutingLevel]
      }
    }
  }
  if {$layer_number < 1 || $layer_number > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
    fault "pin $name is not on a routing layer from M1 to $top_signal_layer"
  }
  if {[string match splat_* $name]} {
    set side west
  } elseif {[string match pix_* $name]} {
    set side east
  } elseif {[regexp {^scan_out\[(\d+)\]$} $name -> chain] && $chain < 64} {
    set side [expr {$chain < 32 ? "west" : "east"}]
    set tile [dict get $tiles u_tile_[string index $side 0][expr {($chain / 8) % 4}]]
    set side "$side chain"
  } else {
    set side south
  }
  switch $side {
    west {set good [expr {[$box xMin] == 0 && [$box yMax] <= $strip_top}]}
    east {set good [expr {[$box xMax] == $die_right && [$box yMax] <= $strip_top}]}
    south {set good [expr {[$box yMin] == 0}]}
    "west chain" - "east chain" {
      # A core chain's output lies on the side edge within 10 um under its tile
      set tile_bottom [[$tile getBBox] yMin]
      set edge [expr {$side eq "west chain" ? [$box xMin] == 0 : [$box xMax] == $die_right}]
      set good [expr {$edge && [$box yMax] <= $tile_bottom && [$box yMin] >= $tile_bottom - 10 * [$block getDbUnitsPerMicron]}]
    }
  }
  if {!$good} {
    fault [format "pin %s at (%.3f %.3f) is not on the %s edge of the strip" $name \
      [um [$box xMin]] [um [$box yMin]] $side]
  }
  incr pin_count
}
pass "$pin_count pins checked for edge and layer" $start

# Routing layers
# M8 and M9 carry supply only: no signal wire or pin may use them.
set start $faults
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [odb::getWireShapes $wire] {
    set layer [$shape getTechLayer]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
      break
    }
  }
}
if {$high_wires} {
  fault "$high_wires signal nets have wires above $top_signal_layer"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach layer {M7 M8 M9} {
    set found 0
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
          set found 1
          break
        }
      }
      if {$found} break
    }
    if {!$found} {
      fault "[$net getName] has no straps on $layer"
    }
  }
}
pass "no signal above $top_signal_layer, supply straps on M7 to M9" $start

# Utilization
# Cells belong in the strip under the tiles; the channels between the tile
# rows only take a few buffers, so the strip's rows are what can fill up.
set start $faults
set strip_top [[[dict get $tiles u_tile_w0] getBBox] yMin]
set macro_area 0.0
set cell_area 0.0
set strip_cell_area 0.0
set cells 0
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[[$inst getBBox] yMax] <= $strip_top} {
      set strip_cell_area [expr {$strip_cell_area + $area}]
    } else {
      incr outside
    }
  }
}
set strip_row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $strip_top} {
    set strip_row_area [expr {$strip_row_area + [um [$box dx]] * [um [$box dy]]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$strip_row_area > 0 ? $strip_cell_area / $strip_row_area : 1.0}]
puts [format "figures: die %.2f x %.2f um, strip %.2f um, %d cells (%d above the strip), cell area %.0f um2" \
  [um [$die dx]] [um [$die dy]] [um [expr {$strip_top - [$core yMin]}]] $cells $outside $cell_area]
puts [format "figures: strip rows %.0f um2 at %.1f%%, core with macros %.1f%%" \
  $strip_row_area [expr {100 * $utilization}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
if {$cells == 0} {
  fault "no standard cells in the layout"
} elseif {$utilization > $max_utilization} {
  fault [format "strip utilization %.1f%% is over %.0f%%" [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
} else {
  pass "strip utilization within [expr {int(100 * $max_utilization)}]%" $start
}

if {$faults} {
  puts "check_top_floorplan: FAIL ($faults faults)"
  exit 1
}
puts "check_top_floorplan: PASS"
