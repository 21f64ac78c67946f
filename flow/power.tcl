# Power stage: cells off the critical paths of the routed, extracted layout
# move to the regular threshold voltage (RVT). An RVT cell has the footprint
# and pins of its LVT and SLVT flavours and differs only in the threshold
# implant, so the wiring stays as routed. It is slower and draws less
# internal and leakage power.
#
# A swap stands only where every endpoint keeps its setup and hold slack
# above a guard each (or, already below it, loses none), and no slew,
# capacitance or fanout limit breaks. Cells on the paths from and to the
# level's data ports keep their flavour: they make the level's timing views,
# which the level above was built against, and this stage, with both
# corners loaded, reads their port budgets differently from the final
# timing of one corner a session. Cells are taken in batches,
# and a batch that fails is split until the cells that fail are found.
set input $::env(BUILD)/5_1_eco.odb
set ::clock_tree_built 1
source flow/corners.tcl

# Level settings: the setup and hold uncertainty while cells are swapped
# (the constraints' own plus each guard), in ps, and the batch size. A cell
# whose setup slack against the guard is below power_try_slack is not tried.
set power_setup_uncertainty {}
set power_hold_uncertainty {}
set power_batch 256
set power_try_slack 2
# Ports whose paths may change: the scan enable reaches every flop
set power_free_ports {scan_en}
source flow/$level/power.tcl
if {$power_setup_uncertainty eq {} || $power_hold_uncertainty eq {}} {
  error "power: flow/$level/power.tcl sets no setup or hold uncertainty"
}

# Extracted parasitics for every loaded corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_2_power_before.spef
foreach corner $corners {
  read_spef -corner $corner $build/5_2_power_before.spef
}
read_constraints_extracted

set report $build/5_2_power_before.rpt
set stage "5_2_power, routed and extracted, before the swaps"
source scripts/stage_report.tcl

# Registers, latches, clock gates and macros end a port path
proc is_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}
}

# Cells on port paths: forward from each data input to the first registers,
# and back from each output to the last ones, registers included
proc port_path_cells {free_ports} {
  set block [ord::get_db_block]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[lsearch -exact $free_ports [$bterm getName]] >= 0 || $net eq "NULL"
        || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }
  set cells [dict create]
  foreach {direction nets} [list forward $forward backward $backward] {
    set seen [dict create]
    while {[llength $nets] > 0} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      foreach iterm [$net getITerms] {
        if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $seen $inst]} {
          continue
        }
        dict set seen $inst 1
        dict set cells [$inst getName] 1
        if {[is_sequential $inst]} {
          continue
        }
        foreach next [$inst getITerms] {
          set next_net [$next getNet]
          if {$next_net ne "NULL" && ($direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal])} {
            lappend nets $next_net
          }
        }
      }
    }
  }
  return $cells
}

# Candidates: LVT and SLVT cells that drive no clock net, are not held and
# lie on no port path
set block [ord::get_db_block]
set port_cells [port_path_cells $power_free_ports]
set on_port_paths 0
set groups {flop_SL flop_L logic_SL logic_L}
foreach group $groups {
  set candidates($group) {}
}
set held 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavour]} {
    continue
  }
  if {[$inst isDoNotTouch]} {
    incr held
    continue
  }
  if {[dict exists $port_cells [$inst getName]]} {
    incr on_port_paths
    continue
  }
  set clock_driver 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock_driver 1
    }
  }
  if {$clock_driver || [string match ICG* $base]} {
    incr held
    continue
  }
  set kind [expr {[regexp {^(SDF|DFF|DHL|DLL)} $base] ? "flop" : "logic"}]
  lappend candidates(${kind}_$flavour) [list [sta::find_instance [$inst getName]] $master ${base}_ASAP7_75t_R]
}

# Worst setup slack over a cell's pins, in ps
proc cell_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "internal"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slack and TNS of setup and of hold in ps, and the counts of
# electrical violations
proc timing_state {} {
  list [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]
}

# A state passes if setup and hold below their guards got no worse and no
# electrical limit breaks that held before
proc state_passes {state} {
  global reference
  lassign $reference wns tns whs ths slews caps fanouts
  lassign $state wns_now tns_now whs_now ths_now slews_now caps_now fanouts_now
  expr {$wns_now >= $wns - 0.001 && $tns_now >= $tns - 0.01
    && $whs_now >= $whs - 0.001 && $ths_now >= $ths - 0.01
    && $slews_now <= $slews && $caps_now <= $caps && $fanouts_now <= $fanouts}
}

set checks 0
proc swap_cells {items index} {
  foreach item $items {
    replace_cell [lindex $item 0] [lindex $item $index]
  }
}

# Swap a batch; on a failure take it back and try each half
proc try_batch {items} {
  global checks rejected swapped
  swap_cells $items 2
  incr checks
  if {[state_passes [timing_state]]} {
    lappend swapped {*}$items
    return
  }
  swap_cells $items 1
  if {[llength $items] == 1} {
    lappend rejected {*}$items
    return
  }
  set half [expr {[llength $items] / 2}]
  try_batch [lrange $items 0 [expr {$half - 1}]]
  try_batch [lrange $items $half end]
}

# Slack is judged against the guards, which the uncertainty holds
set_clock_uncertainty -setup $power_setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $power_hold_uncertainty [all_clocks]
set reference [timing_state]
puts "power: reference against the guards: setup wns [lindex $reference 0] ps, tns [lindex $reference 1] ps; hold wns [lindex $reference 2] ps, tns [lindex $reference 3] ps; slew/cap/fanout violations [lrange $reference 4 end]"

# Flops first, since a flop saves most; within a group the cells with most
# slack first. Slack is read again before each batch, after the swaps before.
set summary {}
foreach group $groups {
  set swapped {}
  set rejected {}
  set skipped 0
  set order {}
  foreach item $candidates($group) {
    lappend order [list [cell_slack [lindex $item 0]] $item]
  }
  set order [lsort -real -decreasing -index 0 $order]
  set position 0
  while {$position < [llength $order]} {
    set batch {}
    while {$position < [llength $order] && [llength $batch] < $power_batch} {
      set item [lindex $order $position 1]
      incr position
      if {[cell_slack [lindex $item 0]] < $power_try_slack} {
        incr skipped
        continue
      }
      lappend batch $item
    }
    if {[llength $batch] > 0} {
      try_batch $batch
    }
  }
  # An SLVT cell that cannot take RVT may still take LVT
  set stepped 0
  if {[string match *_SL $group]} {
    set second {}
    foreach item $rejected {
      lappend second [list [lindex $item 0] [lindex $item 1] [regsub {_R$} [lindex $item 2] _L]]
    }
    set rejected {}
    set first_swapped $swapped
    set swapped {}
    for {set i 0} {$i < [llength $second]} {incr i $power_batch} {
      try_batch [lrange $second $i [expr {$i + $power_batch - 1}]]
    }
    set stepped [llength $swapped]
    set swapped [concat $first_swapped $swapped]
  }
  set line [format "%-9s candidates %6d, to RVT %6d, to LVT %5d, kept %6d (%d below the guard)" \
    $group [llength $candidates($group)] [expr {[llength $swapped] - $stepped}] $stepped \
    [expr {[llength $candidates($group)] - [llength $swapped]}] $skipped]
  puts "power: $line"
  lappend summary $line
}
set final [timing_state]
puts "power: $checks timing checks; against the guards: setup wns [lindex $final 0] ps, tns [lindex $final 1] ps; hold wns [lindex $final 2] ps, tns [lindex $final 3] ps"

# The constraints' own uncertainty again, and the report
read_constraints_extracted
set report $build/5_2_power.rpt
set stage "5_2_power, routed and extracted"
source scripts/stage_report.tcl
set fp [open $report a]
puts $fp "power cells held (clock network, dont_touch) $held"
puts $fp "power cells on port paths [dict size $port_cells], of them LVT or SLVT $on_port_paths"
foreach line $summary {
  puts $fp "power $line"
}
puts $fp "power timing checks $checks"
close $fp

write_db $build/5_2_power.odb
write_def $build/5_2_power.def
