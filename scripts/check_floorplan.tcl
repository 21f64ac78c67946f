# Floorplan checks of the tile on its DEF: shape, utilization, pins, supply
# pins, taps and the root clock gate. Exits 1 on any failure.
source flow/platform.tcl

set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/rast_tile/2_pdn.def"}]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {ok text} {
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Shape
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
check [expr {abs($die_width / $die_height - 2.0) < 0.01}] \
  [format "die %.2f x %.2f um, ratio %.3f (2:1, wide edges north and south)" \
    $die_width $die_height [expr {$die_width / $die_height}]]

# Utilization: cell area over core area, taps listed apart
set logic_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master isCore]} {
    set logic_area [expr {$logic_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$logic_area / $core_area}]
check [expr {abs($utilization - 0.68) <= 0.01}] \
  [format "utilization %.1f%% of %.0f um2 (cells %.0f um2, taps %.0f um2 more)" \
    [expr {100 * $utilization}] $core_area $logic_area $tap_area]

# Pins: edge, layer and centre of each signal port
set pins {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    check 0 "pin [$bterm getName] not placed"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edge [expr {$y < $die_height / 2 ? "south" : "north"}]
  dict set pins [$bterm getName] [list $x $edge [[$box getTechLayer] getName] [$bterm getSigType]]
}

proc pins_matching {pattern} {
  return [lsort -dictionary [lsearch -all -inline -glob [dict keys $::pins] $pattern]]
}

proc check_group {pattern edge} {
  set names [pins_matching $pattern]
  set wrong [lmap name $names {
    lassign [dict get $::pins $name] x pin_edge layer
    if {$pin_edge eq $edge && $layer eq "M5"} continue
    set name
  }]
  check [expr {[llength $names] > 0 && [llength $wrong] == 0}] \
    "[llength $names] pins $pattern on the $edge edge, M5 [lrange $wrong 0 3]"
  return $names
}

proc check_pairs {from to} {
  set misses 0
  foreach name [pins_matching ${from}*] {
    set partner [string map [list $from $to] $name]
    if {![dict exists $::pins $partner] ||
        abs([lindex [dict get $::pins $name] 0] - [lindex [dict get $::pins $partner] 0]) > 0.001} {
      incr misses
    }
  }
  check [expr {$misses == 0}] "$from* and $to* at equal X ($misses misses)"
}

set term_in [check_group term_in_* south]
check_group term_out_* north
check_group drain_in_* north
check_group drain_out_* south
check_pairs term_in_ term_out_
check_pairs drain_out_ drain_in_
foreach pattern {scan_* tile_id* core_clk core_rst_n clk_en} {
  check_group $pattern south
}

set term_xs [lmap name $term_in {lindex [dict get $pins $name] 0}]
set term_middle [expr {([tcl::mathfunc::min {*}$term_xs] + [tcl::mathfunc::max {*}$term_xs]) / 2}]
check [expr {abs($term_middle - $die_width / 2) < 0.02 * $die_width}] \
  [format "term bus centred at %.1f um of %.1f" $term_middle $die_width]

# Supply pins on M6
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  check [expr {$layers eq "M6"}] "$net_name pins on [expr {$layers eq {} ? {no layer} : $layers}]"
}

# Taps: every point of a row within 25 um of a tap in its row
set row_taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend row_taps [$box yMin] [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
set worst_reach 0.0
set rows_without 0
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {![dict exists $row_taps $y]} {
    incr rows_without
    continue
  }
  set xs [lsort -real [dict get $row_taps $y]]
  set reach [expr {max([lindex $xs 0] - [um [[$row getBBox] xMin]], [um [[$row getBBox] xMax]] - [lindex $xs end])}]
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set reach [expr {max($reach, ($right - $left) / 2)}]
  }
  set worst_reach [expr {max($worst_reach, $reach)}]
}
check [expr {$rows_without == 0 && $worst_reach <= 25.0}] \
  [format "taps: %d rows without, farthest point %.1f um from a tap" $rows_without $worst_reach]

# Root clock gate at the clock pin
set clock_x [lindex [dict get $pins core_clk] 0]
set gate_distance {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend gate_distance [expr {abs([um [$box xMin]] - $clock_x) + [um [$box yMin]]}]
  }
}
check [expr {[llength $gate_distance] == 1 && [lindex $gate_distance 0] < 5.0}] \
  "root clock gate [format %.1f [lindex $gate_distance 0]] um from core_clk"

puts "check_floorplan: $failures failures"
exit [expr {$failures > 0}]
