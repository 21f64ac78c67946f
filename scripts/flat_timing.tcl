# Flat timing and core_clk arrivals of rast_top with all eight tiles

# The body runs inside a catch, so that a script error still ends in a FAIL
# line and leaves its trace in the log
if {![info exists flat_timing_body]} {
  set flat_timing_body 1
  if {[catch {source [info script]} message]} {
    puts stderr $::errorInfo
    set session [lmap name {FLAT_CORNER FLAT_MODE} {expr {[info exists env($name)] ? $env($name) : "-"}}]
    puts "FAIL flat_timing_[string tolower [join $session _]]: script error: $message"
    exit 1
  }
  exit 0
}

set started [clock milliseconds]
source flow/platform.tcl

proc input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [string toupper [input FLAT_CORNER SS]]
set mode [input FLAT_MODE func]
set development [expr {[input FLAT_DEV 0] eq "1"}]
set key flat_timing_[string tolower $corner]_$mode
set report [input FLAT_REPORT build/checks/flat/[string tolower $corner]_$mode.rpt]
set top_netlist [input FLAT_TOP_NETLIST]
set top_spef [input FLAT_TOP_SPEF]
set tile_netlist [input FLAT_TILE_NETLIST]
set tile_spef [input FLAT_TILE_SPEF]
set sdc_file [input FLAT_SDC constraints/rast_top.$mode.sdc]

set tiles {u_tile_w0 u_tile_w1 u_tile_w2 u_tile_w3 u_tile_e0 u_tile_e1 u_tile_e2 u_tile_e3}
set insertion_limit 650.0
set skew_limit 120.0
set neighbour_limit 30.0
set boundary_limit 30.0

# A check that cannot run fails with the reason
proc fail {reason} {
  puts "FAIL $::key: $reason"
  exit 1
}

proc picoseconds {value} {
  format %+.1f $value
}

# Inputs
if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
}
if {$mode ni {func shift}} {
  fail "mode $mode is neither func nor shift"
}
set required [list $top_netlist $tile_netlist $tile_spef $sdc_file]
if {$top_spef eq ""} {
  if {!$development} {
    fail "no parasitics for the top (FLAT_TOP_SPEF)"
  }
} else {
  lappend required $top_spef
}
foreach file $required {
  if {$file eq "" || ![file readable $file] || [file size $file] == 0} {
    fail "missing or empty input '$file'"
  }
}
file mkdir [file dirname $report]

# Libraries in the order of the router's sessions, the SRAM's last because
# it counts in ns. The tile's own view stays out, so that each tile instance
# links to the routed netlist.
foreach flavour {L R SL} {
  foreach lib [cell_libs $flavour $corner] {
    read_liberty $lib
  }
}
read_liberty $sram_lib

read_verilog $tile_netlist
read_verilog $top_netlist
if {[catch {link_design rast_top} message]} {
  fail "rast_top does not link: $message"
}
foreach tile $tiles {
  set instance [get_cells -quiet $tile]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "rast_tile"} {
    fail "$tile is not an instance of rast_tile in $top_netlist"
  }
  if {[get_property $instance is_hierarchical] != 1} {
    fail "$tile has no netlist behind it"
  }
}

# Parasitics of the top, then of every tile at its own path
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}
set loaded_at [clock milliseconds]
puts [format "loaded in %.0f s" [expr {($loaded_at - $started) / 1000.0}]]

# Port budgets follow the mean clock arrival of the routed tree, so the
# constraints are read with parasitics in place and the tree counted as built
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Shift mode times scan_en from its port to every scan flop's SE pin, so
# the port must be free and every scan flop found
set scan_enables {}
if {$mode eq "shift"} {
  set scan_en_port [get_ports -quiet scan_en]
  if {[llength $scan_en_port] != 1} {
    fail "no scan_en port"
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    set pin [get_pins -quiet [get_full_name $cell]/SE]
    if {[llength $pin] != 1} {
      fail "scan flop [get_full_name $cell] has no SE pin"
    }
    dict set scan_enables [get_full_name $pin] 1
  }
  if {[dict size $scan_enables] == 0} {
    fail "no scan flop found in shift"
  }
  puts "shift: [dict size $scan_enables] scan flops"
}
puts [format "constraints read at %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

# Annotation. An output or input port that drives nothing has no wire in any
# SPEF, so it is counted apart. Every other driver must be fully annotated.
# The report lists each partly annotated driver with its missing loads
# indented below.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set unannotated {}
set unloaded {}
set partial {}
set counts {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    dict set counts unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    dict set counts partial $count
  } elseif {[regexp {^ (\S.*)$} $line -> name] && $section ne ""} {
    set name [string trim $name]
    if {$section eq "partial"} {
      lappend partial $name
      continue
    }
    set loads -1
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set net [get_nets -of_objects $pin]
      set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -of_objects $net]] - 1}]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set net [get_nets -quiet $name]
      set loads [expr {[llength $net] == 1 ? [llength [get_pins -of_objects $net]] : -1}]
    }
    if {$loads == 0} {
      lappend unloaded $name
    } else {
      lappend unannotated $name
    }
  }
}
if {![dict exists $counts unannotated] || ![dict exists $counts partial]} {
  fail "no annotation counts in the parasitics report"
}
if {[dict get $counts unannotated] != [llength $unannotated] + [llength $unloaded]
    || [dict get $counts partial] != [llength $partial]} {
  fail "the parasitics report lists other drivers than it counts"
}

# Slack and total negative slack, in ps
proc slack_figure {command pattern} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> value]} {
    fail "no figure in the output of '$command'"
  }
  return $value
}
set setup_wns [slack_figure {report_worst_slack -max -digits 2} {worst slack max (\S+)}]
set hold_wns [slack_figure {report_worst_slack -min -digits 2} {worst slack min (\S+)}]
set setup_tns [slack_figure {report_tns -max -digits 2} {tns max (\S+)}]
set hold_tns [slack_figure {report_tns -min -digits 2} {tns min (\S+)}]

# scan_en to the scan flops' SE pins, worst slack and pins reached
set scan_en_figures {}
if {$mode eq "shift"} {
  foreach side {max min} {
    set reached 0
    set worst ""
    foreach end [sta::find_timing_paths -from $scan_en_port -path_delay $side \
                   -group_path_count 10000000 -endpoint_path_count 1] {
      if {![dict exists $scan_enables [get_full_name [$end pin]]]} {
        continue
      }
      incr reached
      set slack [expr {[$end slack] * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$reached == 0} {
      fail "scan_en reaches no scan flop's SE pin in the $side paths"
    }
    dict set scan_en_figures $side [list $worst $reached]
  }
}
set timed_at [clock milliseconds]
puts [format "timed at %.0f s" [expr {($timed_at - $started) / 1000.0}]]

# Clock sinks of core_clk: register clock pins, except clock gates, whose
# outputs carry the clock on, and the SRAMs' clock pins
set sinks {}
set gates {}
foreach pin [all_registers -clock core_clk -output_pins] {
  if {[get_property $pin is_clock]} {
    dict set gates [get_full_name [$pin instance]] 1
  }
}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![dict exists $gates [get_full_name [$pin instance]]]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
foreach sram [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
  foreach pin [get_pins -of_objects $sram] {
    if {[get_property $pin is_clock]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}

# Early and late arrival of the clock's rising edge at each sink, whether
# the pin sees it rise or fall
set late {}
set early {}
set missing {}
dict for {name pin} $sinks {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(core_clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
    if {$rise_late ne "---"} {
      dict set early $name $rise_early
      dict set late $name $rise_late
      continue
    } elseif {$fall_late ne "---"} {
      dict set early $name $fall_early
      dict set late $name $fall_late
      continue
    }
  }
  lappend missing $name
}
if {[dict size $late] == 0} {
  fail "core_clk reaches no register"
}

# Sinks by level: each tile, and the top's own
proc group_of {name} {
  if {[regexp {^(u_tile_[we][0-3])/} $name -> tile]} {
    return $tile
  }
  return top
}
set groups {}
dict for {name time} $late {
  dict lappend groups [group_of $name] $name
}
foreach group [concat top $tiles] {
  if {![dict exists $groups $group]} {
    fail "no core_clk sink in $group"
  }
}

proc statistics {names} {
  set values [lmap name $names {dict get $::late $name}]
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

set all_names [dict keys $late]
lassign [statistics $all_names] sink_count earliest_late mean_late insertion
set skew [expr {$insertion - $earliest_late}]
set earliest_pin ""
set latest_pin ""
dict for {name time} $late {
  if {$time == $earliest_late && $earliest_pin eq ""} {
    set earliest_pin $name
  }
  if {$time == $insertion && $latest_pin eq ""} {
    set latest_pin $name
  }
}
set insertion_early [tcl::mathfunc::max {*}[dict values $early]]

# Neighbouring tiles. Term and drain hops cross from one position to the
# next in a column; the pairs side by side only share the floor and are shown
# without a limit.
set means {}
foreach group [concat top $tiles] {
  dict set means $group [lindex [statistics [dict get $groups $group]] 2]
}
set column_pairs {}
set side_pairs {}
foreach column {w e} {
  foreach position {0 1 2} {
    lappend column_pairs [list u_tile_$column$position u_tile_$column[expr {$position + 1}]]
  }
}
foreach position {0 1 2 3} {
  lappend side_pairs [list u_tile_w$position u_tile_e$position]
}
set neighbour_worst 0.0
set neighbour_pair ""
foreach pair $column_pairs {
  lassign $pair first second
  set gap [expr {abs([dict get $means $first] - [dict get $means $second])}]
  if {$gap >= $neighbour_worst} {
    set neighbour_worst $gap
    set neighbour_pair "$first $second"
  }
}

# Boundary registers of tile 0 in each column: those that launch into its
# term_in and those that capture its drain_out
set clock_pin_of {}
dict for {name time} $late {
  dict set clock_pin_of [get_full_name [[dict get $sinks $name] instance]] $name
}
set boundary_rows {}
set boundary_worst 0.0
set boundary_what ""
foreach column {w e} {
  set tile u_tile_${column}0
  set launch {}
  foreach pin [get_fanin -to [get_pins $tile/term_in_*] -startpoints_only -flat -trace_arcs all] {
    set name [get_full_name $pin]
    if {[dict exists $late $name] && [group_of $name] eq "top"} {
      lappend launch $name
    }
  }
  set capture {}
  foreach pin [get_fanout -from [get_pins $tile/drain_out_*] -endpoints_only -flat -trace_arcs all] {
    set instance [get_full_name [$pin instance]]
    if {[dict exists $clock_pin_of $instance] && [group_of $instance] eq "top"} {
      lappend capture [dict get $clock_pin_of $instance]
    }
  }
  foreach {side names} [list term_in [lsort -unique $launch] drain_out [lsort -unique $capture]] {
    if {[llength $names] == 0} {
      fail "no top register found at $tile/$side"
    }
    lassign [statistics $names] count low mean high
    set gap [expr {abs($mean - [dict get $means $tile])}]
    lappend boundary_rows [list $tile $side $count $low $mean $high $gap]
    if {$gap >= $boundary_worst} {
      set boundary_worst $gap
      set boundary_what "$tile $side"
    }
  }
}
set finished [clock milliseconds]

# Verdict
set misses {}
if {$development} {
  lappend misses "development run, never a pass"
}
if {[llength $unannotated]} {
  lappend misses "[llength $unannotated] loaded drivers without parasitics"
}
if {[llength $partial]} {
  lappend misses "[llength $partial] drivers partly without parasitics"
}
if {[llength $missing]} {
  lappend misses "[llength $missing] clock sinks without a core_clk arrival"
}
if {$setup_wns < 0} {
  lappend misses "setup WNS [picoseconds $setup_wns] ps"
}
if {$hold_wns < 0} {
  lappend misses "hold WNS [picoseconds $hold_wns] ps"
}
dict for {side figure} $scan_en_figures {
  lassign $figure worst reached
  if {$reached < [dict size $scan_enables]} {
    lappend misses "scan_en times $reached of [dict size $scan_enables] SE pins ($side)"
  }
  if {$worst < 0} {
    lappend misses "scan_en [expr {$side eq "max" ? "setup" : "hold"}] [picoseconds $worst] ps"
  }
}
if {$insertion > $insertion_limit} {
  lappend misses [format "insertion %.1f ps over %.0f" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend misses [format "skew %.1f ps over %.0f" $skew $skew_limit]
}
if {$neighbour_worst > $neighbour_limit} {
  lappend misses [format "neighbouring tiles %.1f ps apart (%s), over %.0f" $neighbour_worst $neighbour_pair $neighbour_limit]
}
if {$boundary_worst > $boundary_limit} {
  lappend misses [format "boundary registers %.1f ps from tile 0 (%s), over %.0f" $boundary_worst $boundary_what $boundary_limit]
}

set figures [format "setup %s/%s, hold %s/%s ps (WNS/TNS), insertion %.1f, skew %.1f, neighbours %.1f, boundary %.1f ps" \
  [picoseconds $setup_wns] [picoseconds $setup_tns] [picoseconds $hold_wns] [picoseconds $hold_tns] $insertion $skew $neighbour_worst $boundary_worst]
if {[llength $misses]} {
  set verdict "FAIL $key: [join $misses {, }]"
} else {
  set verdict "PASS $key: $figures"
}

# Memory from the kernel's high-water mark of this session
set peak_mb 0
if {![catch {open /proc/self/status} status_file]} {
  foreach line [split [read $status_file] \n] {
    if {[regexp {^VmHWM:\s+(\d+) kB} $line -> kilobytes]} {
      set peak_mb [expr {$kilobytes / 1024}]
    }
  }
  close $status_file
}

# Report
set fp [open $report w]
puts $fp "flat timing of rast_top, corner $corner, mode $mode, propagated clocks, times in ps"
puts $fp "top netlist    $top_netlist"
puts $fp "top parasitics [expr {$top_spef eq "" ? "none (development run)" : $top_spef}]"
puts $fp "tile netlist   $tile_netlist, for [llength $tiles] instances"
puts $fp "tile parasitics $tile_spef"
puts $fp "constraints    $sdc_file"
if {$mode eq "shift"} {
  puts $fp "scan_en        free, timed to the SE pins of [dict size $scan_enables] scan flops"
}
puts $fp ""
puts $fp "drivers without parasitics   [llength $unannotated]"
puts $fp "drivers partly annotated     [llength $partial]"
puts $fp "drivers of nothing, no wire   [llength $unloaded]"
foreach name [lrange [concat $unannotated $partial] 0 19] {
  puts $fp "  $name"
}
puts $fp ""
puts $fp [format "setup_wns %s" [picoseconds $setup_wns]]
puts $fp [format "setup_tns %s" [picoseconds $setup_tns]]
puts $fp [format "hold_wns %s" [picoseconds $hold_wns]]
puts $fp [format "hold_tns %s" [picoseconds $hold_tns]]
dict for {side figure} $scan_en_figures {
  lassign $figure worst reached
  set kind [expr {$side eq "max" ? "setup" : "hold"}]
  puts $fp [format "scan_en_%s_wns %s over %d SE pins" $kind [picoseconds $worst] $reached]
}
puts $fp ""
puts $fp "late core_clk arrival of the rising edge at the register and SRAM clock pins"
puts $fp [format "%-10s %7s %9s %9s %9s" group sinks min mean max]
foreach group [concat top $tiles] {
  lassign [statistics [dict get $groups $group]] count low mean high
  puts $fp [format "%-10s %7d %9.1f %9.1f %9.1f" $group $count $low $mean $high]
}
puts $fp [format "insertion %.1f (%.1f early) at %s" $insertion $insertion_early $latest_pin]
puts $fp [format "earliest %.1f at %s" $earliest_late $earliest_pin]
puts $fp [format "skew %.1f over %d sinks" $skew $sink_count]
if {[llength $missing]} {
  puts $fp "sinks without an arrival: [llength $missing], first [lindex $missing 0]"
}
puts $fp ""
puts $fp "tile means, neighbours in a column (limit) and side by side"
foreach pair [concat $column_pairs $side_pairs] {
  lassign $pair first second
  set kind [expr {$pair in $column_pairs ? "column" : "side"}]
  puts $fp [format "%-10s %-10s %-7s %6.1f" $first $second $kind \
    [expr {abs([dict get $means $first] - [dict get $means $second])}]]
}
puts $fp [format "neighbours_worst %.1f (%s)" $neighbour_worst $neighbour_pair]
puts $fp ""
puts $fp "top boundary registers of tile 0 against the tile's mean"
puts $fp [format "%-10s %-10s %6s %9s %9s %9s %7s" tile side regs min mean max gap]
foreach row $boundary_rows {
  puts $fp [format "%-10s %-10s %6d %9.1f %9.1f %9.1f %7.1f" {*}$row]
}
puts $fp [format "boundary_worst %.1f (%s)" $boundary_worst $boundary_what]
puts $fp ""
puts $fp [format "runtime %.0f s (%.0f s loading, %.0f s timing), peak memory %d MB" \
  [expr {($finished - $started) / 1000.0}] [expr {($loaded_at - $started) / 1000.0}] \
  [expr {($timed_at - $loaded_at) / 1000.0}] $peak_mb]
close $fp

# Worst paths, with the verdict last so that a report cut short has none
report_checks -path_delay max -group_path_count 5 -format short >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format short >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
set fp [open $report a]
puts $fp $verdict
close $fp

puts $verdict
exit [expr {[llength $misses] ? 1 : 0}]
