# Power of rast_top over one window of the workload, from the RTL's register activity
source flow/platform.tcl

set out_dir $::env(POWER_OUT)
set key rast_top:idle_power
file mkdir $out_dir

proc fail {message} {
  puts "FAIL $::key: $message"
  exit 1
}

proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
  if {![file readable $::env($variable)]} {
    fail "$variable names $::env($variable), which can't be read"
  }
  return $::env($variable)
}

# A parasitics file may be left empty on purpose, never missing by mistake
proc parasitics_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return ""
  }
  return [input_file $variable]
}

# Libraries at the typical corner
set liberty_files {}
foreach flavour {L R SL} {
  foreach lib [cell_libs $flavour TT] {
    read_liberty $lib
    lappend liberty_files [file normalize $lib]
  }
}
read_liberty $sram_lib

# The tiles are bound to their routed netlist, not to their timing view, so
# every tile cell gets its own activity and power
read_verilog [input_file POWER_TILE_NETLIST]
read_verilog [input_file POWER_TOP_NETLIST]
link_design rast_top

read_sdc [input_file POWER_SDC]
set_propagated_clock [all_clocks]

# Parasitics
set tiles [get_cells -filter "ref_name == rast_tile" *]
if {[llength $tiles] != 8} {
  fail "the top holds [llength $tiles] rast_tile instances bound to a netlist, not 8"
}
set notes {}
set tile_spef [parasitics_file POWER_TILE_SPEF]
if {$tile_spef eq ""} {
  lappend notes "no tile parasitics, so tile wires count only their pin loads"
} else {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
}
set top_spef [parasitics_file POWER_TOP_SPEF]
if {$top_spef eq ""} {
  lappend notes "no top parasitics, so top wires count only their pin loads"
} else {
  read_spef $top_spef
}

# Annotation targets
# Synthesis names each flop after its RTL register bit and adds a suffix
# such as $_DFFE_PP_. The flops here drive QN, which carries the bit
# inverted, so its duty is flipped. The SRAMs' outputs are left to their
# own model.
set macros {}
foreach macro [get_cells -hierarchical -filter "is_macro == 1 || is_memory == 1" *] {
  dict set macros [get_full_name $macro] 1
}
set targets {}
set unnamed {}
foreach pin [get_pins -of_objects [all_registers -cells] -filter "direction == output"] {
  set cell_path [file dirname [get_full_name $pin]]
  if {[dict exists $macros $cell_path]} {
    continue
  }
  set cut [string last {$_} $cell_path]
  if {$cut < 0} {
    dict set unnamed $cell_path 1
    continue
  }
  set bit [string map {/ .} [string range $cell_path 0 [expr {$cut - 1}]]]
  lappend targets register $pin $bit [expr {[get_name $pin] eq "QN"}]
}

# Idle power rests on the gated clocks, so each gate's output and enable
# take the waveform of the gate cell's own model pins
set gates [get_cells -hierarchical -filter "is_clock_gate == 1" *]
foreach gate $gates {
  set name [string map {/ .} [get_full_name $gate]]
  foreach port {GCLK ENA} {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == $port"]
    lappend targets gate $pin $name.$port 0
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend targets port $port [get_full_name $port] 0
  }
}

# Activity of the window
set window $::env(POWER_WINDOW)
set activity_file [input_file POWER_ACTIVITY]
set activity {}
set duration ""
set stream [open $activity_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^# duration (\S+) s} $line -> seconds]} {
    set duration $seconds
  } elseif {[string index $line 0] ne "#"} {
    lassign [split $line "\t"] name toggles duty
    dict set activity $name [list $toggles $duty]
  }
}
close $stream
if {$duration eq "" || !($duration > 0)} {
  fail "$activity_file gives no duration"
}

# Densities are given per picosecond, the session's time unit
set picoseconds [expr {$duration * 1e12}]
set found [dict create register 0 gate 0 port 0]
set total [dict create register 0 gate 0 port 0]
set missing {}
foreach {kind object bit invert} $targets {
  dict incr total $kind
  if {![dict exists $activity $bit]} {
    lappend missing "$kind $bit"
    continue
  }
  dict incr found $kind
  lassign [dict get $activity $bit] toggles duty
  set density [expr {$toggles / $picoseconds}]
  if {$invert} {
    set duty [expr {1.0 - $duty}]
  }
  if {$kind eq "port"} {
    set_power_activity -input_ports $object -density $density -duty $duty
  } else {
    set_power_activity -pins $object -density $density -duty $duty
  }
}
set stream [open $out_dir/${window}_missing.txt w]
puts $stream [join $missing "\n"]
close $stream

# Power of the window
package require json
with_output_to_variable text {report_power -format json -digits 6}
set groups [json::json2dict $text]
report_power > $out_dir/${window}_power.rpt
report_activity_annotation >> $out_dir/${window}_power.rpt

# Cells by library cell, for the leakage average. Cells without a library
# cell (tap cells) have no power in the timer either.
set cells {}
set blind {}
foreach inst [sta::network_leaf_instances] {
  if {[dict exists $macros [get_full_name $inst]]} {
    continue
  }
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    dict incr blind $cell
  } else {
    dict incr cells $cell
  }
}
dict for {cell count} $blind {
  lappend notes "$cell has no library cell, so its $count instances have no power"
}

set fields [list "\"window\": \"$window\"" "\"duration_s\": $duration"]
foreach group [dict keys $groups] {
  foreach part {internal switching leakage total} {
    lappend fields "\"[string tolower $group]_${part}_w\": [dict get $groups $group $part]"
  }
}
foreach kind {register gate port} {
  lappend fields "\"${kind}s_annotated\": [dict get $found $kind]" "\"${kind}s\": [dict get $total $kind]"
}
lappend fields "\"registers_unnamed\": [dict size $unnamed]"
lappend fields "\"liberty\": \[[join [lmap lib $liberty_files {format {"%s"} $lib}] {, }]\]"
lappend fields "\"cells\": \{[join [lmap {cell count} $cells {format {"%s": %d} $cell $count}] {, }]\}"
lappend fields "\"notes\": \[[join [lmap note $notes {format {"%s"} $note}] {, }]\]"
set stream [open $out_dir/${window}_power.json w]
puts $stream "\{\n  [join $fields ",\n  "]\n\}"
close $stream
puts "wrote $out_dir/${window}_power.json"
