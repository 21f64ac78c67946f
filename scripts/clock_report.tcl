# Clock tree figures at every loaded corner, clock by clock: insertion delay
# from the clock port to the register clock pins, skew between them and the
# slew at the pins. Clock pins of hard blocks are listed apart, since their
# own tree follows inside. Sourced in a session with propagated clocks;
# writes $clock_report. Times are late arrivals with the derates, in ps.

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

# Late arrival and slew of each pin at one corner, or an error
proc pin_timing {pins clock_name corner} {
  set result {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set arrival [parse_pair $text "($clock_name ^) r "]
    with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
    set slew [parse_pair $text "[get_full_name $pin] ^ "]
    if {$arrival eq "" || $slew eq ""} {
      error "clock_report: [get_full_name $pin] has no $clock_name arrival or slew at $corner"
    }
    lappend result [list [get_full_name $pin] [lindex $arrival 1] [lindex $slew 1]]
  }
  return $result
}

# Clock pins of hard blocks, by the clock net that reaches them
set block_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend block_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

set fp [open $clock_report w]
puts $fp [format "%-10s %-6s %-8s %7s %9s %9s %9s %9s %9s   %s" clock corner sinks count \
  min_ps mean_ps max_ps skew_ps slew_ps slew_max_pin]
set found 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]

  # Rising-edge register clock pins, SRAMs among them; clock gates are part
  # of the tree, and a partition's pin is listed with the blocks
  set sink_pins {}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {![string match ICG* $master] && $master ne "rast_tile"} {
      lappend sink_pins $pin
    }
  }
  set clock_block_pins {}
  set first_corner [[lindex [sta::scenes] 0] name]
  foreach pin $block_pins {
    with_output_to_variable text [list report_arrival -scene $first_corner -digits 3 $pin]
    if {[string first "($clock_name ^)" $text] >= 0} {
      lappend clock_block_pins $pin
    }
  }

  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {kind pins} [list registers $sink_pins blocks $clock_block_pins] {
      if {[llength $pins] == 0} {
        continue
      }
      set timing [pin_timing $pins $clock_name $corner]
      set latencies [lmap entry $timing {lindex $entry 1}]
      set worst [lindex [lsort -real -decreasing -index 2 $timing] 0]
      set sorted [lsort -real $latencies]
      set min [lindex $sorted 0]
      set max [lindex $sorted end]
      set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      puts $fp [format "%-10s %-6s %-8s %7d %9.1f %9.1f %9.1f %9.1f %9.1f   %s" $clock_name $corner \
        $kind [llength $latencies] $min $mean $max [expr {$max - $min}] [lindex $worst 2] [lindex $worst 0]]
      incr found
    }
  }
}
close $fp
if {$found == 0} {
  error "clock_report: no register clock pins"
}
