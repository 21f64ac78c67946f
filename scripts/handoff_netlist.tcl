# The hand-off netlist of rast_top must link as one hierarchy, every tile
# instance with the tile's netlist behind it
set handoff $::env(HANDOFF)
set key handoff_netlist_rast_top
source flow/platform.tcl

proc fail {reason} {
  puts "FAIL $::key: $reason"
  exit 1
}

foreach flavour {R L SL} {
  foreach lib [cell_libs $flavour SS] {
    read_liberty $lib
  }
}
read_liberty $handoff/rast_top/fakeram_256x128.lib

read_verilog $handoff/rast_top/rast_top.v
if {[catch {link_design rast_top} message]} {
  fail "rast_top does not link: $message"
}

# Tiles
foreach name {u_tile_w0 u_tile_w1 u_tile_w2 u_tile_w3 u_tile_e0 u_tile_e1 u_tile_e2 u_tile_e3} {
  set tile [get_cells -quiet $name]
  if {[llength $tile] != 1 || [get_property $tile ref_name] ne "rast_tile"} {
    fail "$name is not an instance of rast_tile"
  }
  if {![get_property $tile is_hierarchical]} {
    fail "$name has no tile netlist behind it"
  }
}

# Every leaf needs a timing view. Taps, fillers and decaps are physical
# only and may stay as black boxes.
set leaves 0
set boxes {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  incr leaves
  set cell [get_property $instance ref_name]
  if {![info exists viewed($cell)]} {
    set viewed($cell) [expr {[get_lib_cells -quiet */$cell] ne "" || [regexp {^(TAPCELL|FILLER|DECAP)} $cell]}]
  }
  if {!$viewed($cell)} {
    lappend boxes [get_full_name $instance]
  }
}
if {[llength $boxes]} {
  fail "[llength $boxes] instances have no timing view, first [lindex $boxes 0]"
}
puts "PASS $key: 8 tiles linked under rast_top, $leaves leaf instances"
