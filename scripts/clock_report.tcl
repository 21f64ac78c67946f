# Clock tree figures at every loaded corner: insertion delay from the clock
# port to the register clock pins, skew between them and the slew at the
# pins. Sourced in a session with propagated clocks; writes $clock_report.
# Times are late arrivals with the derates, in ps.

if {![info exists clock_report]} {
  error "clock_report: set clock_report to the output file"
}

proc parse_pair {text head} {
  set at [string first $head $text]
  if {$at < 0} {
    return {}
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

# Rising-edge register clock pins; clock gates are part of the tree
set sink_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_property $pin instance] ref_name]
  if {![string match ICG* $master]} {
    lappend sink_pins $pin
  }
}
if {[llength $sink_pins] == 0} {
  error "clock_report: no register clock pins"
}

set fp [open $clock_report w]
puts $fp [format "%-6s %7s %9s %9s %9s %9s %9s %9s" corner sinks \
  min_ps mean_ps max_ps skew_ps slew_ps slew_max_pin]
foreach scene [sta::scenes] {
  set corner [$scene name]
  set latencies {}
  set worst_slew 0.0
  set worst_slew_pin ""
  set unread 0
  foreach pin $sink_pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set arrival [parse_pair $text "(core_clk ^) r "]
    with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
    set slew [parse_pair $text "[get_full_name $pin] ^ "]
    if {$arrival eq "" || $slew eq ""} {
      incr unread
      continue
    }
    lappend latencies [lindex $arrival 1]
    if {[lindex $slew 1] > $worst_slew} {
      set worst_slew [lindex $slew 1]
      set worst_slew_pin [get_full_name $pin]
    }
  }
  if {$unread > 0} {
    close $fp
    error "clock_report: $unread clock pins without a clock arrival or slew at $corner"
  }
  set sorted [lsort -real $latencies]
  set min [lindex $sorted 0]
  set max [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts $fp [format "%-6s %7d %9.1f %9.1f %9.1f %9.1f %9.1f   %s" $corner \
    [llength $latencies] $min $mean $max [expr {$max - $min}] $worst_slew $worst_slew_pin]
}
close $fp
