# Each SRAM clock pin joins the register tree below its old clock net, by
# its nearest leaf. The search follows tree buffers only, never a clock
# gate, so a gated SRAM stays behind its gate.
set dbu [$block getDbUnitsPerMicron]

# Late clock arrival at a pin at the slow corner, on estimated wires
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc tree_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene SS -digits 1 [get_pins $pin_name]]
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "rast_top tree: no clock arrival at $pin_name"
  }
  return $late
}
foreach entry $sram_clock_pins {
  lassign $entry iterm old_net
  set sram [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Nets below the old net through buffers, and the leaves among them
  set pending [list $old_net]
  set leaves {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set master [[$load getInst] getMaster]
      if {[string match SDF* [$master getName]]} {
        incr flops
      } elseif {[string match BUF* [$master getName]]} {
        lappend pending [[[$load getInst] findITerm Y] getNet]
      }
    }
    if {$flops > 0} {
      lappend leaves $net
    }
  }
  if {[llength $leaves] == 0} {
    error "rast_top tree: no register leaf below [$old_net getName] for [$sram getName]"
  }

  # Nearest leaf driver
  set best ""
  set best_distance 0
  foreach net $leaves {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      set distance 0
    } else {
      set driver_box [[$driver getInst] getBBox]
      set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $x) \
        + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $y)}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  # The SRAM takes the leaf driver's input, one buffer ahead of the
  # registers around it, where that buffer is no more than 60 ps. Its
  # inputs need about 50 ps of hold, which the earlier edge pays for without
  # chains of hold buffers in the pin channels. A leaf right under a gate or
  # a trunk stays as it is, so the SRAM never runs far ahead of the tree.
  set tap $best
  foreach candidate [$best getITerms] {
    if {[$candidate isOutputSignal]} {
      set leaf_driver [$candidate getInst]
      set input_net [[$leaf_driver findITerm A] getNet]
      set ahead [expr {[tree_arrival [$leaf_driver getName]/Y] - [tree_arrival [$leaf_driver getName]/A]}]
      if {$input_net ne "NULL" && $ahead <= 60} {
        set tap $input_net
      }
    }
  }
  $iterm connect $tap
  puts [format "rast_top tree: %s clock on %s above leaf %s, %d leaves below %s, driver %.1f um away" \
    [$sram getName] [$tap getName] [$best getName] [llength $leaves] [$old_net getName] \
    [expr {$best_distance / double($dbu)}]]
}
