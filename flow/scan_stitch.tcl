# Scan chains by location, after a first global placement. The flops are
# cut into $scan_chain_count strips of equal count from west to east, and
# each chain runs north through the west half of its strip and back south
# through the east half, from scan_in[k] to scan_out[k]. SDF flops store
# the complement of SI, so the chain data inverts at every stage.

set block [ord::get_db_block]
if {![info exists scan_last_excluded]} {
  set scan_last_excluded {*stage1*}
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# Flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[center_of $inst]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
  error "scan_stitch: $flop_count scan flops for $scan_chain_count chains"
}
set flops [lsort -integer -index 1 $flops]

set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]
  set order [lmap entry $order {lindex $entry 0}]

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
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set index 0
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [net_of [$flop findITerm QN] "scan_chain${chain}_$index"]
    incr index
  }

  # The last QN drives scan_out[k] in place of its tie
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
  }

  # The tie, and any buffer behind it, that drove the port now drives
  # nothing, and goes. A buffer left behind keeps a net of the port's name,
  # which the netlist then writes as a second driver of the port.
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 &&
         [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      break
    }
    set input_net NULL
    if {[string match BUF* $master]} {
      set input_net [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $input_net
  }
  $scan_out connect $net
  lappend lengths [llength $order]
}
puts "scan_stitch: $scan_chain_count chains of [join $lengths {, }] flops"
